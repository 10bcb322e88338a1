Partition budgets from the placed top: re-closure
=================================================

The partition budgets document derives, from the top of ``top-signoff-4`` and ``flat-timing-3``
(``flat-timing-4`` in the release run at ``c07b7b8`` wrote the same table), the input and output
delays that the top's boundary paths need: 464.5 ps on ``req_voxel``, 441.0 on ``req_data``, 405.2
on ``req_beat``, 392.0 on ``req_outside``, 510.0 on ``rsp_data``, and a hold budget of -28.2 ps on
``rsp_data`` and -11.2 ps on ``rsp_valid``, against the 400 ps, 450 ps and 0 ps of the
partition's constraints. These runs rebuilt the partition against those figures.
The first two (``bank-budget-1`` and ``-2``) raised only the short budgets, with margin, and were
not kept. The rest took every group's figure and found and mended, in the flow, what the partition's
SRAM loop lost; ``bank-budget-13`` closed and was committed, and then taken back when the top
did not close on its views.

Both runs are ``make bank`` (8 threads) in a scratch clone of ``c07b7b8`` with only
``constraints/pvb_bank.sdc`` and the partition's port entries in ``signoff/pvb_bank.toml``
changed. The comparison is the partition of ``bank-signoff-5``'s ``make signoff`` (the same
commit with the constraints unchanged).

``bank-budget-1``: each needed figure with about 10 ps of margin, rounded to 5 ps::

    set_input_delay {*}$outside -max 475 [get_ports req_voxel*]
    set_input_delay {*}$outside -max 455 [get_ports req_data*]
    set_input_delay {*}$outside -max 415 [get_ports req_beat*]
    set_input_delay {*}$outside -max 405 [get_ports req_outside*]
    set_output_delay {*}$outside -max 520 [get_ports rsp_data*]
    set_output_delay {*}$outside -min -40 [get_ports rsp_data*]
    set_output_delay {*}$outside -min -25 [get_ports rsp_valid*]

Stopped during detailed routing; global route had read -26.2 ps at SS. The worst paths ran from the response registers
``g_response[1].response_q`` to ``rsp_data``, each with one or two hold buffers: the -40 ps hold
budget asks the output to change no earlier than 48 ps after the reference clock at FF, and the
hold repair's 5 ps margin then put buffers on paths whose setup window at SS closes 174 ps after
it. Hold and setup squeeze the same path from both sides; the hold budget's 12 ps beyond the
need is taken as the cause, which the next run tests.

``bank-budget-2``: as ``bank-budget-1`` with the hold budgets at -30 ps (``rsp_data``) and -15 ps
(``rsp_valid``), 2 and 4 ps beyond the need. The flow stopped at its routed-timing check:

======================  ==========  ==========  ===============
stage                   SS setup    FF hold     comparison
======================  ==========  ==========  ===============
global route            -11.7 ps    +6.9 ps     -8.8 ps, +8.4
detailed route          -16.7 ps    +6.8 ps     +4.0 ps, +8.4
cells after routing     31,981                  30,064
hold buffers            4.49%                   2.79%
SLVT                    16.3%                   14.0%
======================  ==========  ==========  ===============

The flow's report lists the five worst paths, and no boundary path was among them; the port
paths were not reported on their own. The five worst paths all run through the sum SRAMs'
read-modify-write loop, from ``u_mem.g_sum[6]`` read data through the add to the write data of
``u_mem.g_sum[0]``, ``[2]`` and ``[4]``: 239.8 ps of SRAM clock to output and about 376 ps of
logic and wire. That loop is the partition's critical path at every budget, closed at +4.0 ps
after routing in the comparison. The raised budgets make the request and response registers
critical at placement, which pulls them and their logic toward the north edge, and the loop
below lost about 20 ps. The hold buffers grew by 978 on the tighter input and output windows.

What this decided at the time: the partition did not close against the derived budgets without
a new closure of its SRAM loop. These two runs left no committed file changed.

Rebuilds against the figures themselves
---------------------------------------

