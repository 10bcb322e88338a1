Partition budgets
=================

The partition ``pvb_bank`` is hardened once and placed eight times in the top ``pvb``. Every
port of the partition is registered at its north edge, and the register at the other end of
each port stands in the top's band. Each boundary path is shared between the two levels by one
budget pair for each port group: an input or output delay at each pin, counted from the
partition's reference clock. The budgets are a contract. The partition meets each budget alone,
in its own sign-off. The top meets its share of the same paths, the budget less what the top's
path needs. Flat timing then meets, with each side's margin. This document gives the budgets,
their derivation from the top of release 1.0, the reference from which they count, the method
by which the top's layout flow is held to its share, and the check of both shares in flat
timing on the final layouts.

Budgets
-------

The partition's constraints hold one budget pair for each group of ports, in both modes
(``func`` at 714 ps and ``shift`` at 10 ns), and its sign-off configuration holds the same
figures for the port budget check. ``flow/flat/derive_budgets.py`` (``make derive-budgets``)
derived them from the boundary table of release 1.0 (``runs/boundary_table_1.0.rst``, written by
``make boundary-table`` in its release run), as Derivation below gives.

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
     - 491
     - 18
     - request registers of the bank-column slice (``u_xbar.gen_slice[c].gen_bank[r]``)
   * - ``req_op``
     - in
     - 376
     - 16
     - the same
   * - ``req_voxel``
     - in
     - 513
     - 19
     - the same
   * - ``req_beat``
     - in
     - 523
     - 38
     - the same
   * - ``req_frac_x``, ``req_frac_y``, ``req_frac_z``
     - in
     - 353, 338, 338
     - 15, 16, 14
     - the same
   * - ``req_sel_x``, ``req_sel_y``, ``req_sel_z``
     - in
     - 349, 342, 408
     - 18, 12, 20
     - the same
   * - ``req_outside``
     - in
     - 523
     - 16
     - the same
   * - ``req_data``
     - in
     - 464
     - 17
     - the same
   * - ``rst_n``
     - in
     - 449
     - 22
     - reset pipeline flop of the slice (``u_xbar.bank_reset_q[c]``)
   * - ``scan_in``
     - in
     - 490
     - 63
     - pipeline flops beside the south scan pins (``gen_scan_pipe[n].to_bank``)
   * - ``scan_en``
     - in
     - 400
     - 0
     - the unit's pin through its buffer tree; held by case analysis, no figure derived
   * - ``rsp_valid``
     - out
     - 406
     - -36
     - column registers of the slice (``u_reduce.gen_column[c]``)
   * - ``rsp_sat``
     - out
     - 405
     - -29
     - the same
   * - ``rsp_data``
     - out
     - 511
     - -29
     - the same, through the column add of the north and south banks
   * - ``scan_out``
     - out
     - 427
     - -18
     - pipeline flops beside the south scan pins (``gen_scan_pipe[n].from_bank``)

An input's maximum is the latest that the top may deliver after the reference clock, and its
minimum the earliest. An output's maximum is the part of the cycle that the top's path from the
pin takes, and a negative minimum asks the partition to hold its output past the reference clock
by that much more than the hold uncertainty: ``rsp_data`` may change no sooner than 37 ps after
it at FF.

``scan_en`` is held constant by case analysis in both modes at both levels, so none of its
paths is timed at sign-off and flat timing gives no figure for it. It keeps the specification's
first estimate, 400 and 0 ps, which the layout flow reads for its buffer tree and hold repair;
the flow leaves ``scan_en`` free and times no setup from it.

Derivation
----------

The boundary table gives, for each group and check, the budget that the partition was closed
against, the budget that the top's paths need (``needed``: the budget that would leave the
partition alone with the slack that the group's worst pin has in flat timing), the worst flat
slack, and the partition's worst slack alone on the same pins. The room of a group is the span
of budgets within which both sides met on those layouts:

- setup: room = max + alone - needed. The top meets at any maximum from its need up, and the
  partition at any maximum up to its own budget plus its slack alone.
