Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit ``ab2694c``, declared on the run at ``9583713`` below. The runs after it in
this record, at ``c07b7b8`` and before, gave the figures of an earlier declaration at ``fbe0dae``,
whose partition was closed against the specification's first port budgets; that declaration is
withdrawn, and its records are kept as they were written.

Run at 9583713
--------------

A clone of the repository at ``9583713`` with an empty ``build/`` (a link to an empty folder) ran
``make signoff SIGNOFF_RUN_JOBS=14`` from start to end without a stop, from 14:33 to 17:34 UTC,
then ``make release`` in the same checkout and, beside it, ``make views views-check``.

``make signoff`` printed::

    pass signoff-bank (1170 s)
    pass signoff-top (6503 s)
    pass flat-timing (327 s)
    pass clock-record (10 s)
    pass boundary-table (89 s)
    pass idle-power (1306 s)
    pass ir-levels (746 s)
    pass slvt-final (6 s)
    pass floorplan-final (110 s)
    pass scan-final (542 s)
    pass gate-four-state (39 s)
    11 passed, 0 failed

It took 3 hours 0 minutes 49 seconds of wall time and at most 19,550,876 kB of memory in one
process.

Both levels came out byte for byte as the layouts on which the closure runs were read in a
scratch checkout (``bank-budget-18``, ``top-route-20``): the partition's ``final.def``,
``final.v`` and its three timing views, and the top's ``final.def`` and ``final.v``. The
committed pictures came out unchanged. ``runs/signoff.csv`` and ``runs/clock_report.rst`` were
rewritten by the run and are committed as it wrote them.

