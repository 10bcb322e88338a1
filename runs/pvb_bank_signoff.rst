pvb_bank: whole sign-off run
============================

``signoff run signoff/pvb_bank.toml -j 8`` on the routed partition of run ``bank-route-9``, with the
RTL of commit 7692b23 (the partition's netlist is byte-identical to the one that run routed) and
an empty pending list, ended in 23 minutes with::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS pvb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The testbench was being extended in the working tree while the run read it, so the bench,
coverage, gate-level and mutant items rest on the committed bench of 7692b23 or on part of that
extension; a second whole run on the committed extension is listed in the README.

==========================  ==================================  ========================
Figure                      Result                              Bar
==========================  ==================================  ========================
setup slack, SS             +5.8 ps                             at least 0
hold slack, FF              +7.9 ps                             at least 0
clock latency, skew         217 ps, 25.6 ps                     skew at most 60 ps
clock-pin slew at TT        33.9 ps                             at most 60 ps
port-register skew          8.7 ps                              within 30 ps of the mean
lines, branches covered     100% (156), 100% (62)               at least 90%
mutants caught              28 of 30, control 20 of 20          26 of 30, 14 of 20
power at TT, IR drop        46.8 mW, 0.42% (estimates)          drop at most 1.0%
router and DRC markers      0, 0                                0
cells, cell area            30,520, 4,218 um2                   at most 108,000 cells
==========================  ==================================  ========================

The two surviving mutants are a stuck bit in the carry-save tree of lane 5
(``pvb_bank_devox.sv``, line 224) and the reset's forcing of the front clock gate open
(``pvb_bank.sv``, line 163). Power and IR drop rest on the typical-only SRAM views and are
estimates.
