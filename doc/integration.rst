Integration notes
=================

hamartia-fbc is delivered as one flat hard block, eight of which sit in the
GPU, one beside each render backend. This page lists what the chip level must
provide and what it receives. Ports, registers and reset behaviour are in the
interface specification, and the coding in the specification.

Placement and pins
------------------

The block is a rectangle 1.6 times as wide as it is high. The pixel input
abuts the render backend on the west edge, and the compressed output leaves on
the east edge toward the L2 write port. The register ring, the scan ports and
both resets are on the south edge. core_clk enters at the west end of the south
edge, where the GPU clock spine drops, and the block builds its own tree from
that pin. Signal pins are on M4 and M6 on the west and east edges and on M5 and
M7 on the south edge. Routing inside the block uses M1 to M7, and M8 and M9
carry only the power mesh.

Timing budgets
--------------

The block is closed with these budgets outside it, counted from the mean clock
arrival at its port registers:

===================  ===========================  ==============
interface            ports                        outside budget
===================  ===========================  ==============
pixel input          pix_valid, pix_data,         270 ps
                     pix_tag, pix_last, pix_ready
compressed output    cmp_valid, cmp_data,         340 ps
                     cmp_tag, cmp_ready
register ring        ring_in_*, ring_out_*        2.2 ns against ring_clk
every port in shift  all                          30% of 10 ns
===================  ===========================  ==============

Inputs are assumed driven by BUFx4_ASAP7_75t_R and outputs load 5 fF. The
chip's clock spine delivers core_clk to the block's pin, and the block's own
insertion delay (at most 380 ps) is reported with the hand-off views, so the
chip level can align the backend and the L2 port to it.

Power feed
----------

The block draws about 120 mW at the typical corner in a core of about
0.028 mm2, so its density is high. The static drop limit of 3% of the supply on
each rail assumes a feed of 16 um bump pads on M9 at a pitch of 40 um for each
rail, VDD and VSS interleaved, with the current entering across each pad. The
block's M8 and M9 mesh is drawn to meet those pads. A coarser bump pitch will
break the limit and must be discussed before placement at the chip level. The
block is one level, so the whole 3% on each rail is its own.

Resets and start-up
-------------------

Both resets are asynchronous in assertion and are synchronized inside the
block. core_rst_n must be low for 16 core_clk cycles and ring_rst_n for 8
ring_clk cycles with the clocks running. After scan shift, both must be applied
before functional use. Software then writes the step table if it differs from
the defaults, and sets CONTROL.ENABLE.

Scan
----

There are nine chains, eight on core_clk and one on ring_clk, stitched by
location in the layout. The chain order is written with the hand-off views.
Scan shift runs both clocks at 10 ns with scan_en high. Every scan register
has only an inverted output, so a chain inverts at each stage.

Hand-off views
--------------

``make gds lef lib spef`` builds the GDS, the LEF abstract, the Liberty views
of the slow and fast corners (each written in a session of its own) and the
SPEF of each corner into build/fbc/, beside the routed netlist and SDC of the
final stage. The hand-back table of clock arrival at each SRAM clock pin and at
its launching and capturing registers, at the slow and fast corners, is
written by ``make check-clocks`` into build/fbc/reports/, and the one of the
last recorded layout is kept in runs/.

The 34 register files are empty cells in the GDS, named as their LEF macros
(fakeregfile_64x64, fakeregfile_32x46 and fakeregfile_128x64). The chip level
places their layouts in those cells when it merges its GDS.
