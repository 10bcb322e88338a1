Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is declared on the fifth run below. This record holds every release run of 1.1,
failed ones too.

First run, at 792501b
---------------------

A clone of the repository at ``792501b`` with an empty ``build/`` (a link to an empty folder) ran
``make signoff SIGNOFF_RUN_JOBS=14`` from 23:42 UTC. At 00:28, while the top's layout flow ran
(after the partition's sign-off step had passed), the checkout was moved to ``9d5f3e9``, which
changed only ``flow/flat/boundary_table.py``: the same layouts in a scratch checkout had shown
the table's consistency check stopping on a difference of rounding (``runs/pvb_budgets_1.1.rst``).
No layout step reads that file. The run went on from start to end without a stop.

``make signoff`` printed::

    pass signoff-bank (1741 s)
    FAIL signoff-top (8226 s)
    pass flat-timing (380 s)
    pass clock-record (16 s)
    pass boundary-table (204 s)
    pass idle-power (1845 s)
    pass ir-levels (973 s)
    pass slvt-final (8 s)
    pass floorplan-final (166 s)
    pass scan-final (740 s)
    pass gate-four-state (64 s)
    10 passed, 1 failed

It took 3 hours 59 minutes 25 seconds of wall time (from 23:42 to 03:42 UTC) and at most
15,034,276 kB of memory in one process. The top's sign-off step ran beside the scratch checks
of runs/pvb_budgets_1.1.rst for part of its time.

Both levels came out byte for byte as the scratch layouts of ``bank-budget-20`` and
``top-route-22`` (the partition's ``final.def`` and the top's ``final.def`` and ``final.v``).
``runs/signoff.csv`` and ``runs/clock_report.rst`` were rewritten by the run; they are committed
as it wrote them.

``bank-signoff-9`` (``signoff run signoff/pvb_bank.toml -j 14 --record``, 29 minutes with the
partition's rebuild, its budget timing run and, beside it, the scratch top's slack run)::

    SIGNOFF PASS pvb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +10.7 ps at SS, hold +7.2 ps at FF, skew 17.4 ps, port registers within 6.7 ps of the mean,
IR drop 0.33% (2.3 mV, an estimate), 46.9 mW, 24,661 cells synthesized and 30,002 placed,
utilization 65.9%.

``top-signoff-8`` (``signoff run signoff/pvb.toml -j 14 --record``, 137 minutes with the top's
rebuild)::

    SIGNOFF FAIL pvb (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna,
    rebuilt, faults, record

    FAIL  clocks       15 of 16 items passed, 5361 s
            fail port_skew/func/SS/clk: 0.045252 ns (at most 0.0357),
            u_grid_out.link_valid$_DFF_P_/CLK at 0.4668, mean 0.4215; 1 of 1614 port registers over

One port register of the grid output stream, ``u_grid_out.link_valid``, was clocked 45.3 ps after
the mean arrival at SS (34.0 ps at TT and 27.4 ps at FF, within the limit there), behind a leaf
buffer of the tree that drove it alone and took 51.3 ps on a 68 ps slew. The flow measured no port
register's skew, so nothing in it saw this. The IR row, no longer pending, passed: 2.29% at the
top (16.0 mV), against its 2.5%. Setup +11.5 ps at SS and hold +1.3 ps at FF, the partitions by
their views; 398.5 mW; 48,285 cells synthesized and 65,289 placed; lines 99.4% and branches
98.4%, mutants 96.7% killed and control mutants 100%; DRC on 564 of 2,820 windows with nothing
beyond the rules that stock blocks break.

The own checks of the same run:

==================  ========  =========================================================================
Step                Seconds   Result
==================  ========  =========================================================================
flat-timing         380       pass: setup +11.2 ps at SS, hold +1.4 ps at FF, every mode and corner;
                              boundary paths at least +46.4 ps and +26.9 ps (``flat-timing-8``)
clock-record        16        pass: every pin of flat timing's worst paths within 0.5 ps of the
                              report (``clock-report-6``, runs/clock_report.rst): skew 64.7 ps across
                              the block and 17.5 ps within a partition at SS, latest derated
                              insertion 496.6 ps, hold buffers 5.08% and 2.38%
boundary-table      204       pass: every group's needs within its budgets at SS, TT and FF in both
                              modes (the table of the partition budgets document)
idle-power          1845      pass: 7.733 mW idle against 91.362 mW full load, 8.46% (``idle-power-6``)
ir-levels           973       pass: partition 0.33% and 0.27%, top 2.17% and 2.29% by the command
                              (2.50% and 2.55% summed) and 0.81% and 0.95% by the own analysis
                              (1.14% and 1.22% summed)
slvt-final          8         pass: partition 17.4%, top 19.5%
floorplan-final     166       pass
scan-final          740       pass: 4 and 40 chains, 1,945 and 5,848 cycles, the chain lengths of
                              release 1.0
gate-four-state     64        pass: every control output known from 5.4 ns, resets released at 28.6 ns
==================  ========  =========================================================================


What this decided: the top's ECO stage now takes a port register that is more than 28 ps late at
the slow corner, behind a buffer that drives it alone, onto that buffer's input net, and its check
fails on any port register more than 35.7 ps from the mean at either corner of the flow
(``1ca874b``). The scratch check of that fix is below. ``make release`` was not run on these
layouts, since the top's verdict already fails its bars, and the views were not built.

top-route-23: the fix on the same layouts, in a scratch checkout
----------------------------------------------------------------

``make top-gds top-routed-picture`` at ``1ca874b``'s flow in the scratch checkout, whose layouts
were those of this run. The change to flow/top/clock_reports.tcl, an input of the tree and later
stages, rebuilt the top from its tree (18 minutes). The ECO stage's first round moved three port
registers onto their leaf buffers' input nets (``u_grid_out.link_valid`` at +45.2 ps at SS,
``link_last`` at +29.7 and ``arrived[11]`` at +29.4); six more of ``u_grid_out.arrived`` at +29.7
to +30.4 ps share a leaf buffer with others and were left as they were, and the second round moved
none. The ECO check read setup +9.8 ps at SS and hold +2.4 ps at FF, and 1,614 port registers, the
farthest at +31.0 ps from the mean at SS (``u_grid_out.arrived[8]``) and +18.5 ps at FF.

``signoff run signoff/pvb.toml --only slack,clocks -j 8 --out build/signoff/pvb_t23``
(``top-clocks-23``): slack passed, 36 of 36 items. In its timing sessions, against the reference
register's arrival, ``link_valid`` stands at +10.1 ps at SS, +7.3 at TT and +5.7 at FF, and the
``arrived`` registers at +31.0, +19.5 and +13.2 ps. The clock check failed on another item (4,515 s)::

    FAIL  clocks       14 of 16 items passed, 4515 s
            fail slew/func/TT: 75.011 ps (at most 60), u_grid_out.link_valid$_DFF_P_/CLK; 1 of 13818 pins over
            fail slew/shift/TT: 75.011 ps (at most 60), u_grid_out.link_valid$_DFF_P_/CLK; 1 of 13818 pins over

The port skew now passes, but the moved register hangs on a net whose BUFx6f driver already
carried 33.8 fF at a 68 ps slew at SS before the move, and its clock slew is now over the limit at
TT. What this decided: the fix of ``1ca874b`` is not enough as it stands. The next step is to
strengthen that driver, or to keep the leaf buffer and strengthen the one above it, so that the
register moves earlier with its slew in hand, and to have the ECO check read the clock slew at the
moved pins; neither has been written or run yet.

Second run, at 93ae3bf
----------------------

A clone at ``93ae3bf``, with the AHB-Lite reset mend of ``6dc4891`` in its RTL and the widened
driver of the port-register move in its flow, ran ``make signoff SIGNOFF_RUN_JOBS=14`` with an
empty ``build/`` from 12:11 UTC. At 12:33, after the partition's step had passed and while the
top's layout flow ran, the checkout was moved to ``1f29066``, which changed only documents, a
run record and the testbench; no layout step reads them. ``make signoff`` printed::

    pass signoff-bank (1125 s)
    FAIL signoff-top (830 s)
    ...
    1 passed, 10 failed

Every step after the top's failed for want of its layout. ``bank-signoff-10`` passed with the
figures of ``bank-signoff-9``, on the same partition (``final.def`` f491a2e6...). The top's
flow stopped at its ECO check::

    eco check: 1614 port registers at SS, the farthest u_grid_out.last_sent$_SDFF_PP0_/CLK at -28.3 ps from the mean
    eco check: 13881 clock pins at TT, the highest slew 76.0 ps at gen_bank_gate[0].u_gate.u_cell/CLK
    eco check: setup -0.2 ps, hold 1.9 ps, electrical violators none
    Error: eco_check.tcl, 79 ECO timing missed on extracted wires

The worst path ran from ``ft_tready`` (285 ps of input delay after the mean clock arrival of
450.6 ps at SS) through four BUFx12f to the enable of ``u_feat_out.u_output_gate``, a clock gate
whose clock arrives at 301.3 ps. The first ECO round had mended it from -1.4 ps to +0.2 ps, the
routes of that round left it at -0.2 ps, and the second round stopped with the note that further
steps gained less than they cost. No port register was over 28 ps late, so the ECO moved none,
and the widened driver was not exercised on this layout.

What this decided (``0cda711``): the top's setup repair aims at 2 ps and may spend 10 of area per
period, as the partition's flow does. On a copy of this routed top the first round then reached
+1.3 ps, the routes left +0.8 ps, and the check read setup +0.8 ps at SS and hold +1.9 ps at FF.
The clock slew check now takes the register clock pins alone (13,820 on this layout, the 13,818
of ``top-clocks-23`` and the two new registers of the mend), as sign-off counts them; the clock
gate above read 76.0 ps and is not one of them. The highest register clock slew at TT is
24.3 ps.

Third run, at 0cda711, stopped
------------------------------

A clean clone of ``0cda711`` began ``make signoff SIGNOFF_RUN_JOBS=14`` at 12:54 UTC. Its
partition step passed (1084 s). While its top was being laid out, a scratch checkout timed the
ECO'd top of the same flow with ``signoff run signoff/pvb.toml --only slack,electrical -j 4``
(``top-slack-24``)::

    FAIL  slack        35 of 36 items passed, 1184 s
            fail setup/func/SS: -0.00259 ns (at least 0), ft_tready to u_feat_out.u_output_gate.u_cell/ENA

The flow's check had read +0.8 ps on the same path. Sign-off counts the port delay from the
register nearest the mean arrival of its own session at each corner (here
``u_grid_out.link_data[216]``, 453.9 ps at SS); the flow's constraints, read with two corners and
before the extraction, took a register at 450.6 ps. The run was stopped at 13:21 during the top's
routing, since its top could not pass. A setup repair at 6 ps with area 30 per period, tried on
the scratch copy, ended its first round at -1.2 ps and left router markers in its second.

What this decided (``c6b38bd``): the ECO copies the enable's OAI21 and the inverter in front of it
beside the clock gate, with the inverter fed from the buffer of the ``ft_tready`` chain nearest
the gate (30 um away, where the path had run 300 um west and 107 um back). The ECO check then read
setup +7.9 ps at SS and hold +1.9 ps at FF on the scratch copy. The second round's routes left three
markers on the wide M7 wire of one partition crossing, and the ECO now routes nets that keep
markers once more, twice at most; one pass cleared them.

The ECO check's new clock slew listing was seen to fail on a bad input: on a copy of the routed
top with one leaf clock buffer of 28 registers swapped to HB1xp67, it read 240.0 ps at TT and
listed the 28 register clock pins over 60 ps (the check also failed on that copy's timing, setup
-9.7 ps and hold -156.0 ps, which it reports first).

Fourth run, at c6b38bd
----------------------

A clean clone of ``c6b38bd`` ran ``make signoff SIGNOFF_RUN_JOBS=14`` from 13:44 UTC. The
partition passed again (960 s, the figures of ``bank-signoff-9``). The top's flow copied the
enable of ``u_feat_out.u_output_gate`` beside the gate, as on the scratch copy, and came out byte
for byte as that copy (``final.def`` 7e4f1c67..., ``final.v`` 8f0ba63c...). Its sign-off step
(``top-signoff-9``, 3987 s with the top's rebuild) ended::

    SIGNOFF FAIL pvb (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, parasitics

    ERROR power        0 of 1 items passed, 1512 s
            error run: yosys exited with 1: .../layout/final.v:209024: ERROR: Cannot add cell
            `\enable_copy_7_3_0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 1533 s
            fail SS: 2 of 73403 loaded nets have no or partial parasitics (unrouted or open?):
            enable_copy_7_3_0, enable_copy_7_3_0_A2

The ECO had given each copied gate and its output net one name, and every check that reads the
final netlist refused it. The checks that read the layout and timing passed: slack 36 of 36
(setup +4.8 ps at SS, hold +2.0 ps at FF), clocks 16 of 16 (skew 45.3 ps, port registers within
28.2 ps of the mean, the highest register clock slew 24.3 ps), electrical, DRC, routing, LVS,
grid and macros; so did design, bench, coverage (lines 99.4%, branches 98.4%) and mutants
(96.7%, control 100%). The run was stopped after this step. What this decided (``b1462c3``): the
copied enable's nets take the suffix ``_net``.

Fifth run, at b1462c3: the release run
--------------------------------------

A clone of the repository at ``b1462c3`` with an empty ``build/`` (a link to an empty folder) ran
``make signoff SIGNOFF_RUN_JOBS=14`` from start to end without a stop, from 15:11 to 16:50 UTC
(1 hour 39 minutes 21 seconds, at most 16,776,588 kB in one process). The two commands of ``make
release`` ran in the same checkout at ``-j 12``: the partition's from 15:25 to 15:34, after its
step had passed and while the top was laid out, and the top's from 16:24 to 17:15, after its step
had passed and while the own checks ran. No two sign-off runs overlapped. ``make signoff``
printed::

    pass signoff-bank (832 s)
    pass signoff-top (3507 s)
    pass flat-timing (165 s)
    pass clock-record (8 s)
    pass boundary-table (76 s)
    pass idle-power (620 s)
    pass ir-levels (378 s)
    pass slvt-final (4 s)
    pass floorplan-final (66 s)
    FAIL scan-final (287 s)
    pass gate-four-state (18 s)
    10 passed, 1 failed

Both levels came out byte for byte as the scratch layouts read before it (the partition's
``final.def`` f491a2e6..., as in ``bank-signoff-9``; the top's ``final.def`` 4dd75bb9... and
``final.v`` 51fecb02...). ``runs/signoff.csv``, ``runs/clock_report.rst`` and the routed picture
of the top were rewritten by the run and are committed as it wrote them.

``bank-signoff-11``::

    SIGNOFF PASS pvb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of ``bank-signoff-9``: setup +10.7 ps at SS, hold +7.2 ps at FF, skew 17.4 ps, port
registers within 6.7 ps of the mean, IR drop 0.33% and 0.27%, 46.9 mW, 24,661 cells synthesized
and 30,002 placed.

``top-signoff-10`` (58 minutes with the top's rebuild)::

    SIGNOFF PASS pvb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk: 0.028194 ns (at most 0.0357), u_grid_out.last_sent$_SDFF_PP0_/CLK
            slew/func/TT: 24.316 ps (at most 60); 0 of 13820 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD: 2.1641 % (at most 2.5); drop/VSS: 2.2833 % (at most 2.5)

Setup +4.8 ps at SS (the enable of ``u_feat_out``'s output gate, copied beside it by the ECO) and
hold +2.0 ps at FF, the partitions by their views; skew 45.3 ps; 398.2 mW; 48,658 cells
synthesized and 67,971 placed; lines 99.4% and branches 98.4%, mutants 96.7% killed and control
mutants 100%; DRC on 564 of 2,820 windows with nothing beyond the rules that stock blocks break.

Release bars::

    bank-release-4:  SIGNOFF PASS pvb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    top-release-3:   SIGNOFF PASS pvb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed (24 of 24 and 25 of 25 items): every figure within 2% of the run's
record.

The own checks of the same run:

==================  ========  =========================================================================
Step                Seconds   Result
==================  ========  =========================================================================
flat-timing         165       pass: setup +4.6 ps at SS (``gout_tready`` to ``u_grid_out.count[1]``),
                              hold +1.9 ps at FF, every mode and corner; boundary paths at least
                              +55.3 ps and +31.6 ps (``flat-timing-9``)
clock-record        8         pass: every pin of flat timing's worst paths within 0.5 ps of the
                              report (``clock-report-7``): skew 45.1 ps across the block and 17.4 ps
                              within a partition at SS, latest derated insertion 471.9 ps, hold
                              buffers 5.89% and 2.38%
boundary-table      76        pass: every group's needs within its budgets at SS, TT and FF in both
                              modes; the least in hand 13.2 ps for the top and 10.2 ps for the
                              partition alone
idle-power          620       pass: 7.705 mW idle against 90.892 mW full load, 8.48% (``idle-power-7``)
ir-levels           378       pass: the command's figures summed 2.50% and 2.55%; the own analysis of
                              the top 0.88% and 0.99%, summed 1.21% and 1.26%
slvt-final          4         pass: partition 17.4%, top 17.3%
floorplan-final     66        pass
scan-final          287       FAIL: the partition's 4 chains shifted (1,945 cycles); the top's
                              simulation failed to build
gate-four-state     18        pass
==================  ========  =========================================================================

The top's scan build failed at the link::

    /usr/bin/ld: Vscan_top_tb__ALL.a(Vpvb_bank___024root__17.o): in function `Vpvb_bank___024root___eval_nba(Vpvb_bank___024root*)':
    Vpvb_bank___024root__17.cpp:(.text+0x6e5): undefined reference to `Vpvb_bank___024root___nba_sequent__TOP__13(Vpvb_bank___024root*)'
    SCAN FAIL: build failed, see build/scan/top/build.log

The step builds the partition's netlist as a hierarchical block of the top's simulation. The same
build, on the same netlists in the scratch checkout, passed at 17:00 (5,845 cycles, no chain
failed), and ``make scan-final`` run again in the release checkout after the release bars gave
the same (``SCAN PASS: bank``, 1,945 cycles; ``SCAN PASS: top``, 5,845 cycles of 10 ns, 0 of 40 chains failed). The cause, found after the release: the simulator's makefile verilated the
partition twice at once into one folder, and the rerun's build log also shows two verilations of
it. From ``766f0f7`` the step verilates it once (scan shift record, Build of the top).

What this decided: release 1.1 is declared on this run, with the scan build's failure listed in
the release notes. The views were built after the run (below).

``make views views-check`` in the same checkout, after the release bars and the second scan step,
built every view of both levels and found no port of a Liberty view outside its tolerance at any
corner::

    pvb_bank SS: largest port difference -0.65 ps (rsp_data[10] output max), nearest port at 19% of its tolerance; 0 misses
    pvb SS: largest port difference -1.29 ps (ahb_hrdata[11] output max), nearest port at 29% of its tolerance; 0 misses
    pvb FF: largest port difference -0.98 ps (ahb_hrdata[1] output max), nearest port at 38% of its tolerance; 0 misses

``python3 flow/views/latency.py build/views/pvb`` gave the clock latency table of the integration
notes (``clk`` 383.8 to 440.6 ps at SS, ``hclk`` 246.9 to 261.2 ps).

Sixth run, at e1b403a: make signoff after the release
-----------------------------------------------------

A clone of the repository at ``e1b403a`` (release 1.1's flow, with the floorplan check's trace
through ``CKINV`` cells and the scan step that verilates the partition once) with an empty
``build/`` ran ``make signoff SIGNOFF_RUN_JOBS=8`` from 17:54 to 19:30 UTC (1 hour 35 minutes 48
seconds, at most 16,196,160 kB in one process). A clean ``bash .ci/run`` ran beside it for its
first 18 minutes. ``make signoff`` printed::

    pass signoff-bank (772 s)
    pass signoff-top (3471 s)
    pass flat-timing (164 s)
    pass clock-record (9 s)
    pass boundary-table (69 s)
    pass idle-power (599 s)
    pass ir-levels (329 s)
    pass slvt-final (3 s)
    pass floorplan-final (48 s)
    pass scan-final (269 s)
    pass gate-four-state (14 s)
    11 passed, 0 failed

Both levels came out byte for byte as release 1.1's (the partition's ``final.def`` f491a2e6...,
the top's ``final.def`` 4dd75bb9... and ``final.v`` 51fecb02...), and the run left every committed
file as it was. ``bank-signoff-12`` and ``top-signoff-11`` read as ``bank-signoff-11`` and
``top-signoff-10``::

    SIGNOFF PASS pvb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pvb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks gave the figures of the fifth run (idle power 8.48%, drop summed 2.50% and 2.55%,
SLVT 17.4% and 17.3%). ``make scan-final`` shifted the partition's 4 chains and the top's 40
(5,845 cycles of 10 ns, no chain failed). The release bars were not run again.
