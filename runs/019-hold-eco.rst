019 Hold cells on the routed database
=====================================

Release 1.2 met hold at FF by 0.8 ps (run 018). Every endpoint within 10 ps of
a hold miss at FF was a scan shift path, from one flop's QN to the next flop's
SI in its chain. The functional paths kept at least 14.1 ps. The repairs of the
tree and route stages aim at 5 ps on estimated wires, and the short chain
wires came out a few ps faster once extracted. Sign-off's notes on closing
ASAP7 blocks say that a chip's flat timing read hold inside a block 4 to 6 ps
worse than the block alone, so a block at +0.8 ps can fail at the chip level
in shift.

Sign-off's hold endpoints on run 018's layout, at FF in both modes:

=========================  ============  ===========================
endpoints                  SI pins       other pins
=========================  ============  ===========================
under 6 ps                 3             0
under 10 ps                91            0
worst                      +0.8 ps       +14.1 ps
=========================  ============  ===========================

The eco stage (flow/eco.tcl) now extracts the routed database, times it with
scan_en free, and puts one hold cell (HB1xp67, about 12 ps at FF) before each
endpoint under 10 ps, in up to three rounds. Every other cell is locked while
the new cells are legalized, fill is taken out and put back as the route stage
placed it, and only the nets on the new cells' pins are routed again. The
router's marker rounds follow as before. The stage log of commit 943ad5b::

    eco: fast extracted hold WNS 1.55 ps, setup WNS 157.14 ps
    eco: 75 endpoints under 10.0 ps of hold
    eco: hold round 1 buffers 75 endpoints
    eco: hold repair added or resized 75 cells, 150 nets routed again
    eco: hold repair route leaves 0 markers
    eco: fast after hold repair hold WNS 10.01 ps, setup WNS 157.14 ps
    eco: 0 markers left

The resizer's own hold repair was tried first in the same place. With a margin
of 12 ps it inserted 1,584 buffers for 265 endpoints, and with 8 ps and the
hold cells allowed it inserted 1,665 for 18 endpoints, spread over paths that
the extracted wires showed as met. It was not kept.

``make signoff`` on that commit's layout gave SIGNOFF PASS with 29 passed, and
the own checks and the proof of the final netlist passed::

    figures: ... cell_area_um2=9909.6 ... power_mw=66.926 ... setup_slack_ns=0.024734 hold_slack_ns=0.009249 ...
    SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ===============  ===============
figure                                 run 018          run 019
=====================================  ===============  ===============
hold slack, FF                         +0.8 ps          +9.2 ps
hold slack, TT / SS                    +2.0 / +6.8 ps   +15.1 / +24.2 ps
hold endpoints under 10 ps, FF         91               19
setup slack, SS                        +24.7 ps         +24.7 ps
power, workload                        66.92 mW         66.93 mW
placed cells                           65,808           65,883
cell area                              9,905.2 um2      9,909.6 um2
hold buffers                           2.12%            2.16%
SLVT share                             25.48%           25.45%
static drop, VDD / VSS                 2.32% / 1.38%    2.32% / 1.38%
=====================================  ===============  ===============

The clock tree is untouched. The clock tables at SS and FF are line for line
those of run 018, and the bank gates' arrivals differ by at most 0.1 ps at SS.
The worst hold path is now u_trial.g_step[1].u_ch_quant.high_part[2][0] to the
SI pin of low_part[4][4], another chain hop.

The views were checked against the other new point on write_timing_model, that
a driving cell in the SDC goes into every arc. The clock ports already had
none. The FF Liberty of release 1.2's layout written with no driving cell on
any input is byte for byte the one that ``make views`` writes with BUFx4 on
the data inputs, so the views stay as they are.

Not run here: flat timing of this block inside a chip, so the 4 to 6 ps that
the margin is kept for is not measured on this block.
