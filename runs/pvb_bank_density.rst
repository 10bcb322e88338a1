pvb_bank: target density of global placement
============================================

At the target density of 0.60 (``bank-place-4``) the timing-driven placement packs the logic into the
northern two thirds of the logic columns, towards the ports, and leaves the southern third almost empty
(see the picture of the placed partition). ``bank-place-6`` placed the same scan netlist at a target of
0.45, with everything else unchanged, to see whether spreading the cells pays.

==============================  ==============  ==============
Figure                          0.60 (place-4)  0.45 (place-6)
==============================  ==============  ==============
WNS (ps)                        -6.9            +13.2
TNS (ps)                        -18.0           0.0
hold, ideal clock (ps)          -9.0            -6.8
cells                           27,269          28,708
SLVT share                      22.7%           25.9%
design area (um2)               15,535          15,643
die above 100% in trial route   6.2%            5.4%
global route overflow           0               0
==============================  ==============  ==============

The lower density gains 20 ps of setup slack, but for 1,439 more cells and an SLVT share 2.1 points under
its limit of 28%, which the repairs after the clock tree will raise further. The flow keeps 0.60, which
meets the placement target of -36 ps with 5.3 points of SLVT in hand. If the routed partition misses, a
lower density is the first setting to try, together with a way to hold the SLVT share.
