set corners {SS FF}
source flow/bank/kit.tcl

read_db $build/placed.odb
read_sdc constraints/pvb_bank.sdc
wire_estimates
file mkdir $build/reports

# The trunk stays on M4 and M5; the nets into the flops take any signal layer.
set_routing_layers -signal M2-M5 -clock M4-M5

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The SRAM clock pins stay on the clock net: the tree builder balances them with the flops, each on a
# leaf buffer of its own.
set srams 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr srams
  }
}
puts "cts: $srams SRAM clock pins on [$clock_net getName]"

# tree from the pin to the flops, leaf gates and SRAMs, skew bounded for the margin that the top needs
set clock_buffers [lmap size {4 6f 8 12f 16f 24} { expr {"BUFx${size}_ASAP7_75t_SL"} }]
bounded_clock_tree 40 -apply_ndr none -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL

# Trunk nets, which drive buffers and gates but no register, get twice the spacing. The width stays, since
# M4 and M5 allow only 24 nm or 120 nm and up: a rule of twice the width is written as a taper of the least
# width, and loses its spacing too.
create_ndr -name clock_trunk -spacing {M4:M5 *2}
set trunks 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF*_SL [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([string match SDFH* [$master getName]] || [$master isBlock])} {
      incr registers
    }
  }
  if {!$registers && [string match clknet* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on the double rule"

# insertion delay and skew on estimated wires
source flow/bank/reports.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $build/reports/cts_clock.txt
report_clock_skew -digits 1 > $build/reports/cts_skew.txt

save_stage cts
