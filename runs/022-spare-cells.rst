022 Release 1.3: spare cells in release 1.2.1's routed layout
=============================================================

Release 1.3 adds spare cells for metal-only changes and changes nothing else.
A new layout stage, spares (flow/spares.tcl, settings in
flow/spare_settings.tcl), opens the eco stage's routed database, finds the
rows, macros, registers and free sites by query, and puts 73 groups of spare
cells on the specification's grids. Every cell that was there stays in place.
The fill under the new cells is removed and the gaps filled again, and only
the 73 tie nets are routed, by incremental global and detailed routing. The
final stage then fills around the spares as before.

A clean checkout of 4223bf0 on an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` (runs/022-signoff.txt). Synthesis and every stage up
to the eco stage rebuilt bit for bit as release 1.2.1's build (synth.v and
every DEF from the floorplan to 5_1_eco compared by checksum)::

    spares: 75 grid points, 90 on the grids, 15 dropped on macros, 0 dropped as a second point in a pin channel
    spares: no room for a group at (12.16, 92.16), left out
    spares: no room for a group at (12.16, 112.16), left out
    spares: 73 groups, 1590 cells
    spares: 1430 fill cells under the spares removed, their gaps filled again
    spares: 73 tie nets routed, 0 markers left
    PASS  frozen       7 of 7 items passed, 304 s
            note: netlist: frozen.except allows 1590 changes
            note: clock_tree: frozen.except allows 130 changes
    SIGNOFF PASS fbc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's frozen table starts from the eco stage's DEF and keeps netlist,
placement, clock tree, ports, pins and outline, with spare_* excepted. It
found no other cell added, removed, resized or moved, and no connection
changed. The clock tree exception covers the 115 spare flops and 15 spare
clock gates, whose tied clock pins it counts as new sinks.

The router did not route the tie nets alone. It also rewired 134 of the
design's nets near the spares, three of them clock leaf nets
(clknet_leaf_13__012212_, clknet_leaf_6__012211_ and
clknet_leaf_51_clock_trunk_08587), which sign-off counts as 207 nets
rerouted. The other nets were not held as special wires. Instead the clock
tables at SS and FF were compared line for line with run 020's, and no figure
differs by more than 0.1 ps (make check-clock-tables,
runs/022-clock-table-slow.txt and the three others).

Release 1.3 is commit babd8e7, which adds the record to the sources. A clean
checkout of it on an empty build folder then ran ``make signoff
SIGNOFF_FLAGS=--release``, in 19.1 minutes (runs/022-release.txt)::

    PASS  frozen       7 of 7 items passed, 287 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fbc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its final DEF is bit for bit the record run's, and the own checks and the
proof passed again.

Release 1.2.1 against 1.3
-------------------------

Both columns are sign-off on a clean checkout (run 020 and this run). Slack
and hold are the worst of each mode, in ps.

==============================  =================  ==================
figure                          release 1.2.1      release 1.3
==============================  =================  ==================
spare cells                     0                  1,590 in 73 groups
placed cells                    65,883             67,473
cell area                       9,909.6 um2        10,098.2 um2
utilization                     67.1%              67.9%
power, workload                 66.926 mW          66.929 mW
leakage                         4.6673 mW          4.6684 mW
setup, func SS / FF             +24.7 / +160.9     +24.5 / +160.6
hold, func SS / FF              +24.2 / +9.2       +24.2 / +9.3
setup, shift SS / FF            +118.7 / +392.7    +118.3 / +392.3
hold, shift SS / FF             +24.2 / +9.2       +24.2 / +9.3
insertion, mean / max at SS     247.3 / 271.5      247.3 / 271.5
worst pair skew, SS / FF        58.1 / 41.3        58.1 / 41.3
hold buffers                    2.16%              2.12%
SLVT share                      25.45%             24.88%
routed wire length              476,655 um         477,742 um
vias                            632,846            639,069
DRC, router / deck              0 / 0              0 / 0
static drop, VDD                2.32%              2.32%
==============================  =================  ==================

The spares draw leakage only, 1.1 uW at sign-off's power corner, and the
switching power rose by 1.7 uW with the rerouted wires, so the power goal is
met by 0.07 mW as before. The hold buffers' share falls because the spares add
cell area, and the SLVT share falls because every spare but the 15 clock gates
is RVT.

Spares
------

=====  =====================  ======  ==========  =============  =======  ============
kind   master                 spares  largest um  95th pct. um   needed   regs / ring
=====  =====================  ======  ==========  =============  =======  ============
inv    INVx1_ASAP7_75t_R      365     48.5        21.4           56       104 / 80
nand2  NAND2x1_ASAP7_75t_R    146     49.6        22.3           24       41 / 32
nor2   NOR2x1_ASAP7_75t_R     146     49.2        22.0           15       41 / 31
nand3  NAND3x1_ASAP7_75t_R    73      49.6        22.5           12       21 / 16
nor3   NOR3x1_ASAP7_75t_R     73      49.5        22.3           2        20 / 16
aoi21  AOI21x1_ASAP7_75t_R    73      52.0        22.9           3        21 / 16
oai21  OAI21x1_ASAP7_75t_R    73      50.4        22.7           0        22 / 16
aoi22  AOI22x1_ASAP7_75t_R    73      50.0        22.7           1        21 / 16
ao32   AO32x1_ASAP7_75t_R     73      51.6        22.7           9        19 / 16
oa211  OA211x2_ASAP7_75t_R    73      51.3        23.0           1        20 / 17
xor2   XOR2x2_ASAP7_75t_R     73      52.0        22.9           0        21 / 16
buf    BUFx4_ASAP7_75t_R      73      50.5        23.0           3        20 / 16
hb1    HB1xp67_ASAP7_75t_R    73      52.4        22.9           0        20 / 16
sdfh   SDFHx1_ASAP7_75t_R     115     52.3        22.7           6        41 / 30
tielo  TIELOx1_ASAP7_75t_R    73      49.4        22.4           0        20 / 15
icg    ICGx4DC_ASAP7_75t_SL   15      86.0        47.5           0        3 / 4
=====  =====================  ======  ==========  =============  =======  ============

Largest and 95th percentile are the distances from the design's 65,883
standard cells to the nearest spare of the kind (scripts/spare_reach.py,
runs/022-spare-reach.txt). The last two columns are the spares within 30 um
of the register unit's and the ring node's mean register place, against the
mapping of release 1.1's cones. The 31 groups outside the band hold 666
cells, 1.0% of the placed cells. The build writes the hand-off list,
build/fbc/spares.txt, with ``make views``.

The first layout of this release gave the spare clock gates the RTL's gate
cell, ICGx4 in SLVT. It passed sign-off, but the gating bench binds its gate
probe into every ICGx4 in SLVT, so on the final netlist it counted 125 gates
and flagged the spares as gates of no bank. The spare clock gates are now
ICGx4DC in SLVT, of the DC kind that the tree sized the bank gates to.

Checks
------

The own checks and the proof of the final netlist passed on the record
layout (runs/022-own-checks.txt): scan flush through the nine chains with the
115 spare flops set apart and each found on its group's tie net with its
output open, X after reset on the synthesized and on the final netlist, the
clock reports and the clock tables against run 020's, the design figures,
the spare count against the plan, and the white-box and gating benches on
the final netlist.

Each new or changed check was seen failing on faulty copies
(runs/022-checks-failing.txt): the scan flush check on a spare flop clocked
from the tree, on its scan enable or scan input on another net, on its output
driving a gate, on a group without its tie cell and on a spare flop put on a
chain; the X check on the final netlist with a reset synchronizer's reset cut;
the spare count on a missing group, an SLVT spare flop, a missing clock gate, a
spare beside a register file gate, a badly named spare and a band short of
NAND3s; the clock table comparison on an arrival 1.5 ps off and on a short
table; and the gating bench on the first layout's ICGx4 spare gates.

Mutants. The default draw gives 28 of 30 (93.3%) and 16 of 20 (80.0%) with the
design's own bench, against bars of 26 and 14, and 29 of 30 and 17 of 20 with
every bench and the proved equivalents (record run). With every bench the
survivors are 14, 98 and 110, as in run 020, and 111 (a reset bit of the ring
node's position), which run 020's proof had found equivalent and this run's
left open. The release run, which counts the design's own bench, lists 13 and
103 as well: a register file gate's and a bank gate's enable held at 1, which
only waste power and which the gating bench's gate edge run catches (design
review P4).

CI. ``.ci/run`` on a clean checkout of 770002a with an empty HOME passed all
ten steps in 14.5 minutes (flow 191 s, layout checks 669 s, function checks
365 s, netlist benches 67 s), with a drc draw beside it.

Not done: the other nets were not held while the tie nets routed, as said
above. A metal-only change on this base, and the hold repair from spare cells
that it needs, are left to that change.
