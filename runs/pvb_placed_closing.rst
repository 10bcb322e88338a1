pvb: closing placed timing
==========================

Runs ``top-place-9`` to ``top-place-21`` took the top from RTL to a placed database with ``make top`` on
the same placed views of ``pvb_bank`` as ``top-place-8``. Timing is at SS with 5% derates, 20 ps of setup
and 8 ps of hold uncertainty and ideal clocks, on estimated wires, in the functional mode. All figures
rest on the partition's abstract and are estimates.

Causes
------

``top-place-8`` missed by 137.4 ps. Its groups had four causes.

The partitions' scan chains end at their pin edges in the band, and their scan pins stand at the south
edge, up to 480 um of wire away, against the 300 ps that the limits give every port in the functional mode::

    Startpoint: u_bank4 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[18] (output port clocked by clk)
                                -137.4   slack (VIOLATED)

Synthesis sees no floorplan. It built the column add behind the partitions' response pins as a ripple of 18
cell stages and the scale multiply for less time than placement left, as its estimate of the whole clock
was missed by only 3 ps. The first repair then stopped early, as the scan ports put its target out of reach
(RSZ-9960), and left the paths that it could have closed.

The bounds test of a point subtracted the offset and then compared the difference with a bound computed
from the grid dimension, in series in one cycle (``head_outside``, -105.4 ps).

The grid stream pins stand 190 um from the band, over the north partitions, where no buffer can stand; the
wire takes about 85 ps on the placement's estimate and its slew reaches 250 ps. The beat counter of
``pvb_grid_in`` loaded on the handshake, so ``gin_tvalid`` reached 16 enables after that wire (-71.1 ps),
and ``gout_tready`` reached the queue state of ``pvb_grid_out`` through three gates (-64.5 ps). Placement
left the grid streams' registers and clock gates to chance: some runs put the output register of
``pvb_grid_out`` in the north margin beside its pins, others in the band, where ``gout_tdata`` missed by up
to 86 ps, and the clock gate of the output register in the band read -220 ps in the repair's timing of
gate enables for the clock tree to come, which again put the target out of reach.

Fixes
-----

RTL, without change at the ports:

- ``gen_scan_pipe``: one flop on each end of each of the 32 partition chains, on the ungated ``clk`` and
  without reset. They stay plain flops, outside the top's own chains.
- ``pvb_point_in``: the grid bounds are held as masks, loaded at the start of a phase. A bound of the form
  2^n - 1 is reached when a value has a bit above the mask or every bit of the mask, so the tests take a
  few gates after the difference instead of a subtract and a compare.
- ``pvb_reduce``: the column add is a carry select of two halves.
- ``pvb_grid_in``: the beats are counted, and their ``tlast`` checked, a cycle after the handshake; the
  flags of the last and all-taken beats still load on it. The skid entry exists only for BEATS above 1, as
  at one beat a voxel the hold register takes a beat in every cycle. The hold register's gate opens on the
  registered ``gin_tready``, as a beat loaded without its valid is never read.
- ``pvb_grid_out``: the queue state is prepared for a cycle that loads the output register and for one
  that holds it, and ``gout_tready`` only picks one.

Flow:

- Synthesis reads ``constraints/pvb_synth.sdc``: the functional constraints with 60 ps more setup
  uncertainty, and the grid stream inputs 100 ps later, for the wire over the partitions.
- The first global placement holds two groups in regions beside their pins: the 64 flops of the partition
  chains within 40 um of the scan pins, and the grid streams' port registers, their clock gates and the
  state that follows the ready inputs in the north margin over the grid pins. The regions end after the
  placement of the scan stitching, before port and repair buffers are added.
- Each top chain ends in the half of its slice nearer the scan pins.
- Setup repair goes on past ends that stay missed (``set_opt_config -close_reachable 1``), and runs twice.

Runs
----

Each run's figures were read twice: at the end of the repair, in its own session, and again in a fresh
session from the saved placement (``worst`` and ``tns`` after ``estimate_parasitics -placement``). The
two agree up to ``top-place-16``; from ``top-place-17`` on they part, as described below.

=================  ==================  ==================  ======  ======  =====  ========================
Run                repair session      fresh session       hold    cells   SLVT   change
                   WNS / TNS (ps)      WNS / TNS (ps)      (ps)
=================  ==================  ==================  ======  ======  =====  ========================
``top-place-8``    -137.4 / -8,227.5   -137.4 / -8,227.5   +16.0   55,971  12.5%  before
``top-place-9``    -37.5 / -140.2      -37.5 / -140.2      +17.3   60,232  16.0%  scan pipeline, synthesis
                                                                                  margin, bounds against
                                                                                  offset sums, grid-in
                                                                                  count, repair past
                                                                                  missed ends
