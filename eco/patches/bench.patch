--- a/tb/fbc_gating_tb.sv
+++ b/tb/fbc_gating_tb.sv
@@ -18,6 +18,7 @@
   // registers
   localparam logic [6:0] REG_CONTROL = 7'h00;
   localparam logic [6:0] REG_STEP = 7'h01;
+  localparam logic [6:0] REG_LOCKED = 7'h08;
   localparam logic [6:0] REG_STATUS = 7'h10;
   localparam logic [6:0] REG_TILES_IN = 7'h11;
   localparam logic [6:0] REG_TILES_OUT = 7'h12;
@@ -30,6 +31,7 @@
   localparam logic [31:0] STATUS_ACTIVE = 32'h2;
   localparam logic [31:0] STATUS_PIX_LAST_ERROR = 32'h4;
   localparam logic [7:0] ST_OK = 8'h01;
+  localparam logic [7:0] ST_LOCKED = 8'h03;
 
   localparam int SLOTS = 16;
   localparam int BANKS = 8;
@@ -94,6 +96,14 @@
     .scan_out(scan_out)
   );
 
+  // counter preloads by instance name, written by the netlist runs
+`ifdef FBC_NAMED_PRELOAD
+  localparam bit NAMED_PRELOAD = 1'b1;
+  fbc_named_preload u_named_preload (.core_clk(core_clk), .ring_clk(ring_clk));
+`else
+  localparam bit NAMED_PRELOAD = 1'b0;
+`endif
+
   // failures
   int errors = 0;
   string test_name = "retable";
@@ -252,6 +262,7 @@
   int pix_errors_seen = 0;
   bit error_pending = 1'b0;
   int step_count_seen[NUM_STEPS];
+  logic [31:0] counter_base[fbc_regs_watch::COUNTERS];
 
   // traffic since power-on, for the gate counts
   int kept_since_reset = 0;
@@ -286,6 +297,7 @@
     error_pending = 1'b0;
     kept_since_reset = 0;
     for (int i = 0; i < NUM_STEPS; i++) step_count_seen[i] = 0;
+    for (int i = 0; i < fbc_regs_watch::COUNTERS; i++) counter_base[i] = '0;
   endtask
 
   initial begin
@@ -631,15 +643,19 @@
     repeat (3) @(posedge ring_clk);
   endtask
 
-  task automatic core_reset_pulse();
+  task automatic core_reset_for(input int edges);
     @(posedge core_clk);
     #(period_ns / 8.0);
     core_rst_n = 1'b0;
-    core_edges(CORE_RESET_MIN + 4);
+    core_edges(edges);
     #(period_ns / 3.0);
     core_rst_n = 1'b1;
   endtask
 
+  task automatic core_reset_pulse();
+    core_reset_for(CORE_RESET_MIN + 4);
+  endtask
+
   task automatic ring_reset_pulse();
     @(posedge ring_clk);
     #(RING_DRIVE_NS);
@@ -1092,6 +1108,17 @@
                      fbc_regs_watch::probes));
   endtask
 
+  // The netlist runs take their preloads from a module that sets the flops by instance name.
+  task automatic need_preload(output bit present);
+    if (!NAMED_PRELOAD) begin
+      need_regs_probe(present);
+      return;
+    end
+    present = fbc_regs_watch::named_preloads == 1;
+    if (!present)
+      fail($sformatf("%0d preload modules by instance name, expected 1", fbc_regs_watch::named_preloads));
+  endtask
+
   task automatic wait_errors(input int count, input int max_cycles);
     int n;
     n = 0;
@@ -1173,7 +1200,12 @@
   // Every core counter is preloaded through the probe, read back, and then counts the traffic of one kept and
   // one discarded tile offered while the block is disabled and sent with the output held for a while. Preloads
   // of 0x7fffffff and 0xffffffff take each counter that counts across bit 31 and then across the wrap to zero.
+  // PIX_ERRORS and LOCKED_WRITES stop at 0xffffffff instead (release 1.3.1), so PIX_ERRORS takes 0xfffffffe in
+  // the second round. At gate level only PIX_ERRORS and LOCKED_WRITES are preloaded, and the other counters
+  // count from zero.
   localparam int COUNTERS = fbc_regs_watch::COUNTERS;
+  localparam int PIX_ERRORS_INDEX = fbc_regs_watch::PIX_ERRORS_INDEX;
+  localparam logic [31:0] COUNT_MAX = 32'hffff_ffff;
 
   function automatic string counter_name(input int index);
     string names[5] = '{"TILES_IN", "TILES_OUT", "IN_STALLS", "OUT_STALLS", "PIX_ERRORS"};
@@ -1197,34 +1229,59 @@
     endcase
   endfunction
 
-  task automatic preload_counters(input logic [31:0] value);
+  function automatic logic [31:0] counter_expected(input int index);
+    logic [32:0] sum;
+    sum = {1'b0, counter_base[index]} + 33'(counter_seen(index));
+    if (index == PIX_ERRORS_INDEX && sum[32]) return COUNT_MAX;
+    return sum[31:0];
+  endfunction
+
+  // Only after a core reset, before any traffic, so that the bench's counts start at the preload.
+  task automatic preload_counters(input logic [31:0] values[COUNTERS]);
     int done;
-    for (int i = 0; i < COUNTERS; i++) fbc_regs_watch::preload_value[i] = value;
+    for (int i = 0; i < COUNTERS; i++) begin
+      fbc_regs_watch::preload_value[i] = values[i];
+      if (!NAMED_PRELOAD || i == PIX_ERRORS_INDEX) counter_base[i] = values[i];
+    end
     done = fbc_regs_watch::preloads_done;
     fbc_regs_watch::preload_requests++;
     core_edges(3);
     if (fbc_regs_watch::preloads_done != done + 1) fail("the register probe took no preload");
   endtask
 
-  task automatic check_counts_from(input logic [31:0] base, input string phase);
-    for (int i = 0; i < COUNTERS; i++)
-      reg_check(counter_address(i), base + 32'(counter_seen(i)), $sformatf("%s %s", counter_name(i), phase));
+  task automatic preload_locked_writes(input logic [31:0] value);
+    int done;
+    fbc_regs_watch::locked_preload_value = value;
+    done = fbc_regs_watch::locked_preloads_done;
+    fbc_regs_watch::locked_preload_requests++;
+    repeat (2) @(posedge ring_clk);
+    #(RING_DRIVE_NS);
+    if (fbc_regs_watch::locked_preloads_done != done + 1) fail("the register probe took no LOCKED_WRITES preload");
+  endtask
+
+  task automatic check_counts(input string phase);
+    string name;
+    for (int i = 0; i < COUNTERS; i++) begin
+      name = counter_base[i] != 0 ? $sformatf("%s from %h", counter_name(i), counter_base[i]) : counter_name(i);
+      reg_check(counter_address(i), counter_expected(i), $sformatf("%s %s", name, phase));
+    end
   endtask
 
   task automatic test_counter_wrap();
-    logic [31:0] base;
+    logic [31:0] values[COUNTERS];
     bit present;
     power_on();
-    need_regs_probe(present);
+    need_preload(present);
     if (!present) return;
     program_table(default_cfg);
 
     for (int round = 0; round < 2; round++) begin
-      base = round == 0 ? 32'h7fff_ffff : 32'hffff_ffff;
+      for (int i = 0; i < COUNTERS; i++) values[i] = round == 0 ? 32'h7fff_ffff : COUNT_MAX;
+      if (round == 1) values[PIX_ERRORS_INDEX] = 32'hffff_fffe;
       core_reset_pulse();
       core_edges(4);
-      preload_counters(base);
-      check_counts_from(base, "after the preload");
+      preload_counters(values);
+      check_counts("after the preload");
 
       queue_discard(WORKLOAD_BASE, 1);
       queue_tile(WORKLOAD_BASE + round);
@@ -1239,11 +1296,90 @@
         fail($sformatf("bench: %0d input and %0d output stalls, %0d tiles out", in_stalls_seen, out_stalls_seen,
                        tiles_out_seen));
       reg_check(REG_STATUS, STATUS_ACTIVE | STATUS_PIX_LAST_ERROR, "STATUS");
-      check_counts_from(base, $sformatf("from %h", base));
+      check_counts("after the traffic");
 
-      reg_write(REG_CONTROL, 32'h0);
-      wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 8);
+      if (round == 0) begin
+        reg_write(REG_CONTROL, 32'h0);
+        wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 8);
+      end
     end
+    saturated_pix_errors();
+  endtask
+
+  // PIX_ERRORS at 0xffffffff, with the block enabled: a clear of PIX_LAST_ERROR and another discarded tile must
+  // leave it there, and so must a ring reset. A core reset of the minimum length must then clear it.
+  task automatic saturated_pix_errors();
+    reg_check(REG_PIX_ERRORS, COUNT_MAX, "PIX_ERRORS at its maximum");
+    reg_write(REG_STATUS, STATUS_PIX_LAST_ERROR);
+    error_pending = 1'b0;
+    reg_check(REG_STATUS, STATUS_ACTIVE, "STATUS after a clear");
+    reg_check(REG_PIX_ERRORS, COUNT_MAX, "PIX_ERRORS at its maximum after a clear");
+
+    queue_discard(WORKLOAD_BASE, 1);
+    wait_errors(pix_errors_seen + 1, 100);
+    core_edges(ERROR_SETTLE);
+    reg_check(REG_STATUS, STATUS_ACTIVE | STATUS_PIX_LAST_ERROR, "STATUS after an error at the maximum");
+    check_counts("after an error at the maximum");
+
+    ring_reset_pulse();
+    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 8);
+    check_counts("after a ring reset");
+
+    core_reset_for(CORE_RESET_MIN);
+    core_edges(4);
+    reg_check(REG_STATUS, STATUS_IDLE, "STATUS after a core reset");
+    check_counts($sformatf("after a core reset of %0d clocks", CORE_RESET_MIN));
+  endtask
+
+  // A step table write while ENABLE is set, which must answer 0x03 with its data, leave the table as it was and
+  // count in LOCKED_WRITES.
+  task automatic locked_step_write(input logic [31:0] expected, input string phase);
+    logic [31:0] data;
+    logic [31:0] answer;
+    logic [7:0] status;
+    data = ~default_cfg[0] & STEP_MASK;
+    ring_access(1'b1, REG_STEP, data, answer, status);
+    if (status !== ST_LOCKED || answer !== data)
+      fail($sformatf("locked step table write %s answered %02h with %h, expected 03 with %h", phase, status, answer,
+                     data));
+    reg_check(REG_STEP, default_cfg[0] & STEP_MASK, $sformatf("STEP[0] after a locked write %s", phase));
+    reg_check(REG_LOCKED, expected, $sformatf("LOCKED_WRITES %s", phase));
+  endtask
+
+  // LOCKED_WRITES across bit 31 and up to its maximum, then cleared by a ring reset, which must leave a saturated
+  // PIX_ERRORS, and left at its maximum by a core reset.
+  task automatic test_locked_saturate();
+    logic [31:0] values[COUNTERS];
+    bit present;
+    power_on();
+    need_preload(present);
+    if (!present) return;
+    program_table(default_cfg);
+    enable_and_wait();
+
+    preload_locked_writes(32'h7fff_ffff);
+    reg_check(REG_LOCKED, 32'h7fff_ffff, "LOCKED_WRITES after the preload");
+    locked_step_write(32'h8000_0000, "from 7fffffff");
+    preload_locked_writes(32'hffff_fffe);
+    reg_check(REG_LOCKED, 32'hffff_fffe, "LOCKED_WRITES after the preload");
+    locked_step_write(COUNT_MAX, "from fffffffe");
+    locked_step_write(COUNT_MAX, "at its maximum");
+
+    for (int i = 0; i < COUNTERS; i++) values[i] = 32'h0;
+    values[PIX_ERRORS_INDEX] = COUNT_MAX;
+    preload_counters(values);
+    check_counts("after the preload");
+
+    ring_reset_pulse();
+    reg_check(REG_LOCKED, 32'h0, "LOCKED_WRITES from ffffffff after a ring reset");
+    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 8);
+    check_counts("after a ring reset");
+
+    preload_locked_writes(COUNT_MAX);
+    core_reset_for(CORE_RESET_MIN);
+    core_edges(4);
+    reg_check(REG_LOCKED, COUNT_MAX, "LOCKED_WRITES at its maximum after a core reset");
+    check_counts($sformatf("after a core reset of %0d clocks", CORE_RESET_MIN));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1264,6 +1400,7 @@
       "gate_discard": test_gate_discard();
       "clear_tie": test_clear_tie();
       "counter_wrap": test_counter_wrap();
+      "locked_saturate": test_locked_saturate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/fbc_regs_probe.sv
+++ b/tb/fbc_regs_probe.sv
@@ -1,10 +1,11 @@
-// Clear and error events of the core registers, and preloads of the core counters, through a probe bound into
+// Clear and error events of the core registers, and preloads of the counters, through a probe bound into
 // fbc_regs for the gating bench's white-box runs.
 package fbc_regs_watch;
 
   // preload order: TILES_IN, TILES_OUT, IN_STALLS, OUT_STALLS, PIX_ERRORS, then STEP_COUNT[0] and up
   localparam int STEPS = fbc_pkg::NUM_STEPS;
   localparam int COUNTERS = 5 + STEPS;
+  localparam int PIX_ERRORS_INDEX = 4;
 
   int probes = 0;
   int edges = 0;
@@ -17,10 +18,20 @@
   int preload_requests = 0;
   int preloads_done = 0;
 
+  // LOCKED_WRITES, on the ring side
+  logic [31:0] locked_preload_value;
+  int locked_preload_requests = 0;
+  int locked_preloads_done = 0;
+
+  // A netlist has no fbc_regs to bind into, so a module that sets the flops by instance name stands in for the
+  // probe's preloads there and counts itself here.
+  int named_preloads = 0;
+
 endpackage
 
 module fbc_regs_probe (
   input logic core_clk,
+  input logic ring_clk,
   input logic clear_event,
   input logic pix_error_event
 );
@@ -64,10 +75,21 @@
     fbc_regs_watch::preloads_done++;
   end
 
+  // LOCKED_WRITES changes only with a locked step table write or a ring reset, so a value forced in the low half
+  // of ring_clk and released at the next rising edge stays while the ring is quiet.
+  always @(fbc_regs_watch::locked_preload_requests) begin
+    @(negedge ring_clk);
+    force fbc_regs.locked_writes = fbc_regs_watch::locked_preload_value;
+    @(posedge ring_clk);
+    release fbc_regs.locked_writes;
+    fbc_regs_watch::locked_preloads_done++;
+  end
+
 endmodule
 
 bind fbc_regs fbc_regs_probe u_regs_probe (
   .core_clk(core_clk),
+  .ring_clk(ring_clk),
   .clear_event(clear_event),
   .pix_error_event(pix_error_event)
 );
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -386,11 +386,12 @@
 STATUS. A probe bound into every clock gate (tb/fbc_gate_probe.sv) counts
 clock edges, and the gate_edges and gate_discard runs read it. A second probe,
 bound into fbc_regs (tb/fbc_regs_probe.sv), reports the clear and error
-events of PIX_LAST_ERROR and preloads the core counters, for the clear_tie
-and counter_wrap runs. The bench is the second extra bench of the sign-off
-configuration, so it counts for coverage and mutants but not at a release.
-Sign-off's list holds every run but clear_tie and counter_wrap, which can't
-run on the flattened RTL of the mutant check (see `Runs that need fbc_regs`_).
+events of PIX_LAST_ERROR and preloads the core counters and LOCKED_WRITES,
+for the clear_tie, counter_wrap and locked_saturate runs. The bench is the
+second extra bench of the sign-off configuration, so it counts for coverage
+and mutants but not at a release. Sign-off's list holds every run but
+clear_tie, counter_wrap and locked_saturate, which can't run on the flattened
+RTL of the mutant check (see `Runs that need fbc_regs`_).
 ``make bench-gating`` builds the bench in Verilator and runs all five on the
 RTL as written, and CI runs it at every landing. ``make check-gating-netlist``
 runs sign-off's three on a netlist (see `Netlist runs`_).
@@ -415,8 +416,12 @@
                        clock before the clear's, in the same clock and in
                        the clock after, judged at the ports (below)
 +test=counter_wrap     every core counter preloaded to 0x7fffffff and to
-                       0xffffffff, then read after traffic across bit 31
-                       and across the wrap (below)
+                       0xffffffff (PIX_ERRORS to 0xfffffffe), then read
+                       after traffic across bit 31 and across the wrap,
+                       and PIX_ERRORS held at 0xffffffff (below)
++test=locked_saturate  LOCKED_WRITES preloaded and taken across bit 31 and
+                       to 0xffffffff by locked step table writes, then
+                       against both resets (below)
 =====================  ====================================================
 
 The bench is built and run like fbc_tb::
@@ -748,7 +753,146 @@
 clocks after the last beat, which stalls the output, and reads every counter
 against the preload plus the bench's own count, modulo 2^32. PIX_ERRORS,
 TILES_IN, TILES_OUT and the STEP_COUNT of the tile's step must read 0x80000000
-in the first round and 0x00000000 in the second.
+in the first round, and all but PIX_ERRORS 0x00000000 in the second (see
+`Saturating counters (release 1.3.1)`_).
+
+Saturating counters (release 1.3.1)
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+From release 1.3.1, PIX_ERRORS and LOCKED_WRITES stop at 0xffffffff, while
+the other ten counters still wrap. In counter_wrap's second round PIX_ERRORS
+is therefore preloaded to 0xfffffffe, so that the round's discarded tile
+takes it to 0xffffffff. The run then holds it there with the block enabled:
+
+==============================  ===========================================
+step                            check
+==============================  ===========================================
+clear of PIX_LAST_ERROR         STATUS reads ACTIVE, PIX_ERRORS 0xffffffff
+another one-beat tile with      STATUS reads ACTIVE and PIX_LAST_ERROR, no
+pix_last                        beat comes out, TILES_IN is unchanged and
+                                PIX_ERRORS reads 0xffffffff
+ring reset                      STATUS reads IDLE, every core counter
+                                unchanged
+core reset of 16 clocks         STATUS reads IDLE alone, every core counter
+                                0
+==============================  ===========================================
+
+The locked_saturate run sets ENABLE, so that every step table write is
+locked, and preloads LOCKED_WRITES through the register probe. The probe
+forces it in the low half of ring_clk and releases it at the next rising
+edge, as it does the core counters on core_clk. Each locked write must answer
+0x03 with its own data and leave STEP[0] as programmed:
+
+==========  ============  ==================================
+preload     writes        LOCKED_WRITES after each
+==========  ============  ==================================
+0x7fffffff  1             0x80000000
+0xfffffffe  2             0xffffffff
+==========  ============  ==================================
+
+PIX_ERRORS is then preloaded to 0xffffffff, and a ring reset must clear
+LOCKED_WRITES and keep PIX_ERRORS. Last, LOCKED_WRITES is preloaded to
+0xffffffff once more, and a core reset of 16 clocks must keep it and clear
+PIX_ERRORS. Both runs need fbc_regs as an instance, like clear_tie, so they
+are not in sign-off's list. ``make saturate-bench-gating`` builds the patched
+bench in Verilator and runs all six runs on the patched RTL.
+
+The final netlist is flat, so at gate level a module written for the netlist
+stands in for the register probe. It sets the 64 flops of PIX_ERRORS and
+LOCKED_WRITES by instance name (``\u_regs.pix_errors[N]$_DFF_P_`` and
+``\u_regs.locked_writes[N]$_DFFE_PP_``), and the bench takes it when
+FBC_NAMED_PRELOAD is defined. The kit's flop models hold the state in one
+sequential table (altos_dff), and QN follows the table's output through a
+buf, so the table holds the complement of the stored bit. For each flop the
+module forces the table's data net (int_fwire_d) to the complement of the
+requested bit, gives the table's clock net (delayed_CLK) a rising edge of its
+own in the low half of the counter's clock, and releases both. Forcing the
+cell's CLK pin instead would clock every flop on the same net, which for
+LOCKED_WRITES is ring_clk. The other ten counters are not preloaded at gate
+level and count from zero, so their wrap is judged on the RTL alone.
+
+scripts/saturate_netlist_test writes that module, reading the table, its
+nets and the output's polarity from the kit's models, so the scan flops of
+the layout (SDFH) and the flops of synthesis (DFFHQN) are both handled. It
+runs counter_wrap and locked_saturate on the netlist in the simulator, from
+X and without cell timing, with the kit's cell models and the project's
+models. It fails when any of the 64 flops is missing or of a cell that it
+can't read, and when a run does not end with BENCH PASS or takes longer than
+900 s::
+
+    make saturate-netlist-preload SAT_NETLIST=build/fbc_saturate/6_final.v
+
+scripts/saturate_drop_bit31.py writes a copy of a netlist in which each
+all-ones detect ignores bit 31. The first level of the detect is a NOR of the
+counter's QN nets, and the script moves the spare NOR input that takes bit
+31's QN onto the tie-low net of the spare's own group::
+
+    python3 scripts/saturate_drop_bit31.py --netlist build/fbc_saturate/6_final.v \
+        --out build/fbc_saturate/scratch/6_final_no_bit31.v
+
+Every new check was seen to fail once, on a copy of the patched RTL, the
+probe or the script's output in the build folder with one change, in
+Verilator for the first ten rows and in the simulator for the rest:
+
+==============================================  ==================================================
+change                                          first failure
+==============================================  ==================================================
+release 1.3's RTL, which wraps                  counter_wrap: PIX_ERRORS from fffffffe after an
+                                                error at the maximum reads 00000000, expected
+                                                ffffffff (locked_saturate: LOCKED_WRITES at its
+                                                maximum reads 00000000)
+PIX_ERRORS gate enable (error or reset) and     counter_wrap: PIX_ERRORS after a core reset of 16
+not full, without the gate's reset term         clocks reads ffffffff, expected 00000000
+PIX_ERRORS detect without bit 31                counter_wrap: PIX_ERRORS from 7fffffff after the
+                                                traffic reads 7fffffff, expected 80000000
+a clear also empties PIX_ERRORS                 counter_wrap: PIX_ERRORS at its maximum after a
+                                                clear reads 00000000
+an error at the maximum leaves PIX_LAST_ERROR   counter_wrap: STATUS after an error at the
+                                                maximum reads 00000002, expected 00000006
+a ring reset clears PIX_ERRORS                  counter_wrap: PIX_ERRORS from fffffffe after a
+                                                ring reset reads 00000000
+LOCKED_WRITES detect without bit 31             locked_saturate: LOCKED_WRITES from 7fffffff reads
+                                                7fffffff, expected 80000000
+a ring reset keeps LOCKED_WRITES at the         locked_saturate: LOCKED_WRITES from ffffffff after
+maximum                                         a ring reset reads ffffffff
+a core reset clears LOCKED_WRITES               locked_saturate: LOCKED_WRITES at its maximum
+                                                after a core reset reads 00000000
+a locked write at the maximum taken into the    locked_saturate: locked step table write at its
+table and answered 0x01                         maximum answered 01 (then STEP[0] reads 0004547f)
+PIX_ERRORS detect without bit 0                 counter_wrap: PIX_ERRORS from fffffffe after the
+                                                traffic reads fffffffe, then PIX_ERRORS at its
+                                                maximum reads fffffffe
+a clear ignored at the maximum                  counter_wrap: STATUS after a clear reads
+                                                00000006, expected 00000002
+PIX_LAST_ERROR kept by a core reset             counter_wrap: STATUS after a core reset reads
+                                                00000005, expected 00000001
+LOCKED_WRITES detect without bit 0              locked_saturate: LOCKED_WRITES from fffffffe
+                                                reads fffffffe, expected ffffffff
+probe without the LOCKED_WRITES preload         locked_saturate: the register probe took no
+                                                LOCKED_WRITES preload
+probe preload without its force                 locked_saturate: LOCKED_WRITES after the preload
+                                                reads 00000000, expected 7fffffff
+==============================================  ==================================================
+
+On netlists:
+
+==============================================  ==================================================
+netlist or change                               first failure
+==============================================  ==================================================
+release 1.3's final netlist                     as release 1.3's RTL, in both runs
+the change's final netlist with both detects    counter_wrap: PIX_ERRORS from 7fffffff after the
+without bit 31, written by                      traffic reads 7fffffff (locked_saturate:
+scripts/saturate_drop_bit31.py                  LOCKED_WRITES from 7fffffff reads 7fffffff)
+pix_errors[7] renamed                           refused before any run: 1 of 64 flops missing
+preload module that does not count itself       0 preload modules by instance name, expected 1
+table data forced with the wrong polarity       PIX_ERRORS from fffffffe after the preload reads
+                                                00000001
+a time limit of 1 s                             no end within 1 s
+==============================================  ==================================================
+
+An event in the same clock as its domain's reset is placed by neither run,
+so the reset's precedence there is not checked by this bench, and the other
+ten counters' wrap is not checked at gate level.
 
 Runs that need fbc_regs
 ~~~~~~~~~~~~~~~~~~~~~~~
@@ -1070,9 +1214,9 @@
 - The slot, bank and output entry of a tile are taken in arrival order, and
   the start registers are read as loading once for each tile started. A design
   that changes either within the specification would fail the run.
-- The clear_tie and counter_wrap runs need fbc_regs as an instance, so they
-  run in neither sign-off's coverage nor its mutant check (see `Runs that
-  need fbc_regs`_). ``make bench-gating`` and CI run them on the RTL as
+- The clear_tie, counter_wrap and locked_saturate runs need fbc_regs as an
+  instance, so they run in neither sign-off's coverage nor its mutant check
+  (see `Runs that need fbc_regs`_). ``make bench-gating`` and CI run them on the RTL as
   written, so a mutant of that RTL is caught by them only when it is made by
   hand.
 - clear_tie finds the tie by sweeping, and the offsets that a delay gives
