026 Port hold in the flow's view and in sign-off's
==================================================

Release 1.3.1's change script (eco/saturate.tcl) timed release 1.3's final
database with both corners loaded. It read hold on an input port path as
failing, while sign-off passes it::

    saturate: slow hold WNS -14.77 ps, release 1.3 -14.77 ps
    saturate: fast hold WNS -17.29 ps, release 1.3 -17.29 ps

The worst path was pix_tag[5] into u_in_port.tile_tag[5]. Sign-off reads hold
+9.3 ps at FF on the same layout, +13.0 ps on its worst port (scan_in[4]) and
+30.6 ps on that path. The
625 ps grade repairs in the same kind of session (cts, route and eco stages),
so we wanted to know which of three things made the difference: the
reference pin that the port budgets count from, the parasitics, or two corners
in one session against one.

How we compared
---------------

Every run opened release 1.3's final database in the router's Tcl shell,
loaded the constraints as the flow does or as sign-off does, and reported the
same paths in full. We varied one thing at a time. Sign-off prints only its
five worst paths and the worst path of each endpoint. For the other port
paths we ran sign-off's own timer (OpenSTA, in openroad) in a session of its
own. It read the same Liberty, SPEF and SDC in the order that sign-off's
timing script uses. It gave sign-off's figures to the hundredth (hold +9.25
ps at FF, setup +24.49 ps at SS) and picked the same reference registers.
The ports are grouped as pix (pix_valid, pix_data, pix_tag, pix_last and
pix_ready), cmp, ring and scan.

Cause
-----

The -17.29 ps comes from a session without wires. saturate.tcl extracts
without ``-for_timing``, and the router then hands the extraction only to
write_spef, so the timer keeps no parasitics. Term by term on pix_tag[5] at
FF:

==============================  ==========  ================  ===========
term (ps)                       sign-off    flow's stages     saturate.tcl
                                            (-for_timing)     (no wires)
==============================  ==========  ================  ===========
reference register, early       154.83      154.03            102.80
data path, port to D            67.88       70.53             20.93
capture clock, late             177.60      177.33            128.45
hold time                       6.53        7.10              4.56
slack                           +30.59      +32.12            -17.29
==============================  ==========  ================  ===========

Without wires the data path loses 47 ps and both clock arrivals about 50 ps,
so hold reads 48 ps worse. The eco and route stages extract with
``-for_timing``, and their view of the worst port hold at FF is +13.06 ps
against sign-off's +13.00 (+13.83 against +13.82 on the pix ports). The repair
stages do not see the -17 ps. The
change script's own check of the paths through its changed nets (62.2 ps of
setup at SS and 15.9 ps of hold at FF, run 024) was made in the same view
without wires.

Three other differences remain in the stages' view:

- Output delays. Sign-off's timer takes the reference register's arrival on
  the data's side (early for hold, late for setup) with no reconvergence
  credit. The router times the reference as a capturing clock pin (late for
  hold, early for setup, with credit). On pix_ready at FF, with sign-off's
  reference register in both, the required time is 162.81 ps at sign-off and
  174.84 ps in the router (180.47 late arrival plus 8.00 uncertainty less 13.63
  credit), so hold reads 12.03 ps worse. Clocked output paths on core_clk read
  12 to 16 ps worse at FF and 26 ps worse at SS (3 and 5 ps on ring_clk). Paths
  under
  ``set_max_delay -ignore_clock_latency`` and input delays are the same in
  both timers.
- The reference register. With both corners loaded, at_mean_arrival picks one
  register for both, and the route and eco stages read the constraints before
  extraction (u_coder.field_step[0]). Sign-off picks one for each corner on its
  own parasitics (u_coder.u_quant.high_part[1][7] at FF,
  u_trial.g_step[3].u_ch_quant.low_part[0][9] at SS). In sign-off's own timer,
  the other corner's register moves input paths by up to 2.7 ps.
- Inputs that switch together. By default the router adds a delay where a
  gate's inputs carry one signal. Sign-off does not. On cmp_ready into
  u_out_buffer.fifo_last[0] the OA331x1 gains 2.5 ps, and the worst SS port
  setup reads 37.69 ps against 41.28 ps.

Loading two corners changes nothing by itself. With sign-off's register
forced, each corner's figures in a two-corner session equal those of a
one-corner session to 0.01 ps. The router's extraction reads about 10% more
wire capacitance than sign-off's, and that moves input port paths by up to 2.5
ps at SS.

Fix
---

Two settings in flow/settings.tcl, both off by default, so that release 1.3's
stages rebuild as they were:

- ``port_timing corner`` gives each corner a mode of its own, with the
  constraints read into each. After each change of parasitics (the tree's
  estimate, the global-route estimate, extraction), ``port_budgets`` sets
  every port delay again against the register nearest the mean arrival at
  that mode's corner. The value, the clock and every exception stay as the SDC
  gives them. ``each_mode`` carries the reading after the tree and each
  setting or freeing of scan_en into every mode.
