pvb_bank: port registers held under their pins
==============================================

The specification (Floorplan) keeps every port register of the partition within 15 um of its pin.
``bank-place-4`` holds them there: before global placement, the strip below the north edge is cut into
slices 4.32 um wide and 7.56 um deep, and each register whose D pin an input port reaches, or whose output
reaches an output port, joins a placement region over the slice under its pin. A register so held lies at
most 4.32 um across and 9.72 um down from its pin. The scan ports are left out, since their chain ends are
placed with the chains.

``bank-place-5`` placed the same scan netlist without the regions, to see what they cost. Unheld, the
timing-driven placement drew 414 port registers deep into the logic columns, the farthest 110 um from its
pin. Held, they cost no slack:

=================================  ==============  ==============
Figure                             place-4 (held)  place-5 (free)
=================================  ==============  ==============
port registers held                622 in 30       none
farthest from its pin (um)         12.8            110.2
registers beyond 15 um             0               414
WNS (ps)                           -6.9            -9.8
TNS (ps)                           -18.0           -15.9
hold, ideal clock (ps)             -9.0            -9.5
global route overflow              0               0
design area (um2)                  15,535          15,539
=================================  ==============  ==============

The flow keeps the regions. The distance is measured from the middle of the pin to the middle of the
register, in x plus y, by the repair stage on every run. The regions are inclusive, so other cells may
share the slices, and the clock tree and later repairs do not look at them: the distance has to be
measured again after the tree.
