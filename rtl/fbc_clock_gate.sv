// Integrated clock gate, held open in reset and in scan shift
module fbc_clock_gate #(
  parameter bit MACRO = 1'b0,
  parameter bit BANK = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  logic enable;

  assign enable = en | rst;

  // A register file gate drives up to two 25 fF macro clock pins without a buffer, and a bank gate up to
  // about 32 flops, so both take a four-times cell in the fast flavor. The unit gates feed clock trees and
  // stay small.
  if (MACRO) begin : g_macro
    ICGx4_ASAP7_75t_SL u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(scan_en),
      .GCLK(gclk)
    );
  end else if (BANK) begin : g_bank
    ICGx4_ASAP7_75t_SL u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(scan_en),
      .GCLK(gclk)
    );
  end else begin : g_register
    ICGx1_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(scan_en),
      .GCLK(gclk)
    );
  end

endmodule