- hold: room = alone + needed - min, the same for the minimum, downwards.

Where one pin is the worst for both sides, the room is that pin's flat slack. The rule gives
each side half of each group's room, rounded to the picosecond in the partition's favour:
max = floor(needed + room / 2), min = ceil(needed - room / 2). Where either room of a group is
narrower than twice the least that each side keeps, 3 ps, no budget gives both sides that much
on those layouts, and the group keeps the pair that the partition was closed against. That is
``rsp_data`` alone: the top's worst setup pin (``u_bank7`` bit 90, needing 531.5 ps) and the
partition's (bit 159, 23.6 ps alone at 511 ps) differ, so the room is 3.1 ps while the worst flat
slack is 14.9 ps. Its window inside the partition, between setup at SS under the maximum and
hold at FF under the minimum, is the narrower of the two sides': a partition closed against the
midpoint of the room (533 and -40 ps) missed setup on its response outputs by 43 ps, after hold
repair had padded them for the later hold (``bank-budget-19``). The top's side of the column add
has cells to resize and paths to shorten, so the top closes the difference, held to the budget
by its flow (below).

The output of ``make derive-budgets``; top and alone are each side's margin at the new budget on
the layouts of release 1.0, in ps:

.. generated by flow/flat/derive_budgets.py (make derive-budgets)

===========  ======  =====  =====  ======  ======  =====  =====  ======  ======
group        dir     max    room   top     alone   min    room   top     alone
===========  ======  =====  =====  ======  ======  =====  =====  ======  ======
req_beat     input     523  121.1    60.4    60.7     38   55.1    27.5    27.6
req_data     input     464   70.7    34.5    36.2     17   36.6    17.7    18.9
req_frac_x   input     353  367.8   183.5   184.3     15   49.6    24.4    25.2
req_frac_y   input     338  353.8   176.6   177.2     16   46.1    22.6    23.5
req_frac_z   input     338  351.2   175.1   176.1     14   50.2    24.3    25.9
req_op       input     376  352.6   176.0   176.6     16   46.8    22.6    24.2
req_outside  input     523   40.5    19.3    21.2     16   45.4    22.3    23.1
req_sel_x    input     349  386.0   192.6   193.4     18   51.2    25.1    26.1
req_sel_y    input     342  345.0   171.9   173.1     12   61.9    30.8    31.1
req_sel_z    input     408  269.9   134.8   135.1     20   54.3    26.4    27.9
req_valid    input     491  113.0    55.8    57.2     18   58.6    28.8    29.8
req_voxel    input     513   67.8    33.1    34.7     19   46.9    22.8    24.1
rsp_data     output    511    3.1   -20.5    23.6    -29   15.5    -3.7    19.2
rsp_sat      output    405  225.6   112.1   113.5    -29   52.2    25.7    26.5
rsp_valid    output    406  196.1    97.4    98.7    -36   53.5    26.3    27.2
rst_n        input     449  187.4    93.4    94.0     22   57.8    28.0    29.8
scan_en      input     400  -      -       -           0  -      -       -
scan_in      input     490  129.0    63.7    65.3     63  114.6    57.0    57.6
scan_out     output    427  130.5    65.0    65.5    -18   80.6    40.2    40.4
===========  ======  =====  =====  ======  ======  =====  =====  ======  ======

Holding each side to its share
------------------------------

The partition is closed against the budgets alone: its constraints hold them, its layout flow
repairs to them, and its sign-off checks them (slack and the port budget check). The top is held
to its share in its own layout flow. The flow times the partition pins against budget views
(``flow/bank/budget_view.py``, ``make bank-budget-views``): each of the partition's timing views
with every port arc moved by the partition's own slack at that port, as the sign-off command's
timing of the routed partition gives it in a run of its own (``signoff run --only slack``, in
``build/signoff/pvb_bank_budget``), and by the least that the top keeps:

- an input's setup and hold constraint: later by the partition's setup or hold slack at that
  input, plus the least;
