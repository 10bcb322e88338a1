Partition budgets
=================

The partition ``pvb_bank`` is hardened once and placed eight times in the top ``pvb``. Every
port of the partition is registered at its north edge, and the register at the other end of
each port stands in the top's band. The partition is timed alone against an input and an
output delay at each pin, which split the 694 ps left after setup uncertainty between the top's
share of each boundary path and its own. This document gives those budgets, the reference from
which they count, their derivation from the placed top and its clock tree, and the slack of
each port group in flat timing on the final layouts.

Budgets
-------

The partition's constraints hold one budget pair for each group of ports, in both modes (``func``
at 714 ps and ``shift`` at 10 ns), and its sign-off configuration holds the same figures for the
port budget check. Each maximum is the largest input or output delay that the placed top's paths
to the group's pins need, and each minimum the smallest that they give for hold, at SS and FF, as
derived below from the layouts of the release candidate at ``c07b7b8`` (``top-signoff-5``,
``flat-timing-4``), rounded outwards to the picosecond.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
     - Register at the top's end
   * - ``req_valid``
     - in
     - 376
     - 38
     - request registers of the bank-column slice (``u_xbar.gen_slice[c].gen_bank[r]``)
   * - ``req_op``
     - in
     - 241
     - 32
     - the same
   * - ``req_voxel``
     - in
     - 465
     - 39
     - the same
   * - ``req_beat``
     - in
     - 406
     - 50
     - the same
   * - ``req_frac_x``, ``req_frac_y``, ``req_frac_z``
     - in
     - 170, 182, 176
     - 27, 27, 24
     - the same
   * - ``req_sel_x``, ``req_sel_y``, ``req_sel_z``
     - in
     - 153, 158, 170
     - 28, 27, 31
     - the same
   * - ``req_outside``
     - in
     - 392
     - 29
     - the same
   * - ``req_data``
     - in
     - 442
     - 19
     - the same
   * - ``rst_n``
     - in
     - 384
     - 31
     - reset pipeline flop of the slice (``u_xbar.bank_reset_q[c]``)
   * - ``scan_in``
     - in
     - 358
     - 124
     - pipeline flops beside the south scan pins (``gen_scan_pipe[n].to_bank``)
   * - ``scan_en``
     - in
     - 400
     - 0
     - the unit's pin through its buffer tree; held by case analysis, no figure derived
   * - ``rsp_valid``
     - out
     - 292
     - -12
     - column registers of the slice (``u_reduce.gen_column[c]``)
   * - ``rsp_sat``
     - out
     - 356
     - 6
     - the same
   * - ``rsp_data``
     - out
     - 511
     - -29
     - the same, through the column add of the north and south banks
   * - ``scan_out``
     - out
     - 402
     - 8
     - pipeline flops beside the south scan pins (``gen_scan_pipe[n].from_bank``)

A negative minimum on an output asks the partition to hold its output past the reference clock
by that much more than the hold uncertainty: ``rsp_data`` may change no sooner than 37 ps after
it at FF. A positive minimum on an input tells the partition that the top's path delivers no
sooner than that, which spares the request paths the hold buffers that a minimum of 0 put on them.

``scan_en`` is held constant by case analysis in both modes at both levels, so none of its
paths is timed at sign-off and flat timing gives no figure for it. It keeps the specification's
first estimate, 400 and 0 ps, which the layout flow reads for its buffer tree and hold repair;
the flow leaves ``scan_en`` free and times no setup from it.

The specification (Timing budgets) first set 400 ps for every input and 450 ps for every output,
from estimates made before any layout. Those figures stood in the constraints of release 1.0
(``fbe0dae``), and the partition's first closure was made against them.

Reference
---------

