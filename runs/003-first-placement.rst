003 First placement
===================

The six-step netlist of commit 16e40d2 went through the floorplan and
placement stages of commit 7ed8c7e, with scan flops swapped in and nine chains
stitched by location, timing-driven global placement, repair_design and a first
repair_timing with 20 ps of setup margin. The grouper change after 16e40d2 was
proved equal to it.

=================================  =====================
figure                             value
=================================  =====================
core                               195.7 x 122.0 um, 1.60:1
utilization                        65.7% (63% at the start)
WNS at the global route estimate   -23.4 ps (limit -34)
TNS                                -120.7 ps
gcell edges over capacity          57, all by a few tracks
scan chains                        8 x 1,254 or 1,255 flops, 1 x 259
run time                           about 1 minute each stage
=================================  =====================

The worst paths are all in the coder: the high nibble product of its quantizer
(-23.4 ps), the group mean (-18.9 ps) and the sample registers behind the tile
buffer read select (-15.4 ps). The congestion lies in the band between the two
macro rows and along the south edge of the tile buffer, where the read select
converges. The equivalence check of the placed netlist against the RTL, with
scan_en held at 0, passed, and the early sign-off run on the placed DEF passed
its lock, placement (taps), sdc, constrained and exceptions checks.
