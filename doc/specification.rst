Polegate-PVB specification
==========================

Polegate-PVB is the point-voxel branch unit of a data-center point-cloud accelerator, which
carries one unit in each of its 16 compute clusters. The unit scatters point features onto
a voxel grid of up to 8,192 cells, streams the averaged grid to the cluster's tensor engine,
takes the convolved grid back into the same memories, and interpolates it back onto points.
It is built in ASAP7 for a 1.4 GHz core clock in two levels, the top ``pvb`` and the
partition ``pvb_bank``, which is hardened once and placed eight times as ``u_bank0`` to
``u_bank7``. The ports, registers and numbers are given in the Polegate-PVB interface
document, and the testbench and its runs in the Polegate-PVB test plan. This document gives
the structure, floorplan and clocking.

Every figure of area, delay and power below is a first estimate made before synthesis. Each
is replaced by the measured figure as the design is synthesized and laid out, and until
then it is marked as an estimate. Figures that rest on the SRAM views are estimates in any
case, because the views are typical-only.

The RTL is frozen at commit ``f1de2ae``, the last change that the sign-off and gate-level runs
called for (``ft_tlast`` and ``gout_tlast`` moved to the free clock with a reset, after the
four-state run of the routed netlists found them unknown after reset). From then on an RTL
change needs a reason from a report, a review finding or a failing test, and line and branch
coverage runs in the landing checks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Name
     - Kind
     - Value
     - Notes
   * - ``clk``
     - core clock
     - 714 ps (1.40 GHz)
     - derived below from the point bandwidth
   * - ``hclk``
     - AHB-Lite clock
     - 2.0 ns (500 MHz)
     - asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low
     - at least 32 ``clk`` cycles
     - sampled by a two-flop synchronizer in the ``clk`` domain
   * - ``hresetn``
     - AHB reset, active low
     - at least 4 ``hclk`` cycles
     - sampled by a two-flop synchronizer in the ``hclk`` domain
   * - ``func``
     - mode
     - both clocks at speed
     - ``scan_en`` held at 0
   * - ``shift``
     - mode
     - both clocks at 10 ns
     - ``scan_en`` held at 1

Every flop has a synchronous reset or none. Each raw reset pin reaches only its own
two-flop synchronizer (the plain synchronizer wrapper, with the reset as its data), so both
clocks must run while a reset is low. The synchronized core reset travels to the
partitions as a registered synchronous reset ``rst_n``, with one pipeline flop in each
bank-column slice. While it is asserted it forces every root, group and leaf clock gate on,
so that every flop behind a gate sees the reset.

When the synchronized core reset releases, the core stays not ready for a drain time. The
gates stay forced on and no command starts until the release has passed the last
partition register and every bank pipeline, plus one edge. Without that edge a bank's own
reset register could be left asserted behind a root gate that closed in the cycle after
the release, and the first request after reset would be lost. STATUS.core_in_reset is the
inverse of this ready flag, synchronized into ``hclk``. The minimum length of 32 ``clk``
cycles covers the synchronizer (2), the reset pipeline to the partition's port register
(3), the partition's internal reset and the deepest pipeline that the reset clears (the
18-cycle devoxelization path), with margin. The minimum of 4 ``hclk`` cycles covers the
synchronizer, the register file and the handshake flops.

Commands and counter snapshots cross between the clocks by four-phase level handshakes.
Each level passes a two-flop synchronizer without reset, and the payload (the command and
its copy of the configuration, or the six counters) is held stable until it is
acknowledged. The sender's reset drops its request. In the receiver's reset and drain the
acknowledge follows the synchronized request, so a reset can drop or cut short a command
but can never create or replay one. The address-phase control of the AHB-Lite port is
captured by flops without reset, so a transfer sampled at the first or second edge after
``hresetn`` rises, while the synchronized reset still holds the register file, is completed
after the reset instead of being lost. During the reset only a transfer sampled at the last
edge can hold ``ahb_hreadyout`` low, so whatever these flops hold from power-up or from
before the reset holds it low for one edge at most before the idle bus replaces it. A CMD write
raises its request two ``hclk`` edges after its data phase, so the request of a write that
ends at an edge that samples ``hresetn`` low, whose data comes from a master in reset, meets
the synchronized reset and never rises.

