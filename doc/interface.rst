Polegate-PVB interface
======================

The unit ``pvb`` scatters point features onto a voxel grid, streams the averaged grid to the
tensor engine, writes the convolved grid that returns over the sums, and interpolates the
grid back onto points. It has two point streams, a feature stream, a pair of grid streams
and an AHB-Lite register port. Work is done in phases, each started by a command written
over AHB. This document gives everything seen at these ports and registers, and it is the
reference for the testbench and the reference model.

The sizing parameter ``LANES`` is the number of channel lanes in each bank. It is even and
lies between 6 and 16. A voxel has 16 channels, so a bank needs ``BEATS = ceil(16/LANES)``
cycles for each voxel that it averages or interpolates. ``LANES`` changes only the rates
and the latency, never a result. The planned build has ``LANES`` = 16 and ``BEATS`` = 1.

Ports
-----

Every stream port is an AXI4-Stream port on ``clk`` without ``tkeep``, ``tstrb``, ``tid``,
``tdest`` or ``tuser``. The AHB-Lite port runs on ``hclk``. Bursts, protection and lock
signals are not present, so every transfer is taken as a single transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.4 GHz (714 ps)
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, sampled by a two-flop synchronizer
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, sampled by a two-flop synchronizer
   * - ``pt0_tdata``
     - in
     - 256
     - ``clk``
     - point beat of point stream 0
   * - ``pt0_tvalid``, ``pt0_tlast``
     - in
     - 1 each
     - ``clk``
     - valid, last point of the stream
   * - ``pt0_tready``
     - out
     - 1
     - ``clk``
     - ready
   * - ``pt1_tdata``, ``pt1_tvalid``, ``pt1_tlast``, ``pt1_tready``
     - as pt0
     - as pt0
     - ``clk``
     - point stream 1, used by SCATTER only
   * - ``ft_tdata``
     - out
     - 256
     - ``clk``
     - feature beat, one for each point of a DEVOX phase
   * - ``ft_tvalid``, ``ft_tlast``
     - out
     - 1 each
     - ``clk``
     - valid, last feature beat (copy of the point's ``pt0_tlast``)
   * - ``ft_tready``
     - in
     - 1
     - ``clk``
     - ready
   * - ``gout_tdata``
     - out
     - 256
     - ``clk``
     - grid beat to the tensor engine (GRID_OUT)
   * - ``gout_tvalid``, ``gout_tlast``
     - out
     - 1 each
     - ``clk``
     - valid, last voxel of the grid
   * - ``gout_tready``
     - in
     - 1
     - ``clk``
     - ready
   * - ``gin_tdata``
     - in
     - 256
     - ``clk``
     - grid beat from the tensor engine (GRID_IN)
   * - ``gin_tvalid``, ``gin_tlast``
     - in
     - 1 each
     - ``clk``
     - valid, last voxel of the grid (checked only)
   * - ``gin_tready``
     - out
     - 1
     - ``clk``
     - ready
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address, bits 1:0 ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - ignored, every transfer is a word access
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - the fabric's ready, qualifies the address phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave's ready
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 40
     - ``clk``, ``hclk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - ``clk``, ``hclk``
     - scan chain outputs

The streams follow the AXI4-Stream rules in both directions. A transfer takes place at a
rising edge of ``clk`` at which ``tvalid`` and ``tready`` are both high (the handshake
edge). Once ``tvalid`` is high, it and ``tdata`` and ``tlast`` hold until the handshake,
and a source never waits for ``tready`` before raising ``tvalid``. The unit keeps these
rules on ``ft`` and ``gout``, and the sources must keep them on ``pt0``, ``pt1`` and
``gin``. Outside the phase that uses a stream, its ``tready`` or ``tvalid`` is low.

Beat formats
------------

A point beat holds the three coordinates and 16 features of one point.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Bits
     - Field
     - Format
   * - 15:0
     - x
     - signed 16-bit
   * - 31:16
     - y
     - signed 16-bit
   * - 47:32
     - z
     - signed 16-bit
   * - 48+8i+7 : 48+8i
     - feature i, i = 0 to 15
     - signed 8-bit (INT8)
   * - 255:176
     - unused
     - ignored

A feature beat and a grid beat both hold 16 channels. Channel i is a signed 16-bit value at
bits 16i+15 to 16i. Grid beats carry values in Q8.8 (8 fraction bits), as produced by
GRID_OUT and as expected by GRID_IN. The voxels of a grid are sent and taken in order with
x fastest, then y, then z, so beat number n holds voxel (x, y, z) with
``n = x + dim_x * (y + dim_y * z)``. ``tlast`` marks the last voxel.

Phases
------

Every pass runs as a sequence of phases, normally CLEAR, SCATTER, GRID_OUT, GRID_IN and
DEVOX. Each phase is started by a write to CMD and ends by itself. The unit runs one phase
at a time and is idle between phases, with every bank clock stopped. The voxel memories
keep their contents between phases, and no reset clears them.

.. list-table::
   :header-rows: 1
   :widths: 8 14 48 30

   * - Code
     - Phase
     - Operation
     - End
   * - 1
     - CLEAR
     - Writes zero to every sum and count of all 8,192 voxels. Uses no stream.
     - after 256 clear cycles
   * - 2
     - SCATTER
     - Takes points from the ports set in the command's port mask (bit 0 ``pt0``, bit 1
       ``pt1``) and adds each inside point's features to the sums of its voxel and one to
       its count. A port that is not in the mask holds ``tready`` low.
     - when every port in the mask has delivered its ``tlast`` point and every point taken
       has been accumulated. A port holds ``tready`` low after its ``tlast`` point.
   * - 3
     - GRID_OUT
     - Sends one beat on ``gout`` for each voxel of the grid, in grid order, holding the
       averages of its 16 channels.
     - after the handshake of the beat with ``gout_tlast``, the last voxel
   * - 4
     - GRID_IN
     - Takes exactly ``dim_x * dim_y * dim_z`` beats from ``gin`` and writes beat n over the
       16 sums of voxel n. Counts are kept.
     - after the last of these beats has been written
   * - 5
     - DEVOX
     - Takes points from ``pt0`` and sends one feature beat on ``ft`` for each, in order,
       holding the point's features interpolated from the sums of its eight corners.
     - after the handshake of the feature beat for the point with ``pt0_tlast``

