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
