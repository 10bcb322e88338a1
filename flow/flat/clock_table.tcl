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
    } elseif {[regexp {^constraints\t(\S+)$} $line -> path]} {
      dict set found constraints $path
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

proc range {figures} {
  if {![llength $figures]} {
    return -
  }
  return [format "%6.1f - %6.1f" [lindex $figures 1] [lindex $figures 2]]
}

set misses {}
proc miss {text} {
  lappend ::misses $text
}

set table [open $out/clock_report.txt w]
puts $table "Clock report from the flat timing sessions (both routed netlists linked, both levels' extracted"
puts $table "parasitics, one corner a session), in ps. Insertion is the arrival of the rising edge at each flop"
puts $table "clock pin and each SRAM clock pin, counted from the clock pin with the driving cell that the"
puts $table "constraints give it. Clock gates are no sinks. Each arrival without derate is taken midway between"
puts $table "its early and late reading, which differ because the early one takes pin loads at the low end of"
puts $table "their Liberty ranges. Skew is the spread of these arrivals, and it is the figure judged: at most"
puts $table "$partition_skew_limit within a partition, at most $block_skew_limit across the block (all clk sinks) and among the hclk flops."
puts $table "Beside it, for information only, the derated extremes (earliest early and latest late arrival, 5%"
puts $table "OCV) and their spread. Insertion is judged on the latest derated arrival, at most $insertion_limit. The SRAM"
puts $table "clock pins load the tree as their typical-only views give at every corner, so the figures that"
puts $table "include them are estimates. Each session reads the constraints that the top's own sign-off run"
puts $table "resolved and wrote for its mode and corner, named with its figures."
dict for {mode corner_data} $sessions {
  dict for {corner data} $corner_data {
    puts $table ""
    puts $table "$mode $corner, constraints [dict get $data constraints]"
    puts $table [format "  %-5s %-9s %6s %5s %15s %15s %8s %17s %8s" clock where flops srams "flop insertion" \
      "SRAM insertion" skew "derated extremes" spread]
    set rows [list clk top top]
    foreach level $partitions {
      lappend rows clk $level $level
    }
    lappend rows clk block [concat top $partitions] hclk top top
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
      puts $table [format "  %-5s %-9s %6d %5d %15s %15s %8.1f %17s %8.1f" $clock $label [lindex $flop 0] \
        [expr {[llength $sram] ? [lindex $sram 0] : 0}] [range $flop] [range $sram] $skew \
        [format "%6.1f - %6.1f" $early $late] [expr {$late - $early}]]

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
  }
}

# hold buffers of each level
# The cells are the same in every session; the first one's are given and the rest must agree.
set first [lindex [dict values [lindex [dict values $sessions] 0]] 0]
dict for {mode corner_data} $sessions {
  dict for {corner data} $corner_data {
    if {[dict get $data cells] ne [dict get $first cells]} {
      fail "the cells of $mode $corner differ from those of the first session"
    }
  }
}
puts $table ""
puts $table "Hold buffers (instances that hold repair names hold followed by a number) against the cell area of"
puts $table "each level, fill, taps, SRAMs and partitions left out; at most $hold_share_limit% of cell area."
puts $table [format "  %-9s %7s %11s %6s %9s %7s" level cells "area um2" hold "hold um2" share]
foreach level [concat top $partitions] {
  if {![dict exists $first cells $level]} {
    miss "no cells found in $level"
    continue
  }
  lassign [dict get $first cells $level] cells area hold_cells hold_area
  set share [expr {100.0 * $hold_area / $area}]
  puts $table [format "  %-9s %7d %11.1f %6d %9.1f %6.2f%%" $level $cells $area $hold_cells $hold_area $share]
  if {$share >= $hold_share_limit} {
    miss "hold buffers in $level [format %.2f $share]% of cell area, not under $hold_share_limit%"
  }
}

if {![file isfile $top_report]} {
  miss "the top's sign-off report $top_report is missing: its run had not finished when these sessions read its constraints and parasitics; for inspection only"
}

puts $table ""
if {[llength $misses]} {
  puts $table "FAIL: [join $misses "\nFAIL: "]"
} else {
  puts $table "PASS: insertion, skew and hold-buffer area within the specification's targets in every mode and corner"
}
close $table
puts [read_file $out/clock_report.txt]
if {[llength $misses]} {
  exit 1
}
