Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second reading of the plan and the requirements
added S1 and S2. The change of the register file clocks and of the outline
after the first full pass was reviewed by reading it against the requirements
and the built design, which gave G1 to G5. The release 1.1 change (the
PIX_LAST_ERROR clear, made as an ECO on release 1.0) was read against the
requirements, the plan and the built release 1.0 design, which gave E1 to E8.
The release 1.2 change (register clock gating for power) was read against the
requirements, the plan, the kit's Liberty, the RTL and the release 1.0 clock
tables, which gave P1 to P4. The plan for spare cells in release 1.3 was read
against the requirements, the plan and the built release 1.2.1 design, with
nothing run, which gave Q1 to Q9. The plan for release 1.3.1 (error counters
that stop at their maximum, made from the spares in the metal layers alone)
was read against the requirements, the plan and the built release 1.3 design,
with nothing run and no netlist at hand, which gave T1 to T5. The plan for
release 2.0 (a 625 ps grade beside the 680 ps grade) was read against the
requirements, the plan, the new grade's limits and the built release 1.3.1
design, with nothing run, which gave U1 to U5. Every finding is below with
the fix now in the specification and the bench run, flow step or check that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The last beat of a tile completes the last luma, alpha, Co and Cg
       groups together. A chroma lane that took four samples a clock could not
       start before the group mean, so the Cg length came 3 clocks late and the
       latency reached 27 or more.
     - Both trial lanes take one whole group a clock. The chroma lane takes Co
       and Cg in the two clocks after the block's last beat.
     - bench runs workload and latency (latency_cycles, limit 26)
   * - R2
     - serious
     - A cleared tile at Rice k = 0 has 15-bit groups, so word 0 needed nine
       groups and the first beat left 30 to 35 clocks after the last input beat.
     - Word 0 is closed after group 2 and padded with zeros, and the trial
       counts include the pad. The first word passes an empty output buffer
       straight into the port register.
     - bench run latency on a cleared tile and a tile with a flat top-left
       block, at k = 0 and k = 1
   * - R3
     - serious
     - The tile buffer holds raw samples, so the coder must rebuild the mean
       and residual before scaling. The plan counted that only in the grouper,
       and the coder needed 8 clocks after the decision, not 6.
     - The coder's read, mean and residual run while the step is decided, and
       only scale, rounding and coding come after the decision.
     - bench run latency; the clock-by-clock count in the specification
   * - R4
     - minor
     - The Co and Cg halves of a block complete together after each quad row,
       and both went to one chroma macro, two writes in one clock on one port.
     - Macro a holds Co samples 0-3 and Cg samples 4-7, macro b the other
       halves.
     - assertion of one write per macro a clock in the tile buffer, and the
       bit-exact compare of every chroma group
   * - R5
     - serious
     - A packet for hop 2 was taken by node 2 and forwarded with a count of 0,
       so nodes 3 to 7 took it too, and a read returned node 7's data.
     - Every node decrements the count, the taking node too, so an answered
       packet never matches again.
     - bench run ring: hop counts 0 to 7 and an answered packet sent in again
   * - R6
     - serious
     - A node leaving ring reset just after a hop byte read the register byte
       as a hop count and could take a write meant for another node.
     - Packets are separated by a frame-low byte and start only on a rising
       frame, the frame history resets high, and a packet cut short has no
       effect.
     - bench run ring, releasing ring_rst_n in each byte of a packet
   * - R7
     - serious
     - With synchronous resets, pix_ready and cmp_valid stayed high until the
       next edge after core_rst_n fell, so one transfer completed into logic in
       reset (ring_out_frame likewise for up to 5 ns).
     - pix_ready, cmp_valid and ring_out_frame are gated by their domain's
       asynchronously asserted reset.
     - bench run resets, asserting each reset between edges in each cycle of a
       transfer, on RTL and on the netlists
   * - R8
     - serious
     - Clock gates that are closed while no tile is ready stay closed through a
       synchronous reset, so gated registers keep random values that can reach
       cmp_valid.
     - Every clock gate is held open while its domain is in reset, and that
       edge counts in the minimum reset length.
     - gate-level runs from random starts, and the four-state run with no
       unknown control output after reset
   * - R9
     - minor
     - Configuration writes were refused while enabled, so enable itself
       could not be cleared without a ring reset.
     - CONTROL.ENABLE can be written at any time. The step table stays locked
       while enabled or busy.
     - bench run enable, clearing ENABLE in the middle of a tile
   * - R10
     - serious
     - At about 4.3 W/mm2, bumps at 50 um pitch drop about 3.5% even with
       source points across each pad, over the 3% limit.
     - The integration notes assume 16 um bump pads at 40 um pitch for each
       rail, and the grid is sized to that feed.
     - sign-off power and ir (2.43% on VDD and 1.58% on VSS, run 010)
   * - R11
     - minor
     - The read path budget assumed 60 ps of select and 50 ps of wire. An AND
       gate, a 24-input OR tree and the row wire take about 210 ps, so the
       slack is about 190 ps, not 290.
     - Budget corrected. The path still passes.
     - placed timing at the slow corner, worst read path in runs/
   * - S1
     - serious
     - After a ring reset pulse alone, software may set ENABLE again while the
       core still holds tiles counted with the programmed table. A copy taken
       at that rising edge would code those tiles with the default table, and
       a tile could overrun its 4,096 bits.
     - The core takes its copy only when the synchronized ENABLE is high and
       it holds no complete or partial tile. pix_ready stays low until then.
     - bench run enable: ring reset with tiles held, ENABLE set again at once,
       every held tile checked against the programmed table
   * - S2
     - serious
     - A core reset in the middle of a tile restarts the beat count while the
       backend goes on with the rest of the tile, so pix_last arrives early.
       Nothing said what happens to that tile or to the ones after it.
     - A tile with an early or missing pix_last is discarded and its slot
       freed. After a missing pix_last the input drops beats up to the next
       pix_last, and the following beat starts a new tile. The model does the
       same.
     - bench run pixlast: early and missing pix_last, and a core reset after
       30 beats with the driver continuing the tile
   * - G1
     - serious
     - A bare ICGx1 on 25 fF macro clock pins gives about 190 ps and 370 ps of
       slew at SS, and goes over its 46 fF maximum on a shared gate. A gate's
       delay scales about 2.3:1 from SS to FF against 1.5:1 for the tree, so a
       subtree aimed at SS alone moves the lead at FF by tens of ps.
     - Each register file gate is an ICGx4 in SLVT (sized up by the repairs
       where needed) beside its macros' pin edge, driving its pins without a
       buffer, and the clock table is read at SS and FF.
     - sign-off clocks and electrical; the clock table at SS and FF (run 010)
   * - G2
     - serious
     - The tile buffer read is the block's longest path from a macro, and run
       007 passed only because rclk led the coder's sample registers by 18 to
       30 ps. A gated rclk that loses that lead misses the read cycle.
     - The read gates have a branch of their own, fed one trunk buffer ahead
       of the tap, so that rclk keeps at least 20 ps of lead at SS.
     - setup at SS from rclk to u_coder.sample_data on the gated tree, +83.7
       ps with rclk 27.5 to 41.6 ps ahead of the sample registers (run 010,
       runs/010-read-path.txt and the clock table)
   * - G3
     - serious
     - The clock tree stage joined all 68 macro clock pins to one ungated net
       from the tap. After the change that would bypass the gates, clock the
       macros on every edge again, leave the gates unloaded and break
       equivalence.
     - The stage takes the gates' clock inputs off core_clk and hangs them on
       the macro subtree, leaving each macro pin on its gate.
     - the check at the start and end of the clock tree stage (69 faults on
       the run 007 tree), equivalence of the final netlist, sign-off power
   * - G4
     - minor
     - On 0.432 um and 0.54 um core steps with 2.16 um margins, no die lies
       within 0.2% of 1.6:1 inside 25,250 to 25,300 um2.
     - The die is 200.88 x 125.82 um (1.597:1, 25,274.7 um2) around a
       196.56 x 121.5 um core, the closest on the grid.
     - the floorplan stage, the floorplan check and the design figures
   * - G5
     - minor
     - The design figures held the core to 1.6:1 within 1%, which a core
       inside a 1.6:1 die fails.
     - The design figures judge the die's ratio.
     - the design figures, which failed on the old outline (1.07% off)
   * - E1
     - serious
     - The ECO copies the new cones of pix_error_sticky and of the ring node's
       status bits into the database, and the old gates that fed only those
       pins are left dead and removed. The frozen placement check counts a
       removed start cell as a failure, so the ECO's own sign-off fails.
     - The ECO script lists every dead gate that it removes, and the ECO's
       frozen table names exactly those, with their reason.
     - the ECO's frozen check, with the eight removed gates listed in run 014
   * - E2
     - serious
     - Cones can be cut only at registers and ports, so write_commit, the
       address decode and the status encoding come in as second copies beside
       the old ones. About 80 to 100 cells are added, against a target of
       twice a 35-cell synthesized difference.
     - The cells-added target is the union of the copied cones, counted in
       the patched synthesis before the ECO runs, plus the repair buffers.
     - the ECO's goals on cells added, moved and resized, with the counted
       cones (88 gates and 6 registers) in run 014
   * - E3
     - serious
     - With a toggle request, a ring reset returns the toggle to 0 while the
       core still holds the old value, and the toggle's synchronizer can
       resolve a clock before the reset's own. The core then sees a new
       request and clears an error that no write cleared.
     - The request is a level, set at the commit and returned to 0 by the
       synchronized acknowledge, a core reset seen on the ring side or a ring
       reset, and the core clears on its rise. No reset can make a request.
       From releases 1.4 and 2.1 a clear that meets the previous clear's
       handshake still open (held by a stopped core_clk) answers 0x02 and is
       dropped, so a clear that answers 0x01 is never lost.
     - bench run clear: a ring reset in each ring clock of a clear's transfer
       and after it, with an error pending; a core reset of 16 to 80 clocks
       at a clear's commit, and core_clk stopped through its handshake
   * - E4
     - serious
     - Put into the nearest chain, a new ring_clk flop among core_clk flops
       joins a core chain, where the shift-mode hold race between the clocks
       is not seen, and a chain can end on a synchronizer's first stage.
     - Each new flop joins the nearest chain of its own clock (chain 8 for
       ring_clk), ahead of its nearest flop there, so it is never a chain's
       last flop.
     - the scan flush check and the floorplan and scan check on the ECO
       database, with each new flop's chain in run 014
   * - E5
     - minor
     - The margin from the clear to the next snapshot was given as 40 ns. From
       the clear after B6 to the next packet's B2 there are 3 ring clocks,
       15 ns or about 22 core clocks.
     - Figure corrected in the interface. The clear needs 3 core clocks.
     - bench run clear: a STATUS read in the packet right after a clear
   * - E6
     - minor
     - Dropping a STATUS write in core reset was explained by the reset having
       cleared the bit anyway. The ring side learns of a reset's end 10 to
       15 ns late, and an error can be set again by then.
     - Reason corrected in the interface. The outcome (0x02, dropped) stands.
     - bench run clear: a clear in each ring clock around the end of a core
       reset
   * - E7
     - minor
     - Fill covers every free site and no repair step is named, so the new
       cells have no site, and the new chain links and synchronizers get no
       hold repair (release 1.0 holds at +5.8 ps at FF).
     - The ECO removes the fill, repairs setup, hold and slew on the touched
       nets at both corners with the old cells held, and refills with the
       release's filler cells.
     - the ECO's slack, electrical and drc checks
   * - E8
     - minor
     - The root design description names release 1.0's RTL and bench, so the
       ECO's bench, rtl, mutant and gate-level checks would judge the old
       design, and the new crossing's flops match none of the crossing names.
     - The ECO has its own design description for the patched copy, and its
       configuration lists the new crossing.
     - the ECO's bench, rtl, mutants, gatesim and crossings checks
   * - P1
     - serious
     - A bank gate as an ICGx1 with 32 scan flops (about 20 fF with wire)
       gives 118 to 152 ps of delay and over 200 ps of slew at SS, fails the
       clock slew limit at the typical corner, takes 100 to 120 ps from its
       enable path and lands its flops 90 to 125 ps later than aimed, where the
       worst register file pairs already use 49.1 and 45.4 ps of the 60 ps.
     - Bank gates are ICGx4 in SLVT. The enable budget counts the gate's lead,
       every enable comes from registers, and the tree balances each gate's
       flops with the free flops.
     - sign-off's clocks, electrical and slack (gating) checks, and the clock
       tables at SS and FF, which list every bank gate with the arrival spread
       of its flops
   * - P2
     - serious
     - The trial's step table copies (la_entry and ch_entry) matter only under
       a lane's valid, but opened by that valid they would scale the first
       group after a new table with the old entry while the coder uses the
       new one, and a tile counted just under 4,096 bits could overflow.
     - The copies load under the configuration copy, in the four clocks after
       cfg_load, before the input takes a tile. Only banks loaded from the
       stage before them get a valid enable.
     - the gating bench's retable run, which rewrites the step table between
       tiles and sends the next tile in the first clock that pix_ready allows,
       seen failing on an RTL whose copies load under the lanes' valid
   * - P3
     - minor
     - With the tree balanced at SS, a gate's delay shrinks 2.3:1 at FF against
       1.5:1 for the buffers, so gated flops land about a quarter of the gate's
       delay earlier than free ones, and the write clocks' 12.8 ps lead over
       their launching flops at FF shrinks where a gated bank launches.
     - The plan says earlier, not later. The write branches' lead is read at
       FF wherever a gated bank launches into a register file, and hold at FF
       is repaired.
     - sign-off's hold slack at FF and the FF clock table
   * - P4
     - minor
     - A mutant that holds a new gate's enable at 1 only wastes power, shows at
       no port, and survives the design's own bench, as a register file gate's
       did in release 1.0.
     - Each drawn survivor of that kind gets a written reason, and the gating
       bench counts every gate's clock edges against the traffic it sends.
     - sign-off's mutants check, tb/README.rst and the gating bench's gate
       edge run
   * - Q1
     - serious
     - Spares put in after the clock tree make the route stage start afresh
       with about 40 more tie nets and fewer free sites, so its repairs and
       the eco stage's hold cells land elsewhere and the clock nets are routed
       again. The power margin of 0.07 mW and the 58.1 ps pair are then at
       risk.
     - The spare stage works on the eco stage's routed database with every
       cell in place, and routes only the tie nets. Sign-off's frozen table
       keeps netlist, placement and clock tree of that database.
     - sign-off's frozen check, the clock tables at SS and FF against run
       020's (make check-clock-tables, within 0.1 ps), power and pair skew
       (run 022)
   * - Q2
     - serious
     - The scan flush check fails on every spare flop, which is on no chain,
       and the floorplan and scan check reads the placed DEF, where no spare
       exists.
     - The scan flush check sets the spare flops apart and checks their D, SI,
       SE and clock pins on the group's tie net with the output open. An own
       check counts the spares on the final DEF.
     - make check-scan-shift and make check-spares, each seen failing on bad
       copies (run 022)
   * - Q3
     - serious
     - A 20 um grid puts only 4 or 5 groups within 30 um of the register unit
       and the ring node, about 50 gates and 5 flops, without the AO and OA
       kinds or a mux, while release 1.1's change needed 88 gates and 6 flops
       there.
     - The count is derived by mapping release 1.1's cones onto the spare
       kinds. The south control band gets a 10 um grid with two flops a group,
       and the mix holds NAND3, NOR3, AO32, OA211 and AOI22 for the mux.
     - make check-spares and the reach report, per kind within 30 um of each
       unit (run 022)
   * - Q4
     - minor
     - The X check after reset read only the synthesized netlist.
     - It also runs on the final netlist.
     - make check-xprop-stage in the own checks
   * - Q5
     - minor
     - A dont_touch spare can't be rewired by a later change's script.
     - The integration notes say that a change clears dont_touch on a spare
       before it rewires it.
     - the integration notes' section on spare cells
   * - Q6
     - minor
     - At chip level, check_setup reports each spare flop's tied clock pin as
       an unclocked register pin.
     - The integration notes list spare_* for the chip's timing.
     - the integration notes' section on spare cells
   * - Q7
     - minor
     - Grid points on macros would move into the pin channels beside the 42
       register file clock gates that set the 58.1 ps pair.
     - Points on macros are dropped, a channel keeps one group at most, and
       no spare lands within 3 um of a register file gate or its feeding
       buffer.
     - make check-spares (gate clearance) and the clock tables against run
       020's
   * - Q8
     - minor
     - A later change that adds flops adds their clock pins to the power,
       against a goal met by 0.07 mW, and there is no spare clock gate.
     - Every fourth group in the gated units holds a spare clock gate (15 in
       all).
     - make check-spares; the power of the later change
   * - Q9
     - minor
     - The SLVT share does not stay unchanged with RVT spares: it falls.
     - The specification says so. The share fell from 25.45% to 24.88%.
     - the design figures (run 022)
   * - T1
     - serious
     - The saturation runs preload through the register probe bound into
       fbc_regs, which the flat final netlist lacks, so on that netlist they
       can't run.
     - The preload runs go on the patched RTL copy. On the final netlist the
       two saturation runs preload the 64 counter registers by instance name
       (their flops have only QN, so the stored bit is inverted).
     - make bench-gating on the RTL; make check-saturation-netlist on both
       grades' final netlists, seen failing on a copy of release 1.3.1's
       netlist whose detect lacked bit 31 (run 024)
   * - T2
     - serious
     - A detect on the carry into bit 31 alone closes PIX_ERRORS at
       0x7FFFFFFF, and on LOCKED_WRITES, whose enable synthesis may fold into
       the increment, a traced net may hold the enable and close a loop.
     - The detect is a function of the counter's 32 register outputs alone. A
       carry is taken only if its fan-in is bits 0 to 30 of the same counter,
       and it is ANDed with bit 31. Both counters keep a 0x7FFFFFFF round.
     - the change script's cone and function checks; the carry it found
       missed the gate's setup, so both detects are trees on the QN pins; the
       0x7FFFFFFF rounds of counter_wrap and locked_saturate; sign-off's
       structure and equivalence checks on fbc_saturate (run 024)
   * - T3
     - minor
     - The spare check fails every taken spare, the reach counts taken spares,
       and two trees could take every NOR3 near the register unit.
     - The check takes the change's list of taken spares, the reach counts
       untaken spares only, a kind that falls short of release 1.1's mapping
       is listed as a weakness, and the trees mix kinds.
     - make check-spares with the taken list, seen failing on a taken spare
       missing from the list; the reach report (run 024)
   * - T4
     - minor
     - With the enable ((event or reset) and not full), a saturated
       PIX_ERRORS keeps 0xFFFFFFFF across a core reset, and no planned run
       would see it.
     - The enable is (event and not full) or reset. counter_wrap applies a
       core reset of 16 clocks to the saturated counter and checks 0.
     - counter_wrap on the RTL copy, seen failing on that enable, and its
       netlist preload run
   * - T5
     - minor
     - "The other nine core counters" are ten with six steps.
     - Count corrected to ten.
     - counter_wrap checks that all ten still wrap
   * - U1
     - serious
     - The plan let the 625 ps grade add one clock of latency (25 to 26). The
       bench's latency run fails any count but the specified 25, so the
       bench, gate simulation and every mutant run would fail on fbc_1600.
     - The latency stays at 25 clocks on both grades. A register added on the
       path from the last input beat to the first output beat is paid back by
       one removed on it, and none goes into a loop that runs once a group.
       No RTL was changed for the grade.
     - the latency and workload runs on fbc_1600 in sign-off's bench check,
       bench_latency_cycles 25 and bench_cycles_per_tile 80 (run 027)
   * - U2
     - serious
     - A power limit of 72.9 mW scaled all of 67.0 mW by 680/625, although
       35.2 mW of sign-off's figure are the fixed register file estimates.
       The logic could then spend 9% more energy a tile and still pass.
     - The limit is 35.2 + 31.8 x 680/625 = 69.8 mW, derived in the
       specification's section on the 625 ps grade and held by the limits.
     - sign-off's power goal on fbc_1600 from the workload run at 625 ps
       (run 027)
   * - U3
     - serious
     - Laying out the 680 ps grade again from folded sources risks its 67.0 mW
       goal, which it meets by 0.07 mW.
     - Releases 1.3 and 1.3.1 stay as they are, and release 2.0 took rtl/
       with eco/patches. Releases 1.4 and 2.1, which carry the clear
       handshake of the interface specification, lay both grades out again
       from rtl/ with the saturation folded in, and sign-off's power goal
       holds the 680 ps grade's new layout.
     - the checksums in release 2.0's record (run 028); the power goal on fbc
       in the record and release runs of releases 1.4 and 2.1 (run 029)
   * - U4
     - serious
     - Folding release 1.3.1 and removing eco/ would drop locked_saturate and
       the netlist preload runs, which sign-off's bench can't reach.
     - The saturation runs stay, and run on both grades. eco/patches'
       bench patch stays in use.
     - make bench-gating (counter_wrap and locked_saturate, at 680 ps and
       625 ps) and make check-saturation-netlist on both final netlists, in
       make signoff and in CI
   * - U5
     - minor
     - A fallback that let CI route only the 625 ps grade could let a landing
       break the 680 ps grade's routed slack or proof unseen.
     - No fallback. CI builds both flows side by side and runs every layout's
       checks, with the routing checks one at a time.
     - CI's steps and time in the release record (run 028)
