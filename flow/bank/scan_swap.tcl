source flow/bank/kit.tcl

read_db $build/grid.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop becomes its scan twin under the same name, in place. scan_replace crashes on ASAP7, so
# the swap is made in the database; the twin has two more pins, which a master swap refuses.
# Scan inputs stay open until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

supply_connections

# none left behind
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  }
  if {[string match SDFH* $master]} {
    incr scan
  }
}
puts "scan swap: $swapped flops swapped, $scan scan flops, $plain plain flops left"
if {$plain} {
  error "scan swap: $plain flops have no scan twin"
}

save_stage scan_swap
