pvb_bank: clock tree and its SRAM sinks
=======================================

Runs ``bank-cts-1`` to ``bank-cts-4`` built the tree of ``pvb_bank`` on one placed database (the floorplan of
``bank-place-4``), with the clock wires priced as M5 (19 ohm/um) and ``-max_skew 40``. Latencies are at SS on
estimated wires, from the ``clk`` pin to the register clock pins. The partition has nine leaf gates, and all
flops but the port registers sit behind them, so the ungated part of the tree is the trunk and the leaves
along the north band.

SRAM clock pins
---------------

The first two runs took the nine SRAM clock pins off the clock net before the tree and hung each one, after
it, on the ungated leaf net whose buffer stood nearest. There are only 19 such leaves, all at the port
registers, so the SRAMs of the south tier landed up to 116 um from their buffer::

    cts: u_mem.g_sum\[3\].u_sram.u_macro clk on clknet_leaf_13_clk, 115.7 um from its buffer
              401.0 network latency u_mem.g_sum[3].u_sram.u_macro/clk
      212.4         network latency u_devox.frac_y_q[2]$_DFF_P_/CLK

That is 190 ps of skew between an SRAM and the flops. With the clock pins left on the net (``bank-cts-3``),
the tree builder gave each SRAM a leaf buffer of its own beside its pin and balanced it with the flops:
``u_mem.g_sum[3]`` arrived at 218 to 255 ps (early to late), against 223 to 258 ps at a flop on the same
path. The flow therefore keeps the SRAM clock pins on the clock net. The tree that the placement notes warn of,
with the SRAMs clocked well apart from the flops, did not appear with this tree builder.

Buffers
-------

==============================  =========  =========  =========  =========
Figure                          cts-1      cts-2      cts-3      cts-4
==============================  =========  =========  =========  =========
SRAM clock pins                 rehung     rehung     kept       kept
clock buffers                   any, RVT   LVT        LVT        SLVT
buffers added                   227        about 230  about 230  183
latency at flops, SS (ps)       348 - 357  239 - 254  232 - 246  203 - 215
skew of the tree (ps)           8.9        14.8       14.2       11.8
largest slew at a register      37.5 ps    37.8 ps    38.4 ps    45.3 ps
==============================  =========  =========  =========  =========

The plan gives the partition tree 200 ps of the 650 ps insertion cap. The SLVT buffers come closest; they are
0.6% of the cells and count towards the SLVT limit of 28%. The trunk nets (those that drive buffers and gates,
72 of them) run on M4 and M5 with twice the spacing. The rule keeps the width: M4 and M5 allow only 24 nm
and then 120 nm and up, and the router wrote a rule of twice the width as a taper of the least width without
its spacing (DRT-9973), so twice the width is not drawn.

Not checked here
----------------

The latencies above are on estimated wires. The routed figures are in the record of the routed partition.
