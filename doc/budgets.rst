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
derived below from the layouts of an earlier declaration of release 1.0, built at ``c07b7b8``
(``top-signoff-5``, ``flat-timing-4``), rounded outwards to the picosecond.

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
from estimates made before any layout. Those figures stood in the constraints of the earlier
declaration of release 1.0 (``fbe0dae``, since withdrawn), and the partition's first closure was
made against them.

Reference
---------

Each budget counts from the clock at the partition's register nearest the mean clock arrival of
its own flops, as the sign-off command's helper chooses it at each mode and corner. On the layout
of ``bank-budget-18`` (``bank-signoff-8``) the flops are reached at 191.1 ps early to 257.6 ps late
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

The derivation below was made on the layouts of the earlier declaration, where the partition's flops
were reached at 196 to 216 ps at SS, 203.9 ps on average (``bank-signoff-4``).

The top's own port budgets count the same way from the top's flops. On the top of release 1.0 they
count at SS from ``u_feat_out.gen_entry[4].entry_q[237]$_DFF_P_`` for ``clk``, against a mean
arrival of 429.3 ps, and from ``u_ahb_regs.count_pts0[21]$_DFFE_PP_`` for ``hclk``, against
227.2 ps (``top-signoff-7``). On the top that the budgets were derived from they counted from
``u_feat_out.gen_entry[12].entry_q[233]$_DFF_P_`` at 404.8 ps and ``u_ahb_regs.origin_y[5]$_DFFE_PP_``
at 179.2 ps (``top-signoff-4``).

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
``make flat-timing``, and prints, for each port group, the worst pin over the eight instances: setup
at SS and hold at FF in flat timing, the partition's worst slack in its own sign-off run on the same
pins, and the needed budget. The tables below are its output for ``flat-timing-6``, in the release
run of release 1.0, on the layouts closed against the budgets above (the top of ``top-signoff-7``
with that run's parasitics and resolved constraints, and the partition of ``bank-signoff-8``),
copied from the file that flow/flat/boundary_table.py writes. The same layouts, built before in a
scratch checkout, gave the same table (``flat-timing-5``). ``scan_en`` is held in both modes, so no
path through it is timed. The last table gives the derated arrival at the partition's reference
register in each instance.

Every group meets in flat timing, setup by 14.9 ps or more at SS and hold by 17.2 ps or more at FF,
both on ``rsp_data``. The needed figures of this top, though, are not those that the budgets were
taken from: the top was placed and its tree built again on the new views, and its share of the
paths into eleven groups grew past their budgets: the maximum of ``req_outside`` (503.7 against
392 ps), ``req_sel_z`` (273.2 against 170), ``scan_in`` (426.3 against 358), ``req_beat`` (462.6
against 406), ``req_valid`` (435.2 against 376), ``rsp_data`` (531.5 against 511), ``rsp_valid``
(308.6 against 292), ``req_voxel`` (479.9 against 465), ``req_sel_y`` and ``req_sel_x`` (by 12.1
and 3.4 ps), and the minimum of ``rsp_data`` (-32.7 against -29 ps), ``rsp_sat`` (-3.3 against 6)
and ``scan_in`` (120.0 against 124). The boundary closes there because the partition keeps slack
of its own beyond its budgets on those pins (the ``alone`` column). The budgets are therefore
exactly those derived from the top of the earlier declaration, and not yet those of the top of
release 1.0; a further round of derivation and closure is needed to bring the two together.

.. generated by flow/flat/boundary_table.py (make boundary-table)

func: setup at SS, hold at FF, in ps

===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
port         dir     max    needed  flat   alone  min    needed  flat   alone
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
req_beat     input   406.0  462.6   121.1  177.7  50.0   65.5    55.1   39.6
req_data     input   442.0  429.5   101.6  58.2   19.0   34.7    44.0   20.9
req_frac_x   input   170.0  169.5   369.4  367.3  27.0   39.4    49.6   37.2
req_frac_y   input   182.0  161.4   366.6  333.2  27.0   38.6    46.1   34.5
req_frac_z   input   176.0  162.9   356.7  338.1  24.0   38.3    56.4   35.9
req_op       input   241.0  200.0   352.8  311.6  32.0   38.6    46.8   40.2
req_outside  input   392.0  503.7   40.5   152.2  29.0   38.3    45.4   36.1
req_sel_x    input   153.0  156.4   386.0  389.4  28.0   43.1    51.2   36.1
req_sel_y    input   158.0  170.1   345.0  357.1  27.0   42.8    61.9   46.1
req_sel_z    input   170.0  273.2   269.9  373.1  31.0   46.4    54.3   38.9
req_valid    input   376.0  435.2   113.0  172.2  38.0   46.8    58.6   49.8
req_voxel    input   465.0  479.9   70.0   82.7   39.0   41.8    46.9   44.1
rsp_data     output  511.0  531.5   14.9   23.6   -29.0  -32.7   17.2   19.2
rsp_sat      output  356.0  292.9   225.6  162.5  6.0    -3.3    52.2   61.5
rsp_valid    output  292.0  308.6   196.1  212.7  -12.0  -9.7    53.5   51.2
rst_n        input   384.0  355.6   187.4  159.0  31.0   50.0    57.8   38.8
scan_en      input   400.0  -       -      -      0.0    -       -      -
scan_in      input   358.0  426.3   147.6  197.3  124.0  120.0   114.6  118.6
scan_out     output  402.0  362.0   130.5  90.5   8.0    22.2    82.3   66.4
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====

shift: setup at SS, hold at FF, in ps

===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
port         dir     max    needed  flat    alone   min    needed  flat   alone
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
req_beat     input   406.0  462.6   9407.1  9463.7  50.0   65.5    55.1   39.6
req_data     input   442.0  429.5   9387.6  9344.2  19.0   34.7    44.0   20.9
req_frac_x   input   170.0  169.5   9655.4  9653.3  27.0   39.4    49.6   37.2
req_frac_y   input   182.0  161.4   9652.6  9619.2  27.0   38.6    46.1   34.5
req_frac_z   input   176.0  162.9   9642.7  9624.1  24.0   38.3    56.4   35.9
req_op       input   241.0  200.0   9638.8  9597.6  32.0   38.6    46.8   40.2
req_outside  input   392.0  503.7   9326.5  9438.2  29.0   38.3    45.4   36.1
req_sel_x    input   153.0  156.4   9672.0  9675.4  28.0   43.1    51.2   36.1
req_sel_y    input   158.0  170.1   9631.0  9643.1  27.0   42.8    61.9   46.1
req_sel_z    input   170.0  273.2   9555.9  9659.1  31.0   46.4    54.3   38.9
req_valid    input   376.0  435.2   9399.0  9458.2  38.0   46.8    58.6   49.8
req_voxel    input   465.0  479.9   9356.0  9368.7  39.0   41.8    46.9   44.1
rsp_data     output  511.0  531.5   9300.9  9309.6  -29.0  -32.7   17.2   19.2
rsp_sat      output  356.0  292.9   9511.6  9448.5  6.0    -3.3    52.2   61.5
rsp_valid    output  292.0  308.6   9482.1  9498.7  -12.0  -9.7    53.5   51.2
rst_n        input   384.0  355.6   9473.4  9445.0  31.0   50.0    57.8   38.8
scan_en      input   400.0  -       -       -       0.0    -       -      -
scan_in      input   358.0  426.3   9433.6  9483.3  124.0  120.0   114.6  118.6
scan_out     output  402.0  362.0   9416.5  9376.5  8.0    22.2    82.3   66.4
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====

clock at u_devox.g_lane[10].vector_sum_q[26]$_DFF_P_/CLK (early, late), func SS, in ps

=========  ======  ======
instance   early   late
=========  ======  ======
u_bank0     397.2   461.1
u_bank1     396.2   460.1
u_bank2     394.0   457.7
u_bank3     397.0   461.0
u_bank4     397.7   461.8
u_bank5     395.9   459.8
u_bank6     393.6   457.2
u_bank7     396.4   459.8
=========  ======  ======

Max and min are the budgets, flat the worst slack in flat timing, and alone the partition's worst
slack on the same pins in its own sign-off run. Needed is the budget that would give the partition
alone the flat slack of each pin, worst over the pins and instances: the highest for max and the
lowest for min. The worst boundary slack of flat timing (14.9 ps setup at SS and 17.2 ps hold at
FF, both on ``rsp_data``) is one of these, as the generator checks.
