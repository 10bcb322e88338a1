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

The tables below are its output in the release run of release 1.1 (``flat-timing-9``), on the
partition of ``bank-signoff-11`` and the top of ``top-signoff-10`` with that run's parasitics and
resolved constraints, copied from the file that flow/flat/boundary_table.py writes. ``scan_en`` is
held in both modes, so no path through it is timed. The last table gives the derated arrival at
the partition's reference register in each instance.

Every group's needs lie within its budgets in both modes at every corner, the eleven that release
1.0's top had outgrown among them (``req_outside`` now needs 386.5 of its 523 ps). The closest is
``rsp_data``: at SS the top needs 310.9 of its 511 ps and the partition alone keeps 100.1 ps, and
at FF the top needs the outputs held to -15.8 ps against the budget's -29 (13.2 ps in hand) while
the partition keeps 17.9 ps. The least that the partition keeps alone on any group is 10.2 ps of
hold on ``req_data`` at FF, and flat timing's worst boundary slack is 55.3 ps of setup at SS and
31.6 ps of hold at FF.

.. generated by flow/flat/boundary_table.py (make boundary-table)

func at SS: setup and hold, in ps

===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
port         dir     max    needed  flat   alone  min    needed  flat   alone
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
req_beat     input   523.0  397.9   198.6  73.5   38.0   128.9   114.8  23.9
req_data     input   464.0  440.3   130.8  76.8   17.0   87.4    105.7  27.8
req_frac_x   input   353.0  173.1   382.8  200.5  15.0   87.9    110.1  35.5
req_frac_y   input   338.0  175.8   378.5  216.3  16.0   88.3    109.5  36.8
req_frac_z   input   338.0  201.6   350.0  213.6  14.0   89.1    121.3  45.7
req_op       input   376.0  291.6   288.1  189.6  16.0   95.6    111.3  31.7
req_outside  input   523.0  386.5   179.0  42.5   16.0   98.5    118.5  36.0
req_sel_x    input   349.0  167.6   397.3  215.9  18.0   87.3    108.3  39.0
req_sel_y    input   342.0  162.1   392.4  212.5  12.0   87.9    119.4  43.5
req_sel_z    input   408.0  170.4   393.6  156.0  20.0   95.8    117.6  41.8
req_valid    input   491.0  341.6   238.9  89.5   18.0   112.7   127.3  32.6
req_voxel    input   513.0  455.9   112.2  51.0   19.0   97.0    105.2  24.9
rsp_data     output  511.0  483.2   55.3   21.6   -29.0  -15.1   85.3   64.3
rsp_sat      output  405.0  236.6   221.6  53.2   -29.0  -7.8    165.3  144.1
rsp_valid    output  406.0  196.3   253.0  43.3   -36.0  -20.3   165.8  150.1
rst_n        input   449.0  318.0   256.1  125.1  22.0   142.2   151.4  31.2
scan_en      input   400.0  -       -      -      0.0    -       -      -
scan_in      input   490.0  360.8   193.4  64.2   63.0   189.9   193.6  62.0
scan_out     output  427.0  305.8   189.7  62.5   -18.0  53.9    216.9  120.0
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====

func at TT: setup and hold, in ps

===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
port         dir     max    needed  flat   alone  min    needed  flat   alone
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
req_beat     input   523.0  283.9   343.1  104.0  38.0   90.5    74.4   21.9
req_data     input   464.0  312.4   297.7  124.8  17.0   55.9    61.7   18.5
req_frac_x   input   353.0  117.5   483.0  246.3  15.0   57.5    64.6   21.1
req_frac_y   input   338.0  120.8   478.8  261.6  16.0   57.4    63.8   22.4
req_frac_z   input   338.0  134.5   462.8  259.3  14.0   57.9    71.3   27.1
req_op       input   376.0  199.5   413.2  230.0  16.0   59.8    62.3   18.5
req_outside  input   523.0  265.4   338.8  81.2   16.0   62.7    69.6   22.9
req_sel_x    input   349.0  115.0   490.1  256.1  18.0   56.9    63.2   24.3
req_sel_y    input   342.0  112.3   487.5  257.8  12.0   57.2    70.1   24.9
req_sel_z    input   408.0  117.0   487.5  196.5  20.0   60.7    67.0   26.3
req_valid    input   491.0  223.8   390.2  123.0  18.0   76.9    80.4   21.5
req_voxel    input   513.0  323.0   283.2  91.2   19.0   65.0    63.6   16.6
rsp_data     output  511.0  369.7   220.1  72.8   -29.0  -15.6   56.1   35.6
rsp_sat      output  405.0  174.0   367.5  136.5  -29.0  -7.1    108.7  86.8
rsp_valid    output  406.0  138.1   395.2  127.3  -36.0  -19.4   105.4  88.8
rst_n        input   449.0  205.1   406.5  162.6  22.0   88.8    87.0   20.2
scan_en      input   400.0  -       -      -      0.0    -       -      -
scan_in      input   490.0  265.2   332.3  107.5  63.0   138.4   133.4  56.5
scan_out     output  427.0  229.9   331.2  131.3  -18.0  41.3    150.9  76.8
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====

