pvb_bank: thresholds and rounds of placement repair
===================================================

Runs ``bank-place-1`` to ``bank-place-3`` placed one netlist of ``pvb_bank`` (24,754 cells, 2,457
registers, from the working RTL before it was committed) with the same floorplan, grid, scan swap, global
placement and chains. Only the placement repair differed. Timing is at SS with scan flops, clock gates,
5% and 10% derates and 20 ps of setup uncertainty, on estimated wires with an ideal clock.

Cause
-----

The first repair kept every cell at the threshold that synthesis chose (``set_opt_config -keep_sizing_vt 1``,
``repair_timing -skip_vt_swap``), to stay clear of the SLVT limit of 28% of cells. Synthesis had used SLVT
for 9.3% of the cells, and the repair could only size and buffer. 4,975 endpoints missed at the start and
the repair stopped at -72 ps, on the scaling multiply of the devoxelizer and on the accumulate path from an
SRAM's read data through the adders to the write data::

    Startpoint: u_devox.coef_q[18]$_DFF_P_
    Endpoint: u_devox.g_lane[3].vector_sum_q[22]$_DFF_P_
                                 -72.2   slack (VIOLATED)
    u_mem.g_sum[3].u_sram.u_macro/wd_in[84] (fakeram_256x128)  639.0  709.5  -70.5 (VIOLATED)

Fix
---

Threshold swaps were freed and the SLVT share is counted after the repair instead (``bank-place-2``): it
rose to 23.5%, and the worst slack to -36.7 ps. The tool then reported that the room was not short (7,181
um2 free, 190% of the cells), since the standard cells fill about a third of the room between the macros.
``set_opt_config -area_per_period 10`` priced period higher, and a second repair round after legalization
took back what legalization had cost (a cell moved up to 74.5 um in the first legalization)
(``bank-place-3``).

========================  ===========  ===========  ===========
Figure                    place-1      place-2      place-3
========================  ===========  ===========  ===========
thresholds in repair      kept         free         free
repair rounds             1            1            2
WNS (ps)                  -72.2        -36.7        +0.4
TNS (ps)                  -86,503      -1,921.9     0.0
hold, ideal clock (ps)    -7.4         -10.3        -10.3
cells                     28,267       27,564       28,085
SLVT share                9.3%         23.5%        24.2%
design area (um2)         not kept     15,549       15,585
========================  ===========  ===========  ===========

The flow keeps the settings of ``bank-place-3``. The SLVT share stays 4 points under its limit here; the
repair stage prints it on every run (``place: ... SLVT``), and nothing in the flow holds it down if the RTL
grows. Hold is not repaired before the clock tree, and congestion was not read in these three runs.
