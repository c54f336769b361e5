008 Register file clock gates and the 1.6:1 die
================================================

Run 007 counted 335.1 mW on the workload, 308.7 mW of it in the 34 register
files. The kit's register file Liberty charges 1.345 pJ on each edge of rclk
and of wclk whether the port is enabled or not, and every clock pin took every
edge of core_clk, so about 274 mW was the macros' clock pins while a tile
buffer bank's ports are busy about one clock in eight. The design really draws
that, so the 'tool:' row that run 007 left on ir did not hold. The RTL was
changed after freeze for this reason, and the outline was reshaped in the same
run because the requirement's 1.6:1 is the die's, not the core's.

The whole sign-off ran on the layout of commit e013b69 (out of the flow's build
folder, not recorded). Every check passed but record, which failed only because
the power figure no longer matches runs/signoff.csv::

    ir      pass drop/VDD: 2.1986 % (at most 3), 15.4 mV at _071413_ (190.053, 42.39)
            pass drop/VSS: 1.5737 % (at most 3), 11 mV at _067544_ (89.235, 107.46)
            note: nothing fails under the pending row fbc:ir:drop/* in signoff 1.6d: remove the row if its fault is mended
    record  fail power_mw: 72.44, recorded as 335.11 (within 6.7)
    SIGNOFF FAIL fbc (not signed off): 28 passed; failed: record

Register file clocks
--------------------

Each port group that shares an enable has one fbc_clock_gate: per tile buffer
bank the luma read, the alpha read, the chroma read (both chroma macros), the
luma and alpha write and the chroma write, and one read and one write gate for
the two output macros, 42 gates in all (25 read, 17 write). A gate is open in
core reset and in scan shift. The gates are ICGx4 SLVT cells, which the repair
steps sized up to ICGx8DC, and each drives its one or two macro pins without a
buffer.

The flow puts each gate beside its macros' pin edge before placement. The
clock tree stage takes the gates' clock inputs, not the macro pins, off
core_clk and hangs them on a read branch and a write branch from the tap, each
with its own aim. A check at the start and at the end of the stage fails it if
a macro clock pin is not driven by its own gate, if a gate drives nothing or
both kinds of port, or if there are not 42 gates. On the run 007 tree it
reported 69 faults (68 pins on macro_clock leaves and "0 register file clock
gates, 42 expected"). The clock report of the own checks names the gate in
each pin's path and fails on a pin without one.

The macro model's latch used a nonblocking assignment. With gated macro
clocks, Verilator then let the enable run fail (tile length 3469 against the
trial's 3530 at 4,409 ns), while the simulator passed it. Sign-off's bench
model latches with a blocking assignment, and the project's model now does
too; all ten runs pass in Verilator.

The tile buffer read is the longest path from a macro. On the gated tree the
worst path from an rclk to u_coder.sample_data has 71.0 ps of setup slack at
SS (runs/008-read-path.txt: 240 ps in the macro's typical view and 330 ps of
bank select and OR tree). With the read branch fed from the tap, routed rclk
led the sample registers by only 16.5 to 26.0 ps at SS (mean 21.6 ps), short of
the 20 ps that the plan asks at every pin. No delay buffer can make a branch
earlier, so the read branch is now fed one trunk buffer ahead of the tap
(flow/cts.tcl), which the final run measures.

Outline
-------

The frozen die was 200.016 x 126.360 um (1.583:1) because the ratio had been
taken on the core. The core is now fixed at 196.56 x 121.5 um, 455 sites of
0.432 um by 225 row pairs, which with the 2.16 um margins gives a die of
200.88 x 125.82 um, 1.5966:1 and 25,274.7 um2. No die on those steps inside
25,250 to 25,300 um2 comes closer to 1.6:1. The starting utilization is 63.5%
with the gates. The design figures now judge the die's ratio, and on the run
007 layout they failed::

    FAIL  die outline   200.016 x 126.360 um, 1.5829:1           (1.6:1 within 1%, 1.07% off)

On this run they pass at 0.21% off. The bump feed was generated again for the
new die.

Static drop
-----------

With the gates the block draws 72.4 mW on the workload, 47.2 mW of it in the
register files, and sign-off's drop is 2.20% on VDD and 1.57% on VSS, so the
'tool:' row was removed from signoff/pending. The own drop check (make
check-drop) stood in for that row only, and it is retired with it.

VDD reads worse than VSS because of the bump lattice, not the grid. The pads
stand on a 20 um lattice with the two rails on alternate points in both
directions, so VDD takes the columns at x = 10.4 to 170.4 um and the rows at
y = 12.9 to 92.9 um, and VSS the columns to x = 190.4 um and the rows to
y = 112.9 um. The register files lie along the north edge and the output
macros and compressed port registers along the east edge, where only VSS has
pads. Mean and worst drop at the cells' supply pins, from ir/VDD.voltage.csv
and ir/VSS.voltage.csv:

===============================  ================  ================
region                           VDD mean / worst  VSS mean / worst
===============================  ================  ================
north band, y above 76 um        4.93 / 11.11 mV   4.01 / 11.02 mV
east strip, x above 180 um       10.16 / 15.39 mV  3.17 / 8.27 mV
rest of the core                 2.47 / 9.32 mV    2.66 / 9.12 mV
===============================  ================  ================

The grid was left as it is, since both rails pass with margin.

Figures
-------

==============================  ===========  =============
figure                          run 007      run 008
==============================  ===========  =============
die                             1.583:1      1.597:1
power, workload                 335.1 mW     72.4 mW
register file power             308.7 mW     47.2 mW
static drop, VDD / VSS          8.4 / 5.3%   2.20 / 1.57%
setup slack, SS                 +26.8 ps     +28.6 ps
hold slack, FF                  +6.2 ps      +5.1 ps
clock latency (mean, SS)        243 ps       242 ps
register skew                   22.8 ps      28.7 ps
port skew                       10.3 ps      17.9 ps
clock slew at TT                43.8 ps      38.1 ps
largest insertion (own, SS)     263.1 ps     272.2 ps
worst pair skew (own, SS)       30.3 ps      52.4 ps
hold buffers                    1.40%        1.03%
synthesized cells               58,189       59,078
placed cells                    66,585       66,875
cell area                       9,848 um2    9,958 um2
wire length                     477,589 um   473,274 um
==============================  ===========  =============

The worst pair skew at SS is between u_grouper.alpha_hold_samples[38], the
flop with the largest insertion, and u_tile_buffer.A1 wclk, which leads it by
52.4 ps (limit 60 ps). The mutants check passed at 86.7% and 90.0%; a new
survivor (13) holds a luma read gate's enable at 1. The macro is then clocked
with its read enable low, holds its word and is masked by the select, so no
port can see it (tb/README.rst). The router left its
two markers at the core_clk pin again.
