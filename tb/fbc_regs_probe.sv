// Clear and error events of the core registers, and preloads of the core counters, through a probe bound into
// fbc_regs for the gating bench's white-box runs.
package fbc_regs_watch;

  // preload order: TILES_IN, TILES_OUT, IN_STALLS, OUT_STALLS, PIX_ERRORS, then STEP_COUNT[0] and up
  localparam int STEPS = fbc_pkg::NUM_STEPS;
  localparam int COUNTERS = 5 + STEPS;

  int probes = 0;
  int edges = 0;
  int clears = 0;
  int clear_edge = -1;
  int errors = 0;
  int error_edge = -1;

  logic [31:0] preload_value[COUNTERS];
  int preload_requests = 0;
  int preloads_done = 0;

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

  // The counters load only on their own gated clocks, so a value forced in the low half of core_clk and
  // released at the next rising edge stays until the counter's next event. The bench preloads only while no
  // counter has an event.
  logic [fbc_regs_watch::STEPS-1:0][31:0] step_values;

  always @(fbc_regs_watch::preload_requests) begin
    for (int i = 0; i < fbc_regs_watch::STEPS; i++) step_values[i] = fbc_regs_watch::preload_value[5 + i];
    @(negedge core_clk);
    force fbc_regs.tiles_in = fbc_regs_watch::preload_value[0];
    force fbc_regs.tiles_out = fbc_regs_watch::preload_value[1];
    force fbc_regs.in_stalls = fbc_regs_watch::preload_value[2];
    force fbc_regs.out_stalls = fbc_regs_watch::preload_value[3];
    force fbc_regs.pix_errors = fbc_regs_watch::preload_value[4];
    force fbc_regs.step_counts = step_values;
    @(posedge core_clk);
    release fbc_regs.tiles_in;
    release fbc_regs.tiles_out;
    release fbc_regs.in_stalls;
    release fbc_regs.out_stalls;
    release fbc_regs.pix_errors;
    release fbc_regs.step_counts;
    fbc_regs_watch::preloads_done++;
  end

endmodule

bind fbc_regs fbc_regs_probe u_regs_probe (
  .core_clk(core_clk),
  .clear_event(clear_event),
  .pix_error_event(pix_error_event)
);
