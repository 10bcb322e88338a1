# The layout tool's own commands and options beyond OpenROAD's. The stage scripts reach
# them through these procedures only, so that a change of layout tool touches this file.

# clock tree with a bound on skew
proc bounded_clock_tree {max_skew args} {
  clock_tree_synthesis -max_skew $max_skew {*}$args
}

# the kit's extraction rules for the parasitics that follow
proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

# area that a repair may spend for each period of slack it gains
proc repair_area_per_period {value} {
  set_opt_config -area_per_period $value
}

# repair goes on past ends that stay missed
proc repair_reachable_ends {} {
  set_opt_config -close_reachable 1
}

# setup repair that touches few cells
proc repair_setup_few_cells {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# parasitics from the routed wires, for timing
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# timing repair on routed wires, each round routed and extracted again
proc repair_routes {rounds setup_margin hold_margin all_gains {slew_margin 0}} {
  set options [list -rounds $rounds -more_rounds]
  if {$all_gains} {
    lappend options -all_gains
  }
  lappend options -setup_margin $setup_margin -hold_margin $hold_margin
  if {$slew_margin > 0} {
    lappend options -design_args [list -slew_margin $slew_margin]
  }
  repair_routed_timing {*}$options
}

# design repair that also buffers ports under case analysis
proc repair_design_with_case_ports {args} {
  repair_design -case_ports {*}$args
}

# evens out the standing clock tree on the wires of the last global route
proc even_clock_tree {args} {
  repair_clock_tree {*}$args
}

# nets that the clock tree builder leaves as they are, buffers and all
proc clock_tree_keeps_nets {nets} {
  set_cts_config -skip_nets $nets
}

# clock tree with no skew on purpose, so that repair_clock_tree may even it out later
proc balanced_clock_tree {args} {
  clock_tree_synthesis -max_skew 0 {*}$args
}

# least wire lengths of some nets, in microns, which detailed routing meets with turns of wire
proc keep_nets_long {nets length} {
  set_net_routing -min_length $length {*}$nets
}
