package require json

array set option {
  -blackboxes {}
  -clocks clk
  -constants {}
  -drop {}
  -threads 2
  -wall 1800
  -broken 0
}
array set option $argv
foreach name {-top -files -netlist -libs -work} {
  if {![info exists option($name)]} {
    puts stderr "equiv.tcl: $name is missing"
    exit 5
  }
}
set top $option(-top)
set wrapper ${top}_equiv

# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one folder below.
set sources {}
foreach file $option(-files) {
  lappend sources [file normalize $file]
}
set netlist [file normalize $option(-netlist)]
set work [file normalize $option(-work)]
file delete -force $work/in $work/out
file mkdir $work/in $work/out
cd $work

# netlist copy
file copy $netlist in/net.v
if {$option(-broken)} {
  set file [open in/net.v]
  set text [read $file]
  close $file
  if {![regexp -indices {\n\s*AND2x2_ASAP7_75t_([LRS]+)\s} $text match flavor]} {
    puts stderr "equiv.tcl: the netlist has no AND2x2 cell to break"
    exit 5
  }
  set start [expr {[lindex $match 0] + 1}]
  set end [expr {[lindex $flavor 0] - 1}]
  set line [string trim [string range $text $start [expr {$start + 200}]]]
  puts "broken copy: [lindex [split $line \n] 0] made an OR2x2"
  set text [string replace $text $start $end "\n OR2x2_ASAP7_75t_"]
  set file [open in/net.v w]
  puts -nonewline $file $text
  close $file
}

# ports of the top, as the netlist declares them; the netlists are flat
set file [open in/net.v]
set text [read $file]
close $file
set start [string first "module $top" $text]
set end [string first ";" $text $start]
if {$start < 0 || ![regexp {\((.*)\)} [string range $text $start $end] -> names]} {
  puts stderr "equiv.tcl: no module $top in $netlist"
  exit 5
}
set declared {}
foreach {-> direction range high low name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $text] {
  dict set declared $name [list $name $direction $high $low]
}
set ports {}
foreach name [regsub -all {[\s,]+} [string trim $names] " "] {
  if {![dict exists $declared $name]} {
    puts stderr "equiv.tcl: no declaration of port $name"
    exit 5
  }
  lappend ports [dict get $declared $name]
}
unset text

# Scan outputs carry the chains that layout stitched, which the RTL ties to 0. The wrapper leaves
# them out of both designs: a whole port, or bits at the top end of one.
set dropped {}
foreach item $option(-drop) {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> name high low]} {
    dict set dropped $name [list $high $low]
  } else {
    dict set dropped $item {}
  }
}
set declarations {}
set connections {}
set assigns {}
set names {}
foreach port $ports {
  lassign $port name direction high low
  set range [expr {$high eq "" ? "" : "\[$high:$low\]"}]
  if {![dict exists $dropped $name]} {
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name ($name)"
    continue
  }
  lappend declarations "  wire $range ${name}_all;"
  lappend connections "    .$name (${name}_all)"
  set cut [dict get $dropped $name]
  dict unset dropped $name
  if {$cut eq ""} {
    continue
  }
  lassign $cut cut_high cut_low
  if {$direction ne "output" || $cut_high != $high || $cut_low <= $low} {
    puts stderr "equiv.tcl: $name\[$cut_high:$cut_low\] is not the upper bits of an output"
    exit 5
  }
  set kept "\[[expr {$cut_low - 1}]:$low\]"
  lappend names $name
  lappend declarations "  output $kept $name;"
  lappend assigns "  assign $name = ${name}_all$kept;"
}
if {[dict size $dropped]} {
  puts stderr "equiv.tcl: no such port: [dict keys $dropped]"
  exit 5
}
set file [open in/wrapper.v w]
puts $file "module $wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file ""
puts $file "  $top u_design ("
puts $file [join $connections ",\n"]
puts $file "  );"
if {[llength $assigns]} {
  puts $file ""
  puts $file [join $assigns \n]
}
puts $file "endmodule"
close $file

# reference
set command [list gatesyn ref --top $wrapper --threads $option(-threads) -o in/ref.v --findings in/ref.findings]
foreach library $option(-libs) {
  lappend command --lib $library
}
foreach module $option(-blackboxes) {
  lappend command --blackbox $module
}
if {[catch {exec {*}$command in/wrapper.v {*}$sources > out/ref.log 2>@1}]} {
  puts stderr "equiv.tcl: the reference was not written, see $work/out/ref.log"
  exit 5
}

# Undriven nets and x in the reference stay free values that the netlist must match whatever
# they hold; they are listed here so that a failure on one can be told from a fault.
set file [open in/ref.findings]
foreach line [split [read $file] \n] {
  if {[lindex [split $line] 0] in {x z undriven latch async full_case parallel_case stop}} {
    puts "reference finding: $line"
  }
}
close $file

# job
proc quoted {items} {
  set list {}
  foreach item $items {
    lappend list '$item'
  }
  return "\[[join $list {, }]\]"
}
set constants {}
foreach {name value} $option(-constants) {
  lappend constants "$name: $value"
}
set file [open job.yaml w]
puts $file "input_paths:"
puts $file "  - [quoted {in/ref.v in/ref.v.boxes}]"
puts $file "  - [quoted {in/wrapper.v in/net.v in/ref.v.boxes}]"
puts $file "verilog_design1_top: '$wrapper'"
puts $file "verilog_design2_top: '$wrapper'"
puts $file "liberty_files: [quoted $option(-libs)]"
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: [quoted $option(-clocks)]"
if {[llength $constants]} {
  puts $file "constants: {[join $constants {, }]}"
}

# With several clocks the pulse and crossing guard is off; crossings are checked apart.
if {[llength $option(-clocks)] > 1} {
  puts $file "control_rule: off"
}
puts $file "threads: $option(-threads)"
puts $file "budget_wall_s: $option(-wall)"
puts $file "report_json: 'out/report.json'"
puts $file "log_file: 'out/eqcheck.log'"
close $file

# proof
set status 0
if {[catch {exec eqcheck --config job.yaml > out/run.log 2>@1} message options]} {
  set code [lindex [dict get $options -errorcode] 0]
  set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : 5}]
}
if {![file exists out/report.json]} {
  puts stderr "equiv.tcl: no report, exit $status, see $work/out/run.log"
  exit [expr {$status ? $status : 5}]
}
set file [open out/report.json]
set report [json::json2dict [read $file]]
close $file
set points [dict get [lindex [dict get $report designs] 0] compare_points]
set resources [dict get $report resources]
puts "verdict: [dict get $report verdict] (exit $status)"
puts "claim: [dict get $report claim]"
puts [format "compare points: %d (outputs %d, box pins and others %d, register inputs %d), open %d" \
  [dict get $points collected] [dict get $points top_outputs] [dict get $points other] \
  [dict get $points sequential_inputs] [dict get $points open]]
puts [format "registers: %s; wall %.1f s, peak %d MB, %d threads" [dict get $report counted stores] \
  [dict get $resources wall_s] [dict get $resources peak_rss_mb] [dict get $resources hardware_threads]]
foreach difference [dict get $report comparison differences] {
  puts "difference: [dict get $difference golden] (frames [dict get $difference frames])"
}
if {$status == 0 && [dict get $report verdict] ne "EQUIVALENT"} {
  set status 5
}
exit $status
