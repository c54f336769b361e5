025 The 625 ps grade measured before any change
================================================

Before changing anything for the 625 ps grade we timed two things at 625 ps:
release 1.3's final layout as it stands, and release 1.3.1's RTL (the patched
copy that fbc_1600 builds from) taken through synthesis and the unchanged flow
with scan flops, clock gates, 5% OCV and the 20 ps setup uncertainty in. Both
use the grade's constraints, which differ from the 680 ps grade's only in the
core period, the crossing and reset bounds and the scan port budgets. The
groups come from scripts/endpoint_groups.tcl, which takes every setup endpoint
under 0 ps at SS in the flow's own timing view and sorts it by path kind (a
port at either end, a register file at the start, else the capturing unit) and
by the capturing unit.

Release 1.3's layout at 625 ps
------------------------------

Release 1.3's final database, extracted and timed at 625 ps, has 876 endpoints
under 0 ps. The trial quantizer holds five in six of them. The register file
read, which decides the 680 ps grade, is not among them, because the read
clocks keep their lead over the coder's sample registers.

======================  =========  ==========  ============
kind                    endpoints  WNS (ps)    TNS (ps)
======================  =========  ==========  ============
trial quantizer         733        -35.2       -11,677.2
coder quantizer         77         -27.0       -1,077.6
packer                  7          -15.8       -51.3
port paths              10         -18.2       -87.9
other logic             49         -35.3       -495.9
register file read      0
======================  =========  ==========  ============

The worst of each kind::

    -35.2  u_trial.g_step[3].u_ch_quant.y[7][0]/QN -> u_trial.g_step[3].u_ch_quant.delta[6][0]/D
    -27.0  u_coder.u_quant.high_part[1][0]/QN -> u_coder.u_quant.y[1][12]/D
    -15.8  u_coder.code_len[2]/QN -> u_packer.u_word_gate.g_bank.u_icg/ENA
    -18.2  cmp_ready -> u_out_buffer.fifo_last[0]/D
    -35.3  u_in_port.beat_data[73]/QN -> u_color.s1_green_sum[8]/D

So the same netlist and placement miss 625 ps by 35 ps, and a closure needs
about 55 ps of real speed on the quantizers' worst paths once the margin that
the flow keeps is counted.

The unchanged flow at 625 ps
----------------------------

Synthesis aimed at 625 ps gave 55,325 cells (10,307 registers, 19.2% SLVT)
against 56,558 for the same RTL at 680 ps. Its own estimate missed 625 ps by
107 ps, against 47 ps at 680 ps, and it then aimed at what it could reach and
relaxed the rest. The worst path of its estimate runs inside the trial
quantizer (u_trial.g_step[4].ch_entry[1] to u_ch_quant.low_part[0][11]).

The flow then ran every stage at 625 ps with release 1.3's settings:

===================================  =========  ==========  =================================
stage and view                       endpoints  WNS (ps)    groups
===================================  =========  ==========  =================================
placement, ideal clock                26         -69.1       register file read 25, other 1
clock tree, after its repair         272        -17.9       trial quantizer 120 (-17.9),
                                                            port paths 142 (-17.3),
                                                            coder quantizer 10 (-5.7)
route, global route before repair    n/a        -70.0       (stage log)
route, extracted after repair        2          -0.8        trial quantizer 2
===================================  =========  ==========  =================================

Before the tree every failing path is a register file read into
u_coder.sample_data, 69 ps short with an ideal clock; the tree's read clock
lead removes all of them. After the tree the trial quantizer's delta registers
and the output queue's capture of cmp_ready (u_out_buffer.fifo_data) are the
two large groups::

    -17.9  u_trial.g_step[2].u_ch_quant.y[6][0]/QN -> u_trial.g_step[2].u_ch_quant.delta[4][0]/D
    -17.3  cmp_ready -> u_out_buffer.fifo_data[0][79]/D
     -5.7  u_coder.res_scale[2]/QN -> u_coder.u_quant.low_part[0][11]/D

The repairs closed nearly all of it, and sign-off's slack check on that layout
read setup +2.3 ps at SS and hold +3.3 ps at FF. The layout still failed three
other targets:

- SLVT was 33.86% of the cells (23,182 of 68,474) against the 28% limit. The
  repairs had taken the share from synthesis's 19.2% to 35.0% after the tree.
- 315 of the 352 pins stood elsewhere than in release 1.3 (the drop-in check),
  because the pin placer places them from the netlist.
- The spare stage found room for 72 of the 73 groups. The one at
  (192.16, 32.16), in the strip east of the output register files, was left
  out.

One more run took SLVT away from the repairs altogether (SLVT logic barred,
LVT and RVT left). The tree stage then kept 11.6% SLVT and missed setup by
71.5 ps, so SLVT is needed on the worst paths and the share has to be managed
after the repairs.

Not run here: sign-off's power check, which needs the full bench, and any
check of hold beyond sign-off's slack figure.
