// Scales one group of eight residuals by a step's scale and finds the nearest
// point of E8, in four stages. The product is split into two nibble products so
// that the multiply spans the first two stages. The third stage rounds both D8
// cosets from the low bits of y, picks the nearer one and the coordinate that
// the parity fix moves, and the fourth adds the rounding to the floor of y.
// Each stage has a clock of its own, so that a gated stage can hold while no
// group passes it.
module fbc_e8_quant
  import fbc_pkg::*;
#(
  parameter int RESIDUAL_W = RES_W,
  parameter bit CLASS_FIXED = 1'b0
) (
  input  logic [4:1]                stage_clk,
  input  logic [8*RESIDUAL_W-1:0]   res,
  input  logic [7:0]                scale,
  input  logic                      chroma,
  output logic                      coset,
  output logic [8*POINT_W-1:0]      point
);

  localparam int PROD_W = RESIDUAL_W + 4;
  localparam int Y_W = 13;

  // magnitude of a 4-bit rounding error, 0 to 8
  function automatic logic [3:0] error_mag(input logic [3:0] e);
    error_mag = e[3] ? 4'd0 - e : e;
  endfunction

  // bit j set when the magnitude exceeds j
  function automatic logic [7:0] thermometer(input logic [3:0] mag);
    for (int j = 0; j < 8; j++) begin
      thermometer[j] = mag > 4'(j);
    end
  endfunction

  // stage 1: nibble products
  logic signed [RESIDUAL_W-1:0] low_part [8];
  logic signed [PROD_W-1:0] high_part [8];
  logic chroma_s1;

  always_ff @(posedge stage_clk[1]) begin
    for (int i = 0; i < 8; i++) begin
      logic signed [RESIDUAL_W-1:0] r;
      logic signed [PROD_W:0] low_prod;
      logic signed [PROD_W:0] high_prod;
      r = res[RESIDUAL_W*i +: RESIDUAL_W];
      low_prod = r * $signed({1'b0, scale[3:0]});
      high_prod = r * $signed({1'b0, scale[7:4]});
      low_part[i] <= RESIDUAL_W'(low_prod >>> 4);
      high_part[i] <= PROD_W'(high_prod);
    end
    chroma_s1 <= chroma;
  end

  // stage 2: y = (r * c) >> 4 or >> 7, the low nibble shift taken in stage 1
  logic signed [Y_W-1:0] y [8];

  always_ff @(posedge stage_clk[2]) begin
    for (int i = 0; i < 8; i++) begin
      logic signed [PROD_W-1:0] t;
      logic chroma_now;
      t = PROD_W'(low_part[i]) + high_part[i];
      chroma_now = CLASS_FIXED ? chroma : chroma_s1;
      y[i] <= chroma_now ? Y_W'(t >>> 3) : Y_W'(t);
    end
  end

  // stage 3: both cosets, coset choice and parity fix
  //
  // The two errors of a coordinate always satisfy |e0| + |e1| = 8, so
  // d1 - d0 = 16 * (32 - A) plus the two fix terms, with A the sum of |e0|.
  // We compare that small sum instead of forming both squared distances.
  logic signed [POINT_W-1:0] floor_y [8];
  logic signed [2:0] delta [8];
  logic take1;

  always_ff @(posedge stage_clk[3]) begin
    logic [3:0] err0 [8];
    logic [3:0] err1 [8];
    logic [7:0] therm0 [8];
    logic [7:0] therm1 [8];
    logic [7:0] max0;
    logic [7:0] max1;
    logic odd0;
    logic odd1;
    logic [3:0] gap0;
    logic [3:0] gap1;
    logic [6:0] mag_sum;
    logic signed [7:0] balance;
    logic choose1;
    logic [7:0] worst0;
    logic [7:0] worst1;
    logic [7:0] first0;
    logic [7:0] first1;

    max0 = '0;
    max1 = '0;
    odd0 = 1'b0;
    odd1 = 1'b0;
    mag_sum = '0;
    for (int i = 0; i < 8; i++) begin
      logic [3:0] mag0;
      err0[i] = y[i][3:0];
      err1[i] = {~y[i][3], y[i][2:0]};
      mag0 = error_mag(err0[i]);
      therm0[i] = thermometer(mag0);
      therm1[i] = thermometer(error_mag(err1[i]));
      max0 = max0 | therm0[i];
      max1 = max1 | therm1[i];
      odd0 = odd0 ^ y[i][4] ^ y[i][3];
      odd1 = odd1 ^ y[i][4];
      mag_sum = mag_sum + 7'(mag0);
    end

    // a fix adds 256 - 32 * max|e| to its coset's distance
    gap0 = 4'd8;
    gap1 = 4'd8;
    for (int j = 0; j < 8; j++) begin
      gap0 = gap0 - 4'(max0[j]);
      gap1 = gap1 - 4'(max1[j]);
    end
    balance = 8'(mag_sum);
    if (odd0) begin
      balance = balance + 8'({gap0, 1'b0});
    end
    if (odd1) begin
      balance = balance - 8'({gap1, 1'b0});
    end
    choose1 = balance > 8'sd32;

    // lowest index with the largest error
    for (int i = 0; i < 8; i++) begin
      worst0[i] = (therm0[i] & max0) == max0;
      worst1[i] = (therm1[i] & max1) == max1;
    end
    first0 = worst0 & ~(worst0 - 8'd1);
    first1 = worst1 & ~(worst1 - 8'd1);

    for (int i = 0; i < 8; i++) begin
      logic fix;
      logic down;
      if (choose1) begin
        fix = odd1 & first1[i];
        down = err1[i][3];
        delta[i] <= fix ? (down ? -3'sd1 : 3'sd1) : 3'sd0;
      end else begin
        fix = odd0 & first0[i];
        down = err0[i][3];
        delta[i] <= 3'(y[i][3]) + (fix ? (down ? 3'b111 : 3'b001) : 3'b000);
      end
      floor_y[i] <= POINT_W'(y[i] >>> 4);
    end
    take1 <= choose1;
  end

  // stage 4: rounded point
  always_ff @(posedge stage_clk[4]) begin
    coset <= take1;
    for (int i = 0; i < 8; i++) begin
      point[POINT_W*i +: POINT_W] <= floor_y[i] + POINT_W'(delta[i]);
    end
  end

endmodule
