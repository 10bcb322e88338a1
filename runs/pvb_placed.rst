pvb: placed top
===============

Run ``top-place-8`` built the top from a clean ``build/pvb`` with ``make top``: synthesis with ``pvb_bank``
as a hardened block, floorplan, grid, scan swap, global placement, scan stitching and placement repair.
The partition views were those of its placed layout (LEF, and the SS view with an ideal clock). Timing is
at SS (0.63 V, 100 C) with 5% early and late derates, 20 ps of setup and 8 ps of hold uncertainty and an
ideal clock, on estimated wires, in the functional mode. All figures rest on the partition's abstract and
are estimates.

Floorplan
---------

======================  ==========================================================================
Item                    Figure
======================  ==========================================================================
partition               133.92 x 190.08 um, eight instances, south row R0, north row MX
channels                12.0 um, placement blockages, no rows, no band straps
margins                 10.03 um west, 10.13 um east, 10.26 um south and north
band                    60.21 um (223 rows)
die                     591.84 x 460.89 um = 272,773 um2 (estimate 636 x 432)
pins                    518 west (M4, M6), 259 east (M4, M6), 518 north (M7, over ``u_bank5`` and
                        ``u_bank6``), 172 south (M5, M7, 36 um centred on the middle channel)
grid                    M1 and M2 rails; M5 (0.12 um) and M6 (0.288 um) straps every 5.4 um in the
                        band and margins; M8 and M9 mesh (1.6 um, every 10.8 and 10.0 um) over the
                        die, dropped by stacked vias onto the partitions' M5 pins
======================  ==========================================================================

The band height was checked against the wires that run along it. At each vertical cut through the band
the placed netlist has up to 1,439 nets with pins on both sides (at x = 200 um; 1,281 at 350 um, and 1,080
to 1,240 at the column boundaries). The band offers 1,254 M4 tracks and 940 M6 tracks, of which the M6
straps take about 12%, so about 2,080 tracks: the worst cut needs 69% of them. M2 inside the band and M6
over the partitions add to that. A 50 um band would need 83% of its M4 and M6 tracks at the worst cut.

Scan
----

13,851 flops were swapped to SDFH and stitched into seven ``clk`` chains of 1,909 to 1,911 flops and one
``hclk`` chain of 483. A trace from each ``scan_in`` through SI and QN (through repair buffers) reached
its own ``scan_out`` and every scan flop once. Each chain walks its slice of the band north up the west half
and back south down the east half, so that it starts and ends at the band's south side. In ``top-place-3``
the chains walked south to north and ended in the north margin, 450 um of wire from their scan outputs.

Repair
------

``repair_design`` cuts nets longer than 80 um. Without a length limit (``top-place-5``) the port nets kept
single stages of 130 to 146 ps behind BUFx2 to BUFx6f cells. The tool suggests 174 um. Each setting below
is one repair on the same global placement:

========================  ===========  ===========  ===========  ===========
Placement, figure         none         50 um        80 um        150 um
========================  ===========  ===========  ===========  ===========
``top-place-5``, WNS      -157.3                    -137.2
``top-place-5``, TNS      -14,341.0                 -10,553.4
``top-place-7``, WNS                   -158.3       -140.9       -192.6
``top-place-7``, TNS                   -12,383.1    -11,799.4    -11,256.3
========================  ===========  ===========  ===========  ===========

(``top-place-6`` is the 80 um repair on the placement of ``top-place-5``; ``top-place-7`` moved the core
two rows in from the die, so that the outer rails no longer reached past it.)

Results
-------

=========================  ===================
Figure                     top-place-8
=========================  ===================
synthesized cells          47,264 (13,851 registers)
placed cells               55,971, 8,776 of them buffers
taps and end caps          3,835
SLVT share                 12.5%
standard-cell area         9,239 um2, 20.8% of the rows (44,502 um2)
design area                212,995 um2, 78% of the core (partitions 203,640 um2)
WNS / TNS (ps)             -137.4 / -8,227.5, 275 endpoints
hold, ideal clock (ps)     +16.0
global route               converged, 0 overflow
crowding                   0.7% of the die above 100%, worst 115% at (199.5, 246.2) um
=========================  ===================

The misses by group, worst first::

    scan_out[0..31]                     31 ends   -137.4   partition chain end to the south pins
    u_reduce.gen_column[*].sum_q        65 ends   -107.8   partition response, column add
    u_point_in1.head_outside             1 end    -105.4   offset, compare and bounds in one cycle
    u_grid_in.taken[*], taken_last      15 ends    -71.1   beat counter compare
    u_grid_out.last_sent, count          3 ends    -64.5
    gout_tvalid, gout_tdata, gout_tlast 66 ends    -62.4   output register to the north pins
    u_point_in*.product_*[*]            67 ends    -56.2   partial products
    u_bank0, 3, 4, 7 scan_in pins       16 ends    -54.7   south pins to the corner partitions

The two groups on the scan ports are functional-mode paths with the 300 ps budget that the limits give
every port: the partitions' chains end at their pin edges, and their scan pins stand at the south edge
over the middle channel, up to about 480 um of wire away. Their worst path::

    Startpoint: u_bank4 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[18] (output port clocked by clk)
      143.6  143.6 v u_bank4/scan_out[2] (pvb_bank)
      ...
      133.6  504.2 v rebuffer4320/Y (BUFx3_ASAP7_75t_SL)
       26.4  530.6 v output14280/Y (BUFx6f_ASAP7_75t_SL)
            -137.4   slack (VIOLATED)

The column add takes the partition's 111 ps to its response pin and then an add that synthesis built as
a ripple of full adders and majority gates (18 cell stages, 628 ps). The other groups are logic depth in
the RTL.

Not run or not checked
----------------------

The clock tree, hold repair, routing, extraction and the shift mode were not run. The grid was checked for
connection by the tools' own checks only; static IR drop was not computed. ``signoff run --early`` on the
placed DEF, with a configuration of the top kept outside the repository, passed lock, taps, sdc,
constrained and exceptions.
