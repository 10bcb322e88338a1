package require json

# A missing or unreadable input ends the check with its reason.
proc fail {text} {
  puts stderr "flat timing: $text"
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

# each level's own sign-off figures
proc level_figures {path} {
  set report [json::json2dict [read_file $path]]
  if {![dict exists $report figures]} {
    fail "$path has no figures"
  }
  return [dict get $report figures]
}

# one of them in ps
proc level_slack {figures path check mode corner} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    fail "$path gives no $key"
  }
  return [expr {1000.0 * [dict get $figures $key]}]
}

set bank_report [input FLAT_BANK_REPORT]
set bank [level_figures $bank_report]

# The top's report comes at the end of its sign-off run. Before that, FLAT_INSPECT=1 writes the table
# for inspection without the top's own figures, and the check fails all the same.
set top_report [input FLAT_TOP_REPORT]
set inspect [expr {[info exists ::env(FLAT_INSPECT)] && $::env(FLAT_INSPECT) eq "1"}]
if {[file isfile $top_report] || !$inspect} {
  set top [level_figures $top_report]
} else {
  set top {}
}

# figures of each session
# Every line of a session's file must read as one of its records.
proc session {path mode corner} {
  set found {}
  foreach line [split [string trimright [read_file $path] \n] \n] {
    set fields [split $line \t]
    if {$fields eq [list mode $mode] || $fields eq [list corner $corner]} {
      dict set found [lindex $fields 0] 1
    } elseif {[regexp {^(constraints|derates)\t(\S+)$} $line -> key path]} {
      dict set found $key $path
    } elseif {[regexp {^reference\t(\S+)\t(\S+)$} $line -> clock pin]} {
      dict lappend found reference [list $clock $pin]
    } elseif {[regexp {^derate\t(-[-a-z_0-9. ]+)\t([0-9]+)$} $line -> options count]} {
      dict lappend found derate [list $options $count]
    } elseif {[regexp {^(setup|hold)\t(worst_ps|tns_ps)\t(-?[0-9.]+)$} $line -> check key value]} {
      dict set found $check $key $value
    } elseif {[regexp {^(setup|hold)\t(violators|ends)\t([0-9]+)$} $line -> check key value]} {
      dict set found $check $key $value
    } elseif {[regexp {^(setup|hold)\t(class|level)\t(\S+)\t(-?[0-9.]+)\t(\S+)\t(\S+)$} $line -> check kind name slack start end]} {
      dict set found $check $kind $name [list $slack $start $end]
    } else {
      fail "unparsed line in $path: $line"
    }
  }
  foreach key {mode corner} {
    if {![dict exists $found $key]} {
      fail "$path is not of $mode at $corner"
    }
  }
  foreach key {constraints reference derates derate} {
    if {![dict exists $found $key]} {
      fail "$path gives no $key"
    }
  }
  foreach check {setup hold} {
    foreach key {worst_ps tns_ps violators ends class level} {
      if {![dict exists $found $check $key]} {
        fail "$path gives no $check $key"
      }
    }
  }
  return $found
}

set out [input FLAT_OUT]
set modes [input FLAT_MODES]
set corners [input FLAT_CORNERS]
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    dict set sessions $mode $corner [session $out/$mode/$corner/timing.tsv $mode $corner]
  }
}

# The top's own figure, or a dash before its report exists.
proc top_slack {check mode corner} {
  if {![dict size $::top]} {
    return -
  }
  return [format %.1f [level_slack $::top $::top_report $check $mode $corner]]
}

# The worst class figure of a session, or a dash where no end of that class exists.
proc class_slack {data check class} {
  if {![dict exists $data $check class $class]} {
    return -
  }
  return [lindex [dict get $data $check class $class] 0]
}