``bank-signoff-8`` (``signoff run signoff/pvb_bank.toml -j 14 --record``, 19.5 minutes with the
partition's rebuild)::

    SIGNOFF PASS pvb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +1.6 ps at SS, hold +7.0 ps at FF, skew 32.5 ps, IR drop 0.29% on each rail (an estimate),
46.8 mW, 24,554 cells synthesized and 30,635 placed; the figures of ``bank-signoff-7``.

``top-signoff-7`` (``signoff run signoff/pvb.toml -j 14 --record``, 108 minutes with the top's
rebuild)::

    SIGNOFF OPEN pvb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, faults, record

    OPEN  ir           0 of 2 items passed, 4886 s
            fail drop/VDD: 2.1627 % (at most 2), 15.1 mV at u_bank5 (222.492, 355.59) [open: tool: ...]
            fail drop/VSS: 2.2821 % (at most 2), 16 mV at u_bank4 (76.188, 355.586) [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s

The IR row was tried again with this run and reads as in ``top-signoff-6``. Setup +14.0 ps at SS
and hold +3.4 ps at FF (the partitions by their views), skew 36.9 ps, port registers within
17.3 ps of the mean arrival (at most 35.7 ps), 397.8 mW, 47,738 cells synthesized and 64,218
placed, lines 99.4% and branches 98.4%, mutants 96.7% killed (the survivor the count-2 average
bit) and control mutants 100%; DRC on 564 of 2,820 windows
with nothing beyond the rules that stock blocks break. The check of the levels passed on the
partition's verdict above.

The own checks of the same run:

==================  ========  =========================================================================
Step                Seconds   Result
==================  ========  =========================================================================
flat-timing         327       pass: setup +2.4 ps at SS, hold +3.4 ps at FF, every mode and corner
                              (``flat-timing-6``, the same file as ``flat-timing-5``)
clock-record        10        pass: every pin of flat timing's worst paths within 0.5 ps of the
                              report (``clock-report-5``, runs/clock_report.rst): skew 41.5 ps
                              across the block and 32.6 ps within a partition at SS, latest
                              derated insertion 479.3 ps, hold buffers 4.65% and 3.21%
boundary-table      89        pass; the table equals that of the partition budgets document
idle-power          1306      pass: 7.636 mW idle against 90.228 mW full load, 8.46%
                              (``idle-power-5``)
ir-levels           746       pass: own analysis 0.75% VDD, 1.04% VSS; with the partition 1.04%,
                              1.33%
slvt-final          6         pass: 15.1% and 15.0% of cells
floorplan-final     110       pass
scan-final          542       pass: no chain failed, 4 in the partition (1,945 cycles of 10 ns)
                              and 40 in the top (5,848 cycles)
gate-four-state     39        pass: 3 runs, every control output known from 5.365 ns
==================  ========  =========================================================================

Idle power (``idle-power-5``) comes from a gate-level run of the workload on both final netlists
without cell delays, with the activity of each window read at TT and the SRAMs left out. The
full-rate window runs from 436.6 to 3,197.6 ns (3,867 cycles of ``clk``) and draws 90.228 mW of
standard-cell power, 18.181 mW of it in the clock network. The idle window, between the phases,
runs from 3,227.5 to 4,726.3 ns (2,099 cycles), with every partition clock stopped, and draws
7.636 mW, 8.46% of full load against the limit of 15%.

``make views views-check`` in the same checkout, beside the partition's release run, built every
view of both levels in 2 minutes 24 seconds and found no port of a Liberty view outside its
tolerance (1% of the path inside the level, or 0.5 ps) at any corner. The views equal, byte for
byte, those built earlier from the same layouts in the development checkout. Largest differences,
and the share of the tolerance used by the port nearest it:

=========  ======  =============================  ==========================================
level      corner  largest difference             nearest its tolerance
=========  ======  =============================  ==========================================
pvb_bank   SS      +0.69 ps ``scan_out[3]``       18% (``scan_out[3]``)
pvb_bank   TT      -0.39 ps ``scan_out[1]``       13% (``rsp_data[177]``)
pvb_bank   FF      -0.29 ps ``scan_out[0]``       12% (``rsp_data[219]``)
pvb        SS      -1.18 ps ``ahb_hrdata[2]``     37% (``ahb_hwdata[5]``)
pvb        TT      -1.07 ps ``ft_tdata[85]``      39% (``ahb_hwdata[5]``)
pvb        FF      -0.85 ps ``ahb_hresp``         48% (``ahb_hwdata[5]``)
=========  ======  =============================  ==========================================

Release bars
~~~~~~~~~~~~

``make release`` followed in the same checkout, from 17:34 to 19:09 UTC (1 hour 35 minutes), and
exited 2, since the top's run failed.

``bank-release-3`` (``signoff run signoff/pvb_bank.toml -j 14 --release``, 21 minutes)::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pvb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``top-release-2`` (``signoff run signoff/pvb.toml -j 14 --release``, 74 minutes)::

    FAIL  ir           0 of 2 items passed, 2630 s
            fail drop/VDD: 2.1627 % (at most 2), 15.1 mV at u_bank5 (222.492, 355.59) [open: tool: ...]
            fail drop/VSS: 2.2821 % (at most 2), 16 mV at u_bank4 (76.188, 355.586) [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL pvb (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna,
    rebuilt, faults

The release bars allow nothing open, so the IR row, a ``tool:`` row in ``signoff/pending``, fails
the top's release run; it is the only check that failed, and every figure agreed with the record
of ``top-signoff-7``. Release 1.0 is therefore declared with the top's release bars failed on
that row alone, as the release notes say.


Run at c07b7b8, of the withdrawn declaration
--------------------------------------------

A clone of the repository at ``c07b7b8`` with an empty ``build/`` (a link to an empty folder)
ran ``make signoff SIGNOFF_RUN_JOBS=14`` from start to end without a stop, from 03:46 to
06:22 UTC, and then ``make release`` in the same checkout. Every file that the flow reads is
as at ``f9e62c3``; the commits since changed documents, pictures and records only.

``make signoff`` printed::

    pass signoff-bank (1135 s)
    pass signoff-top (5625 s)
    pass flat-timing (281 s)
    pass clock-record (8 s)
    pass boundary-table (77 s)
    pass idle-power (1109 s)
    pass ir-levels (551 s)
    pass slvt-final (5 s)
    pass floorplan-final (88 s)
    pass scan-final (429 s)
    pass gate-four-state (33 s)
    11 passed, 0 failed

It took 2 hours 35 minutes 41 seconds of wall time and at most 16.4 GB of memory in one process.

Both levels came out byte for byte as in the earlier run below: the partition's ``final.def``
and ``final.v``, the top's ``7_4_eco.def``, and both levels' sign-off parasitics but for the date
line. ``runs/signoff.csv`` was rewritten with the same figures, and the clock record differs only
in the SHA-256 of the parasitics files, whose date line changed.

``bank-signoff-5`` (``signoff run signoff/pvb_bank.toml -j 14 --record``, 19 minutes with the
partition's rebuild)::

    SIGNOFF PASS pvb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +4.7 ps at SS, hold +9.0 ps at FF, power 46.8 mW, 30,064 cells, IR drop 0.33%; the figures
are those of ``bank-signoff-4``.

``top-signoff-5`` (``signoff run signoff/pvb.toml -j 14 --record``, 94 minutes with the top's
rebuild)::

    SIGNOFF OPEN pvb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, faults, record

    OPEN  ir           0 of 2 items passed, 4139 s
            fail drop/VDD: 2.1623 % (at most 2), 15.1 mV at u_bank5 (222.492, 355.59) [open: tool: ...]
            fail drop/VSS: 2.2804 % (at most 2), 16 mV at u_bank4 (76.188, 355.586) [open: tool: ...]

The IR row was tried again with this run and reads as before. Every other figure is that of
``top-signoff-4``: setup +6.9 ps at SS, hold +2.6 ps at FF, 397.8 mW, 66,291 placed cells; DRC
on 564 of 2,820 windows with nothing beyond the rules that stock blocks break.

The own checks of the same run, each reproducing the figures of the earlier run:

==================  ========  =========================================================================
Step                Seconds   Result
==================  ========  =========================================================================
flat-timing         281       pass: setup +4.6 ps at SS, hold +2.6 ps at FF, every mode and corner
                              (``flat-timing-4``)
clock-record        8         pass: every pin of flat timing's worst paths within 0.5 ps of the
                              report (``clock-report-3``, runs/clock_report.rst, regenerated)
boundary-table      77        pass; the table equals that of the partition budgets document
idle-power          1109      pass: 7.582 mW idle against 90.210 mW full load, 8.41% (``idle-power-3``)
ir-levels           551       pass: own analysis 0.93% VDD, 1.04% VSS; with the partition 1.22%,
                              1.37%
slvt-final          5         pass: 14.0% and 23.7% of cells
floorplan-final     88        pass
scan-final          429       pass: no chain failed, 4 in the partition (1,945 cycles of 10 ns)
                              and 40 in the top (5,845 cycles)
gate-four-state     33        pass: 3 runs, every control output known from 5.365 ns
==================  ========  =========================================================================

``make views views-check`` in the same checkout, alongside the partition's release run, built
every view of both levels in 1 minute 46 seconds and found no port of a Liberty view outside its
tolerance (1% of the path inside the level, or 0.5 ps) at any corner. Largest differences, and
the share of the tolerance used by the port nearest it:

=========  ======  =============================  ==========================================
level      corner  largest difference             nearest its tolerance
=========  ======  =============================  ==========================================
pvb_bank   SS      -0.75 ps ``rsp_data[266]``     21% (``rsp_data[266]``)
pvb_bank   TT      -0.39 ps ``scan_out[1]``       13% (``rsp_data[285]``)
pvb_bank   FF      -0.32 ps ``scan_out[2]``       14% (``rsp_data[159]``)
pvb        SS      -1.02 ps ``ahb_hrdata[14]``    35% (``ahb_hwdata[5]``)
pvb        TT      -1.08 ps ``ahb_hrdata[3]``     42% (``ahb_hwdata[5]``)
pvb        FF      -0.90 ps ``ahb_hrdata[1]``     37% (``ahb_hwdata[5]``)
=========  ======  =============================  ==========================================

Release bars
~~~~~~~~~~~~

``make release`` followed in the same checkout, from 06:22 to 07:49 UTC (1 hour 26 minutes), and
exited 2, since the top's run failed:

``bank-release-2`` (``signoff run signoff/pvb_bank.toml -j 14 --release``)::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pvb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``top-release-1`` (``signoff run signoff/pvb.toml -j 14 --release``), the top's first release run
to finish::

    FAIL  ir           0 of 2 items passed, 3874 s
            fail drop/VDD: 2.1623 % (at most 2), 15.1 mV at u_bank5 (222.492, 355.59) [open: tool: ...]
            fail drop/VSS: 2.2804 % (at most 2), 16 mV at u_bank4 (76.188, 355.586) [open: tool: ...]
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL pvb (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna,
    rebuilt, faults

The release bars allow nothing open, so the IR row, a ``tool:`` row in ``signoff/pending``, fails
the top's release run; it is the only check that failed, and every figure agreed with the record
of ``top-signoff-5``. Release 1.0 is therefore declared with the top's release bars failed on
that row alone, as the release notes say.

Rebuild after the partition budget rebuilds were taken back
-----------------------------------------------------------

The partition's constraints and flow were changed after the release for the rebuilds against the
derived budgets and then returned (record ``runs/pvb_bank_budgets.rst``). ``make bank`` and then
``make top-gds top-routed-picture`` in the development checkout at ``2782bed``, on its build
folder, rebuilt both levels byte for byte as in the run at ``c07b7b8`` above: the partition's
``final.def`` and ``final.v``, and the top's ``7_4_eco.def``, ``final.def`` and ``final.v``, with
every committed picture unchanged. No sign-off run was made on them.

The IR row tried again
----------------------

``signoff run signoff/pvb.toml -j 8 --only ir --out build/signoff/pvb_ir_retry`` (signoff 1.6d) on
the release layouts of the run at ``c07b7b8``, in its checkout (``top-ir-2``, 1,776 s)::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.1623 % (at most 2), 15.1 mV at u_bank5 (222.492, 355.59) [open: tool: ...]
            fail drop/VSS: 2.2804 % (at most 2), 16 mV at u_bank4 (76.188, 355.586) [open: tool: ...]

The figures are those of ``top-signoff-5``; the row stays a ``tool:`` row, with the own analysis
standing in.

Earlier run at 090c0ef and f9e62c3
----------------------------------

This run gave the figures that the first declaration of release 1.0, at ``a875c89``, named. A
clone of the repository at ``090c0ef`` with an empty ``build/`` (a link to an empty folder)
ran ``make signoff SIGNOFF_RUN_JOBS=14``. It rebuilt the partition and the top to GDS; the
partition came out byte for byte as the layout of ``bank-signoff-3`` (``final.def`` and
``final.v``), and the top's routed and ECO stages as those of ``top-route-15``.

``bank-signoff-4`` (``signoff run signoff/pvb_bank.toml -j 14 --record``)::

    SIGNOFF PASS pvb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +4.7 ps at SS, hold +9.0 ps at FF, skew 19.9 ps, insertion 204 ps, IR drop 0.33%, power
46.8 mW, 30,064 cells; coverage 100% of lines and branches; mutants 29 of 30 and 20 of 20, the
survivor the front gate's reset forcing (test plan, Mutants); DRC on 56 of 280 windows.

``top-signoff-3``, the top's whole run on the layout of ``eco-8``, read electrical as failed::

    FAIL  electrical   11 of 13 items passed, 1877 s
            fail slew/func/SS: 23 pins over; worst max_length14015/A 0.3321 ns (at most 0.32)

The pins were scan enable pins and the buffers of the scan enable tree, which the ECO rounds and
their check had read under the constraints' case analysis (``pvb_closure.rst``, ``eco-9``). The
run was stopped there, together with ``make signoff``. Commit ``f9e62c3`` changed the ECO stage
and its check alone; the same checkout was pulled to it and ran the rest of ``make signoff``
(``SIGNOFF_STEPS`` from ``signoff-top`` on). The partition's step was not repeated, since none of
its inputs changed. The top's ECO rounds then gave the layout of ``eco-9`` again, byte for byte.

``top-signoff-4`` (``signoff run signoff/pvb.toml -j 14 --record``), about 80 minutes::

    SIGNOFF OPEN pvb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, faults, record

    OPEN  ir           0 of 2 items passed, 4273 s
            fail drop/VDD: 2.1623 % (at most 2), 15.1 mV at u_bank5 (222.492, 355.59) [open: tool: ...]
            fail drop/VSS: 2.2804 % (at most 2), 16 mV at u_bank4 (76.188, 355.586) [open: tool: ...]

Setup +6.9 ps at SS, hold +2.6 ps at FF (the partitions by their views); skew 58.2 ps; port
registers within 30.9 ps of the mean arrival (at most 35.7 ps); power 397.8 mW; 66,291 placed
cells; lines 99.4% and branches 98.4%; mutants 29 of 30 and 20 of 20, the survivor the count-2
average bit (test plan, Mutants); DRC on 564 of 2,820 windows, with nothing beyond the rules that
stock blocks break.

The own checks of the same run:

==================  ========  =========================================================================
Step                Seconds   Result
==================  ========  =========================================================================
flat-timing         297       pass: setup +4.6 ps at SS, hold +2.6 ps at FF, every mode and corner
                              (``flat-timing-3``)
clock-record        8         pass: block skew 58.1, 50.5, 50.4 ps (SS, TT, FF); 20.0 ps within each
                              partition; latest derated insertion 468.1 ps; hold buffers 3.86% top,
                              2.79% partition; every pin of flat timing's worst paths within 0.5 ps of
                              the report (``clock-report-2``, runs/clock_report.rst)
boundary-table      87        pass (the table of the partition budgets document)
idle-power          1290      pass: 7.582 mW idle against 90.210 mW full load, 8.41% (``idle-power-2``)
ir-levels           685       pass: own analysis 0.93% VDD, 1.04% VSS; with the partition 1.22%,
                              1.37%; the command's 2.16% and 2.28% printed beside
slvt-final          5         pass: 14.0% and 23.7% of cells
floorplan-final     99        pass
scan-final          485       pass: 5,845 cycles of 10 ns, no chain failed
gate-four-state     35        pass
==================  ========  =========================================================================

``make signoff`` ended ``10 passed, 0 failed`` for the steps from ``signoff-top`` on.

``make views views-check`` then built every view of both levels from these layouts and their
sign-off runs and found no port of a Liberty view outside its tolerance at any corner. An earlier
version of this record gave the largest difference as 0.90 ps, which is the largest at FF only;
over all corners it is 1.08 ps (``ahb_hrdata[3]`` at TT), and the port nearest its tolerance
(1% of the path or 0.5 ps) used 42% of it (``ahb_hwdata[5]`` at TT), as in the run at ``c07b7b8``
above.

Release bars of the earlier run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pvb_bank.toml -j 10 --release`` on the same checkout (``bank-release-1``)::

    SIGNOFF PASS pvb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures agree with those that ``bank-signoff-4`` recorded. An earlier start of it overlapped
the top's whole run and was stopped. The top's release run was started after ``top-signoff-4``
and stopped unfinished after 13 checks had passed, since it could not end before these files had
to land; the release bars allow nothing open, so it would fail on the IR row.
