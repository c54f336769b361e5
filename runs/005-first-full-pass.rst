005 First full pass and whole sign-off run
==========================================

The six-step design of commit 001e65b went through every stage with the flow
of commit 8b9b0c8 (before its last two changes, noted below), and the whole
sign-off ran on the routed layout in both modes at every corner. Verdict:
SIGNOFF FAIL, with these checks failing on their own items (the other failures
were rows of signoff/pending that the layout had made obsolete)::

    mutants     fail all: 76.667 % (at least 85), 23 of 30 caught
    electrical  fail slew/func/SS: 12 pins over; worst u_trial.g_step[3].ch_entry[3]$_DFF_P_/SE 0.3721 ns (at most 0.32)
    drc         fail rule/M4.S.2: 48 of 'Min. horizontal spacing between M4 : 40nm' at (179.54, 24.49) ...
                fail rule/M4.W.5: 8 of 'Min. horizontal width of M4 : 44nm' at (183.23, 80.70) ...
                fail rule/M7.W.2: 25 of 'Max. horizontal width of M7 : 640nm' at (28.16, 36.56) ...
    ir          error drop/VDD: power.sources: ['M9', 11, 2] lies on no wire of VDD
    record      error run: runs/signoff.csv has no row for fbc

Passed: lock, design, bench, coverage (99.7% of lines, 99.5% of branches),
gatesim on the synthesized and final netlists, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing (no router marker), antenna (no
rules in the kit), power, lvs (metal and vias traced to the cells' pins),
corners, parasitics, slack, clocks, sdc, constrained and exceptions.

==============================  ===========
figure                          value
==============================  ===========
setup slack, SS                 +23.5 ps
hold slack, FF                  +3.2 ps
clock latency (mean, SS)        238 ps
register skew                   22.6 ps
port skew                       11.3 ps
clock slew at TT                40.2 ps
utilization                     66.8%
cell area                       9,840 um2
placed cells                    66,417
wire length                     463,624 um
power (workload, TT)            334.9 mW, 308.7 mW of it in the macros
==============================  ===========

What followed:

- The bump feed points had been written for the planned die. They were
  regenerated from the floorplan DEF, and a run of power and ir alone then gave
  198% drop on each rail, worst at macro L0. The drop is worst at the macros,
  whose M5 straps the core's M6 straps do not cross in the grid script. That is
  the likely cause and is not yet confirmed. The run also counts the kit
  Liberty's internal power of the register files, 309 mW in all, against the
  35 mW that the specification's estimates give.
- The router left two markers at the core_clk pin, which was not on an M7
  track and reached past the die edge (sign-off's routing check found none).
  Snapping the pin to a track inside the die removed them, but the router then
  left a short at the west pins of output macro O1, so the change was not kept.
- The scan enable slews: the route stage now repairs them with a 20% margin.
  On a trial build the worst SE slew fell from 0.372 to 0.342 ns, but 27 pins
  stayed over 0.32 ns. A further design-rule repair after hold repair changed
  nothing, since the estimate does not see the violation.
- The M4 markers stayed at 48 and 8 with the register files' pin shapes left
  out of the GDS, and lvs passed either way, so the shapes are not the cause.
  The markers lie where the router's M4 wires reach the macro pins.
