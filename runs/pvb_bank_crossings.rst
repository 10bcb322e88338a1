pvb_bank: wires between the logic columns
=========================================

Runs ``bank-route-1`` to ``bank-route-3`` took the partition from the clock tree to global and detailed
routing. Timing is at SS with the slow and fast corners loaded together, port budgets from the mean clock
arrival, the SLVT cells of placement kept and no new ones added before routing (see below), and wires priced
by the platform's extraction rules.

Cause
-----

``bank-route-1`` used the floorplan of ``bank-place-4``. Its repair on estimated wires after the tree met
setup (+2.2 ps), but the same database read -276 ps (TNS -86,348 ps) on its global routes, and two rounds of
repair there reached only -114 ps. The failing paths were long wires, not logic. In the worst, a feature
register in the west column drove the adders of the east column::

    u_accum.feature_q[114]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   36.0 fF  584.3 ps slew  285.8 ps

and the devoxelizer's weight registers drove the lanes of the east column with 170 to 320 ps of wire, where
the best wire would take 40 to 70 ps. The SRAMs block M1 to M4, and M5 runs north to south, so a wire between
the two logic columns can cross only above the north tier or between the tiers. The gap between the tiers was
2.4 um. Of the 369 nets in the global routes that crossed x = 60 um (over the middle SRAM pair), 342 crossed in
the 17 um above the north tier, 49 ran in the 2.16 um margin under the core, and 4 used the gap between the
tiers. A net from the middle of the west column to the middle of the east one thus ran about 200 um.

Fixes
-----

``bank-route-2`` moved the north tier up to leave a channel of 8.64 um between the tiers (the north tier at
y 95.04, the band above it 8.88 um deep, which still holds the port registers 7.56 um under their pins). The
outline, utilization and pins are unchanged. On the global routes, TNS before repair fell from -86,348 to
-1,456 ps, and the repair reached -15.4 ps. Detailed routing then left two M4 spacing violations along the
whole height of both tiers, between the two middle SRAMs, which stood 20 nm apart where M4 wants 72 nm next
to wide metal. Extracted, setup read -97 ps: the crossing nets had been packed into the mouths of the
logic columns at the channel (123 to 128% of what detailed routing can fill), and detailed routing led them
round, which gave one of them 35.5 fF of wire for the 24.2 fF that the global route had.

``bank-route-3`` widened each SRAM's slot to its width plus 72 nm, rounded to whole sites, so that the middle
pair stands 74 nm apart, and put soft placement blockages over the channel where it crosses the SRAM columns,
so that its rows keep their taps but hold no logic. Detailed routing then ended clean in 49 s, and the
extracted slack came within 5 ps of that of the global routes.

============================  ==============  ==============  ==============
Figure                        route-1         route-2         route-3
============================  ==============  ==============  ==============
channel between the tiers     2.4 um          8.64 um         8.64, kept free
placement WNS (ps)            -6.9            -13.5           -3.9
global route WNS, TNS (ps)    -194.6, -67746  -15.4, -123     -22.1, -390
global route hot spot         125%            128%            121%
router violations             not routed      2               0
routed WNS, TNS (ps)          not routed      -97.3, -14175   -26.7, -420
after repair on routes (ps)   not routed      no gain         -11.7, -157
hold, FF, routed (ps)         not routed      +5.0            +8.3
SLVT share                    10.0%           6.7%            8.5%
============================  ==============  ==============  ==============

SLVT
----

A threshold swap costs no area, so with SLVT free the repair after the tree took SLVT for 51.7% of the cells
(limit 28%), and a second round of repair on the global routes of ``bank-route-1`` took it to 49.5%. The
stages from the tree to global routing therefore keep the SLVT cells that placement chose and add none but
for a last pass on the few failing cells; the repair on routed wires may use SLVT, since it changes few cells.
Each stage prints the share.

Not checked
-----------

These three runs were in a scratch folder and did not reach the sign-off command. The hot spot beside the
count SRAM (121%) is still there; the count SRAM splits the west column into two strips of 11.4 um.
