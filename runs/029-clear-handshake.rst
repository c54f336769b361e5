029 The clear handshake mended, and both grades laid out again
===============================================================

A STATUS write with data bit 2 set answered 0x01 and was lost when it met the
previous clear's handshake still open. We mended the ring side of the
handshake, added both failing cases to the bench's clear run, and laid both
grades out again from the mended RTL, which now also carries release 1.3.1's
saturating error counters.

Cause
-----

The clear request is a level on ring_clk, set by a committed clear and
dropped by the synchronized acknowledge, and the core clears the bit on the
rise of its synchronized copy. A commit while the request was still high
merged into it and was then dropped by the previous clear's acknowledge, and
a commit while the acknowledge was still high raised the request for one ring
clock only, which a stopped core_clk never sees. With both clocks running the
handshake ends five to seven ring clocks after the commit, before the next
packet can commit, but a core reset or a stopped core_clk holds it open.

The clear run got two sweeps: a core reset asserted 2 ns before the first
clear's commit and held 16 to 80 core clocks, with an error from the release
and a second clear 40 ns after the first, and core_clk stopped 11 to 40 ns
after the first commit, with an error 4 ns after that commit and a second
clear during the stop. On release 1.3.1's RTL at 0.68 ns the run ends BENCH
FAIL::

    clears over a core reset of 36 clocks: the second clear answered 01 and left an error 15 core clocks before its commit
    ERROR 67674.9 ns [clear]: clears over a core reset: 10 of 65 lengths failed, 36 to 45 clocks (first: ...)
    clears over core_clk stopped 11.0 ns after a commit: the second clear answered 01 and left the bit set
    ERROR 88429.9 ns [clear]: clears over a stopped core_clk: 12 of 59 stops failed, 11.0 to 16.5 ns (first: ...)

At 0.625 ns it fails for resets of 39 to 49 clocks and stops of 10.5 to 16
ns. The sweep of stops starts at 11 ns, where the error has had eight core
clocks from its latest beat, so stops from 4 to 11 ns were not run.

Mend
----

The ring side cannot tell whether the core has already taken a request whose
acknowledge is still on its way back, so no later commit can be merged into
it safely, and a request raised again once the handshake ends would act late
and could remove an error that came after the second commit. A clear is
therefore posted only with the request and the synchronized acknowledge both
low, and answers 0x02 (dropped) otherwise. The ring side also withdraws a
pending request when it sees the core in reset, which clears the bit itself,
so a core reset closes the handshake. A posted clear acts at the third or
fourth core_clk edge after its commit, or after core_clk runs again, and
never later. On the mended RTL the run passes at both periods::

    clears over a core reset: 65 lengths, second clear 01 for 30 (up to 45 clocks, error -35 to -6 core clocks from the commit), 02 for 35 (from 46 clocks)
    clears over a stopped core_clk: 59 stops, 11.0 to 40.0 ns, second clear 01 for 47 (17.0 to 40.0 ns), 02 for 12 (11.0 to 16.5 ns)

From 46 clocks the ring side still sees the core in reset at the second
commit, which answers 0x02 as before. The read request has no such case:
each read waits for its own acknowledge inside its packet and compares it
with the request's level, and answers 0x02 otherwise. ENABLE and IDLE cross
as levels. The model gives a STATUS write's status and whether it posts a
clear, and its test was seen to fail with the refusal taken out.

Layouts
-------

Both grades were laid out again from rtl/, into which release 1.3.1's RTL and
model patches were folded, so eco/'s change script is no longer run. Three
things had to be put right on the way.

=====  ==================================================  ==============  ==============  =====================
step   change                                              680 ps, flow    625 ps, flow
                                                           setup at SS     setup at SS
=====  ==================================================  ==============  ==============  =====================
A      mended RTL, the settings of release 2.0             +19.4 ps        -12.2 ps at     spare mapping short
                                                                           global route,   near u_regs (31 of 56
                                                                           stopped         inverters)
B      the 625 ps grade takes the best of four             as A            +6.4 ps         309 of 352 pins
       synthesis draws                                                                     moved
C      release 1.3's pins from the pin table, the spare    +21.7 ps        +6.6 ps         71 and 72 spare
       band over both units' new places                                                    groups
=====  ==================================================  ==============  ==============  =====================

The flow's figure is its extracted setup at SS after the eco stage.