A phase has no time-out. SCATTER waits for the ``tlast`` of every port in its mask, GRID_IN
for its last beat and DEVOX for its ``tlast`` point, and only ``rst_n`` ends a phase whose
stream stops early. The point that carries ``tlast`` is itself taken and processed. In
DEVOX only the coordinates of a point beat are used, and its features are ignored.

``gin_tlast`` does not end GRID_IN. It is compared with the voxel count, and a ``tlast``
before the last beat, or a last beat without it, sets STATUS.tlast_error for that phase.
The phase still takes exactly the voxel count, so beats left over stay on the stream and a
short stream keeps the phase running. ``ft_tlast`` is the ``pt0_tlast`` of the point that
gave the beat.

Numbers
-------

All the arithmetic below is exact integer arithmetic. ``>>>`` is an arithmetic right shift
(rounding towards minus infinity), and every result is bit-exact.

Configuration
~~~~~~~~~~~~~

Each axis a (x, y or z) has an origin ``origin_a`` (signed 16-bit), a scale ``scale_a``
(unsigned 16-bit, Q4.12, so 0x1000 is 1.0) and a dimension ``dim_a = 2^l_a`` with ``l_a``
from 1 to 6 and ``l_x + l_y + l_z`` at most 13. A command takes a copy of DIM, ORIGIN and
SCALE when it is accepted, and its phase uses that copy to its end.

Normalization
~~~~~~~~~~~~~

For a point coordinate ``c_a`` the position on axis a is, in voxel units with 8 fraction
bits:

.. code-block:: text

   d = c - origin                 17-bit signed
   u = (d * scale) >>> 4          u = 256 is the centre of voxel 1

Voxel i stands for the position u = 256 i. The nearest voxel is
``r = (u + 128) >>> 8``, that is floor(u/256 + 1/2). A point is outside the grid when r is
below 0 or at least ``dim_a`` on any axis. The same test is used by SCATTER and DEVOX.

SCATTER
~~~~~~~

A point outside the grid is dropped and counted in OUTSIDE. An inside point goes to voxel
``(r_x, r_y, r_z)``, whose bank and bank-local index are:

.. code-block:: text

   bank = x[0] + 2 y[0] + 4 z[0]
   v    = (x >> 1) + ((y >> 1) << (l_x - 1)) + ((z >> 1) << (l_x + l_y - 2))

