// Packer: appends group codes to a bit buffer and writes a 128-bit word
// whenever one is full, at most one word a clock. Bits above the fill are
// always zero, so padding only moves the fill: to 128 after group 2 and to the
// next word boundary after group 79. The word that ends a tile may still be in
// the buffer when the next tile's first group arrives, which is then placed
// above it.
module fbc_packer
  import fbc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    busy,
  input  logic                    scan_en,
  input  logic                    code_valid,
  input  logic [CODE_W-1:0]       code_bits,
  input  logic [GLEN_W-1:0]       code_len,
  input  logic                    code_first,
  input  logic [STEP_W-1:0]       code_step,
  input  logic                    code_pad,
  input  logic                    code_last,
  output logic                    wr_valid,
  output logic [WORD_IDX_W-1:0]   wr_word,
  output logic [WORD_W-1:0]       wr_data,
  output logic                    wr_end,
  output logic [WORD_IDX_W:0]     wr_words
);

  // one pending word plus a first group with its header
  localparam int INSERT_W = CODE_W + HEADER_BITS;
  localparam int BUFFER_W = WORD_W + INSERT_W + 1;
  localparam int FILL_W = 9;

  logic [BUFFER_W-1:0] buffer;
  logic [FILL_W-1:0] fill;
  logic [WORD_IDX_W-1:0] word_index;
  logic [1:0] end_words;

  // insert
  logic [INSERT_W-1:0] insert_bits;
  logic [FILL_W-1:0] insert_len;
  logic [BUFFER_W-1:0] merged;
  logic [FILL_W-1:0] total;
  logic [1:0] end_now;
  logic emit;
  logic emit_end;

  always_comb begin
    if (code_first) begin
      insert_bits = {code_bits, HEADER_BITS'(code_step)};
      insert_len = FILL_W'(code_len) + FILL_W'(HEADER_BITS);
    end else begin
      insert_bits = INSERT_W'(code_bits);
      insert_len = FILL_W'(code_len);
    end
    if (!code_valid) begin
      insert_bits = '0;
      insert_len = '0;
    end

    merged = buffer | (BUFFER_W'(insert_bits) << fill);
    total = fill + insert_len;

    // word 0 closes after group 2
    if (code_valid && code_pad && word_index == '0 && total < FILL_W'(WORD_W)) begin
      total = FILL_W'(WORD_W);
    end

    // the tile ends on a word boundary
    end_now = end_words;
    if (code_valid && code_last) begin
      if (total[6:0] != '0) begin
        total = {total[FILL_W-1:7] + 2'd1, 7'd0};
      end
      end_now = total[8:7];
    end

    emit = total >= FILL_W'(WORD_W);
    emit_end = emit && end_now == 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer <= '0;
      fill <= '0;
      word_index <= '0;
      end_words <= '0;
      wr_valid <= 1'b0;
      wr_end <= 1'b0;
    end else begin
      wr_valid <= emit;
      wr_end <= emit_end;
      if (emit) begin
        buffer <= merged >> WORD_W;
        fill <= total - FILL_W'(WORD_W);
        end_words <= end_now == 2'd0 ? 2'd0 : end_now - 2'd1;
        word_index <= emit_end ? '0 : word_index + 1'b1;
      end else begin
        buffer <= merged;
        fill <= total;
        end_words <= end_now;
      end
    end
  end

  // the write word loads once a word is full, on a gate that takes the packer's busy flag
  logic word_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_word_gate (.clk(core_clk), .rst(rst), .en(busy & emit), .scan_en(scan_en), .gclk(word_clk));

  always_ff @(posedge word_clk) begin
    wr_data <= merged[WORD_W-1:0];
    wr_word <= word_index;
    wr_words <= (WORD_IDX_W + 1)'(word_index) + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(code_valid && code_pad && end_words != 2'd0))
        else $error("packer: previous tile still in the buffer at group 2");
      assert (!(code_valid && code_first && end_words > 2'd1))
        else $error("packer: two words of the previous tile pending at a new tile");
      assert (!(code_valid && !code_first && code_len > GLEN_W'(CODE_W)))
        else $error("packer: group code too long");
      assert (32'(fill) + 32'(insert_len) <= BUFFER_W)
        else $error("packer: buffer overflow");
    end
  end

endmodule
