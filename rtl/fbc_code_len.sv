// Code length of one E8 point with Rice parameter k, in two stages. The first
// stage gives the length of each coordinate's Rice code (coordinate 7 without
// its LSB), and the second adds them to the seven bits of mean and coset.
module fbc_code_len
  import fbc_pkg::*;
(
  input  logic [2:1]            stage_clk,
  input  logic [8*POINT_W-1:0]  point,
  input  logic [2:0]            k,
  output logic [8*4-1:0]        coord_len,
  output logic [GLEN_W-1:0]     length
);

  // stage 1: per coordinate
  always_ff @(posedge stage_clk[1]) begin
    for (int i = 0; i < 8; i++) begin
      logic signed [POINT_W-1:0] v;
      logic [POINT_W-1:0] u;
      logic [POINT_W-1:0] q;
      v = point[POINT_W*i +: POINT_W];
      if (i == 7) begin
        v = v >>> 1;
      end
      u = {v[POINT_W-2:0], 1'b0} ^ {POINT_W{v[POINT_W-1]}};
      q = u >> k;
      if (q < POINT_W'(5)) begin
        coord_len[4*i +: 4] <= 4'(q[2:0]) + 4'd1 + 4'(k);
      end else begin
        coord_len[4*i +: 4] <= 4'd15;
      end
    end
  end

  // stage 2: group total
  always_ff @(posedge stage_clk[2]) begin
    logic [GLEN_W-1:0] sum;
    sum = GLEN_W'(7);
    for (int i = 0; i < 8; i++) begin
      sum = sum + GLEN_W'(coord_len[4*i +: 4]);
    end
    length <= sum;
  end

endmodule
