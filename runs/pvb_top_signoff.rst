Top sign-off runs
=================

``top-signoff-1``: a whole run on ``top-route-8``
-------------------------------------------------

``signoff run signoff/pvb.toml -j 6`` on the GDS, DEF and netlists of ``top-route-8`` (commit
``7f4eb1e`` with the configuration pointed at the final layout). The run was stopped by hand
after about 2 h 10 min, once every check but routing, levels, record and the DRC verdict had
reported and the layout had been changed again; its verdict was not printed. What it found:

- Passed: lock, size, design, bench (16 items), mutants (two survivors, both the known ones:
  the count-2 average bit of devox and the front gate's reset forcing), gatesim, equivalence, rtl
  (289 of 44,496 points rest on 20,000 random cycles), lvs, macros, parasitics, corners, placement,
  grid, antenna, coverage, power (each partition counted with 46.8 mW of its own run), sdc,
  constrained, exceptions. Those whose pending row no longer failed reported the stale row.
- structure: 182 inputs that the design does not read (``ahb_haddr[1:0]``, ``ahb_hsize``,
  ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``, bits 255 to 176 of both point streams); all are
  ignored by the interface document, and are now listed under ``[[allow]]`` with that reason.
- crossings: 309 crossings between clk and hclk had no entry; the handshake levels are now listed
  as synchronizers and the payloads, results and counter snapshots as qualified data.
- electrical: 92 pins over the 320 ps slew limit at SS, most of them scan enable pins on one
  200 um net of the scan_en tree (547 ps), which the flow never repaired because the constraints
  hold scan_en constant; nine other nets 7 to 30 ps over, which the flow's extraction read under
  the limit.
- slack: hold -1.4 ps at FF on two input port paths (``pt0_tdata[14]`` to
  ``u_point_in0.input_coord[14]``), where the flow read +1.0 ps.
- clocks: one port register 38.7 ps from the mean arrival at FF, against 35.7 ps.
- ir: 9.13% on VDD against the top's 2.0% (see ``pvb_ir_grid.rst``).
- drc: all 564 windows ran; a count of the markers of each window that lie inside it (the
  command's own rule) found none beyond the stock rules. This is the project's reading of the
  window reports, not the command's verdict.

``top-signoff-try``: slack and electrical on ``top-route-9``
------------------------------------------------------------

``--only slack,electrical`` on ``top-route-9`` (hold margin 10 ps after the tree, slew margin 20%
there): hold +5.7 ps at FF, setup +5.4 ps at SS; the scan enable net still read 585 ps, since
the placement estimate had put it under the limit, and 8 other pins stayed 5 to 77 ps over.

``top-signoff-try2``: clocks, slack and electrical on ``top-route-10``
---------------------------------------------------------------------

``--only clocks,slack,electrical`` on ``top-route-10`` (the top's tree bounded to 40 ps, tlast
on the free clock): every port register within 35.7 ps of the mean arrival at every corner;
setup +0.5 ps, hold +4.6 ps; 38 pins over the slew limit at SS (worst 378 ps on grid output
data pins), and ``ahb_hready`` had lost its port buffer to setup repair on the routes.

``top-signoff-2``: a whole run on ``top-route-11``
--------------------------------------------------

``signoff run signoff/pvb.toml -j 10 --record`` on the final layout of ``top-route-11`` (commit
``d5841f5``), after ``bank-signoff-2`` had passed on the frozen RTL; 91 minutes. Verdict::

    SIGNOFF FAIL pvb (not signed off): 26 passed; failed: slack, electrical; open: ir;
    not applicable: frozen, antenna, rebuilt, faults, record

- Passed: lock, size (47,945 synthesized cells), design, structure (182 listed unread inputs),
  bench, coverage (lines 99.4%, branches 98.4%), equiv, crossings, placement, gatesim, mutants
  (96.7% and 100%; the one survivor is the known count-2 average bit), rtl, lvs, grid, parasitics,
  corners, macros, power (396.7 mW at TT, 374.5 mW of it the partitions' own runs), exceptions,
  constrained, clocks (skew 65.2 ps at the top's registers, port registers within 22.6 ps of the
  mean arrival, clock slew 30.7 ps), sdc, drc (564 of 2,820 windows, no marker beyond the stock
  rules), routing (no marker, open or short), levels, goals.
- slack: setup +19.7 ps at SS; hold -7.5 ps at FF in both modes on the scan path
  ``u_grid_out.gout_tdata[53]`` to ``u_grid_out.gen_entry[0].entry_q[250]/SI`` and -3.4 ps on the
  port path ``pt1_tdata[0]`` to ``u_point_in1.skid_coord[0]``; the flow's extraction had read
  +2.0 ps and above.
- electrical: 13 pins over the 320 ps slew limit at SS (353 ps at worst), one at TT, all on long
  single-load nets behind BUFx8 to BUFx12 drivers that the flow's extraction read under its 25%
  margin; ``pt0_tvalid`` reaches an AND gate with no port buffer.
- ir: 2.58% on VDD and 2.67% on VSS against 2.0% (``pvb_ir_grid.rst``), listed as pending when
  judged.
- record: the run's figures were written to ``runs/signoff.csv``.

The pending rows for slack and electrical were written while the run went on, after their checks
had reported, so the verdict reads FAIL rather than OPEN.

``eco-1`` and ``eco-2``: an ECO round on the routed top
-------------------------------------------------------

``flow/top/eco.tcl`` (stage ``top-eco``) edits the routed database of ``top-route-11`` by a
hand-made list from ``top-signoff-2``, routes the changed nets again and extracts. ``eco-1``
added two BUFx2 in front of the first hold end and one in front of the second, a BUFx4 halfway
along each of the 13 long nets, and a BUFx4 on ``pt0_tvalid``: 132 nets routed again in 17 s,
no router marker, the flow's own slack unchanged. ``--only slack,electrical,clocks,routing,lvs``
on it: hold met, the port buffer in place, lvs, routing and clocks passed, but the repeaters made
the slew worse (10 pins over at SS, 406 ps at worst) and setup fell to -7.9 ps at SS on
``u_grid_out.count[0]`` to ``u_grid_out.gout_tdata[158]/D``. ``eco-2`` keeps the hold buffers and
the port buffer only (9 nets routed again).
