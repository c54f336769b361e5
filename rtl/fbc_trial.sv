// Trial quantizer: measures a tile's code length at every step while the tile
// streams in. Each of the two lanes (luma and alpha, chroma) quantizes one
// group a clock at all NUM_STEPS entries and adds the group lengths to one
// counter per entry. When both lanes have counted their last group, the lane
// counts are added and the lowest entry that fits in a tile is chosen.
// Every stage of a lane is a register bank on a clock gate of its own, opened
// by the valid of the group that enters the stage, so a bank holds while no
// group passes it.
module fbc_trial
  import fbc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        busy,
  input  logic                        scan_en,
  input  logic                        la_valid,
  input  logic                        la_alpha,
  input  logic                        la_first,
  input  logic                        la_last,
  input  logic [5:0]                  la_mean,
  input  logic [8*RES_W-1:0]          la_res,
  input  logic                        ch_valid,
  input  logic                        ch_first,
  input  logic                        ch_last,
  input  logic [8*RES_W-1:0]          ch_res,
  input  logic [NUM_PROG*ENTRY_W-1:0] cfg_steps,
  input  logic                        cfg_copying,
  output logic                        dec_valid,
  output logic [STEP_W-1:0]           dec_step,
  output logic [TLEN_W-1:0]           dec_length,
  output logic                        dec_early
);

  localparam int LUMA_RES_W = 9;
  localparam int DEPTH = E8_LATENCY + LEN_LATENCY;
  localparam int EARLY_TAP = DEPTH + 1 - DEC_LEAD;

  // luma and alpha residuals fit in 9 bits
  logic [8*LUMA_RES_W-1:0] la_res_narrow;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      la_res_narrow[LUMA_RES_W*i +: LUMA_RES_W] = la_res[RES_W*i +: LUMA_RES_W];
    end
  end

  // lane control pipelines
  logic [DEPTH:1] la_valid_pipe;
  logic [DEPTH:1] la_first_pipe;
  logic [DEPTH:1] la_last_pipe;
  logic [DEPTH:1] la_alpha_pipe;
  logic [DEPTH:1] ch_valid_pipe;
  logic [DEPTH:1] ch_first_pipe;
  logic [DEPTH:1] ch_last_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      la_valid_pipe <= '0;
      ch_valid_pipe <= '0;
    end else begin
      la_valid_pipe <= {la_valid_pipe[DEPTH-1:1], la_valid};
      ch_valid_pipe <= {ch_valid_pipe[DEPTH-1:1], ch_valid};
    end
  end

  always_ff @(posedge clk) begin
    la_first_pipe <= {la_first_pipe[DEPTH-1:1], la_first};
    la_last_pipe <= {la_last_pipe[DEPTH-1:1], la_last};
    la_alpha_pipe <= {la_alpha_pipe[DEPTH-1:1], la_alpha};
    ch_first_pipe <= {ch_first_pipe[DEPTH-1:1], ch_first};
    ch_last_pipe <= {ch_last_pipe[DEPTH-1:1], ch_last};
  end

  wire la_count = la_valid_pipe[DEPTH];
  wire ch_count = ch_valid_pipe[DEPTH];
  wire la_restart = la_count & la_first_pipe[DEPTH];
  wire ch_restart = ch_count & ch_first_pipe[DEPTH];
  wire la_end = la_count & la_last_pipe[DEPTH];
  wire ch_end = ch_count & ch_last_pipe[DEPTH];

  // Stage clocks. Stage s loads the group that the lane's valid pipeline holds
  // at tap s: the quantizer takes taps 0 to 3, the length unit taps 4 and 5 and
  // the lane counters tap 6. The unit's busy flag is part of every enable, so
  // no bank sees an edge that the trial gate would not pass.
  logic [DEPTH:0] la_stage_valid;
  logic [DEPTH:0] ch_stage_valid;
  logic [DEPTH:0] la_stage_clk;
  logic [DEPTH:0] ch_stage_clk;

  assign la_stage_valid = {la_valid_pipe, la_valid};
  assign ch_stage_valid = {ch_valid_pipe, ch_valid};

  for (genvar s = 0; s <= DEPTH; s++) begin : g_stage
    fbc_clock_gate #(.BANK(1'b1)) u_la_gate (
      .clk(core_clk),
      .rst(rst),
      .en(busy & la_stage_valid[s]),
      .scan_en(scan_en),
      .gclk(la_stage_clk[s])
    );

    fbc_clock_gate #(.BANK(1'b1)) u_ch_gate (
      .clk(core_clk),
      .rst(rst),
      .en(busy & ch_stage_valid[s]),
      .scan_en(scan_en),
      .gclk(ch_stage_clk[s])
    );
  end

  // pad after the lane's third group, which is group 2 of the tile
  logic [1:0] la_index;
  logic [1:0] la_index_now;
  logic la_pad;

  assign la_index_now = la_restart ? 2'd0 : la_index;
  assign la_pad = la_index_now == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      la_index <= 2'd3;
    end else if (la_count && la_index_now != 2'd3) begin
      la_index <= la_index_now + 2'd1;
    end
  end

  // The step table copies load in the clocks after a configuration copy, which
  // ends before the first tile is taken. Never gate them by a lane's valid:
  // the first group after a new table would be scaled with the old entry.
  logic entry_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_entry_gate (
    .clk(core_clk),
    .rst(rst),
    .en(busy & cfg_copying),
    .scan_en(scan_en),
    .gclk(entry_clk)
  );

  // candidates
  logic [TLEN_W-1:0] la_total [NUM_STEPS];
  logic [TLEN_W-1:0] ch_total [NUM_STEPS];

  for (genvar j = 0; j < NUM_STEPS; j++) begin : g_step
    step_entry_t la_entry;
    step_entry_t ch_entry;
    logic la_coset;
    logic ch_coset;
    logic [8*POINT_W-1:0] la_point;
    logic [8*POINT_W-1:0] ch_point;
    logic [8*4-1:0] la_coord_len;
    logic [8*4-1:0] ch_coord_len;
    logic [GLEN_W-1:0] la_length;
    logic [GLEN_W-1:0] ch_length;
    logic [2:0] la_k;

    // Each lane keeps its own copy of the entry, so that the scale's fan-out
    // into the multipliers stays inside the lane. The table changes only while idle.
    if (j < NUM_PROG) begin : g_prog
      always_ff @(posedge entry_clk) begin
        la_entry <= cfg_steps[ENTRY_W*j +: ENTRY_W];
        ch_entry <= cfg_steps[ENTRY_W*j +: ENTRY_W];
      end
    end else begin : g_const
      assign la_entry = '{k_chroma: 3'd0, k_alpha: 3'd0, k_luma: 3'd0, scale: 8'd1};
      assign ch_entry = '{k_chroma: 3'd0, k_alpha: 3'd0, k_luma: 3'd0, scale: 8'd1};
    end

    // k of the group entering the length unit, chosen a clock ahead
    always_ff @(posedge la_stage_clk[E8_LATENCY-1]) begin
      la_k <= la_alpha_pipe[E8_LATENCY-1] ? la_entry.k_alpha : la_entry.k_luma;
    end

    fbc_e8_quant #(
      .RESIDUAL_W(LUMA_RES_W),
      .CLASS_FIXED(1'b1)
    ) u_la_quant (
      .stage_clk(la_stage_clk[E8_LATENCY-1:0]),
      .res(la_res_narrow),
      .scale(la_entry.scale),
      .chroma(1'b0),
      .coset(la_coset),
      .point(la_point)
    );

    fbc_code_len u_la_len (
      .stage_clk(la_stage_clk[DEPTH-1:E8_LATENCY]),
      .point(la_point),
      .k(la_k),
      .coord_len(la_coord_len),
      .length(la_length)
    );

    fbc_e8_quant #(
      .RESIDUAL_W(RES_W),
      .CLASS_FIXED(1'b1)
    ) u_ch_quant (
      .stage_clk(ch_stage_clk[E8_LATENCY-1:0]),
      .res(ch_res),
      .scale(ch_entry.scale),
      .chroma(1'b1),
      .coset(ch_coset),
      .point(ch_point)
    );

    fbc_code_len u_ch_len (
      .stage_clk(ch_stage_clk[DEPTH-1:E8_LATENCY]),
      .point(ch_point),
      .k(ch_entry.k_chroma),
      .coord_len(ch_coord_len),
      .length(ch_length)
    );

    // lane counters, the luma and alpha one starting with the header
    always_ff @(posedge la_stage_clk[DEPTH]) begin
      logic [TLEN_W-1:0] la_sum;
      la_sum = (la_restart ? TLEN_W'(HEADER_BITS) : la_total[j]) + TLEN_W'(la_length);
      if (la_pad && la_sum < TLEN_W'(WORD_W)) begin
        la_sum = TLEN_W'(WORD_W);
      end
      la_total[j] <= la_sum;
    end

    always_ff @(posedge ch_stage_clk[DEPTH]) begin
      ch_total[j] <= (ch_restart ? '0 : ch_total[j]) + TLEN_W'(ch_length);
    end
  end

  // both lanes final
  logic la_done;
  logic ch_done;
  logic launch;

  assign launch = la_done & ch_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      la_done <= 1'b0;
      ch_done <= 1'b0;
    end else begin
      la_done <= la_end | (la_done & ~launch);
      ch_done <= ch_end | (ch_done & ~launch);
    end
  end

  // early tap, the same rule DEC_LEAD clocks ahead
  logic la_seen;
  logic ch_seen;

  assign dec_early = la_seen & ch_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      la_seen <= 1'b0;
      ch_seen <= 1'b0;
    end else begin
      la_seen <= (la_valid_pipe[EARLY_TAP] & la_last_pipe[EARLY_TAP]) | (la_seen & ~dec_early);
      ch_seen <= (ch_valid_pipe[EARLY_TAP] & ch_last_pipe[EARLY_TAP]) | (ch_seen & ~dec_early);
    end
  end

  // tile sums and the lowest entry that fits
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    logic [TLEN_W-1:0] sum [NUM_STEPS];
    logic [STEP_W-1:0] pick;
    pick = STEP_W'(NUM_STEPS - 1);
    for (int j = NUM_STEPS - 1; j >= 0; j--) begin
      sum[j] = la_total[j] + ch_total[j];
      if (j < NUM_STEPS - 1 && sum[j] <= TLEN_W'(TILE_BITS)) begin
        pick = STEP_W'(j);
      end
    end
    if (launch) begin
      dec_step <= pick;
      dec_length <= sum[pick];
    end
  end

  // a lane must not restart while its count waits for the other lane
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(la_count && la_done && !launch))
        else $error("trial: luma/alpha lane restarted before the decision");
      assert (!(ch_count && ch_done && !launch))
        else $error("trial: chroma lane restarted before the decision");
      assert (!(dec_valid && dec_length > TLEN_W'(TILE_BITS)))
        else $error("trial: the coarsest entry does not fit");
    end
  end

endmodule
