Scan shift through every chain
==============================

``tb/scan/run.sh bank`` and ``tb/scan/run.sh top`` shift patterns through every scan chain in shift mode
(``scan_en`` high, ``clk`` and ``hclk`` at 10 ns) and check that each ``scan_out`` shows what went into its
``scan_in`` exactly one chain length later, inverted where the chain has an odd number of scan flops. Sign-off
does not trace chains, so this run is the only check that they shift.

Method
------

``tb/scan/chains.py`` reads the netlist and walks each chain back from its ``scan_out`` pin through
buffers, inverters and flops to its ``scan_in`` pin. That walk gives the chain's length and its
inversions. It fails on an unparsed netlist line, a cell off the chain's path, an undriven or doubly
driven net, a chain that starts at another chain's input, a chain of length zero, and on any scan
flop that is on no chain or on two. At the top it steps over each partition by the length of that
partition's chain. The bench then drives, into every chain, 0011 repeated for the longest chain plus
32 bits (a quarter turn apart from chain to chain), followed by zeros and one walking one at a
different cycle for each chain. It compares every ``scan_out`` bit against the input one chain
length earlier, and measures each length again from the arrival of the walking one.

The simulator runs the routed partition netlist (``final.v``) and the placed top netlist, which is
written from ``5_3_placed.odb``. The top's run holds the whole design, each of the eight partitions
simulated from the routed partition netlist rather than a stand-in. Cells use the kit's models from the
platform's ``verilog/stdcell``, renamed for the L and SL flavors, the kit's own model of the plain
flop (``dff.v``) and the fakeram models in ``tb/models``. The scan flop is the one exception. In the
simulator its table model reads a data change and a clock edge that arrives later through the
clock tree in the same pass. In a three-flop test, a flop behind twelve clock buffers took the value
that its neighbour had taken at the same edge. ``tb/scan/scan_flop.sv`` has the same function
and is compared in Icarus against the kit's table model of every size, for every input combination
(``scan_flop_check``), at the start of each run. The clock gates keep the kit's table model, since
``scan_en`` holds them open in shift mode and no data change races their clock.

Results
-------

The partition netlist is ``final.v`` of the routed partition (sha256 7de23d1f31f5). The top netlist
was written from ``5_3_placed.odb`` (sha256 53d00b22ed91). Every chain measured exactly its traced
length.

==========  ===================================  ======  ========  ==============================
Chain       Flops                                Length  Inverts   Inverters besides the flops
==========  ===================================  ======  ========  ==============================
bank 0      scan flops                           614     no        22
bank 1      scan flops                           614     no        44
bank 2      scan flops                           614     no        18
bank 3      scan flops                           615     yes       0
4k + 0      bank chain 0 and 2 pipeline flops    616     no        24
4k + 1      bank chain 1 and 2 pipeline flops    616     no        46
4k + 2      bank chain 2 and 2 pipeline flops    616     no        20
4k + 3      bank chain 3 and 2 pipeline flops    617     yes       2
32          ``clk`` scan flops                   1,901   yes       0
33          ``clk`` scan flops                   1,901   yes       0
34          ``clk`` scan flops                   1,903   yes       0
35          ``clk`` scan flops                   1,903   yes       0
36          ``clk`` scan flops                   1,901   yes       0
37          ``clk`` scan flops                   1,901   yes       0
38          ``clk`` scan flops                   1,902   no        0
39          ``hclk`` scan flops                  442     no        0
==========  ===================================  ======  ========  ==============================

Rows ``4k + j`` hold for every k from 0 to 7. The partition has 2,457 scan flops. The top has 13,754
scan flops and 64 pipeline flops, and each of them lies on exactly one chain. Stitching joins each QN
straight to the next scan input, so the other inverters of the partition chains, an even number in
each, were added by the layout's repairs. At the top, each pipeline pair has
one inverter per flop, because synthesis maps the plain flop to a QN flop, so the pipeline does not
change the partition chain's polarity.

=====================================  ==============  ===================
Step                                   bank            top
=====================================  ==============  ===================
scan flop model check                  under 1 s       under 1 s
netlist written from the database      none            under 1 s
chain trace                            8 s             14 to 19 s
simulator build, 4 threads             59 s            4 min 34 s
shift                                  0.02 s          2.4 to 3.7 s
cycles                                 1,945           5,845
whole run                              67 s            about 5 min, summed
=====================================  ==============  ===================

The top's build compiles the partition once for its eight instances (Verilator's hierarchical
mode). A flat build of the same netlists took 8 minutes 52 seconds, of which about 7 minutes ran
on one thread, and peaked at 4.0 GB. Both builds gave the same result. The whole top run took 8
minutes 23 seconds with two threads, beside another build.

Broken chains
-------------

Each check was seen to fail once on a copy of a netlist with one connection changed.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Outcome
   * - partition: ``u_accum.sum_q[4]`` takes its scan input from the flop before ``u_accum.sum_q[6]``,
       which drops out of chain 1
     - trace: "1 scan flops are on no chain, first u_accum.sum_q[6]", exit 1
   * - the same netlist, simulated against the traced lengths of the good netlist
     - chain 1: 1,005 mismatches, SCAN FAIL, exit 1; chains 0, 2 and 3 pass
   * - partition: ``u_accum.sum_q[6]`` with its scan enable tied low
     - trace passes; chain 1: 567 mismatches, SCAN FAIL, exit 1
   * - top: ``u_point_in1.accepted`` takes its scan input from the flop before ``u_ctrl.timer[4]``
     - trace: "1 scan flops are on no chain, first u_ctrl.timer[4]", exit 1
   * - the same netlist, simulated against the traced lengths of the good netlist, in the flat
       and in the shared build
     - chain 34: 2,973 mismatches, SCAN FAIL, exit 1; the other 39 chains pass
   * - top: ``u_bank2`` scan inputs 1 and 2 exchanged
     - trace: "chain 9 starts at scan_in[10], not scan_in[9]", exit 1
   * - scan flop model without its inversion
     - "SCAN FLOP FAIL", exit 1

Build of the top
----------------

In the fifth release run of 1.1 the top's build failed at the link, with three functions of the
partition's block undefined, and passed when the step ran again. Its build log showed the
partition verilated twice, by two makes at once. The simulator's makefile for a hierarchical
build names the partition's wrapper and its makefile as two targets of one rule, and a parallel
make runs such a rule once for each target, so both runs wrote the same folder and objects of
one could link with headers of the other. ``tb/scan/run.sh`` now verilates the partition in a make
of its own, builds the rest in parallel, and fails unless the build log shows exactly one
verilation of the partition (``766f0f7``).

=================================  ============================  ================================
build, release 1.1's netlists      verilations of the partition  result
=================================  ============================  ================================
before, the release run's rerun    2                             passed (the first try failed)
after, alone                       1                             224 s, 40 chains, 5,845 cycles
=================================  ============================  ================================

The guard counts 2 on the rerun's build log, so it would have failed that build. The mended
step passed in the ``make signoff`` of ``e1b403a`` (release 1.1 record, sixth run).

Not checked
-----------

The simulation has no delays. Shift-mode setup and hold are left to sign-off's timing. The simulator
has two states, so an undriven chain net would read as 0. The trace fails on such a net before the
simulation runs. The top is the placed database, with no clock tree or hold repair yet, and the
partition is its routed netlist. Capture, and any test pattern beyond the shift, are not run.
