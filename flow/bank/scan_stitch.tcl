source flow/bank/kit.tcl

read_db $build/global.odb

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set chains 4
set stripe_width 8.0

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# The tie and buffers that held scan_out low in the netlist go, once they drive nothing.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
  odb::dbNet_destroy $net
}

# scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Each chain takes a quarter of the flops from west to east and runs down and up through stripes of its
# width, so that it starts and ends at the north edge, where the scan pins are. Every flop inverts (QN only).
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set west [lindex $members 0 1]
  set east [lindex $members end 1]
  set stripes [expr {max(2, 2 * round(($east - $west) / ($stripe_width * $db_units) / 2))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set left [expr {$west + $stripe * ($east - $west + 1) / $stripes}]
    set right [expr {$west + ($stripe + 1) * ($east - $west + 1) / $stripes}]
    set band [lmap flop $members { expr {[lindex $flop 1] >= $left && [lindex $flop 1] < $right ? $flop : [continue]} }]
    if {$stripe % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 2 $band]
    } else {
      lappend order {*}[lsort -integer -increasing -index 2 $band]
    }
  }
  if {[llength $order] != [llength $members]} {
    error "scan stitch: chain $chain orders [llength $order] of [llength $members] flops"
  }

  # scan_in, flop to flop, scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] "scan_q_[$inst getId]"]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net

  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  puts "scan stitch: chain $chain, [llength $order] flops in $stripes stripes"
}

# every scan input driven
set open 0
foreach flop $flops {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "scan stitch: $open scan inputs left open"
}

save_stage scan_stitch