Each budget counts from the clock at the partition's register nearest the mean clock arrival of
its own flops, as the sign-off command's helper chooses it at each mode and corner. On the layout
of ``bank-budget-18`` (``bank-signoff-7``) the flops are reached at 191.1 ps early to 257.6 ps late
at SS, 225.5 ps on average over the midpoints (the flow's clock report on sign-off's extraction),
and the budgets count from the registers below. The timer takes the late arrival at the reference
for an input's setup and the early one for an output's setup. Timed alone at SS, the reference is
reached at 207.4 ps early and 243.9 ps late, so a ``req_voxel`` bit may reach its pin until
708.9 ps (243.9 + 465), and an ``rsp_data`` bit must reach its pin by 390.4 ps
(714 + 207.4 - 20 - 511).

======  ==================================================  ==========================
Corner  Reference register                                  Early, late arrival (ps)
======  ==================================================  ==========================
SS      ``u_devox.g_lane[10].vector_sum_q[26]$_DFF_P_``     207.4, 243.9
TT      ``u_devox.g_lane[10].vector_carry_q[28]$_DFF_P_``   163.1, 190.4
FF      ``u_devox.g_lane[10].vector_carry_q[1]$_DFF_P_``    140.1, 162.6
======  ==================================================  ==========================

The derivation below was made on the released layouts, where the partition's flops were reached at
196 to 216 ps at SS, 203.9 ps on average (``bank-signoff-4``).

The top's own port budgets count the same way from the top's flops, at SS from
``u_feat_out.gen_entry[12].entry_q[233]$_DFF_P_`` at 404.8 ps for ``clk`` and
``u_ahb_regs.origin_y[5]$_DFFE_PP_`` at 179.2 ps for ``hclk`` (``top-signoff-4``).

Clock arrival at the partition pins
-----------------------------------

The top's tree reaches each partition's ``clk`` pin through its root gate, and the partition's own
tree then adds about 204 ps (``bank-signoff-4``). The top's tree is balanced so that the
partition's flops come out level with the top's.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Arrival at SS, without derate
     - ps
     - Run
   * - partition ``clk`` pins, first buffer inside
     - 210 to 228
     - ``flat-timing-3`` inputs
   * - partition flops, from the ``clk`` pin
     - 196 to 216
     - ``bank-signoff-4``
   * - partition flops, from the unit's ``clk`` pin
     - 398.4 to 427.8
     - ``flat-timing-3`` clock record
   * - top flops, from the unit's ``clk`` pin
     - 380.2 to 438.3
     - ``flat-timing-3`` clock record
   * - partition reference register in the eight instances
     - 397.1 to 425.3
     - ``flat-timing-3`` inputs

With the 5% derate, the reference register of the eight instances is reached at 377.3 to 386.4
ps early and 437.0 to 446.5 ps late. The request registers that drive the worst request pins are
clocked 4.7 to 20.6 ps before it (late against late) and the reset flop 2.2 ps after it, the
column registers up to 15.4 ps before it (early against early), and the scan pipeline flops
beside the south pins up to 9.7 ps before it.

Derivation
----------

An input budget must cover, counted from the reference register's late clock, the launch
register's clock offset, its clock-to-output time under the load of a long wire, and the wire and
repeaters to the pin. An output budget must cover the offset of the capturing register's clock,
the top's logic and wire from the partition's driver to that register, and its setup time, less
the common clock path that the timer credits back. Both must also cover what the partition
cannot see when it is timed alone. It assumes a BUFx4 driver at each input and a 10 fF load on
each output, while the top's long wires give slower edges and larger loads, and its clock
derate covers only its own tree, while in flat timing the derate spans the top's tree as well.

