# Every input comes from make; a missing variable or file stops the session.
proc flat_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc flat_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat timing: missing input $path"
  }
  return $path
}

set_thread_count [flat_input FLAT_THREADS]
set mode [flat_input FLAT_MODE]
set corner [flat_input FLAT_CORNER]
set out [flat_input FLAT_OUT]/$mode/$corner
set platform [flat_input FLOW_HOME]/platforms/asap7
file mkdir $out

# technology, cells and SRAMs
read_lef [flat_file $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {L R SL} {
  read_lef [flat_file $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [flat_file $platform/lef/fakeram_256x128.lef]
read_lef [flat_file $platform/lef/fakeram7_256x32.lef]

# one corner a session
foreach vt {LVT RVT SLVT} {
  read_liberty [flat_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
}

# The SRAMs have one typical view, which stands in at every corner; the constraints derate it.
read_liberty [flat_file $platform/lib/NLDM/fakeram_256x128.lib]
read_liberty [flat_file $platform/lib/NLDM/fakeram7_256x32.lib]

# both levels, the top linked over the partition's routed module
# The hierarchy is kept, so that each partition's port nets stay nets of their own and its parasitics
# can be read under the instance's path.
read_verilog [flat_file [flat_input FLAT_BANK_NETLIST]]
read_verilog [flat_file [flat_input FLAT_TOP_NETLIST]]
link_design -hier pvb

# The hierarchy keeps each instance as a module of its own (pvb_bank, pvb_bank_u_bank1 and so on).
set partitions {}
foreach cell [get_cells -quiet -filter "ref_name == pvb_bank || ref_name =~ pvb_bank_*" u_*] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
if {![llength $partitions]} {
  error "flat timing: the top holds no instance of pvb_bank"
}

# Where a pin or instance lies: the partition instance that holds it, or the top.
proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::partitions} {
    return $head
  }
  return top
}

proc read_text {path} {
  set channel [open [flat_file $path]]
  set text [read $channel]
  close $channel
  return $text
}

# units of the Liberty, in which every figure is reported
set liberty_units {}
foreach quantity {time capacitance resistance} {
  lappend liberty_units -$quantity [sta::unit_scale_abbreviation $quantity][sta::unit_suffix $quantity]
}

# constraints of the top's sign-off run
# The mode's own constraints set the port budgets from the register nearest the mean clock arrival,
# which over both levels may lie in a partition. The budgets count from the top's own registers, as
# in the top's sign-off run, where the partitions are macros; that run wrote its constraints with the
# reference registers resolved, for this mode and corner, and those are read here. It writes times in
# ns and loads in fF, while the timer would read them in the Liberty's units (ps) if not told.
set constraints [flat_input FLAT_TOP_CONSTRAINTS]
set constraint_text [read_text $constraints]
set_cmd_units -time ns -capacitance fF -resistance kohm
tee -quiet -variable text [list read_sdc $constraints]
set_cmd_units {*}$liberty_units
if {[string trim $text] ne ""} {
  error "flat timing: $constraints does not read cleanly: [string trim $text]"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The mode's own constraints are written in the Liberty's units, so their clock periods and output
# loads must come back unchanged; this also holds the file to the mode.
set mode_text ""
foreach line [split [read_text [flat_input FLAT_MODE_SDC]] \n] {
  append mode_text $line \n
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
    append mode_text [read_text $sourced]
  }
}
set periods [regexp -all -line -inline {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s} $mode_text]
if {![llength $periods] || [llength $periods] / 3 != [llength [all_clocks]]} {
  error "flat timing: [expr {[llength $periods] / 3}] clock periods found in the mode's constraints for [llength [all_clocks]] clocks"
}
foreach {- name period} $periods {
  set read_back [get_property [get_clocks $name] period]
  if {abs($read_back - $period) > 1e-6 * $period} {
    error "flat timing: $constraints gives $name a period of $read_back [dict get $liberty_units -time], the mode's constraints $period"
  }
}
set loads [lsort -unique [lmap {- load} [regexp -all -line -inline {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $mode_text] { set load }]]
if {[llength $loads] != 1} {
  error "flat timing: no single output load found in the mode's constraints ($loads)"
}
foreach port [all_outputs] {
  set read_back [expr {[sta::port_ext_pin_cap $port max] / [sta::unit_scale capacitance]}]
  if {abs($read_back - $loads) > 1e-4 * $loads} {
    error "flat timing: $constraints loads [get_full_name $port] with $read_back [dict get $liberty_units -capacitance], the mode's constraints with $loads"
  }
}

# port budgets from the top's own registers
set references {}
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $constraint_text] {
  if {![llength [get_pins -quiet $pin]] || [level_of $pin] ne "top"} {
    error "flat timing: the port budgets on $clock count from $pin, which is no pin of the top"
  }
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  error "flat timing: no port budget in $constraints names its reference register"
}

# SRAM derates of the partition
# The partition's constraints derate its typical-only SRAM views by lib cell. Their lines are read and
# applied to the SRAM instances inside the partition instances, since the top's constraints do not
# derate the checks. An instance's derate stands above that of its lib cell.
set partition_constraints [flat_input FLAT_BANK_SDC]
set lib_cell_sets {}
set derates {}
foreach line [split [read_text $partition_constraints] \n] {
  if {[regexp {^\s*set\s+(\w+)\s+\[get_lib_cells\s+\{([^\}]+)\}\]\s*$} $line -> name patterns]} {
    dict set lib_cell_sets $name $patterns
  }
  if {![regexp {^\s*set_timing_derate\s} $line]} {
    continue
  }
  set words [lrange [string trim $line] 1 end]
  set flags [lsearch -all -inline -regexp $words {^-(early|late|rise|fall|clock|data|cell_delay|cell_check|net_delay)$}]
  set factors [lsearch -all -inline -regexp $words {^[0-9]+(\.[0-9]+)?$}]
  if {[llength $factors] == 1 && [llength $flags] + 1 == [llength $words]} {
    # a design-wide derate: the top's constraints set those
    continue
  }
  if {[llength $factors] != 1 || [llength $flags] + 2 != [llength $words] || "-net_delay" in $flags
      || ![regexp {^\$(\w+)$} [lindex $words end] -> target] || ![dict exists $lib_cell_sets $target]} {
    error "flat timing: unparsed derate in $partition_constraints: $line"
  }
  lappend derates [list [lrange $words 0 end-1] [dict get $lib_cell_sets $target]]
}
if {![llength $derates]} {
  error "flat timing: no SRAM derate found in $partition_constraints"
}
set derated_instances {}
foreach derate $derates {
  lassign $derate options patterns
  set masters [lmap cell [get_lib_cells -quiet $patterns] { get_name $cell }]
  if {![llength $masters]} {
    error "flat timing: $partition_constraints derates $patterns, which no loaded Liberty holds"
  }
  set instances {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == [join $masters { || ref_name == }]"] {
    if {[level_of [get_full_name $cell]] ne "top"} {
      lappend instances $cell
    }
  }
  foreach partition $partitions {
    if {$partition ni [lmap cell $instances { level_of [get_full_name $cell] }]} {
      error "flat timing: no instance of $masters found in $partition"
    }
  }
  set_timing_derate {*}$options $instances
  lappend derated_instances [list $options [llength $instances]]
}

# parasitics of each level
# A reader's warning (a net or pin of the file that the netlist lacks, a file of another design) stops
# the session, since the nets that it names would be timed without their wires.
proc read_parasitics {file args} {
  tee -quiet -variable text [list read_spef {*}$args $file]
  puts [string trim $text]
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      error "flat timing: $file [join $args] does not match the netlist: $line"
    }
    if {[string trim $line] ne "" && ![regexp {^\[INFO } $line]} {
      error "flat timing: unparsed line while reading $file: $line"
    }
  }
}

proc read_all_parasitics {} {
  read_parasitics [flat_file [flat_input FLAT_TOP_PARASITICS]/$::corner.spef]
  foreach partition $::partitions {
    read_parasitics [flat_file [flat_input FLAT_BANK_PARASITICS]/$::corner.spef] -path $partition
  }
}

read_all_parasitics

# every driver with loads annotated
# Drivers that nothing loads (ignored port bits, the full adders' spare outputs) have no wire to annotate.
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
set unannotated -1
set partial -1
set loaded {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "flat timing: unannotated driver $name is neither a pin nor a port"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  } elseif {[string trim $line] ne ""} {
    error "flat timing: unparsed line of the annotation report: $line"
  }
}
if {$unannotated < 0 || $partial < 0} {
  error "flat timing: the annotation report gave no counts"
}
if {$partial > 0 || [llength $loaded]} {
  error "flat timing: $partial drivers partly annotated, [llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 9])"
}
puts "flat timing: parasitics on every loaded driver; [expr {$unannotated}] drivers without loads have none"
