// YCoCg-R of the four pixels of a quad and the quad's chroma sums, in two
// stages. We use t = (R + B) >> 1 and Y = (G + t) >> 1, which equal the
// lifting steps of the specification, so each stage holds one add per pixel.
// The quad's Cg sum is taken as sum(G) - sum(t), which needs no per-pixel Cg,
// and the quad's luma sum as (sum(G) + sum(t) - ones) / 2, where ones counts
// the pixels with G + t odd, so the grouper gets it without another add.
module fbc_color (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [5:0]   beat_index,
  input  logic [3:0]   beat_slot,
  output logic         quad_valid,
  output logic [5:0]   quad_index,
  output logic [3:0]   quad_slot,
  output logic [31:0]  quad_luma,
  output logic [31:0]  quad_alpha,
  output logic [10:0]  quad_co,
  output logic [10:0]  quad_cg,
  output logic [9:0]   quad_luma_sum,
  output logic [9:0]   quad_alpha_sum
);

  // stage 1: t, Co and sum of G
  logic        s1_valid;
  logic [5:0]  s1_index;
  logic [3:0]  s1_slot;
  logic [31:0] s1_t;
  logic [31:0] s1_green;
  logic [31:0] s1_alpha;
  logic [35:0] s1_co;
  logic [9:0]  s1_green_sum;

  logic [31:0] t_next;
  logic [35:0] co_next;
  logic [9:0]  green_sum_next;

  always_comb begin
    green_sum_next = 10'd0;
    for (int p = 0; p < 4; p++) begin
      logic [7:0] red;
      logic [7:0] green;
      logic [7:0] blue;
      logic [8:0] red_blue;
      red = beat_data[32*p +: 8];
      green = beat_data[32*p+8 +: 8];
      blue = beat_data[32*p+16 +: 8];
      red_blue = {1'b0, red} + {1'b0, blue};
      t_next[8*p +: 8] = red_blue[8:1];
      co_next[9*p +: 9] = {1'b0, red} - {1'b0, blue};
      green_sum_next = green_sum_next + {2'b00, green};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= beat_valid;
    end
  end

  // each stage loads only with a beat, since the next reads it only then
  logic s1_clk;
  logic s2_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_s1_gate (.clk(clk), .rst(rst), .en(beat_valid), .scan_en(scan_en), .gclk(s1_clk));
  fbc_clock_gate #(.BANK(1'b1)) u_s2_gate (.clk(clk), .rst(rst), .en(s1_valid), .scan_en(scan_en), .gclk(s2_clk));

  always_ff @(posedge s1_clk) begin
    s1_index <= beat_index;
    s1_slot <= beat_slot;
    s1_t <= t_next;
    s1_co <= co_next;
    s1_green_sum <= green_sum_next;
    for (int p = 0; p < 4; p++) begin
      s1_green[8*p +: 8] <= beat_data[32*p+8 +: 8];
      s1_alpha[8*p +: 8] <= beat_data[32*p+24 +: 8];
    end
  end

  // stage 2: Y and the chroma sums
  logic [31:0] luma_next;
  logic [10:0] co_sum_next;
  logic [10:0] t_sum;
  logic [2:0]  odd_count;
  logic [10:0] luma_sum_next;
  logic [9:0]  alpha_sum_next;

  always_comb begin
    co_sum_next = 11'd0;
    t_sum = 11'd0;
    odd_count = 3'd0;
    alpha_sum_next = 10'd0;
    for (int p = 0; p < 4; p++) begin
      logic [8:0] green_t;
      green_t = {1'b0, s1_green[8*p +: 8]} + {1'b0, s1_t[8*p +: 8]};
      luma_next[8*p +: 8] = green_t[8:1];
      co_sum_next = co_sum_next + {{2{s1_co[9*p+8]}}, s1_co[9*p +: 9]};
      t_sum = t_sum + {3'b000, s1_t[8*p +: 8]};
      odd_count = odd_count + {2'b00, s1_green[8*p] ^ s1_t[8*p]};
      alpha_sum_next = alpha_sum_next + {2'b00, s1_alpha[8*p +: 8]};
    end
    luma_sum_next = {1'b0, s1_green_sum} + t_sum - {8'd0, odd_count};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    quad_index <= s1_index;
    quad_slot <= s1_slot;
    quad_luma <= luma_next;
    quad_alpha <= s1_alpha;
    quad_co <= co_sum_next;
    quad_cg <= {1'b0, s1_green_sum} - t_sum;
    quad_luma_sum <= luma_sum_next[10:1];
    quad_alpha_sum <= alpha_sum_next;
  end

endmodule
