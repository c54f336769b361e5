012 DRC over the die's windows, on the release 1.0 layout
=========================================================

Sign-off's drc cuts the die into 273 windows (21 columns of 9.566 um by 13
rows of 9.678 um) and runs the deck on 55 of them, a fifth, in each run.
``--seed N`` draws another 55. Release 1.0 had been judged on one draw, the
default draw of its release run. Twenty-two more draws on the same layout
judged 260 of the 273 windows (95.2%), every window that any seed tried
draws, and none found a judged marker. The 13 windows left were drawn by no
seed tried.

Layout and runs
---------------

Every draw read build/fbc/6_final.gds and 6_final.def of the release build of
commit d36f13e (the build of runs/010-release.txt). A clean checkout of the
release 1.0.1 commit later rebuilt the same DEF and synthesized netlist bit
for bit (run 013). Each draw ran as::

    signoff run signoff/fbc.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

three or four at a time, at two to four cores each, 15 to 27 minutes each.
``scripts/drc_windows.py`` reads which window each of a run's window GDS
files holds. A window file holds the shapes that reach into its window, with
about 0.6 um of margin, and whole cells and long wires that cross it, so the
script takes the centres of the small shapes (2 um or less) and names the one
window that, with 1.5 um of margin, holds nine tenths of them and more than
any other. It fails when no window or two equal windows fit, or when the count
differs from the 55 that the drc check reports. Given a folder with two of a
run's 55 window files, it stopped with ``drc_windows: .../report.json says 55
windows, .../drc holds 2``, and given a stopped draw, with ``no report.json``.

Choosing the seeds
------------------

Drawn at random, 55 windows a run would need about 30 runs to reach every
window, some 70 hours of one core. So the draws were chosen. Seeds 5 to 52
were each started and stopped as soon as their 55 window files were cut,
about three minutes in, before the deck ran, and their windows were read.
Seeds 2, 3 and 4 were run in full first, and then, in five rounds, the seeds
that added the most windows not yet judged (34, 21 and 22, then 23, 52 and 9,
then 16, 29, 25 and 15, then 27, 5, 39 and 51, and last 30, 24, 13, 6 and
48, one new window each). The stopped seeds judged nothing, and count here
only as the map of what the sampler draws.

Results
-------

No draw found a judged marker. Each passed its three items (the GDS against
the database, and the deck).

==========  ========  ===========  ==============  ==============
draw        windows   new windows  judged markers  stock markers
==========  ========  ===========  ==============  ==============
default     55        55           0               26,225
seed 2      55        45           0               30,977
seed 3      55        23           0               28,426
seed 4      55        28           0               27,494
seed 34     55        25           0               32,719
seed 21     55        18           0               29,604
seed 22     55        14           0               27,472
seed 23     55        11           0               31,252
seed 52     55        9            0               29,775
seed 9      55        7            0               32,114
seed 16     55        4            0               28,843
seed 29     55        3            0               27,820
seed 25     55        3            0               28,699
seed 15     55        2            0               29,148
seed 27     55        2            0               28,455
seed 5      55        2            0               27,655
seed 39     55        2            0               28,328
seed 51     55        2            0               27,427
seed 30     55        1            0               26,948
seed 24     55        1            0               31,110
seed 13     55        1            0               30,726
seed 6      55        1            0               28,927
seed 48     55        1            0               30,397
==========  ========  ===========  ==============  ==============

The 23 draws judged 260 of the 273 windows (95.2% of the die). The
stock markers lie in the 12 to 16 rules that stock blocks break too, which sign-off
does not judge. The map of the windows by the draw that first judged each is
runs/012-drc-windows.txt, written by ``scripts/drc_windows.py``.

Windows not judged
------------------

The 13 windows left were drawn by none of the 52 draws tried (the default
and seeds 2 to 52): columns 0 and 20 of rows 8 to 10, column 20 of rows 11
and 12, columns 2 and 7 of row 10, and columns 5, 10 and 18 of row 12. All
lie in the register file rows (rows 8 to 12, the north two fifths of the
die), mostly at its east and west edges, where most of a window is a register
file drawn as an empty cell with its LEF pins. Drawn at random, 55 of 273
windows a time, one window would be missed by 52 draws about once in 120,000
times, so the sampler does not draw these windows, and no seed was found that
reaches them. Sign-off's drc has no other way to name a window, so they stay
unjudged.

A judged marker in the windows left is still possible. Every marker found so
far is in the stock rules.
