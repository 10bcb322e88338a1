Equivalence of the last netlists with the RTL
=============================================

``make equiv-bank`` and ``make equiv-top`` prove the last netlist of each level's flow equal to its RTL
with the equivalence checker. Both passed. The partition's netlist is the routed ``final.v``
(sha256 7de23d1f31f5). The top is not routed yet, so its last netlist was written from the placed
database ``5_3_placed.odb`` (sha256 53d00b22ed91).

Method
------

The reference is the RTL of the level, read flat by synthesis as word-level cells with nothing
optimized. At the top, ``pvb_bank`` is a black box in the reference and a hardened block in the
netlist, and its eight instances are compared at their pins. The partition's own netlist is proved in
the partition's job. Registers are matched freely (not one to one), and every power-up state of the
netlist must act as some power-up state of the RTL. An x in the reference is a free value that the
netlist must match whatever it holds, so nothing is excused by an x.

Both jobs hold ``scan_en`` at 0, so the proof covers function mode only. Shift mode and the chains are
covered by the scan shift run. The scan outputs that layout stitched are taken out of both designs
by a wrapper module, because the RTL ties them to 0. At the partition that is all of
``scan_out[3:0]``. At the top it is ``scan_out[39:32]`` only. The partition chains
``scan_out[31:0]`` pass through the RTL's own pipeline flops and stay compared. Fill and tap cells,
which have no pins, are dropped from the netlist.

The partition has one clock. The top has ``clk`` and ``hclk``, and with two clocks the check for
glitches on clocks and resets is turned off. Clock-domain crossings are left to the crossing check of
sign-off.

Results
-------

===========  ===============  ==============  =========  ===========  ========  ==========  =======
Level        Netlist          Compare points  Registers  Boxes        Result    Proof time  Memory
===========  ===============  ==============  =========  ===========  ========  ==========  =======
pvb_bank     routed           1,504           2,466      9 SRAMs      proved    26-38 s     570 MB
pvb          placed           3,193           13,871     8 pvb_bank   proved    36-88 s     629 MB
===========  ===============  ==============  =========  ===========  ========  ==========  =======

Times are the checker's wall time on 2 threads over three or four runs of each level, and memory is
its peak in the shortest run. The times grew with the load from other jobs on the machine. On 4
threads, at a load of about 13, the partition took 30 s and 655 MB and the top 84 s and 1,407 MB.
Writing the reference adds about 1 s, and writing the top's netlist from its database under 1 s.

The compare points are the outputs (322 and 586), the pins of the boxes, and a few register inputs
that the checker kept as points. No point was left open. The top's reference holds ten x values,
defaults of case statements in the register file, the clock crossing, the crossbar and the two output
streams. The netlist matched for every value that they can take.

The synthesized partition netlist (``synth.v``) was also proved, in 19 s.

Broken netlist
--------------

``make equiv-bank-broken`` and ``make equiv-top-broken`` run the same jobs on a copy of the netlist in
which the first two-input AND gate is made an OR gate. Both must end as not equivalent, and did.

==========  ===============  ===========================================  ==========
Level       Gate changed     First difference                             Proof time
==========  ===============  ===========================================  ==========
pvb_bank    ``_27896_``      write enable of sum SRAM 2, after 4 clocks   11 s
pvb         ``_052412_``     ``ahb_hrdata[0]``, after 8 clocks            100 s
==========  ===============  ===========================================  ==========

After the payload mend
----------------------

On the RTL of ``7bcc1e0``, ``make equiv-top`` proved the top's placed netlist of ``top-route-26``
equal to it (3,193 compare points, 13,873 registers, 14.9 s on 4 threads), and ``make equiv-top
EQUIV_TOP_DB=build/pvb/final.odb EQUIV_BUILD=build/equiv_final`` proved the routed netlist after the
ECO of ``5bc6f20`` (``top-route-27``, the top of ``top-signoff-13``), 23.7 s, 921 MB. ``make
equiv-top-broken`` on that routed netlist ended not equivalent at ``ahb_hrdata[14]``, as it must.
The partition's netlist is that of release 1.1 and was not proved again.

Not covered
-----------

Shift mode, glitches on the top's clocks and resets, and the crossings between ``clk`` and ``hclk``
are outside these proofs, as above. The proofs closed without guidance from synthesis, whose flow writes no
intermediate stages.
