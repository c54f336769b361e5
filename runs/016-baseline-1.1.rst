016 Release 1.1 folded into the sources: the baseline before gating
===================================================================

Release 1.1's patches were applied to rtl/, model/ and tb/ (commit be1ec3a),
and the folded design went through the release 1.0 flow and ``make signoff``
once, so that every release 1.2 figure has a "before" from the same sources.
A first sign-off run of this layout was stopped, because the RTL in the
checkout changed while it ran and its power check read the new files. The run
here is the second one, on the unchanged checkout (22 minutes at eight
threads).

Sign-off passed 27 checks. Two failed, both expected:

- goals: ``fail power_mw: 72.55 (at most 67)``, the release 1.2 goal.
- record: ``fail excepted_endpoints: 656, recorded as 648``. The eight new
  endpoints are the clear's crossing, which release 1.0's record predates.

The own checks passed: scan flush through nine chains (10,303 flops), X after
reset, the clock tables (worst pair skew 53.8 ps at SS and 40.3 ps at FF) and
the design figures. The final netlist is proved equal to the RTL.

==============================  ==========================
figure                          run 016
==============================  ==========================
setup slack, SS                 +24.1 ps
hold slack, FF                  +3.9 ps
clock latency (mean, SS)        242.7 ps
largest insertion (own, SS)     262.7 ps
register skew                   21.1 ps
worst pair skew (own, SS / FF)  53.8 / 40.3 ps
hold buffers                    1.11% of cell area
SLVT share                      24.80%
synthesized cells               58,812
placed cells                    66,155
cell area                       9,868 um2
static drop, VDD                2.27%
power, workload                 72.55 mW
==============================  ==========================

Power by part and unit
----------------------

The power check's instance table was split by ``scripts/power_split.py``. A
register, a register file or a clock gate belongs to the unit in its name. A
gate of the netlist belongs to the unit whose registers its output reaches
first, and a clock buffer to the clock tree. The register files' 35.20 mW of
the specification's estimates are in their row.

================  ==============  =========  =============  =====  =====
unit              register files  registers  clock network  logic  all
================  ==============  =========  =============  =====  =====
fbc_tile_buffer   42.21           0.07       0.12           0.04   42.44
fbc_trial                         5.74                      2.45   8.18
fbc_out_buffer    4.94            1.04       0.01           0.06   6.05
clock tree                                   5.89                  5.89
fbc_coder                         2.08                      1.44   3.52
fbc_grouper                       1.53                      0.53   2.06
fbc_regs                          0.94                      0.01   0.94
fbc_packer                        0.46                      0.48   0.94
fbc_slot_ctrl                     0.92                      0.01   0.93
fbc_color                         0.55                      0.13   0.68
other                             0.37       0.03           0.52   0.92
all                 47.15         13.71      6.03           5.66   72.55
================  ==============  =========  =============  =====  =====

Outside the register files, whose clocks are gated already, the registers and
the clock tree are most of the power. The trial's 5,404 flops take 5.74 mW,
the coder's 1,360 take 2.08 mW, and every flop not behind a unit gate, and
most of those behind one, takes an edge in every clock.

Register banks
--------------

Each bank below shares one load condition. Its share is the part of the
workload's clocks in which it loads, counted by the gating bench's probe on
the gated RTL (the ``gate_edges`` run over the 40-tile workload stream, 3,297
clocks). The expected saving is the bank's register power times the share of
clocks it holds, which leaves out the leaf clock nets (more saving) and the
gates' own clock pins (less).

==============  ================================  =====  ======  =====  ========
unit            bank                              flops  mW      share  saving
==============  ================================  =====  ======  =====  ========
fbc_trial       chroma quantizer stage 1          1120   0.963   19.4%  0.776
fbc_slot_ctrl   slot tags                         384    0.640   0.1%   0.639
fbc_regs        core-side counters                352    0.630   1.2%   0.622
fbc_trial       chroma quantizer stage 2          520    0.570   19.4%  0.459
fbc_out_buffer  output queue                      262    0.466   14.1%  0.400
fbc_trial       chroma quantizer stage 3          480    0.424   19.4%  0.342
fbc_grouper     chroma store                      176    0.295   9.7%   0.266
fbc_trial       chroma quantizer stage 4          355    0.310   19.4%  0.250
fbc_grouper     chroma lane registers             98     0.305   19.4%  0.246
fbc_trial       luma and alpha quantizer stage 1  880    0.956   77.6%  0.214
fbc_trial       luma and alpha quantizer stage 2  520    0.795   77.6%  0.178
fbc_grouper     pair hold                         144    0.259   38.8%  0.159
fbc_out_buffer  tile tags                         96     0.158   0.3%   0.158
fbc_trial       step table copies                 125    0.149   0.0%   0.149
fbc_grouper     block hold                        95     0.160   9.7%   0.144
fbc_trial       luma and alpha quantizer stage 3  480    0.591   77.6%  0.132
fbc_packer      write word                        139    0.152   28.8%  0.108
fbc_trial       chroma length stage 1             160    0.131   19.4%  0.106
fbc_grouper     left quad                         84     0.149   38.8%  0.091
fbc_trial       luma and alpha quantizer stage 4  370    0.395   77.6%  0.088
fbc_color       stage 1                           152    0.307   77.6%  0.069
fbc_grouper     luma and alpha lane registers     75     0.266   77.6%  0.060
fbc_color       stage 2                           116    0.236   77.6%  0.053
fbc_slot_ctrl   start registers                   32     0.053   1.2%   0.052
fbc_trial       chroma lane counts                70     0.062   19.4%  0.050
fbc_trial       luma and alpha length stage 1     160    0.194   77.6%  0.043
fbc_trial       chroma length stage 2             35     0.029   19.4%  0.023
fbc_trial       luma and alpha lane counts        70     0.085   77.6%  0.019
fbc_grouper     chroma sums                       28     0.060   77.6%  0.013
fbc_trial       luma and alpha length stage 2     35     0.039   77.6%  0.009
==============  ================================  =====  ======  =====  ========

The sum is 5.92 mW against the 5.55 mW that 67.0 mW needs, so every bank in
the table is gated. The load conditions are in the specification's section on
register clock gating. The pipeline banks among them (the trial's stages, the
grouper's lane registers and the color stages) loaded on every clock before,
and get a load enable from their stage's valid. Their data changes only with a
group, so for them most of the saving is the clock pins.

Banks left out:

- The coder (1,360 flops) and packer pipelines load on 97.8% and 97.5% of the
  workload's clocks.
- The port registers (beat_data, cmp_data and their tags), the configuration
  crossing (cfg_steps), the snapshot, the synchronizers and the ring_clk
  registers stay as they are.
- The slot decisions (step and length) and the trial's decision register:
  only their 3 step bits reach logic, too few for a gate.
- The lanes' control pipelines in the trial (49 flops) stay on the trial gate.

The bank gate's own cost was taken from the first gated layout (run 017): the
60 bank gates there drew 0.19 mW, about 3 uW each, against 0.6 uW to 1.1 uW of
register power a flop.
