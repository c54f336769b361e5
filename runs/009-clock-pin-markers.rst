Clock pin markers on core_clk
=============================

core_clk enters the block on M7 at the west end of the south edge, and a short
default-rule net joins the pin to the first buffer of the clock trunk in the
row above. The detailed route left two markers on that net at the pin in every
run so far (runs 006 and 007 record them). The route repair stage leaves clock
nets alone, so the markers reached the final layout. This run traces them to
the floorplan and removes them there.

What the router reported
------------------------

The router's marker report on commit 7df929b, the same after the route and the
repair stage::

    violation type: Outside Die
            srcs: net:core_clk
            bbox = (4.1760, -0.0110) - (4.2000, 0.0000) on Layer M5
    violation type: RightWayOnGridOnly
            srcs: net:core_clk
            bbox = (4.1440, -0.0350) - (4.1760, 0.0430) on Layer M7

The pin and the start of its wire in the routed DEF (units of 1 nm)::

    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4160 0 ) N ;

      NEW M6 ( 4160 16 ) ( 4188 * )
      NEW M5 ( 4188 16 ) ( * 2172 )
      NEW M6 ( 4160 16 ) VIA67
      NEW M5 ( 4188 16 ) VIA56
      NEW M7 ( 4160 16 ) ( * -19 )

Cause
-----

The floorplan placed the pin at a bare location, (core llx + 2.0, 0), and the
pin's shape is centred on that point. Two faults follow from it.

The pin's centre line is off the M7 grid. The M7 tracks run at x = 0.016 um
plus multiples of 0.064 um, so the nearest ones are 4.112 and 4.176, and 4.160
lies 16 nm from the second. M7 carries RIGHTWAYONGRIDONLY in the technology
LEF, so the M7 stub that the router draws along the pin is a marker, and the
router cannot leave the pin upward on M7 either.

Half of the pin lies outside the die, from y -0.035 to 0. The inner half holds
only the first M6 track (y 0.016), so the router drops there with a VIA67,
jogs to the M5 track at x 4.188 and goes down through a VIA56. That via's M5
enclosure reaches 27 nm from the cut's centre each way, down to y -0.011,
which is 11 nm past the die edge.

The other suspects were cleared. M7 is the right layer for a pin on the south
edge, since it runs across the edge, and the 32 x 70 nm shape has M7's least
width and about its least area. The trunk's double-width rule is not involved,
because the pin net stays on default rules and both markers are at default
width. The first trunk buffer sits in the first row (at x 4.158, y 2.160
before the fix), about 2 um from the pin, which leaves room for the drop.

We tried the cause on the earlier routed database, which commit 7df929b
reproduces, before running the flow. With only the pin moved onto its track
inside the die and core_clk routed again, the router left no marker, and the
total wire length stayed at 477,588 um. Routing core_clk again with the pin
where it was gave the same two markers, the M5 one on the track west of the
pin this time. With the trunk's rule put on the pin net as well, the router
wrote the net's M6 and M7 wire as taper and left no marker either.

Fix
---

The floorplan now places the pin with ``-force_to_die_boundary``, which puts
it on the nearest M7 track with its outer edge on the die edge, and it prints
the pin's box in the floorplan log. The settings move the pin one track
further east (clock_pin_offset 2.080 um), for the reason given under Figures.
In the clock tree script only the comment on the pin net's exclusion from the
trunk's rule changed, since a wide wire there no longer reaches past the edge.

After the fix the net leaves the pin straight up M7 on its track and drops
into the first buffer at y 2.128 (committed layout)::

    - core_clk ( PIN core_clk ) ( clock_trunk_09130 A ) + USE CLOCK
      NEW M7 ( 4240 16 ) ( * 2128 )
      NEW M6 ( 4240 2128 ) ( 4284 * )
      NEW M6 ( 4240 2128 ) VIA67
      NEW M5 ( 4284 2128 ) VIA56

The layout stages also take their thread count from TOOL_THREADS now. The
session used to set eight threads after the command line had set its own, so
``make TOOL_THREADS=4`` still ran on eight. Every run below used four.

Figures
-------

The pin is part of the floorplan, so the flow was run again from the
floorplan. The placer reads the pin's position, and a shift of a few tens of
nm already gives a different placement, so every later figure moves by the
usual amount. We ran three on-track positions. Each of them routes the pin
cleanly, and their other figures differ by placement alone.

=================================  ================  ================  ================
figure                             before            nearest track     committed
=================================  ================  ================  ================
commit                             7df929b           09972a7           c31b520
pin on M7, x (um)                  4.144 to 4.176    4.160 to 4.192    4.224 to 4.256
pin on M7, y (um)                  -0.035 to 0.035   0 to 0.070        0 to 0.070
markers after detailed route       2                 0                 0
markers after route repair         2                 0                 0
placement HPWL                     384,225 um        386,303 um        389,086 um
routed wire length                 477,588 um        477,715 um        477,633 um
detailed route, wall (cpu)         30.9 s (89 s)     26.5 s (89 s)     32.0 s (96 s)
setup WNS, SS, extracted           +19.6 ps          +17.3 ps          +18.1 ps
hold WNS, FF, extracted            +7.1 ps           +4.7 ps           +6.1 ps
hold buffers, final                1,655 (1.40%)     1,848 (1.58%)     1,440 (1.20%)
SLVT share, final (at most 28%)    24.37%            28.63%            24.86%
=================================  ================  ================  ================

Slack is the route stage's own extraction, and the final figures are the
design figures check on the final DEF. The route times come from a shared
machine. A second route of the committed layout took 42.5 s (115 s of cpu),
and two routes of commit 7df929b took 30.9 and 29.6 s, so the fix does not
change the route time beyond that noise. Without the two markers the router
stops its repair passes sooner (8 passes against 15 on the committed layout).

The nearest track routed cleanly, but its placement left the SLVT share at
28.63%, over the limit, which is why the committed pin is one track further
east. The track to the west (x 4.112) stopped at global route with setup at
-53.9 ps after repair, past the stage's -10 ps floor. These three runs show how
far the SLVT share and the slack at global route move with placement alone,
and later changes to the clock tree will move them again.

Sign-off near the pin
---------------------

Sign-off's routing check reads the whole DEF. It passed on the nearest-track
and the committed layouts (0 violations, 0 open nets), as it had in run 007,
where the two markers were present.

Sign-off's drc check passed on both layouts too, but it samples 55 of the
die's 273 windows of 10 um, and the window at the pin (the south-west corner)
was not in the default draw. Seeds 1 to 8 on the nearest-track layout and
seeds 9 and 10 on the committed one did not draw it either. Seed 11 does, and
drc passed with it on the committed layout (``--only drc --seed 11``). Of the
markers in rules that stock blocks break too, which drc does not judge, the
only one on the pin's net is V5.M6.AUX.2 at the V5 of the drop, (4.272, 2.112)
to (4.296, 2.144).

To see the layout before the fix as well, we ran the platform's KLayout deck
on a 13 x 9 um clip of the final GDS at the south-west corner of both layouts.
It flagged neither fault before the fix. Within 2 um of the pin it marked one
V5 cut before the fix and none after. That marker is V5.M6.AUX.2, which the
deck puts on every V5 cut of the clip (53 of 53 before, 35 of 35 after).

Not checked
-----------

The hand-off views were not rebuilt. The LEF abstract's core_clk pin moves
from x 4.144 to 4.176, y -0.035 to 0.035, to x 4.224 to 4.256, y 0 to 0.070,
and the chip level's clock drop must land there. The whole sign-off and the
project's own checks, other than the design figures and the floorplan check,
were not run on the new layout.
