010 Views spot-check: the hand-off views of the release layout
===============================================================

The hand-off views of run 010 were built by ``make views`` inside ``make
signoff`` on a clean clone of commit d36f13e, from the same final database that
sign-off passed. The GDS merge and the four view sessions took about half a
minute after the final stage. The views were copied to a scratch folder, and
each was read once in the open tools (OpenROAD, OpenSTA 3.1.0 and KLayout's
Python module), at most four threads a session, with scratch scripts that were
not kept. Nothing was built or changed in the release build.

LEF abstract
------------

fbc_top.lef is 200.880 x 125.820 um, the die of the final DEF. All 350 signal
pins touch an edge of it and none reaches outside:

=====  =====  =====  =====  =====  ====================
edge   M4     M5     M6     M7     span (um)
=====  =====  =====  =====  =====  ====================
west   91     0      64     0      y 58.752 to 72.792
east   93     0      61     0      y 18.144 to 67.320
south  0      23     0      18     x 2.176 to 179.544
=====  =====  =====  =====  =====  ====================

Every pin has one rectangle, and all 350 equal the pin shapes of the final DEF
on layer and corners. VDD has 32 straps and VSS 33, all on M9, 2 um wide, VDD
from x = 6.16 um and VSS from x = 3.16 um at 6 um pitch each. The obstructions
are one rectangle a layer, on M1 to M9 and the six threshold layers, and each
one is exactly the die, from (0, 0) to (200.88, 125.82).

In the run 007 abstract the core_clk pin was centred on the south edge and
half of it hung outside the die, with the obstructions following it down to
y = -0.035 um. Run 009 moved the pin onto its M7 track inside the die. The
release abstract has it there::

    PIN core_clk ... LAYER M7 ; RECT 4.224 0 4.256 0.07 ;

The run 007 record and the integration notes gave 33 VDD and 34 VSS straps.
The abstract of the run 007 layout, read again here, has 32 and 33 as well,
so those figures were one too high for each net.

Liberty
-------

A wrapper netlist with one instance of fbc_top was linked against each
corner's Liberty in OpenSTA, with both clocks given no input slew and every
output loaded with 5 fF. The arrival at each output from a clock was then
compared with the routed block: the final DEF read into OpenROAD with the
kit's Liberty of the same corner, that corner's SPEF and the views' func
constraints, with the derates removed, because the model carries none. Paths
from the resets through the handshake gates were left out on both sides, so
each figure is a clock-to-output.

======  =====  ======================  ======================  ===========
corner  side   model, 172 outputs      routed                  largest gap
======  =====  ======================  ======================  ===========
SS      late   330.5 to 513.0 ps       330.5 to 513.0 ps       0.44 ps
SS      early  311.3 to 478.1 ps       311.3 to 478.2 ps       0.47 ps
FF      late   171.1 to 304.1 ps       171.0 to 303.8 ps       0.45 ps
FF      early  165.0 to 285.7 ps       165.0 to 286.1 ps       0.35 ps
======  =====  ======================  ======================  ===========

The earliest output is ring_out_data[4] and the latest pix_ready at both
corners. For example cmp_valid reads 403.5 ps late in the slow model against
403.2 ps routed, and 247.6 ps in the fast model against 247.3 ps, and
ring_out_frame 387.0 ps against 387.0 ps and 196.1 ps against 195.9 ps. The
fast view therefore has the fast clock-to-output. With the constraints' 5%
derates left on, the routed late arrivals are 16.5 to 25.6 ps later at SS and
8.6 to 15.2 ps later at FF, and the chip's own derates stand in for them.

The models give the clock insertion as clock tree paths. At zero input slew
(rising edge) it is:

========  ========  ===================  ===================
clock     corner    min                  max
========  ========  ===================  ===================
core_clk  SS        203.8 ps             261.7 ps
core_clk  FF        135.2 ps             179.7 ps
ring_clk  SS        75.3 ps              82.2 ps
ring_clk  FF        53.1 ps              57.9 ps
========  ========  ===================  ===================

The minimum period of core_clk is 661.9 ps in the slow model and 459.2 ps in
the fast one. Each model also holds the combinational arcs from core_rst_n to
pix_ready and cmp_valid and from ring_rst_n to ring_out_frame.

Netlist, SPEF and constraints
-----------------------------

