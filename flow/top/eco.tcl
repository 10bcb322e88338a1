source flow/top/corners.tcl
source flow/top/clock_reports.tcl
load_stage 7_2_route
file mkdir $build/reports

# ECO round 1, on the misses of the whole sign-off run of top-route-11 (top-signoff-2), which the
# flow's own extraction read as met: hold at FF on two ends, and the port buffer of pt0_tvalid,
# which setup repair on the routes took. Repeaters halfway along the 13 long nets over the slew
# limit made their slew worse in sign-off and cost 7.9 ps of setup elsewhere (eco-1), so they are
# left out and those nets stay open.
set hold_ends {
  {u_grid_out.gen_entry[0].entry_q[250]$_DFF_P_/SI} 2
  {u_point_in1.skid_coord[0]$_DFF_P_/D} 1
}
set bare_ports {pt0_tvalid}

set block [ord::get_db_block]

# nets and places before the edits, to find what must be routed again
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# hold: a buffer, or two, in front of the late end
set count 0
foreach {end buffers} $hold_ends {
  for {set i 0} {$i < $buffers} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $end] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
}

# port buffers
set count 0
foreach port $bare_ports {
  set inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name eco_port_$count -net_name eco_port_net_$count]
  incr count
}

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
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed $redo
}
puts "eco: $changed nets routed again"

global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_wiring

# timing on extracted wires
extract_for_timing
timing_report $build/reports/eco_slack.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/eco_hold.txt
foreach {end buffers} $hold_ends {
  report_checks -path_delay min_max -through [get_pins $end] -digits 1 >> $build/reports/eco_ends.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.txt
cell_report $build/reports/eco_cells.txt

save_stage 7_3_eco

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < 0 || $hold_slack < 0 || [file size $build/reports/eco_drc.rpt] > 0} {
  error "ECO timing or wiring missed: setup $setup_slack ps, hold $hold_slack ps, markers in $build/reports/eco_drc.rpt"
}