Synthesis. The 625 ps grade's one draw at high effort built 53,318 cells and
missed 625 ps by 77 ps by its own estimate, against 55,929 cells and 13 ps
for release 2.0's RTL, with the trial quantizers as chains of full adders.
The tree stage then missed setup by 21.6 ps and global route by 12.2 ps after
repair, below the route stage's floor of -10 ps. Synthesis hangs on the order
in which it meets the gates, so the grade now asks for four draws and keeps
the best by the estimate: seed 1 (55,497 cells), which the estimate rates
19.1% better than seed 0. The 680 ps grade's one draw at medium effort gave
56,669 cells against release 1.3's 56,790.

Pins. The pin placer places pins from the netlist, and on the mended netlist
it moved 309 of the 352 pins of the 680 ps grade, so the layout no longer fit
release 1.3's slot. scripts/pin_table.py wrote release 1.3's pins from its
floorplan DEF (rebuilt at 0fa8daa, sha256 e4854aa87bbe2ef6, as in run 028)
into constraints/fbc_pins.txt, and both grades' floorplans place every pin
from it. Both final layouts pass the drop-in check against release 1.3's
floorplan DEF::

    dropin: pass, build/fbc/6_final.def fits the slot of /var/cache/fbc-old-build/fbc/2_floorplan.def on all 5 points (2 s)

Spares. Placement of the mended netlist put the register unit and the ring
node at about (68, 65) and (62, 44) um, where release 1.3 had them at (152,
12) and (142, 6), so the old band left the spare mapping short there. The 680
ps grade's band is now the 625 ps grade's box, 30 to 100 um in x and 0 to 60
um in y, and the mapping holds within 30 um of both units on both layouts.
The spare stage found room for 71 groups on the 680 ps grade (two coarse
points at x = 112 um left out besides the usual two) and 72 on the 625 ps
grade.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on 5df8983 wrote the rows of fbc and
fbc_1600 in runs/signoff.csv (runs/029-signoff.txt)::

    SIGNOFF PASS fbc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=66.875 period_ns=0.68 setup_slack_ns=0.026058 hold_slack_ns=0.007593 ...
    SIGNOFF PASS fbc_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=68.304 period_ns=0.625 setup_slack_ns=0.008475 hold_slack_ns=0.009216 ...

The project's own checks, the proofs of both final netlists against the RTL,
the drop-in check and the gating bench with its saturation runs passed on
both grades.

==========================  ================  ================  ================
figure                      release 1.3.1     release 1.4       release 2.1
                            / 2.0 (run 028)   (fbc)             (fbc_1600)
==========================  ================  ================  ================
setup at SS                 +24.5 / +14.3 ps  +26.1 ps          +8.5 ps
hold at FF                  +9.3 / +5.6 ps    +7.6 ps           +9.2 ps
power                       66.93 / 68.76 mW  66.88 mW          68.30 mW
insertion at SS             271.5 / 268.0 ps  272.0 ps          260.8 ps
worst pair at SS            58.1 / 51.8 ps    60.0 ps           53.2 ps
SLVT share                  24.88 / 24.98%    22.97%            25.21%
hold buffers                2.12 / 2.31%      2.34%             2.53%
static drop, VDD            2.32 / 2.33%      2.35%             1.82%
spare groups                73 / 70           71                72
==========================  ================  ================  ================

Release 2.1's worst setup path is now cmp_ready into the output queue
(u_out_buffer.fifo_data), and its worst hold path a scan shift path in the
coder. Release 1.4's worst hold path is still a pixel input (pix_data[91]
into u_in_port), which the flow reads at 10 ps. Release 1.4's worst register
file pair, a read clock against the coder's sample registers (C4b's rclk
against u_coder.sample_data[4][5]), uses all of the 60 ps limit at SS.

The per-pin clock tables of release 1.4 are runs/029-clock-table-slow.txt and
runs/029-clock-table-fast.txt, and runs/029-signoff.txt holds the run's
verdict and result lines.

Not checked
-----------

- The clear run's stops from 4 to 11 ns after the first commit, where the
  error has not had eight core clocks from its latest beat.
- On the new layouts only sign-off's default drc draw of 55 windows ran. The
  seeds that judged up to 255 windows of earlier layouts were not drawn.
- The drop-in check against release 1.3's floorplan DEF ran by hand on a
  rebuild of 0fa8daa. The build holds both grades to the pin table and to
  each other, not to a release 1.3 DEF.
- Mutant 111 (the ring node's position reset to 6) survives undecided on
  both grades. The next position is 7 either way and the position is read
  nowhere else, so no test can catch it.
- Two record attempts did not finish. The first stopped at the spare reach
  check with the old band, and the second was stopped on purpose when the
  pins were found to have moved. Before them, a dry run of make signoff ran
  the two sign-off commands of its recipe on the layouts with the pin
  placer's pins, which passed every check but the record check.
