// Probe of one register file's ports, bound into every macro model, for the benches that count port cover.
module fbc_tb_port_probe (
  input rclk,
  input ren_in,
  input wclk,
  input wen_in
);

  int unit = -1;

  initial begin
    unit = fbc_tb_ports::unit_of($sformatf("%m"));
    if (unit < 0) fbc_tb_ports::unknown = $sformatf("%m");
    fbc_tb_ports::probes++;
  end

  always @(posedge rclk) if (unit >= 0 && ren_in === 1'b1) fbc_tb_ports::read_now[unit] = 1'b1;
  always @(posedge wclk) if (unit >= 0 && wen_in === 1'b1) fbc_tb_ports::write_now[unit] = 1'b1;

endmodule

bind fakeregfile_64x64 fbc_tb_port_probe u_port_probe (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
bind fakeregfile_32x46 fbc_tb_port_probe u_port_probe (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
bind fakeregfile_128x64 fbc_tb_port_probe u_port_probe (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
