// Register file clock pulses, bound to every macro model: out of core reset and scan shift, a port's clock
// may pulse only at an edge where that port is enabled.
module fbc_macro_clock_check (
  input wire rclk,
  input wire ren_in,
  input wire wclk,
  input wire wen_in
);

  // The gates stay open while the synchronized core reset is asserted, two edges after core_rst_n rises.
  int edges_out_of_reset = 0;

  always @(posedge fbc_tb.core_clk or negedge fbc_tb.core_rst_n) begin
    if (!fbc_tb.core_rst_n)
      edges_out_of_reset <= 0;
    else if (edges_out_of_reset < 8)
      edges_out_of_reset <= edges_out_of_reset + 1;
  end

  logic gated;

  assign gated = fbc_tb.core_rst_n && !fbc_tb.scan_en && edges_out_of_reset >= 4;

  always @(posedge rclk) begin
    if (gated && ren_in !== 1'b1)
      fbc_tb.fail($sformatf("%m: rclk pulsed while the read port was not enabled"));
  end

  always @(posedge wclk) begin
    if (gated && wen_in !== 1'b1)
      fbc_tb.fail($sformatf("%m: wclk pulsed while the write port was not enabled"));
  end

endmodule

bind fakeregfile_64x64 fbc_macro_clock_check u_clock_check (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
bind fakeregfile_32x46 fbc_macro_clock_check u_clock_check (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
bind fakeregfile_128x64 fbc_macro_clock_check u_clock_check (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
