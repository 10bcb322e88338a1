# A missing or unreadable input ends the check with its reason.
proc fail {text} {
  puts stderr "clock report: $text"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc read_file {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# the specification's targets (Targets)
# A limit may be tightened through the environment, to see the check fail, but never loosened.
proc limit {name value} {
  if {[info exists ::env($name)]} {
    if {![string is double -strict $::env($name)] || $::env($name) > $value} {
      fail "$name = $::env($name) would loosen the limit of $value"
    }
    return $::env($name)
  }
  return $value
}
set insertion_limit [limit FLAT_INSERTION_LIMIT_PS 650]
set block_skew_limit [limit FLAT_BLOCK_SKEW_LIMIT_PS 120]
set partition_skew_limit [limit FLAT_PARTITION_SKEW_LIMIT_PS 60]
set hold_share_limit [limit FLAT_HOLD_BUFFER_LIMIT_PCT 7]

# figures of each session
# Every line must read as one of the session's records.
proc session {path mode corner} {
  set found {}
  foreach line [split [string trimright [read_file $path] \n] \n] {
    set fields [split $line \t]
    set number {-?[0-9]+(\.[0-9]+)?}
    if {$fields eq [list mode $mode] || $fields eq [list corner $corner]} {
      dict set found [lindex $fields 0] 1
    } elseif {[regexp {^constraints\t(\S+)$} $line -> constraints]} {
      dict set found constraints $constraints
    } elseif {[regexp "^arrival\t(clk|hclk)\t(\\S+)\t(flop|sram)\t(\[0-9\]+)(\t$number){4}$" $line]} {
      lassign [lrange $fields 1 end] clock level kind count lowest highest early late
      dict set found arrival $clock $level $kind [list $count $lowest $highest $early $late]
    } elseif {[regexp "^cells\t(\\S+)\t\[0-9\]+\t$number\t\[0-9\]+\t$number$" $line]} {
      lassign [lrange $fields 1 end] level cells area hold_cells hold_area
      dict set found cells $level [list $cells $area $hold_cells $hold_area]
    } else {
      fail "unparsed line in $path: $line"
    }
  }
  foreach key {mode corner constraints arrival cells} {
    if {![dict exists $found $key]} {
      fail "$path gives no $key"
    }
  }
  return $found
}

# The sessions read the top's constraints and parasitics from its sign-off run, which has finished once
# its report exists. Before that, FLAT_INSPECT=1 writes the table for inspection and the check fails.
set top_report [input FLAT_TOP_REPORT]
set inspect [expr {[info exists ::env(FLAT_INSPECT)] && $::env(FLAT_INSPECT) eq "1"}]
if {![file isfile $top_report] && !$inspect} {
  fail "missing input $top_report: the top's sign-off run has not finished"
}

set out [input FLAT_OUT]
set modes [input FLAT_MODES]
set corners [input FLAT_CORNERS]
set partitions {}
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    set data [session $out/$mode/$corner/clock.tsv $mode $corner]
    dict set sessions $mode $corner $data
    foreach level [dict keys [dict get $data cells]] {
      if {$level ne "top" && $level ni $partitions} {
        lappend partitions $level
      }
    }
  }
}
set partitions [lsort $partitions]
if {![llength $partitions]} {
  fail "no partition instance found"
}

# Count, min and max of the arrivals over the levels and sink kinds given, and the derated extremes;
# empty where there is no such sink.
proc spread {data clock levels kinds} {
  set count 0
  set lowest {}
  set highest {}
  set early {}
  set late {}
  foreach level $levels {
    foreach kind $kinds {
      if {![dict exists $data arrival $clock $level $kind]} {
        continue
      }
      lassign [dict get $data arrival $clock $level $kind] sinks low high soon last
      incr count $sinks
      lappend lowest $low
      lappend highest $high
      lappend early $soon
      lappend late $last
    }
  }
  if {!$count} {
    return {}
  }
  return [list $count [tcl::mathfunc::min {*}$lowest] [tcl::mathfunc::max {*}$highest] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Simple reStructuredText table, each column as wide as its widest cell.
proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat %-$width s }] "  "]
  set text "$rule\n[string trimright [format $format {*}$header]]\n$rule\n"
  foreach row $rows {
    append text [string trimright [format $format {*}$row]] \n
  }
  return "$text$rule\n"
}

