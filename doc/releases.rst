Release notes
=============

Each release is named by its commit. The repository holds no tag. A release
is rebuilt and signed off from a clean checkout of its commit on an empty
build folder::

    git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

Releases 1.4 and 2.1 (e311f9b)
------------------------------

Both grades laid out again from the RTL, which now carries release 1.3.1's
error counters that stop at 0xFFFFFFFF, and a STATUS clear that answers 0x02
and is dropped when it meets the previous clear's handshake still open, so
that a clear that answers 0x01 is never lost (the interface specification,
Clearing PIX_LAST_ERROR). Release 1.4 is the 680 ps grade (fbc), release 2.1
the 625 ps grade (fbc_1600). Both take release 1.3's pins from the pin table
constraints/fbc_pins.txt, and keep its outline, register file places and
power grid, so either fits release 1.3's slot. Release 1.4 has setup at SS
+26.1 ps, hold at FF +7.6 ps and 66.88 mW, with 71 spare groups. Release 2.1,
synthesized as the best of four draws, has setup +8.5 ps, hold
+9.2 ps and 68.30 mW, with 72 spare groups. eco/'s change script no
longer runs. ``make signoff`` signs off both grades. Signed off at the release bars in run 030, whose figures equal the record run's (run 029).

Release 2.0 (de5b09f)
---------------------

The 625 ps grade, fbc_1600: release 1.3.1's function laid out afresh at 625
ps at SS, as a drop-in for the 680 ps grade. Its outline, pins, pin order,
register file places and power grid are release 1.3's, as the drop-in check
shows. It builds from release 1.3.1's patched RTL with its own design
description and the settings of grade/settings.tcl: synthesis at high
effort, release 1.3's pins, a read clock lead of 30 ps, a gate's inputs timed
apart, and an eco stage that keeps SLVT under 26.5% and repairs setup on
extracted wires. Setup at SS is +14.3 ps, hold at FF +5.6 ps and the power
68.76 mW against 69.8 mW. The pipeline and latency are unchanged. Releases
1.3 and 1.3.1 are not laid out again: their synthesis and every DEF equal run
024's by checksum, and ``make signoff`` signs off all three. ``make views``
writes the grade's views in build/fbc_1600. Signed off at the release bars in
run 028.

Release 1.3.1 (07f0a4a)
-----------------------

Release 1.3's layout with PIX_ERRORS and LOCKED_WRITES stopping at
0xFFFFFFFF, made in the metal and via layers alone from 40 of its spare
cells. The RTL, bench and model changes are patches in eco/patches, applied
by make to a copy, and eco/saturate.tcl makes the change on release 1.3's
final database. Sign-off's frozen check on fbc_saturate shows no cell added,
removed, moved or resized, fill included, and the clock tables equal release
1.3's within 0.1 ps. Setup at SS is +24.5 ps, hold at FF +9.3 ps and the
power 66.93 mW. ``make signoff`` signs off release 1.3 and then release
1.3.1, whose views it writes in build/fbc_saturate. Signed off at the release
bars in run 024.

Release 1.3 (babd8e7)
---------------------

Release 1.2.1's RTL, bench, outline, pins, macros, power grid, placement and
clock tree, with 73 groups of spare cells (1,590 cells, 115 of them flops and
15 clock gates) put into the eco stage's routed database by a spare stage of
its own, for a later change in the metal and via layers alone. Sign-off's
frozen check shows that no other cell moved and no connection changed, and
the clock tables equal release 1.2.1's within 0.1 ps. Setup at SS is +24.5
ps, hold at FF +9.3 ps and the power 66.93 mW. ``make views`` also writes the
spare list. Signed off at the release bars in run 022.

Release 1.2.1 (67e28fd)
-----------------------

Release 1.2's RTL, clock tree and layout, with 75 hold cells that the eco
stage puts before the scan shift endpoints left under 10 ps of hold at FF on
extracted wires (run 019). Hold at FF goes from +0.8 to +9.2 ps, so that the
chip's flat timing, which reads hold inside a block some ps worse, keeps a
margin. Setup, the clocks and the power (66.93 mW) are as in release 1.2. The
gating bench gained runs for discarded tiles, a clear against an error in the
same core clock and the core counters across bit 31, and CI runs all five of
its runs (``make bench-gating``). Signed off at the release bars in run 020.

Release 1.2 (c778abb)
---------------------

65 register banks take a clock edge only in the clocks where they load, each
behind a bank clock gate at the root of its own tree, which takes the workload
from 72.55 mW to 66.92 mW. Release 1.1's clear is folded into the sources,
and its ECO flow is gone. Signed off at the release bars in run 018.

Release 1.1 (95ab636)
---------------------

A ring write to STATUS with data bit 2 set clears PIX_LAST_ERROR, and a write
to STATUS answers 0x01 (0x02, dropped, while the ring side sees the core in
reset). The ring side raises a level request at the write's commit, the core
takes it through a synchronizer and clears the bit on its rise, and a new
error in the same clock wins. The bench gained its twelfth run
(``+test=clear``).

Release 1.1 was made as an ECO on release 1.0's routed database. The changed
registers' cones were copied from the patched synthesis (94 cells added, 8 dead
gates removed, no old cell moved or resized), and the touched nets were routed
again. Slack did not change (+21.9 ps setup at SS, +5.8 ps hold at FF). At
that commit ``make signoff`` rebuilds release 1.0 and then the ECO, and signs
off both. It gave SIGNOFF PASS on both at the release bars (run 015), with
72.36 mW on the workload.

Release 1.2 folds the change into the sources, so from then on the clear is
part of the RTL, the model and the bench, and the ECO flow is gone.

Release 1.0.1 (a2b2439)
-----------------------

Release 1.0.1 changed no RTL, script or layout. It added written reasons for
the surviving mutants, bench tests for the survivors of the seed 2 draw and
the locked run, the proof of the final netlist inside ``make signoff``, 22 more
DRC draws (260 of the die's 273 windows judged with no marker, run 012) and the
white-box bench on the final netlist (run 011). It was signed off at the
release bars with 29 checks passed (run 013), and its DEF rebuilt bit for bit
equal to release 1.0's.

Release 1.0 (d36f13e)
---------------------

The first sign-off of the full design (run 010): six candidate steps, 59,258
synthesized cells, 34 register files each on its own clock gate, +21.9 ps
setup at SS and +5.8 ps hold at FF, 72.4 mW on the workload and a static drop
of 2.43% on VDD and 1.58% on VSS. The release run gave SIGNOFF PASS with 29
checks passed.