Sizing parameter
----------------

``pvb_pkg::LANES`` is the number of channel lanes of a bank, planned 16 and accepted 6 to 16.
It is even, so that each of a bank's two logic columns holds ``LANES/2`` lanes that step
through its own eight channels. A voxel has 16 channels, so each multiply or stream
operation on a voxel takes ``BEATS = ceil(16/LANES)`` beats. LANES sets the multiplier
array, the response bus, the width of grid beats inside the unit and the top's reduction.
The scatter accumulator updates all 16 channels of a voxel at once, so scatter takes two
points a cycle at every LANES, and devoxelization takes one point every BEATS cycles.
LANES is set after the first synthesis to bring the total nearest 320,000 cells. At 16, the
largest accepted value, a partition synthesizes to about 24,300 cells, under the estimate of
36,000, so LANES is 16, the value nearest the estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Derived value
     - LANES 16
     - LANES 8
     - LANES 6
   * - BEATS
     - 1
     - 2
     - 3
   * - request data bits, max(128, 16 LANES)
     - 256
     - 128
     - 128
   * - response data bits, 20 LANES
     - 320
     - 160
     - 120
   * - devoxelization latency, 14 + BEATS (measured by the testbench)
     - 15
     - 16
     - 17

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Level
     - Instances
     - Planned cells
     - Sign-off
   * - ``pvb_bank``
     - ``u_bank0`` to ``u_bank7``
     - 24,300 each synthesized, about 30,500 routed
     - cells up to 72,000, static IR drop 0.5%, signals and supply up to M5, SRAM power,
       macro area
   * - ``pvb``
     - the top
     - 47,300 synthesized, 64,200 routed
     - cells up to 66,000, static IR drop 2.5%, signals up to M7, supply up to M9, port
       budgets, throughput and latency goals

The top's testbench serves both levels, with the partition checked through
``dut.u_bank0``. Its workload run reports the scatter and devoxelization rates as a
percentage of the stated rates, and the devoxelization latency, as defined in the
interface document.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Level
     - Unit
     - Function
   * - pvb_bank
     - ``pvb_bank_accum``
     - read-modify-write of sums and counts with forwarding
   * - pvb_bank
     - ``pvb_bank_norm``
     - reciprocal table and averaging
   * - pvb_bank
     - ``pvb_bank_devox``
     - trilinear weight and scaling
   * - pvb_bank
     - ``pvb_bank_mem``
     - the nine SRAM wrappers and their read and write multiplexers
   * - pvb_bank
     - ``pvb_bank``
     - port registers, opcode decode, leaf clock gates
   * - pvb
     - ``pvb_point_in`` (two)
     - stream input, coordinate normalization, bounds
   * - pvb
     - ``pvb_xbar``
     - bank slot scheduler (new-voxel rule, same-voxel follow-on, round-robin on
       conflicts), point broadcast, and in each column slice the 2:1 point selects,
       corner calculation and request registers
   * - pvb
     - ``pvb_reduce``
     - adder tree of the eight weighted corners, in four column slices and an east stage
   * - pvb
     - ``pvb_feat_out``
     - rounding, saturation, credit FIFO, ``ft`` stream
   * - pvb
     - ``pvb_grid_out``, ``pvb_grid_in``
     - voxel sequencers, credit FIFO, ``gout`` and ``gin`` streams
   * - pvb
     - ``pvb_ctrl``
     - phase sequencer, bank and group clock enables, counters
   * - pvb
     - ``pvb_ahb_regs``, ``pvb_cdc``
     - AHB-Lite register file, handshakes and reset synchronizers
   * - both
     - ``pvb_icg``, ``pvb_sync``, ``pvb_sram_256x128``, ``pvb_sram_256x32``
     - clock gate, synchronizer and SRAM wrappers

The banks have no back-pressure. The top knows each bank's slot schedule, and the output
FIFOs hand out credits, so a point is taken only when its result has room. No stall signal
crosses the die.

