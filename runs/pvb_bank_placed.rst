pvb_bank: first placed partition
================================

Run ``bank-place-4`` took the RTL of ``pvb_bank`` from synthesis to placement repair with ``make bank``, at
LANES 16. It is the first placement of the full partition. Timing is at SS (0.63 V, 100 C) with scan flops,
the nine clock gates of the RTL, 5% early and late derates on cells and nets, 10% on the SRAMs, and 20 ps of
setup and 8 ps of hold uncertainty, on estimated wires with an ideal clock. The flow reads
``constraints/pvb_bank.sdc`` alone, which leaves ``scan_en`` free; the mode files hold it.

Sizes
-----

Synthesis gave 24,347 cells, 2,457 of them registers, and 3,151 um2 of standard cells. Counted as their scan
twins (0.3645 um2 in place of 0.2916 for each flop), the cells take 3,565.7 um2. The nine macros take
11,587.0 um2 (eight of 16.72 x 84.0 um and one of 8.36 x 42.0 um).

====================================  ===================================================
Size                                  Derivation
====================================  ===================================================
core area at 63%                      (3,565.7 + 11,587.0) / 0.63 = 24,052 um2
core height                           2 x 84.0 (two SRAM tiers) + 17.28 (port band), on a 2.16 um
                                      grid (rows and M4 tracks): 185.76 um
core width                            24,052 / 185.76 = 129.48, on a 0.432 um grid: 129.60 um
core                                  129.60 x 185.76 um = 24,074.5 um2, 62.9%, aspect 1.43
die                                   core and 2.16 um on each side: 133.92 x 190.08 um
logic columns                         (129.60 - 4 x 16.74) / 2 = 31.32 um each, at x 18.90 and 83.70
north tier                            from y 86.40, 84 um rounded up to the grid; 0.24 um above the south
band above the SRAMs                  187.92 - 170.40 = 17.52 um
count SRAM                            at (30.348, 127.440), R0, pins west, top 0.96 um under the band
====================================  ===================================================

The specification (Main sizes and margins) estimated 145 x 176 um. That height leaves 8 um above two tiers
of SRAMs, which is too little, because M1 to M4 are blocked over the macros: every east to west wire and
every port register above the SRAMs must use the band. The outline is therefore 11 um narrower and 14 um
taller than estimated. The top's die estimate becomes 4 x 133.92 + 3 x 12 + 20 = 591.7 um wide and 2 x
190.08 + 60 + 20 = 460.2 um high.

Floorplan, pins, grid and scan
------------------------------

Memory n of ``u_mem.g_sum`` serves channel half n % 2 and v[9:8] = n / 2. The west column serves memories
0, 2, 4 and 6 and the east column 1, 3, 5 and 7; memories 0 to 3 form the south tier. Each SRAM faces its
pins into its column. All 632 ports are on the north edge on M5, ``clk`` at x 66.972 in the middle. West of
``clk`` stand ``rsp_data[159:0]``, ``req_data[127:0]`` and the request control; east of it the scan ports,
``rsp_valid``, ``rsp_sat``, ``req_data[255:128]`` and ``rsp_data[319:160]``. The pins keep off the tracks of
the supply straps.

Rows are cut 1.08 um beside and 0.54 um above and below each macro, with placement blockages of the same
size. 707 taps and 2,628 end caps went in; the shortest row piece is 9.29 um and has a tap at each end.
The grid has M1 and M2 rails and 22 pairs of M5 straps (0.12 um wide, VSS and VDD 0.192 um apart, every
5.952 um), which are also the supply pins and cross the SRAMs' M4 supply bars. ``check_power_grid`` found
every shape on VDD and VSS connected. No via between M6 and M7 or M8 and M9 is drawn at this level, so the
kit's cut pitch rules for those do not arise.

All 2,457 flops were swapped to SDFH after the floorplan and stitched after global placement into four
chains of 614, 614, 614 and 615 flops, from ``scan_in[j]`` to ``scan_out[j]``, each a quarter of the flops
from west to east, through two or four stripes, so that each starts and ends at the north edge.
``scan_en`` drives every SE pin and the test enable of every clock gate, and repair gave it a buffer tree.

Results
-------

================================  ======================================================
Figure                            bank-place-4
================================  ======================================================
cells (no taps, no macros)        27,269: LVT 10,819, RVT 10,254, SLVT 6,196 (22.7%)
design area                       15,535 um2, 64.7% of the core with taps and macros
WNS, TNS at SS                    -6.9 ps, -18.0 ps
worst hold, ideal clock           -9.0 ps, at the request port registers
port registers                    up to 12.8 um from their pins, none beyond 15 um
global route (trial)              no overflow left after 19 extra rounds; M2 to M5 at 12, 28, 26 and 19%
electrical                        no slew, capacitance or fan-out violation
early sign-off                    lock, placement (taps), exceptions, constrained and sdc pass, both
                                  modes, with the port budgets given as [[timing.port]] entries
sign-off on the placed DEF        placement, grid and macros pass (11 items for the macros);
                                  cell area 3,841.2 um2 without taps
================================  ======================================================

The three worst paths are in the RTL; all are within the target of -36 ps:

- ``u_devox.voxel_sums_q`` to ``u_devox.g_lane[*].vector_sum_q`` (-6.9 ps): the scaling multiply of a
  16-bit channel by the 25-bit weight in one cycle. A sign XOR with a fan-out of 33 feeds a chain of full
  adders.
- ``u_mem.g_sum[0]`` read data to ``u_mem.g_sum[4]`` write data (-6.1 ps): the accumulate loop. The SRAM's
  clock to output is 239.8 ps with its 10% derate, the forward mux and adder take 390 ps, and the write data
  of a half runs to both tiers (18.6 fF, 107 ps of slew).
- ``u_devox.factor_z_q`` to ``u_devox.coef_q`` (-1.5 ps): the product of the three weight factors.

The tightest spot of the trial route is at (21.7, 124.3) um, beside the count SRAM, where 119% of what
detailed routing can fill is asked; 6.2% of the die is above 100%. Global placement itself ended at
-9,212 ps, at the SE pins, as ``scan_en`` was still unbuffered.

Views for the top
-----------------

``build/pvb_bank/pvb_bank.lef`` is the abstract (M1 to M5 blocked but for the pins). The timing views
``build/pvb_bank/pvb_bank_ss.lib``, ``pvb_bank_tt.lib`` and ``pvb_bank_ff.lib`` were each written in a
session of their own corner, from the placed layout on estimated wires with an ideal clock, and without the
input drivers. They carry no clock tree latency yet, and the SRAMs' typical view stands in at every corner,
so their figures are estimates.

The early sign-off run on ``build/pvb_bank/placed.def`` fails the sdc check without [[timing.port]]
entries for the partition (input 0 to 0.400 ns, output 0 to 0.450 ns, driver ``BUFx4_ASAP7_75t_R``, load
10 fF), since the locked limits give none; with them, every item passed.

Not run
-------

No clock tree, hold repair, routing, extraction or full sign-off was run. The hold misses are from the
request ports, whose minimum input delay is 0; they will take hold buffers after the tree unless the
budget gives a minimum from the top's launching flop. The SLVT share is measured, not held.
