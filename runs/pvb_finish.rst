pvb: fill, final views and GDS
==============================

``make top-finish`` read the routed top (``build/pvb/7_2_route.odb`` of ``make top top-route``),
filled every gap in the rows with the fillers of the three thresholds, connected the supplies again
and wrote ``final.odb``, ``final.def`` and ``final.v``. It took 9 s on four threads::

    [INFO DPL-0001] Placed 1179064 filler instances.
    [INFO DRT-9905] check_wiring: 0 faults.

check_placement reported nothing. No decap cell was added, since cells placed after routing can
break spacing to the wires.

``make top-gds`` streamed the final DEF with the platform's layer map and a technology file whose LEF
paths count from the DEF's folder, and merged the kit's cells of each threshold and the partition's
own GDS (``build/pvb_bank/final.gds``). It took about a minute and wrote 241 MB. The merge adds a
stream's cells to any of the same name already read, so the partition's copy of the kit's cells
would have drawn every shape twice, and its via cells (three of which share their names with the
top's) would have been joined to the top's. The partition's GDS therefore goes into the merge from a
copy with the kit's cells emptied and its via cells renamed. The SRAMs have no layout and stay empty
cells, as in the partition::

    [WARNING] LEF Cell 'fakeram7_256x32' ignored. Matches GDS_ALLOW_EMPTY.
    [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

The GDS was read back with KLayout:

==================================  =============================================
Item                                Read back
==================================  =============================================
top cell                            ``pvb``, the only one
cells                               317, of which 282 are the kit's
kit cells unlike the library        none (shape count of each against its GDS)
empty cells                         ``fakeram_256x128``, ``fakeram7_256x32``
instances in ``pvb``                1,247,106, as the DEF's components, each master
fillers                             1,179,064
taps                                3,835
via instances in ``pvb``            877,877
``pvb_bank`` instances              8, at the DEF's places and orientations
``pvb_bank`` cell                   629,114 instances, 315,416 own shapes
==================================  =============================================

The partitions stand at x = 10.032, 155.952, 301.872 and 447.792 um, the lower row upright at
y = 10.26 um and the upper row mirrored (FS) with its origin at y = 260.55 um. Pin shapes are on
datatype 251 and labels on datatype 2, as the platform's layer map gives them.

DRC of the sign-off command
---------------------------

The sign-off command's DRC (``--only drc``, four cores) was run on a scratch copy of the top's
configuration that names the final DEF and GDS and the partition's GDS. It read the database back
and cut the die into 564 windows of the deck. They ran at about one a minute, so the run was
stopped after 12 windows and gave no verdict. Those windows lie in the band between the partition
rows (y about 228 to 245 um). Their markers under rules that stock blocks also break are left out
below. The rest were:

==============  =======  ==============================================================
Rule            Markers  Where
==============  =======  ==============================================================
M6.W.2          46       a 0.054 x 1.536 um M6 shape at the same offset in every window
V7.M7.EN.1      28       V7 at y = 244.744 um in every window
GCUT.AUX.1      27       gate cuts in the rows, at scattered places
M4.W.5          6        M4 in the band
M5.W.5          4        M5 in the band
M2.A.1          1        one M2 shape in the band
==============  =======  ==============================================================

The first two repeat in every window and are most likely the top's power grid, since the M6 shape
has the length of the grid's M5 to M6 via array. No marker has been traced to its cell or wire yet.
The partition's sign-off record gives its own DRC as passed.

Not checked here
----------------

The partition's GDS dates from an earlier run of its GDS stage. The hashes of its inputs show that
its final DEF has not changed since then. The DRC over the whole die, LVS, timing on the final
database and the rest of the sign-off command were not run.
