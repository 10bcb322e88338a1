Design review
=============

Before design work the plan was checked against concrete cases by readers who had no part in
it, working from the requirements and the plan alone. They followed ordinary operation,
limits and mode changes, and budgets step by step, and reported only faults that they could
show with a failing case. R1 to R11 came from the first review and R12 to R16 from a second
one. R17 and R18 were found on the layouts of release 1.0, and R19 and R20 in the RTL's
reset behaviour at the AHB-Lite port after it, and R21 in the fix of R20. Every fix below is
part of the specification and the interface document. A test named "bench run" is a run of
the top-level testbench, and "open" means that nothing covers the case yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the accumulator reading at r and writing at r+3, a second start in the same
       bank at r+3 reads the shared count SRAM in the cycle in which it must be written. At
       BEATS 3 every back-to-back pair collides.
     - Read at r and write at r+1. A new voxel starts only after a cycle in which its bank
       took no update, and a same-voxel update may follow at once through the forward path.
     - bench run ``test=voxel`` (starts at spacing 1 to 4 in one bank, same-voxel runs, voxels
       sharing a count word) and the partition's own assertions of the slot rule and of no
       read and write in one cycle on any SRAM, live in every run; the SRAM-to-SRAM loop is
       the partition's worst setup path at sign-off, +5.8 ps at SS
   * - R2
     - high
     - A request carrying only the packed index cannot tell x0 = 2 from x0 = 3, which
       need x = 2 and x = 4 in bank 0, and an increment at x0 = 31 carries into y.
     - The top's column slice computes each bank's corner index, factor selects and
       outside flag.
     - bench runs ``test=devox`` and ``test=cases`` (``pass_8x4x4``: odd and even indices on
       every axis, both edges, every bank)
   * - R3
     - medium
     - Below LANES 16 the forward path added channels 8 to 15 of one point into channels
       0 to 7 of the next, and lanes crossed between the two logic columns.
     - The accumulator updates all 16 channels at every LANES. LANES is even, and each
       logic column steps its LANES/2 lanes through its own eight channels.
     - model self-test across LANES 6 to 16, the testbench built at LANES 8 (``make
       bench-lanes8``, outside sign-off), and the partition placed and routed at LANES 16
       without overflow
   * - R4
     - medium
     - Scattering to floor(u) put voxel i at i + 1/2 while interpolation put it at i, so a
       uniform field came back at 16 of 64 near the upper edge.
     - Scatter to round(u), interpolate between floor(u) and floor(u) + 1 with u clamped
       into the grid, and call a point outside when round(u) is outside.
     - bench runs ``test=uniform`` and ``test=cases`` (``uniform_4x2x8``), edge points
       included
   * - R5
     - high
     - A synchronous reset never reached flops behind a stopped root gate, so banks kept
       their state through reset, and a command right after reset reached banks still in
       reset.
     - The registered core reset forces every gate on, dispatch waits for the reset
       pipeline to drain, and the minimum reset lengths cover the whole pipeline.
     - bench runs ``test=reset_traffic`` and ``test=reset_both`` (from a random start
       state, with a command in the first cycle after each reset), and the four-state run of
       the testbench
   * - R6
     - high
     - With a toggle handshake, ``hresetn`` alone turned the request back to 0, which the
       core took as a new command, ``rst_n`` alone replayed the last command, and a
       command was taken while the core was in reset.
     - Four-phase level handshake. The sender's reset drops the request, and the
       receiver's reset makes the acknowledge follow the synchronized request.
       core_in_reset reaches ``hclk``, and a command written while it is set gets ERROR.
     - bench run ``test=reset_handshake``, and the bench's check that no phase starts
       without a CMD write
   * - R7
     - medium
     - SCATTER ended only when both ports had delivered ``tlast``, so a pass with every
       point on ``pt0`` never ended.
     - SCATTER carries a port mask and ends on the ``tlast`` of each enabled port, after
       the accumulators have drained.
     - bench run ``test=ports`` (single-port passes on each port, ``tlast`` of the two
       ports in different cycles)
   * - R8
     - high
     - Root-gate enable flops on the ungated tap were clocked about 240 ps before every
       other flop while fed at the balanced latency, 240 ps of skew against 120.
     - The enable flops sit beside their gates but are clocked from the balanced branch.
       The enable keeps about 470 ps to the gate's next edge.
     - top route ``top-route-7``: the root gates get their clock 280 to 320 ps before their
       enable flops and every clock-gating check is met on extracted wires in the flow's
       timing; the per-instance clock report and flat timing are open
   * - R9
     - high
     - 518 grid pins over the 12 um north middle channel, which gives about 437 tracks on
       M5 and M7.
     - The grid pins are spread along the north edge above ``u_bank5`` and ``u_bank6``,
       with their wires on M7 over those partitions.
     - top placement ``top-place-22``: pins spread as planned, global route without
       overflow, grid ports met at 380 ps on estimated wires
   * - R10
     - high
     - A crossbar at the west end sent eight request buses (about 2,350 wires) east along
       a 60 um band with about 2,190 M4 and M6 tracks.
     - The two normalized points are broadcast along the band, each column slice selects
       and registers its banks' requests, and only grants leave the scheduler.
     - top placement ``top-place-22``: global route without overflow, tightest spot
       115% of what detailed routing can fill, in the band
   * - R11
     - medium
     - A stream in which successive points merely use distinct banks allows a 0, 1, 0, 1
       order that reaches only half the stated scatter rate, so the goal depended on the
       testbench's choice.
     - The workload stream puts point i in bank i mod 8, with the even points on ``pt0``
       and the odd ones on ``pt1``. Random and same-voxel rates are reported too.
     - bench run ``test=workload``: scatter rate 100% of the stated rate against the goal of
       98%
   * - R12
     - high
     - The registered reset reaches a partition two edges after the core reset releases.
       If the root gate closes in between, the bank's own reset register stays asserted,
       and the first CLEAR after reset loses its first request, so address 0 keeps old
       data. Zeroed memories in simulation hide it.
     - Every gate stays forced on until the release has passed the last partition
       register and every bank pipeline, plus one edge, and no command starts before then
       (the drain, seen as core_in_reset).
     - bench run ``test=reset_both``: memories filled before a reset, CLEAR as the first
       command after ``rst_n`` alone and after both resets, address 0 of every SRAM read back
   * - R13
     - high
     - A transfer sampled in the first ``hclk`` cycle after ``hresetn`` rises, with the
       fabric's ``ahb_hready`` high, meets an address register still in reset. The
       transfer is lost and answered OKAY. A testbench that ties ``ahb_hready`` to
       ``ahb_hreadyout`` hides it.
     - Address-phase control is captured by flops without reset. ``ahb_hreadyout`` stays
       low until the reset ends, then the transfer completes normally.
     - bench run ``test=reset_handshake``, with ``ahb_hready`` driven on its own and an
       access in each of the first cycles after ``hresetn``
   * - R14
     - high
     - The averaged grid had no defined binary point or rounding. Sum 3 and count 2 could
       leave as 1, 2 or 384, negative sums had a further choice, and a truncated 16-bit
       reciprocal gave 0 for sum 3 and count 3. The unit and the tensor engine could
       differ by a factor of 256.
     - The average is Q8.8, rounded to nearest. Ties cannot occur for counts up to 255.
       The 25-bit table reciprocal gives exactly that result for every reachable sum and
       count, checked exhaustively by the model (8,323,455 pairs, one bit of margin).
     - model self-test (exhaustive), bench runs ``test=cases`` and ``test=workload`` (every
       GRID_OUT beat against the expected averages)
   * - R15
     - medium
     - A command written while another was pending or running had no defined outcome.
       Queuing, ignoring and refusing were all possible readings, and a driver written for
       one hangs on another.
     - busy is set in ``hclk`` from the accepted write until the handshake completes or a
       core reset drops the command. A command written while it is set gets ERROR and
       leaves the pending command unchanged.
     - bench run ``test=ahb``: CMD writes while a command is pending and while a phase runs
       get ERROR and leave the running phase's results unchanged
   * - R16
     - high
     - The top's IR analysis was given no partition current. Eight partitions draw at
       least 121 mW in SRAMs alone and hold about 288,000 of the 320,000 cells, so the
       top could report under 2.0% while the real mesh drop is several times that.
     - The top's analysis carries each partition's full power, SRAM estimates included,
       spread over its M5 supply pins, and fails when a partition draws no current.
     - the sign-off command's analysis carries each partition's power of its own run, but
       draws it at the middle of each supply pin (``top-signoff-4``: 2.16% on VDD, open as a
       ``tool:`` row); the own analysis of ``make ir-levels`` draws it along the pins and fails
       when a partition draws no current
   * - R17
     - medium
     - The 3% static limit of each rail was shared out as 1.0% inside a partition and 2.0% at
       the top before any layout. On the layouts of release 1.0 the partition read 0.29% and
       the top 2.16% and 2.28%, 2.45% and 2.57% together: within 3%, yet the top failed its
       share, and the release bars failed with it.
     - The split follows the layouts: 0.5% inside a partition and 2.5% at the top (signoff
       limits of both levels, specification Power grid), with the grid as released. ``make
       ir-levels`` adds, per rail, the command's figures of both levels, and the partition's
       figure to the own analysis of the top, and fails if either sum passes 3%.
     - release run of 1.1: the partition's analysis 0.33% (``bank-signoff-11``) and the top's
       2.28% (``top-signoff-10``), each within its share, and ``make ir-levels`` of the same run
       within 3% per rail; seen to fail with the partition's analysis given as the top's
   * - R18
     - high
     - The partition was closed against budgets taken from an earlier top. The top was then
       placed again on the new views and its share of the paths into eleven port groups grew
       past those budgets (``req_outside`` 503.7 ps against 392). Flat timing still met,
       because the partition kept slack beyond its budgets on those pins, and ``make
       boundary-table`` passed, since it only wrote its table. A later change inside the
       partition that used its share up to a budget would have broken flat timing unseen.
     - Budgets derived again from the released top, each group's room shared between the
       sides by a stated rule (partition budgets document); the top's layout flow times the
       partition pins against budget views, each port arc moved by the partition's own
       slack, so that it is held to its share; ``make boundary-table`` fails where a need lies
       outside its budget in any mode and corner, or where flat slack is negative, and
       ``make boundary-table-release-check`` shows it failing on release 1.0's table.
     - ``make boundary-table`` of the release run of 1.1 (``flat-timing-9``): every group
       within its budgets at SS, TT and FF in both modes; ``make boundary-table-release-check``
       (a landing check) fails on release 1.0's table, as it must
   * - R19
     - high
     - At power-up the address-phase capture, which has no reset, can hold a transfer that
       no master made. With ``ahb_hready`` tied to ``ahb_hreadyout`` it held
       ``ahb_hreadyout`` low through the whole reset, and after the reset the held write
       completed: a held CMD write of GRID_OUT started a phase, and a held DIM, ORIGIN, SCALE
       or IRQ_ENABLE write left that register at the bus value.
     - During the reset only a transfer sampled at the last edge can hold
       ``ahb_hreadyout`` low, so a stale capture holds it for one edge at most before the idle
       bus replaces it (specification, Clocks, resets and modes).
     - bench run ``test=reset_power`` (the capture forced to a held write to CMD, DIM,
       ORIGIN_X, SCALE_X and IRQ_ENABLE at power-up and under both resets); fails on the RTL
       before the fix
   * - R20
     - high
     - A CMD write whose data phase ended at the first or second ``hclk`` edge that samples
       ``hresetn`` low took its phase code from a master in reset, and its request stood
       long enough for the core to start that phase: GRID_IN, CLEAR or SCATTER in place of
       the written one.
     - The request rises two edges after the data phase, so such a write's request meets
       the synchronized reset and never rises; busy counts the extra stage (interface
       document, The first access after a reset).
     - bench run ``test=reset_data_phase`` (``hresetn`` falling before, in and after the data
       phase, with another valid phase code on ``ahb_hwdata``); fails on the RTL before the
       fix
   * - R21
     - high
     - With the request two edges after the data phase, the payload took its copy of DIM,
       ORIGIN and SCALE one edge late, so a configuration write in the transfer right behind
       a CMD write entered that command. A SCATTER summed its points into the voxels of the
       new DIM, and a GRID_OUT under a DIM that any CMD would be refused for never ended.
     - The payload is loaded at the edge that accepts the CMD write, and the request still
       rises two edges later (interface document, Command and snapshot handshakes).
     - bench run ``test=config_behind_cmd`` (DIM, ORIGIN and SCALE written in the transfers
       right behind a CMD write of SCATTER, and an invalid DIM right behind one of
       GRID_OUT); fails on the RTL before the fix
