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

# The SRAM clock pins are counted on the clock net before the branch below is made.
set srams 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr srams
  }
}
puts "cts: $srams SRAM clock pins on [$clock_net getName]"

# A branch of the sum SRAMs' clock pins of their own. Their read-modify-write loop runs from one SRAM
# through the add into another, with some 20 ps to spare, and within one logic column: the west
# column's SRAMs 0, 2, 4 and 6 feed one another, and the east column's 1, 3, 5 and 7 (so did every
# loop path read among the worst of bank-budget-3 to bank-budget-10). When the tree reached each SRAM
# on a leaf of its own, the two SRAMs of bank-budget-5's worst path shared only the first 85 ps of
# their 200 to 230 ps of latency, and 5% of derate on either side of the rest cost that path about
# 13 ps (runs/pvb_bank_budgets.rst). The branch: a buffer beside each SRAM's clock pin (at the upper left or
# right corner of the SRAM, at y = 85.7 um in the south row and 178.6 um in the north row), and one
# buffer for each column's four, in the middle of the column halfway between the rows, so that
# each of the four is 15 um across and 46 um up or down from it. Only the nets beside the pins reach
# a macro's clock pin; the column nets drive buffers alone and keep to the clock layers, M4 and M5.
# A row buffer between a column's two SRAMs left the rows 11 to 18 ps apart (bank-budget-8 to
# bank-budget-10). The tree is balanced to the two column buffers, and the two SRAMs of a loop share
# all of their clock path but the last two stages. The count SRAM stays a leaf of the tree.
set sram_buffers {}
foreach {index x y} {0 19.6 86.0  2 49.4 86.0  1 84.4 86.0  3 114.2 86.0
                     4 19.6 178.0 6 49.4 178.0 5 84.4 178.0 7 114.2 178.0} {
  set pin [get_pins "u_mem.g_sum\\\[$index\\\].u_sram.u_macro/clk"]
  dict set sram_buffers $index [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pin \
    -location [list $x $y] -buffer_name sram_clk_$index -net_name sram_clk_$index]
}
proc buffer_inputs {buffers} {
  lmap buffer $buffers { get_pins [get_full_name $buffer]/A }
}
set west [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
  -load_pins [buffer_inputs [lmap index {0 2 4 6} { dict get $sram_buffers $index }]] \
  -location {34.5 132.0} -buffer_name sram_clk_west -net_name sram_clk_west]
set east [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
  -load_pins [buffer_inputs [lmap index {1 3 5 7} { dict get $sram_buffers $index }]] \
  -location {99.3 132.0} -buffer_name sram_clk_east -net_name sram_clk_east]
detailed_placement
set branch [concat [dict values $sram_buffers] [list $west $east]]
set_dont_touch $branch

# The tree builder would otherwise build trees of its own on the branch's nets: on a net from one buffer
# to both rows it put two more buffers ahead of the south row alone (bank-budget-9). The
# branch's nets are left to it as they are, and the repairs leave them too.
set branch_nets [lmap buffer $branch { get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]] }]
clock_tree_keeps_nets $branch_nets
set_dont_touch [get_nets $branch_nets]
puts "cts: SRAM clock branch of [llength $branch] buffers"

# tree from the pin to the flops, leaf gates and SRAMs, with no skew on purpose. A tree with skew on
# purpose stays as it is at global route, where it is otherwise evened out on the routes
# (global_route.tcl), which bounds the skew. In bank-budget-11 the tree kept 7 ps of skew planned on
# estimates, and the response registers came 11 ps (SS) to 20 ps (FF) ahead of the reference
# register of the port budgets, which under the response bus's hold budget of -29 ps left no window
# between setup at SS and hold at FF (rsp_data held by -7.5 ps after routing).
set clock_buffers [lmap size {4 6f 8 12f 16f 24} { expr {"BUFx${size}_ASAP7_75t_SL"} }]
balanced_clock_tree -apply_ndr none -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL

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
