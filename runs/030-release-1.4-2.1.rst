030 Releases 1.4 and 2.1: the release run on a clean checkout
==============================================================

A clean checkout of e311f9b on an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` in 59 minutes (runs/030-release.txt), beside
CI and four drc draws. It built every stage and view of both grades, and
signed off fbc and then fbc_1600, each followed by the project's own checks,
the proof of its final netlist and the gating bench with the saturation
runs, and the grade by the drop-in check as well.

It gave SIGNOFF PASS at the release bars with 30 checks passed on each
grade, the record check included, and every own check, both proofs, the
drop-in check and the saturation runs passed::

    SIGNOFF PASS fbc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbc_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the record run's (run 029) to the last digit. Its
synthesis netlists and every DEF of both grades equal those of the build on
which the record run ran, by checksum. The GDS files differ in checksum, as
they did between builds before (run 028).

==============================  ================  ========
file                            sha256, first 16  run 029
==============================  ================  ========
fbc/synth.v                     d9fc3c3d0982b479  equal
fbc/2_floorplan.def             61295d93e4a5ede4  equal
fbc/6_final.def                 f06d2b4d53ffb79d  equal
fbc_1600/synth.v                8a1847b46942d0a6  equal
fbc_1600/2_floorplan.def        4dbae15d940c4900  equal
fbc_1600/6_final.def            4d10c5773daccb25  equal
==============================  ================  ========

The stage DEFs between (3_place to 5_2_spares) are equal as well.

CI
--

CI (.ci/run) on a clean checkout of e311f9b with an empty HOME passed all 20
steps in 22.2 minutes (runs/030-ci.txt), beside the first half of the
release run. Its longest chain was the grade's flow (355 s) followed by the
two routing checks one after another (439 and 341 s), beside the two layout
checks of 921 and 958 s.

DRC windows
-----------

Beside the release run, seeds 2 to 7 of sign-off's drc were drawn on both
final layouts (``signoff run ... --only drc --seed N -j 4``, two draws at a
time, 8 to 12 minutes each). With the default draw they judged 196 of the
273 windows of release 1.4's layout and 197 of release 2.1's, with no judged
marker on either. The release run's default draw took the same windows as
the record run's and found the same stock markers. runs/030-drc-windows.txt
holds ``scripts/drc_windows.py``'s maps. The other 77 and 76 windows stay
unjudged on these layouts.

Not checked
-----------

CI was not run alone on the machine. Seeds beyond 7 were not drawn on the new
layouts, where earlier layouts had up to 23 draws (runs 021, 023 and 027).
