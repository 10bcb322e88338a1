Polegate-PVB release 1.2
========================

Release 1.2 of Polegate-PVB is the point-voxel branch unit as a hardened top ``pvb`` over eight
instances of the hardened partition ``pvb_bank``, in ASAP7 at 1.4 GHz. It is commit ``14959bc``,
which the README names and which records the release run below, and ``make`` builds it from a
clean checkout with the installed tools. Every file that the flow reads is as at ``5bc6f20``,
the checkout of the release run; the commits since changed documents and records only. Release
1.1 is commit ``134a45c``, and its notes are in that commit.

Changes since release 1.1
-------------------------

- RTL: the command payload, with its copy of DIM, ORIGIN and SCALE, is loaded at the edge that
  accepts the CMD write, so a configuration write in the transfer right behind it is left to
  the next command (design review R21; interface document, Command and snapshot handshakes).
  The request still rises two ``hclk`` edges after the data phase, so the reset behaviour of
  release 1.1 stands. The RTL is frozen at ``7bcc1e0``. The partition's RTL and layout are
  unchanged.
- Testbench: ``test=config_behind_cmd`` writes DIM, ORIGIN and SCALE in the transfers right
  behind CMD writes of SCATTER and GRID_OUT, and fails on the RTL before the mend.
- Flow: the top's ECO repairs hold with every port's min delay moved 5 ps, so that a port path
  keeps its hold when sign-off counts the port delays from another register than the flow.
- Documents: the interface document says when the scatter turn passes between the ports, and
  at which edge the command payload is loaded.

Contents
--------

- The RTL, frozen at ``7bcc1e0``, with the testbench and the test plan.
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

The figures come from the release run recorded in ``runs/pvb_release_1.2.rst``: a checkout that
began with ``build/`` empty at ``cc2fa2a`` and ran one whole ``make signoff`` there, in which flat
timing found one hold path 0.8 ps short; the same checkout moved to ``5bc6f20``, whose ECO
repairs port paths with a hold margin, laid the top's ECO rounds out again and ran every step of
``make signoff`` after the partition's, whose inputs had not changed. The release bars of both
levels ran in the same checkout, the partition's beside the top's ECO rounds and the top's
beside the own checks.

============================  =====================================================================
Level or check                Result
============================  =====================================================================
``pvb_bank``                  SIGNOFF PASS (``bank-signoff-13``): setup +10.7 ps at SS, hold +7.2 ps
                              at FF, skew 17.4 ps, IR drop 0.33% and 0.27%, 46.9 mW; the layout of
                              release 1.1
``pvb``                       SIGNOFF PASS (``top-signoff-13``): setup +1.8 ps at SS, hold +5.0 ps
                              at FF, port registers within 32.6 ps of the mean, IR drop 2.16% and
                              2.28%, 398.0 mW
own checks                    flat timing (setup +1.8 ps, hold +5.0 ps), clock record, boundary
                              table (every group within its budgets), idle power 8.74%, IR summed
                              2.50% and 2.55% (own analysis 1.20% and 1.18%), SLVT 17.4% and 17.9%,
                              floorplan, the scan shift of both levels and the four-state run pass
release bars                  ``pvb_bank``: SIGNOFF PASS with ``--release`` (``bank-release-5``);
                              ``pvb``: SIGNOFF PASS with ``--release`` (``top-release-4``); their
                              figures as recorded
views                         every view of both levels built; every Liberty view within its
                              tolerance of the level's own port timing at every corner
equivalence                   the top's routed netlist proved equal to the RTL of ``7bcc1e0``
============================  =====================================================================

Open items
----------

- Scan: only the shift has been simulated; capture and test patterns have not been run.
- The testbench leaves one mutant alive, the count-2 average bit of the devoxelizer.
- The tied-fabric reset runs (``test=reset_power``, ``test=reset_data_phase``) run in two states
  only, and the sign-off command's bench, whose twelve runs are taken, does not run them or
  ``test=config_behind_cmd`` (test plan, Simulations).
- A static drop grows with the current that the grid carries: with the grid as released, the
  top's 2.28% would reach its 2.5% at about 436 mW for the unit.

Limits of the figures
---------------------

The SRAM views are typical only, so every figure that rests on them (the partition's paths
through its SRAMs, power and IR drop) is an estimate. Idle power is from a gate-level run without
cell delays, so glitch power is left out.