The eight corners of any grid cell therefore lie in eight different banks. The bank
decides the rates below and is not otherwise seen. The sums and count of a voxel are kept
at its bank and v, so a phase under another DIM finds them at the bank and v that its own
DIM gives.

Each voxel has 16 sums (signed 16-bit) and a count (unsigned 8-bit). A point adds its
feature i, sign-extended, to sum i and adds one to the count. If the count is already 255,
the point is dropped whole, its sums and count stay unchanged, and SATURATED counts it.
Within the 255 points, the sums lie between -32,640 and 32,385, so they never wrap after a
CLEAR. Sums written by GRID_IN can be anywhere in the 16-bit range, and a later SCATTER
then adds modulo 2^16.

GRID_OUT
~~~~~~~~

For a voxel with count c, each channel with sum s leaves as its average in Q8.8:

.. code-block:: text

   avg = round(256 s / c) = floor(256 s / c + 1/2)     for c from 1 to 255
   avg = 0                                             for c = 0

An exact tie never occurs. A tie needs 512 s = c (2k + 1) for an integer k, but 512 s has
at least nine factors of 2 and c at most seven, because c is at most 255. The rounding is
therefore the same for either sign and for every tie rule.

For a sum reached by SCATTER after a CLEAR (s from -128 c to 127 c), avg lies between
-32,768 and 32,512 and fits the 16-bit channel. The bank multiplies by a rounded reciprocal
of c from a 256-entry table, and the reference model checks, for every c from 1 to 255 and
every such s, that the product gives exactly the value above. A sum written by GRID_IN can
give an average outside the 16-bit range. The channel then carries the low 16 bits of avg
(the value wraps modulo 2^16), because the bank passes on only 16 bits of the quotient.

DEVOX
~~~~~

Each axis is clamped into the grid, split into an integer part and a fraction, and gives
each bank its corner and factor:

.. code-block:: text

   uc = min(max(u, 0), (dim - 1) << 8)
   i0 = uc >> 8                      lower corner
   f  = uc & 255                     fraction, 8 bits

For a bank whose parity on that axis (bit 0, 1 or 2 of the bank number) is p, the corner is
i0 with factor ``256 - f`` when ``i0[0] = p``, and ``i0 + 1`` with factor ``f`` otherwise.
A corner at ``i0 + 1 = dim`` lies beyond the grid and has weight zero (its factor is then 0
anyway, because the clamp gives f = 0 at the upper edge). The bank's weight is the product
``w = f_x * f_y * f_z``, at most 2^24, and the eight weights of a point add up to exactly
2^24.

Each bank scales the 16 sums s of its corner into weighted lanes, and the top adds the
eight lanes of each channel:

.. code-block:: text

   lane    = (s * w) >>> 20                   20-bit signed, always fits
   t       = sum of the eight lanes           23-bit signed
   feature = (t + 8) >>> 4                    saturated to -32768 .. 32767

DEVOX reads the sums as they stand, normally the grid written by GRID_IN, and does not
divide them by the counts. A point outside the grid gives a beat of 16 zeros and is
counted in OUTSIDE. Each lane lies within 1 below ``s w / 2^20``, and the weights add up to
2^24, so t lies between 16 times the smallest value of a corner with non-zero weight minus
7 and 16 times the largest. The feature therefore lies between those two corner values,
within 1 of the exact trilinear value, and the saturation is never reached. It is kept as
a guard.

Rates and latency
-----------------

The rates hold when the sources keep ``tvalid`` high and the sinks keep ``tready`` high.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase
     - Stated rate
     - At LANES 16
   * - SCATTER
     - 2 points a cycle at every LANES, on the workload stream
     - 2 points a cycle
   * - DEVOX
     - 1 point every BEATS cycles
     - 1 point a cycle
   * - DEVOX latency
     - 14 + BEATS cycles, within the limit of 18
     - 15 cycles
   * - GRID_OUT, GRID_IN
     - at most 1 voxel a cycle, not bounded from below
     - same

The workload stream for SCATTER puts point i into bank i mod 8, with the even points on
``pt0`` and the odd points on ``pt1``. Each bank then gets a point every four cycles.
Streams with random voxels and with runs of one voxel are run too, and their rates are
reported, not bounded. Two points for one bank in a cycle, or a new voxel in a bank in the
cycle right after that bank took a point, make a point wait inside the unit.