- an output's late clock-to-output: later by the partition's setup slack, plus the least;
- an output's early clock-to-output: earlier by the partition's hold slack, plus the least.

Timed against such a view, a partition pin shows the slack that the real view gives, which
stands for flat timing, less the partition's share: the top's own share, which is the budget
less the need of the boundary table. The flow repairs to a slack of zero, so the top keeps the
least of every boundary path: 3 ps of setup and 6 ps of hold. Scan ports are timed only in the
shift mode, and their setup slack is taken at the func period. ``scan_en`` keeps the real view's
arcs. Everything else in the view is the real view's: pins, capacitances, output slews, and the
clock tree paths on which the top's tree is balanced. Synthesis, placement, the tree, every
repair and the ECO stages of the top read the budget views. The real views stay for the top's
sign-off, flat timing and the unit's own views.

With this method, rebuilding the partition moves the views by its new slack, and the top's flow
then keeps to what remains; rebuilding the top cannot take the partition's share, since the
view has already spent it. The top's flow therefore waits for the partition's sign-off timing.

The method was chosen on the layouts of release 1.0, by timing that top against each candidate
view built from that release's partition and budgets, and comparing each pin's slack with its
share in the boundary table of the same run (budget less need), over the 5,040 partition pins
(``budget-view-1`` and ``budget-view-2``; differences in ps, positive where the view gave the top
more than its share):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - View
     - inputs, setup
     - inputs, hold
     - outputs, setup
     - outputs, hold
   * - each arc at the complement of its budget from the reference clock, derates off
     - -16.5 to 4.3
     - -11.3 to -2.1
     - -20.2 to 27.9
     - 13.9 to 42.1
   * - each arc moved by the partition's slack (chosen), no least
     - -0.1 to 0.3
     - -0.4 to 0.0
     - -13.1 to -2.1
     - -23.9 to 7.1

The complement of the budgets, counted from the reference register's clock as the partition's
sign-off times it, gave the top up to 42 ps of output hold that flat timing does not give. The
layout flow's timing of the partition differs from its sign-off on the clock gates' arcs, which
sign-off reads without their conditions; the response registers and the reference register both
stand behind clock gates. Moving the real view by the partition's own slack carries no such
term: the inputs agree within 0.4 ps, and the outputs' setup errs on the top's side. The outputs'
hold read up to 7.1 ps in the top's favour, on ``rsp_data`` pins far from the worst; the least of
hold (6 ps) covers most of that, and ``make boundary-table`` judges what remains.

Reference
---------

Each budget counts from the clock at the partition's register nearest the mean clock arrival of
its own flops, as the sign-off command's helper chooses it at each mode and corner. The timer
takes the late arrival at the reference for an input's setup and the early one for an output's
setup. On the partition of release 1.1 (``bank-signoff-9``, the same layout as
``bank-signoff-11``) the budgets count from the registers below, with the arrivals that a session
of the flow's scripts reads at them on the same layout and extraction. So at SS a ``req_voxel``
bit may reach its pin until 733.9 ps (220.9 + 513), and an ``rsp_data`` bit must reach its pin
by 373.2 ps (714 + 190.2 - 20 - 511).

======  ==================================================  ==========================
Corner  Reference register                                  Early, late arrival (ps)
======  ==================================================  ==========================
SS      ``u_devox.voxel_sums_q[170]$_SDFF_PP0_``            190.2, 220.9
TT      ``u_devox.g_lane[3].vector_carry_q[20]$_DFF_P_``    147.4, 171.5
FF      ``g_response[1].response_q[40]$_SDFF_PP0_``         125.1, 145.4
======  ==================================================  ==========================

The partition's own tree is shorter than release 1.0's (the mean arrival at SS is 205.6 ps,
against 225.5 ps): the top's tree reaches its ``clk`` pins that much later, balanced on the
clock tree paths of the partition's views, so the budgets keep their meaning at the top.

Flat timing of the boundary
---------------------------

