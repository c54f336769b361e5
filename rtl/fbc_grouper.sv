// Builds the groups of a tile from the color stage's quads, writes their raw
// samples into the tile buffer and feeds the residuals to the two trial lanes.
// A luma and alpha group pair completes at every odd quad, and Co and Cg at
// quad 7 of a block. The luma and Co groups go to their lanes in the clock
// after they complete, and the alpha and Cg groups, whose means are
// registered meanwhile, one clock later. Every bank that loads under a quad
// or group condition, and the lane registers, which load only for a group that
// goes to its lane, sits on a clock gate opened by that condition.
module fbc_grouper
  import fbc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                quad_valid,
  input  logic [5:0]          quad_index,
  input  logic [3:0]          quad_slot,
  input  logic [31:0]         quad_luma,
  input  logic [31:0]         quad_alpha,
  input  logic [10:0]         quad_co,
  input  logic [10:0]         quad_cg,
  input  logic [9:0]          quad_luma_sum,
  input  logic [9:0]          quad_alpha_sum,
  output logic                la_valid,
  output logic                la_alpha,
  output logic                la_first,
  output logic                la_last,
  output logic [5:0]          la_mean,
  output logic [8*RES_W-1:0]  la_res,
  output logic                ch_valid,
  output logic                ch_first,
  output logic                ch_last,
  output logic [8*RES_W-1:0]  ch_res,
  output logic                la_write,
  output logic [3:0]          la_write_slot,
  output logic [2:0]          la_write_block,
  output logic [1:0]          la_write_pair,
  output logic [63:0]         write_luma,
  output logic [63:0]         write_alpha,
  output logic                ch_write,
  output logic [3:0]          ch_write_slot,
  output logic [2:0]          ch_write_block,
  output logic                ch_write_half,
  output logic [43:0]         write_co,
  output logic [43:0]         write_cg,
  output logic                tile_written
);

  logic [2:0] quad;
  logic [2:0] block;
  logic       odd_quad;
  logic       block_end;

  assign quad = quad_index[2:0];
  assign block = quad_index[5:3];
  assign odd_quad = quad_valid & quad[0];
  assign block_end = quad_valid & (quad == 3'd7);

  // left quad of a pair
  logic [31:0] left_luma;
  logic [31:0] left_alpha;
  logic [9:0]  left_luma_sum;
  logic [9:0]  left_alpha_sum;

  logic left_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_left_gate (
    .clk(clk),
    .rst(rst),
    .en(quad_valid & ~quad[0]),
    .scan_en(scan_en),
    .gclk(left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_luma <= quad_luma;
    left_alpha <= quad_alpha;
    left_luma_sum <= quad_luma_sum;
    left_alpha_sum <= quad_alpha_sum;
  end

  // luma and alpha groups and their means
  logic [63:0] luma_group;
  logic [63:0] alpha_group;
  logic [10:0] luma_total;
  logic [10:0] alpha_total;

  assign luma_group = {quad_luma[31:16], left_luma[31:16], quad_luma[15:0], left_luma[15:0]};
  assign alpha_group = {quad_alpha[31:16], left_alpha[31:16], quad_alpha[15:0], left_alpha[15:0]};
  assign luma_total = {1'b0, left_luma_sum} + {1'b0, quad_luma_sum};
  assign alpha_total = {1'b0, left_alpha_sum} + {1'b0, quad_alpha_sum};

  // Luma residuals in the clock the group completes. The mean is
  // (L + R) >> 5 = L_hi + R_hi + c, with c the carry out of the low five
  // bits, so we form both residuals and let c pick one instead of waiting
  // for the full sum.
  logic [8*RES_W-1:0] luma_res;
  logic               luma_carry;

  assign luma_carry = ({1'b0, left_luma_sum[4:0]} + {1'b0, quad_luma_sum[4:0]}) >= 6'd32;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [RES_W-1:0] sample;
      logic [RES_W-1:0] res_low;
      logic [RES_W-1:0] res_high;
      sample = RES_W'(luma_group[8*i +: 8]);
      res_low = sample - {5'd0, left_luma_sum[9:5], 2'b00} - {5'd0, quad_luma_sum[9:5], 2'b00} - RES_W'(2);
      res_high = sample - {5'd0, left_luma_sum[9:5], 2'b00} - {5'd0, quad_luma_sum[9:5], 2'b00} - RES_W'(6);
      luma_res[RES_W*i +: RES_W] = luma_carry ? res_high : res_low;
    end
  end

  // alpha group held for the next clock, and the luma group for the write
  logic        alpha_pending;
  logic        alpha_hold_last;
  logic [63:0] alpha_hold_samples;
  logic [5:0]  alpha_hold_mean;
  logic [63:0] luma_hold_samples;

  always_ff @(posedge clk) begin
    if (rst) begin
      alpha_pending <= 1'b0;
    end else begin
      alpha_pending <= odd_quad;
    end
  end

  logic pair_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_pair_gate (
    .clk(clk),
    .rst(rst),
    .en(odd_quad),
    .scan_en(scan_en),
    .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    alpha_hold_last <= (quad_index == 6'd63);
    alpha_hold_samples <= alpha_group;
    alpha_hold_mean <= alpha_total[10:5];
    luma_hold_samples <= luma_group;
    la_write_slot <= quad_slot;
    la_write_block <= block;
    la_write_pair <= quad[2:1];
  end

  // chroma samples of the block and running sums
  logic [8*11-1:0] co_store;
  logic [8*11-1:0] cg_store;
  logic [13:0]     co_sum;
  logic [13:0]     cg_sum;
  logic [13:0]     co_total;
  logic [13:0]     cg_total;
  logic [13:0]     quad_co_wide;
  logic [13:0]     quad_cg_wide;

  assign quad_co_wide = {{3{quad_co[10]}}, quad_co};
  assign quad_cg_wide = {{3{quad_cg[10]}}, quad_cg};
  assign co_total = co_sum + quad_co_wide;
  assign cg_total = cg_sum + quad_cg_wide;

  // each quad's samples into their own field, by a constant select
  for (genvar q = 0; q < 8; q++) begin : g_store
    logic store_clk;

    fbc_clock_gate #(.BANK(1'b1)) u_store_gate (
      .clk(clk),
      .rst(rst),
      .en(quad_valid & (quad == 3'(q))),
      .scan_en(scan_en),
      .gclk(store_clk)
    );

    always_ff @(posedge store_clk) begin
      co_store[11*q +: 11] <= quad_co;
      cg_store[11*q +: 11] <= quad_cg;
    end
  end

  logic sum_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_sum_gate (
    .clk(clk),
    .rst(rst),
    .en(quad_valid),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (quad == 3'd0) begin
      co_sum <= quad_co_wide;
      cg_sum <= quad_cg_wide;
    end else begin
      co_sum <= co_total;
      cg_sum <= cg_total;
    end
  end

  // Co residuals at the block's last quad, with the same carry split of the
  // mean at bit 8 of the running sum plus the last quad
  logic [8*11-1:0]    co_samples;
  logic [8*RES_W-1:0] co_res;
  logic               co_carry;
  logic [RES_W-1:0]   co_sum_high;
  logic [RES_W-1:0]   co_quad_high;

  assign co_samples = {quad_co, co_store[76:0]};
  assign co_carry = ({1'b0, co_sum[7:0]} + {1'b0, quad_co_wide[7:0]}) >= 9'd256;
  assign co_sum_high = {co_sum[13], co_sum[13:8], 5'd0};
  assign co_quad_high = {quad_co_wide[13], quad_co_wide[13:8], 5'd0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [RES_W-1:0] sample;
      logic [RES_W-1:0] res_low;
      logic [RES_W-1:0] res_high;
      sample = {co_samples[11*i+10], co_samples[11*i +: 11]};
      res_low = sample - co_sum_high - co_quad_high - RES_W'(16);
      res_high = sample - co_sum_high - co_quad_high - RES_W'(48);
      co_res[RES_W*i +: RES_W] = co_carry ? res_high : res_low;
    end
  end

  logic            cg_pending;
  logic            cg_hold_last;
  logic [8*11-1:0] cg_hold_samples;
  logic [5:0]      cg_hold_mean;

  always_ff @(posedge clk) begin
    if (rst) begin
      cg_pending <= 1'b0;
    end else begin
      cg_pending <= block_end;
    end
  end

  logic block_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_block_gate (
    .clk(clk),
    .rst(rst),
    .en(block_end),
    .scan_en(scan_en),
    .gclk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    cg_hold_last <= (block == 3'd7);
    cg_hold_samples <= {quad_cg, cg_store[76:0]};
    cg_hold_mean <= cg_total[13:8];
  end

  // tile buffer writes
  always_ff @(posedge clk) begin
    if (rst) begin
      la_write <= 1'b0;
      ch_write <= 1'b0;
      tile_written <= 1'b0;
    end else begin
      la_write <= odd_quad;
      ch_write <= quad_valid & (quad[1:0] == 2'd3);
      tile_written <= quad_valid & (quad_index == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid & (quad[1:0] == 2'd3)) begin
      ch_write_slot <= quad_slot;
      ch_write_block <= block;
      ch_write_half <= quad[2];
    end
  end

  assign write_luma = luma_hold_samples;
  assign write_alpha = alpha_hold_samples;
  assign write_co = ch_write_half ? co_store[87:44] : co_store[43:0];
  assign write_cg = ch_write_half ? cg_store[87:44] : cg_store[43:0];

  // lane registers: luma and Co as they complete, alpha and Cg a clock later
  logic [11:0] alpha_base;
  logic [11:0] cg_base;

  assign alpha_base = {4'b0000, alpha_hold_mean, 2'b10};
  assign cg_base = {cg_hold_mean[5], cg_hold_mean, 5'b10000};

  always_ff @(posedge clk) begin
    if (rst) begin
      la_valid <= 1'b0;
      ch_valid <= 1'b0;
    end else begin
      la_valid <= odd_quad | alpha_pending;
      ch_valid <= block_end | cg_pending;
    end
  end

  // The lane registers are read only with their valid, so each loads only for a
  // group that goes to its lane.
  logic la_lane_clk;
  logic ch_lane_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_la_lane_gate (
    .clk(clk),
    .rst(rst),
    .en(odd_quad | alpha_pending),
    .scan_en(scan_en),
    .gclk(la_lane_clk)
  );

  fbc_clock_gate #(.BANK(1'b1)) u_ch_lane_gate (
    .clk(clk),
    .rst(rst),
    .en(block_end | cg_pending),
    .scan_en(scan_en),
    .gclk(ch_lane_clk)
  );

  always_ff @(posedge la_lane_clk) begin
    la_alpha <= ~odd_quad;
    la_first <= odd_quad & (quad_index == 6'd1);
    la_last <= ~odd_quad & alpha_pending & alpha_hold_last;
    if (odd_quad) begin
      la_mean <= luma_total[10:5];
      la_res <= luma_res;
    end else begin
      la_mean <= alpha_hold_mean;
      for (int i = 0; i < 8; i++) begin
        la_res[RES_W*i +: RES_W] <= {4'b0000, alpha_hold_samples[8*i +: 8]} - alpha_base;
      end
    end
  end

  always_ff @(posedge ch_lane_clk) begin
    ch_first <= block_end & (block == 3'd0);
    ch_last <= ~block_end & cg_pending & cg_hold_last;
    if (block_end) begin
      ch_res <= co_res;
    end else begin
      for (int i = 0; i < 8; i++) begin
        ch_res[RES_W*i +: RES_W] <= {cg_hold_samples[11*i+10], cg_hold_samples[11*i +: 11]} - cg_base;
      end
    end
  end

endmodule