A rate is measured over a run of at least 1,000 points. With N points taken (both ports
together for SCATTER) between the first handshake edge ``t_first`` and the last handshake
edge ``t_last`` (in ``clk`` cycles), the measured rate is ``N / (t_last - t_first + 1)``
points a cycle, and the figure reported is that rate as a percentage of the stated rate.

The latency of a DEVOX point is the number of ``clk`` cycles from its handshake edge on
``pt0`` to the handshake edge of its beat on ``ft``, with ``ft_tready`` held high and no
earlier beat still waiting in the unit. The unit sends a point to the banks only when its
beat has room in the feature buffer, and holds up to four more points ahead of the banks.
A low ``ft_tready`` therefore stops ``pt0`` after at most 18 points at LANES 16, 12 at
LANES 8 to 14 and 10 at LANES 6, counting every point taken whose beat has not yet been
taken on ``ft``, and no result is lost.

Registers
---------

The registers are 32-bit words at byte addresses on the AHB-Lite port. Bits not listed
read as 0 and ignore writes. An address that is not listed reads as 0 and ignores writes,
with an OKAY response. A write to a read-only register is ignored with OKAY. A read right
after a write to the same register returns the value that the write left in it. The values
in the table are those after ``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5056_1001 at LANES 16
     - [31:16] 0x5056, [15:8] LANES, [7:0] version 0x01
   * - 0x004
     - CMD
     - WO, reads back
     - 0x0000_0000
     - [2:0] phase code, [5:4] port mask (used by SCATTER only). A read returns the last
       accepted command as written, its port mask included for every phase.
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - [0] busy, [1] core_in_reset, [2] snap_busy, [3] aborted, [4] tlast_error,
       [10:8] phase code of the last accepted command
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] done
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [0] enable of done
   * - 0x020
     - DIM
     - RW
     - 0x0000_0445
     - [2:0] l_x, [6:4] l_y, [10:8] l_z (reset 32 x 16 x 16)
   * - 0x024, 0x028, 0x02C
     - ORIGIN_X, ORIGIN_Y, ORIGIN_Z
     - RW
     - 0
     - [15:0] origin, signed
   * - 0x030, 0x034, 0x038
     - SCALE_X, SCALE_Y, SCALE_Z
     - RW
     - 0x0000_1000
     - [15:0] scale, Q4.12
   * - 0x040
     - SNAP
     - WO
     - reads 0
     - any write requests a counter snapshot
   * - 0x044
     - CNT_PTS0
     - RO
     - 0
     - points taken on ``pt0``
   * - 0x048
     - CNT_PTS1
     - RO
     - 0
     - points taken on ``pt1``
   * - 0x04C
     - CNT_OUTSIDE
     - RO
     - 0
     - points outside the grid (dropped by SCATTER, zero beats in DEVOX)
   * - 0x050
     - CNT_SATURATED
     - RO
     - 0
     - SCATTER points dropped at count 255
   * - 0x054
     - CNT_CONFLICT
     - RO
     - 0
     - cycles in which a SCATTER point waited for its bank
   * - 0x058
     - CNT_CYCLES
     - RO
     - 0
     - ``clk`` cycles of the phase

STATUS.busy is set from the accepted CMD write until the core has finished the phase and
the handshake back has completed. STATUS.core_in_reset is the core's reset and drain seen
in ``hclk``. STATUS.snap_busy is set from the accepted SNAP write until the new counter
values stand in CNT_*. STATUS.aborted and STATUS.tlast_error describe the last phase that
ended, and are updated when busy falls. aborted is set when that command was cut short or
dropped by a core reset, and such a command reads tlast_error 0. IRQ_STATUS.done is set
when busy falls, whether the phase ended normally or was aborted. If a write of 1 to done
meets a new done in the same cycle, done stays set. ``irq`` is IRQ_STATUS.done AND
IRQ_ENABLE[0].

Counters
~~~~~~~~

The six counters are 32-bit, wrap, count in the core, and are cleared when a phase starts
and by the core reset. They hold their values after the phase ends. A snapshot copies all
six at one ``clk`` edge into CNT_*, so the values read are consistent with each other.
Software takes a snapshot after done to read a phase's final counts, and may take one while
a phase runs to watch progress.

