023 DRC over the die's windows, on the release 1.3 layout
=========================================================

The spare stage put 1,590 cells and 73 tie nets into free sites all over the
standard-cell area, so the 22 extra seeds of runs 012 and 021 were drawn again
on release 1.3's final layout, beside the default draw of its release run.

Every draw read build/fbc/6_final.gds and 6_final.def of the clean checkout
of babd8e7 that ran the release (run 022), each as::

    signoff run signoff/fbc.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

three at a time, 8 to 12 minutes each. ``scripts/drc_windows.py`` read the
windows of every draw and wrote runs/023-drc-windows.txt.

No draw found a judged marker, and each passed its three items. The seeds took
the same windows as on release 1.2.1's layout:

==========  ===========  ==============  ==============
draws       windows      judged markers  stock markers
==========  ===========  ==============  ==============
default     55           0               26,978
22 seeds    200 more     0               26,590 to 33,253
all 23      255 of 273   0
==========  ===========  ==============  ==============

The 18 windows left are those of run 021, along the north edge over the luma
and alpha register files and in the east and west columns beside the macro
rows. The grid points of the three spare groups in the tile buffer's pin
channels lie in judged windows. No further seeds were drawn, so the 18 windows stay
unjudged on this layout.
