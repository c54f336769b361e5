// Integrated clock gate, held open in reset and in scan shift
module fbc_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(en | rst),
    .SE(scan_en),
    .GCLK(gclk)
  );

endmodule
