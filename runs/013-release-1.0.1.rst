013 Release 1.0.1: findings of the release 1.0 review
=====================================================

Release 1.0 was read again as a hand-off and signed off once more from a clean
checkout, with two of sign-off's review draws (``--seed 2``) for mutants and
DRC. The layout held up. The findings were in the records and the bench, and
release 1.0.1 answers them without touching the RTL, the scripts or the
layout: a clean checkout of the 1.0.1 commit rebuilds release 1.0's DEF and
synthesized netlist bit for bit.

Items
-----

========================  ==========================================  ==========================================
item                      before                                      after
========================  ==========================================  ==========================================
release record            README said the release commit was tagged,  the release is named by its commit, and no
                          and no clone holds a tag                    tag is claimed
mutant reasons            reasons headed 15, 104 and 105 under a      each reason under the number that run 010
                          table naming 14, 105 and 106                prints (14, 105, 106)
DRC over the die          55 of 273 windows judged, one draw          260 of 273 judged by 23 draws, no judged
                                                                      marker (run 012); the 13 left drawn by
                                                                      none of 52 draws tried
seed 2 mutant draw        plain bench 93.3% and 70.0% (at the bar),   96.7% and 80.0% after tests for the draw;
                          six survivors                               held-out seed 3: 93.3% and 70.0%
equivalence statement     "equivalence closed"                        what each of three comparisons proved, on
                                                                      which netlist (README)
FF minimum capacitance    "86 outputs below min capacitance"          86 gate outputs inside the block, none at a
                                                                      port, RVT cells whose FF Liberty alone
                                                                      gives the limit; the views give none
white-box bench, netlist  never run on a netlist                      all eleven runs pass on the synthesized
                                                                      and final netlists (run 011)
========================  ==========================================  ==========================================

Mutants
-------

The design's own bench, which alone counts at a release, now has eleven runs.
The latency run holds each of its four tiles to the 25 clocks of the plan's
latency table, the resets run reads IN_STALLS with a core reset in each of the
six ring clocks after B2, and a new locked run sends 65,536 locked step
writes with core_clk stopped and reads LOCKED_WRITES past bit 16. These catch
seed 2's mutants 12, 95 and 96. Mutants 90, 98 and 110 of the first seed 2
run, and 108 of the second, have written reasons in tb/README.rst why no
port can show them (90 only for resets of the specified length).

==========  =======  ===================  ====================  ====================
draw        commit   tests for the draw   plain bench           survivors of both
                                          (whole, control)      benches
==========  =======  ===================  ====================  ====================
default     d36f13e  yes                  93.3%, 90.0%          14, 105, 106
seed 2      d252233  no (first result)    93.3%, 70.0%          12, 90, 95, 96, 98,
                                                                110
default     0e789f9  yes                  93.3%, 90.0%          14, 105, 106
seed 2      0e789f9  yes                  96.7%, 80.0%          90, 98, 108
seed 3      0e789f9  no, held out         93.3%, 70.0%          20, 90, 91, 93, 97,
                                                                105, 110
==========  =======  ===================  ====================  ====================

The held-out seed 3 draw puts control logic exactly on the 70% bar again, and
its seven survivors are left for later. Between the two seed 2 runs, on the
same RTL, mutant 4 and control mutants 108 to 110 were drawn differently, so
the second seed 2 run is not the same 50 mutants as the first. The bench
change at 0e789f9 is the one merged into release 1.0.1.

Minimum capacitance at FF
-------------------------

The final netlist with the FF SPEF and the kit's FF Liberty, timed in OpenSTA
(``report_check_types -min_capacitance -violators``), lists 86 pins under
their min_capacitance, by 0.3 to 5.4 fF. All are outputs of RVT gates inside
the block: 44 XOR2x2, 15 AND2x2, 13 XNOR2x2, 10 OR2x2 and 4 AND5x1, each
driving one input (two for one AND5x1), and none drives a port. The cause is
in the kit. Of its libraries only asap7sc7p5t_SIMPLE_RVT_FF gives
min_capacitance (on 56 output pins), and the same cells at SS and TT, and the
LVT and SLVT libraries at every corner, give none. The block's Liberty views
give no minimum load on any pin, so the chip needs to put none on the block's
outputs. Sign-off's electrical check judges slew and maximum capacitance, and
the minimum stays unjudged. The integration notes say so.

Equivalence
-----------

``make signoff`` now also runs the project's own proof of the final netlist
against the RTL (``make equiv-final``). On the release 1.0 final netlist it
found no difference in one minute, with registers matched freely, scan_en
held at 0, the scan outputs left out and the 34 register files compared at
their pins. Sign-off's rtl check leaves 2,076 of its 35,400 compare points to
64 random runs of 20,000 cycles, so it alone is not a full proof. The README
gives what each check proved.

Sign-off of release 1.0.1
-------------------------

A clean clone of commit a2b2439 on an empty build folder first ran ``make
signoff SIGNOFF_FLAGS="--release --record"``. Synthesis, every layout stage
and view, the own checks and the proof of the final netlist passed, but
sign-off refused the pair of flags::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff SIGNOFF_FLAGS=--release`` ran again on the same build, which
redid only the sign-off run (23 minutes at eight threads)::

    PASS  mutants      2 of 2 items passed, 1123 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv, which was
written in run 010, and all 17 matched. The final DEF and the synthesized
netlist are identical to release 1.0's (sha256 9673a31b... and fd909720...),
as the unchanged RTL and scripts and the flow's fixed thread count lead one to
expect. The own checks passed (runs/013-own-checks.txt): scan flush through
all nine chains, no unknown control output after reset, the clock tables with
a gate at each of the 68 register file clock pins and a worst pair skew of
49.1 ps at SS and 39.2 ps at FF, and the design figures. The proof of the
final netlist against the RTL found no difference. The whole output of the
sign-off run is runs/013-release.txt.

Not done
--------

- The 13 drc windows that no seed draws (run 012).
- Tests for the seven survivors of the held-out seed 3 draw, and proofs for
  the seed 2 survivors answered by reasons.
- The white-box bench from more than one random start (run 011 ran one, on
  the final netlist).
