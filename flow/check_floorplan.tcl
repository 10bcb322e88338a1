set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
set def $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc read_setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    fail "setting '$pattern' not found in $file"
    return ""
  }
  return $value
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
if {$level eq "pvb"} {
  read_lef $::env(BANK_LEF)
}

read_def $def
set block [ord::get_db_block]

# utilization at the floorplan
if {$stage eq "floorplan"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$used / $core_area}]
  if {$level eq "pvb_bank"} {
    set planned [read_setting flow/bank/floorplan.tcl {^set utilization ([0-9.]+)}]
    if {$planned ne "" && abs($planned - 0.63) > 1e-6} {
      fail "flow utilization setting $planned, specification 0.63"
    }
    if {abs($utilization - 0.63) > 0.01} {
      fail [format "starting utilization %.3f, specification 0.63" $utilization]
    } else {
      pass [format "starting utilization %.3f" $utilization]
    }
    set die [$block getDieArea]
    set die_aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
    if {$die_aspect < 1.0 || $die_aspect > 1.5} {
      fail [format "outline aspect %.3f outside 1 to 1.5" $die_aspect]
    } else {
      pass [format "outline aspect %.3f" $die_aspect]
    }
  }

  if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
  }
  puts "floorplan check: passed"
  exit 0
}

# the placed design
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances unplaced"
} else {
  pass "every instance placed"
}

# macros and their keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "pvb_bank"} {
  set halo_x [read_setting flow/bank/macros.tcl {^set halo_x ([0-9.]+)}]
  set halo_y [read_setting flow/bank/macros.tcl {^set halo_y ([0-9.]+)}]
  set sums {}
  set counts {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 {lappend sums $inst}
      fakeram7_256x32 {lappend counts $inst}
      default {fail "unexpected macro [$inst getName]"}
    }
  }
  if {[llength $sums] != 8 || [llength $counts] != 1} {
    fail "[llength $sums] sum and [llength $counts] count memories, planned 8 and 1"
  }

  # two tiers of four, reading MY R0 MY R0 from west to east
  set tiers {}
  foreach inst $sums {
    dict lappend tiers [lindex [$inst getLocation] 1] $inst
  }
  if {[dict size $tiers] != 2} {
    fail "sum memories stand in [dict size $tiers] tiers, planned 2"
  }
  dict for {y members} $tiers {
    set row [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
    set orientations [lmap inst $row {$inst getOrient}]
    if {$orientations ne {MY R0 MY R0}} {
      fail "tier at y [um $y] reads $orientations, planned MY R0 MY R0"
    } else {
      pass "tier at y [um $y] reads $orientations"
    }
  }
} else {
  set halo_x 0
  set halo_y 0
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "pvb_bank"} {
      fail "unexpected macro [$inst getName]"
      continue
    }
    dict set banks [$inst getName] $inst
  }
  if {[dict size $banks] != 8} {
    fail "[dict size $banks] partitions, planned 8"
  }

  # south row R0 and north row MX, west to east, channels at most 12 um
  foreach {row first orientation} {south 0 R0 north 4 MX} {
    set previous ""
    for {set k $first} {$k < $first + 4} {incr k} {
      if {![dict exists $banks u_bank$k]} {
        fail "u_bank$k missing"
        continue
      }
      set inst [dict get $banks u_bank$k]
      if {[$inst getOrient] ne $orientation} {
        fail "u_bank$k is [$inst getOrient], planned $orientation"
      }
      if {$previous ne ""} {
        set channel [um [expr {[lindex [box_of $inst] 0] - [lindex [box_of $previous] 2]}]]
        if {$channel <= 0 || $channel > 12.0 + 1e-6} {
          fail [format "channel west of u_bank%d is %.3f um, at most 12" $k $channel]
        } else {
          pass [format "channel west of u_bank%d is %.3f um" $k $channel]
        }
      }
      set previous $inst
    }
  }
}

# no standard cell in a keep-out or a channel
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - round($halo_x * $dbu)}] [expr {$y0 - round($halo_y * $dbu)}] \
    [expr {$x1 + round($halo_x * $dbu)}] [expr {$y1 + round($halo_y * $dbu)}]]
}
if {$level eq "pvb"} {
  for {set k 0} {$k < 8} {incr k} {
    if {$k % 4 == 3 || ![dict exists $banks u_bank$k] || ![dict exists $banks u_bank[expr {$k + 1}]]} {
      continue
    }
    lassign [box_of [dict get $banks u_bank$k]] x0 y0 x1 y1
    lassign [box_of [dict get $banks u_bank[expr {$k + 1}]]] next_x0
    lappend keepouts [list $x1 $y0 $next_x0 $y1]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_of $inst]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] at [lmap v $box {um $v}]"
      }
      break
    }
  }
}
if {$intruders > 0} {
  fail "$intruders standard cells in macro keep-outs or channels"
} else {
  pass "keep-outs and channels free of standard cells"
}

