Integration notes
=================

Polegate-PVB is placed once in each compute cluster, between the cluster's point memory
channels, its tensor engine and the cluster's AHB-Lite control fabric, as one hardened block of
591.84 x 460.89 um. The point streams enter on the west edge, the feature stream leaves on the
east edge, the grid streams to and from the tensor engine sit on the north edge, and AHB-Lite,
clocks, resets and scan sit on the south edge. The ports, formats and registers are given in the
Polegate-PVB interface document, and the budgets between the unit's two levels in the
Polegate-PVB partition budgets document. The views of the hardened unit and the command that
builds them are given under Views.

Figures below name the run that made them. They come from the release run of release 1.2, a
checkout that began with ``build/`` empty at ``cc2fa2a`` and ran ``make signoff`` again at
``5bc6f20`` (the partition of ``bank-signoff-13``, the top of ``top-signoff-13``, flat timing
``flat-timing-11``), and the views that ``make views`` built from its layouts, unless another
run is named.

Pins
----

Every signal pin stands on the die edge. Within each group the pins follow the order of their
names, bits in ascending order, from the south or west end, and where two layers are given they
alternate from pin to pin, starting with the first. Positions are in um from the die's south-west
corner, on the layout of ``top-signoff-7``.

.. list-table::
   :header-rows: 1
   :widths: 8 50 12 30

   * - Edge
     - Ports, in order
     - Layers
     - Position
   * - west
     - ``pt0_tdata[255:0]``, ``pt0_tlast``, ``pt0_tready``, ``pt0_tvalid``
     - M4, M6
     - y 202.380 to 230.412
   * - west
     - ``pt1_tdata[255:0]``, ``pt1_tlast``, ``pt1_tready``, ``pt1_tvalid``
     - M6, M4
     - y 230.480 to 258.512
   * - east
     - ``ft_tdata[255:0]``, ``ft_tlast``, ``ft_tready``, ``ft_tvalid``
     - M4, M6
     - y 202.428 to 258.444
   * - north
     - ``gin_tdata[255:0]``, ``gin_tlast``, ``gin_tready``, ``gin_tvalid``
     - M7
     - x 156.240 to 289.616, above ``u_bank5``
   * - north
     - ``gout_tdata[255:0]``, ``gout_tlast``, ``gout_tready``, ``gout_tvalid``
     - M7
     - x 302.160 to 435.536, above ``u_bank6``
   * - south
     - ``ahb_haddr``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``, ``hclk``,
       ``hresetn``, ``irq``
     - M5, M7
     - x 277.980 to 295.260
   * - south
     - ``clk``
     - M7
     - x 295.888
   * - south
     - ``rst_n``, ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - M5, M7
     - x 296.460 to 313.744

The AHB-Lite, clock, reset and scan pins stand over the middle channel between ``u_bank1`` and
``u_bank2``, with ``clk`` at its centre. The unit routes its signals on M1 to M7, and M8 and M9
carry only its supply.

Inside the unit the eight partitions stand in two rows of four, ``u_bank0`` to ``u_bank3`` at
y 10.26 um in R0 and ``u_bank4`` to ``u_bank7`` at y 260.55 um in MX, from x 10.032 um on a
145.92 um step, so that every partition's pin edge faces the band of top logic between the rows.
Every partition pin is on that edge, on M5, at the positions below on the layout of
``bank-signoff-8``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Partition ports, in order
     - Position from the partition's west edge (um)
   * - ``rsp_data[159:0]``
     - 2.748 to 32.796
   * - ``req_data[127:0]``
     - 32.940 to 57.900
   * - ``req_valid``, ``req_op``, ``req_voxel``, ``req_beat``, ``req_frac_x``,
       ``req_frac_y``, ``req_frac_z``, ``req_sel_x``, ``req_sel_y``, ``req_sel_z``,
       ``req_outside``, ``rst_n``
     - 58.092 to 65.916
   * - ``clk``
     - 66.972
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``rsp_valid``, ``rsp_sat``
     - 68.028 to 70.716
   * - ``req_data[255:128]``
     - 70.908 to 97.212
   * - ``rsp_data[319:160]``
     - 97.404 to 131.196

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Signal
     - Requirement
   * - ``clk``
     - 1.4 GHz (714 ps), running whenever the unit is in use or in reset
   * - ``hclk``
     - 500 MHz (2.0 ns), asynchronous to ``clk``, running whenever the unit is in use or in
       reset
   * - ``rst_n``
     - active low, may be asserted and released at any time, low for at least 32 ``clk``
       cycles
   * - ``hresetn``
     - active low, may be asserted and released at any time, low for at least 4 ``hclk``
       cycles, with the AHB-Lite masters driving IDLE while it is low
   * - ``scan_en``
     - 0 in functional mode, 1 in scan shift with both clocks at 100 MHz