Twelve more rebuilds (``bank-budget-3`` to ``bank-budget-14``, ``make bank`` at 8 threads in the
development checkout from ``a027687``) took every port group's budget from the boundary table of
``flat-timing-4``, maximum and minimum alike, in place of the single 400 ps and 450 ps, and
looked for the cause of the loss on the SRAM loop. ``bank-budget-13`` closed and was committed at
``1dbe65b``; the next section tells why it was taken back and what ``bank-budget-14`` found.

``bank-budget-3``: each needed maximum rounded up to 5 ps and each minimum down to 5 ps, so
465 ps on ``req_voxel``, 445 on ``req_data``, 515 and -30 ps on ``rsp_data``, -15 ps on
``rsp_valid``, and minimum input delays of 15 to 120 ps where the placed top gives 19.8 to 124.1
(the request paths then need no hold buffers). ``scan_en`` kept 400 and 0 ps, since it is held by
case analysis and has no figure. The loop missed by 28.8 ps after routing. The tree was balanced
on estimated wires (SS mean 214 ps at the flops, the SRAMs within 8.4 ps), but on the global
routes its latency grew to 235 ps and after routing to 249 ps, with the SRAM clock pins 25 ps
apart; the committed partition's tree came out at 202 ps with the SRAMs 9.3 ps apart. A timing
session on the database after the repair that follows the tree placed the growth on the global
routes of the trunk's upper nets: the buffers behind ``clkbuf_1_0__f_clk`` came 24 to 40 ps later
than on the estimate, and one trunk net that also drives a clock gate ran 48 um on M2 along the
channel between the SRAM rows.

``bank-budget-4``: as ``bank-budget-3`` with the figures rounded outwards to the picosecond
(465, 442, 511 and -29 ps and so on), the budgets kept in the end. The trunk nets were also asked
to stay on M4 and M5 at both routes; on the database of ``bank-budget-3`` that request left every
clock figure of the global routes as it was, so this run tested the rounding alone, and the
request was not kept. The loop missed by 17.3 ps, hold by 0.9 ps; the SRAMs were 18.9 ps apart.

``bank-budget-5``: as ``bank-budget-4``, with the tree evened out by skew on the first global
routes, before the repair of the data paths (``even_clock_tree`` in
``flow/bank/global_route.tcl``, with SLVT free for that step, since the tree's cells are SLVT; a
first try without that freedom changed no cell). On ``bank-budget-4``'s database this took the
spread at the flops from 23.8 to 15.8 ps and at the SRAMs from 18.3 to 9.6 ps. After routing the
SRAMs were 8.6 ps apart, hold read +8.5 ps, and the loop still missed by 9.3 ps on four ends
(``g_sum[4]`` to ``g_sum[0]`` and ``[2]``, ``g_sum[2]`` to ``g_sum[4]``). The worst of them
shows where the rest goes: 239.8 ps of SRAM clock to output, 389 ps of add and wire, 55 ps of
setup, and, of the two SRAMs' 200 to 230 ps of clock latency, only the first 85 ps shared, so
that the 5% derates on the rest cost about 13 ps after the 8.5 ps of pessimism removed. The
paths ``g_sum[4]`` to ``g_sum[2]`` (-8.9 ps) and back (-1.6 ps) together miss by 10.5 ps, which no
skew between the two can mend; only a longer shared clock path can.

``bank-budget-6`` to ``bank-budget-10`` gave the sum SRAMs a clock branch of their own, built
before the tree, so that two SRAMs of the loop share more of their clock path:

- ``bank-budget-6``: one buffer in the middle of each row's four clock pins and one above both.
  The pessimism removed rose from 8.5 to 32.5 ps, but the row nets, which reach macro pins, went
  onto the lower layers: the north row's far SRAM came 11 ps after its near one, and the loop
  missed by 12.0 ps.
- ``bank-budget-7``: the same on a wide rule (312 nm on M4 and M5). The SRAMs came later still
  (54 ps apart on the global routes); -12.1 ps.
- ``bank-budget-8``: a buffer beside each SRAM clock pin, so that the row nets drive buffers only
  and keep to the clock layers. Each row then spread 3 ps, but the north row came 11 ps after the
  south one; -11.4 ps.
- ``bank-budget-9``: the top buffer moved to an equal distance from both rows. The rows came
  18 ps apart the other way: the tree builder had built a tree of its own on the branch's top net,
  with two more buffers ahead of the south row alone; -13.1 ps.