# least and greatest of a spread, or dashes where there is no such sink
proc extremes {figures} {
  if {![llength $figures]} {
    return {- - -}
  }
  return [list [lindex $figures 0] [format %.1f [lindex $figures 1]] [format %.1f [lindex $figures 2]]]
}

set misses {}
proc miss {text} {
  lappend ::misses $text
}

# insertion and skew of each instance, the top and the block
set tables {}
dict for {mode corner_data} $sessions {
  dict for {corner data} $corner_data {
    set rows [list clk top top]
    foreach level $partitions {
      lappend rows clk $level $level
    }
    lappend rows clk block [concat top $partitions] hclk top top
    set lines {}
    foreach {clock label levels} $rows {
      set flop [spread $data $clock $levels flop]
      set sram [spread $data $clock $levels sram]
      set all [spread $data $clock $levels {flop sram}]
      if {![llength $flop]} {
        miss "$mode $corner: no $clock flop found in $label"
        continue
      }
      if {$label in $partitions && ![llength $sram]} {
        miss "$mode $corner: no SRAM clock pin found in $label"
        continue
      }
      lassign $all count lowest highest early late
      set skew [expr {$highest - $lowest}]
      lappend lines [list $clock $label {*}[extremes $flop] {*}[extremes $sram] [format %.1f $skew] \
        [format %.1f $early] [format %.1f $late] [format %.1f [expr {$late - $early}]]]

      if {$late > $insertion_limit} {
        miss "$mode $corner: $clock insertion in $label reaches [format %.1f $late] ps, over $insertion_limit"
      }
      # The top's own flops are judged with the partitions, in the block's row.
      if {$clock eq "clk" && $label eq "top"} {
        continue
      }
      set skew_limit [expr {$label in $partitions ? $partition_skew_limit : $block_skew_limit}]
      if {$skew > $skew_limit} {
        miss "$mode $corner: $clock skew in $label [format %.1f $skew] ps, over $skew_limit"
      }
    }
    lappend tables $mode $corner [dict get $data constraints] $lines
  }
}

# hold buffers of each level
# The cells are the same in every session; the first one's are given and the rest must agree. The
# block's row adds the eight instances to the top, for information.
set first [lindex [dict values [lindex [dict values $sessions] 0]] 0]
dict for {mode corner_data} $sessions {
  dict for {corner data} $corner_data {
    if {[dict get $data cells] ne [dict get $first cells]} {
      fail "the cells of $mode $corner differ from those of the first session"
    }
  }
}
set hold_rows {}
set block {0 0.0 0 0.0}
foreach level [concat top $partitions] {
  if {![dict exists $first cells $level]} {
    miss "no cells found in $level"
    continue
  }
  lassign [dict get $first cells $level] cells area hold_cells hold_area
  set share [expr {100.0 * $hold_area / $area}]
  lappend hold_rows [list $level $cells [format %.1f $area] $hold_cells [format %.1f $hold_area] [format %.2f%% $share]]
  if {$share >= $hold_share_limit} {
    miss "hold buffers in $level [format %.2f $share]% of cell area, not under $hold_share_limit%"
  }
  set block [lmap total $block figure [list $cells $area $hold_cells $hold_area] { expr {$total + $figure} }]
}
lassign $block cells area hold_cells hold_area
lappend hold_rows [list block $cells [format %.1f $area] $hold_cells [format %.1f $hold_area] \
  [format %.2f%% [expr {100.0 * $hold_area / $area}]]]

if {![file isfile $top_report]} {
  miss "the top's sign-off report $top_report is missing: its run had not finished when these sessions read its constraints and parasitics; for inspection only"
}

