source flow/top/setup.tcl
read_db $build/3_pdn.odb

# every flop of the top becomes a scan flop, but for those of the partitions' chains
# The kit's scan flop adds SI and SE to the same D, CLK and QN, and the database swaps only
# masters with the same pins, so each flop is built again under its own name.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set partition_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $partition_chain_flops $name]} {
    incr partition_chain
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped, partition chain flops: $partition_chain"
if {$partition_chain != 64} {
  error "expected 64 partition chain flops, found $partition_chain"
}

# no other storage cell may stay behind
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $partition_chain_flops [$inst getName]]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}

save_stage 4_scan
