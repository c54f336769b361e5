020 Release 1.2.1 signed off from a clean checkout
===================================================

Release 1.2.1 is release 1.2 with the hold cells of run 019 and the gating
bench's new runs. A clean checkout of cd97d42 on an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record``, which rebuilt synthesis, every layout
stage and every view and wrote runs/signoff.csv. Its final layout gave the
figures of run 019 to the last digit::

    figures: ... cell_area_um2=9909.6 ... power_mw=66.926 ... setup_slack_ns=0.024734 hold_slack_ns=0.009249 ...
    SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (scan flush through nine chains, X after reset, the clock
tables at SS and FF, the design figures) and the proof of the final netlist
against the RTL passed on the same layout.

Release 1.2.1 is commit 67e28fd, which adds that record to the sources. A
clean checkout of it on an empty build folder then ran ``make signoff
SIGNOFF_FLAGS=--release``, which gave SIGNOFF PASS with 29 checks passed,
goals and record included, in 15.5 minutes (runs/020-release.txt)::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its final DEF is bit for bit the record run's and run 019's. The own checks
and the proof passed again (runs/020-own-checks.txt). The clock tables of the
release layout are runs/020-clock-table-slow.txt and -fast.txt, line for line
those of run 018, and the bank gates' arrivals are runs/020-clock-banks-slow.txt
and -fast.txt, which differ from run 018's by 0.1 ps at two slot tag gates at
SS. The README picture was drawn from this layout.

Mutants. The default draw gives 29 of 30 and 18 of 20 with every bench, and
28 of 30 (93.3%) and 17 of 20 (85.0%) with the design's own bench. The
survivors are 14 (packer_hold resets to 16), 98 (bit 31 of PIX_ERRORS, which
the gating bench's counter_wrap run catches outside sign-off) and 110
(ch_seen stuck at 1). Mutant 111, a survivor in run 018, was proved
equivalent in this run. The seed 3 draw, for which no test was written, run
apart on the same checkout (``--only mutants --seed 3``), gives 29 of 30 and
16 of 20 with every bench, and 93.3% and 70.0% with the design's own bench,
exactly at the control bar, with the survivors of run 018 (20, 90, 95, 107 and
109).

CI. ``.ci/run`` on a clean checkout of 421b246 with an empty HOME passed all
nine steps in 12.7 minutes, with the record run beside it, and on 84a2a8b in
10.9 minutes. On 9424b51, which adds the white-box and gating benches on the
final netlist as a tenth step, it passed all ten in 17.8 minutes (function
checks 505 s, layout checks 914 s, netlist benches 49 s), with another
release run beside it.

That release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 9424b51 (the benches' netlist runs and the own checks that run
them added after the release commit), gave SIGNOFF PASS with 29 passed and
the same figures, a final DEF bit for bit the release's, and the six own
checks and the proof passing, the white-box bench in 12 runs and the gating
bench in 3 on the final netlist.

Tried on the record layout and not kept: a threshold swap for leakage. The
power goal is met by 0.07 mW, and SLVT logic cells leak about ten times as
much as LVT ones at TT (10.1 against 1.0 nW for NAND2x1). A session on the
record run's final database swapped every SLVT cell outside the clock network
and the registers with more than 25 ps of setup slack to LVT (14,903 cells),
then put back every swapped cell on or beside a path below the starting slack
of +19.7 ps, until none was left. It kept 4,252 swaps with setup unchanged.
By sign-off's leakage of those cells in the power run, that would save about
0.04 mW. Registers, whose clock pins load the tree, were left out, since a
swap there moved the clock arrivals. For 0.04 mW the change was not worth a
new layout, and the script was not kept.
