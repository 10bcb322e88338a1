Polegate-PVB release 1.0
========================

Release 1.0 of Polegate-PVB is the point-voxel branch unit as a hardened top ``pvb`` over eight
instances of the hardened partition ``pvb_bank``, in ASAP7 at 1.4 GHz. It is commit
``fbe0dae``, which the README names and which records the release run below, and ``make`` builds
it from a clean checkout with the installed tools. It was first declared at ``a875c89`` on the
same design, from a run that spanned two commits.

Contents
--------

- The RTL, frozen at ``f1de2ae``, with the testbench and the test plan.
- The constraints of both levels by mode (``func``, ``shift``) and the partition budgets.
- The flows of both levels from RTL to GDS, the top's ECO rounds included, and the hand-off views
  built by ``make views`` for each level: the GDS (the top merged with the partitions), the LEF
  abstract, Liberty at SS, TT and FF, the final netlist with and without supply pins, SPEF for
  each extraction corner and the resolved constraints of each mode (integration notes, Views).
- The sign-off configuration (``signoff/``), with the locked limits, and the project's own checks
  run by ``make signoff``.
- The specification, interface document, integration notes, partition budgets, test plan and
  design review.

Sign-off
--------

The figures come from the run recorded in ``runs/pvb_release.rst``: one ``make signoff`` from a
checkout of ``c07b7b8`` that began with ``build/`` empty and ran from start to end without a stop,
and ``make release`` after it in the same checkout. Every file that the flow reads is as at
``f9e62c3``; the commits since changed documents, pictures and records only. Both levels came out byte for
byte as in the run that the first declaration of this release, at ``a875c89``, named; that run
had begun at ``090c0ef`` and been pulled to ``f9e62c3`` in one checkout.

============================  =====================================================================
Level or check                Result
============================  =====================================================================
``pvb_bank``                  SIGNOFF PASS (``bank-signoff-5``): setup +4.7 ps at SS, hold +9.0 ps at
                              FF, skew 19.9 ps, IR drop 0.33%, 46.8 mW
``pvb``                       SIGNOFF OPEN (``top-signoff-5``): 28 checks pass; open: ir (a
                              ``tool:`` row); setup +6.9 ps at SS, hold +2.6 ps at FF, 397.8 mW
own checks                    all pass: flat timing (setup +4.6 ps, hold +2.6 ps), clock
                              record, boundary table, idle power 8.41%, summed IR 1.22% and
                              1.37%, SLVT 14.0% and 23.7%, floorplan, scan shift, four-state run
release bars                  ``pvb_bank``: SIGNOFF PASS with ``--release`` (``bank-release-2``),
                              its figures as recorded; ``pvb``: SIGNOFF FAIL with ``--release``
                              (``top-release-1``), on the IR row alone, its figures as recorded
============================  =====================================================================

Open items
----------

- The top's IR drop in the sign-off command's analysis: 2.16% on VDD and 2.28% on VSS against the
  top's 2.0%. The analysis draws each partition's 67 mA at the middle of each of its 22 supply
  pins, so the top's mesh must carry all of it to one row across each partition; the partition's
  cells draw it along the pins. This stays in ``signoff/pending`` as a ``tool:`` row; the release
  run tried it again and read the same figures. The project's own analysis, which cuts each pin
  into 10 um pieces and so draws the current along it, stands in: 0.93% on VDD and 1.04% on VSS,
  1.22% and 1.37% with the partition's drop. With the pins left whole it gives the command's
  figures exactly.
- The partition budgets of the request and response buses: derived from the placed top, they are
  larger than the figures that the partition's constraints use (partition budgets document); the
  boundary meets timing in flat timing because the partition has slack of its own. A rebuild of
  the partition against the derived figures missed by 16.7 ps after routing on its SRAM loop
  (``bank-budget-2``), so the constraints were not changed. After the release, the main
  line's partition constraints took the derived budgets, and both levels close against them
  (``bank-budget-18``, ``top-route-20``, record ``runs/pvb_bank_budgets.rst``); they are not part
  of this release.
- The top's release bars: ``signoff run --release`` at the top (``top-release-1``) ends SIGNOFF
  FAIL, since the release bars allow nothing open and the IR row above is open. Every other
  check passed and every figure agreed with the record.
- Power density: 397.8 mW over 0.273 mm2, 1.46 W/mm2, above the 1.2 W/mm2 up to which the
  specification takes the split of the IR limit between the levels to hold.
- The routing stages fail on any negative slack or router marker, whether or not
  ``signoff/pending`` lists it.

Limits of the figures
---------------------

The SRAM views are typical only, so every figure that rests on them (the partition's paths
through its SRAMs, power and IR drop) is an estimate. Idle power is from a gate-level run without
cell delays, so glitch power is left out.