The terms below were read from the worst path through the worst pin of each group, in a timing
session on the inputs of ``flat-timing-3``, and the distances from the register to the pin, in x
plus y, on the layout of ``top-signoff-4``. Over the latest pin of each input group in each
instance, a straight-line fit of the top's wire and repeater delay against distance gives 136 ps
plus 0.48 ps/um at SS (37 paths of 58 to 433 um). The needed figure is the
budget that gives the partition, timed alone, the slack that the worst pin of the group has in
flat timing, so it holds every term above. The rest is the needed figure less the named terms.
All figures are at SS, in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 8 12 12 8 7 8 7

   * - Group
     - Worst pin
     - Distance (um)
     - Clock offset
     - Clock to output, or top logic
     - Wire and repeaters
     - Setup less credit
     - Rest
     - Needed
     - Budget
   * - ``req_data``
     - ``u_bank3`` bit 30
     - 215
     - -6.8
     - 94.6
     - 330.7
     -
     - 22.5
     - 441.0
     - 442
   * - ``req_voxel``
     - ``u_bank7`` bit 3
     - 262
     - -4.8
     - 109.8
     - 332.6
     -
     - 26.9
     - 464.5
     - 465
   * - ``req_valid``
     - ``u_bank3``
     - 207
     - -20.6
     - 105.8
     - 276.8
     -
     - 13.7
     - 375.7
     - 376
   * - ``req_outside``
     - ``u_bank7``
     - 161
     - -8.7
     - 94.3
     - 300.5
     -
     - 5.9
     - 392.0
     - 392
   * - ``req_beat``
     - ``u_bank7``
     - 268
     - -4.7
     - 93.6
     - 297.0
     -
     - 19.3
     - 405.2
     - 406
   * - ``req_op``, ``req_frac_*``, ``req_sel_*``
     - ``u_bank7`` ``req_op`` bit 0
     - 78
     - -16.1
     - 109.9
     - 136.2
     -
     - 10.9
     - 240.9
     - 241 (``req_op``)
   * - ``rst_n``
     - ``u_bank3``
     - 178
     - 2.2
     - 95.2
     - 265.9
     -
     - 20.7
     - 384.0
     - 384
   * - ``scan_in``
     - ``u_bank0`` bit 0
     - 378
     - -9.7
     - 70.6
     - 302.1
     -
     - -5.7
     - 357.3
     - 358
   * - ``rsp_data``
     - ``u_bank7`` bit 50
     - 113
     - 8.1
     - 445.2
     - (in the logic)
     - 12.0
     - 44.7
     - 510.0
     - 511
   * - ``rsp_sat``
     - ``u_bank7``
     - 249
     - 15.4
     - 274.5
     - (with the logic)
     - 18.8
     - 46.5
     - 355.2
     - 356
   * - ``rsp_valid``
     - ``u_bank3``
     - 179
     - 4.3
     - 228.3
     - (with the logic)
     - 6.9
     - 52.2
     - 291.7
     - 292
   * - ``scan_out``
     - ``u_bank4`` bit 2
     - 463
     - 4.0
     - 325.0
     - (with the logic)
     - 10.6
     - 62.1
     - 401.7
     - 402

For an output, the fifth column holds the top's whole path from the partition's driver to the
capturing register's data pin, wire included. The ``rsp_data`` path is the column add, about 13
cells of carry chain from the partition pin to ``u_reduce.gen_column[c].sum_q``, 445 ps at SS over
113 um of wire. A negative rest, as on ``scan_in``, means that the partition alone sees that pin
later than flat timing does.

The specification (Timing budgets) first set 400 and 450 ps from estimates of 50 ps of
clock-to-output, 150 ps for 100 um of band wire, 120 ps of skew and 130 ps for the column add.
On the placed top the skew term is small (-21 to +15 ps), but the request registers stand up to
268 um from their pins, drive them at 94 to 110 ps and reach them 136 to 333 ps later, and the
column add takes about 445 ps. The needed figures of the boundary table (below, for the layouts
of ``c07b7b8``) therefore replaced the estimates, each rounded outwards to the picosecond:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Group
     - Needed (ps)
     - Budget (ps)
     - Against the first estimate
   * - ``req_voxel``, ``req_data``, ``req_beat``, max
     - 464.5, 441.0, 405.2
     - 465, 442, 406
     - 65, 42 and 6 ps more than 400
   * - ``rsp_data``, max and min
     - 510.0, -28.2
     - 511, -29
     - 61 ps more than 450, and held 29 ps longer than a minimum of 0 asks
   * - ``rsp_valid``, min
     - -11.2
     - -12
     - held 12 ps longer
   * - the other groups, max
     - 152.6 to 401.7
     - 153 to 402
     - less than 400 or 450
   * - every input, min
     - 19.8 to 124.1
     - 19 to 124
     - more than 0: the top delivers no sooner