set table [open $out/flat_timing.txt w]
puts $table "Flat timing across both levels, in ps: both routed netlists linked, each partition instance's"
puts $table "extracted parasitics read under its path and the top's under the top, one corner a session, with"
puts $table "propagated clocks. A violator is an end with negative slack."
puts $table ""
puts $table "Constraints: each session reads those that the top's own sign-off run resolved and wrote for its mode"
puts $table "and corner (below), not the mode's constraint file. That run sees the partitions as macros, so its"
puts $table "port budgets count from the top's own register nearest the mean clock arrival, as the specification"
puts $table "counts them; the file gives times in ns, which the session reads as such and checks against the"
puts $table "mode's clock periods and output load. Paths through the SRAMs rest on their typical-only views and"
puts $table "are estimates. The SRAM instances inside the partitions take the derates that the partition's"
puts $table "constraints set on those views, read from them and listed below."
dict for {mode corner_data} $sessions {
  dict for {corner data} $corner_data {
    puts $table ""
    puts $table "  $mode $corner: [dict get $data constraints]"
    foreach {clock pin} [concat {*}[dict get $data reference]] {
      puts $table "    $clock budgets count from $pin"
    }
    foreach derate [dict get $data derate] {
      puts $table "    [lindex $derate 0] on [lindex $derate 1] SRAM instances, from [dict get $data derates]"
    }
  }
}
puts $table ""
puts $table [format "%-6s %-6s %9s %10s %10s %9s %10s %10s" mode corner setup "setup tns" violators hold "hold tns" violators]
dict for {mode corner_data} $sessions {
  dict for {corner data} $corner_data {
    puts $table [format "%-6s %-6s %9.1f %10.1f %10d %9.1f %10.1f %10d" $mode $corner \
      [dict get $data setup worst_ps] [dict get $data setup tns_ps] [dict get $data setup violators] \
      [dict get $data hold worst_ps] [dict get $data hold tns_ps] [dict get $data hold violators]]
  }
}

puts $table ""
puts $table "Worst slack by where a path runs, flat, beside each level timed alone by its own sign-off run (the"
puts $table "partition within its port budgets, the top over the partition's timing view). Port paths start or"
puts $table "end at a port of the top."
puts $table ""
puts $table [format "%-6s %-6s %-6s %9s %9s %9s %9s %9s %9s" mode corner check partition alone top boundary port "top alone"]
dict for {mode corner_data} $sessions {
  dict for {corner data} $corner_data {
    foreach check {setup hold} {
      puts $table [format "%-6s %-6s %-6s %9s %9.1f %9s %9s %9s %9s" $mode $corner $check \
        [class_slack $data $check partition] [level_slack $bank $bank_report $check $mode $corner] \
        [class_slack $data $check top] [class_slack $data $check boundary] [class_slack $data $check port] \
        [top_slack $check $mode $corner]]
    }
  }
}

puts $table ""
puts $table "Worst end in each instance, flat (setup / hold)"
puts $table ""
set heading [format "%-8s" instance]
dict for {mode corner_data} $sessions {
  dict for {corner data} $corner_data {
    append heading [format " %15s" "$mode $corner"]
  }
}
puts $table $heading
set levels [lsort [dict keys [dict get [lindex [dict values [lindex [dict values $sessions] 0]] 0] setup level]]]
foreach level $levels {
  set row [format "%-8s" $level]
  dict for {mode corner_data} $sessions {
    dict for {corner data} $corner_data {
      foreach check {setup hold} {
        if {![dict exists $data $check level $level]} {
          fail "$mode $corner gives no $check end in $level"
        }
      }
      append row [format " %7.1f / %5.1f" [lindex [dict get $data setup level $level] 0] [lindex [dict get $data hold level $level] 0]]
    }
  }
  puts $table $row
}

puts $table ""
puts $table "Worst path of each session (the full paths are in MODE/CORNER/setup.rpt and hold.rpt)"
puts $table ""
set misses {}
dict for {mode corner_data} $sessions {
  dict for {corner data} $corner_data {
    foreach check {setup hold} {
      set worst [dict get $data $check worst_ps]
      set path {}
      dict for {class record} [dict get $data $check class] {
        if {[lindex $record 0] == $worst} {
          set path [lrange $record 1 2]
        }
      }
      puts $table [format "%-6s %-6s %-6s %7.1f  %s -> %s" $mode $corner $check $worst {*}$path]
      if {$worst < 0} {
        lappend misses "$mode $corner $check [format %.1f $worst] ps"
      }
    }
  }
}

puts $table ""
if {[llength $misses]} {
  puts $table "FAIL: negative flat slack in [join $misses {, }]"
} else {
  puts $table "PASS: no negative flat slack in any mode or corner"
}
if {![dict size $top]} {
  puts $table "FAIL: the top's sign-off report $top_report is missing, so its own figures are not read and its"
  puts $table "run had not finished when these sessions read its constraints and parasitics; for inspection only"
}
close $table
puts [read_file $out/flat_timing.txt]
if {[llength $misses] || ![dict size $top]} {
  exit 1
}
