Landing checks: time
====================

``make ci`` runs its fifteen steps in two lanes under ``make -j 2``. The layout lane builds the
partition and then the top, and goes on with the checks that read their layouts. The function
lane runs the testbench, the LANES 8 build and sign-off's function checks at both levels, and
then the top's early run and the partition's scan shift, which wait for the layouts they read.
Every step that calls make on the layouts is in the layout lane, because two makes at once would
rewrite the same input hashes. A failed step stops neither lane, and the summary lists every step
with its verdict, wall and CPU time and peak memory.

The layout lane is pinned at 4 threads and the function lane at 3, seven in all. The partition's
stage scripts set 8 threads of their own, so the first four to six minutes exceed that figure,
and so do the testbench builds, which ``tb/run.sh`` runs at 4 in the function lane. The landing
checks are held under 60 minutes, with 30 as the aim.

Run at 4f72ee3
--------------

``bash .ci/run`` on a clean clone of commit 4f72ee3, with an empty build folder (a plain folder
inside the clone) and an empty HOME, as root, ended with ``15 passed, 0 failed in 1583 s`` after
26 minutes 28 seconds, apt included. It used 104 CPU minutes, 3.9 cores on average. Other work on
the machine, mostly place-and-route runs, took about 4 cores on average and up to 10 in
30-second samples.

==================  ========  =======  =======  ========  ===========  =========
Step                Lane      Threads  Start s  Seconds   CPU seconds  Peak GB
==================  ========  =======  =======  ========  ===========  =========
ci-flow-bank        layout    8        0        260       821          1.5
ci-flow-top         layout    4        260      359       1077         2.8
ci-scan-top         layout    4, 1     619      531       530          1.8
equiv-bank          layout    4        1150     19        35           0.4
ci-equiv-top        layout    4        1169     30        51           0.5
ci-floorplan-top    layout    1        1199     6         5            0.3
ci-slvt             layout    1        1205     2         1            0.2
ci-early-bank       layout    4        1207     94        232          0.6
ci-floorplan-bank   layout    1        1301     4         4            0.2
ci-bench            function  4, 1     0        111       110          0.3
bench-lanes8        function  4, 1     111      107       107          0.3
ci-function-top     function  3        218      624       1889         1.8
ci-function-bank    function  3        842      310       704          0.9
ci-early-top        function  3        1152     363       606          0.9
ci-scan-bank        function  3, 1     1515     67        78           0.8
==================  ========  =======  =======  ========  ===========  =========

Two figures ("4, 1") give the build and then the simulation. The layout lane ended at 1305 s
and the function lane at 1582 s. The top's scan build alone took 512 s on about one core::

    trace: 14.966 s
    build: 512.36 s
    shift: 2.2433 s

A first run of the two lanes, at commit a2eef6f, passed all 15 steps in 32 minutes 25 seconds.
Its function lane ended at 1301 s and its layout lane at 1940 s, with the top's early run and
both of the partition's layout checks still in the layout lane. Commit 4f72ee3 moved the top's
early run and the partition's scan shift to the function lane. During the first run other work
took about 5 cores on average and up to 12: a whole sign-off of the partition at ``-j 6``, a flow
of the top, flat timing and view builds. The top's flow took 626 s there against 359 s in the
second run.

Earlier runs
------------

The steps ran one after another up to commit e212ac1, sign-off's function and early runs at
``-j 8``. A clean clone of commit 002a11c, while other work used about six cores, ended with
``14 passed, 0 failed`` after 31 minutes 54 seconds, at a peak of 2.3 GB for one process.

==================  ========  ======================================================
Step                Seconds   What it runs
==================  ========  ======================================================
ci-bench            45        the twelve testbench runs in Verilator
bench-lanes8        34        the same at LANES 8
ci-function-bank    142       design, bench and mutants of the partition
ci-function-top     497       design, bench and mutants of the top
ci-flow-bank        322       the partition from RTL to GDS and views
ci-flow-top         210       the top from RTL to placement
ci-scan-bank        69        scan shift through the partition's four chains
ci-scan-top         253       scan shift through the top's forty chains
equiv-bank          24        equivalence of the routed partition
equiv-top           32        equivalence of the placed top
ci-early-bank       76        early sign-off on the placed partition
ci-early-top        189       early sign-off on the placed top
ci-floorplan-bank   4         floorplan check of the partition
ci-floorplan-top    7         floorplan check of the top
==================  ========  ======================================================

A second run, at commit e212ac1, took the top through its clock tree and detailed routing
(``ci-flow-top`` 566 s) and proved and shift-tested the routed top. It passed all 14 steps in
37 minutes 14 seconds. The SLVT check was added after it, and coverage joined the function
steps later still.

=======  ======================  =====  ===================
Commit   Order                   Steps  Wall
=======  ======================  =====  ===================
002a11c  one after another       14     31 min 54 s
e212ac1  one after another       14     37 min 14 s
a2eef6f  two lanes               15     32 min 25 s
4f72ee3  two lanes, balanced     15     26 min 28 s
=======  ======================  =====  ===================

