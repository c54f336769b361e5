010 Whole sign-off from a clean checkout: SIGNOFF PASS
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit d36f13e
with an empty build folder: synthesis, every layout stage, the hand-off views,
the whole sign-off and the own checks, in 25 minutes at eight threads. The
layout is the same as the flow's own run of that commit in the working build
folder (the route stage's slack and the final cell counts agree to the
digit). The verdict, from runs/010-signoff.txt::

    ir      PASS 2 of 2 items passed
    mutants PASS 2 of 2 items passed
    record  N/A  15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed on the same layout (runs/010-own-checks.txt): scan flush
through all nine chains (10,297 flops), no unknown control output after
either reset order in the RTL and the synthesized netlist, the clock tables at
SS and FF with a clock gate at each of the 68 register file clock pins, and
the design figures. signoff/pending is empty.

What changed since run 008
--------------------------

- Read enables. The register file clock gates sample their enables at their
  own clock, ahead of the macro pins. Decoded from the coder's group count,
  the chroma read enable of bank 7 missed the gate's setup by 8.4 ps at global
  route on one placement. The port enables now come from the coder's chroma
  and alpha flags, which it already registers one clock ahead from the same
  count.
- Read branch. From the tap, routed rclk led the coder's sample registers by
  16.5 to 26.0 ps at SS (run 008). Fed one trunk buffer ahead of the tap with
  no delay, it led them by up to 55.1 ps and one pair reached 61.7 ps of skew;
  with one 22 ps delay buffer the lead fell to 13.5 to 26.5 ps. The read branch
  is now aimed 40 ps ahead of its capturing flops' mean with a delay step of
  about 15 ps (a BUFx6f), and it lands at 27.5 to 41.6 ps at SS and 22.2 to
  31.7 ps at FF.
- core_clk pin. It is on an M7 track inside the die (run 009), and the router
  and the route repair stage end with no marker.
- Bench. The boundary run sends a 40-tile corner set chosen by simulating the
  quantizers' faults, which catches mutants 24 and 30. A white-box bench
  (sign-off's extra bench) binds port probes and a clock check into the
  register file models and adds a gates run, which hits all 72 cover points of
  the gated ports and catches a gate enable held at 1. Mutants 14, 105 and 106
  are equivalent, with the reasons in tb/README.rst.

Figures
-------

==============================  ===============  ===============
figure                          run 008          run 010
==============================  ===============  ===============
setup slack, SS                 +28.6 ps         +21.9 ps
hold slack, FF                  +5.1 ps          +5.8 ps
read path slack, SS             +71.0 ps         +83.7 ps
rclk lead over sample regs, SS  16.5 to 26.0 ps  27.5 to 41.6 ps
clock latency (mean, SS)        242 ps           254 ps
register skew                   28.7 ps          25.1 ps
port skew                       17.9 ps          15.9 ps
clock slew at TT                38.1 ps          35.9 ps
largest insertion (own, SS)     272.2 ps         271.5 ps
worst pair skew (own, SS)       52.4 ps          49.1 ps
worst pair skew (own, FF)       28.8 ps          39.2 ps
power, workload                 72.4 mW          72.4 mW
static drop, VDD / VSS          2.20 / 1.57%     2.43 / 1.58%
router markers                  2                0
hold buffers                    1.03%            1.22%
SLVT share                      24.92%           23.38%
synthesized cells               59,078           59,258
placed cells                    66,875           66,723
cell area                       9,958 um2        9,928 um2
wire length                     473,274 um       474,409 um
mutants, all and control        86.7% / 90.0%    96.7% / 90.0%
==============================  ===============  ===============

The read path is runs/010-read-path.txt: the worst path from an rclk to
u_coder.sample_data, with extracted parasitics at SS, has 83.7 ps of slack.
The hand-back clock tables at SS and FF are runs/010-clock-table-slow.txt and
runs/010-clock-table-fast.txt.

Release run
-----------

Sign-off's release run (``signoff run signoff/fbc.toml --release``) ran once on
the same checkout after make signoff, with its own output folder
(runs/010-release.txt)::

    mutants PASS 2 of 2 items passed
            note: survivor 12 (all): ... u_luma_read.enable stuck at 1 ...
    record  PASS 17 of 17 items passed
    SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release counts the design's own bench alone, so mutant 12, which only the
white-box bench's clock check catches, survives there: 28 of 30 (93.3%) and
18 of 20 (90%) against bars of 85% and 70%. record compared the run's figures
with runs/signoff.csv and passed. No miss, so signoff/pending stays empty.

Not checked here: drc reads 55 of the die's 273 windows a run, and power,
drop and the register files' timing rest on their typical-only view.