``make boundary-table`` times every partition pin in sessions of its own on the same inputs as
``make flat-timing``, one for each mode and each of SS, TT and FF, and writes, for each port
group, the worst pin over the eight instances: setup and hold in flat timing, the partition's
worst slack in its own sign-off run on the same pins, and the needed budgets. It then judges the
table: a group whose need lies outside its budget (a needed maximum above the budget's maximum,
or a needed minimum below its minimum), a negative flat slack, or a negative slack of the
partition alone fails the target. ``make boundary-table-release-check``, one of the landing
checks, gives the same verdict on release 1.0's table and must see it fail; it finds the eleven
groups that the top of release 1.0 had outgrown.

The tables below are its output in the release run of release 1.2 (``flat-timing-11``), on the
partition of ``bank-signoff-13`` and the top of ``top-signoff-13`` with that run's parasitics and
resolved constraints, copied from the file that flow/flat/boundary_table.py writes. ``scan_en`` is
held in both modes, so no path through it is timed. The last table gives the derated arrival at
the partition's reference register in each instance.

Every group's needs lie within its budgets in both modes at every corner, the eleven that release
1.0's top had outgrown among them (``req_outside`` now needs 386.1 of its 523 ps at SS). The
closest is ``rsp_data`` at SS: the top needs 490.3 of its 511 ps, with 21.6 ps kept by the
partition alone, and needs the outputs held to -16.0 ps against the budget's -29 (13.0 ps in
hand). The least that the partition keeps alone on any group is 10.2 ps of hold on ``req_data``
at FF, and flat timing's worst boundary slack is 43.8 ps of setup at SS and 34.3 ps of hold at
FF.

.. generated by flow/flat/boundary_table.py (make boundary-table)

func at SS: setup and hold, in ps

===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
port         dir     max    needed  flat   alone  min    needed  flat   alone
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
req_beat     input   523.0  448.0   148.5  73.5   38.0   153.8   139.7  23.9
req_data     input   464.0  420.6   127.9  76.8   17.0   79.7    101.2  27.8
req_frac_x   input   353.0  213.2   351.8  200.5  15.0   104.6   126.2  35.5
req_frac_y   input   338.0  211.3   344.9  216.3  16.0   97.0    123.2  36.8
req_frac_z   input   338.0  208.7   342.9  213.6  14.0   96.9    128.6  45.7
req_op       input   376.0  215.8   351.7  189.6  16.0   102.4   118.7  31.7
req_outside  input   523.0  386.1   179.4  42.5   16.0   117.8   137.8  36.0
req_sel_x    input   349.0  205.5   359.4  215.9  18.0   103.1   124.1  39.0
req_sel_y    input   342.0  198.8   355.7  212.5  12.0   100.9   132.4  43.5
req_sel_z    input   408.0  321.2   242.8  156.0  20.0   107.9   129.7  41.8
req_valid    input   491.0  345.8   234.7  89.5   18.0   130.5   145.1  32.6
req_voxel    input   513.0  463.0   102.6  51.0   19.0   100.6   118.1  24.9
rsp_data     output  511.0  490.3   43.8   21.6   -29.0  -16.0   83.2   64.3
rsp_sat      output  405.0  248.8   209.4  53.2   -29.0  12.2    185.3  144.1
rsp_valid    output  406.0  217.2   232.1  43.3   -36.0  -8.7    177.4  150.1
rst_n        input   449.0  311.3   262.8  125.1  22.0   124.3   133.5  31.2
scan_en      input   400.0  -       -      -      0.0    -       -      -
scan_in      input   490.0  358.1   224.0  64.2   63.0   197.4   208.3  62.0
scan_out     output  427.0  317.7   189.0  62.5   -18.0  21.3    164.7  120.0
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====

func at TT: setup and hold, in ps