Open
----

The two timed runs differ by minutes in the same steps (the top's flow, 626 s and 359 s), with
the other load on the machine. The testbench builds took 105 s and 101 s, and the top's scan
build 435 s and 512 s, on about one core each, against 45 s, 34 s and 253 s for the whole steps
before. Neither was looked into. On an idle machine ``CI_FUNCTION_THREADS`` can be raised above
3, and that setting has not been timed.

Landing check at c07b7b8
------------------------

The landing check of commit c07b7b8, which carries the closure's flow changes (the extraction
stage after routing, the crossing nets' routing rule and the partition's wider supply pins; the
top's ECO rounds are not in ``make ci``), ran ``.ci/run`` on the CI machine and passed in 1,676
s, 27 minutes 56 seconds. Only that total was kept; its steps were not timed one by one.

Clean clone of e33cc2c
----------------------

``make ci`` in a clean clone of ``e33cc2c`` with an empty ``build/`` (the partition's flow now ends
in its ECO stage and check, the top's tree is held to 30 ps): ``15 passed, 0 failed in 1656 s``,
27 minutes 37 seconds of wall time on this machine. ``ci-flow-bank`` took 316 s and
``ci-flow-top`` 587 s.

Clean clone of 3fa82a1, release 1.0
-----------------------------------

``make ci`` in a clean clone of ``3fa82a1`` (release 1.0's flow files, as at ``9583713``) with an
empty ``build/``, run alone on this machine after the release run: ``15 passed, 0 failed in
1483 s``, 24 minutes 43 seconds of wall time. ``ci-flow-bank`` took 292 s and ``ci-flow-top``
543 s.

Landing check at 08aae21
------------------------

The landing check of commit ``08aae21``, the first with sixteen steps (the boundary verdict on
release 1.0's table added, and the partition's flow now running its sign-off timing for the
budget views), ran ``.ci/run`` on the CI machine and passed in 2,942 s, 49 minutes 2 seconds.
Only that total was kept. It is over the aim of 30 minutes and within the bound of 60. The
steps were not timed one by one, so which of them grew has not been measured.

Landing check at 8a7bad4
------------------------

The landing check of ``8a7bad4`` ran its sixteen steps on the CI machine in 1,171 s and failed one
of them, the floorplan check of the top's placed layout (3 s, mended in ``59f5b73``). Every other
step passed, so that total is close to a whole run's.

Clean clone of 6a5e072
----------------------

``bash .ci/run`` in a clean clone of ``6a5e072`` with an empty ``build/`` and an empty HOME:
``16 passed, 0 failed in 1066 s``, 1,069 s with apt, 17 minutes 49 seconds. A clean ``make
signoff`` at ``SIGNOFF_RUN_JOBS=8`` ran beside it from its second minute, laying out the partition
and then the top at 8 threads.

=============================  ========  =======  ========  ===========  =======
Step                           Lane      Start s  Seconds   CPU seconds  Peak GB
=============================  ========  =======  ========  ===========  =======
boundary-table-release-check   function  0        1         0            0.0
ci-flow-bank                   layout    0        219       713          1.5
ci-bench                       function  1        55        55           0.3
bench-lanes8                   function  56       49        49           0.3
ci-function-top                function  105      529       1574         1.9
ci-flow-top                    layout    219      419       1205         3.0
ci-function-bank               function  634      182       413          0.9
ci-scan-top                    layout    638      182       303          1.9
ci-early-top                   function  816      209       347          0.9
equiv-bank                     layout    820      13        25           0.3
ci-equiv-top                   layout    833      17        26           0.5
ci-floorplan-top               layout    850      4         3            0.3
ci-slvt                        layout    854      1         1            0.2
ci-early-bank                  layout    855      49        123          0.6
ci-floorplan-bank              layout    904      3         2            0.2
ci-scan-bank                   function  1025     41        49           0.8
=============================  ========  =======  ========  ===========  =======

The layout lane ended at 907 s and the function lane at 1066 s. The top's scan step, which now
verilates the partition once before its parallel build, took 182 s against 531 s at ``4f72ee3``.
Both recent runs are within the aim of 30 minutes. Why the landing check of ``08aae21`` took
2,942 s was not found, since its steps were not timed.

At release 1.2
--------------

A clean clone of ``48733f9`` ran ``bash .ci/run`` with an empty ``HOME`` while no other job ran:
16 passed, 0 failed, 1,298 s for the steps and 1,301 s in all. The slowest steps were
``ci-flow-top`` (581 s), ``ci-function-top`` (556 s), ``ci-early-top`` (300 s) and
``ci-flow-bank`` (263 s). This is within the aim of 30 minutes, and 269 s longer than the run
of ``6a5e072``; the cause of the difference was not looked into.
