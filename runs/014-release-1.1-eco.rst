014 Release 1.1: the PIX_LAST_ERROR clear as an ECO on release 1.0
===================================================================

Release 1.1 makes STATUS bit 2 write-one-to-clear from the ring. The change is
a patch of fbc_regs (eco/rtl.patch), synthesized with the release's script,
and copied into release 1.0's routed database by eco/status_clear.tcl. Release
1.0's RTL, scripts and database are untouched, and the ECO starts from the
database that ``make`` builds for release 1.0 (build/fbc/6_final.odb).

Cones
-----

The changed registers are named in the Makefile: pix_error_sticky, whose next
state now has the clear, and the ring node's answer_status bits 0 and 2, since
a write to STATUS answers 0x01 in place of 0x04. The six added registers are
the clear request, the core's edge register and the two synchronizers.
eco/cones.py walks each one's data input back through the patched synthesis
to registers, macros and ports (runs/014-eco-cones.txt):

=============================================  =============
register                                       cone cells
=============================================  =============
u_regs.pix_error_sticky (changed)              6
u_ring_node.answer_status[0] (changed)         59
u_ring_node.answer_status[2] (changed)         59
u_regs.clear_request (added)                   31
u_regs.clear_seen (added)                      2
u_regs.u_sync_clear.meta and .q (added)        4 and 2
u_regs.u_sync_clear_acknowledge.meta and .q    3 and 2
union, with the 6 registers                    94
=============================================  =============

The two status bits share most of their cones, which hold a second copy of
write_commit, the address decode and core_answered beside the old ones (E2).
The union, 88 gates and 6 registers, is the cells-added goal of the ECO's
configuration, and no repair buffer was needed on top of it.

What the ECO did
----------------

The script removes the fill, creates the cone cells and the registers (as
scan flops), moves the three changed registers' data inputs to the new cones,
and removes the old gates that then drive nothing: eight of them, which the
frozen table lists (E1). Each new cell starts at the mean place of the cells
it connects to, and detailed placement legalizes it with every old cell
locked. Each new register takes its clock from the nearest leaf buffer of its
own clock's tree and goes into the nearest chain of that clock, just ahead of
its nearest flop there, so none ends a chain (E4). The repair at both corners
with the old cells and nets held found nothing to do. Only the touched nets
were routed again, by incremental global and detailed routing, and the
release's fillers went back in. runs/014-eco-changes.txt has every change.

=============================  =====================================
item                           result
=============================  =====================================
cells added                    94 (88 gates, 6 registers, 0 repair)
cells removed                  8 dead gates
cells resized, moved           0, 0
nets routed again              164 by the script (174 by sign-off's
                               count)
detailed route                 0 violations, 2 s
new flops' chains              chain 6 (core_clk) 4, chain 8
                               (ring_clk) 2; chains 1,254 to 1,258
ECO script run time            about 30 s at 8 threads, repeated
                               bit for bit on the same inputs
=============================  =====================================

Timing
------

Slack in ps, 5% OCV, worst endpoint, before (release 1.0's database) and after
the ECO. The script's own figures come from its in-session extraction, and
sign-off's from run 010 (release 1.0) and the run below (release 1.1).

==================  =============  =============  ==============  ==============
figure              script before  script after   sign-off 1.0    sign-off 1.1
==================  =============  =============  ==============  ==============
setup, SS           +18.13         +18.24         +21.9           +21.9
hold, SS            +18.67         +18.73         +18.0           +18.0
setup, FF           +147.25        +147.25        +147.0          +147.0
hold, FF            +6.66          +6.66          +5.8            +5.8
==================  =============  =============  ==============  ==============

No worst path moved. The new paths keep wide margins
(runs/014-eco-new-paths.txt): the worst hold through a new register is +19.6
ps (the scan link into clear_request on chain 8) and +23.0 ps on core_clk, and
the synchronizers' first stages meet the 680 ps maximum delay by 457 ps and
492 ps.

Sign-off
--------

Run on the ECO's own configuration (signoff/fbc_status_clear.toml) in groups
while the bench was written, then whole with ``--record``, which gave SIGNOFF
PASS with 29 checks passed and wrote the ECO's rows of runs/signoff.csv
(runs/014-signoff.txt). The bench's twelve runs pass, coverage is 99.7% of
lines and 99.8% of branches, and the design's own bench catches 93.3% and
90.0% of the default mutant draw (survivors 14, 105 and 106 as in release
1.0, whose reasons are in tb/README.rst). The frozen check's lines::

    PASS  frozen       7 of 7 items passed, 276 s
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 6 changes
    ports 0 changes, pins 0, pin_order 0, outline 0, placement 0, clock_tree 0,
    listed: 0 frozen.except names that match no change
    goals: cells_added 94 (at most 94), cells_moved 0 (at most 0), cells_resized 0 (at most 0)

The project's own checks on the ECO layout: scan flush 9 chains and 10,303
flops passing, X after reset passing, the clock tables passing at SS and FF
(insertion 271.5 ps, pair skew 49.1 ps), the design figures passing, the
floorplan and scan check 26 of 26, and the proof of the ECO's final netlist
against the patched RTL equivalent.

What failed on the way
----------------------

- The first script stopped on a net object that the dead-gate sweep had
  already destroyed; the sweep now carries net names.
- ``make equiv-final`` with the ECO's build folder ran the release flow's
  floorplan stage there, because the stage rules applied to any build folder.
  It was stopped in placement, but its scan stitching had overwritten the
  ECO's chain list. The scan flush check then failed on all nine chains and
  the floorplan and scan check found 9,779 breaks, so both were seen failing
  on a wrong chain list. The Makefile now gives the ECO's build folder no
  release stage at all, and the list written again by the ECO passed both.
- A first group run of sign-off failed goals only because the bench had not
  run, so the bench figures were missing.

Not checked here: DRC beyond sign-off's draw of 55 windows (no judged marker
on the ECO's GDS), and mutant draws other than the default.