The two normalized points (cell index, fractions, features and valid, about 170 bits each)
are broadcast along the band of top logic from its west end. Each bank-column slice holds
its two banks' 2:1 point selects, corner calculation and request registers, so the
scheduler sends only grants east and the band carries two points' worth of wires instead
of eight request buses. Devoxelization dispatch and grid-in data use the same broadcast.
For devoxelization the slice computes, for each of its banks, the corner index, the three
factor selects and the outside flag.

Partition ports
---------------

Every ``pvb_bank`` port is registered at the partition edge and placed on its north edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 14 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - bank clock, gated by the top's root gate
   * - ``rst_n``
     - in
     - 1
     - registered synchronous core reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, stitched after placement
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_op``
     - in
     - 3
     - OP_CLEAR, OP_ACC, OP_AVG, OP_WRITE or OP_DEVOX
   * - ``req_voxel``
     - in
     - 10
     - bank-local index v (OP_CLEAR: the address in bits 7:0)
   * - ``req_beat``
     - in
     - BEAT_W
     - beat number of an OP_WRITE beat
   * - ``req_frac_x``, ``_y``, ``_z``
     - in
     - 8 each
     - devoxelization fractions f
   * - ``req_sel_x``, ``_y``, ``_z``
     - in
     - 1 each
     - factor selects, 1 for f and 0 for 256 - f
   * - ``req_outside``
     - in
     - 1
     - the corner lies beyond the grid, weight 0
   * - ``req_data``
     - in
     - max(128, 16 LANES)
     - OP_ACC: feature i at bits 8i+7 to 8i. OP_WRITE: lane l at bits 16l+15 to 16l.
   * - ``rsp_valid``
     - out
     - 1
     - response beat valid
   * - ``rsp_sat``
     - out
     - 1
     - one-cycle pulse, an OP_ACC point was dropped at count 255
   * - ``rsp_data``
     - out
     - 20 LANES
     - lane l (20-bit signed) at bits 20l+19 to 20l, zero when ``rsp_valid`` is 0

In beat b, lane j of the west column (j below LANES/2) carries channel ``b LANES/2 + j``
when that is below 8, and lane ``LANES/2 + j`` of the east column carries channel
``8 + b LANES/2 + j`` when that is below 16. Unused lanes of the last beat carry zero.
At LANES 16 the partition has 632 signal pins.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 48

   * - Memory
     - Macro
     - Per bank
     - Organization
   * - channel sums
     - ``fakeram_256x128``, 16.72 x 84.0 um
     - 8
     - SRAM number ``{v[9:8], half}`` at address ``v[7:0]``. Half 0 holds channels 0 to 7
       and half 1 channels 8 to 15, channel k of a half at bits 16k+15 to 16k.
   * - point counts
     - ``fakeram7_256x32``, 8.36 x 42.0 um
     - 1
     - address ``v[9:2]``, count in byte ``v[1:0]``

A bank holds 1,024 voxels. The bank of voxel (x, y, z) is ``{z[0], y[0], x[0]}`` and its
index is ``v = (x>>1) | (y>>1) << (l_x-1) | (z>>1) << (l_x+l_y-2)``, so the eight corners
of any cell lie in eight banks. All SRAMs sit behind the wrappers ``pvb_sram_256x128`` and
``pvb_sram_256x32``. The macros have no write mask, so a count is written as its whole
32-bit word, and OP_WRITE stages its earlier beats until both sum words of a voxel can be
written at once. A read with the enable low returns unknown data in the macro's model, so
read data is used only from a cycle in which the SRAM was enabled for reading. The macros
have a typical-only view, so sign-off derates them by 10%.

Bank pipeline
-------------

Bank timing counts bank clock edges from the edge E at which a request is sampled into
the partition's request register.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Operation
     - Timing
   * - OP_ACC
     - The two sum words and the count word are read at E+1 and written back at E+2.
       ``rsp_sat`` pulses in the response register at E+3.
   * - OP_AVG, OP_DEVOX
     - Response beat b (0 to BEATS-1) is in the response register from edge
       E + 5 + b (BANK_LATENCY is 5). A bank takes one of these at most every BEATS
       cycles.
   * - OP_WRITE
     - BEATS beats, numbered by ``req_beat``, on consecutive cycles or not. Both sum
       SRAMs of v are written when the last beat arrives.
   * - OP_CLEAR
     - Writes zero at ``req_voxel[7:0]`` in all nine SRAMs, one address a cycle.

