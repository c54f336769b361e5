028 Release 2.0: the release run on a clean checkout
=====================================================

A clean checkout of de5b09f on an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` in 97 minutes, beside drc draws of other seeds, (runs/028-release.txt).
It built every stage and view of release 1.3, the release 1.3.1 change and
the 625 ps grade, and signed off fbc, fbc_saturate and fbc_1600 in turn, each
followed by the project's own checks and the proof of its final netlist.

It gave SIGNOFF PASS at the release bars with 30 checks passed on each of
fbc, fbc_saturate and fbc_1600, the record check included, and the own
checks, the proofs, the drop-in check and the saturation runs passed on every
layout::

    SIGNOFF PASS fbc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbc_saturate: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fbc_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=68.755 period_ns=0.625 setup_slack_ns=0.014291 hold_slack_ns=0.005568 ...

The rtl check notes, on each design, that about 2,100 of 35,418 compare points
rest on 20,000 random cycles rather than a proof. The project's own proofs of
the three final netlists are full proofs.

Checksums
---------

The release run's synthesis of release 1.3 and every DEF of releases 1.3 and
1.3.1 equal those of the build that release 1.3.1's record and release runs
made (run 024), so the 680 ps grade was not laid out again:

==============================  ================  ========
file                            sha256, first 16  run 024
==============================  ================  ========
fbc/synth.v                     7d61d096bbb26d9c  equal
fbc/2_floorplan.def             e4854aa87bbe2ef6  equal
fbc/3_place.def                 8f52909f390fb330  equal
fbc/4_cts.def                   42d538281d4649b9  equal
fbc/5_route.def                 c9e602623dcf4cb3  equal
fbc/5_1_eco.def                 1b609bc58d12a0f9  equal
fbc/5_2_spares.def              580dd7bbb41ae612  equal
fbc/6_final.def                 580dd7bbb41ae612  equal
fbc_saturate/synth.v            0a90a90f11165866  equal
fbc_saturate/6_final.def        c978222c9d097e8b  equal
fbc_saturate/6_final.v          6e53fd4039d46818  equal
==============================  ================  ========

The grade's final DEF (026a349ec2d26eb2) equals the one of the working tree
on which its own checks ran. Of the drc draws of run 027, the default draw of
this run and 14 seeds read this layout, and the record run's default draw and
8 seeds read the layout before the spare gates became LVT
(runs/027-drc-windows.rst).

CI
--

CI (.ci/run) on a clean checkout of f8310b9 with an empty HOME passed all 27
steps in 33.8 minutes (runs/028-ci.txt). It ran beside a layout run of the
grade, its own checks and two drc draws, so the time is longer than CI alone
would take; CI alone was not timed. The longest chain was the grade's flow
(679 s) followed by the three routing checks one after another (671, 319 and
295 s), beside the three layout checks of about 1,150 to 1,190 s each.

Not checked
-----------

CI was not run alone on the machine, so whether it stays within 30 minutes
there is not shown.
