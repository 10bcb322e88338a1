pvb: global route after the tree
================================

Runs ``top-route-1`` to ``top-route-5`` routed ``pvb`` globally after the tree and its repair
(``make top-global-route``), with one repair on the routes at SS and FF and an incremental route of the
nets that it touched. Every run ended with no overflow. The tightest gcells read 114 to 116% of what
detailed routing can fill, on 0.7 to 0.8% of the die, in the band.

Clock spread on the routes
--------------------------

``top-route-1`` took the tree of ``top-cts-3``, whose trunk rule of twice the spacing stood on 321
nets on M4 to M7. On the global routes the flops' latencies spread from 36 to 113 ps (midpoints, SS),
most of it on the nets behind the top's group gates::

                    placement   global route
    gen_slice_gate[1].u_gate.u_cell/GCLK      23.4        59.1
    clkbuf_2_3__f__016429_/Y                  34.0        61.0
    u_reduce.gen_pair[0].sum_q[349]/CLK      358.4       455.6   (FF)

Hold at FF fell to -61.8 ps on thousands of scan paths between neighbouring flops, and the repair put
in 14,000 hold buffers (20,977 in all, 14.6% of the top's cell area, against the limit of 7%). The
same database routed without the rule spread 51 ps, so the rule was cut back to the 44 trunk nets ahead
of the gates, on M6 and M7 (``top-cts-4``). On that tree the global routes spread 44 ps, close to the
36 ps of the estimates.

Repair on the routes
--------------------

The tree of ``top-cts-4`` already met on the routes before any repair: +1.6 ps of setup at SS and +5.7 ps
of hold at FF. The repair still added thousands of hold buffers in the next three runs, for two
reasons seen in the logs. The load and slew repair buffered 1,400 nets over the partitions for sharper
edges, which no limit asks for, and cost 177 ps of setup on ``u_grid_out.link_data`` before the setup
repair won it back. With any hold margin of zero or more, the hold repair also padded the ends that
meet hold narrowly for coupling::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 4251 endpoints meet hold too narrowly for coupling and variation.
    [INFO RSZ-0032] Inserted 4722 hold buffers.

``top-route-5`` leaves out the load and slew repair on the routes and repairs hold with a margin just
under zero, so that the 6 ps kept after the tree stands and only real misses are mended. No slew,
capacitance or fanout limit was broken after it.

==========================  ===========  ===========  ===========  ===========  ===========
Figure                      route-1      route-2      route-3      route-4      route-5
==========================  ===========  ===========  ===========  ===========  ===========
tree                        cts-3        cts-4        cts-4        cts-4        cts-4
load and slew repair        yes          yes          yes          no           no
hold margin                 6 ps         6 ps         4 ps         6 ps         -0.01 ps
setup WNS, SS, before       -41.0 ps     +1.6 ps      +1.6 ps      +1.6 ps      +1.6 ps
hold WNS, FF, before        -61.8 ps     +5.7 ps      +5.7 ps      +5.7 ps      +5.7 ps
setup WNS, SS               -36.5 ps     +13.5 ps     +13.5 ps     +6.9 ps      +6.9 ps
setup TNS, SS               -73.2 ps     0            0            0            0
hold WNS (SS, FF)           +17.8,       +21.3,       +21.3,       +21.3,       +11.6,
                            +0.9 ps      +6.9 ps                   +6.9 ps      +6.1 ps
hold buffers                20,977       10,104       10,150       10,138       5,495
share of top cell area      14.6%        8.0%         8.0%         7.9%         4.5%
cells                       83,150       69,575       69,621       68,740       64,097
SLVT share                  24.0%        13.5%        13.5%        23.5%        25.2%
design area (um2)           not kept     214,301      214,300      214,465      214,082
overflow                    0            0            0            0            0
==========================  ===========  ===========  ===========  ===========  ===========

Clock of ``top-route-5`` at SS: the top's flops 376 to 479 ps, the partition pins 201 to 238 ps, so the
partitions' flops sit at about 395 to 493 ps with their own tree. At FF the top's flops are at 260 to
333 ps and the partition pins at 142 to 174 ps. ``hclk`` reaches its flops at 209 to 250 ps.

Not checked here
----------------

Hold buffer shares are of the top's own cell area (10,326 um2 in ``top-route-5``); the partitions' cells
are not counted. The SLVT share of the top's cells rose to 25.2% in the last repair, near the limit of
28%, since the setup repair on the routes was free to swap thresholds. Shift mode was not timed, and all
figures rest on global routes, not on extracted wires.