The accumulator's path from the SRAM outputs through the forward multiplexer and the
16-bit adds to the write data closes in one cycle (about 500 ps of 714 at SS, an
estimate). The top keeps these slot rules, which the bank relies on and the testbench
asserts:

- An OP_ACC for a voxel different from the previous cycle's OP_ACC may be sampled at E
  only if no OP_ACC was sampled at E-1. So a read never meets a write on any of the nine
  macros, whatever the spacing of starts.
- An OP_ACC for the same voxel as the one sampled at E-1 may be sampled at E. It takes the
  sums and count from the adder's output register instead of the SRAM.
- No SRAM sees a read and a write in the same cycle, and operations of different phases
  never mix.

A count saturates at 255. A point that would pass it is dropped whole, which keeps every
sum within 16 bits (255 x 127), and ``rsp_sat`` tells the top's counter. The normalizer
reads a 25-bit reciprocal ``R_c = round(2^K / c)`` with ``K = 24 + ceil(log2 c)`` from a
256-entry table and forms ``(s R_c + 2^(K-9)) >>> (K-8)``. The reference model checks, for
every count c from 1 to 255 and every sum s from -128c to 127c (8,323,455 pairs), that this
equals ``round(256 s / c)`` exactly. The method has one bit of margin, as K = 23 +
ceil(log2 c) passes the same check and K = 22 + ceil(log2 c) fails it. The bank returns the
16-bit average as the 20-bit lane ``avg << 4``. For devoxelization the bank forms the
weight as the product of three 9-bit factors, zero when the corner is outside, and scales
each channel to ``(s w) >>> 20``. The normalizer and the devoxelizer share one array of
LANES multipliers, since their phases never overlap.

Devoxelization latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Stage
   * - 1
     - ``pt0`` input register, loaded at the handshake edge
   * - 2 to 3
     - normalization (subtract, multiply, fraction and bounds)
   * - 4 to 5
     - dispatch along the band to the bank-column slices
   * - 6
     - partition request register
   * - 7
     - SRAM read
   * - 8
     - read capture, with the weight formed in cycles 6 to 8
   * - 9 to 10
     - scaling multiply
   * - 11
     - partition response register
   * - 12
     - column add of the north and south banks
   * - 13 to 15
     - eastward adds across the columns
   * - 16
     - rounding and the ``ft`` output register

The table is the plan's budget. The built pipeline is one cycle shorter: the ``ft``
handshake of a point's beat comes 14 + BEATS cycles after its ``pt0`` handshake, with the
earlier lane beats staged in ``pvb_feat_out``, so LANES 6 stays one cycle inside the
18-cycle limit. The FIFO in ``pvb_feat_out`` is bypassed when empty.

Floorplan
---------

The partition outline comes from the first synthesis at 63% utilization (cells and macros
over the core area). It is 133.92 x 190.08 um (core 129.60 x 185.76 um, aspect 1.42), in
place of the first estimate of 145 x 176 um: M1 to M4 are blocked over the SRAMs, so the
wiring between the logic columns and the port registers needs a band of about 17 um above
the tiers and a channel of 8.64 um between them. The eight sum SRAMs stand in two tiers of
four. Each tier reads, west to east, SRAM (MY), logic
column, SRAM (R0), SRAM (MY), logic column, SRAM (R0), so every SRAM faces its pins (M4,
on one long edge) into a logic column. The west logic column serves channels 0 to 7 and
the east one channels 8 to 15, so no lane crosses between the columns. The count SRAM
sits in a logic column near the ports. Every signal pin is on the north edge, on M5, with
``clk`` at its middle, and the port registers stay within 15 um of their pins.

The top places the partitions in two rows of four, the south row ``u_bank0`` to
``u_bank3`` in R0 and the north row ``u_bank4`` to ``u_bank7`` in MX, from west to east, so
that every partition's pin edge faces the band of top logic between the rows. The
channels between partitions in a row are 12 um wide and hold no logic. A 10 um margin
runs round the die for the port buffers, the scan pipeline flops and the port registers of
the grid streams. The die is 591.84 x 460.89 um, with a band of 60.21 um.