===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
port         dir     max    needed  flat   alone  min    needed  flat   alone
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
req_beat     input   523.0  317.8   309.2  104.0  38.0   99.2    83.1   21.9
req_data     input   464.0  298.1   299.6  124.8  17.0   55.2    61.5   18.5
req_frac_x   input   353.0  134.0   468.2  246.3  15.0   66.1    73.4   21.1
req_frac_y   input   338.0  138.4   466.3  261.6  16.0   61.3    71.3   22.4
req_frac_z   input   338.0  141.2   456.1  259.3  14.0   61.2    74.3   27.1
req_op       input   376.0  146.0   460.0  230.0  16.0   63.8    66.7   18.5
req_outside  input   523.0  263.1   341.1  81.2   16.0   74.8    81.7   22.9
req_sel_x    input   349.0  129.5   475.6  256.1  18.0   65.6    71.9   24.3
req_sel_y    input   342.0  126.7   473.1  257.8  12.0   64.0    76.9   24.9
req_sel_z    input   408.0  219.6   384.9  196.5  20.0   67.9    74.2   26.3
req_valid    input   491.0  226.6   387.4  123.0  18.0   81.6    85.1   21.5
req_voxel    input   513.0  330.7   277.1  91.2   19.0   62.3    67.3   16.6
rsp_data     output  511.0  371.5   213.7  72.8   -29.0  -11.9   59.9   35.6
rsp_sat      output  405.0  172.5   369.0  136.5  -29.0  9.3     125.1  86.8
rsp_valid    output  406.0  153.0   380.3  127.3  -36.0  -4.5    120.3  88.8
rst_n        input   449.0  226.4   385.2  162.6  22.0   88.3    86.5   20.2
scan_en      input   400.0  -       -      -      0.0    -       -      -
scan_in      input   490.0  270.2   343.7  107.5  63.0   152.2   154.0  56.5
scan_out     output  427.0  228.9   332.2  131.3  -18.0  16.5    117.1  76.8
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====

func at FF: setup and hold, in ps

===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
port         dir     max    needed  flat   alone  min    needed  flat   alone
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
req_beat     input   523.0  249.0   390.7  116.7  38.0   65.0    47.2   20.2
req_data     input   464.0  228.9   390.3  147.8  17.0   38.8    34.3   10.2
req_frac_x   input   353.0  92.9    526.4  266.0  15.0   39.7    37.5   11.9
req_frac_y   input   338.0  98.9    524.8  281.5  16.0   39.3    39.0   13.5
req_frac_z   input   338.0  101.9   515.8  279.7  14.0   39.3    41.3   16.0
req_op       input   376.0  106.1   520.2  250.3  16.0   39.4    34.9   11.5
req_outside  input   523.0  196.3   428.6  101.9  16.0   43.3    42.8   15.5
req_sel_x    input   349.0  88.4    535.5  274.9  18.0   42.6    40.0   15.4
req_sel_y    input   342.0  88.4    531.1  277.5  12.0   41.6    43.5   13.9
req_sel_z    input   408.0  161.5   461.9  215.4  20.0   43.9    42.0   18.1
req_valid    input   491.0  157.1   472.9  139.0  18.0   43.9    41.5   15.6
req_voxel    input   513.0  263.8   367.6  109.9  19.0   39.2    36.7   11.4
rsp_data     output  511.0  313.3   299.9  100.1  -29.0  -8.9    41.9   17.9
rsp_sat      output  405.0  131.9   454.9  181.8  -29.0  6.4     89.1   53.7
rsp_valid    output  406.0  120.6   459.2  173.8  -36.0  -2.8    86.8   53.6
rst_n        input   449.0  177.8   451.1  179.9  22.0   65.3    57.7   14.4
scan_en      input   400.0  -       -      -      0.0    -       -      -
scan_in      input   490.0  226.8   408.4  132.0  63.0   123.8   113.4  51.2
scan_out     output  427.0  191.6   405.6  170.1  -18.0  10.8    86.7   51.9
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====

shift at SS: setup and hold, in ps

