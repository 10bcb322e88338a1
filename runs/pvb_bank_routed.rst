pvb_bank: routed partition and its sign-off
===========================================

Run ``bank-route-9`` is ``make bank-final`` from the RTL with the floorplan of ``bank-route-3`` (channel of
8.64 um between the tiers, kept free of cells over the SRAM columns, middle SRAMs 74 nm apart). After
placement the flow runs:

================  ============================================================================
Stage             What it does
================  ============================================================================
``cts``           tree from ``clk`` to 2,457 flops, nine leaf gates and nine SRAM clock pins, SLVT
                  buffers, ``-max_skew 40``, trunk nets on M4 and M5 at twice the spacing
``cts_repair``    a buffer for each port that meets logic, constraints read again so that the
                  port budgets take the tree's mean arrival, setup and hold repair with SS and FF
                  loaded, two rounds
``global_route``  global route at 75% of the tracks, one repair, the touched nets routed again
``route``         detailed route, repair on extracted wires (each round routed and extracted
                  again), checks
``finish``        fillers of each threshold, final database, DEF and netlist
GDS               the DEF streamed by KLayout with the platform's layer map and merged with the
                  cells' layouts; the SRAMs have none and stay empty
views             abstract LEF, and Liberty at SS, TT and FF, each in a session of its own, from the
                  constraints without input drivers, on extracted wires
================  ============================================================================

Global routing and its repair
-----------------------------

With the floorplan settled, the flow still varied by 20 ps from run to run at detailed routing, because
the global router filled the mouths of the logic columns past what detailed routing could fill and the
detailed routes went round:

================================  =========  =========  =========  =========  =========
Figure                            route-4    route-5    route-6    route-7    route-8
================================  =========  =========  =========  =========  =========
port buffers (7 ports)            no         yes        yes        yes        yes
routes after global repair        all        all        touched    touched    touched
global routing capacity           100%       100%       100%       75%        80%
global route WNS (ps)             -29.1      -59.7      -12.4      -7.8       -15.2
detailed route WNS, unrepaired    not kept   -34.9      -46.1      -31.2      -25.3
after repair on routes (ps)       -6.4       -21.5      -19.8      -2.3       -10.3
================================  =========  =========  =========  =========  =========

Routing again only the nets that the repair touched (``route-6``) kept the global routes steady, and a
quarter less room for the global router, as the platform sets (``route-7``), brought the detailed routes
within 25 ps of the global ones and the repair on routed wires to -2.3 ps in three rounds. At that setting
the global router reports an overflow of 34 gcell edges by one track each against the reduced room
(``0 edges short of tracks``); the detailed route ends with no violation. ``route-8`` tried 80%, which left
6 such edges and 8 ps less slack. ``route-6`` was stopped after its third round of repair.

``route-4`` reached the sign-off command (setup -3.1 ps at SS in the accumulate loop, 14 endpoints, TNS
-20.4 ps) and failed its check of port buffers on two ports::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: req_valid, scan_out[3]

``req_valid`` feeds its reset gate, and the last flop of chain 3 also drives an inverter of the response.
The stage after the tree now gives each port that meets logic a buffer of its own (``req_valid``,
``rsp_valid``, ``scan_en``, ``scan_out[0]`` to ``[3]``), with the port kept on its own net, and holds
them by ``set_dont_touch``. A first version moved the port to a new net, which the netlist writer then
gave the old net's name; sign-off found the fight and the loop (structure, equiv) and the run was
stopped. The repair on routed wires now aims 5 ps past zero, which took ``route-9`` from -15.3 ps at its
first extraction to +4.9 ps.

Results
-------

Timing is the sign-off command's, on its own extraction, with 5% derates (10% on the SRAMs, whose view is
typical only, so figures on SRAM paths are estimates) and the port budgets of 400 and 450 ps.

========================================  ==========================================
Figure                                    bank-route-9
========================================  ==========================================
setup WNS, func: SS, TT, FF (ps)          +5.8, +91.1, +134.5 (TNS 0)
hold WNS, func: SS, TT, FF (ps)           +20.7, +13.1, +7.9
setup, hold, shift (ps)                   +9,292 at SS, +7.9 at FF
insertion at flops, SS (early to late)    193.6 to 255.2 ps, mean 219.4
insertion at SRAM clock pins, SS          199.7 to 244.5 ps, mean 221.8
insertion, TT and FF (sign-off mean)      172.6 and 149.6 ps
skew (sign-off), port register skew       25.6 ps, 8.7 ps
spread of midpoints, flops and SRAMs      27.0 ps at SS, 19.8 at FF
clock pin slew (sign-off)                 33.9 ps
hold buffers                              1,622 cells, 144.5 um2, 3.43% of cell area
cells, SLVT                               30,520 placed, 4,501 SLVT (14.7%)
cell area, design area                    4,217.8 um2, 15,912 um2 (66.1% of the core)
wire, vias                                301,843 um, 316,503
router violations, DRC, LVS               0, 0 (14,459 stock markers), pass
power, IR drop (workload, estimate)       46.8 mW, 0.42% (2.9 mV)
global route                              34 gcell edges over the reduced room
========================================  ==========================================

The clock figures of the flow's own report (``build/pvb_bank/reports/route_clock.txt``) are early and late
arrivals with derates at each corner; the sign-off command's latency is the mean at the registers. The
hold buffers are the cells that hold repair named ``hold*``. Insertion at SS is 217 ps against the plan's
200 ps for the partition tree; the total of the plan's budgets is then 537 ps of the 650 ps limit.

Sign-off
--------

``signoff run signoff/pvb_bank.toml -j 8 --record`` took 22 minutes. Every layout, timing and deck check
passed, as did equiv, rtl, structure, crossings, power and ir. It failed on the checks that run the top's
testbench, whose RTL and tests are not finished:

- bench: 7 of 15 runs fail. Devoxelization counts more points outside the grid than the reference model
  (``tests/cases/pass_8x4x4``: 47 or 73 for 44; random seed 1: 125 for 70), and ``reset_both`` from a random
  start stops on an assertion of the grid input (more grid beats taken than voxels).
- gatesim: all 24 runs stop at 1 ns on that assertion, which checks from a random start state.
- mutants: the workload fails on the RTL as Yosys reads it (GRID_OUT voxel 4 channel 0 is 0x0000, expected
  0x1780), so no mutant can be judged.
- coverage: its run of ``test=cases`` fails as under bench.

``runs/signoff.csv`` holds the run's 22 figures for the record check. The DRC deck ran on 56 of the die's
280 windows.

Not checked
-----------

The floorplan check of CI (``ci-floorplan-bank``) fails on this placement: it traces chain 1 through at
most eight buffers and inverters, and the placement repair put the scan input of ``fetch_average`` behind
eight cells of the fan-out tree of ``u_mem.read_select_q[3]``. The chain is whole; the check stops one
cell short. Idle power and the flat timing with the top were not run here.
