027 DRC over the die's windows, on the 625 ps layout
====================================================

The 22 seeds of runs 021 and 023 were drawn on the 625 ps grade's final
layout, beside the default draw. The flow laid the grade out again while the
draws ran (de5b09f, which makes the spare clock gates ICGx4DC in LVT), so the
draws fell on two layouts. On the release layout the default draw and 14
seeds judged 238 of the 273 windows. No draw on either layout found a judged
marker.

Layouts and draws
-----------------

Every draw ran as::

    signoff run signoff/fbc_1600.toml --only drc --seed N -j 4 --out build/signoff/drc1600_seedN

two at a time in the order of the seed list, beside other sign-off runs, 10 to
14 minutes each. Each read build/fbc_1600/6_final.gds and 6_final.def as they
stood when it started. The flow wrote both files again after seed 21 had cut
its windows and before seed 22 started, so the draws read two layouts.

=========  ================  ================  ===============================
layout     final DEF,        GDS,              draws
           sha256 first 16   sha256 first 16
=========  ================  ================  ===============================
earlier    b9113d83a691dce7  9fe7d0aa1bdaefcd  default of the grade's record
                                               run, seeds 4, 5, 6, 9, 13, 15,
                                               16 and 21
release    026a349ec2d26eb2  01fb27c85f57bb0b  default of the release run (run
                                               028), seeds 2, 3, 22, 23, 24,
                                               25, 27, 29, 30, 34, 39, 48, 51
                                               and 52
=========  ================  ================  ===============================

The reports of seeds 16 and 21 give the release layout's checksums, but both
cut their windows by 23:09, before the flow wrote the new DEF (23:11) and GDS
(23:13). Their window files equal the earlier layout's, record for record
apart from time stamps, in every window that they share with its other draws
(45 and 47 windows), and differ from the release layout's in every window they
share with its draws. So they count on the earlier layout. The release run
read its own build of de5b09f, with the same final DEF and another GDS
checksum. Its 55 window files equal those of our draws on the release layout,
record for record apart from time stamps, in all 214 pairs that hold the same
window.

The two layouts are not the same in the windows. In the 11 windows that seed
4 took on the earlier layout and seed 2 on the release layout, the merged
shapes are equal in nine, and in two they differ by one shape each on SLVT
(97/0) and LVT (98/0).

Draws that failed
-----------------

Seeds 2 and 3 were first started at 22:21 and 22:22, on a still earlier build
of the layout. A SIGTERM from outside stopped the deck in both at 22:33, in
its last windows, as the grade's record run restarted::

    ERROR: SignalException: SIGTERM in Executable::execute

Both exited with 143 and wrote no report, so they judged nothing. Seeds 2 and
3 ran again at 00:34 and 00:35 and exited with 0, but the draw queue held
them twice, so they ran a third time at 00:47 and 00:48 into the same
folders, which sign-off empties first. The reports of the second draws were
never read. The table gives the third.

No seed above 52 was drawn. The third draws of seeds 2 and 3 held both places
from 00:47 until after 00:55, when we stopped starting new draws.

Results
-------

Every draw that finished passed its three items (the GDS against the
database, and the deck), and none found a judged marker.

=========================  ===========  ==============  ==================
draws                      windows      judged markers  stock markers
=========================  ===========  ==============  ==================
release layout, default    55           0               27,496
release layout, 14 seeds   183 more     0               27,873 to 33,936
release layout, all 15     238 of 273   0
earlier layout, default    55           0               27,496
earlier layout, 8 seeds    152 more     0               29,099 to 32,423
earlier layout, all 9      207 of 273   0
=========================  ===========  ==============  ==================

Each of the 14 seeds judged at least one window of the release layout that the
draws before it had not (seed 52 one, seed 39 two). runs/027-drc-windows.txt
holds two outputs of ``scripts/drc_windows.py``, first the release layout's
draws and then the earlier layout's.

The seeds did not take quite the same windows as on release 1.3's layout (run
023). Here seed 34 took column 18 of row 11, which no draw reached there,
while seed 2 did not take column 0 of row 3 and seed 30 did not take column 19
of row 4, which they took there.

Windows not judged
------------------

No draw judged the 35 windows below on the release layout. They are given by
row and column as in runs/027-drc-windows.txt.

======  ==================================================
row     columns
======  ==================================================
12      0, 1, 3, 4, 5, 8, 9, 10, 11, 14, 15, 18, 19 and 20
11      4, 5, 17, 19 and 20
10      0, 2, 5, 7, 10, 12, 15 and 20
9       0, 1 and 20
8       0, 17 and 20
4       19
3       0
======  ==================================================

Seventeen of them are windows that no draw reached on release 1.3's layout
either. The other 18 were judged there, and 15 of those were judged here on
the earlier layout, by seeds 4, 5, 6, 9, 13, 15 and 16, which were not drawn
on the release layout. All 35 windows stay unjudged on the release layout, and
a judged marker in them is still possible.
