Integration notes
=================

hamartia-fbc is delivered as one flat hard block, eight of which sit in the
GPU, one beside each render backend. This page gives what the chip level must
provide and what it receives with the block. Ports, registers and reset
behaviour are in the interface specification, and the coding in the
specification. Figures name the run that measured them.

Outline and pins
----------------

The die of run 007 is 200.016 x 126.360 um, with the core 2.16 um inside it
on every side. The pixel input abuts the render backend on the west edge, and
the compressed output leaves on the east edge toward the L2 write port. The
register ring, the resets, scan and both clocks are on the south edge. The
north edge has no pin.

=====  =====================================  ==========  ===========  ======
edge   ports                                  layers      span (um)    pins
=====  =====================================  ==========  ===========  ======
west   pix_valid, pix_data, pix_tag,          M4 96,      y 58 to 74   155
       pix_last, pix_ready                    M6 59
east   cmp_valid, cmp_ready, cmp_data,        M4 89,      y 18 to 70   154
       cmp_tag                                M6 65
south  core_clk, ring_clk, core_rst_n,        M5 25,      x 2 to 179   41
       ring_rst_n, ring_in_*, ring_out_*,     M7 16
       scan_en, scan_in, scan_out
=====  =====================================  ==========  ===========  ======

On the south edge core_clk is on M7 at x = 4.16 um, where the GPU clock spine
drops. ring_clk, both resets, the ring ports and scan_en lie within
x = 41.0 to 42.2 um, and each core chain's scan_in and scan_out sit in their
own strip along the edge. The spans above are from the LEF abstract of run
007's layout, which also gives each pin's exact shape.

Routing inside the block uses M1 to M7, and M8 and M9 carry only the power
mesh. The supply pins are the M9 straps, 2 um wide at 6 um pitch for each net,
VDD and VSS interleaved (33 VDD and 34 VSS straps), and the abstract blocks
M1 to M9 over the whole die.

Clocks
------

The block builds its own tree from the core_clk pin: a trunk of three buffers
on M6 and M7 to a tap near the centroid of the registers, the gated trees of
the trial, coder and packer, and a tree of its own for the register files'
clock pins. The chip's spine delivers core_clk to the pin, and the chip
balances the render backend and the L2 port against the block's insertion:

========  ========  ========================  ==========================
clock     corner    insertion at the          source
                    registers
========  ========  ========================  ==========================
core_clk  SS        210.8 to 253.4 ps         timing model, run 007
core_clk  SS        243 ps mean               sign-off, run 007
core_clk  FF        141.4 to 174.5 ps         timing model, run 007
ring_clk  SS        50.4 to 56.7 ps           timing model, run 007
ring_clk  FF        35.7 to 39.9 ps           timing model, run 007
========  ========  ========================  ==========================

The timing models carry these as clock tree paths, at zero slew at the pin.
The block's limit is 380 ps of insertion and 60 ps of skew, and the views
treat the clock ports as having no driving cell, so the spine's own slew at
the pin applies.

The clock tree is handed off as the layout scripts that build it, so the chip
level can rebuild or adjust it with the same steps: flow/cts.tcl (the trunk,
the tap's trees and the register files' tree with its delay buffers and clock
gates), flow/clock.tcl (arrivals and the tree's figures) and the clock tree
section of flow/settings.tcl (buffers, layers, skew and slew targets, and the
register files' lead over their launching registers).

Resets
------

core_rst_n and ring_rst_n are asserted asynchronously and released through a
synchronizer in the block. core_rst_n must be low for at least 16 core_clk
cycles and ring_rst_n for at least 8 ring_clk cycles, with the clocks running.
Both must be applied after scan shift before functional use. Software then
writes the step table if it differs from the defaults, and sets
CONTROL.ENABLE. Each reset's assertion also pulls its domain's handshake
output low through one gate (pix_ready and cmp_valid, ring_out_frame).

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

core_clk runs at 680 ps and ring_clk at 5 ns in functional mode, and both at
10 ns in scan shift. The budgets are the largest delays outside the block,
and hold is checked with 0 ps outside. Inputs are taken as driven by BUFx4_ASAP7_75t_R and outputs
load 5 fF. The crossings between the clocks and the resets' release are bounded
to one core_clk period inside the block. The spread of the port registers'
clock arrival was 10.3 ps in sign-off (run 007).

Power feed and drop
-------------------

The drop was judged with a feed of 16 um bump pads on M9 at a pitch of 40 um
for each rail, VDD and VSS interleaved, given to the analysis as source points
on the M9 straps under each pad. The block's M8 and M9 mesh is drawn to meet
those pads, and a coarser bump pitch must be discussed before placement at the
chip level.

With that feed the static drop is 1.93% of the 0.7 V supply on VDD and 2.01%
on VSS (make check-drop, run 007), against a limit of 3% on each rail. The
block thus uses 64% of the limit on VDD and 67% on VSS, and 1.07% and 0.99% of
the supply (7.5 mV and 6.9 mV) remain for the drop ahead of the bumps. The
check counts 61.6 mW: 26.4 mW in the cells, from sign-off's power run on the
workload at the typical corner, and 35.2 mW in the register files at the
specification's figures:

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
     - flow/cts.tcl, flow/clock.tcl, flow/settings.tcl
     - the scripts themselves (see Clocks_)

The Liberty's clock-to-output was within 0.5 ps of the routed block's at both
corners, with derates removed, for all 172 outputs (views spot-check on run
007's layout).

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

On run 007's layout the register file clock pins saw the clock 227.2 to
240.2 ps after the pin at SS and 150.1 to 161.4 ps at FF, and the worst pair
skew was 30.3 ps at SS and 20.5 ps at FF. The check fails when the number of
clock gates at the register file clock pins differs from CLOCK_MACRO_GATES
(42 by default), or, with a count above 0, when a pin has none in its path.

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
  and so the block's power and drop, rest on the specification's estimates.
  Sign-off's own drop check adds those estimates to the Liberty's internal
  power and reads 8.4% on VDD and 5.3% on VSS (run 007), so the project's own
  check stands in for it.
- Sign-off's DRC reads a sample of the die's windows, 55 of 273 in run 007,
  so no run has read every window.
- The timing models carry no on-chip derate, so the chip applies its own to
  the block's arcs. They leave out exceptions given with -through or -to, so
  the arc from ring_rst_n to ring_out_frame, which the block leaves untimed,
  is timed in them.
- The final netlist with the views' SPEF and constraints, timed in OpenSTA,
  reads +1.1 ps of hold at FF where sign-off read +6.2 ps (views spot-check
  on run 007's layout). The chip level should leave that margin in flat
  timing.
- Both SPEF files come from the one set of ASAP7 extraction rules.
- In run 007's layout the core_clk pin reaches 35 nm below the south edge, and
  the abstract's obstructions with it (views spot-check).
