// Coder: rereads a slot one group a clock and codes it at the chosen step. The
// read, mean and residual stages do not need the step, so a tile can start on
// the trial's early pulse, and the step is taken in the mean stage from the
// start or from the decision that arrives in that clock. The group code is
// built from per-coordinate Rice codes, merged four at a time, then in full.
module fbc_coder
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        start,
  input  logic [3:0]                  start_slot,
  input  logic                        start_decided,
  input  logic [STEP_W-1:0]           start_step,
  input  logic [TLEN_W-1:0]           start_length,
  input  logic                        dec_valid,
  input  logic [STEP_W-1:0]           dec_step,
  input  logic [TLEN_W-1:0]           dec_length,
  input  logic [NUM_PROG*ENTRY_W-1:0] cfg_steps,
  input  logic [8*SAMPLE_W-1:0]       rd_samples,
  output logic                        ready,
  output logic                        rd_en,
  output logic [3:0]                  rd_slot,
  output logic [6:0]                  rd_group,
  output logic                        rd_chroma,
  output logic                        rd_alpha,
  output logic                        code_valid,
  output logic [CODE_W-1:0]           code_bits,
  output logic [GLEN_W-1:0]           code_len,
  output logic                        code_first,
  output logic [STEP_W-1:0]           code_step,
  output logic                        code_pad,
  output logic                        code_last
);

  typedef struct packed {
    logic valid;
    logic first;
    logic pad;
    logic last;
    logic chroma;
    logic alpha;
  } side_t;

  function automatic step_entry_t step_entry(input logic [NUM_PROG*ENTRY_W-1:0] steps,
                                             input logic [STEP_W-1:0] index);
    step_entry = '{k_chroma: 3'd0, k_alpha: 3'd0, k_luma: 3'd0, scale: 8'd1};
    for (int j = 0; j < NUM_PROG; j++) begin
      if (index == STEP_W'(j)) begin
        step_entry = steps[ENTRY_W*j +: ENTRY_W];
      end
    end
  endfunction

  // read sequence
  logic [3:0] kind;
  side_t side_read;

  assign rd_en = side_read.valid;
  assign rd_chroma = side_read.chroma;
  assign rd_alpha = side_read.alpha;
  assign ready = !rd_en || rd_group == 7'(GROUPS - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      side_read.valid <= 1'b0;
    end else if (start) begin
      side_read.valid <= 1'b1;
    end else if (rd_group == 7'(GROUPS - 1)) begin
      side_read.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] group_next;
    logic [3:0] kind_next;
    group_next = rd_group;
    kind_next = kind;
    if (start) begin
      group_next = '0;
      kind_next = '0;
      rd_slot <= start_slot;
    end else if (rd_en) begin
      group_next = rd_group + 7'd1;
      kind_next = kind == 4'd9 ? 4'd0 : kind + 4'd1;
    end
    rd_group <= group_next;
    kind <= kind_next;
    side_read.first <= group_next == 7'd0;
    side_read.pad <= group_next == 7'd2;
    side_read.last <= group_next == 7'(GROUPS - 1);
    side_read.chroma <= kind_next >= 4'd8;
    side_read.alpha <= kind_next[0] && kind_next < 4'd8;
  end

  // macro output cycle, then the sample register
  side_t side_mem;
  side_t side_data;
  logic [SAMPLE_W-1:0] sample_data [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      side_mem.valid <= 1'b0;
      side_data.valid <= 1'b0;
    end else begin
      side_mem.valid <= side_read.valid;
      side_data.valid <= side_mem.valid;
    end
  end

  always_ff @(posedge clk) begin
    side_mem[4:0] <= side_read[4:0];
    side_data[4:0] <= side_mem[4:0];
    for (int i = 0; i < 8; i++) begin
      sample_data[i] <= rd_samples[SAMPLE_W*i +: SAMPLE_W];
    end
  end

  // mean
  side_t side_mean;
  logic [SAMPLE_W-1:0] sample_mean [8];
  logic [5:0] mean;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_mean.valid <= 1'b0;
    end else begin
      side_mean.valid <= side_data.valid;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [13:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + 14'(signed'(sample_data[i]));
    end
    mean <= side_data.chroma ? sum[13:8] : sum[10:5];
    side_mean[4:0] <= side_data[4:0];
    sample_mean <= sample_data;
  end

  // step of the tile, from the start or from the decision in this clock
  logic next_known;
  logic [STEP_W-1:0] next_step;
  logic [TLEN_W-1:0] next_length;
  logic [STEP_W-1:0] tile_step;
  logic [TLEN_W-1:0] tile_length;
  logic [STEP_W-1:0] mean_step;

  assign mean_step = !side_mean.first ? tile_step : next_known ? next_step : dec_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_known <= 1'b0;
    end else if (start) begin
      next_known <= start_decided | dec_valid;
    end else if (dec_valid) begin
      next_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    // an undecided tile can get its decision in the start clock itself
    if (start && !start_decided && dec_valid) begin
      next_step <= dec_step;
      next_length <= dec_length;
    end else if (start) begin
      next_step <= start_step;
      next_length <= start_length;
    end else if (dec_valid && !next_known) begin
      next_step <= dec_step;
      next_length <= dec_length;
    end
    if (side_mean.valid && side_mean.first) begin
      tile_step <= mean_step;
      tile_length <= next_known ? next_length : dec_length;
    end
  end

  // residual, with the scale of the step registered alongside
  side_t side_res;
  logic [STEP_W-1:0] res_step;
  logic [5:0] res_mean;
  logic [8*RES_W-1:0] residual;
  logic [7:0] res_scale;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_res.valid <= 1'b0;
    end else begin
      side_res.valid <= side_mean.valid;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [RES_W-1:0] base;
    step_entry_t entry;
    if (side_mean.chroma) begin
      base = RES_W'(signed'({mean, 5'b10000}));
    end else begin
      base = RES_W'({1'b0, mean, 2'b10});
    end
    for (int i = 0; i < 8; i++) begin
      residual[RES_W*i +: RES_W] <= RES_W'(signed'(sample_mean[i])) - base;
    end
    entry = step_entry(cfg_steps, mean_step);
    res_scale <= entry.scale;
    res_step <= mean_step;
    res_mean <= mean;
    side_res[4:0] <= side_mean[4:0];
  end

  // E8 point
  logic coset;
  logic [8*POINT_W-1:0] point;

  fbc_e8_quant #(
    .RESIDUAL_W(RES_W),
    .CLASS_FIXED(1'b0)
  ) u_quant (
    .stage_clk({4{clk}}),
    .res(residual),
    .scale(res_scale),
    .chroma(side_res.chroma),
    .coset(coset),
    .point(point)
  );

  side_t side_quant [E8_LATENCY];
  logic [E8_LATENCY-1:0] quant_valid;
  logic [STEP_W-1:0] quant_step [E8_LATENCY];
  logic [5:0] quant_mean [E8_LATENCY];
  logic [2:0] quant_k;

  // valid bits apart, so that no two processes write side_quant
  always_ff @(posedge clk) begin
    if (rst) begin
      quant_valid <= '0;
    end else begin
      quant_valid <= {quant_valid[E8_LATENCY-2:0], side_res.valid};
    end
  end

  // k is looked up a stage ahead of its use
  always_ff @(posedge clk) begin
    step_entry_t entry;
    side_quant[0][4:0] <= side_res[4:0];
    quant_step[0] <= res_step;
    quant_mean[0] <= res_mean;
    for (int s = 1; s < E8_LATENCY; s++) begin
      side_quant[s][4:0] <= side_quant[s-1][4:0];
      quant_step[s] <= quant_step[s-1];
      quant_mean[s] <= quant_mean[s-1];
    end
    entry = step_entry(cfg_steps, quant_step[E8_LATENCY-2]);
    if (side_quant[E8_LATENCY-2].chroma) begin
      quant_k <= entry.k_chroma;
    end else if (side_quant[E8_LATENCY-2].alpha) begin
      quant_k <= entry.k_alpha;
    end else begin
      quant_k <= entry.k_luma;
    end
  end

  // code length, the same unit as the trial's
  logic [8*4-1:0] coord_len;
  logic [GLEN_W-1:0] group_len;

  fbc_code_len u_len (
    .stage_clk({2{clk}}),
    .point(point),
    .k(quant_k),
    .coord_len(coord_len),
    .length(group_len)
  );

  // Rice code of each coordinate, LSB first
  side_t side_field;
  logic [STEP_W-1:0] field_step;
  logic [6:0] field_head;
  logic [14:0] field [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      side_field.valid <= 1'b0;
    end else begin
      side_field.valid <= quant_valid[E8_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic signed [POINT_W-1:0] v;
      logic [POINT_W-1:0] u;
      logic [POINT_W-1:0] q;
      logic [6:0] remainder;
      logic [14:0] rice;
      v = point[POINT_W*i +: POINT_W];
      if (i == 7) begin
        v = v >>> 1;
      end
      u = {v[POINT_W-2:0], 1'b0} ^ {POINT_W{v[POINT_W-1]}};
      q = u >> quant_k;
      remainder = 7'(u) & ~(7'h7f << quant_k);
      if (q < POINT_W'(5)) begin
        rice = (15'(remainder) << (q[2:0] + 3'd1)) | ~(15'h7fff << q[2:0]);
      end else begin
        rice = {1'b0, u, 5'b11111};
      end
      field[i] <= rice;
    end
    field_head <= {coset, quant_mean[E8_LATENCY-1]};
    field_step <= quant_step[E8_LATENCY-1];
    side_field[4:0] <= side_quant[E8_LATENCY-1][4:0];
  end

  // merge four coordinates
  side_t side_quad;
  logic [STEP_W-1:0] quad_step;
  logic [6:0] quad_head;
  logic [59:0] quad [2];
  logic [5:0] quad_len;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_quad.valid <= 1'b0;
    end else begin
      side_quad.valid <= side_field.valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [59:0] merged;
      logic [5:0] offset;
      merged = '0;
      offset = '0;
      for (int i = 0; i < 4; i++) begin
        merged = merged | (60'(field[4*h+i]) << offset);
        offset = offset + 6'(coord_len[4*(4*h+i) +: 4]);
      end
      quad[h] <= merged;
      if (h == 0) begin
        quad_len <= offset;
      end
    end
    quad_head <= field_head;
    quad_step <= field_step;
    side_quad[4:0] <= side_field[4:0];
  end

  // group code
  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= side_quad.valid;
    end
  end

  always_ff @(posedge clk) begin
    code_bits <= {(120'(quad[1]) << quad_len) | 120'(quad[0]), quad_head};
    code_len <= group_len;
    code_step <= quad_step;
    code_first <= side_quad.first;
    code_pad <= side_quad.pad;
    code_last <= side_quad.last;
  end

  // tile length against the trial's count
  logic [TLEN_W-1:0] check_total;
  logic [TLEN_W-1:0] check_expect;
  logic [TLEN_W-1:0] check_sum;

  always_comb begin
    check_sum = (code_first ? TLEN_W'(HEADER_BITS) : check_total) + TLEN_W'(code_len);
    if (code_pad && check_sum < TLEN_W'(WORD_W)) begin
      check_sum = TLEN_W'(WORD_W);
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid) begin
      check_total <= check_sum;
    end
    if (side_quad.valid && side_quad.first) begin
      check_expect <= tile_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(code_valid && code_last && check_sum != check_expect))
        else $error("coder: tile length %0d differs from the trial's %0d", check_sum, check_expect);
      assert (!(side_mean.valid && side_mean.first && !next_known && !dec_valid))
        else $error("coder: no step for the tile at the mean stage");
      assert (!(start && rd_en && rd_group != 7'(GROUPS - 1)))
        else $error("coder: start while reading");
    end
  end

endmodule
