Polegate-PVB test plan
======================

The unit is checked by one self-checking testbench of the top, ``pvb_tb`` (``tb/pvb_tb.sv``),
which instantiates ``pvb`` once as ``dut`` and serves both levels. The partition is tested where
it stands, in all eight instances ``u_bank0`` to ``u_bank7``, and the sign-off command judges it
through ``dut.u_bank0``. The testbench is written from the Polegate-PVB interface document, and
every value that it expects follows the rules of that document's Numbers section.

Testbench
---------

Stream sources drive ``pt0``, ``pt1`` and ``gin`` with seeded gaps, and stream sinks take
``ft`` and ``gout`` with seeded back-pressure. An AHB-Lite master writes and reads the
registers, and can put wait states of other slaves on ``ahb_hready`` or tie it to
``ahb_hreadyout``. ``tb/run.sh`` also compiles ``tb/pvb_tb_state.sv``, which forces the
register file's address-phase capture and ``hclk`` reset synchronizer into a state that a
power-up can leave, for ``test=reset_power``. It reaches inside ``dut``, so the other
simulations and the sign-off command leave it out, and that run fails without it. The bench's
own model (``grid_model`` in ``tb/pvb_tb_pkg.sv``) keeps the sums and counts of every voxel and
gives each expected beat, counter and register value. Every beat is compared bit for bit, in
order, together with its ``tlast``. The run ``test=cases`` also compares the unit with the
cases that the reference model (``model/pvb_model.py``) wrote into ``tests/cases``, and checks
the bench's model against the same files.

A failed comparison prints ``BENCH ERROR`` with the run, time and cycle, and a run passes
only when its last line is ``BENCH PASS``. A watchdog ends a run that hangs. The rules that
hold in every cycle stand as assertions in ``tb/pvb_port_checks.sv``:

- a stream output holds its valid and payload until the handshake, and the bench's sources
  keep the same rule;
- no stream moves outside a phase that the bench started on it, and every stream is quiet
  from the third ``clk`` edge that samples ``rst_n`` low;
- an AHB-Lite ERROR response takes its two cycles, ``hresp`` is low outside a data phase of
  the unit, and ``hreadyout`` is high and ``irq`` low while ``hresetn`` is held;
- once both resets have acted, no stream control output, no ``tlast`` or data of a valid
  beat, and neither ``hreadyout``, ``hresp`` nor ``irq`` is unknown.

The partition adds its own assertions of the top's request rules (``rtl/pvb_bank.sv``): an
update in the cycle after an update is for the same voxel, and the spacing of average and
devoxelization requests suits BEATS.

Runs
----