Both resets are synchronized inside the unit, so no external synchronizer is needed. Each
reset may be used alone. ``hresetn`` alone lets a running phase finish, and ``rst_n`` alone
aborts it and leaves the register settings in place. The effect of each reset is given in the
interface document (Resets).

Reset sequence
~~~~~~~~~~~~~~

1. At power-up, start both clocks and hold ``rst_n`` and ``hresetn`` low together, with
   ``scan_en`` at 0 and the AHB-Lite masters driving IDLE.
2. Keep ``rst_n`` low for at least 32 ``clk`` cycles and ``hresetn`` low for at least 4
   ``hclk`` cycles. Every stream ``tready`` and ``tvalid`` of the unit is low from the fifth
   ``clk`` edge that samples ``rst_n`` low.
3. Release the resets in either order. A transfer whose address phase falls in the first two
   ``hclk`` edges after ``hresetn`` rises is held with ``ahb_hreadyout`` low and completes at
   the third.
4. Poll STATUS until core_in_reset reads 0, which takes at most 64 ``clk`` cycles and 3
   ``hclk`` cycles after ``rst_n`` rises. A CMD or SNAP write before then gets ERROR.
5. Write the configuration and the first command (Software sequence for a pass).

The voxel memories are not cleared by either reset, so the first pass after power-up starts
with CLEAR.

Clock latency
-------------

The unit's port budgets count from the clock at its own register nearest the mean clock arrival
of its flops, not from its clock pin. To meet them, the cluster's tree must reach its own flops
that exchange data with the unit that much later than the unit's ``clk`` or ``hclk`` pin, at the
corner at which the cluster closes its timing. The timing views (Views) carry this latency as
the least and greatest clock tree path from each clock pin, in tables over the input transition.
The table below gives them for a rising edge of 20 ps at the pin, from the views of the release
run, and the mean arrival at the unit's flops that the budgets count from, as ``top-signoff-13``
measured it. The views count from the pin itself, since they are written without the input
drivers, while the mean arrival counts from the input of the BUFx4 that the constraints drive the
pin with, so it holds that buffer's delay as well.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 22 30

   * - Clock
     - Corner
     - Least (ps)
     - Greatest (ps)
     - Mean arrival, the budgets' reference (ps)
   * - ``clk``
     - SS
     - 453.3
     - 527.5
     - 511.7
   * - ``clk``
     - TT
     - 366.6
     - 422.3
     - 408.0
   * - ``clk``
     - FF
     - 320.2
     - 373.6
     - 352.3
   * - ``hclk``
     - SS
     - 223.1
     - 237.6
     - 253.1
   * - ``hclk``
     - TT
     - 184.3
     - 192.6
     - 199.8
   * - ``hclk``
     - FF
     - 161.0
     - 169.6
     - 171.7

The partitions' flops are reached at 474.1 to 517.6 ps at SS without derate and their SRAM clock
pins at 479.9 to 512.6 ps, about the spread of the top's flops (478.7 to 530.6 ps), and the
latest derated arrival is 567.4 ps, against the unit's limit of 650 ps (``clock-report-9``).
``clk`` and ``hclk`` need no balance between them.

Port timing
-----------

