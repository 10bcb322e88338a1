Release 1.2: the command's copy of the configuration
=====================================================

The payload mend of ``7bcc1e0`` (design review R21) changed the RTL of the top after its
freeze, so the top was laid out again, proved equal to the RTL and signed off again. This
record holds every run that decided something on the way, the failed one too.

Scratch layout of the top, at 7bcc1e0 (top-route-26)
----------------------------------------------------

``make top-gds top-routed-picture`` in the main checkout, whose partition was that of
``bank-signoff-12``, took 11 minutes from synthesis to GDS. Synthesis gave 48,083 cells
(48,658 before); no flop was added, since the payload flops now load on the accepting edge.
Placement repair ended at -8.1 ps of setup (``u_reduce`` to ``scan_out[32]``), against
-58.6 ps for release 1.1's placed top, and the later stages closed as before. The ECO check
read::

    eco check: 1615 port registers at SS, the farthest u_grid_in.taken_last$_DFFE_PP_/CLK at -32.6 ps from the mean
    eco check: 13820 register clock pins at TT, the highest slew 30.2 ps at u_reduce.gen_pair[1].sum_q[22]$_DFF_P_/CLK
    eco check: setup 3.9 ps, hold 1.6 ps, electrical violators none

``make equiv-top`` on the placed database proved the netlist equal to the RTL of ``7bcc1e0``
(3,193 compare points, 13,873 registers, 14.9 s on 4 threads).

First run, at cc2fa2a
---------------------

A clone of the repository at ``cc2fa2a`` (the mend and its test) with an empty ``build/`` ran
``make signoff SIGNOFF_RUN_JOBS=8`` from 20:46 to 22:44 UTC (1 hour 58 minutes, at most
20,556,180 kB in one process). It printed::

    pass signoff-bank (985 s)
    pass signoff-top (3961 s)
    FAIL flat-timing (226 s)
    pass clock-record (10 s)
    pass boundary-table (108 s)
    pass idle-power (874 s)
    pass ir-levels (454 s)
    pass slvt-final (4 s)
    pass floorplan-final (66 s)
    pass scan-final (378 s)
    pass gate-four-state (19 s)
    10 passed, 1 failed

The partition came out byte for byte as release 1.1's (``final.def`` f491a2e6...), and the top
as the scratch layout above (``final.def`` 6ca4fa43..., ``final.v`` 79c389fb...).

``bank-signoff-13`` passed with the figures of ``bank-signoff-12``. ``top-signoff-12``::

    SIGNOFF PASS pvb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +1.8 ps at SS (``gin_tdata[98]`` to ``u_grid_in.hold_data[98]``), hold +1.5 ps at FF
(``gout_tready`` to ``u_grid_out.gout_tvalid``), port registers within 32.6 ps of the mean
(``u_grid_in.taken_last``), skew 52.0 ps, register clock slew 30.2 ps at TT, IR drop 2.16% and
2.28%, 398.0 mW, 48,075 cells synthesized and 66,921 placed, lines 99.4% and branches 98.4%,
mutants 96.7% killed (the same survivor, the count-2 average bit of the devoxelizer) and
control mutants 100%.

Flat timing (``flat-timing-10``) failed on one path::

    func   FF     hold      -0.8  gin_tvalid -> u_grid_in.taken_all$_DFFE_PP_/D
    FAIL: negative flat slack in func FF hold -0.8 ps, shift FF hold -0.8 ps

The same path read +1.9 ps in the top's sign-off and +1.6 ps in the flow's ECO check. Of the
ten worst hold paths at FF, every other one agreed between flat timing and sign-off within
0.1 ps. Two differences add up on this one:

- Port delays count from the register nearest the mean clock arrival of each timing session.
  Sign-off's, which flat timing takes from its resolved constraints, is
  ``u_feat_out.ft_tdata[123]`` at 329.3 ps; the flow's session stood at 331.7 ps.
- The path's last gate is an AO32 whose B1 and B2 both follow ``gin_tvalid``. The layout tools,
  flat timing's sessions among them, time such inputs as switching together (11.6 ps);
  sign-off times them one at a time (14.2 ps).

The flow saw the second and not the first, sign-off the first and not the second; flat timing
saw both. The other own checks passed: clock record (``clock-report-8``), boundary table,
idle power 8.73% (7.907 against 90.562 mW, ``idle-power-8``), IR summed 2.50% and 2.55% (own
analysis 1.20% and 1.18%), SLVT 17.4% and 17.9%, the floorplan, the scan shift (4 and 40 chains,
5,845 cycles at the top, chain 39 of 444 flops) and the four-state run. The release bars were
not run.

What this decided (``5bc6f20``): the top's ECO repairs hold with every port's min delay moved
5 ps against the session's own reference, for that repair alone. 5 ps covers the 2.4 ps here
at FF and the 3.3 ps at SS on release 1.1's second layout.

The fix on the scratch layout (top-route-27)
--------------------------------------------

In the main checkout the ECO rounds, the finish and the GDS ran again (8 minutes). The first
round found 4 input ends under the margin and added 13 hold buffers. The ECO check read setup
+3.9 ps at SS and hold +5.0 ps at FF, and hold buffers stood at 6.40% of the top's cell area
(limit 7%; 6.39% before). ``make equiv-top`` on the final database proved the routed netlist equal to the
RTL (3,193 compare points, 23.7 s), and ``make equiv-top-broken`` on it ended not equivalent
(``ahb_hrdata[14]``), as it must.

Second run, at 5bc6f20: the release run
---------------------------------------

