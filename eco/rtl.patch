--- a/rtl/fbc_regs.sv
+++ b/rtl/fbc_regs.sv
@@ -4,7 +4,9 @@
 // which it takes when the synchronized ENABLE is high and the core is empty.
 // A ring read of a core register toggles a request; the core takes a snapshot
 // of the register and toggles its acknowledge, which the ring side must see
-// before the node captures the answer, otherwise the status is 0x02.
+// before the node captures the answer, otherwise the status is 0x02. A write
+// of bit 2 to STATUS raises a clear request, a level that the core takes on
+// its rise and acknowledges, and that falls on the acknowledge.
 module fbc_regs
   import fbc_pkg::*;
 (
@@ -67,6 +69,7 @@
   logic       is_step_last;
   logic       is_locked;
   logic       is_core;
+  logic       is_status;
   logic [6:0] step_index;
 
   assign step_index = held_addr - ADDR_STEP;
@@ -74,6 +77,7 @@
   assign is_step = (held_addr >= ADDR_STEP) & (held_addr < ADDR_STEP + 7'(NUM_PROG));
   assign is_step_last = (held_addr == ADDR_STEP + 7'(NUM_PROG));
   assign is_locked = (held_addr == ADDR_LOCKED);
+  assign is_status = (held_addr == ADDR_STATUS);
   assign is_core = ((held_addr >= ADDR_STATUS) & (held_addr <= ADDR_STATUS + 7'd5)) | ((held_addr >= ADDR_STEP_COUNT) & (held_addr < ADDR_STEP_COUNT + 7'(NUM_STEPS)));
   assign locked = control_enable | ~(core_idle_ring | core_reset_ring);
 
@@ -179,8 +183,28 @@
       write_status = locked ? STATUS_LOCKED : STATUS_OK;
     else if (is_step_last | is_locked)
       write_status = STATUS_READ_ONLY;
+    else if (is_core & core_reset_ring)
+      write_status = STATUS_CORE_RESET;
+    else if (is_status)
+      write_status = STATUS_OK;
     else if (is_core)
-      write_status = core_reset_ring ? STATUS_CORE_RESET : STATUS_READ_ONLY;
+      write_status = STATUS_READ_ONLY;
+  end
+
+  // ring side: PIX_LAST_ERROR clear request
+  // The request is a level and not a toggle, so that a ring reset can only
+  // withdraw a request and never make one.
+  logic clear_request;
+  logic clear_acknowledge_ring;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      clear_request <= 1'b0;
+    end else if (write_commit & is_status & ~core_reset_ring & write_data[2]) begin
+      clear_request <= 1'b1;
+    end else if (clear_acknowledge_ring) begin
+      clear_request <= 1'b0;
+    end
   end
 
   // core side: enable, copy and ACTIVE
@@ -254,6 +278,24 @@
   logic [31:0]          pix_errors;
   logic [31:0]          step_counts [NUM_STEPS];
   logic                 pix_error_sticky;
+  logic                 clear_request_core;
+  logic                 clear_seen;
+  logic                 clear_event;
+
+  // PIX_LAST_ERROR clear from the ring, on the synchronized request's rise
+  fbc_sync u_sync_clear (.clk(core_clk), .rst(core_rst), .d(clear_request), .q(clear_request_core));
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      clear_seen <= 1'b0;
+    end else begin
+      clear_seen <= clear_request_core;
+    end
+  end
+
+  assign clear_event = clear_request_core & ~clear_seen;
+
+  fbc_sync u_sync_clear_acknowledge (.clk(ring_clk), .rst(ring_rst), .d(clear_seen), .q(clear_acknowledge_ring));
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
@@ -295,9 +337,12 @@
         in_stalls <= in_stalls + 32'd1;
       if (out_stall_event)
         out_stalls <= out_stalls + 32'd1;
+      // a new error wins over a clear in the same clock
       if (pix_error_event) begin
         pix_errors <= pix_errors + 32'd1;
         pix_error_sticky <= 1'b1;
+      end else if (clear_event) begin
+        pix_error_sticky <= 1'b0;
       end
       for (int i = 0; i < NUM_STEPS; i++) begin
         if (decision_event & (decision_step == STEP_W'(i)))
