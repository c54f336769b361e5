Integration notes
=================

hamartia-fbc is delivered as one flat hard block, eight of which sit in the
GPU, one beside each render backend. This page gives what the chip level must
provide and what it receives with the block. Ports, registers and reset
behaviour are in the interface specification, and the coding in the
specification. Figures name the run that measured them. The clocks, power and
drop are release 1.2's (run 018), which release 1.2.1 keeps (run 019). The outline, pins, macro placement and power
grid have not changed since release 1.0, and the figures that name run 010,
the build of release 1.0 that sign-off passed, hold for them.

Outline and pins
----------------

The die of run 010 is 200.88 x 125.82 um, with the core 2.16 um inside it on
every side. The pixel input abuts the render backend on the west edge, and
the compressed output leaves on the east edge toward the L2 write port. The
register ring, the resets, scan and both clocks are on the south edge. The
north edge has no pin.

=====  =====================================  ==========  ===========  ======
edge   ports                                  layers      span (um)    pins
=====  =====================================  ==========  ===========  ======
west   pix_valid, pix_data, pix_tag,          M4 91,      y 59 to 73   155
       pix_last, pix_ready                    M6 64
east   cmp_valid, cmp_ready, cmp_data,        M4 93,      y 18 to 67   154
       cmp_tag                                M6 61
south  core_clk, ring_clk, core_rst_n,        M5 23,      x 2 to 180   41
       ring_rst_n, ring_in_*, ring_out_*,     M7 18
       scan_en, scan_in, scan_out
=====  =====================================  ==========  ===========  ======

On the south edge core_clk is on M7 from x = 4.224 to 4.256 um and from the
die edge to y = 0.070 um, where the GPU clock spine drops. It used to be
centred on the edge at x = 4.16 um and hung 35 nm outside the die, and since
run 009 it sits on its M7 track inside the die, 80 nm further east. ring_clk,
both resets and the ring ports lie within x = 41.09 to 42.17 um, and scan_en
stands alone at x = 19.3 um. Each core chain's scan_in and scan_out sit in
their own strip along the edge, and chain 8's lie at x = 2.2 and 40.3 um. The
spans above are from the LEF abstract of run 010, which also gives each pin's
exact shape, the same as in the final DEF.

Routing inside the block uses M1 to M7, and M8 and M9 carry only the power
mesh. The supply pins are the M9 straps, 2 um wide at 6 um pitch for each net,
VDD and VSS interleaved: 32 VDD straps from x = 6.16 um and 33 VSS straps from
x = 3.16 um. The abstract blocks M1 to M9 over the whole die and no further.

Clocks
------

The block builds its own tree from the core_clk pin: a trunk of three buffers
on M6 and M7 to a tap near the centroid of the registers, the gated trees of
the trial, coder and packer and of the 65 bank gates, the tap's tree to the
other registers and the gates, and the macro subtree for the register files. The chip's spine delivers core_clk to
the pin, and the chip balances the render backend and the L2 port against the
block's insertion:

========  ========  ========================  ==========================
clock     corner    insertion at the          source
                    registers
========  ========  ========================  ==========================
core_clk  SS        258.8 to 281.9 ps         tree stage, run 018
core_clk  SS        247.3 ps mean             sign-off, run 018
core_clk  FF        171.9 to 188.8 ps         tree stage, run 018
core_clk  FF        167.7 ps mean             sign-off, run 018
ring_clk  SS        101.3 to 102.7 ps         tree stage, run 018
ring_clk  FF        67.1 to 68.8 ps           tree stage, run 018
========  ========  ========================  ==========================

The tree stage's ranges are estimated from placement. The timing models carry
the routed arrivals as clock tree paths, at zero slew at the pin and without a
driving cell. Sign-off reads the block's own constraints, which
drive every input from a BUFx4_ASAP7_75t_R, the clock ports included, so its
means contain that cell. The block's limit is 380 ps of insertion and 60 ps of
skew, and the views treat the clock ports as having no driving cell, so the
spine's own slew at the pin applies.

Every register file port takes core_clk through a clock gate that opens only
for the edges at which the port reads or writes. The macros that share an
enable share a gate, which gives 42 gates (25 read, 17 write), and each gate
stands beside its macros' pin edge and drives its one or two macro clock pins
without a buffer. The gates form the macro subtree. The read gates hang on a
read branch that is fed one trunk buffer ahead of the tap and aimed 40 ps
ahead of the registers that capture the read data, since the tile buffer read
is the block's longest path. The write gates hang on a write branch from the
tap, aimed 30 ps ahead of the registers that launch into the macros. Each
branch may take delay buffers at its root to reach its aim, and in run 010
the read branch took one and the write branch none. The gates are held open
while core_rst_n is asserted and while scan_en is high.

