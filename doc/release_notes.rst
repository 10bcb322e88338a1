Polegate-PVB release 1.1
========================

Release 1.1 of Polegate-PVB is the point-voxel branch unit as a hardened top ``pvb`` over eight
instances of the hardened partition ``pvb_bank``, in ASAP7 at 1.4 GHz. It is commit
``134a45c``, which the README names and which records the release run below, and ``make``
builds it from a clean checkout with the installed tools. Every file that the flow reads is as
at ``c6b38bd``, the checkout of the release run; the commits since changed documents and records
only. Release 1.0 is commit ``ab2694c``, and its notes are in that commit.

Changes since release 1.0
-------------------------

- RTL: the AHB-Lite register file no longer lets a reset create a transfer or a command. During
  the reset only a transfer sampled at the last edge can hold ``ahb_hreadyout`` low, and a CMD
  write's request rises two ``hclk`` edges after its data phase, so that a write whose data phase
  ends at an edge that samples ``hresetn`` low starts nothing (design review R19 and R20;
  interface document, The first access after a reset). The RTL is frozen at ``6dc4891``.
- Testbench: ``test=reset_power`` and ``test=reset_data_phase`` cover both cases and fail on the
  RTL before the mend.
- Limits: the 3% static drop of each rail is shared as 0.5% inside a partition and 2.5% at the
  top (specification, Power grid), with the grid as released.
- Budgets: the partition budgets were derived again from release 1.0's boundary table, half of
  each group's room to each side, and the partition was closed against them. The top's flow
  times the partition against budget views, so that it is held to its own share, and ``make
  boundary-table`` judges both shares at SS, TT and FF in both modes.
- The top's ECO stage moves a port register that is over 28 ps late behind a buffer of its own
  up the tree, with a wider driver on the net it joins; copies a clock-gate enable whose logic
  stands far from the gate beside the gate; routes nets that keep router markers once more; and
  its check also reads the register clock slew at TT.
- Documents: the interface document gives the port arbitration, the rates and DEVOX latency as
  built, the counters' lag, the reset edges and the outcomes that were left unstated.

Contents
--------

- The RTL, frozen at ``6dc4891``, with the testbench and the test plan.
- The constraints of both levels by mode (``func``, ``shift``), the partition's with the budgets
  of the partition budgets document.
- The flows of both levels from RTL to GDS, the partition's ECO stage and the top's ECO rounds
  included, and the hand-off views built by ``make views`` for each level: the GDS (the top merged
  with the partitions), the LEF abstract, Liberty at SS, TT and FF, the final netlist with and
  without supply pins, SPEF for each extraction corner and the resolved constraints of each mode
  (integration notes, Views).
- The sign-off configuration (``signoff/``), with the locked limits, and the project's own checks
  run by ``make signoff``.
- The specification, interface document, integration notes, partition budgets, test plan and
  design review.

Sign-off
--------

The figures come from the fifth release run recorded in ``runs/pvb_release_1.1.rst``: one ``make
signoff`` from a checkout of ``b1462c3`` that began with ``build/`` empty and ran from start to end
without a stop, and the two commands of ``make release`` in the same checkout, the partition's
while the top was laid out and the top's while the own checks ran. Both levels came out byte for
byte as the layouts of the scratch runs that were read before it.

============================  =====================================================================
Level or check                Result
============================  =====================================================================
``pvb_bank``                  SIGNOFF PASS (``bank-signoff-11``): setup +10.7 ps at SS, hold +7.2 ps
                              at FF, skew 17.4 ps, IR drop 0.33% and 0.27%, 46.9 mW
``pvb``                       SIGNOFF PASS (``top-signoff-10``): setup +4.8 ps at SS, hold +2.0 ps
                              at FF, port registers within 28.2 ps of the mean, IR drop 2.16% and
                              2.28%, 398.2 mW
own checks                    flat timing (setup +4.6 ps, hold +1.9 ps), clock record, boundary
                              table (every group within its budgets), idle power 8.48%, IR summed
                              2.50% and 2.55% (own analysis 1.21% and 1.26%), SLVT 17.4% and 17.3%,
                              floorplan, the partition's scan shift and the four-state run pass;
                              the top's scan shift failed to build and passed when run again
                              (the cause, a race in the simulator's makefile, mended in
                              ``766f0f7``; the ``make signoff`` of ``e1b403a`` passed every step)
release bars                  ``pvb_bank``: SIGNOFF PASS with ``--release`` (``bank-release-4``);
                              ``pvb``: SIGNOFF PASS with ``--release`` (``top-release-3``); their
                              figures as recorded
views                         every view of both levels built; every Liberty view within its
                              tolerance of the level's own port timing at every corner
============================  =====================================================================

Open items
----------

- Scan: only the shift has been simulated; capture and test patterns have not been run.
- The tied-fabric reset runs (``test=reset_power``, ``test=reset_data_phase``) run in two states
  only, and the sign-off command's bench, whose twelve runs are taken, does not run them (test
  plan, Simulations).
- A static drop grows with the current that the grid carries: with the grid as released, the
  top's 2.28% would reach its 2.5% at about 436 mW for the unit.

Limits of the figures
---------------------

The SRAM views are typical only, so every figure that rests on them (the partition's paths
through its SRAMs, power and IR drop) is an estimate. Idle power is from a gate-level run without
cell delays, so glitch power is left out.
