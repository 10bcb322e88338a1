set corners {SS FF}
source flow/bank/kit.tcl
source flow/bank/reports.tcl

read_db $build/cts.odb
read_sdc constraints/pvb_bank.sdc
wire_estimates
use_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal M2-M5 -clock M4-M5
file mkdir $build/reports

# Every port that switches meets a buffer first. Placement leaves a few on logic: an input into a gate
# (req_valid into its reset gate), a scan input into the scan pin of its chain's first flop, which
# sign-off counts as logic (bank-signoff-6, once the scan inputs' minimum delay of 124 ps left them no
# hold buffer), or an output whose register feeds logic too (the last flop of a chain).
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match {BUF*} [$master getName]] && (![$master isSequential]
        || [[$iterm getMTerm] getName] eq "SI")} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  # The port keeps its net, which carries its name; the cells on it move to a net behind the buffer.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set inner [odb::dbNet_create $block port_inner_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin xMin]}] [expr {[$pin yMin] - 2000}]
  $buffer setPlacementStatus PLACED
  puts "cts repair: port [$bterm getName] gets a buffer of its own"
}
set_dont_touch [get_cells port_buffer_*]
supply_connections
detailed_placement

# Port budgets count from the mean arrival at the registers once the tree stands: read the constraints
# again so that the port delays take a reference pin.
set clock_tree_built 1
read_sdc constraints/pvb_bank.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The flow leaves scan_en free so that it gets a buffer tree and the shift paths their hold repair. Its
# setup at 714 ps belongs to no mode (functional mode holds it low, shift runs at 10 ns), and against the
# early clock of the leaf gates it would draw the repair away from real paths.
set_false_path -setup -from [get_ports scan_en]

# As at placement, period is priced well above area. A threshold swap costs no area, so the repair would
# take SLVT for nearly every cell: it keeps the SLVT cells that placement chose and adds none.
repair_area_per_period 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# setup at the slow corner and hold at both, with the SRAMs' 50 ps hold among the ends
set hold_margin 5
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose

# A second round for what legalization cost. SLVT is free again for the few cells on the paths that
# still fail.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_setup_few_cells 0
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_report $build/reports/cts_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt
clock_report $build/reports/cts_repair_clock.txt
cell_report $build/reports/cts_cells.txt

save_stage cts_repair