===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
port         dir     max    needed  flat    alone   min    needed  flat   alone
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
req_beat     input   523.0  448.0   9434.5  9359.5  38.0   153.8   139.7  23.9
req_data     input   464.0  420.6   9413.9  9362.8  17.0   79.7    101.2  27.8
req_frac_x   input   353.0  213.2   9637.8  9486.5  15.0   104.6   126.2  35.5
req_frac_y   input   338.0  211.3   9630.9  9502.3  16.0   97.0    123.2  36.8
req_frac_z   input   338.0  208.7   9628.9  9499.6  14.0   96.9    128.6  45.7
req_op       input   376.0  215.8   9637.7  9475.6  16.0   102.4   118.7  31.7
req_outside  input   523.0  386.1   9465.4  9328.5  16.0   117.8   137.8  36.0
req_sel_x    input   349.0  205.5   9645.4  9501.9  18.0   103.1   124.1  39.0
req_sel_y    input   342.0  198.8   9641.7  9498.5  12.0   100.9   132.4  43.5
req_sel_z    input   408.0  321.2   9528.8  9442.0  20.0   107.9   129.7  41.8
req_valid    input   491.0  345.8   9520.7  9375.5  18.0   130.5   145.1  32.6
req_voxel    input   513.0  463.0   9388.6  9337.0  19.0   100.6   118.1  24.9
rsp_data     output  511.0  490.3   9329.8  9307.6  -29.0  -16.0   83.2   64.3
rsp_sat      output  405.0  248.8   9495.4  9339.2  -29.0  12.2    185.3  144.1
rsp_valid    output  406.0  217.2   9518.1  9329.3  -36.0  -8.7    177.4  150.1
rst_n        input   449.0  311.3   9548.8  9411.1  22.0   124.3   133.5  31.2
scan_en      input   400.0  -       -       -       0.0    -       -      -
scan_in      input   490.0  358.1   9510.0  9350.2  63.0   197.4   208.3  62.0
scan_out     output  427.0  317.7   9475.0  9348.5  -18.0  21.3    164.7  120.0
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====

shift at TT: setup and hold, in ps

===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
port         dir     max    needed  flat    alone   min    needed  flat   alone
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
req_beat     input   523.0  317.8   9595.2  9390.0  38.0   99.2    83.1   21.9
req_data     input   464.0  298.1   9585.6  9410.8  17.0   55.2    61.5   18.5
req_frac_x   input   353.0  134.0   9754.2  9532.3  15.0   66.1    73.4   21.1
req_frac_y   input   338.0  138.4   9752.3  9547.6  16.0   61.3    71.3   22.4
req_frac_z   input   338.0  141.2   9742.1  9545.3  14.0   61.2    74.3   27.1
req_op       input   376.0  146.0   9746.0  9516.0  16.0   63.8    66.7   18.5
req_outside  input   523.0  263.1   9627.1  9367.2  16.0   74.8    81.7   22.9
req_sel_x    input   349.0  129.5   9761.6  9542.1  18.0   65.6    71.9   24.3
req_sel_y    input   342.0  126.7   9759.1  9543.8  12.0   64.0    76.9   24.9
req_sel_z    input   408.0  219.6   9670.9  9482.5  20.0   67.9    74.2   26.3
req_valid    input   491.0  226.6   9673.4  9409.0  18.0   81.6    85.1   21.5
req_voxel    input   513.0  330.7   9563.1  9377.2  19.0   62.3    67.3   16.6
rsp_data     output  511.0  371.5   9499.7  9358.8  -29.0  -11.9   59.9   35.6
rsp_sat      output  405.0  172.5   9655.0  9422.5  -29.0  9.3     125.1  86.8
rsp_valid    output  406.0  153.0   9666.3  9413.3  -36.0  -4.5    120.3  88.8
rst_n        input   449.0  226.4   9671.2  9448.6  22.0   88.3    86.5   20.2
scan_en      input   400.0  -       -       -       0.0    -       -      -
scan_in      input   490.0  270.2   9629.7  9393.5  63.0   152.2   154.0  56.5
scan_out     output  427.0  228.9   9618.2  9417.3  -18.0  16.5    117.1  76.8
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====

shift at FF: setup and hold, in ps