- ``gate_inputs apart`` times a gate's inputs one at a time, as sign-off does.
  The router's command for that is in tools/layout_hooks.tcl.

The settings were applied to a scratch copy of the scripts. Before and after,
the worst port hold and setup on release 1.3's final database, in ps:

========================  ==========  ===========  ===========  ============
figure                    sign-off    stages as    with the     with the
                                      they are     settings     settings, on
                                                                sign-off's
                                                                SPEF
========================  ==========  ===========  ===========  ============
worst port hold, FF       +13.00      +13.06       +13.55       +12.90
worst port setup, FF      +160.61     +157.12      +160.61      +160.65
worst port hold, SS       +43.02      +42.23       +43.76       +43.38
worst port setup, SS      +41.28      +36.76       +40.28       +41.96
largest difference of     --          4.52         2.52         0.68
an input group
output groups against     --          +6 to -25    +6 to -26    -3 to -26
sign-off
========================  ==========  ===========  ===========  ============

On sign-off's parasitics every input group is within 0.68 ps of sign-off. On
the flow's own extraction the worst figures are within 1.00 ps and the groups
within 2.5 ps, which is the extraction difference. The worst SS hold then falls
on pix rather than on cmp. Output paths keep the router's treatment of their
reference. On sign-off's parasitics they read 3 to 26 ps worse than at
sign-off, never better. On the flow's extraction the ring outputs' hold at SS
reads 6 ps better, against 204.67 ps of slack at sign-off.

With both settings off, floorplan to final stage in a scratch folder wrote
every DEF, 6_final.v and 6_final.sdc equal by checksum to release 1.3's
build/fbc, with the scripts before and after the change. With
``port_timing corner`` and ``gate_inputs apart``, the cts, route and eco
stages ran through from release 1.3's placement and printed their references::

    port budgets: slow core_clk from u_trial.g_step[3].u_ch_quant.high_part[7][9]$_DFF_P_/CLK (226.3 to 267.5 ps)
    port budgets: fast core_clk from u_coder.u_quant.point[7]$_DFF_P_/CLK (154.2 to 179.5 ps)

port_budgets stops on any port delay it can't carry over. Each of its four
checks failed once on a bad input (a delay from the falling edge, a port on
two clocks, a clock without registers, no port delays).

We also tried setting the port delays as plain numbers from the clock edge.
That matched the clocked output paths within 0.7 ps. But it moved every
``-ignore_clock_latency`` bound at a port by the late reference arrival (about
267 ps at SS). core_rst_n to cmp_valid, sign-off's worst cmp setup (+91.45 ps
at SS), then dropped out of sight, and the cmp group read +107.01 ps. We did
not keep it.

In the 625 ps grade
-------------------

We then built fbc_1600 from its floorplan with both settings on. The stages
ran through, but the eco stage's two views of setup parted. After its SLVT
turns (see run 027) worst_slack read -3.77 ps at SS while find_timing_paths,
in the slow corner's mode, found nothing under +0.24 ps, so the stage could
not find the paths that it had slowed. The tree and route stages read:

=================================  ===================  ==================
figure, flow's view                ``port_timing        ``gate_inputs
                                   corner``, inputs     apart`` alone
                                   apart
=================================  ===================  ==================
tree stage, setup SS / hold FF     +6.12 / +5.10 ps     +3.38 / +5.00 ps
route, extracted, setup SS         +0.24 ps             +11.15 ps
route, extracted, hold FF          +6.43 ps             +5.19 ps
after the eco stage, setup SS      -3.77 ps             +8.69 ps
=================================  ===================  ==================

The grade keeps the shared constraints of both corners and times a gate's
inputs apart (``gate_inputs apart`` in grade/settings.tcl). Its repair stages
then judge input port hold as sign-off does to within 0.1 ps on release 1.3's
layout, and port setup to within 4.5 ps by the reference register and the
extraction. They judge output ports 12 to 26 ps pessimistic, so they may add
buffers that sign-off would not need, but they never pass an output path that
sign-off fails. On the grade's final layout the outputs keep at least 24 ps of
hold at FF in the flow's view. ``port_timing corner`` stays in the flow, off,
until its slack queries agree.

Not checked
-----------

No layout built with ``port_timing corner`` was signed off. Shift mode and the TT corner were not compared. The clocked
output port paths remain up to 26 ps pessimistic in the flow. The extraction
difference
(SS setup WNS 19.7 ps in the flow against 24.5 ps at sign-off) is not explained.
saturate.tcl still extracts without ``-for_timing``, and its figures through
the changed nets were not recomputed with wires.
