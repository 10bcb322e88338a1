pvb: placement regions by data flow
===================================

In ``top-place-1`` the placer left the ``ft`` output registers about 175 um west of the ``ft`` pins, and
split the ``gin`` registers between the band and the north margin. Run ``top-place-2`` tried to hold the
groups of logic where the specification (Floorplan) puts them, with one inclusive region each:
``u_point_in0`` and ``u_point_in1`` at the band's west end, ``u_feat_out`` at its east end, ``u_grid_in``
and ``u_grid_out`` under their pins above ``u_bank5`` and ``u_bank6``, and ``u_ahb_regs`` at the south edge
over the middle channel. Netlist, grid, scan and repair were those of ``top-place-1``.

Result
------

The placer kept every other cell out of the five boxes, as if they were fences. The crossbar, the reduction
and the control were squeezed into the band under ``u_bank4`` and ``u_bank7`` and into the margins, the wire
length tripled and the repair gave up::

    [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill, up to 184% near
    (87.8, 448.0) um.

=====================  ============  ============
Figure                 place-1       place-2
=====================  ============  ============
WNS (ps)               -398.6        -3,324.1
TNS (ps)               -789,839.7    -6,941,024.3
die above 100%         1.2%          20.8%
global route overflow  0             3,171
=====================  ============  ============

The regions were taken out of the floorplan again, and the long port paths that they were meant to
shorten went back to the RTL (``pvb_first_place.rst``). A soft guide that leaves other cells free to enter
the boxes was not tried.