A counter counts an event at most N ``clk`` cycles after the handshake edge of its point,
with N = 1 for PTS0 and PTS1, and N = 4 for OUTSIDE and 10 for SATURATED plus the cycles that
the point waited inside the unit, for its bank in SCATTER or behind a low ``ft_tready`` in
DEVOX. CONFLICT counts a waited cycle one ``clk`` cycle after that cycle ends.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Exact value at the end of a phase
   * - PTS0, PTS1
     - points taken on the port during the phase, outside and saturated points included
   * - OUTSIDE
     - SCATTER points dropped as outside, or DEVOX points answered with zeros
   * - SATURATED
     - SCATTER points dropped because their voxel's count was 255
   * - CONFLICT
     - depends on pipeline timing, so only zero or non-zero is checked. It is zero for the
       workload stream without back-pressure, and non-zero when both ports present points
       for one bank in the same cycles.
   * - CYCLES
     - ``clk`` cycles from the phase's start in the core to its end, at least 256 for
       CLEAR and at least the voxel count for GRID_OUT and GRID_IN. For CLEAR it is at most
       288.

Errors
~~~~~~

An ERROR is the usual two-cycle AHB-Lite error response (``ahb_hresp`` high with
``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout`` high), and the write
has no effect at all. The pending or running command, its payload, CMD's read value and IRQ_STATUS are left
as they were.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Write
     - Answered with ERROR when
   * - CMD
     - STATUS.busy is 1, STATUS.core_in_reset is 1, the phase code is 0, 6 or 7, the phase
       is SCATTER with port mask 0, or DIM is invalid (an l outside 1 to 6, or
       ``l_x + l_y + l_z`` above 13), whatever the phase
   * - SNAP
     - STATUS.snap_busy is 1 or STATUS.core_in_reset is 1

The conditions are taken as they stand in the data phase of the write. A read never gets
ERROR. Every OKAY transfer completes without a wait state, except a transfer captured in the
first cycles after ``hresetn``.

Command and snapshot handshakes
-------------------------------

An accepted CMD write loads the command payload (phase code, port mask and a copy of DIM,
ORIGIN and SCALE) at the edge that ends its data phase, so a configuration write in the next
transfer is left to the next command. It then raises a request level to the core, and
STATUS.busy rises. The core starts the phase when it sees the request while idle and ready,
and raises an acknowledge level, which it keeps until the phase has ended and the request
has fallen. The ``hclk`` side drops the request when it sees the acknowledge. busy is the
request OR the synchronized acknowledge, and done is set when busy falls. A command
therefore starts exactly once, and no phase starts without an accepted CMD write.

A SNAP write works the same way with its own request and acknowledge. The core copies the
six counters when it sees the request rise, and the ``hclk`` side copies them into CNT_*
when it sees the acknowledge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two points for one bank in one cycle (SCATTER)
     - Each port holds up to four points ahead of the banks, and its ``tready`` falls only
       when it takes a point while its oldest point waits. At the bank one point goes ahead
       and the other waits. The ports take turns, except that a point for the voxel that
       the bank took in the cycle before goes ahead of a point for another voxel. The turn
       passes only in a cycle in which both points could go. Both are accumulated.
   * - Points for the same voxel from both ports
     - The same as two points for one bank. Both are accumulated, one after the other.
   * - A voxel pushed past 255 points from one port
     - The first 255 points in stream order are kept, the rest are dropped and counted in
       SATURATED.
   * - A voxel pushed past 255 points from both ports
     - The points of the two ports have no order against each other, so which points are
       kept is free. The count ends at 255, SATURATED is exact, and each sum is that of
       some 255 of the points.
   * - A CMD write while busy
     - ERROR, nothing changes, the running or pending command goes on.
   * - A CMD or SNAP write while core_in_reset
     - ERROR, nothing changes.
   * - A CMD write accepted just before a core reset
     - The command is dropped, or cut short if it had started. It is never run twice.
       busy falls, done and aborted are set.
   * - A SNAP write while a phase runs
     - Allowed. CNT_* receive the counters' values at one edge during the phase.
   * - A SNAP write while snap_busy
     - ERROR, the pending snapshot goes on.
   * - A snapshot pending when the core reset starts
     - The snapshot completes. CNT_* then hold either the counters' values or zero.
   * - DIM, ORIGIN or SCALE written during a phase, or while a command is pending
     - The register takes the value at once, and reads return it. The running or pending
       phase keeps its own copy, and the value takes effect at the next accepted command.
   * - A write of 1 to IRQ_STATUS.done in the cycle in which done is set
     - done stays set.

Resets
------

