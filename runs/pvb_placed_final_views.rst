pvb: placement on the routed partition's views
==============================================

Run ``top-place-22`` is ``make top`` at commit 1d7acbb's RTL and flow with one change: the top reads
the partition's final LEF and SS view, written from the routed partition one corner a session
(``build/pvb_bank/views/``), in place of the views written after the partition's placement.

The earlier run ``top-place-21`` read +17.0 ps at the end of its repair but -74.0 ps when the same
placement was loaded again; all 42 failing ends started at one partition response pin whose view had
a different table in each session. With the routed views the repair session and a fresh session agree.

========================  ===============  ===============
Figure (SS, ideal clock)  top-place-21     top-place-22
========================  ===============  ===============
setup WNS, repair         +17.0 ps         +7.7 ps
setup WNS, reloaded       -74.0 ps         +7.7 ps
setup TNS, reloaded       -1,488.2 ps      0.0
hold WNS                  +22.8 ps         +21.4 ps
global-route overflow     0                0
cells (without taps)      57,541           57,711
SLVT share                9.0%             9.4%
========================  ===============  ===============

The tightest ends are the point multipliers' partial products (``u_point_in0.product_high``, +7.7 ps),
the column adds behind the partition responses (``u_reduce.gen_column[3].sum_q``, +8.0 ps) and the
control offsets (``u_ctrl.offset``, +8.5 ps). The hclk group's worst end is ``ahb_hreadyout`` at
+78.9 ps. The whole flow from RTL took 4 minutes 16 seconds with eight threads, the partition's
stages reused. Clock tree, hold repair, routing and shift-mode timing of the top were not run.
