007 Second pass: slews, GDS merge, route repair and the whole sign-off
=====================================================================

The whole sign-off ran with ``--record`` on the layout of commit e4e7f60, in both
modes at every corner. Verdict: SIGNOFF OPEN, 27 checks passed, and the one
open check is ir, whose row in signoff/pending starts with 'tool:'::

    ir  fail drop/VDD: 8.422 % (at most 3), 59 mV at u_tile_buffer.C7b.u_macro (192.31, 84.912)
        fail drop/VSS: 5.349 % (at most 3), 37.4 mV at u_tile_buffer.C0a.u_macro (7.468, 84.144)
    SIGNOFF OPEN fbc (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The run wrote runs/signoff.csv, so record printed N/A this time and compares
from the next run on. The own checks on the same layout pass
(runs/007-own-checks.txt), among them the static drop at the specification's
macro figures, 1.93% on VDD and 2.01% on VSS, which stands in for the ir row.

What changed since run 006:

- Scan-enable slews. The repairs ran with scan_en held by case analysis, and
  under that hold the timer gives the nets behind the port no slew, so the
  repairs passed over the scan-enable tree that timing-driven placement builds
  (rebuffer557, an INVx1 on 9 SE pins, 0.371 ns in sign-off). The repairs now
  run with the port free. Run 005 put the miss down to the global-route
  estimate reading the nets faster than extraction. That was wrong: the
  estimate read 393 ps and extraction 391 ps on that net.
- GDS merge. The merge drew the register files' LEF pins into their cells, so
  sign-off took them as layouts and judged the abstract's own shapes: 24 nm pin
  squares (M4.W.5 at the unused rdata_out[45:44] of the chroma macros) and the
  128x64's supply straps 24 nm from its pins (M4.S.2 at O0 and O1). As empty
  cells they are black boxes, and drc found no M4 marker in three seeds of
  windows.
- Route repair. The 128x64's straps so close to its pins also let the router
  drag a pin's wire along a strap when its access via lay inside the macro (M4
  spacing and end-of-line markers at O1 in two of four runs). M5 is now
  blocked over each macro's pin band, and a new stage, eco, rips up the nets
  at any marker the detailed route leaves, with every net near it, and routes
  them again. On this layout the detailed route left only the two markers at
  the core_clk pin, which it does not touch, and sign-off's routing check
  found none.
- Grid. The 1.152 um M6 straps of run 006 broke the deck's 640 nm maximum
  width of M6 (M6.W.2, 17 markers in a whole run on that layout). They are
  pairs of 0.576 um straps now, with a stack each.

==============================  ===========  ===========
figure                          run 005      run 007
==============================  ===========  ===========
setup slack, SS                 +23.5 ps     +26.8 ps
hold slack, FF                  +3.2 ps      +6.2 ps
clock latency (mean, SS)        238 ps       243 ps
register skew                   22.6 ps      22.8 ps
port skew                       11.3 ps      10.3 ps
clock slew at TT                40.2 ps      43.8 ps
worst SE slew, SS               0.372 ns     under 0.32 ns (electrical passes)
utilization                     66.8%        66.8%
cell area                       9,840 um2    9,848 um2
placed cells                    66,417       66,585
wire length                     463,624 um   477,589 um
DRC markers judged              81           0
static drop, sign-off           198%         8.4% / 5.3%
static drop, specification      29.9%        1.93% / 2.01%
power (workload, TT)            334.9 mW     335.1 mW, 308.7 mW in the macros
==============================  ===========  ===========

The review table's runs on this layout: gatesim passed on the synthesized and
final netlists from three random starts and from all ones (R7, R8, with the
bench's reset runs), the four-state run found no unknown control output after
reset (R8), and the drop with the feed of the integration notes is the
own check above (R10).

Not covered: drc reads 55 of the die's 273 windows. Runs with seeds 1 and 2
on the layout of run 005 with the fixed merge found no M4 marker either, but
no run has read every window. Mutants 14, 24,
30, 105 and 106 survive (90% caught in both sets, against 85% and 70%).
