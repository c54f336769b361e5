021 DRC over the die's windows, on the release 1.2.1 layout
===========================================================

Run 012 judged 260 of the die's 273 windows on release 1.0's layout with 23
draws of sign-off's drc. Release 1.2 placed and routed the block again, so
the same 22 seeds were run once more on release 1.2.1's final layout, beside
the default draw of its release run.

Every draw read build/fbc/6_final.gds and 6_final.def of a clean checkout of
9424b51, whose final DEF is bit for bit release 1.2.1's (run 020). Each ran
as::

    signoff run signoff/fbc.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

three at a time, about 10 minutes each. ``scripts/drc_windows.py`` read the
windows of every draw and wrote runs/021-drc-windows.txt.

No draw found a judged marker, and each passed its three items. The seeds
drew a few other windows than on release 1.0's layout, so the same 23 draws
judged 255 windows here, against 260 there:

==========  ===========  ==============  ==============
draws       windows      judged markers  stock markers
==========  ===========  ==============  ==============
default     55           0               26,813
22 seeds    200 more     0               26,374 to 33,062
all 23      255 of 273   0
==========  ===========  ==============  ==============

The 18 windows left lie along the north edge over the luma and alpha register
files (rows 10 to 12) and in the east and west columns beside the macro rows.
No further seeds were drawn for them, so they are still unjudged on this
layout.
