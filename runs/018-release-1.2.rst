018 Release 1.2 signed off from a clean checkout
=================================================

Release 1.2 is commit c778abb. Two clean checkouts on empty build folders ran
``make signoff``: one of commit fdaceca with ``SIGNOFF_FLAGS=--record``, which
wrote runs/signoff.csv (committed in c778abb), and then one of c778abb with
``SIGNOFF_FLAGS=--release``. Both rebuilt synthesis, every layout stage and
every view, and their final DEFs are bit for bit equal (and equal to the
layout of the same RTL laid out earlier at six threads). The release run took
30 minutes while CI ran beside it.

The release run gave SIGNOFF PASS with 29 checks passed, goals and record
included (runs/018-release.txt)::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=66.923 ... setup_slack_ns=0.024735 hold_slack_ns=0.000768 ...
    SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed on the same layout (runs/018-own-checks.txt): scan flush
through nine chains (10,303 flops) with the bank gates in place, X after
reset, the clock tables at SS and FF, and the design figures. The proof of the
final netlist against the RTL found no difference. tb/pending is empty.

Before the record run, the same layout failed sign-off's rtl check once, on
round 3 of run 017: the slot tags, the output tags and the step counts had
become unpacked arrays with each element on its own gated clock, which
sign-off's RTL reader kept as memories (``these cells are in no Liberty file
and no [[macro]]: $mem_v2``). They are packed arrays now (commit a3fe225), and
the check passes.

=====================================  ===============  ===============
figure                                 run 016          run 018
=====================================  ===============  ===============
power, workload                        72.55 mW         66.92 mW
setup slack, SS                        +24.1 ps         +24.7 ps
hold slack, FF                         +3.9 ps          +0.8 ps
clock latency (mean, SS)               242.7 ps         247.3 ps
largest insertion (own, SS)            262.7 ps         271.5 ps
register skew                          21.1 ps          31.4 ps
worst pair skew (own, SS / FF)         53.8 / 40.3 ps   58.1 / 41.3 ps
port skew                              9.7 ps           17.2 ps
clock slew at TT                       33.6 ps          46.9 ps
hold buffers                           1.11%            2.12%
SLVT share                             24.80%           25.48%
static drop, VDD / VSS                 2.27% / n/a      2.32% / 1.38%
synthesized cells                      58,812           56,790
placed cells                           66,155           65,808
cell area                              9,868 um2        9,905 um2
mutants, own bench (all / control)     n/a              93.3% / 80.0%
=====================================  ===============  ===============

The clock tables of the release layout are runs/018-clock-table-slow.txt and
runs/018-clock-table-fast.txt, and the bank gates' arrivals
runs/018-clock-banks-slow.txt and runs/018-clock-banks-fast.txt. At SS the
bank gates' flops arrive between 239.2 and 264.8 ps and at FF between 161.8
and 178.5 ps, and the write clocks lead the flops behind bank gates by at least
10.0 ps at SS and 11.3 ps at FF.

Mutants. The default draw gives 29 of 30 and 17 of 20 with every bench, and
93.3% and 80.0% with the design's own bench. Its mutant 103, a chroma stage
gate's enable held at 1, is caught only by the gating bench. The seed 3 draw,
run apart on fdaceca (``--only mutants --seed 3``), gives 93.3% and 70.0%
with the design's own bench, exactly at the control bar, and no test was
written for its survivors (tb/README.rst).

CI. ``.ci/run`` on a clean checkout of fdaceca with an empty HOME passed all
eight steps in 27.0 minutes, with the release run beside it (flow 372 s,
function checks 608 s, layout checks 1,234 s).

Weak points: the power goal is met by 0.08 mW and hold at FF by 0.8 ps, and
the worst register file pair uses 58.1 of its 60 ps.