The budgets below are the external delays at the unit's pins, counted from the reference of
Clock latency, in ``func`` mode. The returning ready of each stream has the budget of its
stream. In ``shift`` mode every port has 2.0 ns on the clock of the logic behind it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ``pt0_*``, ``pt1_*``
     - 300 ps
     - 300 ps (``tready``)
   * - ``ft_*``
     - 285 ps (``tready``)
     - 285 ps
   * - ``gout_*``, ``gin_*``
     - 380 ps
     - 380 ps
   * - ``ahb_*``, ``irq``
     - 800 ps
     - 800 ps
   * - ``rst_n``, ``scan_en``, ``scan_in[38:0]``, ``scan_out[38:0]``
     - 300 ps on ``clk``
     - 300 ps on ``clk``
   * - ``hresetn``, ``scan_in[39]``, ``scan_out[39]``
     - 300 ps on ``hclk``
     - 300 ps on ``hclk``

Each input is timed with a BUFx4 driver and each output with a 10 fF load.

Inside the unit, each boundary path between the top and a partition is shared by the partition
budgets (Polegate-PVB partition budgets document), one pair for each port group, counted from the
partition's own reference register. The partition is closed against them alone, the top's flow is
held to the rest of each path, and ``make boundary-table`` checks both shares in flat timing at
every mode and corner. They concern the unit's integrator only where a partition is replaced or
rebuilt: a new partition must meet these pairs alone.

==============================================  ==========  ==========
Ports of ``pvb_bank``                           Max (ps)    Min (ps)
==============================================  ==========  ==========
``req_valid``                                   491         18
``req_op``                                      376         16
``req_voxel``                                   513         19
``req_beat``                                    523         38
``req_frac_x``, ``req_frac_y``, ``req_frac_z``  353, 338,   15, 16, 14
                                                338
``req_sel_x``, ``req_sel_y``, ``req_sel_z``     349, 342,   18, 12, 20
                                                408
``req_outside``                                 523         16
``req_data``                                    464         17
``rst_n``                                       449         22
``scan_in``                                     490         63
``scan_en``                                     400         0
``rsp_valid`` (output)                          406         -36
``rsp_sat`` (output)                            405         -29
``rsp_data`` (output)                           511         -29
``scan_out`` (output)                           427         -18
==============================================  ==========  ==========

Supply and bumps
----------------

The unit's supply pins are VDD and VSS on M9 alone, 59 straps of each rail, 1.6 um wide, over
the whole height of the die at a pitch of 10 um: VSS at x = 2.54 + 10k um and VDD at x = 7.54 +
10k um, for k from 0 to 58. Supply enters at feed points on a 50 um bump array of each rail,
each point on the M9 strap of its rail.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 15 15

   * - Rail
     - x (um)
     - y (um)
     - Points
     - Mean current
   * - VDD
     - 27.54 + 50i, i from 0 to 11
     - 25 + 50j, j from 0 to 8
     - 108
     - 5.3 mA
   * - VSS
     - 52.54 + 50i, i from 0 to 10
     - 50 + 50j, j from 0 to 8
     - 99
     - 5.7 mA

The two rails' points are 25 um apart on each axis. signoff/pvb_bumps.toml lists every point,
and flow/top/bumps.py writes it from the top's DEF. The unit draws 398.0 mW at TT
(``top-signoff-13``), 374.9 mW of it in the eight partitions (``bank-signoff-13``), whose SRAM
power is the specification's estimate, so about 569 mA at 0.7 V. Each partition takes its supply
on 22 VDD and 22 VSS straps of 0.312 um on M5, which the top's M6 straps cross.

