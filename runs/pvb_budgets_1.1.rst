Budgets that hold at both ends: runs for release 1.1
=====================================================

Release 1.0's boundary table (``runs/boundary_table_1.0.rst``) showed the top needing more than
the partition's budgets on eleven port groups. These runs derived the budgets again, closed the
partition against them, chose the method that holds the top's layout flow to its share, and
rebuilt the top with it. All ran in a scratch checkout (``build/`` on its own folder), at 8
threads for the partition's stages and 4 for the top's unless stated.

bank-budget-19: rsp_data at the middle of its room
--------------------------------------------------

``make bank`` with every group at the budget that ``flow/flat/derive_budgets.py`` gave by half
of its room, ``rsp_data`` included: 533 ps and -40 ps, the middle of a room of 3.1 ps for setup
and 15.5 ps for hold.

The partition did not close. Its ECO check read -43.3 ps of setup at SS (TNS -4,266 ps) and
-0.4 ps of hold at FF. Every listed path ran from a response register to an ``rsp_data`` pin
through two hold buffers: hold repair had padded the outputs for the later hold (-40 against
-29 ps) and left them short of the earlier setup (533 against 511 ps). At global route the
sum SRAMs' loop had also read -53.8 ps, which the later stages won back. What this decided:
``rsp_data``'s window inside the partition is the narrower side's, and the derivation keeps the
pair that the partition was closed against wherever a room is under twice the least that each
side keeps (3 ps).

bank-budget-20: the budgets as derived
--------------------------------------

``make bank`` with the derived budgets, ``rsp_data`` at 511 and -29 ps (``42bcbeb``). The ECO
check read +6.5 ps of setup at SS and +1.9 ps of hold at FF, on the flow's extraction; the whole
flow took 4 minutes 8 seconds. Rebuilt a second time from the same inputs, the final DEF came
out byte for byte the same (SHA-256 ``f491a2e6...``).

``signoff run signoff/pvb_bank.toml -j 7``::

    SIGNOFF PASS pvb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +10.7 ps at SS and hold +7.2 ps at FF (against +1.6 and +7.0 in release 1.0), 46.9 mW, IR
drop 0.33% on each rail (an estimate), 24,661 cells synthesized and 30,002 placed. Alone on the
new budgets its port groups keep at least 21.6 ps of setup (``rsp_data``, at SS) and 10.2 ps of
hold (``req_data``, at FF).

budget-view-1 and budget-view-2: the method that holds the top
--------------------------------------------------------------

Each candidate budget view was built from release 1.0's partition and its budgets, and release
1.0's routed top (``7_4_eco`` on its own extraction) was timed against it at SS and FF with the
flow's scripts. Each partition pin's worst setup slack at SS and hold slack at FF was compared
with that pin's share in release 1.0's boundary sessions: its flat slack less the partition's
slack alone on the same pin. 5,040 pins; differences in ps, positive where the view gave the top
more than its share:

=====================================================  ============  ============  ============  ============
View                                                   in, setup     in, hold      out, setup    out, hold
=====================================================  ============  ============  ============  ============
``budget-view-1``: each arc at the complement of its   -16.5 to 4.3  -11.3 to      -20.2 to      13.9 to 42.1
budget from the reference clock, derates off                         -2.1          27.9
``budget-view-2``: each arc moved by the partition's   -0.1 to 0.3   -0.4 to 0.0   -13.1 to      -23.9 to 7.1
slack (no least)                                                                   -2.1
=====================================================  ============  ============  ============  ============

The first form counts every arc from the reference register's arrival as the partition's
sign-off times it, and so rests on the flow's own timing of the partition agreeing with
sign-off's. It does not: on ``rsp_data[80]`` at FF a session of the flow's scripts on the same
layout read 3.7 ps of hold where sign-off read 20.9 ps, against the same reference register at
the same arrival. Sign-off reads the clock gates' Liberty arcs without their conditions and
reads a parasitics file per corner; which of the two makes the difference was not separated.
Both the response registers and the reference register stand behind clock gates. The form gave
the top up to 42 ps of output hold that flat timing does not give. The second form takes the
partition's share from sign-off itself, carries no such term, and was chosen, with 3 ps of setup
and 6 ps of hold as the least that the top keeps.

top-route-21 was started on the first form and stopped once the second replaced it; it was not
read.

top-route-22: the top on the budget views
-----------------------------------------

``make top-gds top-routed-picture`` at ``f5ca58b``'s flow over ``bank-budget-20``, every stage
on the budget views; 29 minutes 41 seconds, a rebuild of the partition to the same layout and
its budget timing run included:

==============  =============  ===========  =========================================
Stage           Setup at SS    Hold at FF   Release 1.0's top at the same stage
==============  =============  ===========  =========================================
tree            -208.1         -50.3        -138.4 and -36.9
tree repaired   -49.9          +10.0        -27.2 and +10.0
global route    +0.3           +5.3         +8.6 and +7.9
route           +5.4           +3.7         +7.7 and +7.2
ECO check       +10.3          +1.4         (on sign-off's extraction)
==============  =============  ===========  =========================================

The worst path before the tree's repair ran from the port ``pt1_tvalid`` to the enable of its input clock
gate, a path of the top's own; the budget views make the boundary paths count as they should,
not more.

top-slack-22, flat-timing-7 and the boundary table: the scratch check
---------------------------------------------------------------------

``signoff run signoff/pvb.toml --only slack -j 4 --out build/signoff/pvb_t22`` on that top (33
minutes, beside the release run's partition)::

    PASS  slack        36 of 36 items passed, 1959 s
    SIGNOFF PARTIAL pvb (not signed off): 1 passed

Setup +11.5 ps at SS and hold +1.3 ps at FF, the partitions by their real views. Then ``make
flat-timing boundary-table`` on those parasitics and resolved constraints with the partition of
``bank-budget-20`` (``FLAT_BUILD=build/flat_t22``, 4 threads): flat timing passed, +11.2 ps of
setup at SS and +1.4 ps of hold at FF, the boundary groups at least +46.4 ps and +26.9 ps. The
boundary table stopped at func TT on its own consistency check (the worst pin and worst path of
``rst_n``'s hold at 99.3 and 99.4 ps, each rounded on its own), which ``9d5f3e9`` widened to the
rounding; on the same sessions the table then passed: every group's needs within its budgets in
both modes at SS, TT and FF. The closest were ``rsp_data`` at SS, needing 493.7 ps of its 511
(the partition alone +21.6 ps), and the hold of ``rsp_data`` at FF, needing -15.8 ps against its
-29 (the partition alone +17.9 ps). ``make clock-record``, ``slvt-final``, ``floorplan-final``,
``gate-four-state`` and ``scan-final`` passed on the same layouts; the chain lengths are release
1.0's.

The release run's checkout built both levels byte for byte as these (the partition's
``final.def`` ``f491a2e6...``, the top's ``46ef18c9...`` and its ``final.v``).