# pin sides
proc pin_side {bterm die_box} {
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign $die_box x0 y0 x1 y1
      if {[$box yMax] >= $y1} {
        lappend sides north/$layer
      } elseif {[$box yMin] <= $y0} {
        lappend sides south/$layer
      } elseif {[$box xMin] <= $x0} {
        lappend sides west/$layer
      } elseif {[$box xMax] >= $x1} {
        lappend sides east/$layer
      } else {
        lappend sides inside/$layer
      }
    }
  }
  return [lsort -unique $sides]
}

if {$level eq "pvb_bank"} {
  set rules {{* north M5}}
} else {
  set rules {{pt* west *} {ft_* east *} {gout_* north *} {gin_* north *} {ahb_* south *} {irq south *}
    {clk south *} {hclk south *} {rst_n south *} {hresetn south *} {scan_* south *}}
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  foreach rule $rules {
    if {[string match [lindex $rule 0] $name]} {
      set wanted $rule
      break
    }
  }
  if {$wanted eq ""} {
    fail "pin $name has no planned side"
    incr misplaced
    continue
  }
  set sides [pin_side $bterm $die_box]
  foreach side $sides {
    lassign [split $side /] edge layer
    if {$edge ne [lindex $wanted 1] || ![string match [lindex $wanted 2] $layer]} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "  $name on $side, planned [lindex $wanted 1] [lindex $wanted 2]"
      }
      break
    }
  }
  if {$sides eq ""} {
    fail "pin $name has no shape"
  }
}
if {$misplaced > 0} {
  fail "$misplaced of $signal_pins signal pins off their planned side or layer"
} else {
  pass "$signal_pins signal pins on their planned sides"
}

# A partition chain passes one pipeline flop at each end at the top, and repair buffers.
proc pipe_flop {inst} {
  return [regexp {gen_scan_pipe} [$inst getName]]
}

# scan chains, traced from each scan input through the scan flops to its output
proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The next scan flop whose SI the net reaches, through repair buffers and inverters (INV, CKINV), or the
# port net that the chain ends on.
proc next_on_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach one $nets {
      foreach iterm [$one getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [scan_flop $inst]} {
          return [list $inst NULL]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
      if {$depth > 0 && [lsearch -glob [lmap term [$one getBTerms] {$term getName}] scan_out*] >= 0} {
        return [list NULL $one]
      }
    }
    set nets $further
  }
  return [list NULL NULL]
}

set flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![pipe_flop $inst]} {
    fail "[$inst getName] is a plain flop ($master_name)"
  }
  if {[scan_flop $inst]} {
    incr flops
  }
}
if {$level eq "pvb_bank"} {
  set chains {0 1 2 3}
} else {
  set chains {32 33 34 35 36 37 38 39}
}
set chained 0
foreach chain $chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $flops} {
    if {$length > 0 && "scan_out\[$chain\]" in [lmap term [$net getBTerms] {$term getName}]} {
      set ended 1
      break
    }
    lassign [next_on_chain $net] next net_out
    if {$next eq "NULL"} {
      if {$net_out ne "NULL"} {
        set net $net_out
        continue
      }
      break
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] (traced $length flops)"
  } elseif {[regexp {sync.*first} [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  } else {
    pass "chain $chain holds $length flops"
  }
  incr chained $length
}
if {$chained != $flops} {
  fail "$chained flops on the chains, $flops scan flops in the design"
} else {
  pass "all $flops scan flops on the chains"
}
proc nets_ahead {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master_name] || ([pipe_flop $inst] && [[$iterm getMTerm] getName] eq "D")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

proc reaches {net wanted} {
  set nets [list $net]
  for {set depth 0} {$depth < 24 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach one $nets {
      if {[{*}$wanted $one]} {
        return 1
      }
      lappend further {*}[nets_ahead $one]
    }
    set nets $further
  }
  return 0
}

proc has_bank_pin {inst_name pin net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $inst_name && [[$iterm getMTerm] getName] eq $pin} {
      return 1
    }
  }
  return 0
}

proc has_port {port net} {
  return [expr {$port in [lmap term [$net getBTerms] {$term getName}]}]
}

if {$level eq "pvb"} {
  for {set k 0} {$k < 8} {incr k} {
    for {set j 0} {$j < 4} {incr j} {
      set chain [expr {4 * $k + $j}]
      set bterm [$block findBTerm scan_in\[$chain\]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![reaches [$bterm getNet] [list has_bank_pin u_bank$k scan_in\[$j\]]]} {
        fail "scan_in\[$chain\] does not reach u_bank$k/scan_in\[$j\]"
      }
      set inst [$block findInst u_bank$k]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm scan_out\[$j\]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![reaches [$iterm getNet] [list has_port scan_out\[$chain\]]]} {
        fail "u_bank$k/scan_out\[$j\] does not reach scan_out\[$chain\]"
      }
    }
  }
}

# routing layers of the flow
if {$level eq "pvb_bank"} {
  set files {flow/bank/place.tcl flow/bank/repair.tcl}
  set top_layer M5
} else {
  set files {flow/top/setup.tcl}
  set top_layer M7
}
foreach file $files {
  set layers [read_setting $file {set_routing_layers -signal M[0-9]+-(M[0-9]+)}]
  if {$layers ne $top_layer} {
    fail "$file routes signals up to $layers, planned $top_layer"
  } else {
    pass "$file routes signals up to $top_layer"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