The needed figure is the budget that gives the partition, timed alone, the slack that the worst
pin of the group has in flat timing. A partition closed against its budgets therefore closes the
boundary in flat timing too, as long as the top's share of each path stays as it was when the
figures were taken; the flat timing of the final layouts below checks that.

The partition was closed against these budgets in ``bank-budget-18`` (record
``runs/pvb_bank_budgets.rst``), after seventeen rebuilds. The budgets themselves were never the
limit: the port paths kept slack in every one of them. What failed first was the sum SRAMs'
read-modify-write loop inside the partition, from one SRAM through the add into another, whose
slack turns on how much clock path the two SRAMs share and on how the tree comes out on the routed
wires; then the window that ``rsp_data`` keeps between setup at SS under 511 ps and hold at FF
under -29 ps. The flow now gives the sum SRAMs a clock branch of their own (one buffer for each
logic column's four SRAMs), builds the tree with no skew on purpose and evens it out on the first
global routes, buffers the scan inputs at their ports, and ends in an ECO stage on sign-off's
extraction that lengthens the response outputs short of hold and repairs the rest. The top, rebuilt
on the new views, kept its own input paths only once its tree was held to 30 ps of skew
(``top-route-20``).

Flat timing of the boundary
---------------------------

``make boundary-table`` times every partition pin in sessions of its own on the same inputs as
``make flat-timing``, and prints, for each port group, the worst pin over the eight instances:
setup at SS and hold at FF in flat timing, the partition's worst slack in its own sign-off run on
the same pins, and the needed budget. The tables below are its output for ``flat-timing-3``
(the top of ``top-signoff-4`` with that run's parasitics and resolved constraints, and the
partition of ``bank-signoff-4``), copied from the file that flow/flat/boundary_table.py writes.
The release run's ``flat-timing-4``, on the same layouts rebuilt byte for byte, wrote the same
tables.
Shift mode gives the same needed figures, since the period cancels, within 0.1 ps of rounding.
``scan_en`` is held in both modes, so no path through it is timed. The last table gives the
derated arrival at the partition's reference register in each instance.

.. generated by flow/flat/boundary_table.py (make boundary-table)

func: setup at SS, hold at FF, in ps

===========  ======  =====  ======  =====  =====  ===  ======  =====  =====
port         dir     max    needed  flat   alone  min  needed  flat   alone
===========  ======  =====  ======  =====  =====  ===  ======  =====  =====
req_beat     input   400.0  405.2   131.4  136.6  0.0  50.3    61.2   10.9
req_data     input   400.0  441.0   73.3   94.5   0.0  19.8    33.4   9.6
req_frac_x   input   400.0  169.7   321.7  91.4   0.0  27.1    41.4   10.9
req_frac_y   input   400.0  181.8   353.6  118.9  0.0  27.2    40.4   10.4
req_frac_z   input   400.0  175.1   344.1  118.7  0.0  24.8    38.2   12.9
req_op       input   400.0  240.9   282.8  123.2  0.0  32.1    47.3   15.1
req_outside  input   400.0  392.0   127.7  119.7  0.0  29.8    42.9   13.1
req_sel_x    input   400.0  152.6   367.8  120.4  0.0  28.0    40.9   12.9
req_sel_y    input   400.0  157.7   362.2  119.9  0.0  27.9    41.0   13.1
req_sel_z    input   400.0  169.9   350.2  120.1  0.0  31.3    44.3   13.0
req_valid    input   400.0  375.7   159.7  135.4  0.0  38.8    54.6   15.8
req_voxel    input   400.0  464.5   31.0   93.2   0.0  39.5    58.8   12.9
rsp_data     output  450.0  510.0   39.8   59.4   0.0  -28.2   28.7   51.1
rsp_sat      output  450.0  355.2   196.7  101.9  0.0  6.7     60.2   53.5
rsp_valid    output  450.0  291.7   247.1  88.8   0.0  -11.2   47.7   58.9
rst_n        input   400.0  384.0   136.6  120.6  0.0  31.5    45.0   13.5
scan_en      input   400.0  -       -      -      0.0  -       -      -
scan_in      input   400.0  357.3   165.9  91.5   0.0  124.1   145.5  19.5
scan_out     output  450.0  401.7   92.8   27.9   0.0  8.5     84.0   75.5
===========  ======  =====  ======  =====  =====  ===  ======  =====  =====

shift: setup at SS, hold at FF, in ps

===========  ======  =====  ======  ======  ======  ===  ======  =====  =====
port         dir     max    needed  flat    alone   min  needed  flat   alone
===========  ======  =====  ======  ======  ======  ===  ======  =====  =====
req_beat     input   400.0  405.2   9417.4  9422.6  0.0  50.3    61.2   10.9
req_data     input   400.0  441.0   9359.3  9380.5  0.0  19.8    33.4   9.6
req_frac_x   input   400.0  169.7   9607.7  9377.4  0.0  27.1    41.4   10.9
req_frac_y   input   400.0  181.8   9639.6  9404.9  0.0  27.2    40.4   10.4
req_frac_z   input   400.0  175.1   9630.1  9404.7  0.0  24.8    38.2   12.9
req_op       input   400.0  240.9   9568.8  9409.2  0.0  32.1    47.3   15.1
req_outside  input   400.0  392.0   9413.7  9405.7  0.0  29.8    42.9   13.1
req_sel_x    input   400.0  152.6   9653.8  9406.4  0.0  28.0    40.9   12.9
req_sel_y    input   400.0  157.7   9648.2  9405.9  0.0  27.9    41.0   13.1
req_sel_z    input   400.0  169.9   9636.2  9406.1  0.0  31.3    44.3   13.0
req_valid    input   400.0  375.7   9445.7  9421.4  0.0  38.8    54.6   15.8
req_voxel    input   400.0  464.6   9317.0  9379.2  0.0  39.5    58.8   12.9
rsp_data     output  450.0  510.0   9325.8  9345.4  0.0  -28.2   28.7   51.1
rsp_sat      output  450.0  355.2   9482.7  9387.9  0.0  6.7     60.2   53.5
rsp_valid    output  450.0  291.7   9533.1  9374.8  0.0  -11.2   47.7   58.9
rst_n        input   400.0  384.0   9422.6  9406.6  0.0  31.5    45.0   13.5
scan_en      input   400.0  -       -       -       0.0  -       -      -
scan_in      input   400.0  357.3   9451.9  9377.5  0.0  124.1   145.5  19.5
scan_out     output  450.0  401.7   9378.8  9313.9  0.0  8.5     84.0   75.5
===========  ======  =====  ======  ======  ======  ===  ======  =====  =====

clock at u_devox.coef_q[20]$_DFF_P_/CLK (early, late), func SS, in ps

=========  ======  ======
instance   early   late
=========  ======  ======
u_bank0     386.4   446.5
u_bank1     383.1   443.6
u_bank2     377.3   437.0
u_bank3     383.8   444.0
u_bank4     386.2   446.2
u_bank5     382.8   443.2
u_bank6     378.4   438.6
u_bank7     385.4   445.7
=========  ======  ======

Max and min are the budgets, flat the worst slack in flat timing, and alone the partition's worst
slack on the same pins in its own sign-off run. Needed is the budget that would give the partition
alone the flat slack of each pin, worst over the pins and instances: the highest for max and the
lowest for min. The worst boundary slack of flat timing (31.0 ps setup at SS on ``req_voxel`` and
28.7 ps hold at FF on ``rsp_data``) is one of these, as the generator checks.
