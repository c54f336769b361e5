--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -298,6 +298,7 @@
   bit first_start_after_drain = 1'b0;
   int tiles_in_seen = 0;
   int pix_errors_seen = 0;
+  int error_cycle = 0;
   int tiles_out_seen = 0;
   int in_stalls_seen = 0;
   int out_stalls_seen = 0;
@@ -360,10 +361,12 @@
         exp_q.push_back('{tile: job.tile, in_cycle: core_cycle});
       end else begin
         pix_errors_seen++;
+        error_cycle = core_cycle;
       end
       in_count = 0;
     end else if (in_count == 63) begin
       pix_errors_seen++;
+      error_cycle = core_cycle;
       in_dropping = 1'b1;
       in_count = 0;
     end else begin
@@ -704,6 +707,7 @@
   packet_t rx_cur;
   bit rx_open = 1'b0;
   int unsigned ring_cycle = 0;
+  int unsigned core_at_ring = 0;
   int ring_up = 0;
   int tx_sample = 0;
   bit tx_busy = 1'b0;
@@ -713,6 +717,7 @@
     logic [7:0] data;
     @(posedge ring_clk);
     ring_cycle++;
+    core_at_ring = core_cycle;
     frame = ring_out_frame;
     data = ring_out_data;
     if (ring_rst_n !== 1'b1) begin
@@ -1206,7 +1211,8 @@
     reg_write(REG_STEP_LAST, 32'h0000_00ff, ST_READ_ONLY);
     reg_check(REG_STEP_LAST, 32'h1, "STEP[last]");
     reg_write(REG_LOCKED, 32'h5, ST_READ_ONLY);
-    for (int a = REG_STATUS; a <= REG_PIX_ERRORS; a++) reg_write(7'(a), 32'hffff_ffff, ST_READ_ONLY);
+    reg_write(REG_STATUS, 32'hffff_ffff, ST_OK);
+    for (int a = REG_TILES_IN; a <= REG_PIX_ERRORS; a++) reg_write(7'(a), 32'hffff_ffff, ST_READ_ONLY);
     for (int i = 0; i < NUM_STEPS; i++) reg_write(7'(REG_STEP_COUNT + i), 32'h3, ST_READ_ONLY);
     check_counters(STATUS_IDLE);
     reg_check(REG_LOCKED, 32'h0, "LOCKED");
@@ -1742,6 +1748,379 @@
     check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR * (pix_errors_seen != 0));
   endtask
 
+  // --- clear -------------------------------------------------------------------
+
+  // The interface gives no time for a discarded tile to reach STATUS. The bench allows it ERROR_CLOCKS core
+  // clocks from the tile's last beat, and judges the order of an error and a clear only when they lie
+  // further apart than that and the clear's own four clocks.
+  localparam int ERROR_CLOCKS = 8;
+  localparam int CLEAR_CLOCKS = 4;
+
+  // The node samples B6 at edge 6 of a packet and commits the write at edge 7, as it samples the byte after
+  // it. The three ring clocks from a commit to the next packet's snapshot hold from there.
+  localparam int COMMIT_EDGE = 7;
+  localparam logic [31:0] CLEAR = STATUS_PIX_LAST_ERROR;
+
+  int commit_core = 0;
+
+  // a one-beat tile with pix_last, discarded at the next tile start
+  task automatic queue_error();
+    queue_job(SET_MIXED, 0, 0, 1, 0, 0, 1'b0);
+  endtask
+
+  task automatic wait_errors(input int count, input int max_cycles);
+    int n;
+    n = 0;
+    while (pix_errors_seen < count && n < max_cycles) begin
+      @(posedge core_clk);
+      n++;
+    end
+    #(period_ns / 2.0);
+    if (pix_errors_seen < count) fail($sformatf("only %0d of %0d discarded tiles taken", pix_errors_seen, count));
+  endtask
+
+  task automatic make_error();
+    int count;
+    count = pix_errors_seen + 1;
+    queue_error();
+    wait_errors(count, 200);
+    core_edges(ERROR_CLOCKS);
+  endtask
+
+  // core clocks counted up to the commit edge of the packet being sent
+  task automatic watch_commit();
+    wait (tx_busy);
+    wait_ring_cycle(tx_sample + COMMIT_EDGE);
+    commit_core = core_at_ring;
+  endtask
+
+  // waits from the start of a packet until about the given core clock from its commit
+  task automatic wait_near_commit(input int offset);
+    int target;
+    wait (tx_busy);
+    wait_ring_cycle(tx_sample + COMMIT_EDGE - 3);
+    target = int'(core_at_ring) + int'(6.0 * RING_HALF_NS / period_ns) + offset;
+    while (int'(core_cycle) < target) begin
+      @(posedge core_clk);
+      #0.01;
+    end
+    #(drive_ns / 2.0);
+  endtask
+
+  task automatic read_error_bit(input logic [31:0] mask, input logic [31:0] others, output bit error,
+                                input string where);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data, ST_OK);
+    error = data[2];
+    if ((data & mask & ~CLEAR) !== (others & mask))
+      fail($sformatf("%s: STATUS %h, expected %h in the bits other than PIX_LAST_ERROR", where, data, others));
+    reg_check(REG_PIX_ERRORS, pix_errors_seen, "PIX_ERRORS");
+  endtask
+
+  // A clear and a one-beat tile with pix_last, offered for about a given core clock from the commit. Returns
+  // the core clock of the tile's beat counted from the commit, and the bit.
+  task automatic clear_against_error(input int target, output int offset, output bit error);
+    int count;
+    count = pix_errors_seen + 1;
+    fork
+      reg_write(REG_STATUS, CLEAR, ST_OK);
+      watch_commit();
+      begin
+        wait_near_commit(target - 1);
+        queue_error();
+      end
+    join
+    wait_errors(count, 200);
+    core_edges(ERROR_CLOCKS);
+    offset = int'(error_cycle) - int'(commit_core);
+    read_error_bit(32'h3, STATUS_ACTIVE, error, $sformatf("error %0d core clocks after a clear", offset));
+  endtask
+
+  // The error must win from the clear's last clock on, and the outcome may change only once over the sweep.
+  task automatic check_clear_sweep();
+    int offset;
+    bit error;
+    int last_cleared;
+    int first_set;
+    bit seen[int];
+    last_cleared = -1000;
+    first_set = 1000;
+    for (int n = 0; n < 60; n++) begin
+      clear_against_error(n % 30 - 18, offset, error);
+      seen[offset] = 1'b1;
+      if (error && offset < first_set) first_set = offset;
+      if (!error && offset > last_cleared) last_cleared = offset;
+      if (!error && offset >= CLEAR_CLOCKS)
+        fail($sformatf("an error %0d core clocks after the commit of a clear was lost", offset));
+      if (error && offset <= -ERROR_CLOCKS)
+        fail($sformatf("an error %0d core clocks before the commit of a clear was not cleared", -offset));
+    end
+    for (int n = -ERROR_CLOCKS - 4; n <= CLEAR_CLOCKS + 2; n++)
+      if (!seen.exists(n)) fail($sformatf("bench: no error placed %0d core clocks after a commit", n));
+    if (last_cleared >= first_set)
+      fail($sformatf("clear against an error: cleared at %0d but set at %0d core clocks", last_cleared, first_set));
+    $display("clear against an error: cleared up to %0d, set from %0d core clocks after the commit", last_cleared,
+             first_set);
+  endtask
+
+  // Six packets back to back: clear, read, clear, clear, read, read of PIX_ERRORS, with an error pending and
+  // a new one between the first read's snapshot and the second clear.
+  task automatic check_back_to_back();
+    logic [127:0] sent[6];
+    logic [127:0] expected;
+    packet_t packet;
+    int sample[6];
+    int count;
+
+    make_error();
+    count = pix_errors_seen + 1;
+    sent[0] = make_packet(8'h00, 1'b1, REG_STATUS, CLEAR);
+    sent[1] = make_packet(8'h00, 1'b0, REG_STATUS, 32'h0);
+    sent[2] = sent[0];
+    sent[3] = make_packet(8'h00, 1'b1, REG_STATUS, 32'hffff_ffff);
+    sent[4] = sent[1];
+    sent[5] = make_packet(8'h00, 1'b0, REG_PIX_ERRORS, 32'h0);
+    rx_q.delete();
+    fork
+      for (int n = 0; n < 6; n++) ring_send(sent[n], 7, sample[n]);
+      begin
+        wait (tx_busy);
+        wait_ring_cycle(tx_sample + 12);
+        #(drive_ns);
+        queue_error();
+      end
+    join
+    ring_edges(NODE_DELAY + 4);
+    if (pix_errors_seen != count) fail("bench: the error between the clears was not taken");
+
+    if (rx_q.size() != 6) fail($sformatf("%0d answers to six packets back to back", rx_q.size()));
+    for (int n = 0; n < 6 && rx_q.size() != 0; n++) begin
+      packet = rx_q.pop_front();
+      expected = sent[n];
+      expected[7:0] = 8'hff;
+      expected[55:48] = ST_OK;
+      if (n == 1 || n == 4) expected[47:16] = STATUS_ACTIVE;
+      if (n == 5) expected[47:16] = pix_errors_seen;
+      if (packet.len != 7 || packet.start != sample[n] + NODE_DELAY || packet.bytes[55:0] !== expected[55:0])
+        fail($sformatf("packet %0d back to back answered as %h, expected %h", n, packet.bytes[55:0],
+                       expected[55:0]));
+    end
+
+    make_error();
+    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR);
+  endtask
+
+  // A clear committed p ring edges after a core reset ends, with a one-beat tile with pix_last offered from
+  // the release. The release lies 1 ns after a ring edge, so the commit is 5p - 1 ns after it.
+  task automatic check_clear_at_reset_end();
+    logic [31:0] answer;
+    logic [7:0] status;
+    int offset;
+    bit error;
+    bit answered;
+    string where;
+    answered = 1'b0;
+    for (int p = -3; p <= 6; p++) begin
+      core_reset_assert();
+      queue_error();
+      core_edges(CORE_RESET_MIN);
+      fork
+        ring_access(8'h00, 1'b1, REG_STATUS, CLEAR, answer, status);
+        watch_commit();
+        begin
+          wait (tx_busy);
+          wait_ring_cycle(tx_sample + COMMIT_EDGE - p);
+          #(RING_DRIVE_NS);
+          core_rst_n = 1'b1;
+        end
+      join
+      wait_errors(1, 100);
+      core_edges(40);
+      offset = int'(error_cycle) - int'(commit_core);
+      where = $sformatf("clear %0d ring edges after the end of a core reset", p);
+      read_error_bit(32'h3, STATUS_ACTIVE, error, where);
+
+      if (status === ST_CORE_RESET) begin
+        if (p >= 4 || answered) fail($sformatf("%s: status 02", where));
+        if (!error) fail($sformatf("%s: status 02, but the clear removed an error after the reset", where));
+      end else if (status === ST_OK) begin
+        if (p <= 2) fail($sformatf("%s: status 01", where));
+        answered = 1'b1;
+        if (offset <= -ERROR_CLOCKS && error)
+          fail($sformatf("%s: status 01, but the error %0d core clocks before the commit stayed", where, -offset));
+        if (offset >= CLEAR_CLOCKS && !error)
+          fail($sformatf("%s: the error %0d core clocks after the commit was lost", where, offset));
+      end else begin
+        fail($sformatf("%s: status %02h", where, status));
+      end
+      $display("%s: status %02h, error %0d core clocks after the commit, bit %0d", where, status, offset, error);
+    end
+  endtask
+
+  // A clear with an error pending and a core reset of the minimum length asserted k core clocks from the
+  // commit. The ring side may answer 0x02 only when the reset began at least 10 ns before the commit. The bit
+  // must be 0 after the reset, and set again by a tile with pix_last offered from the release, since a clear
+  // still pending lands before the earliest new error.
+  task automatic check_core_reset_against_clear();
+    logic [31:0] answer;
+    logic [7:0] status;
+    bit error;
+    int reset_core;
+    int offset;
+    int refused;
+    string where;
+    refused = 0;
+    for (int k = -20; k <= 6; k++) begin
+      for (int with_error = 0; with_error < 2; with_error++) begin
+        make_error();
+        fork
+          ring_access(8'h00, 1'b1, REG_STATUS, CLEAR, answer, status);
+          watch_commit();
+          begin
+            wait_near_commit(k);
+            reset_core = core_cycle;
+            core_reset_assert();
+            if (with_error) queue_error();
+            core_edges(CORE_RESET_MIN);
+            core_release();
+          end
+        join
+        offset = reset_core - int'(commit_core);
+        where = $sformatf("core reset %0d core clocks after the commit of a clear, %s", offset,
+                          with_error ? "an error after it" : "no error after it");
+        if (status === ST_CORE_RESET) refused++;
+        if (status !== ST_OK && (status !== ST_CORE_RESET || offset > -14))
+          fail($sformatf("%s: status %02h", where, status));
+        if (with_error) wait_errors(1, 100);
+        core_edges(40);
+        read_error_bit(32'h3, STATUS_ACTIVE, error, where);
+        if (error != with_error) fail($sformatf("%s: PIX_LAST_ERROR %0d", where, error));
+      end
+    end
+    $display("core reset against a clear: %0d of 54 writes answered 02", refused);
+  endtask
+
+  // A ring reset asserted after ring edge q of a clear, with an error pending. Only a clear committed before
+  // the first edge in reset may take effect.
+  task automatic check_ring_reset_against_clear();
+    logic [127:0] sent;
+    int sample;
+    bit error;
+    bit pending;
+    string where;
+    sent = make_packet(8'h00, 1'b1, REG_STATUS, CLEAR);
+    pending = 1'b0;
+    for (int q = 0; q <= 12; q++) begin
+      where = $sformatf("ring reset after ring edge %0d of a clear", q);
+      if (!pending) begin
+        set_enable(1'b1);
+        wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE, 4);
+        make_error();
+      end
+      rx_q.delete();
+      fork
+        ring_send(sent, 7, sample);
+        begin
+          wait (tx_busy);
+          wait_ring_cycle(tx_sample + q);
+          #(RING_DRIVE_NS);
+          ring_reset_assert();
+        end
+      join
+      ring_edges(RING_RESET_MIN);
+      #(RING_DRIVE_NS);
+      ring_rst_n = 1'b1;
+      ring_edges(3);
+      read_error_bit(32'h0, 32'h0, error, where);
+      if (error != (q < COMMIT_EDGE)) fail($sformatf("%s: PIX_LAST_ERROR %0d", where, error));
+      pending = error;
+    end
+  endtask
+
+  task automatic test_clear();
+    logic [31:0] data;
+    logic [127:0] sent;
+    int sample;
+    bit error;
+
+    // both resets at their minimum lengths, then a clear as the first access, with no error pending
+    power_on(CORE_RESET_MIN, RING_RESET_MIN);
+    reg_write(REG_STATUS, CLEAR, ST_OK);
+    check_counters(STATUS_IDLE);
+
+    // the other core registers stay read only
+    for (int a = REG_TILES_IN; a <= REG_PIX_ERRORS; a++) reg_write(7'(a), 32'hffff_ffff, ST_READ_ONLY);
+    for (int i = 0; i < NUM_STEPS; i++) reg_write(7'(REG_STEP_COUNT + i), 32'hffff_ffff, ST_READ_ONLY);
+    check_counters(STATUS_IDLE);
+
+    // writes without bit 2, then a clear, with an error pending
+    start(SET_MIXED);
+    make_error();
+    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR);
+    reg_write(REG_STATUS, 32'h0000_0000, ST_OK);
+    reg_write(REG_STATUS, 32'hffff_fffb, ST_OK);
+    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR);
+    reg_write(REG_STATUS, CLEAR, ST_OK);
+    check_counters(STATUS_ACTIVE);
+
+    check_back_to_back();
+    check_clear_sweep();
+
+    // kept tiles and discarded ones in one stream, then a clear
+    queue_tiles(SET_MIXED, 0, 2);
+    queue_job(SET_MIXED, 2, 0, 20, 19, 0, 1'b0);
+    queue_tiles(SET_MIXED, 3, 1);
+    queue_job(SET_MIXED, 4, 0, 64, -1, 3, 1'b0);
+    queue_tiles(SET_MIXED, 5, 1);
+    wait_drained(6 * 200 + 400);
+    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR);
+    reg_write(REG_STATUS, CLEAR, ST_OK);
+    check_counters(STATUS_ACTIVE);
+
+    // core registers in core reset
+    make_error();
+    core_reset_assert();
+    core_edges(CORE_RESET_MIN + 8);
+    reg_write(REG_STATUS, CLEAR, ST_CORE_RESET);
+    for (int a = REG_TILES_IN; a <= REG_PIX_ERRORS; a++) reg_write(7'(a), 32'hffff_ffff, ST_CORE_RESET);
+    reg_write(REG_STEP_COUNT, 32'hffff_ffff, ST_CORE_RESET);
+    reg_read(REG_STATUS, data, ST_CORE_RESET);
+    core_release();
+    core_edges(40);
+    check_counters(STATUS_ACTIVE);
+
+    check_clear_at_reset_end();
+    check_core_reset_against_clear();
+    check_ring_reset_against_clear();
+
+    // A clear in the first ring clock after a ring reset is passed on with the frame low and ignored. After
+    // another ring reset a clear is the first access, and clears the bit.
+    set_enable(1'b1);
+    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE, 4);
+    make_error();
+    ring_reset_assert();
+    ring_edges(RING_RESET_MIN);
+    sent = make_packet(8'h00, 1'b1, REG_STATUS, CLEAR);
+    rx_q.delete();
+    fork
+      ring_send(sent, 7, sample);
+      begin
+        #(RING_DRIVE_NS + 1.0);
+        ring_rst_n = 1'b1;
+      end
+    join
+    ring_edges(NODE_DELAY + 4);
+    if (rx_q.size() != 0 || rx_open) fail("a clear in the first clock after ring reset was passed on");
+    read_error_bit(32'h0, 32'h0, error, "clear in the first clock after a ring reset");
+    if (!error) fail("a clear in the first clock after a ring reset cleared PIX_LAST_ERROR");
+    ring_reset_pulse(RING_RESET_MIN);
+    reg_write(REG_STATUS, CLEAR, ST_OK);
+    read_error_bit(32'h0, 32'h0, error, "clear as the first access after a ring reset");
+    if (error) fail("a clear as the first access after a ring reset left PIX_LAST_ERROR set");
+    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 4);
+    check_counters(STATUS_IDLE);
+  endtask
+
   // ---------------------------------------------------------------------------
 
   initial begin
@@ -1772,6 +2151,7 @@
       "boundary": test_boundary();
       "locked": test_locked();
       "gates": test_gates();
+      "clear": test_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -113,6 +113,7 @@
                              and after both resets, each cut into clocks
                              where both ports transfer. Every port cover bin
                              (below) must be hit.
++test=clear                  (release 1.1) the PIX_LAST_ERROR clear, below.
 ===========================  ===============================================
 
 The boundary set tests the step decision where a few bits decide it. In the
@@ -142,6 +143,166 @@
 faults that can change no length, such as bit 0 of the largest-error code
 stuck at 1, which only matters when every error is zero.
 
+Clearing PIX_LAST_ERROR (release 1.1)
+-------------------------------------
+
+In release 1.1 a write to STATUS answers 0x01, and with data bit 2 set it
+clears PIX_LAST_ERROR. The ring run therefore expects 0x01 for its write of
+all ones to STATUS and still 0x04 for the other core registers. The clear run
+judges the clear at the ports and through ring accesses alone. Its errors are
+one-beat tiles with pix_last high, which the block discards at once, so the
+bench knows the core clock of every error from the input port.
+
+Time is counted from the commit, which we take as the ring edge after the one
+at which the node samples B6, where it samples the byte after B6. The
+interface's three ring clocks from a commit to the snapshot of a read in the
+next packet hold from this edge and not from the one before. The interface
+gives no time for a discarded tile to reach STATUS, so the bench allows eight
+core clocks from its beat. It judges the order of an error and a clear only
+when the error's beat lies at least eight core clocks before the commit (the
+bit must end clear) or at least four after it (set, since the clear has
+landed by then).
+
+=========================  ==================================================
+case                       check
+=========================  ==================================================
+first access               both resets at their minimum lengths (16 core and
+                           8 ring clocks), then a clear with no error pending:
+                           0x01, and STATUS reads IDLE with every counter zero
+other core registers       writes of all ones to TILES_IN to PIX_ERRORS and to
+                           every STEP_COUNT answer 0x04 and change nothing
+bit 2 clear                with an error pending, writes of 0 and 0xfffffffb
+                           answer 0x01 and change nothing
+a clear                    0x01, then STATUS reads ACTIVE alone and
+                           PIX_ERRORS keeps its count
+back to back               six packets eight ring clocks apart: clear, read
+                           of STATUS, clear, write of all ones, read of
+                           STATUS, read of PIX_ERRORS, with a new error
+                           between the first read and the second clear. Every
+                           answer is 0x01, both reads see the bit clear and
+                           PIX_ERRORS counts both errors.
+against a new error        60 clears, each with an error placed from about 19
+                           core clocks before the commit to 10 after. The
+                           outcome may change only once over the offsets, and
+                           every offset from -12 to 6 must occur.
+mixed stream               kept tiles, a tile ended early and one missing its
+                           pix_last, then a clear, with every counter read
+core reset                 during a core reset, writes to STATUS and the other
+                           core registers and a read of STATUS answer 0x02
+end of a core reset        a clear committed at each ring edge from 3 before
+                           to 6 after the release of a core reset, the
+                           release 1 ns after an edge, with an error offered
+                           from the release. 0x02 up to 9 ns after the
+                           release and the bit left set, 0x01 from 19 ns
+                           (the ring side learns of the end within 15 ns),
+                           and never 0x02 after 0x01.
+core reset on a clear      with an error pending, a core reset of 16 clocks
+                           asserted from 20 core clocks before the commit to
+                           6 after, each once with an error offered from the
+                           release and once without. 0x02 is allowed only for
+                           a reset that began at least 14 core clocks (about
+                           10 ns) before the commit. The bit must read 0
+                           without the error and 1 with it, so that a clear
+                           still pending never removes it.
+ring reset on a clear      with an error pending, a ring reset of 8 clocks
+                           asserted after each ring edge 0 to 12 of a clear.
+                           The bit must stay set when the first edge in reset
+                           is at or before the commit (edges 0 to 6) and be
+                           clear from edge 7 on.
+after a ring reset         a clear in the first ring clock after a ring reset
+                           is passed on with the frame low and leaves the bit
+                           set. After another ring reset a clear as the first
+                           access answers 0x01 and clears it.
+=========================  ==================================================
+
+Every case reads PIX_ERRORS back against the bench's count of discarded
+tiles. A clear and an error in the same core clock cannot be told at the
+ports from an error one clock after the clear, because the bench does not
+know the clock in which either reaches the register. The sweep therefore
+shows that the error wins from the fourth core clock after the commit on,
+and not which of two adjacent clocks the design takes as the same one.
+
+Sign-off of the clear run
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+These runs were made on commit 5bda75e, with rtl.patch and tb.patch applied
+by ``make eco-source`` and ``signoff run signoff/fbc_status_clear.toml -j 6``:
+
+=================================  ============================================
+run                                result
+=================================  ============================================
+``--only lock,design,bench``       All twelve runs pass, in 6.9 s of
+(build/signoff/eco-bench)          simulation, 0.69 s of it in the clear run.
+                                   The design check fails because the flow
+                                   configuration that eco/design.json names,
+                                   eco/status_clear.tcl, does not exist yet.
+``--only coverage,mutants``        Lines 99.7% (1,076 of 1,079) and branches
+(build/signoff/eco-mut)            99.8% (400 of 401), with fbc_coder.sv:165 to
+                                   167 unreached as in release 1.0. Mutants 29
+                                   of 30 and 18 of 20 with both benches, 28 of
+                                   30 (93.3%) and 18 of 20 (90.0%) with the
+                                   plain bench alone.
+=================================  ============================================
+
+In the clear run on the patched RTL, an error whose beat comes in the core
+clock after the commit or later leaves the bit set, and one in the commit's
+own clock or earlier is cleared. At the end of a core reset the clear answers
+0x02 up to ring edge 2 (9 ns) and 0x01 from edge 3 (14 ns). Against a core
+reset, 12 of the 54 clears answer 0x02.
+
+The default draw holds one mutant of the clear logic, 1 (clear_seen
+inverted), and the clear run catches it. The survivors of both benches are
+14, 105 and 106, the three of release 1.0's default draw, which are
+equivalent for the reasons given under `Default draw`_. Mutant 12 is again
+caught only by the white-box bench.
+
+Since the draw barely reaches the clear logic, ten changes of it were built
+by hand into copies of the patched RTL in the build folder, and the clear and
+ring runs were run on each:
+
+==================================================  ==========================
+change in fbc_regs                                  clear run
+==================================================  ==========================
+ring reset lost from clear_request                  fails (ring reset after
+                                                    edge 6 clears the bit)
+request raised while the ring side sees a core      fails (0x02 9 ns after the
+reset                                               end of a core reset, and
+                                                    the bit cleared)
+data bit 2 ignored                                  fails (a write of 0 clears)
+request kept high after the acknowledge             fails (a second clear has
+                                                    no effect)
+clear on the level of the synchronized request      fails (errors after the
+                                                    commit are lost)
+0x01 answered while the ring side sees a core       fails
+reset
+clear wins over an error in the same clock          passes
+acknowledge taken from the synchronizer output,     passes, equivalent
+one core clock early
+core reset lost from clear_seen                     passes, equivalent
+core reset lost from the request's synchronizer     passes, equivalent
+==================================================  ==========================
+
+The clear that wins a tie moves the turn of the sweep by one clock (cleared
+up to 1, set from 2), which the bench cannot tell from a later clear, as said
+above. It stays a weakness of a bench that sees only the ports. The three
+equivalent changes show at no port:
+
+- The acknowledge from the synchronizer output rises one core clock before
+  clear_seen, in the clock in which the clear takes effect. It still needs
+  two ring edges to reach the ring side, so the request never falls before
+  the core has taken it.
+- clear_seen without its reset follows the synchronizer's output, which the
+  reset holds at 0, so it is 0 from the second clock of any reset of the
+  specified length.
+- A synchronizer that a core reset does not clear passes a pending request
+  through during the reset, while clear_seen is held at 0. The clear then
+  takes effect in the first clock after the reset instead of the third, and
+  the reset has cleared the bit anyway.
+
+On release 1.0's RTL, the bench of 5bda75e, built with rtl/ in place of the
+patched copy, fails the clear run at its first access (a write to STATUS
+answered 0x04), and the ring run at its write to STATUS.
+
 Register file ports
 -------------------
 
