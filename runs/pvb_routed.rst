pvb: first detailed route
=========================

Runs ``top-route-6`` and ``top-route-7`` routed the global route of ``top-route-5`` in detail
(``make top-route``) and timed it on extracted wires at SS and FF, with the routed partition's views.
Both routes were clean: no router DRC violation, no wiring fault, no slew, capacitance or fanout
violation. Detailed routing took about a minute on four threads. A clean run of ``make top-cts
top-cts-repair top-global-route top-route`` from the placed database of ``top-place-22`` gave the
figures of ``top-cts-4``, ``top-route-5`` and ``top-route-7`` again to the tenth of a picosecond, in
under six minutes.

``top-route-6`` routed without a repair and read -8.5 ps of hold at FF on 62 ends. The ten worst run
from the grid stream's request registers into the crossbar::

    Startpoint: u_grid_in.request_data[140]$_DFF_P_
    Endpoint: u_xbar.gen_slice[3].gen_bank[1].voxel_q[6]$_DFF_P_
                                 -8.5   slack (VIOLATED)

``top-route-7`` adds one repair on the extracted wires, routed and extracted again, with a setup
margin of 5 ps and a hold margin just under zero as on the global routes. It put in 90 hold buffers
and kept its first round::

    [INFO RCX-0910] Routed: setup slack 8.846, total 0.000, hold slack -8.540, pins at or over limits 14.
    [INFO RCX-0911] Round 1 kept: setup slack 8.662, total 0.000, hold slack 2.637, pins at or over limits 0.

==========================  ============  ============
Figure (extracted)          route-6       route-7
==========================  ============  ============
setup WNS, SS               +8.8 ps       +8.7 ps
setup TNS, SS               0             0
hold WNS, SS                +15.9 ps      +15.9 ps
hold WNS, FF                -8.5 ps       +2.6 ps
hold TNS, FF                -214.4 ps     0
hold buffers                5,495         5,585
share of top cell area      4.48%         4.55%
cells                       64,097        64,199
SLVT share                  25.2%         25.2%
design area (um2)           214,082       214,090
router DRC violations       0             0
==========================  ============  ============

Clock on extracted wires (``top-route-7``)
------------------------------------------

==========================  =================  =================
Sinks                       SS (ps)            FF (ps)
==========================  =================  =================
top flops (13,376)          370 - 486          255 - 345
partition clock pins        201 - 244          139 - 177
partition flops, with view  about 395 - 499    about 273 - 355
root and group gates        174 - 388          125 - 280
``hclk`` flops (442)        200 - 246          142 - 166
==========================  =================  =================

These are the extreme arrivals with derates. The partitions' flops add the partition's own tree
from its views (194 to 255 ps at SS, 134 to 178 ps at FF). The midpoints of the top's flops spread
56 ps at SS and those of the partition pins 12.5 ps. Every flop is reached within 500 ps, against the
limit of 650 ps. From the earliest to the latest arrival with derates the block spans about 130 ps at
SS and 100 ps at FF; the skew check of the specification (120 ps) was not run on this layout.

Not checked here
----------------

Shift mode, antennas, fill and the sign-off command were not run. The margin of 6 ps for flat timing
inside a partition stands after the tree but not on the routed ends that the last repair mended,
which end at +2.6 ps at FF. The SLVT share and the hold buffer share are of the top's own cells.

Grid without via stacks (``top-route-8``)
-----------------------------------------

A DRC run of the sign-off command on the GDS of ``top-route-7`` stopped after 12 of its 564
windows, and had found M6.W.2 (M6 taller than 640 nm) and V7.M7.EN.1 (V7 not enclosed by M7)
in every window with a supply strap. Both came from the via stacks that joined the band's M5
straps and the partitions' M5 pins straight to the 1.6 um M8 mesh: the stack's M6 pad took the
full 1.536 um height of the M8 strap, and its M7 pad was as narrow as the cut. The markers of
GCUT.AUX.1, M4.W.5, M5.W.5 and M2.A.1 in those windows lay outside the window itself, on shapes
that the window's margin cut off from their neighbours, and are not counted by the command.

The grid now joins each pair of layers through straps of their own: M7 straps of 0.288 um at a
10.8 um pitch in the band, and M6 and M7 straps of 0.288 um at a 10.8 um pitch over each
partition, with V6 arrays at a 78 nm cut pitch. ``make top-gds`` rebuilt the top from the grid
to the GDS in 8 minutes on eight threads. The routed top read setup +6.1 ps at SS and hold +1.0 ps
at FF on extracted wires, with no router marker, 64,896 cells, SLVT 13.0% and hold buffers 4.78% of
the top's cell area.

Routed top for sign-off (``top-route-11``)
------------------------------------------

The changes that ``top-signoff-1`` and the two trial runs called for (``pvb_top_signoff.rst``,
``pvb_ir_grid.rst``): ``ft_tlast`` and ``gout_tlast`` on the free clock; the grid over the
partitions at 5.4 um with a VDD strap over their middle row, M7 of 0.544 um there and M8 at
5.4 um; the top's tree bounded to 40 ps; after the tree a hold margin of 10 ps, and a slew repair
25% inside the limits with scan_en's case analysis lifted and its tree cut every 80 um; a 25% slew
margin in the repair between routed rounds; the port buffers kept from setup repair.

``make top-gds`` rebuilt the top from synthesis in 9 minutes on eight threads. Global routing
ended with 11 tracks of overflow, which detailed routing cleared: no router marker. On extracted
wires the flow read setup +12.4 ps at SS and hold +2.0 ps at FF, no slew, capacitance or fanout
violation, 66,398 cells, SLVT 18.9%, hold buffers 4.47% of the top's cell area. The flops of the
top are reached at 369 to 478 ps at SS (derated extremes), the partitions' clock pins at 197 to
235 ps.
