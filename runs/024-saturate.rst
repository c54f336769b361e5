024 Release 1.3.1: error counters that stop at their maximum, from release 1.3's spares
=======================================================================================

Release 1.3.1 makes PIX_ERRORS and LOCKED_WRITES stop at 0xFFFFFFFF. We made
the change on release 1.3's final database in the metal and via layers alone,
from its spare cells. Release 1.3's sources, scripts and layout stay as they
are and are signed off again in the same ``make signoff``. The change itself
is eco/saturate.tcl (settings in eco/saturate_settings.tcl), and its RTL,
bench and model are patches in eco/patches, which make applies to a copy in
build/fbc_saturate/src.

The build in the working tree, at 972a6dc with the make rules of 9a24054, ran
``make signoff SIGNOFF_FLAGS=--record`` in 42 minutes (runs/024-signoff.txt,
runs/024-own-checks.txt). It gave SIGNOFF PASS on fbc and on fbc_saturate,
and the project's own checks passed on both. Release 1.3's figures equal run
022's. A clean checkout of 07f0a4a on an empty build folder then ran ``make
signoff SIGNOFF_FLAGS=--release`` in 43 minutes (runs/024-release.txt). It
gave SIGNOFF PASS at the release bars on both designs, with the record check
passing, and the own checks and both proofs passed. Its synthesis, every DEF
of release 1.3 and the change's DEF and netlist equal the record build's by
checksum. The figures below are the record run's.

What the script found
---------------------

The script finds both counters' 32 registers by name, then reads the logic
around them by query and by the Liberty functions of the cells it meets. It
stops if any of these differs from what the change needs::

    saturate: PIX_ERRORS gate u_regs.u_pix_errors_gate.g_bank.u_icg, ENA from _083223_ (NAND2x1_ASAP7_75t_R), the event's QN _010278_ on A
    saturate: PIX_ERRORS carry into bit 31 _032970_, its complement _032969_, bit 31 true _015409_
    saturate: LOCKED_WRITES enable _044419_ from _093992_ (AO32x2_ASAP7_75t_R), 32 D pins behind it, depth 3
    saturate: LOCKED_WRITES holds with the enable low and counts with it high while _010158_ is 0, and clears with it high while it is 1
    saturate: ring reset as seen by the counter: net3661

PIX_ERRORS's bank gate takes ENA from a NAND2 of the error event's QN and
the core reset's complement, so ENA is (event or reset). Moving the NAND2's
event input from the event's QN to ((not event) or full) makes ENA
((event and not full) or reset), which is the patched RTL's enable.
Synthesis's carry into bit 31 has exactly bits 0 to 30 in its fan-in, and its
value is their AND. The first draft ANDed it with bit 31, but the carry is a
ripple of 16 gates, 528 ps at SS after the gated clock. That path missed the
gate's 52.8 ps setup by 23.4 ps, so the detect is now a tree on the 32 QN
pins. The carry is still found and reported.

LOCKED_WRITES has no clock gate. Synthesis built each bit's D as an AO32 or
AO22 mux between the increment and the held value, selected by one enable net
(_044419_, an AO32x2 with a two-inverter buffer tree). The enable is not
folded into the increment. Cut at that net, every D pin sees only the counter
and the ring reset synchronizer, and the net reaches no register but the
counter's 32 D pins. The script checks the net's function by evaluating all
32 D pins on seven counter values. With the synchronizer's QN at 0, the
counter holds when the enable is low and counts when it is high. With QN at 1,
it clears. The enable already holds the ring reset, so the new enable is
(old enable and not (full and not reset)).

Spares taken
------------

Both detects are trees of spare gates on the counter's QN pins. A NOR gate on
QN pins gives the AND of the true bits, a NAND its complement, and the last
NORs give the halves of the all-ones term. The script takes for each gate the
free spare of its kind nearest to the gate's inputs. It clears dont_touch on
the spare and on its tie net, takes its pins off the tie net, and connects it.
Every input of a taken gate is used, and none stays on a tie net.

========================  =====================  ==========================
level                     PIX_ERRORS             LOCKED_WRITES
========================  =====================  ==========================
QN pins (and reset)       32                     32 and the ring reset
1                         8 NOR3, 4 NOR2         9 NOR3, 3 NOR2
2                         4 NAND3                4 NAND3
3                         2 NOR2                 2 NOR2
merge                     AO32: the event's QN   INV of the old enable,
                          on A1 to A3, the two   AOI21 of the two halves
                          halves on B1 and B2    and it, BUFx4 driving the
                                                 enable net's 23 loads
spares                    19                     21
========================  =====================  ==========================

The 40 taken spares lie in 17 groups between x 113 and 177 um and y 6 and 29
um, beside the register unit. build/fbc_saturate/taken_spares.txt lists each
with the net that it drives, and ``make saturate-picture`` marks them
(doc/images/fbc_saturate.png). After the edits the script checks the new
enables by their functions. The first draft's check failed when a gate's
output went to the wrong net, and stopped the script.

The router took the 40 new nets and the 84 nets whose pins changed. Against
release 1.3's final DEF only two other nets, net3031 and net3458, were
rerouted, and no clock net was. Sign-off counts the 126 as nets rerouted.
The route left no marker, and the timing through every changed net was met in
the script's own view (worst 62.2 ps of setup at SS and 15.9 ps of hold at
FF), so no spare was taken for timing repair.

