// Wrapper of the 128x64 register file macro (one read port, one write port, each on its own gated clock)
module fbc_sram_128x64 (
  input  logic        read_clk,
  input  logic        write_clk,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_en),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_en),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
