The project's own checks on the final layouts
=============================================

Each check below measures a target that the sign-off command does not. All ran on the final
layouts of ``bank-route-9`` (the partition) and ``top-route-11`` (the top), with the parasitics,
constraints and report that the sign-off runs ``bank-signoff-2`` and ``top-signoff-2`` wrote.

``flat-timing-1``: flat timing (``make flat-timing``)
-----------------------------------------------------

Both final netlists linked, each partition instance's parasitics read under its path and the
top's under the top, each session reading the constraints that the top's sign-off run resolved
for its mode and corner, with the partition's SRAM derates added; 6 sessions of 30 to 45 s on
four threads. Worst slack in ps (flat, and the partition alone in its own sign-off):

=====  ======  =========  =========  ========  ========  =========  ======
mode   corner  check      partition  alone     top       boundary   port
=====  ======  =========  =========  ========  ========  =========  ======
func   SS      setup      5.6        5.8       21.4      35.1       19.0
func   SS      hold       20.7       20.7      15.8      52.3       13.8
func   TT      setup      90.9       91.1      171.9     221.9      103.7
func   TT      hold       13.1       13.1      2.0       33.5       5.7
func   FF      setup      134.4      134.5     256.2     312.8      145.7
func   FF      hold       7.9        7.9       -7.5      22.5       -3.3
=====  ======  =========  =========  ========  ========  =========  ======

Shift mode reads the same hold figures and setup of 480 ps or more. Inside each partition the
flat figures stay within 0.2 ps of the partition alone; the two hold misses at FF are the top's
own (a scan path in ``u_grid_out`` and the port path ``pt1_tdata[0]``), which the top's sign-off
run reads alike (-7.5 and -3.4 ps). Seen to fail: a top parasitics file of the partition, a
constraint file in the wrong unit or of the other mode, a reference register inside a partition,
a partition constraint file without SRAM derates, and a missing input.

``clock-report-1``: the per-instance clock report (``make clock-report``)
---------------------------------------------------------------------------

From the same sessions. Skew is the spread of the arrivals without derate (judged); the derated
extremes are given for information. In ps:

======  ===============  ==============  ===============  =================  ============
corner  block skew       partition skew  top flops        partition flops    derated span
======  ===============  ==============  ===============  =================  ============
SS      65.1             25.7            404.7 to 469.8   417.0 to 454.5     377.0 to 500.0
TT      59.8             21.1            321.3 to 381.1   335.3 to 368.1     301.1 to 405.2
FF      58.2             19.1            275.3 to 333.5   291.9 to 322.3     258.3 to 354.4
======  ===============  ==============  ===============  =================  ============

SRAM clock pins: 422.7 to 446.2 ps at SS. hclk skew 8.5 ps at SS. Hold buffers: top 4.47% of its
cell area (5,857 cells), each partition 3.43% (1,622 cells). Seen to fail on a partition skew
limit set below the measured figure (and a loosened limit is refused).

``idle-power-1``: idle power (``make idle-power``)
--------------------------------------------------

A gate-level run of the workload on both final netlists (Verilator, zero delay, the kit's cell
models), one VCD for each window, then power at TT with both levels' parasitics: the full-rate
pass 436.6 to 3,197.6 ns (3,867 cycles) drew 88.7 mW of standard-cell power (clock group 17.2
mW), the idle window 3,227.5 to 4,726.3 ns (2,099 cycles) 7.42 mW (clock group 1.70 mW): 8.36%,
against 15%. Every pin was annotated from the dumps; every partition clock pin took its own
activity (0.962 pulses a cycle in the full pass, none in the idle window). SRAM power (271 and
9.3 mW, the typical-only views) is left out of the ratio. Glitches are not counted. The model
build takes about 20 minutes. Seen to fail on an empty window, a window of under 2,000 cycles
and a missing parasitics file.

Other checks on the final layouts
---------------------------------

- ``make gate-four-state``: three runs (ports, uniform, devox) from X on both final netlists; every
  control output known from 5.4 ns, before the resets end at 28.6 ns; the bench passes; 46 s.
  ``make gate-four-state-broken`` (the driver of irq opened) fails on irq as it must. Before
  ``f1de2ae`` the run failed on ``ft_tlast`` and ``gout_tlast``.
- ``make slvt-final``: partition 14.7%, top 18.9%.
- ``make floorplan-final``: 31 items pass on both final layouts.
- ``make ci-floorplan-top`` (the floorplan check on the top's placed layout): on release 1.1's
  placed layout (``134a45c``) it failed twice, ``scan_in[19]`` and ``scan_in[29]`` not reaching
  their partition pins, because the trace through the scan ports' repair cells took ``BUF``,
  ``INV`` and ``HB`` cells but not the ``CKINVDCx20`` that placement repair had put on both
  paths. With ``CKINV`` cells taken as inverters it passes on that layout, and it fails again,
  on ``scan_in[19]``, with that inverter's master changed to ``AND2x2`` in a copy of the layout.
- ``make scan-final``: the scan shift passes through all 44 chains of both final netlists
  (550 s).
- ``make ir-levels``: seen to fail on the partition's analysis given as the top's (no partition
  loaded); the figures are in the README. With the sums of both readings of the top (``85eae18``)
  it was run again on release 1.0's folders: it passed with 2.45% and 2.57% by the command's
  analysis and 1.04% and 1.33% by the own analysis, and failed again, on no partition loaded,
  with the partition's folder given as the top's.
- ``make boundary-table``: the verdict (``892c77f``) fails on release 1.0's table (``make
  boundary-table-release-check``: 26 misses, eleven groups in each mode, every one a need outside
  its budget). Its first run on the sessions of ``top-route-22`` stopped on the table's own
  consistency check, rst_n's worst pin and worst path at TT reading 99.3 and 99.4 ps, each
  rounded on its own; the check now allows 0.1 ps (``9d5f3e9``), and the same sessions gave
  the whole table.

``flat-timing-2``: flat timing after the ECO stage
--------------------------------------------------

``make flat-timing`` on the layout of ``eco-2``, with the parasitics and resolved constraints of
its ``--only slack,electrical`` run: no negative slack in any mode or corner; setup +5.6 ps at SS
(inside a partition), hold +0.5 ps at FF (the top's ECO'd scan end), +5.7 ps at TT, +13.8 ps at
SS. That run had no whole report, so the top's own column compares with ``eco-2``'s slack check.
