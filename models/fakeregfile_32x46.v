// Simulation model of the fakeregfile_32x46 macro (rclk and wclk on one clock)
module fakeregfile_32x46 (
  input                 rclk,
  input                 ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out,
  input                 wclk,
  input                 wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in
);

  reg [45:0] mem [0:31];

  // read port; a write to the same address at this edge gives X
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in === 1'b1 && waddr_in == raddr_in)
        rdata_out <= {46{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {46{1'bx}};
    end
  end

  // write port with bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      mem[waddr_in] <= {46{1'bx}};
  end

endmodule
