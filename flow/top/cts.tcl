source flow/top/setup.tcl
source flow/top/clock_reports.tcl
load_stage 5_3_placed
file mkdir $build/reports

# Placement sized some clock gates up to the DC variants, whose enable setup is about 50 ps longer
# at SS (108 against 60 ps for ICGx4). Sitting ahead of their registers, the gates see the clock
# early, so their enables are the tightest ends: each gate goes back to the plain gate of the nearest
# drive, and the DC variants are left out from here on.
set_dont_use {ICGx*DC_ASAP7*}
set plain_gates {ICGx2p67DC ICGx3 ICGx4DC ICGx4 ICGx5p33DC ICGx5 ICGx6p67DC ICGx5 ICGx8DC ICGx5}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9p]+DC)_ASAP7_75t_(.+)$} $master_name -> size flavor]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $plain_gates $size]_ASAP7_75t_$flavor]
  }
}

# For the same reason every gate is taken in SLVT: an LVT gate needs 53 ps of enable setup at SS
# against 33 ps in SLVT, and the gate behind ft_tready missed by 3.2 ps in LVT on sign-off's
# parasitics (top-route-14).
set_dont_use {ICGx*_ASAP7_75t_L ICGx*_ASAP7_75t_R}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9p]+)_ASAP7_75t_(L|R)$} $master_name -> size flavor]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  }
}

# Each partition's clock pin stands behind its root gate, and the partition's view gives the tree
# inside it as the pin's clock tree path (194 to 255 ps at SS). The tree builder balances the top's
# flops, the root gates' enable flops among them, against the pin plus that path, so that the top's
# boundary flops meet the partitions' port registers.
set block [ord::get_db_block]
set partition_pins 0
foreach iterm [$block getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "clk"} {
    incr partition_pins
  }
}
puts "cts: $partition_pins partition clock pins"

# The limit of 120 ps across the block holds the partition's own 40 ps, and each port register must
# stand within 5% of the period (35.7 ps) of the mean arrival at every corner. With a bound of 60 ps
# one port register read 38.7 ps late at FF in sign-off (top-route-8), and with 40 ps, on a partition
# closed against its derived budgets, the flops behind gin_tvalid came 41 ps ahead of the mean after
# routing and the routed top missed by 58.5 ps (top-route-17), so the top's tree is held to 30 ps.
set clock_buffers [lmap size {4 6f 8 12f 16f 24} { expr {"BUFx${size}_ASAP7_75t_SL"} }]
bounded_clock_tree 30 -apply_ndr none -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL

# The trunk, the nets of the tree ahead of the clock gates that drive no flop, gets twice the spacing
# on M6 and M7. The width stays, since M6 and M7 allow only 32 nm or 160 nm and up, and a rule of twice
# the width is written as a taper of the least width. With the rule on every net of the tree that
# drives no flop, and on M4 and M5 as well, the nets behind the gates took detours in the band at
# global route, and the flops' latencies spread 113 ps, against 51 ps without the rule.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunks 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_*_clk [[$driver getInst] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on the double rule"

# insertion delay and skew on estimated wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $build/reports/cts_clock.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 6_1_cts
