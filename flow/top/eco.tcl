source flow/top/corners.tcl
source flow/top/clock_reports.tcl
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
load_stage $eco_from
file mkdir $build/reports

# The routed top is timed here on the parasitics of the extraction that sign-off uses, in which each
# straight wire is one resistor with its coupling at one end. The router's own extraction splits long
# wires and read hold 9.5 ps and slew up to 137 ps better on the same layout (runs/, parasitic
# correlation). What this reading still finds is mended here and routed again.
foreach corner $corners {
  read_spef -corner $corner $build/$eco_from.spef
}
timing_report $build/reports/${eco_to}_before.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/${eco_to}_before_electrical.txt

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

# A net across a partition row can take no repeater, and one whose load still sees over 75% of the
# slew limit gets a wide wire and is routed again: 160 nm on M6 and M7, and 312 nm on M4 and M5 and
# 162 nm on M2 and M3, where the router may still take it up a channel, each a fifth or less of the
# least width's resistance. At 90% a net next to the widened ones rose from under that to 337 ps once
# they were routed (top-route-15). The stage runs twice, the second time on the extraction of the
# first, for what the first one's routes changed.
if {[[ord::get_db_block] findNonDefaultRule partition_crossing_wide] eq "NULL"} {
  create_ndr -name partition_crossing_wide -width {M2:M3 0.162 M4:M5 0.312 M6:M7 0.16} -spacing {M2:M7 0.072}
}
set widened {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "partition_crossing"} {
    continue
  }
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > 0.75 * 320} {
    lappend widened [$net getName]
  }
}
foreach name $widened {
  assign_ndr -ndr partition_crossing_wide -net $name
  set_dont_touch [get_nets $name]
}
puts "eco: [llength $widened] nets across a partition row widened"

global_route -start_incremental

# Sign-off holds each port register's clock within 35.7 ps of the mean arrival at every corner; it read
# u_grid_out.link_valid 45.3 ps late at SS in top-signoff-8, behind a leaf buffer of the tree that
# drove it alone and took 51 ps on a 68 ps slew. A port register more than 28 ps late at the slow
# corner, behind a buffer that drives it alone, takes that buffer's input net, and the buffer goes.
# The net it joins drives one more wire, and in top-clocks-23 its BUFx6f, already at 68 ps at SS,
# left the moved register's clock at 75 ps at TT, over sign-off's 60 ps. The driver of each net that
# takes a register is therefore widened to BUFx16f at least, which about halves its output slew.
set moved {}
set joined {}
dict for {name offset} [port_register_offsets [lindex $corners 0]] {
  if {$offset <= 28.0} {
    continue
  }
  lassign [split $name /] inst_name
  set iterm [[$block findInst $inst_name] findITerm CLK]
  set leaf [$iterm getNet]
  set driver [$leaf getFirstOutput]
  set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$buffer eq "NULL" || [llength [$leaf getITerms]] != 2 || ![string match BUF* [[$buffer getMaster] getName]]} {
    puts [format "eco: port register %s %.1f ps late at %s, not behind a buffer of its own; left as it is" \
      $name $offset [lindex $corners 0]]
    continue
  }
  set input [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
  lappend moved $name
  dict set joined [$input getName] 1
  puts [format "eco: port register %s %.1f ps late at %s, moved onto %s" $name $offset [lindex $corners 0] [$input getName]]
}
puts "eco: [llength $moved] port registers moved up the tree"

set widened_drivers {}
foreach net_name [dict keys $joined] {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: clock net $net_name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx(4|6f|8|12f)_ASAP7_75t_(SL|L|R)$} $master -> size flavor]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavor]
    lappend widened_drivers [$inst getName]
    puts "eco: [$inst getName] on $net_name widened from $master to BUFx16f_ASAP7_75t_$flavor"
  }
}