Each run starts with both resets together, then waits for the drain. A run is named after
its plus arguments.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it checks
   * - ``test=workload``
     - two full passes (CLEAR, SCATTER, GRID_OUT, GRID_IN, DEVOX) on the workload stream with
       an idle window of 2,100 cycles between them; prints the scatter and devoxelization
       rates, the latency and the power window, then the rates of random and same-voxel
       streams
   * - ``test=cases``
     - the three cases of ``tests/cases``, beat for beat and counter for counter
   * - ``test=random +seed=1``, ``+seed=2``
     - five random grids (sizes, origins, scales, port masks) with gaps and back-pressure on
       every stream, points inside, near the edges and outside, GRID_IN with ``tlast``
       right, early or missing, SCATTER onto the returned grid, and AHB-Lite wait states and
       unused address and size bits
   * - ``test=voxel``
     - same-voxel runs on one and two ports, starts in one bank at spacing 1 to 4, voxels
       that share a count word, conflicts, saturation at 255 from one and from two ports,
       and every count from 1 to 255 averaged with scattered sums and with wide sums
       written by GRID_IN
   * - ``test=ports``
     - SCATTER on each port alone, and the two ports' ``tlast`` on different cycles
   * - ``test=devox``
     - devoxelization at listed and random positions on every axis, at every voxel centre
       and outside the grid, and isolated corners whose weighted values fall on a rounding
       step of the feature, so that the last bit of every lane shows
   * - ``test=uniform``
     - a constant feature vector scattered over every voxel returns unchanged through
       GRID_OUT and devoxelization
   * - ``test=ahb``
     - every register's reset value, access and write-1-to-clear field, unlisted addresses,
       the ERROR cases and wait states of other slaves
   * - ``test=reset_traffic``
     - ``rst_n`` alone and ``hresetn`` alone in mid-traffic of every phase, ``rst_n`` while
       idle with every bank clock stopped, and the first command after each
   * - ``test=reset_handshake``
     - each reset alone at every cycle offset of a command and of a counter snapshot
       crossing between the clocks, and an access in the first cycle after each reset
   * - ``test=reset_both +seed=3``
     - both resets together at their minimum lengths from random states of the design, in
       mid-traffic, with an access as ``hresetn`` ends and a command as ``rst_n`` ends, and
       the first CLEAR after each reset
   * - ``test=reset_power +seed=4``
     - power-up with ``ahb_hready`` tied to ``ahb_hreadyout`` and the master idle, from a
       register file whose address-phase capture holds a write (to CMD, DIM, ORIGIN_X, SCALE_X
       or IRQ_ENABLE) with a phase code on ``ahb_hwdata``: ``hreadyout`` high and ``hresp`` and
       ``irq`` low from the third edge that samples ``hresetn`` low, no stream moves and no
       command starts, and every register reads its reset value; first from time 0, then with
       both resets asserted again over the same state
   * - ``test=reset_data_phase +seed=5``
     - a CMD write met by ``hresetn`` falling just before, in and just after its data phase,
       with ``ahb_hready`` tied and the master in reset leaving another valid phase code on
       ``ahb_hwdata`` (GRID_IN, CLEAR, SCATTER): a write whose data phase ends at an edge that
       samples ``hresetn`` low starts no phase, one whose data phase ended before runs once, busy
       falls and the next command is accepted and runs
   * - ``test=config_behind_cmd +seed=6``
     - DIM, ORIGIN and SCALE written in the transfers right behind an accepted CMD write, with no
       idle cycle or wait state between them, are left to the next command. A SCATTER of 100
       points on ``pt0`` under DIM 0x241 keeps the old copy through DIM 0x325 and new origins
       and scales, as its counters and the grid read back under the old values show. Then each
       of DIM and ORIGIN_X to SCALE_Z in turn is written with two new values in the two
       transfers right behind the CMD, before the other six: two such SCATTERs of 100 points
       under DIM 0x222, with no command between them, keep the old copy, as their counters and
       the grid read back show, and a copy taken after the core sampled the first one's payload
       would show in the second. The bench first checks in its model that each new value, in
       either SCATTER, moves points into other voxels or outside the grid. A GRID_OUT under DIM
       0x222 with the invalid DIM 0x707 behind it sends 64 beats with ``gout_tlast`` on the
       last, then busy falls and done is set, and the next command runs under a valid DIM again

Simulations
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Simulation
     - Command
     - Design and models
   * - two-state RTL
     - ``tb/run.sh NAME``
     - the RTL in Verilator with the models in ``tb/models``
   * - four-state RTL
     - ``tools/bench_poppy.sh NAME``
     - the RTL in the simulator with the same models, every flop starting unknown
   * - four-state netlists
     - ``make gate-four-state``
     - both routed netlists from X with the kit's cell models and the checks in ``tb/gate``
   * - scan shift
     - ``tb/scan/run.sh bank``, ``tb/scan/run.sh top``
     - every chain of both levels in shift mode (record ``runs/scan_shift.rst``)
   * - sign-off function checks
     - ``signoff run signoff/NAME.toml --only design,bench,coverage,mutants,gatesim``
     - the same bench, built by the command in Verilator with its own models of the kit's
       cells and macros

The fakeram models in ``tb/models`` start from random contents and give an unknown read
when not enabled. The model of the clock gate ``ICGx1_ASAP7_75t_R`` is the usual latch
gate (latch open while ``CLK`` is low, ``GCLK = CLK & latched``), except that an unknown
latched value of ``ENA | SE`` holds ``GCLK`` unknown in both phases. A rise from 0 to X
counts as an edge, so the plain form would clock the flops behind such a gate as if it
were open, and a gate left closed through reset would not show. This rule matters only in
four states, so the sign-off command's two-state runs are not affected by it.

``test=reset_power`` and ``test=reset_data_phase`` run in two states only. Both tie
``ahb_hready`` to ``ahb_hreadyout``, and from a start with every flop unknown the register
file's address-phase capture then stays unknown through the reset, since its load enable is
the unknown ``ahb_hready`` itself, so ``ahb_hreadyout`` never becomes known. A real flop holds 0
or 1, and the two-state runs start such states at random. The sign-off command's bench takes
neither run, because its list of twelve runs is full and ``test=reset_power`` forces flops
inside the design. For the same reason it does not take ``test=config_behind_cmd``, which runs
in ``tb/run.sh`` and so in every landing check.

Mutants
-------

The sign-off command draws the mutants and sets the bars. A survivor is either caught by a
better test or shown here to change no output. Two survivors remain, and both change no
port in two-state or four-state simulation.

Average bit of a count of 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/pvb_bank_devox.sv`` line 255, ``product[9]`` stuck at 0 at the input of the select
that takes ``product[24:9]`` when ``product_shift`` is 1 (drawn in lane 12 of ``u_bank3``).

