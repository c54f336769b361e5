031 DRC over the die's windows, on the layouts of releases 1.4 and 2.1
======================================================================

Sign-off's drc judges 55 of the die's 273 windows a draw. On the final
layouts of releases 1.4 (fbc) and 2.1 (fbc_1600), the record run's default
draw and seeds 2 to 7 had judged 196 and 197 windows (run 030). This run drew
more seeds on the same two layouts. With them, 31 draws judged 265 windows of
release 1.4's layout and 32 draws judged 264 of release 2.1's. Every draw
passed drc, with no judged marker. Eight and nine windows stay unjudged.

Layouts
-------

All draws read the final layouts of the record run's build (run 029), the
same files that seeds 2 to 7 read in run 030. No stage of either grade ran
while the draws ran.

==========================  ================  ================================
file                        sha256, first 16  release run (run 030)
==========================  ================  ================================
fbc/6_final.def             f06d2b4d53ffb79d  equal
fbc/6_final.gds             65d26e0c799ca34a  another checksum
fbc_1600/6_final.def        4d10c5773daccb25  equal
fbc_1600/6_final.gds        9b9c1e9f8c6765ec  another checksum
==========================  ================  ================================

The release run's GDS files differ in checksum from these, as between builds
before (runs 028 and 030). Its default draw took the same windows as the
record run's and found the same stock markers (run 030). No seed was drawn on
the release run's GDS files.

Draws
-----

Every draw ran as::

    signoff run signoff/fbc.toml --only drc --seed N -j 4 --out build/signoff/drc_fbc_seedN
    signoff run signoff/fbc_1600.toml --only drc --seed N -j 4 --out build/signoff/drc1600_seedN

three at a time, 431 to 562 s each.

First, on both layouts, the 17 seeds drawn on the 625 ps grade's layouts in
run 027 that had not yet been drawn here: 22, 9, 23, 24, 29, 34, 25, 27, 15,
16, 13, 21, 30, 48, 51, 39 and 52. With the default draw and seeds 2 to 7
they judged 256 windows of release 1.4's layout and 253 of release 2.1's.

Then seeds 8 to 95 that had not been drawn yet, 71 on each layout, were
screened. Each started as the command above. Once it had cut its 55 windows
and its deck had started, the window files were located with
``scripts/drc_windows.py``'s locator. A draw that held a window not judged
before on its layout ran to the end. Any other was stopped by SIGTERM to its
process group, 78 to 165 s after it started, and its folder
was removed: 64 draws on release 1.4's layout and 63 on release 2.1's. A
stopped draw judged nothing and counts for nothing here. The screening
script ran from outside the repository and is not committed. The seeds that
ran to the end reproduce the maps by the command above:

==========  ===============================  ================================
layout      seeds run to the end             windows first judged
==========  ===============================  ================================
fbc         14, 18, 42, 56, 68, 69, 91       9 (256 to 265)
fbc_1600    14, 18, 41, 42, 56, 68, 69, 91   11 (253 to 264)
==========  ===============================  ================================

Outcome
-------

runs/031-drc-windows.txt holds ``scripts/drc_windows.py``'s maps of both
layouts, from the drc folders of every draw that ran to the end. Each draw's
drc check passed with 0 judged markers. The stock markers that the deck
counts and sign-off does not judge ranged from 26,457 to 33,901 a draw.

==========  =====  ===============  ===========================================
layout      draws  windows judged   windows not judged (column, row; column 0
                                    west, row 0 south)
==========  =====  ===============  ===========================================
fbc         31     265 of 273       (0, 8), (0, 9), (0, 12), (2, 10),
                                    (18, 12), (20, 9), (20, 11), (20, 12)
fbc_1600    32     264 of 273       (0, 8), (0, 9), (2, 10), (15, 11),
                                    (18, 11), (18, 12), (20, 9), (20, 11),
                                    (20, 12)
==========  =====  ===============  ===========================================

Six windows on release 1.4's layout and five on release 2.1's lie in the west
and east columns, rows 8 to 12. Of the 95 draws started on each layout (31
and 32 ran to the end), few took the windows judged last: each of the seven
and eight seeds kept from the screening added one or two.

Not checked
-----------

The eight and nine windows above were judged by no draw on these layouts.
No seed beyond 95 was drawn or screened. The record run's layouts and the
release run's have equal DEFs, but only the default draw read the release
run's GDS files.
