pvb: first placement of the top
===============================

Run ``top-place-1`` took a working copy of the top's RTL through synthesis, floorplan, grid, scan swap,
global placement, scan stitching and placement repair (``make top``), against the placed views of
``pvb_bank`` (133.92 x 190.08 um, SS view with an ideal clock). Timing is at SS with 5% derates, 20 ps of
setup uncertainty and an ideal clock, on estimated wires. Synthesis gave 71,754 cells, 17,493 of them
registers, over the planned 33,000 and the locked ceiling of 66,000.

Cause
-----

Repair stopped at -398.6 ps and -790 ns of TNS. The misses fell into three groups, all in the RTL. The
coordinate normalization multiplied a 17-bit difference by a 16-bit scale in one cycle, and ``u_ctrl`` had
a second one-cycle multiply::

    Startpoint: u_point_in1.input_coord[40]$_DFFE_PP_
    Endpoint: u_point_in1.product[94]$_DFFE_PP_
                                -398.6   slack (VIOLATED)

The ready inputs of the grid and feature streams reached the load enables of whole 256-bit registers and
of the 12-entry output queue (3,072 flops) within the cycle, after the 380 ps and 285 ps budgets at the
port::

    Startpoint: gout_tready (input port clocked by clk)
    Endpoint: u_grid_out.gout_tdata[37]$_DFFE_PP_
                                -379.8   slack (VIOLATED)
    Startpoint: ft_tready (input port clocked by clk)
    Endpoint: u_feat_out.ft_tdata[30]$_DFFE_PP_
                                -254.6   slack (VIOLATED)

The column add behind the partitions' response registers was built as a ripple of full adders (-194 ps),
because synthesis relaxes the whole clock once one path is out of reach.

Fix
---

The long paths went back to the RTL. Its next version splits the scale multiply into two partial products
(``product_low`` and ``product_high``) and has 3,645 fewer registers. The same flow on it
(``top-place-5``) gave:

=====================  ============  ============
Figure                 place-1       place-5
=====================  ============  ============
synthesized cells      71,754        46,998
registers              17,493        13,848
WNS (ps)               -398.6        -157.3
TNS (ps)               -789,839.7    -14,341.0
hold, ideal clock, ps  +25.3         +13.2
global route overflow  0             0
die above 100%         1.2%          0.5%
=====================  ============  ============

Run ``top-place-3`` repeated place-1 with the repairs kept off the kit's ``*xp*`` and ``*x1p*`` cells, as in
synthesis, and read -432.4 ps; the difference from place-1 is within the spread between placements.
Routing, the clock tree and hold were not run.
