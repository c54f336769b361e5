Views spot-check: the hand-off views of run 007's layout
========================================================

``make views`` ran on a copy of the layout of run 007 (commit e4e7f60). The
stage keys matched, so no stage ran again. It merged the GDS anew and wrote the
LEF abstract, the Liberty and SPEF of each corner and the constraints of each
mode, each in a session of its own, in under a minute. Each view was then read
once in the open tools, with scratch scripts that were not kept.

LEF abstract
------------

The abstract is 200.016 x 126.360 um, the die of the DEF. All 350 signal pins
touch an edge, and none lies inside:

=====  =====  =====  =====
edge   M4     M5/M7  M6
=====  =====  =====  =====
west   96     0      59
east   89     0      65
south  0      25/16  0
=====  =====  =====  =====

VDD has 33 straps and VSS 34, all on M9. The obstructions are one rectangle a
layer over the whole block, on M1 to M9 and the threshold layers.

The core_clk pin is centred on the south edge, so half of it lies outside the
die::

    PIN core_clk ... LAYER M7 ; RECT 4.144 -0.035 4.176 0.035 ;

The obstructions follow it down to y = -0.035, and so does the GDS's bounding
box. It comes from the floorplan, which places the pin at y = 0. The other 349
pins start at the edge and point inward. This was not fixed here.

Liberty
-------

A wrapper netlist with one instance of fbc_top was linked against the block's
LEF and each corner's Liberty in OpenROAD. Clocks were propagated, outputs
loaded with 5 fF and the clocks given no input slew. The clock-to-output of
every output port was then compared with report_checks on 6_final.odb with the
SPEF of the same corner and the func constraints of the views, with the
derates removed, because the model carries none.

======  ====  ======================  ======================  ===========
corner  side  model, 172 outputs      routed                  largest gap
======  ====  ======================  ======================  ===========
SS      late  233.2 to 500.5 ps       233.0 to 500.1 ps       0.42 ps
SS      early 217.2 to 473.3 ps       217.3 to 473.8 ps       0.47 ps
FF      late  120.9 to 283.7 ps       120.7 to 283.5 ps       0.42 ps
FF      early 115.0 to 273.5 ps       115.0 to 273.7 ps       0.19 ps
======  ====  ======================  ======================  ===========

For example cmp_valid reads 430.9 ps in the slow model against 430.6 ps routed,
and 250.2 ps in the fast model against 249.8 ps, so the fast view has the fast
clock-to-output. With the constraints' 5% derates left on, the routed late
arrivals are 11.5 to 24.6 ps later at SS and 5.9 to 14.0 ps later at FF. The
chip's own derates stand in for them.

The models give the core_clk insertion as a clock tree path. At zero input
slew it is 210.8 to 253.4 ps at SS and 141.4 to 174.5 ps at FF. For ring_clk it
is 50.4 to 56.7 ps and 35.7 to 39.9 ps. The minimum period of core_clk is
660.4 ps at SS.

Netlist, SPEF and constraints
-----------------------------

6_final.v was read into OpenSTA 3.1.0 with the kit's Liberty of each corner
and the register files' Liberty. It links 66,619 instances (66,585 cells and
34 register files), 74,892 nets and 350 ports. Each corner's SPEF and each
mode's constraints were read with it without a warning. The constraints hold
690 port delays against a reference register each
(u_grouper.cg_hold_samples[3]$_DFFE_PP_/CLK for core_clk,
u_regs.locked_writes[22]$_DFFE_PP_/CLK for ring_clk) and no driving cell on
core_clk or ring_clk.

======  ======  =========  =========
mode    corner  setup      hold
======  ======  =========  =========
func    SS      +19.8 ps   +18.7 ps
func    FF      +162.9 ps  +1.1 ps
shift   SS      +76.8 ps   +18.7 ps
shift   FF      +353.0 ps  +1.6 ps
======  ======  =========  =========

Sign-off read +26.8 ps of setup at SS and +6.2 ps of hold at FF on this layout
(run 007) from its own extraction. The views' SPEF, timed in the open timer, is
thus 5 ps tighter on hold at FF, and the chip level should expect that.

GDS
---

The top cell fbc_top holds 134,652 cell instances of 247 masters, and the
count of every master equals the DEF's (134,652 components). The three register
file cells are there and empty, with 16, 16 and 2 instances. The via cells of
the GDS are counted apart.

Clock table
-----------

``make check-clocks CLOCK_MACRO_GATES=0`` passes on this layout, and its
per-pin tables are runs/views-clock-table-slow.txt and
runs/views-clock-table-fast.txt. The arrivals and skews are those of run 007,
and the gate column reads none at all 68 pins, since the macro tree has no
clock gate yet. With the default of 42 gates it fails at both corners::

    clock report slow: 0 clock gates at the register file clock pins, 68 pins without one (42 gates expected)
    clock report: FAIL, 68 register file clock pins have no clock gate in their path, first u_out_buffer.O0.u_macro/rclk

On a scratch copy of the database with all 68 pins moved onto the output of
u_packer_gate.u_icg, and placement estimates, the column named that gate at
every pin. The report passed with one gate expected (the insertion and skew
limits raised, because the unbuffered net breaks them) and failed with 42::

    clock report: FAIL, 1 clock gates drive the register file clock pins, 42 expected

Not checked
-----------

The GDS was compared with the DEF by counts only, and the LEF pins by edge
only, not shape by shape. The Liberty was read for clock-to-output, not for its
input setup and hold checks. The timing model leaves out exceptions given with
-through or -to, so the false path from ring_rst_n to ring_out_frame is timed in
it. Both SPEF files come from the same extraction rules, because ASAP7 has one
set.