Along the band, from west to east, stand point ingress and the crossbar scheduler beside
the ``pt`` pins, then four bank-column slices, each under its two partitions' pin edges and
holding their request and response registers, root clock gates and column adders, and
last the final adds and ``pvb_feat_out`` beside the ``ft`` pins.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Interface
     - Edge
     - Pins
     - Placement
   * - ``pt0``, ``pt1``
     - west
     - 518
     - M4 and M6, beside the band's west end
   * - ``ft``
     - east
     - 259
     - M4 and M6, beside the band's east end
   * - ``gout``, ``gin``
     - north
     - 518
     - M7, spread over about 290 um above ``u_bank5`` and ``u_bank6``, wired on M7 over
       those partitions to the band's middle (about 190 um, unbuffered)
   * - AHB-Lite, clocks, resets, scan
     - south
     - 172
     - over the middle channel between ``u_bank1`` and ``u_bank2``, with the control block
       and the clock root at the band's middle

Clock tree
----------

``clk`` enters at the centre of the south edge. A designed trunk climbs the south middle
channel to the band centre and runs east and west along the band, with a tap at each
bank-column slice and at each group of top logic. Each tap feeds the root clock gate of
its two partitions and its slice's flops. Each root gate's enable flop sits beside the gate
but is clocked from the balanced branch, at the same latency as the other flops, and is
set one cycle before the bank gets work. The gate's clock arrives at the tap about 240 ps
earlier, so the enable still has about 470 ps before the gate's next edge, and no flop is
clocked off the balanced latency. The top's boundary flops are balanced to the partitions'
port registers at the latency that the partition's timing view gives. Inside a partition a
tree from the pin serves the flops and the nine SRAM clock pins, with leaf gates on lane
groups. The eight sum SRAMs hang on a branch of their own, built before the tree: a buffer
beside each SRAM's clock pin, and one buffer for each logic column's four SRAMs, at equal
distance from them, since their read-modify-write loop runs between the SRAMs of one column
and needs their clock paths shared as far as they can be. Trunks use M6 and M7 at the top and
M4 and M5 in the partition, with double width
and double spacing.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Insertion delay at SS (estimate)
     - ps
   * - pin to band centre
     - 130
   * - band trunk to the farthest tap
     - 150
   * - root gate
     - 40
   * - partition tree
     - 200
   * - total, against the limit of 650
     - 520

As built, the top's tree comes from the tree builder balancing the top's flops on the
partitions' clock paths from their timing views, not from hand-placed trunk buffers, and
the spacing rule covers the trunk nets ahead of the gates. At SS the partition's own tree
takes 194 to 255 ps, the top's flops are reached at 370 to 486 ps and the partition flops
at about 395 to 499 ps from the pin, and the root gates get their clock 280 to 320 ps
before their enable flops. These figures come from the flow's reports and are estimates
until the per-instance clock report is made from flat timing. The kit allows no width
between 24 and 120 nm on M4 and M5, nor between 32 and 160 nm on M6 and M7, so a
double-width rule cannot be drawn; the trunks keep double spacing at minimum width.

Skew is limited to 120 ps across the block and 60 ps within a partition. The partition is
closed to 40 ps to leave margin for the top; it reached 25.6 ps. ``hclk`` drives only the AHB-Lite block and
the handshakes, near the south pins. Between passes every root gate is closed, so idle
power is that of the ungated top logic and the clock trunk.

Power grid
----------

Partitions use M1 and M2 follow-pins and M5 straps, with their supply pins on M5: a VSS and a
VDD strap of 0.312 um every 5.952 um, 22 of each. The straps cross the SRAMs' M4 pins. The top uses
M1 and M2 follow-pins in the band, M5, M6 and M7 straps there, and an M8 and M9 mesh over the
whole die. Over each partition, M6 straps at a 5.4 um pitch, with a VDD strap over the middle row,
and M7 straps of 0.544 um at 5.4 um carry the mesh down to the partition's M5 supply pins. Each
layer meets the next through a strap of its own: a via stack from M5 straight to M8 leaves M6 pads
taller than the kit's 640 nm and M7 pads that do not enclose their cuts. The channels and side
margins beside the partitions hold no M5, M6 or M7 strap, which keeps their tracks for the clock
trunk and the buses. Supply enters at feed points on M9 on a 50 um bump array, each rail's bumps
50 um apart and the two rails 25 um apart.

