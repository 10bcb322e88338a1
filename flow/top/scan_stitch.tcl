source flow/top/setup.tcl
load_stage 5_1_place

set block [ord::get_db_block]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains run by location: the flops of one clock are cut into equal slices along the band, and
# each slice is walked north up one half and back south down the other, in strips of 10 um, so
# that a chain starts and ends near the south edge, where its scan pins are. The chain ends in
# the half nearer the pins, as its output has less time than its input.
proc walk_strips {items north} {
  set strip [ord::microns_to_dbu 10.0]
  set strips {}
  foreach item $items {
    dict lappend strips [expr {[lindex $item 2] / $strip}] $item
  }
  set rows [lsort -integer [dict keys $strips]]
  if {!$north} {
    set rows [lreverse $rows]
  }
  set order {}
  set eastward 1
  foreach row $rows {
    set line [lsort -integer -index 1 [dict get $strips $row]]
    if {!$eastward} {
      set line [lreverse $line]
    }
    foreach item $line {
      lappend order [lindex $item 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}
proc chain_order {insts chains pins_x} {
  set placed {}
  foreach inst $insts {
    lappend placed [concat $inst [centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set slice [lrange $placed [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $slice] / 2}]
    set west [lrange $slice 0 [expr {$half - 1}]]
    set east [lrange $slice $half end]
    if {[lindex $slice $half 1] > $pins_x} {
      lappend orders [concat [walk_strips $east 1] [walk_strips $west 0]]
    } else {
      lappend orders [concat [walk_strips $west 1] [walk_strips $east 0]]
    }
  }
  return $orders
}

# A synchronizer's first stage is followed at once by its second, so that no chain ends on it
# and its output reaches nothing but the second stage.
proc synchronizer_pairs {insts} {
  global block
  set pairs {}
  foreach inst $insts {
    if {[regexp {^(.*)\.first(\[[0-9]+\])?(\$.*)?$} [$inst getName] -> path bit suffix]} {
      set second [$block findInst $path.q$bit$suffix]
      if {$second eq "NULL"} {
        error "[$inst getName] has no second stage $path.q$bit$suffix"
      }
      dict set pairs $inst $second
    }
  }
  return $pairs
}
proc with_second_stages {order pairs} {
  set joined {}
  foreach inst $order {
    lappend joined $inst
    if {[dict exists $pairs $inst]} {
      lappend joined [dict get $pairs $inst]
    }
  }
  return $joined
}

proc remove_constant_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $net
    }
  }
}

# One chain: scan input, each flop's QN into the next one's SI, the last QN through a new
# buffer onto the scan output, whose constant driver from the RTL is removed.
proc stitch {chain order} {
  global block
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_constant_driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  set last [lindex $order end]
  $buffer setLocation {*}[centre $last]
  $buffer setPlacementStatus PLACED
  puts [format "chain %d: %d flops" $chain [llength $order]]
}

# scan flops by clock, without the plain flops of the partitions' chains
proc scan_flops {clock} {
  set insts {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp $::partition_chain_flops [$inst getName]]} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}
set core_flops [scan_flops clk]
set fabric_flops [scan_flops hclk]
foreach inst $core_flops {
  if {$inst in $fabric_flops} {
    error "[$inst getName] is clocked by both clk and hclk"
  }
}
set unchained [expr {[llength [get_cells -filter "ref_name =~ SDFH*"]] - [llength $core_flops] - [llength $fabric_flops]}]
if {$unchained} {
  error "$unchained scan flops have neither clk nor hclk"
}

# middle of the scan pins
set pin_centres {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend pin_centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set pin_centres [lsort -integer $pin_centres]
set pins_x [expr {([lindex $pin_centres 0] + [lindex $pin_centres end]) / 2}]

# seven chains on clk, 32 to 38, and one on hclk, 39
foreach {flops first_chain chains} [list $core_flops 32 7 $fabric_flops 39 1] {
  set pairs [synchronizer_pairs $flops]
  set walked {}
  foreach inst $flops {
    if {$inst ni [dict values $pairs]} {
      lappend walked $inst
    }
  }
  set chain $first_chain
  foreach order [chain_order $walked $chains $pins_x] {
    stitch $chain [with_second_stages $order $pairs]
    incr chain
  }
}
global_connect

# the new wires take their part in placement
global_placement -incremental -timing_driven -routability_driven -density $placement_density

# the regions of the first placement end here, before the port and repair buffers
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

save_stage 5_2_stitch