- ``average`` reaches a lane only while ``product_average`` is 1. ``product_shift`` and
  ``product_average`` are loaded at the edge that loads the lane's vector registers, from
  ``shift_q`` and ``average_q``, which the hold clock loaded together with ``coef_q``. With
  ``average_q`` at 1 that load took ``coef_q`` and ``shift_q`` from one entry of the
  reciprocal table.
- The table's shift is ceil(log2 c), which is 1 for c = 2 alone, and that entry's
  reciprocal is round(2^25 / 2) = 2^24. The rounding term is then 2^16.
- The radix-4 rows, their correction bits and the sign-extension constant add up to
  ``operand * coef_q + rounding`` modulo 2^40, and the carry-save tree, the low carry and
  the final add keep that sum. ``product`` is therefore bits 39 to 8 of s 2^24 + 2^16, whose
  bits 23 to 17 are 0 for every 16-bit s, because s 2^24 has no bit below 24 and 2^16 sets
  bit 16 alone. ``product[9]`` is bit 17, so the mutant forces a 0 where the design already
  has one. This is the average 128 s of a count of 2, whose seven low bits are 0.
- In four states the bit differs only where the sum itself is unknown. The design's bit is
  then X although every value of s gives 0, and the rest of the beat is unknown too, which
  the port checks already fail.

All 65,536 sums were passed through ``pvb_bank_norm`` and ``pvb_bank_devox`` with a count of
2, and every lane read ``{128 s mod 2^16, 0000}`` with the bit at 0. The same run with a count
of 3 showed the bit set in 43,691 lanes (record ``runs/mutants.rst``).

Reset forcing of the front gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/pvb_bank.sv`` line 163, ``reset_n`` stuck at 0 in the ``~reset_n`` term of the enable of
``u_front_gate``, which holds the gate open in every cycle.

- ``front_clk`` clocks only registers without reset: ``count_q`` in ``pvb_bank_norm``, and
  the fractions, selects, outside flag, ``factor_xy_q``, ``factor_z_q`` and ``zero_q`` in
  ``pvb_bank_devox``. In every cycle in which the design opens the gate, the mutant loads the
  same values, so the mutant only adds loads.
- These registers are read only by the hold registers (``coef_q``, ``shift_q``,
  ``average_q``), through ``reciprocal``, ``reciprocal_shift`` and ``weight``. While
  ``reset_n`` is 1 the hold clock is open only when ``fetch_valid`` is 1. ``fetch_valid`` in
  cycle t + 2 comes from ``stage_avg`` or ``stage_devox`` in t + 1, which open the front gate
  in t + 1, and ``stage_devox`` in t + 1 comes from ``devox_request`` in t, which opens it in
  t. Every value that a hold register takes was therefore loaded at the edge just before,
  through an open gate, in the design as in the mutant.
- While ``reset_n`` is 0 the design forces the gate open as well, so the two are equal from
  the first edge of a reset on, and what the hold registers take during reset never reaches
  ``rsp_data``: ``response_q`` is cleared while ``reset_n`` or ``lane_valid`` is 0, and the
  first ``lane_valid`` follows a fetch that loads the hold registers again.
- In four states the mutant's enable is known from the first edge, and the design's from
  the edge at which ``reset_n`` becomes known. Both then load the front registers in every
  cycle of the reset, so they agree from there on.

The simulator's random comparison of ``pvb_bank`` with and without this change ran 20,000
cycles from each of three seeds with no difference at any port, where the same comparison
found a change of ``rsp_sat`` within 1,721 cycles (record ``runs/mutants.rst``).

Checks of the two levels together
---------------------------------

Two of the project's own checks judge the levels against limits that the specification shares
between them. Each runs in ``make signoff`` and has been seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it judges
   * - ``make ir-levels``
     - the static drop of both levels per rail, against the specification's 3% (Power grid): the
       partition's figure (its share 0.5%) plus the top's (its share 2.5%) from the sign-off
       command, and the partition's figure plus the project's own analysis of the top, which
       draws each partition's current along its supply pins; it fails if either sum passes 3%,
       or if either analysis of the top loads no partition (seen to fail with the partition's
       analysis given as the top's)
   * - ``make boundary-table``
     - flat timing of every partition pin at SS, TT and FF in both modes, against the partition
       budgets: it fails where a port group's need lies outside its budget (the maximum above,
       the minimum below), where flat slack is negative, or where the partition alone misses a
       budget; ``make boundary-table-release-check``, a landing check, shows the same verdict
       failing on release 1.0's table, in which eleven groups lie outside their budgets

Not checked
-----------

The bench does not drive unknown values into the unit's inputs. Scan mode is simulated only
by the scan shift runs, and the sign-off command holds ``scan_en`` at 0. The clock-gate model
above serves the project's own simulations only.
