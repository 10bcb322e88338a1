Landing checks: time
====================

``bash .ci/run`` on a clean clone of commit 002a11c, with an empty build folder, on this
machine (15 cores) while other work used about six of them, ended with ``14 passed, 0
failed`` after 31 minutes 54 seconds, at a peak of 2.3 GB for one process.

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
(``ci-flow-top`` 566 s) and proved and shift-tested the routed top; it passed all 14 steps in
37 minutes 14 seconds. The SLVT check added after it reads two DEF files in under a second and
was run on the same layouts by hand. The limit that the project sets itself is 150 minutes.
