027 The 625 ps grade closed, and its record run
===============================================

Run 025 left the 625 ps grade with three things to close besides setup: the
SLVT share, the pins and the spare groups. We worked in the plan's order,
synthesis and placement first, then the clock tree, and needed no RTL change.
Each step below was judged on a full layout, since a layout from the
floorplan to the final stage takes about five minutes here.

Steps
-----

=====  ==========================================  ==========  ==========  ========  ===================
step   change                                      flow, SS    sign-off    SLVT      other
                                                   setup       SS / FF
=====  ==========================================  ==========  ==========  ========  ===================
025    release 1.3's settings at 625 ps            -0.8 ps     +2.3 /      33.86%    315 pins moved,
                                                               +3.3 ps               72 spare groups
A      release 1.3's pins, SLVT turned to LVT by   -8.5 ps     -4.8 /      26.03%    68.26 mW
       the eco stage, setup repair there                       +8.9 ps
B      synthesis at high effort                    +5.5 ps     +8.9 /      25.14%    68.31 mW, spare
                                                               +9.2 ps               gates miscounted
C      port timing by corner, inputs apart         -3.8 ps     not run     25.94%    run 026
       (run 026)
D      inputs apart alone                          +8.7 ps     not run     25.72%    pair skew 65.4 ps
E      read clock lead 30 ps                       +9.5 ps     +14.3 /     25.01%    68.76 mW,
                                                               +5.6 ps               pair 51.8 ps
=====  ==========================================  ==========  ==========  ========  ===================

The flow's figure is its own extracted setup at SS after the eco stage.
Sign-off's are from ``signoff run --only slack,power`` on A, a whole run on
B, and the record run on E.

SLVT. At 625 ps the repairs of the tree and route stages chose SLVT for about
a third of the cells. With SLVT barred from them the tree stage missed setup
by 71.5 ps (run 025), so the share is managed after the route instead. The
eco stage turns SLVT logic into its LVT twin, widest setup slack first, while
the cell keeps more than 8 ps, until the share is under 26.5%. The twins have
the same footprint and pins, so no wire moves. On A it turned 4,990 cells and
cost 2 ps at the worst endpoint::

    eco: SLVT round 1 turns 2967 cells LVT, 3000 tried
    eco: SLVT round 2 turns 2023 cells LVT, 2140 tried
    eco: SLVT 17321 of 66538 cells, 26.03%, slow setup WNS -8.49 ps

A turned cell loads its driver differently, so a path through the driver
alone can slow down. Every turned cell on or beside a path that falls under
the slack before the turns, or under the floor, now goes back to SLVT.

Setup. A left 41 endpoints under 0 ps in the flow, 35 of them in the trial
quantizer (u_la_quant.y to delta). A setup repair on the extracted wires of
the eco stage took A from -8.5 to -6.6 ps and no further. Vt swaps alone took
it to -6.55 ps. The netlist had to be faster: synthesis at medium effort had
missed 625 ps by 107 ps by its own estimate and then relaxed the clock, and
at high effort it missed by 13 ps, with 55,929 cells against 55,325. The tree
stage then met setup and the routed layout kept +4 ps before the eco stage.
The proof of the high effort netlist took 25 s.

Spares. B's placement put the register unit and the ring node near the ring
pins, at (65.7, 21.0) and (57.8, 22.9) um, where release 1.3 had them at
(151.7, 11.6) and (142.2, 5.7). Release 1.1's mapping then fell short near
both (29 inverters of 56 within 30 um of u_regs), so the fine grid's band
follows them to the box from 30 to 100 um in x and 0 to 60 um in y. The spare
check also found four groups whose clock gate did not match the plan: the
stage counted a gated group that it had left out for want of room. It now
counts only the groups that it places. On release 1.3 no gated point was
left out, and its spare stage writes the same DEF as before by checksum.