- ``bank-budget-10``: the branch's nets left to the tree builder as they are. The top net then ran
  185 um, the south leg 8 ps behind the north one, and the response bus's hold missed by 11.7 ps;
  -19.7 ps.

Every failing loop path of these runs stayed within one logic column: the west column's SRAMs
0, 2, 4 and 6 feed one another, and the east column's 1, 3, 5 and 7. ``bank-budget-11`` therefore
drove each column's four SRAM buffers from one buffer in the middle of that column, halfway
between the rows, each of the four 15 um across and 46 um up or down from it, with no buffer
above the two. The SRAMs were 2.6 ps apart on the global routes and the loop met, +1.5 ps after
routing, but ``rsp_data`` missed hold by 7.5 ps. The tree builder had planned 7 ps of skew on
purpose, which kept the tree from being evened out on the global routes, and the response
registers came 11 ps (SS) to 20 ps (FF) ahead of the reference register of the port budgets. Under
the hold budget of -29 ps the output may change no sooner than 37 ps after the reference at FF,
and must reach the pin at SS by 511 ps before the next one; with the register that far ahead at
FF and not at SS, no delay met both.

``bank-budget-12`` asked the tree builder for no skew on purpose by its own option for that
(``-may_skew 0``); the tree came out the same, and the run was stopped after global routing.
``bank-budget-13`` built the tree with no skew on purpose at all (the builder's ``-max_skew 0``,
in ``balanced_clock_tree``), so that the evening on the global routes bounds the skew. The global
routes read -3.1 ps of setup and +6.6 ps of hold, flops 11.6 ps apart and SRAMs 6.4 ps, and after
routing the partition met the routed stage's check at +6.3 ps of setup and +7.2 ps of hold, with
no marker, and went on to its GDS and views.

==============  ===============================  ==========  ==========  =======  =======  =====
run             change                           SS setup    FF hold     cells    hold     SLVT
                                                                                  buffers
==============  ===============================  ==========  ==========  =======  =======  =====
bank-route-11   committed partition at c07b7b8   +4.0 ps     +8.4 ps     30,064   2.79%    14.0%
bank-budget-3   budgets to 5 ps                  -28.8 ps    +5.1 ps     30,718   2.72%    11.0%
bank-budget-4   budgets to 1 ps                  -17.3 ps    -0.9 ps     30,079   2.15%    14.8%
bank-budget-5   tree evened on global routes     -9.3 ps     +8.5 ps     29,893   2.06%    15.3%
bank-budget-6   SRAM branch, row buffers         -12.0 ps    -2.3 ps     31,038   4.78%    16.7%
bank-budget-7   the same on wide wires           -12.1 ps    -4.6 ps     30,836   4.60%    14.7%
bank-budget-8   a buffer at each SRAM pin        -11.4 ps    +2.1 ps     31,315   4.64%    15.7%
bank-budget-9   top buffer between the rows      -13.1 ps    +3.5 ps     32,064   4.32%    37.4%
bank-budget-10  branch nets left as they are     -19.7 ps    -11.7 ps    29,676   2.66%    17.5%
bank-budget-11  one buffer per logic column      +1.5 ps     -7.5 ps     29,846   2.16%    14.7%
bank-budget-13  no skew on purpose               +6.3 ps     +7.2 ps     31,051   3.00%    15.6%
==============  ===============================  ==========  ==========  =======  =======  =====

The figures are those of the routing stage's own check, on the flow's extraction after its last
repair (``bank-route-11`` is the committed partition's at ``c07b7b8``, which its release run
rebuilt with the same figures; sign-off read +4.7 ps on it). The SLVT share of ``bank-budget-9``
is above the limit of 28%; that run was not kept for other reasons and its SLVT was not looked
into.

What this decided: the port groups' own budgets were never the limit. The setup misses were all
on the SRAM loop (the five worst ends of each run's report), none on a port path, and the hold
misses that were read (``bank-budget-10`` and ``-11``) were on ``rsp_data`` under its hold budget,
where the clock of the response registers against the reference decides whether a window is
left. The loop turns on how much clock path its two SRAMs share and how evenly the tree comes out
on the routed wires. ``bank-budget-13``'s changes were committed at ``1dbe65b`` (the budgets to
the picosecond, the column branch of the SRAM clocks, the tree with no skew on purpose and its
evening on the global routes, and three layout hooks for them), and then taken back, as below.

