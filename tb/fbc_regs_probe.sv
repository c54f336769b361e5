// Clear and error events of the core registers, through a probe bound into fbc_regs for the gating bench's
// white-box runs.
package fbc_regs_watch;

  int probes = 0;
  int edges = 0;
  int clears = 0;
  int clear_edge = -1;
  int errors = 0;
  int error_edge = -1;

endpackage

module fbc_regs_probe (
  input logic core_clk,
  input logic clear_event,
  input logic pix_error_event
);

  initial fbc_regs_watch::probes++;

  // An event counts at the edge that ends its clock, which is the edge at which PIX_LAST_ERROR takes it.
  always @(posedge core_clk) begin
    fbc_regs_watch::edges++;
    if (clear_event === 1'b1) begin
      fbc_regs_watch::clears++;
      fbc_regs_watch::clear_edge = fbc_regs_watch::edges;
    end
    if (pix_error_event === 1'b1) begin
      fbc_regs_watch::errors++;
      fbc_regs_watch::error_edge = fbc_regs_watch::edges;
    end
  end

endmodule

bind fbc_regs fbc_regs_probe u_regs_probe (
  .core_clk(core_clk),
  .clear_event(clear_event),
  .pix_error_event(pix_error_event)
);