The partition's supply pins are sized for the current that they hand over. A partition draws
about 67 mA (46.8 mW at 0.7 V), 3.0 mA on each of its VDD pins, and the top's analysis takes each
pin's share where the pin meets the top's strap over the middle row, so the cuts of that one
crossing carry most of it (2.2 mA). A V5 cut has 11.8 ohm. On a 0.12 um pin the crossing holds two
cuts, 5.9 ohm, which is 13 mV or 1.9% of the supply. The kit allows M5 widths of 0.12, 0.216,
0.312 and 0.408 um, with two, three, five and six cuts across a 0.288 um M6 strap. At 0.312 um
the crossing holds five cuts, 2.4 ohm and about 5 mV, and a strap pair with its clearances takes
18 of the 124 M5 tracks of each pitch instead of 10, against the partition's use of 26% of its M5
tracks at global route. At 0.408 um the partition lost 65 ps of setup on the SRAM write data at
detailed routing.

The drops of the two levels add, so the 3% static limit of each rail is shared out as 0.5%
inside a partition and 2.5% at the top. A first split of 1.0% and 2.0% was set before any
layout. On the layouts of release 1.0 the partition's own analysis reads 0.29% on each rail
and the top's 2.16% on VDD and 2.28% on VSS, 2.45% and 2.57% together, and the split follows
those figures. SRAM power is taken as 1.8 mW for each 256x128 macro and
0.7 mW for each 256x32 macro, so the SRAMs of one partition draw 15.1 mW and those of the
eight partitions 121 mW. The top's analysis carries the full power of every partition, the
SRAM estimates included, spread over that partition's M5 supply pins, and it fails if any
partition draws no current. An analysis loaded only by the top's own cells would report
far less than the real drop in the mesh. The standard-cell power of a partition is taken
from its power analysis on the workload's activity. The split holds at the unit's measured
power: 397.8 mW at TT, 1.46 W/mm2 over the die, and 46.8 mW in each partition (release 1.0).
A static drop grows in proportion to the current that the grid carries, so with the grid as
released the top's larger figure, 2.28% on VSS, would reach its 2.5% at about 436 mW for the
unit, and the partition's 0.29% its 0.5% at about 80 mW a partition.

Scan
----

