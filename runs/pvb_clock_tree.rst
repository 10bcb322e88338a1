pvb: clock tree and its repair
==============================

Runs ``top-cts-1`` to ``top-cts-4`` built the tree of ``pvb`` on the placed database of
``top-place-22``, with the stage scripts of ``make top-cts top-cts-repair`` in a scratch build
folder. The tree builder reads the partition's clock tree path from its SS view (194 to 255 ps from
the ``clk`` pin to its flops) and balances the top's flops against the partition pin plus that path.
Root gates stand at the taps and their enable flops on the balanced branch, as the plan has it. All
figures are on estimated wires, at SS unless marked, with the SS and FF views of the routed partition.

Balance against the partitions
------------------------------

The first tree came out balanced without any hand work: the top's flops at a mean of 466 ps and the
partitions' pins at 250 ps, so the partitions' flops sit at about 250 + 217 = 467 ps. The later runs
kept that within 10 ps. The root gates are reached 280 to 320 ps before their enable flops (the plan
expected about 240 ps), and every enable path met after repair.

Clock gate enables
------------------

``top-cts-1`` missed setup after repair at one end only, an input port into a leaf clock gate::

    Startpoint: ft_tready (input port clocked by clk)
    Endpoint: u_feat_out.u_output_gate.u_cell
                          340.9 1054.9   clock network delay (propagated)
                         -118.0  916.9   library setup time
                                 -64.1   slack (VIOLATED)

The gate stands ahead of its 260 registers, so its clock arrives about 150 ps before theirs, and
placement repair had sized it to ``ICGx8DC``, whose enable setup at SS is about 108 ps against 60 ps for
``ICGx4``. The tree step now swaps each DC variant for the plain gate of the nearest drive and keeps the
DC variants out of later repairs.

``top-cts-2`` also let the tree builder copy clock gates (309 copies). The enables then fanned out to
copies spread over the band: ``pt0_tvalid`` reached ``u_point_in0.u_skid_gate`` through 255 ps of wire,
and setup before repair read -305 ps. The run was stopped and copies are not used.

Trunk rule
----------

``top-cts-3`` (DC gates swapped, no copies) closed to -40.9 ps after repair but spread badly at global
route (``top-route-1`` in the global route record): the flops' latencies went from 36 to 113 ps apart.
The non-default rule of twice the spacing then stood on every clock net that drives no flop, 321
nets on M4 to M7, including the nets behind the clock gates. The same database routed globally without
the rule spread 51 ps. ``top-cts-4`` keeps the rule to the trunk proper: the 44 nets of the tree ahead
of the gates that drive no flop, on M6 and M7 only. The width stays, since M6 and M7 allow only 32 nm
or 160 nm and up. In the same run the repair's estimates stopped pricing clock wires as M5; the tree
itself was identical, since the tree builder prices its nets by their layers.

================================  ==========  ==========  ==========  ==========
Figure (after repair)             cts-1       cts-2       cts-3       cts-4
================================  ==========  ==========  ==========  ==========
DC clock gates                    kept        swapped     swapped     swapped
gate copies                       none        309         none        none
nets on the trunk rule            363         321         321         44
top flops, SS (ps)                422 - 528   377 - 472   411 - 507   379 - 476
partition pins, SS (ps)           217 - 279   195 - 242   218 - 262   201 - 239
top flops, FF (ps)                278 - 378   not run     276 - 362   261 - 333
setup WNS, SS                     -64.1 ps    -305 ps     -40.9 ps    -0.7 ps
setup TNS, SS                     -64.1 ps    not run     -66.1 ps    -0.7 ps
hold WNS (FF)                     +6.3 ps     -31.2 ps    +6.2 ps     +6.2 ps
hold buffers (share of top area)  5,716       not run     6,511       5,494
                                  (4.54%)                 (5.16%)     (4.60%)
cells, SLVT share                 64,693,     not run     65,951,     64,096,
                                  24.0%                   22.8%       14.0%
================================  ==========  ==========  ==========  ==========

Latencies are the extreme arrivals with derates. ``cts-2`` was stopped during its repair; its
slacks are those before repair. The last end of ``cts-4`` is again ``ft_tready`` into ``u_grid_out.u_link_gate``.

Insertion and skew of ``top-cts-4`` at SS: the top's flops 379 to 476 ps, the partitions' flops about
201 + 194 = 395 to 239 + 255 = 494 ps, so every flop is within 650 ps and the whole block spans about
115 ps from the earliest to the latest arrival with derates (35.7 ps between midpoints at the top's
flops, 7.8 ps between partition pins). ``hclk`` reaches its 442 flops at 206 to 247 ps.

Not checked here
----------------

The trunk is the tree builder's, not a trunk placed by hand, and the clock nets may use M4 to M7.
Shift mode was not timed. The figures rest on estimated wires and on the partition's timing views;
sign-off's own skew and insertion checks were not run.