Pair skew. D passed everything in the flow, but the clock report found the
read clocks of banks 4 and 5 65.4 ps ahead of u_coder.rd_group at SS, over
the 60 ps pair limit. The read branch is aimed 40 ps ahead of the capturing
flops, which left the launching address registers behind. The worst register
file read kept 29.3 ps of setup, so the grade aims the read clocks 30 ps ahead
instead. The worst pair is now 51.8 ps at SS and 36.5 ps at FF::

    clock report slow: insertion 268.0 ps at u_color.quad_index[3]$_DFF_P_/CLK (limit 380 ps)
    clock report slow: pair skew 51.8 ps, u_coder.rd_group[3]$_DFF_P_/CLK to u_tile_buffer.C5a.u_macro/rclk (limit 60 ps)

Worst paths
-----------

Before, on release 1.3's layout timed at 625 ps (run 025)::

    -35.2  u_trial.g_step[3].u_ch_quant.y[7][0]/QN -> u_trial.g_step[3].u_ch_quant.delta[6][0]/D
    -27.0  u_coder.u_quant.high_part[1][0]/QN -> u_coder.u_quant.y[1][12]/D
    -18.2  cmp_ready -> u_out_buffer.fifo_last[0]/D

After, on E, sign-off's worst setup paths at SS (ns)::

    0.0143 u_trial.g_step[1].u_la_quant.y[5][1] -> u_trial.g_step[1].u_la_quant.delta[7][0]
    0.0145 u_trial.g_step[3].u_la_quant.y[5][0] -> u_trial.g_step[3].u_la_quant.delta[6][0]
    0.0160 u_trial.g_step[1].u_ch_quant.low_part[4][0] -> u_trial.g_step[1].u_ch_quant.y[4][12]

and its worst hold paths at FF, all on the pixel inputs::

    0.0056 pix_data[68] -> u_in_port.beat_data[68]
    0.0057 pix_data[64] -> u_in_port.beat_data[64]
    0.0059 pix_data[119] -> u_in_port.beat_data[119]

The eco stage had put hold cells until every endpoint read 10 ps at FF in the
flow's view (9.93 ps at the end), so the flow reads these input paths about
4.4 ps better than sign-off. That is the reference register that run 026
found: with both corners loaded the flow counts the pixel budget from a
register nearer the mean of both corners, which at FF arrives later than the
register that sign-off picks at FF alone. The grade keeps +5.6 ps, against
release 1.3's +9.3 ps.

The record run
--------------

``signoff run signoff/fbc_1600.toml --record`` on E wrote fbc_1600's rows of
runs/signoff.csv (runs/027-signoff.txt):

    PASS  slack        42 of 42 items passed, 361 s
    PASS  power        4 of 4 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1265 s
    PASS  ir           2 of 2 items passed, 1313 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_tile=80 bench_latency_cycles=25 synth_cells=55929 ... cell_area_um2=10117 wire_length_um=5.0153e+05 power_mw=68.756 period_ns=0.625 setup_slack_ns=0.014291 hold_slack_ns=0.005568 ...
    SIGNOFF PASS fbc_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant draw leaves 14 (all), and 98, 110 and 111 (control) alive, 28 of
30 and 16 of 20 with the design's own bench, as on fbc_saturate. Static drop
is 2.33% and DRC's default draw has no judged marker (27,496 stock markers).

The spare clock gates were then made ICGx4DC in LVT (see the specification's
section on the 625 ps grade), because the gating netlist check refused a
spare of the cell that one bank gate had been sized to. That changed the
masters of the 16 spare gates and of 15 fill cells beside them and nothing
else in the DEF. On that layout the own checks all passed (``make
grade-checks``, runs/027-own-checks.txt): the scan flush through the nine
chains, X after reset on the RTL, the synthesized and the final netlist, the
clock tables with 268.0 ps of insertion and a worst pair of 51.8 ps at SS,
hold buffers at 2.31% and SLVT at 24.98% of the cells, the spares, the
white-box and gating benches on the final netlist, the proof against the
patched RTL, the drop-in check, the saturation runs on the final netlist and
the patched gating bench at 625 ps. The hand-back clock tables are
runs/027-clock-table-slow.txt and runs/027-clock-table-fast.txt. The checks
seen failing once on bad inputs are in runs/027-checks-failing.txt (the
drop-in check) and above (the spare check's gate count).

Not checked
-----------

The design's DRC draws beyond the default are in runs/027-drc-windows.rst.
Flat timing of the grade inside a chip was not run. The grade's timing views
were written but not compared arc by arc with the layout.
