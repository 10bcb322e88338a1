Polegate-PVB release 1.0
========================

Release 1.0 of Polegate-PVB is the point-voxel branch unit as a hardened top ``pvb`` over eight
instances of the hardened partition ``pvb_bank``, in ASAP7 at 1.4 GHz. It is commit
``ab2694c``, which the README names and which records the release run below, and ``make`` builds it
from a clean checkout with the installed tools. Every file that the flow reads is as at
``9583713``, the checkout of the release run; the commits since changed documents and records only.

An earlier declaration of release 1.0, at ``fbe0dae``, is withdrawn. Its partition was closed
against the specification's first estimates of the port budgets (400 ps for every input and 450 ps
for every output). The placed top was then seen to need more than those on the request data, voxel
and beat inputs and the response data outputs, and a later hold on two outputs. Its record stays
in ``runs/pvb_release.rst``.

Towards release 1.1
-------------------

Release 1.1 is not declared yet. Since release 1.0 the locked limits share the 3% static drop of
each rail as 0.5% inside a partition and 2.5% at the top; the partition budgets were derived again
from release 1.0's boundary table and the partition closed against them; the top's layout flow is
held to its share of each boundary path by budget views; the boundary check judges every mode and
corner; and the top's ECO stage moves late port registers up its tree. The first release run of
1.1 (``runs/pvb_release_1.1.rst``) signed the partition off and met every budget in flat timing,
and failed the top's sign-off on one port register's clock skew. The ECO stage now moves that
register up the tree, which mends the skew but, as tried on the same layouts, leaves its clock slew
over the limit at TT; that remains to be mended.
The rest of these notes are release 1.0's.

Contents
--------

- The RTL, frozen at ``f1de2ae``, with the testbench and the test plan.
- The constraints of both levels by mode (``func``, ``shift``), the partition's with the budgets
  derived from the placed top (partition budgets document).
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

The figures come from the run recorded in ``runs/pvb_release.rst``: one ``make signoff`` from a
checkout of ``9583713`` that began with ``build/`` empty and ran from start to end without a stop,
and ``make release`` after it in the same checkout. Both levels came out byte for byte as the
layouts on which the closure runs were read (``bank-budget-18``, ``top-route-20``).

============================  =====================================================================
Level or check                Result
============================  =====================================================================
``pvb_bank``                  SIGNOFF PASS (``bank-signoff-8``): setup +1.6 ps at SS, hold +7.0 ps at
                              FF, skew 32.5 ps, IR drop 0.29%, 46.8 mW
``pvb``                       SIGNOFF OPEN (``top-signoff-7``): 28 checks pass; open: ir (a
                              ``tool:`` row); setup +14.0 ps at SS, hold +3.4 ps at FF, 397.8 mW
own checks                    all pass: flat timing (setup +2.4 ps, hold +3.4 ps), clock
                              record, boundary table, idle power 8.46%, summed IR 1.04% and
                              1.33%, SLVT 15.1% and 15.0%, floorplan, scan shift, four-state run
release bars                  ``pvb_bank``: SIGNOFF PASS with ``--release`` (``bank-release-3``),
                              its figures as recorded; ``pvb``: SIGNOFF FAIL with ``--release``
                              (``top-release-2``), on the IR row alone, its figures as recorded
views                         every view of both levels built; every Liberty view within its
                              tolerance of the level's own port timing at every corner
============================  =====================================================================

Open items
----------

- The top's IR drop in the sign-off command's analysis: 2.16% on VDD and 2.28% on VSS against the
  top's 2.0%. The analysis draws each partition's 67 mA at the middle of each of its 22 supply
  pins, so the top's mesh must carry all of it to one row across each partition; the partition's
  cells draw it along the pins. This stays in ``signoff/pending`` as a ``tool:`` row; the release
  run tried it again and read the same figures. The project's own analysis, which cuts each pin
  into 10 um pieces and so draws the current along it, stands in: 0.75% on VDD and 1.04% on VSS,
  1.04% and 1.33% with the partition's drop. With the pins left whole it gives the command's
  figures.
- The top's release bars: ``signoff run --release`` at the top (``top-release-2``) ends SIGNOFF
  FAIL, since the release bars allow nothing open and the IR row above is open.
- The partition budgets were derived from the top of ``fbe0dae``. The top of this release, placed
  and its tree built again over the new partition, needs more than the budgets on eleven port
  groups, the most on ``req_outside`` (503.7 against 392 ps) and ``req_sel_z`` (273.2 against
  170 ps). Every boundary group meets in flat timing (``flat-timing-6``), since the partition
  keeps slack of its own on those pins, so a change to either level needs flat timing again. A
  further round of derivation and closure would bring the budgets and the top together.
- Power density: 397.8 mW over 0.273 mm2, 1.46 W/mm2, above the 1.2 W/mm2 up to which the
  specification takes the split of the IR limit between the levels to hold.
- The top's routing stage fails on any negative slack or router marker, whether or not
  ``signoff/pending`` lists it.
- Scan: only the shift has been simulated; capture and test patterns have not been run.

Limits of the figures
---------------------

The SRAM views are typical only, so every figure that rests on them (the partition's paths
through its SRAMs, power and IR drop) is an estimate. Idle power is from a gate-level run without
cell delays, so glitch power is left out.