Against release 1.3
-------------------

=============================  ==============  ==============
figure                         1.3 (run 022)   1.3.1
=============================  ==============  ==============
cells added, removed, moved,   --              0, 0, 0, 0
resized (frozen check)
nets rerouted (sign-off)       --              126
wire length                    477,742 um      478,935 um
setup, func, SS / TT / FF      +24.5 / +121.3  +24.5 / +121.9
                               / +160.6 ps     / +161.2 ps
hold, func, SS / TT / FF       +24.2 / +15.1   +24.2 / +15.1
                               / +9.3 ps       / +9.3 ps
setup, shift, SS / TT / FF     +118.3 /        +117.7 /
                               +294.7 /        +294.3 /
                               +392.3 ps       +391.7 ps
hold, shift, SS / TT / FF      +24.2 / +15.1   +24.2 / +15.1
                               / +9.3 ps       / +9.3 ps
power, workload                66.929 mW       66.930 mW
leakage                        4.6684 mW       4.6684 mW
clock tables SS and FF         run 020 + 0.1   run 022 + 0.1 ps
static drop VDD / VSS          2.32% / 1.38%   2.32% / 1.38%
DRC (deck, judged markers)     0               0
=============================  ==============  ==============

The setup at TT and FF and in shift mode moves by up to 0.6 ps. Sign-off
rounds the clock tables to 0.1 ps, and all four tables of run 022 (clock
tables and bank tables, SS and FF) are met within 0.1 ps
(``make saturate-checks``, which compares them).

The untaken spares within 30 um of each unit, against release 1.1's mapping:

======  ======  ===========  ===============  ==========  ===============
kind    need    fbc_regs     fbc_regs         ring node   ring node
                before       after            before      after
======  ======  ===========  ===============  ==========  ===============
inv     56      104          103              80          79
nand2   24      41           41               32          32
nor2    15      41           30               31          23
nand3   12      21           13               16          10 (short)
ao32    9       19           18               16          15
sdfh    6       41           41               30          30
aoi21   3       21           20               16          15
buf     3       20           19               16          15
nor3    2       20           4                16          2
aoi22   1       21           21               16          16
oa211   1       20           20               17          17
======  ======  ===========  ===============  ==========  ===============

NAND3 near the ring node falls to 10 against the 12 that release 1.1's cones
need. This is a weakness of the base for a later change, not a failure of
this one. The NOR3 reserve is at the mapping's need beside the ring node.

Checks
------

- Sign-off on fbc_saturate: every check passed, frozen (base layers, ports,
  pins, pin order, outline, clock tree) and equivalence against the patched
  synthesis among them. The release run applied the release bars (runs/024-release.txt).
- The project's proof of the final netlist against the patched RTL:
  equivalent.
- The patched gating bench on the patched RTL: all six runs, counter_wrap and
  locked_saturate among them. Both failed on release 1.3's RTL and on the
  enable ((event or reset) and not full), as tb/README.rst records.
- The two saturation runs on the final netlist, preloaded by instance name:
  pass. They failed on release 1.3's final netlist and on a copy whose detects
  lack bit 31 (scripts/saturate_drop_bit31.py).
- Scan flush, X after reset, clock tables, design figures, the white-box and
  gating netlist benches and the spare check with the taken list: pass. The
  spare check failed on a taken spare missing from its list, on a wrong net in
  the list and on an unparsed line.
- Sign-off's drc draws 55 windows a run. The 32 windows over the change
  (columns 11 to 18 and rows 0 to 3 of run 023's map) were judged by the
  default draw and seeds 2, 3, 4, 5, 9, 16, 21 and 51 on the change's GDS,
  with no judged marker (runs/024-drc-windows.txt).

What failed on the way
----------------------

- The first draft of the change used synthesis's carry into PIX_ERRORS bit 31
  and missed setup at SS by 23.4 ps, as above.
- The first CI run of the new steps failed its equivalence step, because
  ``make equiv-final`` and ``make saturate`` rewrote the same stage key file
  at once. The change is now made before the parallel steps start
  (runs/024-ci.txt).
- A first release run, started with a CI run beside it, lost its fbc sign-off
  and the CI run lost both routing checks when the machine ran out of memory.
  CI now runs the change's routing check last and alone, and the release run
  was made again with nothing beside it.

Not checked, and weaknesses
---------------------------

- No run puts an error counter's event in the same clock as its domain's
  reset, so "the reset wins" rests on the proof.
- At gate level only the 64 flops of the two error counters are preloaded,
  so the other ten counters' wrap is judged on the RTL alone.
- Sign-off's own bench can't reach 2^32 events. The default draw has no
  mutant in the saturation logic. One drawn there would survive in sign-off,
  and counter_wrap and locked_saturate, which would catch it, run outside
  sign-off. Mutant 98 (bit 31 of PIX_ERRORS's increment) survives as in
  release 1.3 for the same reason. Mutant 111 was proved equivalent in the
  fbc run and left undecided in the fbc_saturate run, so the control draw
  reads 17 and 16 of 20 with the design's own bench.
- The flow's own timing view reads release 1.3's input port hold at
  -17.3 ps at FF (pix_tag into u_in_port), which sign-off reads as met. The
  script compares against release 1.3's figures in that view, and holds every
  path through a changed net to zero.