func at FF: setup and hold, in ps

===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
port         dir     max    needed  flat   alone  min    needed  flat   alone
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====
req_beat     input   523.0  230.2   409.5  116.7  38.0   63.9    46.1   20.2
req_data     input   464.0  244.1   382.2  147.8  17.0   36.5    31.6   10.2
req_frac_x   input   353.0  87.8    532.1  266.0  15.0   39.2    37.5   11.9
req_frac_y   input   338.0  89.3    530.2  281.5  16.0   37.9    35.8   13.5
req_frac_z   input   338.0  96.9    520.8  279.7  14.0   38.2    40.6   16.0
req_op       input   376.0  149.3   477.0  250.3  16.0   38.4    33.9   11.5
req_outside  input   523.0  200.5   424.4  101.9  16.0   41.0    40.5   15.5
req_sel_x    input   349.0  86.0    537.9  274.9  18.0   38.6    36.0   15.4
req_sel_y    input   342.0  83.6    535.9  277.5  12.0   38.8    40.7   13.9
req_sel_z    input   408.0  87.8    535.6  215.4  20.0   39.8    37.9   18.1
req_valid    input   491.0  159.3   470.7  139.0  18.0   50.6    48.2   15.6
req_voxel    input   513.0  257.6   366.6  109.9  19.0   42.5    35.0   11.4
rsp_data     output  511.0  310.9   306.1  100.1  -29.0  -15.8   37.2   17.9
rsp_sat      output  405.0  140.9   445.9  181.8  -29.0  -7.7    75.0   53.7
rsp_valid    output  406.0  110.1   469.7  173.8  -36.0  -15.7   73.9   53.6
rst_n        input   449.0  141.4   487.5  179.9  22.0   55.9    48.3   14.4
scan_en      input   400.0  -       -      -      0.0    -       -      -
scan_in      input   490.0  207.8   414.2  132.0  63.0   105.6   93.8   51.2
scan_out     output  427.0  195.1   402.0  170.1  -18.0  30.4    109.1  51.9
===========  ======  =====  ======  =====  =====  =====  ======  =====  =====

shift at SS: setup and hold, in ps

===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
port         dir     max    needed  flat    alone   min    needed  flat   alone
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
req_beat     input   523.0  397.9   9484.6  9359.5  38.0   128.9   114.8  23.9
req_data     input   464.0  440.3   9416.8  9362.8  17.0   87.4    105.7  27.8
req_frac_x   input   353.0  173.1   9668.8  9486.5  15.0   87.9    110.1  35.5
req_frac_y   input   338.0  175.8   9664.5  9502.3  16.0   88.3    109.5  36.8
req_frac_z   input   338.0  201.6   9636.0  9499.6  14.0   89.1    121.3  45.7
req_op       input   376.0  291.6   9574.1  9475.6  16.0   95.6    111.3  31.7
req_outside  input   523.0  386.5   9465.0  9328.5  16.0   98.5    118.5  36.0
req_sel_x    input   349.0  167.6   9683.3  9501.9  18.0   87.3    108.3  39.0
req_sel_y    input   342.0  162.1   9678.4  9498.5  12.0   87.9    119.4  43.5
req_sel_z    input   408.0  170.4   9679.6  9442.0  20.0   95.8    117.6  41.8
req_valid    input   491.0  341.6   9524.9  9375.5  18.0   112.7   127.3  32.6
req_voxel    input   513.0  455.9   9398.2  9337.0  19.0   97.0    105.2  24.9
rsp_data     output  511.0  483.2   9341.3  9307.6  -29.0  -15.1   85.3   64.3
rsp_sat      output  405.0  236.6   9507.6  9339.2  -29.0  -7.8    165.3  144.1
rsp_valid    output  406.0  196.3   9539.0  9329.3  -36.0  -20.3   165.8  150.1
rst_n        input   449.0  318.0   9542.1  9411.1  22.0   142.2   151.4  31.2
scan_en      input   400.0  -       -       -       0.0    -       -      -
scan_in      input   490.0  360.8   9479.4  9350.2  63.0   189.9   193.6  62.0
scan_out     output  427.0  305.8   9475.7  9348.5  -18.0  53.9    216.9  120.0
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====

shift at TT: setup and hold, in ps