The partition's sign-off and the top on its views
-------------------------------------------------

``make signoff`` from a clean clone of ``8c5a9e3`` (``1dbe65b`` with two comments reworded)
rebuilt the partition byte for byte as ``bank-budget-13`` and ran its sign-off (``bank-signoff-6``,
``signoff run signoff/pvb_bank.toml -j 14 --record``, 950 s with the rebuild)::

    SIGNOFF FAIL pvb_bank (not signed off): 27 passed; failed: electrical
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0],
            scan_in[1], scan_in[2], scan_in[3]

Setup read +8.5 ps at SS and hold +7.2 ps at FF, 46.9 mW. With a minimum input delay of 124 ps the
scan inputs had no hold buffer, and each reached the scan pin of its chain's first flop directly,
which the flow's port buffering had taken for a register's input. The run was stopped there.

The top was rebuilt in the development checkout on that partition's views (``top-route-16``,
``make top-gds``). Its repair after the tree read -78.3 ps, the global routes -45.7 ps, and the
routed stage's check stopped the flow at -40.5 ps of setup (hold +5.2 ps), before the ECO rounds.
The worst path ran from the unit's input ``gin_tvalid`` through 280 ps of logic into
``u_grid_in.taken_all``: the top's flops were reached at 467.5 ps on average at SS, against about
410 ps on the released top, with the partitions' clock pins at 249.5 ps against 210 to 228, and an
input's budget counts from the reference register's late arrival while the capturing flop takes
its early one, so the longer tree's derates fell on the path whole. A timing session on both
routed tops (the flow's own extraction, SS) compares the worst path from ``gin_tvalid``:

==============================  ==========================  ==========================
                                released top                ``top-route-16``
==============================  ==========================  ==========================
endpoint                        ``u_grid_in.gin_tready``    ``u_grid_in.taken_all``
reference register, late        423.4 ps                    493.1 ps
capturing flop, early           387.7 ps                    442.4 ps
data path from the pin          250.1 ps                    280.4 ps
slack                           +6.2 ps                     -40.5 ps
==============================  ==========================  ==========================

The reference and the capturing flop came 15 ps further apart, and the path from the pin 30 ps
longer: its logic was placed farther from the pin and ran through three repeaters of 22 to 60 ps.
Both are the top's own placement and tree, rebuilt on the new views; neither follows from the
partition's budgets.

``bank-budget-14`` then gave the scan inputs port buffers of their own (a scan flop's scan pin
counted as logic in the flow's port buffering). The four buffers moved the rest enough that the
partition missed again after routing, now on ``rsp_data``: -4.1 ps of setup and -5.9 ps of hold,
the window between 511 ps at SS and -29 ps at FF that ``bank-budget-11`` had missed too. The SRAM
loop met.

``bank-budget-15`` (scratch only) took ``bank-budget-14`` and added an ECO stage after routing,
on the parasitics of sign-off's extractor, as the top has: hold repaired with no margin beyond
the uncertainty, then setup, then hold again, the changed nets routed again, and a check on a new
extraction; the routing stage then failed only on router markers. On sign-off's extraction the
routed partition read +0.1 ps of setup and -9.4 ps of hold before the ECO, with 77 ``rsp_data``
bits short of hold. Every ``rsp_data`` bit kept a window, its setup slack at SS plus its hold
slack at FF, of 8.4 ps or more, and each of the 77 had at least 25.9 ps of setup, enough for a
buffer that gains 0.35 ps at FF for each ps it costs at SS. The ECO still ended at -29.5 ps of
setup and -6.3 ps of hold. On ``rsp_data[315]`` its hold buffer stood 17 um west of the output
inverter, in the full row of port registers at the north edge; the flop's output then took
85.6 ps and the buffer 59.9 ps, and the bit's setup fell from +42.1 to -29.5 ps to mend 6.2 ps of
hold. ``rsp_data[47]`` kept -6.3 ps. Where the other 15 buffers went was not read. A hold repair
of the response bus needs room beside its drivers, or delay that costs as much at FF as at SS,
such as wire.

``bank-budget-16`` to ``bank-budget-18`` (scratch, kept on the branch ``partition-budgets-wip``)
gave the ECO stage a hold repair of the response outputs by wire. Each ``rsp_*`` output short of
hold on sign-off's extraction got a least wire length, which detailed routing meets with turns,
and its net and the way back to its register were kept from the buffer repairs:

- ``bank-budget-16``: 5 um for each ps short. Of the 77 bits, the median gained 5.9 ps of hold
  for 12.2 ps of setup, and two stayed short; a hold buffer that the repair still put ahead of one
  lengthened net took ``rsp_data[318]`` to -26.9 ps. Check: -26.9 ps setup, -1.1 ps hold.
- ``bank-budget-17``: 7 um for each ps short, plus 7 um, and the whole way back to the register
  kept. Check: -0.4 ps of setup on ``rsp_data[255]``, whose routes' neighbours had changed, and
  +0.3 ps of hold.
- ``bank-budget-18``: the ECO's setup and hold repairs with 2 ps of setup in hand. The check on
  sign-off's extraction read +1.3 ps of setup and +0.3 ps of hold with no pin over a limit, and the
  partition went on to its GDS and views: 30,635 cells, 3.21% hold buffers, 15.1% SLVT.

The whole sign-off command then ran on ``bank-budget-18``'s layout in the scratch clone
(``bank-signoff-7``, ``signoff run signoff/pvb_bank.toml -j 14``, without ``--record``)::

    SIGNOFF FAIL pvb_bank (not signed off): 28 passed; failed: record
    FAIL  record       23 of 24 items passed
            fail wire_length_um: 3.0845e+05, recorded as 3.0088e+05 (within 6.02e+03)

Every check of the layout passed, among them slack (setup +1.6 ps at SS, hold +7.0 ps at FF),
electrical (the scan inputs now buffered), clocks, IR, DRC and LVS; 46.8 mW. The one failure is the
comparison with ``runs/signoff.csv``, which holds the released partition's figures: this is another
layout, and a run with ``--record``, as ``make signoff`` makes, writes its figures instead.

The top was then built on ``bank-budget-18``'s views in the same scratch clone, with its routing
stage left to fail only on router markers so that its ECO rounds could run (``top-route-17``). Its
repair after the tree read -78.4 ps, the routes -58.5 ps on the router's extraction, and the ECO
rounds and their check on sign-off's extraction -58.5 ps of setup and +2.5 ps of hold. The worst
path again ran from ``gin_tvalid``, into ``u_grid_in.taken_last``: that flop was reached at
365.9 ps early against the reference register's 447.2 ps late, about 41 ps ahead of it without
derate, where on the released top the capturing flop had come some 5 ps after it. The ECO rounds
cannot mend a clock that far off; the top's tree has to bring the unit's port registers to the
mean again on the new views (sign-off's clock check also holds them within 35.7 ps of it).
``top-route-18`` tried the partition's remedy on the top, its tree evened out by skew on the first
global routes: the one round took the skew of ``clk`` from 69.6 to 72.6 ps and setup from -71.5 to
-80.4 ps, and was undone, so the run was stopped and the change not kept. ``top-route-19`` asked
the top's tree builder to let the tree wait up to 25 ps for late inputs (its ``-latency_for_inputs``);
the tree came out byte for byte as before, the later stages with it, and the change was not kept.

``top-route-20`` held the top's tree to 30 ps of skew in place of 40 ps, the bound that had been
set from a port register seen 38.7 ps late in ``top-route-8``. The repair after the tree read
-19.4 ps, the global routes +8.6 ps of setup and +7.9 ps of hold, and the routed stage's check, on
the router's extraction, +7.7 ps and +7.2 ps, so the released routing stage would have passed it.
The ECO rounds and their check on sign-off's extraction read +12.2 ps of setup and +3.4 ps of hold
with no pin over a limit. The top's flops were reached at 383.4 ps early to 479.3 ps late at SS,
36.9 ps apart over their midpoints, the partitions' clock pins within 4.3 ps; 64,218 cells, 4.65%
hold buffers, 15.0% SLVT. This run and ``bank-budget-18`` were taken to the main line
(``a434c89``, ``abce095``, hooks in ``f4ddfa8``); the top's routing stage keeps its check on slack.

What this decided: the derived budgets cannot land without the top closed again on the new
partition's views. The partition closes against them with the ECO stage of ``bank-budget-18``,
and the top on its views closes once its tree is held to 30 ps (``top-route-20``); both are on the
main line from ``abce095``. Before that, the top on two partitions' views had missed by 40.5 and
58.5 ps, both times on its own input paths under a moved clock. The budgets, the flow changes and the hooks were taken back (``0a33521``,
``7bd65a8``), and landed again, with the changes below, once both levels closed (``f4ddfa8``,
``a434c89``, ``abce095``).

Sign-off of the main line's layouts
-----------------------------------

In the scratch checkout that built ``bank-budget-18`` and ``top-route-20``, whose layouts the main
line at ``abce095`` rebuilt byte for byte (both levels' ``final.def`` and ``final.v``, the top's
``7_4_eco.def``), the sign-off command and the own checks ran one at a time, not as a ``make
signoff``.

``top-signoff-6`` (``signoff run signoff/pvb.toml -j 14 --record``, 98 minutes)::

    SIGNOFF FAIL pvb (not signed off): 27 passed; failed: levels; open: ir
    FAIL  levels       0 of 1 items passed
            fail pvb_bank: build/signoff/pvb_bank_b18/report.json says FAIL
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.1627 % (at most 2) ... [open: tool: ...]
            fail drop/VSS: 2.2821 % (at most 2) ... [open: tool: ...]

Setup +14.0 ps at SS, hold +3.4 ps at FF, 397.8 mW; slack, electrical, clocks, DRC, LVS, routing,
equivalence, mutants and coverage passed. The levels check read the partition's verdict from
``bank-signoff-7``, which was run without ``--record`` and so failed on its comparison with the
released record; ``make signoff`` runs the partition with ``--record``.

The own checks (``make`` targets, in that checkout):

==================  =======================================================================
Check               Result
==================  =======================================================================
flat-timing         ``flat-timing-5``: setup +2.4 ps at SS (the SRAM loop in ``u_bank2``), hold
                    +3.4 ps at FF, no violator in any mode or corner
boundary-table      every group met, 14.9 ps of setup and 17.2 ps of hold at the least (both
                    ``rsp_data``); the new top's needed figures exceed the budgets on eleven
                    groups (partition budgets document)
idle-power          ``idle-power-4``: 7.636 mW against 90.228 mW, 8.46%
ir-levels           the top's own analysis 0.75% and 1.04%; with the partition's 0.29%, 1.04%
                    and 1.33%
slvt-final          15.1% and 15.0%
floorplan-final     passed
scan-final          4 and 40 chains, none failed
clock-record        ``clock-report-4``: every pin agrees with flat timing within 0.5 ps; skew
                    41.5 ps across the block and 32.6 ps at most within a partition at SS,
                    latest derated insertion 479.3 ps; hold buffers 4.65% of the top's cell
                    area and 3.21% of the partition's (the generated report itself is not
                    committed: runs/clock_report.rst stays release 1.0's)
gate-four-state     passed (3 runs, no control output unknown after the resets)
==================  =======================================================================

What was left then, a whole ``make signoff`` and ``make release`` at one commit of the main line,
was run from a clean checkout of ``9583713`` (``runs/pvb_release.rst``): it rebuilt both layouts
byte for byte as above, read the same figures (``bank-signoff-8``, ``top-signoff-7``,
``flat-timing-6``) and gave release 1.0. Still left: since the top that now stands over the
partition needs more than the budgets on eleven groups, another round of derivation and closure
if the budgets are to match the final top and not only the one they were derived from. Two ideas were not
needed and were not tried: moving the response bus's hold share into the top (in
``flat-timing-4`` the eight ``rsp_data`` pins with the least hold, 28.7 to 33.0 ps at FF, had
109.7 to 401.1 ps of setup at SS), and room left beside the response drivers for hold buffers.
