source flow/flat/load.tcl

# A path from or to a port of the top, inside one partition, inside the top, or across the boundary.
proc path_class {start end} {
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return port
  }
  set from [level_of [get_full_name $start]]
  set to [level_of [get_full_name $end]]
  if {$from ne $to} {
    return boundary
  }
  return [expr {$to eq "top" ? "top" : "partition"}]
}

set figures [open $out/timing.tsv w]
puts $figures "mode\t$mode"
puts $figures "corner\t$corner"
puts $figures "constraints\t$constraints"
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    puts $figures "reference\t$clock\t$pin"
  }
}
puts $figures "derates\t$partition_constraints"
foreach derate $derated_instances {
  puts $figures [format "derate\t%s\t%d" {*}$derate]
}

# every end, the worst path to each
foreach {side check} {max setup min hold} {
  set worst {}
  set start_of {}
  set class_of {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      set start [get_property $end startpoint]
      dict set worst $pin $slack
      dict set start_of $pin [get_full_name $start]
      dict set class_of $pin [path_class $start [$end pin]]
    }
  }
  if {![dict size $worst]} {
    error "flat timing: no $check check found in $mode at $corner"
  }

  # worst path of each class, and worst end in each instance
  set total 0.0
  set violators 0
  set groups {}
  dict for {pin slack} $worst {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violators
    }
    set start [dict get $start_of $pin]
    foreach key [list "class [dict get $class_of $pin]" "level [level_of $pin]"] {
      if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
        dict set groups $key [list $slack $start $pin]
      }
    }
  }

  # the timer's own worst slack and total, to hold the count above to them
  tee -quiet -variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {^worst slack (max|min) (-?[0-9.]+)\s*$} $text -> - reported]} {
    error "flat timing: unparsed worst slack report: $text"
  }
  set lowest [tcl::mathfunc::min {*}[dict values $worst]]
  if {abs($reported - $lowest) > 0.01} {
    error "flat timing: the $check ends give $lowest ps and the timer $reported ps"
  }
  tee -quiet -variable text [list report_tns -$side -digits 3]
  if {![regexp {^tns (max|min) (-?[0-9.]+)\s*$} $text -> - reported]} {
    error "flat timing: unparsed total negative slack report: $text"
  }
  if {abs($reported - $total) > 0.01 * (1 + $violators)} {
    error "flat timing: the $check ends give a total of $total ps and the timer $reported ps"
  }

  puts $figures [format "%s\tworst_ps\t%.1f" $check $lowest]
  puts $figures [format "%s\ttns_ps\t%.1f" $check $total]
  puts $figures [format "%s\tviolators\t%d" $check $violators]
  puts $figures [format "%s\tends\t%d" $check [dict size $worst]]
  foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] slack start pin
    puts $figures [format "%s\t%s\t%s\t%.1f\t%s\t%s" $check {*}$key $slack $start $pin]
  }

  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}
close $figures
set figures [open $out/timing.tsv]
puts [read $figures]
close $figures

# clock arrivals and hold buffers from the same session
source flow/flat/clock_report.tcl