Both resets are active low and reach only their own two-flop synchronizer, so each clock
must run while its reset is low. Every flop behind them has a synchronous reset or none.
The voxel memories are never cleared by a reset.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 32 ``clk`` cycles
     - The core, the crossbar, the eight banks and the counters are reset. A running
       phase is aborted, with its memories left in an undefined state, so the next pass
       starts with CLEAR. A pending command is dropped. busy falls, done and aborted are
       set. After the third ``clk`` edge that samples ``rst_n`` low, until a new phase
       starts, every ``tready`` and every ``tvalid`` of the streams is low. Points and
       ``gin`` beats taken at these first three edges are lost with the phase, and a
       pending ``ft`` or ``gout`` beat is withdrawn without a handshake, the only case in
       which the unit drops ``tvalid`` so. At power-up, from an unknown state, the
       streams are quiet from the fifth ``clk`` edge that samples ``rst_n`` low, because an
       output register behind a clock gate gets its first edge only once the registered
       reset has opened the gate. The registers keep their values.
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles
     - The registers return to the values in the table, the request of a pending command
       or snapshot is dropped and ``irq`` is low. A phase that is running goes on with its
       copy of the configuration, and busy follows its acknowledge, so busy reads 1 until
       the phase ends and then done is set. A command whose request was dropped before the
       core saw it is not run. One that the core had seen runs once.
   * - both together
     - both of the above
     - Everything above. After both have ended, the unit is idle, with core_in_reset set
       until the drain below has ended.

Both clocks must run during either reset, and at power-up both resets are asserted
together. A shorter reset has no defined effect. The minimum length of ``hresetn`` lets the
acknowledge of a request that the reset dropped reach STATUS.busy by the edge at which the
synchronized reset ends, so that no new command can be taken for the old one. This needs two
``clk`` periods and two crossing delays to fit within two ``hclk`` periods, which holds for
any ``clk`` period up to about 1.2 ns with ``hclk`` at 2.0 ns.

The core reset drain
~~~~~~~~~~~~~~~~~~~~

When the synchronized ``rst_n`` releases, the release still has to pass the reset pipeline
to the eight banks and each bank's own pipeline. Until it has done so, plus one edge, every
clock gate of the banks is held on and no command starts. STATUS.core_in_reset is 1 during
this drain, and CMD and SNAP writes get ERROR. core_in_reset reads 1 no later than 3 ``clk``
cycles plus 3 ``hclk`` cycles after ``rst_n`` falls, and reads 0 no later than 64 ``clk``
cycles plus 3 ``hclk`` cycles after ``rst_n`` rises.

The first access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``hresetn`` is low, AHB-Lite masters drive IDLE. The registers are in reset from the
third ``hclk`` edge that samples ``hresetn`` low, and from then on ``irq`` is low and
``ahb_hreadyout`` is high. The synchronized reset lasts two more ``hclk`` edges after
``hresetn`` rises. A transfer whose address phase is sampled at the first or second edge
after the rise, with ``ahb_hready`` high, is not lost. Its control is held,
``ahb_hreadyout`` stays low in its data phase until the registers leave reset, and the
transfer then completes normally at the third edge (an ERROR completes its second cycle at
the fourth). A write takes effect, a read returns the
register's value, and the usual ERROR cases apply. This holds whether or not the fabric
ties ``ahb_hready`` to ``ahb_hreadyout``. A write whose data phase ends at an edge that
samples ``hresetn`` low starts no command.

In the first ``hclk`` cycles after ``rst_n`` rises, STATUS reads core_in_reset as 1 and a
CMD or SNAP write gets ERROR. In the first ``clk`` cycle after ``rst_n`` rises, every
``tready`` is low, and a source's ``tvalid`` waits until a phase starts.

Scan
----

In functional mode ``scan_en`` is 0, and ``scan_in`` is ignored. In shift mode both clocks
run at 100 MHz (10 ns) and ``scan_en`` is 1, which also opens every clock gate. The 40
chains are numbered as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Chains
     - Clock
     - Flops
   * - 4k + j (k 0 to 7, j 0 to 3)
     - ``clk``
     - chain j of bank k
   * - 32 to 38
     - ``clk``
     - the top's ``clk`` flops
   * - 39
     - ``hclk``
     - the top's ``hclk`` flops

A chain shifts on the rising edge of its clock. The scan flops have only an inverting
output, so the data inverts at each flop, and a chain of n flops returns its input inverted
when n is odd. Chain lengths are set by the stitching after placement. In the RTL
``scan_out`` is 0 from the first ``clk`` edge.