``top-place-10``   -29.3 / -64.5       -29.3 / -64.5       +6.4    57,805  8.7%   bounds as masks
``top-place-11``   +15.1 / 0.0         +15.1 / 0.0         +17.6   57,037  12.1%  carry select, no skid at
                                                                                  one beat, grid outputs
                                                                                  not tightened
``top-place-12``   -126.7 / -2,998.4   -126.7 / -2,998.4   +4.0    56,770  12.3%  chain flops held in the
                                                                                  whole south margin
``top-place-13``   -85.7 / -503.5      -85.7 / -503.5      +24.4   56,434  11.0%  held within 40 um of the
                                                                                  pins, through repair
``top-place-14``   -536.4 / -7,362.1   not read            -0.1    --      --     grid region held
                                                                                  through repair
``top-place-15``   -16.5 / -34.9       -16.5 / -34.9       +17.5   57,288  11.0%  no regions, second
                                                                                  repair pass
``top-place-16``   -65.4 / -129.2      not read            +17.0   --      --     hold gate on the
                                                                                  registered ready
``top-place-17``   -43.6 / -388.8      -67.5 / -914.7      +17.5   55,943  10.7%  origin subtracted at the
                                                                                  input (taken back)
``top-place-18``   +0.9 / 0.0          -67.0 / -612.9      +21.9   57,430  11.9%  regions for the first
                                                                                  placement only
``top-place-19``   -100.6 / -100.6     -100.6 / -598.2     +22.2   57,042  8.8%   regions through the
                                                                                  stitching
``top-place-20``   -39.5 / -117.4      -61.3 / -645.1      +25.1   57,493  8.4%   grid-in flags registered
``top-place-21``   +17.0 / 0.0         -74.0 / -1,488.2    +22.8   57,541  9.0%   queue state of grid-out
                                                                                  beside its pins
=================  ==================  ==================  ======  ======  =====  ========================

Hold is the fresh session's, with ideal clocks; cells exclude the 3,835 taps; global routing ended without
overflow in every run. The figures vary by up to 100 ps between runs of one flow, for two reasons seen in
the logs. The RTL of the register file and of the clock crossing changed between runs, and any change of
the text draws the synthesized cells anew. The first repair stops early whenever one path looks out of
reach, and its timing of clock-gate enables for the tree to come put the grid streams' gates there until
they were held beside their pins. A region held through repair (``top-place-13``, ``top-place-14``) keeps
port and repair buffers out of it, and the grid outputs then missed by 536 ps. ``top-place-17``
subtracted the origin in the input register, which took the offset multiply away but put a 17-bit
subtract behind the 300 ps port budget (-43.6 ps there); it was taken back.

Result
------

``top-place-21`` is the flow and RTL as they stand. Its repair session ends at +17.0 ps with no failing
end, and every end that does not start at one pin stays at +17.0 ps or better in a fresh session too::

    u_point_in1.product_low[70]$_DFF_P_/D   663.7  646.7   17.0 (MET)
    u_point_in1.product_high[67]$_DFF_P_/D  664.3  646.6   17.7 (MET)
    u_reduce.gen_column[1].sum_q[251]$_DFF_P_/D  653.6  635.6   18.0 (MET)

The fresh session's 42 failing ends all start at ``rsp_data[286]`` of ``u_bank0`` to ``u_bank3``. There
it reads a slew of 386 to 399 ps (limit 320) and a delay of 205 to 235 ps into 10.8 fF, where the pin's
own tables in the partition's SS view give 129 ps and 145 ps at 11.5 fF, and the repair session saw no
limit broken at the pin. It is one of three pins of the view (``rsp_data[220]``, ``[275]`` and
``[286]``) whose fall delay tables have five load points (``template_322``) where the others have six;
the cause is not found::

    Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_reduce.gen_column[3].sum_q[312]$_DFF_P_
      386.5  386.5 v u_bank3/rsp_data[286] (pvb_bank)
       96.2  490.9 ^ _070167_/CON (FAx1_ASAP7_75t_SL)
                             -74.0   slack (VIOLATED)

The 64 flops of the partition chains stand in the south margin between x = 257 and 353 um, within 40 um
of the scan pins (296 to 314 um); in ``top-place-11``, without regions, one of them stood in the band at
the head of the middle channel. All 525 cells of the grid streams' port stages stand in the north margin.
The testbench (11 of 12 runs pass, as before the changes; the failing one stops on the random start state
of ``pvb_grid_in`` before reset) gives a devoxelization latency of 15 cycles at LANES 16 and 17 at LANES 6,
with the scatter and devoxelization rates at 100% of the stated ones at LANES 16.

Not run or not checked
----------------------

The clock tree, hold repair, routing, extraction and the shift mode were not run. The grid streams'
port stages now stand in the north margin, 190 um over the north partitions from the band, and the clock
tree has to reach them there. At LANES 6 only the workload and cases runs of the testbench were made.
The repair's timing of gate enables for the tree to come still reads -13 ps at the skid gate of
``u_point_in0``, whose enable follows the handshake on ``pt0``.