===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
port         dir     max    needed  flat    alone   min    needed  flat   alone
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
req_beat     input   523.0  249.0   9676.7  9402.7  38.0   65.0    47.2   20.2
req_data     input   464.0  228.9   9676.3  9433.8  17.0   38.8    34.3   10.2
req_frac_x   input   353.0  92.9    9812.4  9552.0  15.0   39.7    37.5   11.9
req_frac_y   input   338.0  98.9    9810.8  9567.5  16.0   39.3    39.0   13.5
req_frac_z   input   338.0  101.9   9801.8  9565.7  14.0   39.3    41.3   16.0
req_op       input   376.0  106.1   9806.2  9536.3  16.0   39.4    34.9   11.5
req_outside  input   523.0  196.3   9714.6  9387.9  16.0   43.3    42.8   15.5
req_sel_x    input   349.0  88.4    9821.5  9560.9  18.0   42.6    40.0   15.4
req_sel_y    input   342.0  88.4    9817.1  9563.5  12.0   41.6    43.5   13.9
req_sel_z    input   408.0  161.5   9747.9  9501.4  20.0   43.9    42.0   18.1
req_valid    input   491.0  157.1   9758.9  9425.0  18.0   43.9    41.5   15.6
req_voxel    input   513.0  263.8   9653.6  9395.9  19.0   39.2    36.7   11.4
rsp_data     output  511.0  313.3   9585.9  9386.1  -29.0  -8.9    41.9   17.9
rsp_sat      output  405.0  131.9   9740.9  9467.8  -29.0  6.4     89.1   53.7
rsp_valid    output  406.0  120.6   9745.2  9459.8  -36.0  -2.8    86.8   53.6
rst_n        input   449.0  177.8   9737.1  9465.9  22.0   65.3    57.7   14.4
scan_en      input   400.0  -       -       -       0.0    -       -      -
scan_in      input   490.0  226.8   9694.4  9418.0  63.0   123.8   113.4  51.2
scan_out     output  427.0  191.6   9691.6  9456.1  -18.0  10.8    86.7   51.9
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====

clock at u_devox.voxel_sums_q[170]$_SDFF_PP0_/CLK (early, late), func SS, in ps

=========  ======  ======
instance   early   late
=========  ======  ======
u_bank0     456.8   523.4
u_bank1     467.9   537.4
u_bank2     465.3   533.2
u_bank3     459.4   525.7
u_bank4     454.7   520.9
u_bank5     464.4   533.0
u_bank6     472.7   541.9
u_bank7     448.4   514.1
=========  ======  ======

Every group's needs lie within its budgets in every mode and corner, with no negative slack.

Max and min are the budgets, flat the worst slack in flat timing, and alone the partition's worst
slack on the same pins in its own sign-off run. Needed is the budget that would give the partition
alone the flat slack of each pin, worst over the pins and instances: the highest for max and the
lowest for min.

Earlier budgets
---------------

The specification (Timing budgets) first set 400 ps for every input and 450 ps for every output,
from estimates made before any layout. An earlier declaration of release 1.0 (``fbe0dae``,
withdrawn) closed the partition against them. The budgets of release 1.0 were then derived from
that declaration's placed top (``top-signoff-4``, ``flat-timing-3``), one term at a time: the
launching register's clock offset, its clock to output under a long wire's load, and the wire
and repeaters to the pin, 136 ps plus 0.48 ps/um at SS over 37 request paths; and on the outputs
the column add, about 13 cells of carry chain and 445 ps at SS. The partition was closed against
them in ``bank-budget-18`` (record ``runs/pvb_bank_budgets.rst``), after seventeen rebuilds, in
which the sum SRAMs' read-modify-write loop and the window of ``rsp_data`` were mended in the
flow. The top, placed and its tree built again over that partition, needed more than those
budgets on eleven groups (``req_outside`` 503.7 against 392 ps, ``req_sel_z`` 273.2 against 170,
``scan_in`` 426.3 against 358, among others), and flat timing met only because the partition kept
slack beyond its budgets there. That table is ``runs/boundary_table_1.0.rst``; the budgets above
were derived from it (Derivation), and its verdict fails (``make boundary-table-release-check``).
