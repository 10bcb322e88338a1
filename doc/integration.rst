Integration notes
=================

Polegate-PVB is placed once in each compute cluster, between the cluster's point memory
channels, its tensor engine and the cluster's AHB-Lite control fabric. The point streams
enter on the west edge, the feature stream leaves on the east edge, the grid streams to and
from the tensor engine sit on the north edge, and AHB-Lite, clocks, resets and scan sit on
the south edge. The ports, formats and registers are given in the Polegate-PVB interface
document.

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
reset may be used alone. ``hresetn`` alone lets a running phase finish, and ``rst_n``
alone aborts it and leaves the register settings in place. At power-up both resets are
asserted together with both clocks running. After ``rst_n``, software waits for
STATUS.core_in_reset to read 0 before it writes a command.

Port timing
-----------

The budgets below are the external delays at the unit's pins, relative to ``clk`` (or
``hclk`` for AHB-Lite) at its clock pin. The returning ready of each stream has the budget
of its stream. The clock insertion delay inside the unit is at most 650 ps, and the timing
view of the hardened unit gives the figure to balance against.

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
standard-cell power is at most 15% of full-load power. Both clocks are expected to keep
running while idle, because the unit saves its own power with the gates.

Hand-off views
--------------

The repository's Makefile builds every view of the hardened unit from its own checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - layout of the top with the eight partitions merged
   * - LEF
     - abstract with the pins on their edges and layers, the supply pins on M9, and
       obstructions on every layer that the unit uses
   * - Liberty
     - timing view of the unit's ports from the final layout, with the clock insertion
       delay
   * - netlist
     - the scan-stitched gate-level netlist of both levels
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

Views that rest on the SRAMs' typical-only models are estimates, and the timing view is
derated by 10% on the SRAMs as in sign-off.