===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
port         dir     max    needed  flat    alone   min    needed  flat   alone
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
req_beat     input   523.0  283.9   9629.1  9390.0  38.0   90.5    74.4   21.9
req_data     input   464.0  312.4   9583.7  9410.8  17.0   55.9    61.7   18.5
req_frac_x   input   353.0  117.5   9769.0  9532.3  15.0   57.5    64.6   21.1
req_frac_y   input   338.0  120.8   9764.8  9547.6  16.0   57.4    63.8   22.4
req_frac_z   input   338.0  134.5   9748.8  9545.3  14.0   57.9    71.3   27.1
req_op       input   376.0  199.5   9699.2  9516.0  16.0   59.8    62.3   18.5
req_outside  input   523.0  265.4   9624.8  9367.2  16.0   62.7    69.6   22.9
req_sel_x    input   349.0  115.0   9776.1  9542.1  18.0   56.9    63.2   24.3
req_sel_y    input   342.0  112.3   9773.5  9543.8  12.0   57.2    70.1   24.9
req_sel_z    input   408.0  117.0   9773.5  9482.5  20.0   60.7    67.0   26.3
req_valid    input   491.0  223.8   9676.2  9409.0  18.0   76.9    80.4   21.5
req_voxel    input   513.0  323.0   9569.2  9377.2  19.0   65.0    63.6   16.6
rsp_data     output  511.0  369.7   9506.1  9358.8  -29.0  -15.6   56.1   35.6
rsp_sat      output  405.0  174.0   9653.5  9422.5  -29.0  -7.1    108.7  86.8
rsp_valid    output  406.0  138.1   9681.2  9413.3  -36.0  -19.4   105.4  88.8
rst_n        input   449.0  205.1   9692.5  9448.6  22.0   88.8    87.0   20.2
scan_en      input   400.0  -       -       -       0.0    -       -      -
scan_in      input   490.0  265.2   9618.3  9393.5  63.0   138.4   133.4  56.5
scan_out     output  427.0  229.9   9617.2  9417.3  -18.0  41.3    150.9  76.8
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====

shift at FF: setup and hold, in ps

===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
port         dir     max    needed  flat    alone   min    needed  flat   alone
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====
req_beat     input   523.0  230.2   9695.5  9402.7  38.0   63.9    46.1   20.2
req_data     input   464.0  244.1   9668.2  9433.8  17.0   36.5    31.6   10.2
req_frac_x   input   353.0  87.8    9818.1  9552.0  15.0   39.2    37.5   11.9
req_frac_y   input   338.0  89.3    9816.2  9567.5  16.0   37.9    35.8   13.5
req_frac_z   input   338.0  96.9    9806.8  9565.7  14.0   38.2    40.6   16.0
req_op       input   376.0  149.3   9763.0  9536.3  16.0   38.4    33.9   11.5
req_outside  input   523.0  200.5   9710.4  9387.9  16.0   41.0    40.5   15.5
req_sel_x    input   349.0  86.0    9823.9  9560.9  18.0   38.6    36.0   15.4
req_sel_y    input   342.0  83.6    9821.9  9563.5  12.0   38.8    40.7   13.9
req_sel_z    input   408.0  87.8    9821.6  9501.4  20.0   39.8    37.9   18.1
req_valid    input   491.0  159.3   9756.7  9425.0  18.0   50.6    48.2   15.6
req_voxel    input   513.0  257.6   9652.6  9395.9  19.0   42.5    35.0   11.4
rsp_data     output  511.0  310.9   9592.1  9386.1  -29.0  -15.8   37.2   17.9
rsp_sat      output  405.0  140.9   9731.9  9467.8  -29.0  -7.7    75.0   53.7
rsp_valid    output  406.0  110.1   9755.7  9459.8  -36.0  -15.7   73.9   53.6
rst_n        input   449.0  141.4   9773.5  9465.9  22.0   55.9    48.3   14.4
scan_en      input   400.0  -       -       -       0.0    -       -      -
scan_in      input   490.0  207.8   9700.2  9418.0  63.0   105.6   93.8   51.2
scan_out     output  427.0  195.1   9688.0  9456.1  -18.0  30.4    109.1  51.9
===========  ======  =====  ======  ======  ======  =====  ======  =====  =====

clock at u_devox.voxel_sums_q[170]$_SDFF_PP0_/CLK (early, late), func SS, in ps

=========  ======  ======
instance   early   late
=========  ======  ======
u_bank0     395.2   454.2
u_bank1     391.5   450.0
u_bank2     385.3   444.1
u_bank3     388.2   447.4
u_bank4     394.7   454.2
u_bank5     387.6   445.4
u_bank6     385.2   444.0
u_bank7     387.6   446.5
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
