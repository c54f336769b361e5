017 Bank gates: three RTL rounds and two clock tree arrangements
================================================================

The banks of run 016 were gated in three rounds of RTL, each taken through
the whole layout flow and sign-off's power check (``signoff run --only
power``, its own output folder) on the routed layout. The clock tree flow was
release 1.0's, in which every clock gate that does not drive a register file
is the root of a tree of its own, built before the tap's tree. A fourth layout
took the last RTL through a flow that clones each bank gate by placement
cluster instead.

=====  =======  ====================================  ==========  ========  ========  ========
round  commit   banks gated                           bank gates  setup SS  hold FF   power
=====  =======  ====================================  ==========  ========  ========  ========
016    be1ec3a  none (baseline)                       0           +24.1     +3.9      72.55
1      e790180  trial stages and counts, grouper,     60          +20.9     +6.3      67.98
                slot tags and start, output tags,
                core-side counters
2      9f80ab7  as 1, and the color stages, the       64          +17.1     +5.3      67.27
                packer's write word and the output
                queue
3      8faba54  as 2, and the trial's step table      65          +13.9     +6.3      66.59
                copies
3, B   8faba54  as 3, each gate cloned to at most 32  368         +18.4     +6.8      69.14
                flops with no buffer after it
=====  =======  ====================================  ==========  ========  ========  ========

Slack is the flow's own figure after routing, with extracted parasitics, in ps.
Power is sign-off's, in mW, on the workload. The baseline's slack is sign-off's.

Rounds 1 and 2
--------------

Round 1 gated every bank of run 016 but the step table copies and the three
that round 2 added. It saved 4.57 mW, 1.0 mW short. The registers fell from
13.71 to 9.67 mW, but the clock network only from 6.03 to 5.60 mW and the logic
not at all (5.66 to 5.56 mW). The luma and alpha lane's registers hardly moved
(quantizer stage 1 0.956 to 0.947 mW), although the lane loads in 77.6% of the
clocks. Its data changes with nearly every group, so most of a luma flop's
power is its data, and only its clock pin's share is saved. The chroma lane's
flops, whose data stays still between groups, fell by two thirds.

Round 2 took the next banks from the table: the output queue (0.47 to
0.04 mW), the color stages (0.55 to 0.30 mW) and the packer's write word. The
queue's load enable depends on cmp_ready, a port input late in the clock, so
its gate opens on a held beat, or on a beat arriving while the port register
is full, and its load enables stay inside (see the specification's section on
register clock gating). That saved 0.71 mW more.

Round 3 put the step table copies on a gate opened in the four clocks after a
configuration copy, which no valid of a lane opens, as the review's P2 asks.
The gating bench's retable run passes on it, and fails on an RTL whose copies
load under the lanes' valid. The block then drew 66.59 mW, 5.96 mW less than
the baseline and 0.41 mW under the goal.

=======================  ========  ========  ========
part                     run 016   round 3   round 3, B
=======================  ========  ========  ========
register files           47.15     47.15     47.15
registers                13.71     8.72      8.73
clock network            6.03      5.28      7.78
logic                    5.66      5.44      5.49
all                      72.55     66.59     69.14
=======================  ========  ========  ========

Clones (B)
----------

The plan had each bank gate cloned by placement cluster after global
placement, so that a gate drives at most about 32 flops with no buffer after
it, and the clones fed one level above the leaves. That flow placed 303
clones beside the 65 gates, 368 ICGx4 in all, and met timing (setup +18.4 ps
at SS, hold +6.8 ps at FF, gating slack +42.5 ps). Its clock network drew
7.78 mW. The 368 gates themselves drew 2.27 mW, since each takes a clock edge
on every cycle, and the 169 buffers that feed them and the free flops drew
4.46 mW, all ungated. With a tree behind each of the 65 gates, the gates draw
0.25 mW and the 401 buffers behind them 1.87 mW, at their banks' duty. The
cloned layout is 2.55 mW over the goal, so the release keeps the trees.

Clock tree of round 3
---------------------

Every flop lands between 251.0 and 283.9 ps at SS and the bank gates' flops
between 236.6 and 271.5 ps. The worst register file pair is 51.0 ps at SS and
39.6 ps at FF, against 60 ps. The chroma store banks launch into the chroma
macros' write ports, and at FF they see their edge up to 6.2 ps before the
write clock (0.6 ps at SS), where the write branch is aimed 30 ps ahead of its
launching flops. Hold repair covers it: 1,564 hold cells, 1.23% of the cell
area, and hold at FF is +6.3 ps.

Not run on rounds 1, 2 and B: any sign-off check but power, and the own
checks. The layout of round 3 failed sign-off's rtl check, and the fix is in run 018.