# files that the sessions read, as make recorded them
set inputs {}
dict for {mode corner_data} $sessions {
  dict for {corner data} $corner_data {
    foreach line [split [string trim [read_file $out/$mode/$corner/inputs]] \n] {
      if {![regexp {^([0-9a-f]{64})  (\S+)$} $line -> hash path]} {
        fail "unparsed line in $out/$mode/$corner/inputs: $line"
      }
      dict set inputs $path [string range $hash 0 15]
    }
  }
}
set input_rows [lmap path [lsort [dict keys $inputs]] { list ``$path`` [dict get $inputs $path] }]

set document [open $out/clock_report.rst w]
puts $document ".. Generated by flow/flat/clock_table.tcl (make clock-report) from the flat timing sessions in $out."
puts $document ""
puts $document "Clock report of pvb"
puts $document "==================="
puts $document ""
puts $document "The top ``pvb`` holds [llength $partitions] instances of the partition ``pvb_bank``, ``[lindex $partitions 0]`` to"
puts $document "``[lindex $partitions end]``. The figures come from the flat timing sessions, one for each mode and corner, with"
puts $document "both routed netlists linked and both levels' extracted parasitics read, each partition's under"
puts $document "its instance. Each session reads the constraints that the top's own sign-off run resolved and"
puts $document "wrote for its mode and corner."
puts $document ""
puts $document "Insertion is the arrival of the rising edge at each flop clock pin and each SRAM clock pin,"
puts $document "counted from the clock pin with the driving cell that the constraints give it. Clock gates are no"
puts $document "sinks. Each arrival without derate is taken midway between its early and late reading, which"
puts $document "differ because the early one takes pin loads at the low end of their Liberty ranges. Skew is the"
puts $document "spread of these arrivals over flops and SRAM clock pins together, and it is the figure judged: at"
puts $document "most $partition_skew_limit ps within a partition, and at most $block_skew_limit ps across the block (every ``clk`` sink, the top's"
puts $document "flops with the partitions') and among the ``hclk`` flops. Insertion is judged on the latest derated"
puts $document "arrival (5% OCV), at most $insertion_limit ps. The earliest and latest derated arrivals and their spread are"
puts $document "given beside the skew. The SRAM clock pins load the tree as their typical-only views give at every"
puts $document "corner, so the figures that include them are estimates. Times in ps."
puts $document ""
puts $document "Files read"
puts $document "----------"
puts $document ""
puts $document "Each file with the start of its SHA-256, as make recorded it for the sessions; a parasitics file"
puts $document "is hashed without its date line, so that a new extraction of the same layout keeps its hash."
puts $document ""
puts -nonewline $document [rst_table {file sha256} $input_rows]
puts $document ""
puts $document "Insertion delay and skew"
puts $document "------------------------"
foreach {mode corner constraints lines} $tables {
  puts $document ""
  puts $document "$mode at $corner"
  puts $document [string repeat ~ [string length "$mode at $corner"]]
  puts $document ""
  puts $document "Constraints ``$constraints``."
  puts $document ""
  puts -nonewline $document [rst_table {clock where flops "flop least" "flop greatest" SRAMs "SRAM least" \
    "SRAM greatest" skew "derated earliest" "derated latest" spread} $lines]
}
puts $document ""
puts $document "Hold buffers"
puts $document "------------"
puts $document ""
puts $document "Hold buffers are the instances that hold repair names ``hold`` followed by a number, and those"
puts $document "that the ECO stage names ``eco_hold_`` followed by a number. Their area is set against the cell"
puts $document "area of each level, with fill, taps, SRAMs and partitions left out, and must stay under"
puts $document "$hold_share_limit% at each level. The block's row, for information, adds every instance to the top."
puts $document ""
puts -nonewline $document [rst_table {level cells "area um2" "hold buffers" "hold um2" share} $hold_rows]
puts $document ""
puts $document "Verdict"
puts $document "-------"
puts $document ""
if {[llength $misses]} {
  foreach text $misses {
    puts $document "- FAIL: $text"
  }
} else {
  puts $document "PASS: insertion, skew and hold-buffer area within the specification's targets in every mode and"
  puts $document "corner."
}
close $document
puts [read_file $out/clock_report.rst]
if {[llength $misses]} {
  exit 1
}
