Runs
====

One row for each run that decided something. Slack and hold are at the slow
and fast corners with 5% OCV, in ps. Overflow is the global router's total, and
DRC the detailed router's violation count. Area is standard-cell area in um2
(macros aside). Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - 001-first-synthesis
     - 833e9dd
     - synthesis, 5 steps
     - -25 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 50,808
     - 12,849
   * - 002-six-steps
     - 16e40d2
     - synthesis, 6 steps
     - -69 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,381
     - 13,896
   * - 003-first-placement
     - 7ed8c7e
     - placement
     - -23.4
     - -120.7
     - not timed
     - 57 edges (estimate)
     - n/a
     - 64,136 placed
     - 15,689 with macros
   * - 004-synthesis-reading
     - 001e65b
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 005-first-full-pass
     - 8b9b0c8
     - whole sign-off
     - +23.5
     - 0
     - +3.2
     - 0
     - 0 (router), 81 (deck)
     - 66,417 placed
     - 9,840
   * - 006-grid-stacks
     - df70b91
     - power, ir, routing
     - +16.8 (flow)
     - 0
     - +5.2 (flow)
     - 0
     - 2 (router)
     - 72,184 (fill aside)
     - n/a
   * - 007-second-pass
     - e4e7f60
     - whole sign-off
     - +26.8
     - 0
     - +6.2
     - 0
     - 2 at core_clk (router), 0 (deck)
     - 66,585 placed
     - 9,848
   * - 008-register-file-clock-gates
     - e013b69
     - whole sign-off
     - +28.6
     - 0
     - +5.1
     - 0
     - 2 at core_clk (router), 0 (deck)
     - 66,875 placed
     - 9,958
   * - 009-clock-pin-markers
     - c31b520
     - routing, drc
     - +18.1 (flow)
     - 0
     - +6.1 (flow)
     - 0
     - 0 (router), 0 (deck)
     - n/a
     - n/a
   * - 010-signoff-pass
     - d36f13e
     - whole sign-off, SIGNOFF PASS
     - +21.9
     - 0
     - +5.8
     - 0
     - 0 (router), 0 (deck)
     - 66,723 placed
     - 9,928
   * - 011-whitebox-netlist
     - d36f13e (netlist), 2838ef8 (check)
     - white-box bench on the final netlist, 11 of 11 runs pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 012-drc-windows
     - d36f13e (layout)
     - 23 drc draws, 260 of 273 windows judged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged (deck)
     - n/a
     - n/a
   * - 013-release-1.0.1
     - a2b2439
     - whole sign-off at release bars, SIGNOFF PASS
     - +21.9
     - 0
     - +5.8
     - 0
     - 0 (router), 0 (deck)
     - 66,723 placed
     - 9,928
   * - 014-release-1.1-eco
     - cdcef67
     - ECO on release 1.0's routed database, sign-off of the ECO layout
     - +21.9
     - 0
     - +5.8
     - 0 (incremental)
     - 0 (router), 0 (deck, 55 windows)
     - 66,809 placed (94 added, 8 removed)
     - 9,937
   * - 015-release-1.1
     - 95ab636
     - clean checkout, make signoff at release bars, SIGNOFF PASS on both releases
     - +21.9
     - 0
     - +5.8
     - 0
     - 0 (router), 0 (deck)
     - 66,809 placed (release 1.1)
     - 9,937
   * - 016-baseline-1.1
     - be1ec3a
     - release 1.1 folded into the sources, whole sign-off
     - +24.1
     - 0
     - +3.9
     - 0
     - 0 (router), 0 (deck)
     - 66,155 placed
     - 9,868
   * - 017-bank-gates
     - e790180 to 8faba54
     - three rounds of bank gates and the cloned arrangement, routing and
       power
     - +13.9 to +20.9 (flow)
     - 0
     - +5.3 to +6.8 (flow)
     - 0
     - 0 (router)
     - 65,687 placed (round 3)
     - n/a
   * - 018-release-1.2
     - c778abb
     - clean checkout, make signoff with --record, then at release bars,
       SIGNOFF PASS
     - +24.7
     - 0
     - +0.8
     - 0
     - 0 (router), 0 (deck)
     - 65,808 placed
     - 9,905
   * - 019-hold-eco
     - 943ad5b
     - hold cells before the scan shift endpoints under 10 ps at FF in the
       eco stage, whole sign-off, SIGNOFF PASS
     - +24.7
     - 0
     - +9.2
     - 0
     - 0 (router), 0 (deck)
     - 65,883 placed
     - 9,910
   * - 020-release-1.2.1
     - 67e28fd
     - clean checkout, make signoff with --record, then at release bars,
       SIGNOFF PASS
     - +24.7
     - 0
     - +9.2
     - 0
     - 0 (router), 0 (deck)
     - 65,883 placed
     - 9,910
   * - 021-drc-windows
     - 9424b51
     - 22 more drc draws on release 1.2.1's layout, 255 of 273 windows
       judged, no judged marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (deck)
     - 65,883 placed
     - 9,910
   * - 022-spare-cells
     - 4223bf0
     - clean checkout, spare stage after eco, make signoff with --record,
       SIGNOFF PASS with the frozen check
     - +24.5
     - 0
     - +9.3
     - 0
     - 0 (router), 0 (deck)
     - 67,473 placed (1,590 spares)
     - 10,098
   * - 023-drc-windows
     - babd8e7
     - 22 more drc draws on release 1.3's layout, 255 of 273 windows
       judged, no judged marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (deck)
     - 67,473 placed (1,590 spares)
     - 10,098
   * - 024-saturate
     - 972a6dc
     - release 1.3.1: metal-only change from 40 spares on release 1.3's
       final database, make signoff with --record, then --release on a
       clean checkout of 07f0a4a, SIGNOFF PASS on fbc and fbc_saturate with
       both frozen checks
     - +24.5
     - 0
     - +9.3
     - 0
     - 0 (router), 0 (deck)
     - 67,473 placed (40 spares taken)
     - 10,098
   * - 025-measure-first
     - 8b5e615
     - 625 ps grade measured: release 1.3's layout timed at 625 ps, and
       release 1.3.1's RTL through the unchanged flow at 625 ps (sign-off's
       slack check only); SLVT 33.9%, pins moved
     - -35.2 (release 1.3), +2.3 (flow)
     - n/a
     - +3.3
     - 0
     - 0 (router)
     - 68,474 placed
     - n/a
   * - 026-port-hold-views
     - 8b5e615
     - the flow's view of port timing against sign-off's on release 1.3's
       layout; gate inputs timed apart in the 625 ps grade
     - n/a
     - n/a
     - +13.06 flow, +13.00 sign-off (worst port)
     - n/a
     - n/a
     - n/a
     - n/a
   * - 027-grade-closure
     - 941172e
     - 625 ps grade closed (high effort synthesis, SLVT turns, read lead
       30 ps, gate inputs apart), signoff run --record on fbc_1600, SIGNOFF
       PASS
     - +14.3
     - 0
     - +5.6
     - 0
     - 0 (router), 0 (deck)
     - 67,058 placed (1,526 spares)
     - 10,117
   * - 028-release-2.0
     - de5b09f
     - release 2.0: make signoff --release on a clean checkout, SIGNOFF
       PASS on fbc, fbc_saturate and fbc_1600; DRC windows of the 625 ps
       layout (027-drc-windows); CI on f8310b9, 27 of 27 steps
     - +14.3 (fbc_1600)
     - 0
     - +5.6
     - 0
     - 0 (router), 0 (deck)
     - 67,058 placed (1,526 spares)
     - 10,117
   * - 029-clear-handshake
     - 5df8983
     - STATUS clear that meets an open handshake answers 0x02; both grades
       laid out again with release 1.3's pins (pin table) and four synthesis
       draws for 625 ps; make signoff --record, SIGNOFF PASS on fbc and
       fbc_1600
     - +26.1 (fbc), +8.5 (fbc_1600)
     - 0
     - +7.6, +9.2
     - 0
     - 0 (router), 0 (deck)
     - 67,447 and 67,487 placed (1,549 and 1,570 spares)
     - 10,102 and 10,132
   * - 030-release-1.4-2.1
     - e311f9b
     - releases 1.4 and 2.1: make signoff --release on a clean checkout,
       SIGNOFF PASS on fbc and fbc_1600, figures and DEFs equal run 029's;
       CI 20 of 20 steps; drc seeds 2 to 7 on both layouts
     - +26.1 (fbc), +8.5 (fbc_1600)
     - 0
     - +7.6, +9.2
     - 0
     - 0 (router), 0 (deck)
     - 67,447 and 67,487 placed (1,549 and 1,570 spares)
     - 10,102 and 10,132
   * - 031-drc-windows
     - 5df8983
     - drc seeds on run 029's final layouts of both grades, whose DEFs equal
       release run 030's: 31 and 32 draws judged 265 and 264 of the 273
       windows with no judged marker; seeds 8 to 95 screened by the windows
       that they cut
     - +26.1 (fbc), +8.5 (fbc_1600)
     - 0
     - +7.6, +9.2
     - 0
     - 0 (router), 0 (deck)
     - 67,447 and 67,487 placed (1,549 and 1,570 spares)
     - 10,102 and 10,132