The same checkout was moved to ``5bc6f20``, which changed ``flow/top/eco.tcl``, the four-state
bench's list of runs and documents; no input of the partition changed. From 22:56 UTC the
top's ECO rounds, finish and GDS ran again (8 minutes) beside the partition's release bars, and
then ``make signoff SIGNOFF_RUN_JOBS=8`` ran every step after the partition's, which passed in
the first run on the same partition and was not run again (``SIGNOFF_STEPS`` given without
``signoff-bank``). The top's release bars ran after its step had passed, beside the own checks,
and ``make views views-check`` beside them. No two sign-off runs overlapped, except the top's
release bars with the own checks, as in release 1.1's run. ``make signoff`` printed::

    pass signoff-top (3332 s)
    pass flat-timing (220 s)
    pass clock-record (11 s)
    pass boundary-table (116 s)
    pass idle-power (839 s)
    pass ir-levels (448 s)
    pass slvt-final (5 s)
    pass floorplan-final (74 s)
    pass scan-final (353 s)
    pass gate-four-state (22 s)
    10 passed, 0 failed

The top came out byte for byte as the scratch layout of ``top-route-27`` (``final.def``
322f59ec..., ``final.v`` f1e9f51a...). ``runs/signoff.csv``, ``runs/clock_report.rst`` and the
routed picture of the top were rewritten by the run and are committed as it wrote them.

``bank-release-5`` (``signoff run signoff/pvb_bank.toml -j 8 --release``, 11 minutes)::

    SIGNOFF PASS pvb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``top-signoff-13`` (``signoff run signoff/pvb.toml -j 8 --record``, 55 minutes)::

    SIGNOFF PASS pvb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  slack        setup/func/SS: 0.001792 ns (at least 0), gin_tdata[98] to u_grid_in.hold_data[98]$_DFF_P_/D
                       hold/func/FF: 0.005031 ns (at least 0), u_feat_out.gen_entry[6].entry_q[67]$_DFF_P_/QN
                       to u_xbar.gen_slice[2].gen_bank[1].data_q[115]$_DFFE_PP_/SI
    PASS  clocks       port_skew/func/SS/clk: 0.032631 ns (at most 0.0357), u_grid_in.taken_last$_DFFE_PP_/CLK
                       slew/func/TT: 30.207 ps (at most 60); 0 of 13820 pins over
    PASS  ir           drop/VDD: 2.1643 % (at most 2.5); drop/VSS: 2.2836 % (at most 2.5)

Setup +1.8 ps at SS and hold +5.0 ps at FF, the partitions by their views; skew 52.0 ps;
398.0 mW; 48,075 cells synthesized and 66,934 placed; lines 99.4% and branches 98.4%, mutants
96.7% killed and control mutants 100%.

``top-release-4`` (``signoff run signoff/pvb.toml -j 8 --release``, 60 minutes, from 00:03 to
01:03 UTC beside the own checks)::

    SIGNOFF PASS pvb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       25 of 25 items passed

The own checks:

==================  ========  =========================================================================
Step                Seconds   Result
==================  ========  =========================================================================
flat-timing         220       pass: setup +1.8 ps at SS, hold +5.0 ps at FF, every mode and corner;
                              every port path at least +6.6 ps of hold at FF, ``gin_tvalid``'s too;
                              boundary paths at least +43.8 ps and +34.3 ps (``flat-timing-11``)
clock-record        11        pass: every pin of flat timing's worst paths within 0.5 ps of the
                              report (``clock-report-9``): skew 56.5 ps across the block and
                              17.5 ps within a partition at SS, latest derated insertion 567.4 ps,
                              hold buffers 6.40% and 2.38%
boundary-table      116       pass: every group's needs within its budgets at SS, TT and FF in both
                              modes; the least in hand 13.0 ps for the top (``rsp_data`` hold at SS)
idle-power          839       pass: 7.912 mW idle against 90.566 mW full load, 8.74% (``idle-power-9``)
ir-levels           448       pass: partition 0.33% and 0.27%, top 2.16% and 2.28% by the command
                              (2.50% and 2.55% summed) and 0.86% and 0.91% by the own analysis
                              (1.20% and 1.18% summed)
slvt-final          5         pass: partition 17.4%, top 17.9%
floorplan-final     74        pass
scan-final          353       pass: 4 and 40 chains, 1,945 and 5,845 cycles, the chain lengths of
                              release 1.1
gate-four-state     22        pass: every control output known from 5.4 ns, resets released at 28.6 ns
==================  ========  =========================================================================

The clock tree of this top reaches its sinks 65 to 90 ps later than release 1.1's (top flops
478.7 to 530.6 ps at SS against 396.1 to 441.2 ps), within the limits of insertion and skew; the
budgets count from the mean arrival, so they moved with it. The cause was not looked into.

``make views views-check`` built every view of both levels from these layouts and found no port
of a Liberty view outside its tolerance at any corner::

    pvb SS: largest port difference -1.41 ps (ahb_hrdata[30] output max), nearest port at 15% of its tolerance; 0 misses
    pvb TT: largest port difference -1.20 ps (ahb_hrdata[30] output max), nearest port at 19% of its tolerance; 0 misses
    pvb FF: largest port difference -0.89 ps (ft_tdata[25] output max), nearest port at 17% of its tolerance; 0 misses

``python3 flow/views/latency.py build/views/pvb`` gave the clock latency table of the integration
notes (``clk`` 453.3 to 527.5 ps at SS, ``hclk`` 223.1 to 237.6 ps).

What this decided: release 1.2 is declared on this run. The whole run took from 20:46 to 01:03
UTC, the first ``make signoff`` 1 hour 58 minutes, the second 41 minutes after the top's ECO
rounds.