The static drop limit of 3% on each rail is shared out between the unit's levels, since their
drops add: 0.5% inside each partition and 2.5% in the top, from the feed points to the
partitions' pins and the top's cells (specification, Power grid; release 1.0 had 1.0% and 2.0%).
The unit's 3% therefore counts from the feed points. The cluster grid must connect every feed
point and hold each at the nominal supply, and its own drop up to the bumps is not part of the
unit's 3%. The figures below are those of the release run of 1.2, on the grid as released.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - partition
     - 0.5%
     - 0.33%
     - 0.27%
     - ``bank-signoff-13``, an estimate on the SRAM power estimates
   * - top, the sign-off command's analysis
     - 2.5%
     - 2.16%
     - 2.28%
     - ``top-signoff-13``
   * - top, own analysis
     - for information
     - 0.86%
     - 0.91%
     - ``make ir-levels`` of the same run
   * - sum, with the command's figure
     - 3%
     - 2.50%
     - 2.55%
     - ``make ir-levels`` of the same run
   * - sum, with the own analysis
     - 3%
     - 1.20%
     - 1.18%
     - ``make ir-levels`` of the same run

The command's analysis draws each partition's current at the middle of each of its supply pins,
so that the top's mesh carries the whole of it to one row across the partition. The partition's
cells draw it along the pins, and the own analysis (``make ir-spread``, summed by ``make
ir-levels``) cuts each pin into 10 um pieces to do the same, which reads less. Both sums are
judged. A static drop grows with the current that the grid carries: with the grid as released,
the top's 2.28% would reach its 2.5% at about 436 mW for the unit, which draws 398.0 mW
(``top-signoff-13``).

Software sequence for a pass
----------------------------

1. Write DIM, ORIGIN_X to ORIGIN_Z and SCALE_X to SCALE_Z for the pass. The values are
   copied into each command when it is accepted, so they can be rewritten while a phase
   runs for the next pass.
2. Write 1 to IRQ_ENABLE to use the interrupt, or poll STATUS.busy.
3. Write 1 (CLEAR) to CMD, and wait for done.
4. Write 0x12, 0x22 or 0x32 to CMD (SCATTER with ``pt0``, ``pt1`` or both), let the point
   sources send their points with ``tlast`` on each port's last point, and wait for done.
5. Write SNAP, wait for STATUS.snap_busy to read 0, and read CNT_PTS0 to CNT_CYCLES if the
   counts are wanted.
6. Write 3 (GRID_OUT) to CMD. The tensor engine takes the averaged grid from ``gout``.
   Wait for done.
7. Write 4 (GRID_IN) to CMD. The tensor engine sends the convolved grid on ``gin``. Wait
   for done and read STATUS.tlast_error.
8. Write 5 (DEVOX) to CMD, send the points on ``pt0`` with ``tlast`` on the last, take
   their features from ``ft``, and wait for done.

After each done, software writes 1 to IRQ_STATUS to clear it and checks STATUS.aborted,
which is set when a core reset cut the phase short. A command written while STATUS.busy
or STATUS.core_in_reset is 1, or with invalid settings, gets an ERROR response and has no
effect. Software therefore waits for done before the next command, and never queues one.

Interrupt
---------

``irq`` is an active-high level on ``hclk``, equal to IRQ_STATUS.done AND IRQ_ENABLE[0].
done is set when a command's handshake completes, whether the phase ended normally or was
aborted, and is cleared by writing 1 to it. It stays set if a new done arrives in the
cycle of that write.

Idle behaviour
--------------

Between phases every bank clock is stopped at its root gate, every stream ``tready`` and
``tvalid`` is low, and only the AHB-Lite block, the handshakes and the phase sequencer are
clocked. The voxel memories keep their contents while idle and through both resets. Idle
standard-cell power is at most 15% of full-load power, and measured 8.74% (7.912 mW against
90.566 mW at TT) on the final layouts of the release run (``idle-power-9``). Either clock
may be stopped while the unit is idle with no command or snapshot pending.

Scan
----

In shift mode ``scan_en`` is 1, which also opens every clock gate, and both clocks run at
100 MHz. The shift constraints take both clocks at 10 ns with the same phase, and no chain
crosses between them. A chain shifts on the rising edge of its clock from ``scan_in[n]`` to
``scan_out[n]``. ``scan_en`` is held constant in each mode, and its change between modes is not
timed at either level.