6_final.v was read into OpenSTA 3.1.0 with the kit's Liberty of each corner
and the register files' Liberty. It links 66,757 instances (66,723 cells and
34 register files), 74,664 nets and 350 ports, the cell and net counts of
sign-off's placement and routing checks. Each corner's SPEF and each mode's
constraints were read with it without a warning. The constraints hold 690 port
delays against a reference register each
(u_color.s1_co[15]$_DFF_P_/CLK for core_clk, u_regs.steps[1][0]$_DFFE_PP_/CLK
for ring_clk) and 176 driving cells, none on core_clk or ring_clk.

======  ======  =========  =========  ====================
mode    corner  setup      hold       sign-off (run 010)
======  ======  =========  =========  ====================
func    SS      +18.7 ps   +18.8 ps   +21.9 ps, +18.0 ps
func    FF      +148.4 ps  +6.7 ps    +147.0 ps, +5.8 ps
shift   SS      +116.6 ps  +22.1 ps   +125.6 ps, +18.0 ps
shift   FF      +377.4 ps  +8.2 ps    +381.5 ps, +5.8 ps
======  ======  =========  =========  ====================

The worst setup path at SS ends at u_coder.u_quant.y[4][12] and the worst hold
path at FF at the scan input of u_trial.g_step[2].u_ch_quant.y[0][8]. The
views' SPEF, timed in the open timer, is 3.2 ps tighter than sign-off's own
extraction on setup at SS and 0.9 ps looser on hold at FF. The route stage's
extracted figures on the same layout were +18.1 ps and +6.7 ps, close to the
views, since both come from the platform's extraction rules.

At FF, ``report_check_types -violators`` also lists 86 cell outputs under the
min_capacitance of the kit's FF Liberty, by up to 5.4 fF. Sign-off's
electrical check judges slew and maximum capacitance only, and at SS none is
listed.

GDS
---

The top cell fbc_top holds 134,489 cell instances of 257 masters, and the count
of every master equals the final DEF's (134,489 components). The three register
file cells are there with 16, 16 and 2 instances, and hold no shape and no
child cell. The 22 via cells (676,619 instances) are counted apart. The top
cell's box is the die, (0, 0) to (200.88, 125.82), where in run 007 it reached
down to y = -0.035 um with the clock pin.

Clock table
-----------

The own checks of the same run wrote the per-pin tables at both corners with
the default of 42 register file clock gates expected, and they passed. They
are runs/010-clock-table-slow.txt and runs/010-clock-table-fast.txt::

    clock report slow: pair skew 49.1 ps, u_coder.sample_data[2][4]$_DFF_P_/CLK to u_tile_buffer.C1b.u_macro/rclk (limit 60 ps)
    clock report slow: 42 clock gates at the register file clock pins, 0 pins without one (42 gates expected)
    clock report fast: pair skew 39.2 ps, u_coder.sample_data[2][4]$_DFF_P_/CLK to u_tile_buffer.C1b.u_macro/rclk (limit 60 ps)

The register file clock pins see the clock 220.3 to 236.5 ps after the pin at
SS and 144.5 to 157.3 ps at FF. The gate column names one of the 42 gates at
every one of the 68 pins, where the run 007 tables read none at all of them.

Figures
-------

================================  =======================  =======================
figure                            run 007                  run 010
================================  =======================  =======================
die in the LEF                    200.016 x 126.360 um     200.880 x 125.820 um
signal pins inside the die        349 of 350               350 of 350
core_clk pin on M7, y (um)        -0.035 to 0.035          0 to 0.070
VDD / VSS straps on M9            32 / 33                  32 / 33
largest model gap, 172 outputs    0.47 ps                  0.47 ps
core_clk insertion, SS model      210.8 to 253.4 ps        203.8 to 261.7 ps
netlist instances, nets           66,619, 74,892           66,757, 74,664
func setup SS, views / sign-off   +19.8 / +26.8 ps         +18.7 / +21.9 ps
func hold FF, views / sign-off    +1.1 / +6.2 ps           +6.7 / +5.8 ps
GDS cell instances, masters       134,652, 247             134,489, 257
gates in the clock table          0 of 68 pins             68 of 68 pins
worst pair skew, SS / FF          30.3 / 20.5 ps           49.1 / 39.2 ps
================================  =======================  =======================

Not checked
-----------

The GDS was compared with the DEF by counts of masters only, and its pins were
not read. The Liberty was read for clock-to-output and clock insertion, not for
its input setup and hold checks. The timing models leave out exceptions given
with -through or -to, so the false path from ring_rst_n to ring_out_frame is
timed in them. Both SPEF files come from the same extraction rules, because
ASAP7 has one set. The register files' own layouts, which the chip level
merges into the empty cells, were not looked at.
