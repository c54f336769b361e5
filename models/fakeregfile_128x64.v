// Simulation model of the fakeregfile_128x64 macro (rclk and wclk on one clock)
module fakeregfile_128x64 (
  input                 rclk,
  input                 ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input                 wclk,
  input                 wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // read port; a write to the same address at this edge gives X
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in === 1'b1 && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

  // write port with bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      mem[waddr_in] <= {64{1'bx}};
  end

endmodule