# A clock gate high in the tree can stand far from the logic that forms its enable, which the setup
# repair can then only buffer across. On the layouts of the mended RTL the enable of u_feat_out's
# output gate ran from ft_tready through the middle of the die and back 107 um to the gate; the
# repair brought it to +0.8 ps, and sign-off, which counts the port delay from another register near
# the mean arrival, read -2.6 ps. An enable with less than 5 ps of setup whose last gate stands over
# 50 um from its clock gate gets a copy of that gate, and of each inverter in front of it, beside the
# clock gate. A copied inverter takes its input from the copy of that signal along its buffer chain
# whose driver is nearest the clock gate.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc nearest_copy {net place} {
  set best $net
  set best_distance Inf
  while {[set driver [driver_of $net]] ne "NULL"} {
    set gap [distance [centre $driver] $place]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
    if {![is_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $best
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

proc place_beside {inst place} {
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
}

# an instance and a net of one name break the netlist's readers, so the nets take a suffix
set prefix enable_copy_[string map {_eco {}} $eco_to]
set copies 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= 5.0} {
    continue
  }
  set gate [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set place [centre $gate]
  set enable [[$gate findITerm ENA] getNet]
  set logic [driver_of $enable]
  while {$logic ne "NULL" && [is_buffer $logic]} {
    set logic [driver_of [[$logic findITerm A] getNet]]
  }
  if {$logic eq "NULL" || [regexp {DF|DHL|DLL|ICG} [[$logic getMaster] getName]]
      || [distance [centre $logic] $place] < 50 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set copy [odb::dbInst_create $block [$logic getMaster] ${prefix}_$copies]
  place_beside $copy $place
  foreach iterm [$logic getITerms] {
    set net [$iterm getNet]
    set target [$copy findITerm [[$iterm getMTerm] getName]]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set source [driver_of $net]
    if {$source ne "NULL" && [string match INV* [[$source getMaster] getName]]} {
      set inverter [odb::dbInst_create $block [$source getMaster] ${prefix}_${copies}_[[$iterm getMTerm] getName]]
      place_beside $inverter $place
      [$inverter findITerm A] connect [nearest_copy [[$source findITerm A] getNet] $place]
      set inverted [odb::dbNet_create $block ${prefix}_${copies}_[[$iterm getMTerm] getName]_net]
      [output_of $inverter] connect $inverted
      $target connect $inverted
    } else {
      $target connect $net
    }
  }
  set copied [odb::dbNet_create $block ${prefix}_${copies}_net]
  [output_of $copy] connect $copied
  [$gate findITerm ENA] disconnect
  [$gate findITerm ENA] connect $copied

  # a buffer of the old enable left driving nothing goes with its net
  while {[llength [$enable getITerms]] == 1 && [set driver [driver_of $enable]] ne "NULL" && [is_buffer $driver]} {
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $enable
    set enable $upstream
  }
  if {[llength [$enable getITerms]] == 1 && [set driver [driver_of $enable]] ne "NULL"} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $enable
  }
  puts [format "eco: enable of %s at %.1f ps copied beside it from %s" [$gate getName] $slack [$logic getName]]
  incr copies
}
puts "eco: $copies clock gate enables copied beside their gates"

# Slew is kept 5% inside the limits. Hold is met on these parasitics, which are sign-off's, with the
# constraints' uncertainty and no further margin. The margin is just under zero, as on the routes:
# at zero the repair also padded 1,790 ends that met narrowly, with 1,386 buffers (top-route-14).
# scan_en is constant in both modes of the constraints, so the repair passes its tree by unless the
# case analysis is lifted, while sign-off checks the slew at every scan enable pin (23 pins 1 to 12 ps
# over in top-signoff-3).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]

# Port paths are held 5 ps past their own constraints. Port delays count from the register nearest
# the mean clock arrival of each timing session, and sign-off's stood 2.4 ps earlier at FF than this
# session's on the layout of top-signoff-12 (3.3 ps later at SS on release 1.1's). Flat timing takes
# sign-off's reference and, as this session does, times gate inputs that carry one signal as
# switching together, and it read gin_tvalid to u_grid_in.taken_all at -0.8 ps where this session
# read +1.6 ps. The min delays are moved for this repair alone; later stages read the constraints
# again.
set port_hold_margin 5
set references [dict create clk $core hclk $fabric]
foreach port [all_inputs -no_clocks] {
  set path [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {$path ne ""} {
    set clock [get_property [get_property $path startpoint_clock] full_name]
    set_input_delay {*}[dict get $references $clock] -min -add_delay -$port_hold_margin $port
  }
}
foreach port [all_outputs] {
  set path [find_timing_paths -to $port -path_delay min -group_path_count 1]
  if {$path ne ""} {
    set clock [get_property [get_property $path endpoint_clock] full_name]
    set_output_delay {*}[dict get $references $clock] -min -add_delay -$port_hold_margin $port
  }
}
repair_timing -hold -hold_margin -0.01 -setup_margin 0

# Setup is repaired to 2 ps, and the repair may spend area as in the partition's flow. On release
# 1.1's second layouts the first round mended the enable of u_feat_out's output gate to +0.2 ps,
# the routes of that round left it at -0.2 ps, and the second round declined to buy it back at the
# default rate.
repair_area_per_period 10
repair_timing -setup -setup_margin 2

# Setup repair can rebuild the cone behind a port buffer, leaving a port that drives logic directly.
set count 0
foreach port [all_inputs -no_clocks] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set bare 0
  foreach pin $loads {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name eco_port_$count -net_name eco_port_net_$count
    incr count
  }
}
puts "eco: $count input ports given a buffer again"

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
      if {[$inst getName] in $widened_drivers} {
        set redo 1
        break
      }
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
        set redo 1
        break
      }
    }
  }
  if {$name in $widened} {
    set redo 1
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed $redo
}
puts "eco: $changed nets routed again"

global_route -end_incremental -congestion_report_file $build/reports/${eco_to}_congestion.rpt
detailed_route -output_drc $build/reports/${eco_to}_drc.rpt -verbose 1

# The nets that keep markers are routed once more, twice at most. On the layouts of the mended RTL
# the second round left three markers on the wide M7 wire of one partition crossing beside its
# driver.
for {set pass 0} {$pass < 2 && [file size $build/reports/${eco_to}_drc.rpt] > 0} {incr pass} {
  set report [open $build/reports/${eco_to}_drc.rpt]
  set marked [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $report]] { set name }]]
  close $report
  foreach name $marked {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $marked] nets with markers routed again"
  detailed_route -output_drc $build/reports/${eco_to}_drc.rpt -verbose 1
}
check_wiring
cell_report $build/reports/${eco_to}_cells.txt

save_stage $eco_to

if {[file size $build/reports/${eco_to}_drc.rpt] > 0} {
  error "ECO wiring missed: markers in $build/reports/${eco_to}_drc.rpt"
}
