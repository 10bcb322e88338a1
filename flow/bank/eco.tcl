set corners {SS FF}
source flow/bank/kit.tcl
source flow/bank/reports.tcl

read_db $build/route.odb
read_sdc constraints/pvb_bank.sdc
use_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
file mkdir $build/reports

# port budgets from the mean clock arrival, as after the tree; scan_en setup and SLVT as on the routes
set clock_tree_built 1
read_sdc constraints/pvb_bank.sdc
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
repair_area_per_period 10

# The routed partition is timed here on the parasitics of the extraction that sign-off uses, and what
# that reading still finds is mended with no margin beyond the constraints' uncertainty and routed
# again. The routing stage keeps 5 ps of setup and hold in hand on the router's own extraction; on
# the response bus, whose hold budget asks its outputs to hold 37 ps past the reference at FF while
# its setup budget leaves little at SS, that margin left some bits with no delay that met both
# (bank-budget-14).
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
timing_report $build/reports/eco_before.txt

set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# Response outputs short of hold at FF get their delay from wire rather than from buffers: the row of
# port registers at the north edge is full, and a buffer placed where it had room cost its bit 72 ps
# of setup at SS to mend 6 ps of hold (bank-budget-15). Wire has the same resistance and capacitance
# at both corners; with the load that it adds to the driver, 5 um a picosecond of hold short cost
# about 2 ps of setup for each ps of hold that it gained and left 2 of 77 bits short
# (bank-budget-16), and 7 um a picosecond, plus 7 um, left none (bank-budget-17). The output nets
# and the way back to their registers are kept from the repairs below.
set long_nets {}
foreach port [get_ports rsp_*] {
  set slack [get_property $port slack_min]
  if {$slack >= 0} {
    continue
  }
  set net [get_nets -of_objects $port]
  set wire [[[ord::get_db_block] findNet [get_full_name $net]] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
  set target [expr {$length + 7.0 * (1.0 - $slack)}]
  keep_nets_long [list [get_full_name $net]] $target
  lappend long_nets [get_full_name $net]
  # the whole way back to the response register stays as it is, buffers and all
  set kept [list $net]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  while {1} {
    set inner [get_nets -quiet -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    if {[llength $inner] != 1} {
      break
    }
    lappend kept $inner
    set driver [get_cells -of_objects [get_pins -of_objects $inner -filter "direction == output"]]
    if {![regexp {^(BUF|HB|INV)} [get_property $driver ref_name]]} {
      break
    }
  }
  set_dont_touch $kept
  puts [format "eco: %s short of hold by %.1f ps, its %.1f um of wire to be %.1f um, %d nets kept" \
    [get_full_name $port] [expr {-$slack}] $length $target [llength $kept]]
}
puts "eco: [llength $long_nets] response outputs lengthened"

repair_design -slew_margin 5 -cap_margin 5
# Setup keeps 2 ps in hand: the routes of the lengthened nets change their neighbours' coupling, and
# rsp_data[255] went from +0.1 to -0.4 ps on the new extraction without it (bank-budget-17).
repair_timing -hold -hold_margin -0.01 -setup_margin 2
repair_timing -setup -setup_margin 2
repair_timing -hold -hold_margin -0.01 -setup_margin 2
detailed_placement
check_placement -verbose

# every net whose pins changed or moved is routed again
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  set redo [expr {![dict exists $before $name] || [dict get $before $name] ne $now}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
        set redo 1
        break
      }
    }
  }
  if {$name in $long_nets} {
    set redo 1
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed $redo
}
puts "eco: $changed nets routed again"

global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_wiring
cell_report $build/reports/eco_cells.txt

save_stage eco

if {[file size $build/reports/eco_drc.rpt] > 0} {
  error "ECO wiring missed: markers in $build/reports/eco_drc.rpt"
}