Every flop is a scan flop, stitched by location after the first global placement. A
partition has four chains. The top has seven ``clk`` chains and one ``hclk`` chain. Chain
``4k + j`` is chain j of bank k, chains 32 to 38 are the top's ``clk`` chains and chain 39
is the ``hclk`` chain. A partition chain is carried from the south scan pins to its
partition and back through one pipeline flop at each end, on the ungated ``clk`` and
placed beside the scan pins, so top chain ``4k + j`` is chain j of bank k plus two bits.
These flops keep the partition chain ends, up to about 480 um from the pins, out of the
functional port budget. Clock gates take ``scan_en`` on their test enable, and
``scan_en`` has a buffer tree. No chain ends on a synchronizer's first stage. The kit's scan flop has
only an inverted output, so a chain inverts at each flop. Shift runs at 100 MHz on both
clocks.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Figure
   * - period, setup and hold uncertainty
     - 714 ps, 20 ps, 8 ps
   * - OCV
     - 5%, and 10% on the SRAMs
   * - SRAM clock to output, setup, hold (typical view)
     - 218, 50, 50 ps
   * - partition input delays, from the top's flop
     - one pair for each port group, derived from the placed top: 153 to 465 ps (first
       estimated at 400 ps)
   * - partition output delays, to the top's flop
     - one pair for each port group, derived from the placed top: 292 to 511 ps, holds down to
       -29 ps (first estimated at 450 ps)
   * - top input and output delays
     - 300 ps on ``pt0`` and ``pt1``, 285 ps on ``ft``, 380 ps on ``gout`` and ``gin``,
       800 ps on AHB-Lite (the returning ready of a stream has its stream's budget)
   * - insertion delay, skew
     - at most 650 ps, 120 ps across the block, 60 ps within a partition
   * - hold buffers
     - under 7% of cell area
   * - SLVT
     - at most 28% of cells
   * - idle standard-cell power
     - at most 15% of full-load power

Full-load power is the mean standard-cell power at the typical corner over one pass with
every stream at full rate and no back-pressure. Idle power is the mean over at least 2,000
cycles between two passes with every bank clock stopped.

Both ends of every boundary path are registered, so the partition budgets split the 694 ps
left after setup uncertainty between the top's wire and logic and the partition's port
register. The input path holds the top's clock to output (about 50 ps), up to 100 um of
band wire with repeaters to the pin (about 150 ps), an allowance for the skew between a
top flop and a partition register (120 ps, the block-wide limit) and OCV on the launching
clock (5% of about 520 ps, 26 ps). That is about 350 ps, and 400 ps leaves 50 ps of
margin. The output path holds the same wire and skew allowance and the column add of the
north and south lanes (about 130 ps), about 430 ps, rounded up to 450 ps. Inside, the port
register needs only its setup or clock to output and at most 15 um of wire, about 80 ps,
so 294 and 244 ps leave room for the partition's own clock skew and OCV.

These were estimates made before any layout. On the placed top the request registers stand up
to 268 um from their pins and the column add takes about 445 ps, while the skew term is small,
so three request groups and the response data need more than the estimates and the other groups
less. The Polegate-PVB partition budgets document derives one budget pair for each port group
from the flat timing of the released top: each group's need, plus half of the span of budgets
within which both levels met. The partition's constraints hold those figures and the partition
is closed against them alone; the top's layout flow is held to its own share of each boundary
path; and the boundary check of flat timing fails where a need lies outside its budget.

Main sizes and margins
----------------------

Core clock. An HBM3 channel is 64 bits wide, so at 5.6 Gb/s a pin it carries 64 x 5.6 =
358.4 Gb/s, or 44.8 GB/s. Two channels give 89.6 GB/s. The two point ports take 2 x 256
bits = 64 bytes a cycle, so they match two channels at 89.6 / 64 = 1.4 GHz, a period of
714 ps.

Partition area. The nine macros cover 8 x 16.72 x 84.0 + 8.36 x 42.0 = 11,587 um2. The
first estimate took about 0.125 um2 a cell, so 36,000 cells at about 4,500 um2, and at 63%
utilization (11,587 + 4,500) / 0.63 = 25,535 um2, 145 x 176 um. The first synthesis gave
24,347 cells and 3,566 um2 counted as scan flops, so the core is (11,587 + 3,566) / 0.63 =
24,052 um2. The height is set by two SRAM tiers (2 x 84 um), the band above them and a
channel between them, 185.76 um on the 2.16 um row grid, and the width follows as 129.60
um.

Die size. The first estimate was 4 x 145 + 3 x 12 + 2 x 10 = 636 um by 2 x 176 + 60 + 2 x 10
= 432 um. With the partition at 133.92 x 190.08 um the die is 591.84 x 460.89 um, 0.273 mm2. The 60 um band gives about 1,250 M4 tracks (48 nm pitch) and 940
M6 tracks (64 nm) east to west, about 2,190 in all, for the two broadcast points (about
340 wires), the grants, the partial sums moving east and the grid data.

Pin counts. The top has 518 point pins, 259 feature pins, 518 grid pins and 172 south pins
(87 AHB-Lite and interrupt, 4 clock and reset, 81 scan), 1,467 in all. The grid pins over
two partitions' width (about 290 um) use about one M7 track (64 nm) in nine, where the
12 um middle channel alone would give about 437 tracks on M5 and M7 against 518 pins. A
partition at LANES 16 has 632 signal pins on its 134 um north edge, which gives about
2,790 M5 tracks (48 nm).

Clock insertion. The trunk from the south pin to the band centre runs about 220 um and
the band trunk to the farthest tap about 300 um. With the root gate and a 200 ps partition
tree the total is about 520 ps, which leaves 130 ps against the 650 ps limit. A partition
tree of 300 ps would still give about 620 ps.
