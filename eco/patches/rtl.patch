--- a/rtl/fbc_regs.sv
+++ b/rtl/fbc_regs.sv
@@ -104,7 +104,8 @@
     end else if (write_commit) begin
       if (is_control)
         control_enable <= write_data[0];
-      if (is_step & locked)
+      // release 1.3.1: LOCKED_WRITES stops at its maximum; the write is still refused and answered 0x03
+      if (is_step & locked & ~&locked_writes)
         locked_writes <= locked_writes + 32'd1;
       for (int i = 0; i < NUM_PROG; i++) begin
         if (is_step & ~locked & (step_index == 7'(i))) begin
@@ -333,7 +334,10 @@
   fbc_clock_gate #(.BANK(1'b1)) u_tiles_out_gate (.clk(core_clk), .rst(core_rst), .en(tile_out_event), .scan_en(scan_en), .gclk(tiles_out_clk));
   fbc_clock_gate #(.BANK(1'b1)) u_in_stalls_gate (.clk(core_clk), .rst(core_rst), .en(in_stall_event), .scan_en(scan_en), .gclk(in_stalls_clk));
   fbc_clock_gate #(.BANK(1'b1)) u_out_stalls_gate (.clk(core_clk), .rst(core_rst), .en(out_stall_event), .scan_en(scan_en), .gclk(out_stalls_clk));
-  fbc_clock_gate #(.BANK(1'b1)) u_pix_errors_gate (.clk(core_clk), .rst(core_rst), .en(pix_error_event), .scan_en(scan_en), .gclk(pix_errors_clk));
+  // release 1.3.1: PIX_ERRORS stops at its maximum. Its gate opens on an error only while the counter is below
+  // 0xFFFFFFFF; the gate's own reset term stays outside, so a core reset still clears a saturated counter, and
+  // STATUS.PIX_LAST_ERROR takes every error as before.
+  fbc_clock_gate #(.BANK(1'b1)) u_pix_errors_gate (.clk(core_clk), .rst(core_rst), .en(pix_error_event & ~&pix_errors), .scan_en(scan_en), .gclk(pix_errors_clk));
 
   always_ff @(posedge tiles_in_clk) begin
     tiles_in <= core_rst ? 32'd0 : tiles_in + 32'd1;