A partition chain reaches the south pins through one pipeline flop at each end, so chain
``4k + j`` holds chain j of ``u_bankk`` and two more flops. The lengths below were traced on the
netlists of ``bank-signoff-13`` and ``top-signoff-13`` by the tracer that ``make scan-final``
runs (tb/scan/chains.py). The top's chains are stitched by location, so their lengths and
inversions change from layout to layout. ``make scan-final`` shifted through every chain of
these netlists (5,845 cycles of 10 ns, no chain failed). Inverted means
that ``scan_out`` returns the complement of what entered.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 14 28

   * - Chains
     - Clock
     - Scan flops
     - Inverted
     - Holds
   * - 4k, 4k + 1, 4k + 2 (k from 0 to 7)
     - ``clk``
     - 616
     - no
     - partition chain of 614 and 2 pipeline flops
   * - 4k + 3
     - ``clk``
     - 617
     - yes
     - partition chain of 615 and 2 pipeline flops
   * - 32, 33, 36, 37
     - ``clk``
     - 1,901
     - yes
     - the top's ``clk`` flops
   * - 34, 35
     - ``clk``
     - 1,903
     - yes
     - the top's ``clk`` flops
   * - 38
     - ``clk``
     - 1,902
     - no
     - the top's ``clk`` flops
   * - 39
     - ``hclk``
     - 444
     - no
     - the top's ``hclk`` flops

Loading every chain takes 1,903 shift cycles. Only the shift has been simulated. Capture and
test patterns have not been run.

Known misses
------------

Release 1.2 is signed off at both levels (``bank-signoff-13``, ``top-signoff-13``) and passed
its release bars. Each item below is open.

- Scan: only the shift has been simulated; capture and test patterns have not been run.
- Figures that rest on the SRAMs' typical-only views are estimates: the SRAM paths, which take a
  10% derate as in sign-off, the unit's timing views, the power and the IR drop.
- The testbench leaves one mutant alive, the count-2 average bit of the devoxelizer, with 96.7%
  of the mutants killed (``top-signoff-13``).

Views
-----

``make views`` writes the views of each level into ``build/views/LEVEL``, where LEVEL is
``pvb_bank`` or ``pvb``. The layouts and sign-off runs are taken as they stand from the
folders named by ``VIEWS_BANK``, ``VIEWS_TOP``, ``VIEWS_BANK_SIGNOFF`` and
``VIEWS_TOP_SIGNOFF`` (by default ``build/pvb_bank``, ``build/pvb``,
``build/signoff/pvb_bank`` and ``build/signoff/pvb``), and ``VIEWS_BUILD`` moves the
output.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the level's final GDS; the top's holds the eight partitions merged
   * - ``LEVEL.lef``
     - abstract with the signal and supply pins, and every layer in use blocked
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - final netlist without and with supply pins, fillers and taps left out
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing view of one corner, with extracted wires and propagated clocks
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the sign-off run's parasitics of each extraction corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the mode's constraints as read on the routed layout, in ps and fF

Each timing view is written in a session of its own, since a session with several
corners gives every view the slow clock-to-output. The views are written from
constraints without the input drivers, which would otherwise be counted into every arc.
The partition's view comes from ``constraints/pvb_bank.sdc`` with ``scan_en`` free. The
top's comes from the ``func`` mode, with the partitions as their own views of the same
corner, so it has no arcs for the scan chains' shift paths. The parasitics are copied
from the level's sign-off run, which must list the layout's DEF by its hash, and the
kit's extraction rules hold one model, so the three files are the same extraction. The
constraint files are written back after reading, at SS, so each port budget names the
register that is nearest the mean clock arrival on that layout.

``make views-check`` compares each timing view with flat timing of its level. One session
times the level's netlist with the same parasitics and constraints as the view, and
another times the view alone in a wrapper with those constraints, less the exceptions and
derates on objects inside the level. Port delays count from the clock edge in both
sessions, since the wrapper has no registers for a mean arrival, so the slacks are not
sign-off's. The worst setup and hold slack at each port, from an input to its registers,
from the registers to an output and from an input straight to an output, must agree
within 1% of the path's delay inside the level or 0.5 ps, whichever is more. The table in
``build/views/check.txt`` gives the worst of each port group.
