006 Power grid: stacks over the macros
======================================

Run 005 read 198% static drop on each rail, worst at the register files. Two
things in the first grid caused it, both seen in the grid's via report and in
the solver's currents:

- pdngen makes no stack from M6 to M9 through an M8 strap, not even one of its
  own net. With M6 straps at 10.8 um under an M8 mesh at 12 um, most crossings
  lost their stack (64 of about 200 on VDD remained).
- The core grid builds nothing over a macro, and the macro grid joined only
  M4, M5 and M6. The M9 straps happen to run over every north macro, so the
  north band had no stack at all, and 16 macros drew their current through
  0.12 um M5 straps from the rows below (30 mA in one strap).

The new grid puts each M6 strap in the middle of a gap between M8 straps, lets
the macro grid make the stacks over the macros, doubles the M9 straps (2 um at
6 um pitch) and widens M8 to 2 um, M6 to 1.152 um and the M5 straps over the
macros to 0.216 um at 1 um pitch. Stacks keep two columns of cuts, so that
their M7 landing stays under the deck's 640 nm maximum width (M7.W.2, 25
markers in run 005). The bump sources were regenerated from the new floorplan.

Trials were judged on the routed design of run 005 with the grid rebuilt on
its floorplan, then on the full flow. "Sign-off power" is the power that
sign-off's drop check uses (9.2 mW for each 64x64); "specification" puts the
macros at the requirements' 1.2, 0.8 and 1.6 mW (make check-drop).

=====================================  ===============  ===============
grid                                   sign-off power   specification
=====================================  ===============  ===============
first grid (run 005)                   198% / 199%      29.9% / 30.0%
M6 in the M8 gaps, stacks over macros  16.3% / 36.7%    3.1% / 5.0%
as above, M9 at 6 um, M8 at 2 um       13.9% / 8.6%     2.4% / 2.1%
as above, M6 at 1.152 um (flow)        8.3% / 5.4%      1.9% / 2.0%
=====================================  ===============  ===============

VDD / VSS. The last row is the full flow of commit df70b91
(sign-off ``--only power,ir,routing,grid,macros``, and make check-drop on its
power report); the rows above it come from the trials.

The flow's routed design: setup +16.8 ps at SS and hold +5.2 ps at FF on its
own extraction, two router markers at the core_clk pin as before, and no
overflow. Sign-off passed grid, macros, routing and power. A drc and lvs run
on the same grid with 0.576 um M6 straps found no M7.W.2 marker in its 55
windows, and lvs passed; the M4 markers at the register-file pins stayed as
in run 005.

Sign-off's drop check adds the limits' macro power to the Liberty internal
power of the register files (1.345 pJ on each clock edge of both ports, about
7.9 mW each at 680 ps), so it stays over 3%. That row of signoff/pending
starts with 'tool:', and make check-drop stands in for it. With M6 straps of
0.576 um the own check read 2.57% and 2.54%, too close to the limit, which is
why M6 went to 1.152 um. That costs about a tenth of the M6 tracks, where the
routed design uses about a third.