Since release 1.2, 65 bank gates give 7,613 registers a clock edge only in
the clocks where they load, opened by registered conditions (the
specification's section on register clock gating lists them). Each is the root
of a tree of its own, and like the unit gates' trees those are built before
the tap's tree, which feeds each gate early by the latency behind it. They are
held open in reset and in scan shift like the other gates. No port register,
synchronizer or ring_clk register is behind a bank gate, so the ports behave
exactly as in release 1.1.

The clock tree is handed off as the layout scripts that build it, so the chip
level can rebuild or adjust it with the same steps: flow/place.tcl (each
register file gate put beside its macros' pins), flow/cts.tcl (the trunk, the
tap's trees, and the macro subtree with the gates taken off core_clk, their
read and write branches and the branches' delay buffers), flow/clock.tcl
(arrivals, the check that every register file clock pin is on its own gate,
and the tree's figures) and the clock tree section of flow/settings.tcl
(buffers, layers, skew and slew targets, the delay buffer, the leads of 30 and
40 ps and the count of 42 gates).

Resets
------

core_rst_n and ring_rst_n are asserted asynchronously and released through a
synchronizer in the block. core_rst_n must be low for at least 16 core_clk
cycles (17 in fbc_1600) and ring_rst_n for at least 8 ring_clk cycles, with
both clocks running. Both must be applied after scan shift before functional
use. Software then writes the step table if it differs from the defaults, and
sets CONTROL.ENABLE. Each reset's assertion also pulls its domain's handshake
output low through one gate (pix_ready and cmp_valid, ring_out_frame).

A tile cut by a core reset never resumes, and the output has no framing
besides the beat count. The L2 write port must be reset with core_rst_n, or
drop a partly received tile when core_rst_n is asserted.

Port budgets
------------

The block is closed with these budgets outside it, counted from the mean
clock arrival at its registers:

=======  ===========================  ==========================  ============
mode     interface                    ports                       outside
=======  ===========================  ==========================  ============
func     pixel input                  pix_*                       270 ps
func     compressed output            cmp_*                       340 ps
func     register ring                ring_in_*, ring_out_*       2.2 ns
func     scan chains 0 to 7           scan_in, scan_out [7:0]     204 ps
func     scan chain 8                 scan_in[8], scan_out[8]     1.5 ns
shift    every port                   all                         3 ns
=======  ===========================  ==========================  ============

core_clk runs at 680 ps and ring_clk at 5 ns in functional mode, and both at 10
ns in scan shift. The budgets are the largest delays outside the block, and
hold is checked with 0 ps outside. Inputs are taken as driven by
BUFx4_ASAP7_75t_R and outputs load 5 fF. The crossings between the clocks and
the resets' release are bounded to one core_clk period inside the block. In
sign-off every core_clk port register saw the clock within 17.2 ps of the mean,
against a window of 34 ps (run 018).

Since release 1.2.1 every path inside the block keeps at least 9.2 ps of hold
at FF in both modes (run 019). The tightest are scan shift hops from one flop
to the next in a chain, and functional paths keep at least 14.1 ps. The
margin is there for the chip's flat timing, which can read hold inside a
block a few ps worse than the block's own sign-off. Flat timing of the block
inside a chip has not been run.

Power feed and drop
-------------------

The drop was judged with a feed of 16 um bump pads on M9 at a pitch of 40 um
for each rail, VDD and VSS interleaved, given to the analysis as source points
on the M9 straps under each pad. The block's M8 and M9 mesh is drawn to meet
those pads, and a coarser bump pitch must be discussed before placement at the
chip level.

With that feed sign-off's static drop is 2.32% of the 0.7 V supply on VDD
(16.2 mV) and 1.38% on VSS (9.7 mV), against a limit of 3% on each rail (run
018). The block thus uses 77% of the limit on VDD and 46% on VSS, and 0.68%
and 1.62% of the supply remain for the drop ahead of the bumps.

The drop rests on sign-off's power run on the workload in functional mode at
the typical corner, 66.92 mW in all (run 018):

==========================  ========
part                        power
==========================  ========
register files              47.15 mW
registers                   8.70 mW
clock network               5.54 mW
logic                       5.54 mW
==========================  ========

The register files' share has two parts. Their Liberty gives 12.0 mW for the
clock edges that their gates let through and for leakage (the sum over
sign-off's power of each instance), and the sign-off limits add the macro
power that the specification assumes (power.macro_mw), 35.2 mW:

==================  =========  ========  =======
register file       instances  each      all
==================  =========  ========  =======
fakeregfile_64x64   16         1.2 mW    19.2 mW
fakeregfile_32x46   16         0.8 mW    12.8 mW
fakeregfile_128x64  2          1.6 mW    3.2 mW
==================  =========  ========  =======

Register files in the GDS
-------------------------

The 34 register files are empty cells in the block's GDS, named as their LEF
macros (fakeregfile_64x64, fakeregfile_32x46 and fakeregfile_128x64). The chip
level must merge the register files' own layouts into those cells when it
builds its GDS, because the block's GDS holds none of their shapes.

Views
-----

``make views`` builds every view below from a clean checkout, through every
layout stage, and ``make signoff`` builds them before the sign-off run. Each
timing view is written in a session that holds its corner alone, from the
final database.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - view
     - path
     - how it is made
   * - GDS
     - build/fbc/6_final.gds
     - ``make gds``: the final DEF merged with the cells' GDS in KLayout,
       the register files as empty cells
   * - LEF abstract
     - build/fbc/fbc_top.lef
     - ``make lef``: the die, the pins and an obstruction over the die on
       every layer, written in the slow corner's session
   * - Liberty, SS and FF
     - build/fbc/fbc_top_slow.lib, build/fbc/fbc_top_fast.lib
     - ``make lib``: the timing model of the routed block with its SPEF, from
       the functional constraints without a driving cell on the clock ports
   * - netlist
     - build/fbc/6_final.v
     - the final stage, without tap and fill cells
   * - SPEF, SS and FF
     - build/fbc/6_final_slow.spef, build/fbc/6_final_fast.spef
     - ``make spef``: extracted from the routed wires with the platform's
       rules, in the session of the corner
   * - constraints, func and shift
     - build/fbc/fbc_top_func.sdc, build/fbc/fbc_top_shift.sdc
     - ``make sdc``: each mode's constraints read after the tree and written
       out, with the port budgets resolved to a reference register and no
       driving cell on the clock ports (ps and fF)
   * - scan chain order
     - build/fbc/scan_chains.txt
     - the placement stage, which stitches the chains
   * - clock tree
     - flow/place.tcl, flow/cts.tcl, flow/clock.tcl, flow/settings.tcl
     - the scripts themselves (see Clocks_)
   * - spare list
     - build/fbc/spares.txt, with the reach report in build/fbc/spare_reach.txt
     - ``make views``: every spare's instance, kind, group, master and lower
       left corner, from the final DEF (see `Spare cells`_)
   * - the 625 ps grade
     - build/fbc_1600/, the same names
     - ``make views`` or ``make grade-views``: the same views of the
       grade's layout (see `The 625 ps grade`_)

The Liberty's clock-to-output was within 0.5 ps of the routed block's at both
corners, with derates removed, for all 172 outputs, the LEF's pins equal the
final DEF's, and the GDS holds the DEF's cells master for master (views
spot-check, run 010).

Neither Liberty view gives a minimum load for any pin, so the chip needs to put
no particular load on the block's outputs. Timed inside the block with the
kit's FF Liberty, 86 gate outputs lie below a min_capacitance by up to 5.4 fF,
but none of them drives a port. They are RVT AND2, OR2, XOR2, XNOR2 and AND5
gates, each driving one or two inputs close by. Of the kit's libraries only the
RVT SIMPLE library at FF gives min_capacitance, on 56 output pins, while the
same cells at SS and TT and the LVT and SLVT cells at every corner give none.
Sign-off's electrical check judges slew and maximum capacitance, and the FF
minimum is left unjudged (run 013).

Hand-back clock table
---------------------

``make check-clocks`` writes the arrival of the clock at every register file
clock pin, at SS and at FF, from the final layout with extracted parasitics.
For each pin, build/fbc/reports/clock_table_slow.txt and clock_table_fast.txt
give the arrival, the count, earliest and latest arrival of its launching and
capturing registers, the worst skew to each, and the clock gate that drives
the pin with the arrival at its output. build/fbc/reports/clock_pairs_slow.txt
and clock_pairs_fast.txt list every pair. The per-pin tables of a recorded
layout are kept in runs/.

build/fbc/reports/clock_banks_slow.txt and clock_banks_fast.txt list every
bank gate with the earliest, mean and latest arrival of its registers.

On release 1.4's layout the register file clock pins see the clock 206.9 to
236.4 ps after the pin at SS and 134.0 to 161.8 ps at FF, each behind one of
the 42 gates (runs/029-clock-table-slow.txt and runs/029-clock-table-fast.txt).
Over all 6,234 pairs, a register file clock pin leads the registers that
launch into it by 22.8 to 57.5 ps at SS and 13.3 to 47.9 ps at FF, and a read
clock leads the registers that capture its data by 33.5 to 60.0 ps at SS and
24.9 to 49.8 ps at FF. The worst pair is u_tile_buffer.C4b's rclk against
u_coder.sample_data[4][5], 60.0 ps at SS and 49.8 ps at FF, against the limit
of 60 ps. The check fails when the number of clock gates at the register file
clock pins differs from CLOCK_MACRO_GATES (42 by default), or, with a count
above 0, when a pin has none in its path.

Spare cells
-----------

The 680 ps grade holds 71 groups of spare cells, 1,549 cells in all, for a
later fix in the metal and via layers alone, and the 625 ps grade 72 groups.
The specification's section on spare cells gives the mix, the grid and the
count. Every spare is named ``spare_gNNN_KIND_I`` and every group's inputs sit
on its tie-low net ``spare_gNNN_lo``. Every output is open.
build/fbc/spares.txt lists them.

The reach on release 1.4's layout (run 029, scripts/spare_reach.py) is the
distance from each of the design's 65,898 standard cells to the nearest spare
of a kind, between cell centres. The count within 30 um of each unit's mean
register place is held against the mapping of release 1.1's change, for the
kinds that the mapping uses:

=====  ======  ==========  ===============  ======  ==========  ============
kind   spares  largest um  95th pct. um     needed  fbc_regs    fbc_ring_node
=====  ======  ==========  ===============  ======  ==========  ============
inv    355     50.1        22.6             56      80          127
nand2  142     51.4        23.5             24      33          53
nor2   142     51.7        23.6             15      33          53
nand3  71      51.6        24.0             12      16          26
nor3   71      52.6        23.9             2       16          28
aoi21  71      52.9        24.2             3       17          26
oai21  71      51.3        25.7             0       -           -
aoi22  71      51.7        23.5             1       17          25
ao32   71      51.3        24.0             9       15          26
oa211  71      51.5        24.2             1       16          26
xor2   71      51.3        23.6             0       -           -
buf    71      51.2        24.1             3       18          25
hb1    71      51.8        24.0             0       -           -
sdfh   113     52.1        23.7             6       28          51
icg    16      78.3        52.3             0       -           -
=====  ======  ==========  ===============  ======  ==========  ============

The largest distances lie along the north edge, between the register files of
the tile buffer, where grid points fell on macros and two points at the west
end found no free sites. A change there reaches about 52 um for a gate and
78 um for a clock gate.

A metal-only change takes a spare over as follows:

- Clear dont_touch on the spare and on its group's tie net first. Every spare
  and tie net is dont_touch, so that no repair or sizing step touches them,
  and the database refuses to rewire a dont_touch instance.
- Take the spare's inputs off the tie net, connect its pins to the new nets,
  and route only the touched nets. The tie cell stays, and it keeps the inputs
  of the group's other spares.
- A spare flop takes its clock from the nearest leaf buffer of its clock's
  tree, and joins a chain by its SI and the SI of the next flop of that chain.
- A change that adds flops puts them behind a spare clock gate (one in every
  fourth group of the gated units, 15 in all) where they hold, since each
  clock pin that takes every edge adds to a power goal met by 0.07 mW.
- The eco stage's hold repair places new cells. A metal-only change needs a
  repair that uses only the spare HB1 and BUFx4 cells, which that change will
  write.

For the chip's timing, the 115 spare flops have their clock pin tied low, so
check_setup reports each as an unclocked register pin, and the 15 spare clock
gates likewise. These reports name only spare_* instances and are expected.
The spare cells draw only leakage.

Release 1.3.1
-------------

Release 1.3.1 (commit 07f0a4a) is release 1.3's layout with PIX_ERRORS and
LOCKED_WRITES stopping at 0xFFFFFFFF (see the interface specification),
changed in the metal and via layers alone, so a chip that placed release 1.3
took it as a new GDS, netlist, SPEF and set of timing views with the same LEF
and pins. Its change script and patches stay in eco/ and run at commit
0fa8daa. Releases 1.4 and 2.1 carry the change in the RTL and lay both grades
out again, so their views replace release 1.3.1's and release 1.3's as a
whole. The outline, pins, pin order, register file places and power grid are
unchanged, and the grades share one LEF abstract.

The 625 ps grade
----------------

Release 2.1 is fbc_1600, the block closed at 625 ps at SS, for GPUs whose
render backends and L2 run at 1.6 GHz. It has the 680 ps grade's function,
outline, pins, pin order, register file places and power grid, which a
drop-in check holds against release 1.4's final layout (make grade-dropin),
so the chip can place either grade in the same slot with the same LEF
abstract. Both grades take release 1.3's pins from the pin table. Nothing
differs at the pins. These differ:

================================  ===========================  ===========================
item                              680 ps grade (fbc)           625 ps grade (fbc_1600)
================================  ===========================  ===========================
core_clk in functional mode       680 ps                       625 ps
core reset, minimum               16 core_clk cycles           17 core_clk cycles
crossing and reset bounds         680 ps                       625 ps
scan chains 0 to 7, func          204 ps outside               187.5 ps outside
pixel, compressed, ring budgets   270 ps, 340 ps, 2.2 ns       the same, in ps
timing views, SPEF, netlist, GDS  build/fbc/                   build/fbc_1600/
power on the workload             66.88 mW at 680 ps           68.30 mW at 625 ps
cells, SLVT share                 about 67,000, 23.0%          about 67,500, 25.2%
spare groups                      71, with SLVT spare clock    72, with LVT spare clock
                                  gates                        gates
hold at FF, sign-off              +7.6 ps                      +9.2 ps
================================  ===========================  ===========================

Each grade's layout is its own, so its timing views, SPEF, netlist, GDS,
scan chain order and spare list differ from the other's throughout. The
chip's clock spine must deliver 625 ps at the same pin. The port budgets were
kept in ps, so the neighbours' flops and wires need no more margin than for
the 680 ps grade.

``make views`` writes the grade's views in build/fbc_1600 under the names of
the 680 ps grade's (6_final.gds, fbc_top.lef, fbc_top_slow.lib,
fbc_top_fast.lib, 6_final.v, 6_final_slow.spef, 6_final_fast.spef,
fbc_top_func.sdc and fbc_top_shift.sdc at 625 ps, scan_chains.txt and
spares.txt), and ``make grade-views`` writes them alone. ``make
grade-check-clocks`` writes its hand-back clock tables in
build/fbc_1600/reports. On the grade's layout the clock reaches every flop and
register file clock pin within 260.8 ps at SS and 180.0 ps at FF, and the
worst pair is 53.2 ps at SS and 45.7 ps at FF (run 029;
runs/029-clock-table-slow.txt and runs/029-clock-table-fast.txt hold release
1.4's tables).

Scan
----

There are nine chains, eight on core_clk and one on ring_clk, stitched by
location in the layout, and the chain order comes with the views. Scan shift
runs both clocks at 10 ns with scan_en high. Every scan register has only an
inverted output, so a chain inverts at each stage.

Known limits
------------

- The register files have a typical Liberty view only. Their delays are
  derated by 10% each way at every corner in place of 5%, and their power,
  and so the block's power and drop, rest on that view and on the macro power
  assumed from the specification (35.2 mW of the 72.4 mW).
- Sign-off's DRC reads 55 of the die's 273 windows a run. On release 1.4's
  layout 31 draws judged 265 windows, and on release 2.1's 32 draws judged
  264, with no judged marker (runs 030 and 031). The other 8 and 9 windows
  were judged by no draw.
- The spare stage does not hold the design's nets near the spares. On release
  1.3 it rewired 134 of them, three clock leaf nets among them, and the clock
  tables moved by 0.1 ps at most (run 022). On releases 1.4 and 2.1 this was
  not counted.
- The timing models carry no on-chip derate, so the chip applies its own to
  the block's arcs. They leave out exceptions given with -through or -to, so
  the arc from ring_rst_n to ring_out_frame, which the block leaves untimed,
  is timed in them.
- The final netlist with the views' SPEF and constraints, timed in OpenSTA,
  reads +18.7 ps of setup at SS where sign-off read +21.9 ps, and +6.7 ps of
  hold at FF against sign-off's +5.8 ps (views spot-check, run 010). The chip
  level should expect setup about 3 ps tighter in flat timing than sign-off's.
- Both SPEF files come from the one set of ASAP7 extraction rules.
