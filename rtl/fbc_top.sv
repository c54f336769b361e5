// hamartia-fbc top level: the units of the core on core_clk, the register
// ring node on ring_clk, a reset synchronizer per domain and the clock gates
// of the trial, coder and packer. Handshake outputs are registers gated by the
// raw reset of their domain. Scan chains are stitched in the layout, so
// scan_out is tied low here.
module fbc_top
  import fbc_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               pix_valid,
  input  logic [127:0]       pix_data,
  input  logic [TAG_W-1:0]   pix_tag,
  input  logic               pix_last,
  input  logic               cmp_ready,
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic [7:0]         ring_in_data,
  input  logic               ring_in_frame,
  input  logic               scan_en,
  input  logic [8:0]         scan_in,
  output logic               pix_ready,
  output logic               cmp_valid,
  output logic [127:0]       cmp_data,
  output logic [TAG_W-1:0]   cmp_tag,
  output logic [7:0]         ring_out_data,
  output logic               ring_out_frame,
  output logic [8:0]         scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;

  fbc_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n(core_rst_n), .rst(core_rst));
  fbc_reset_sync u_ring_reset_sync (.clk(ring_clk), .rst_n(ring_rst_n), .rst(ring_rst));

  // configuration and status
  logic [NUM_PROG*ENTRY_W-1:0] cfg_steps;
  logic                        accept_tiles;
  logic                        cfg_load;
  logic                        cfg_copying;
  logic                        core_empty;

  // input port
  logic               pix_ready_reg;
  logic               beat_valid;
  logic [127:0]       beat_data;
  logic [5:0]         beat_index;
  logic [3:0]         beat_slot;
  logic [3:0]         wr_slot;
  logic               tile_open;
  logic [TAG_W-1:0]   tile_tag;
  logic               tile_discard;
  logic               tile_in;
  logic               pix_error;
  logic               input_idle;
  logic               slot_free;

  fbc_in_port u_in_port (
    .clk(core_clk),
    .rst(core_rst),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_tag(pix_tag),
    .pix_last(pix_last),
    .accept_tiles(accept_tiles),
    .slot_free(slot_free),
    .wr_slot(wr_slot),
    .pix_ready_reg(pix_ready_reg),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_slot(beat_slot),
    .tile_open(tile_open),
    .tile_tag(tile_tag),
    .tile_discard(tile_discard),
    .tile_in(tile_in),
    .pix_error(pix_error),
    .input_idle(input_idle)
  );

  assign pix_ready = pix_ready_reg & core_rst_n;

  // color
  logic        quad_valid;
  logic [5:0]  quad_index;
  logic [3:0]  quad_slot;
  logic [31:0] quad_luma;
  logic [31:0] quad_alpha;
  logic [10:0] quad_co;
  logic [10:0] quad_cg;
  logic [9:0]  quad_luma_sum;
  logic [9:0]  quad_alpha_sum;

  fbc_color u_color (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_slot(beat_slot),
    .quad_valid(quad_valid),
    .quad_index(quad_index),
    .quad_slot(quad_slot),
    .quad_luma(quad_luma),
    .quad_alpha(quad_alpha),
    .quad_co(quad_co),
    .quad_cg(quad_cg),
    .quad_luma_sum(quad_luma_sum),
    .quad_alpha_sum(quad_alpha_sum)
  );

  // grouper
  logic               la_valid;
  logic               la_alpha;
  logic               la_first;
  logic               la_last;
  logic [5:0]         la_mean;
  logic [8*RES_W-1:0] la_res;
  logic               ch_valid;
  logic               ch_first;
  logic               ch_last;
  logic [8*RES_W-1:0] ch_res;
  logic               la_write;
  logic [3:0]         la_write_slot;
  logic [2:0]         la_write_block;
  logic [1:0]         la_write_pair;
  logic [63:0]        write_luma;
  logic [63:0]        write_alpha;
  logic               ch_write;
  logic [3:0]         ch_write_slot;
  logic [2:0]         ch_write_block;
  logic               ch_write_half;
  logic [43:0]        write_co;
  logic [43:0]        write_cg;
  logic               tile_written;

  fbc_grouper u_grouper (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .quad_valid(quad_valid),
    .quad_index(quad_index),
    .quad_slot(quad_slot),
    .quad_luma(quad_luma),
    .quad_alpha(quad_alpha),
    .quad_co(quad_co),
    .quad_cg(quad_cg),
    .quad_luma_sum(quad_luma_sum),
    .quad_alpha_sum(quad_alpha_sum),
    .la_valid(la_valid),
    .la_alpha(la_alpha),
    .la_first(la_first),
    .la_last(la_last),
    .la_mean(la_mean),
    .la_res(la_res),
    .ch_valid(ch_valid),
    .ch_first(ch_first),
    .ch_last(ch_last),
    .ch_res(ch_res),
    .la_write(la_write),
    .la_write_slot(la_write_slot),
    .la_write_block(la_write_block),
    .la_write_pair(la_write_pair),
    .write_luma(write_luma),
    .write_alpha(write_alpha),
    .ch_write(ch_write),
    .ch_write_slot(ch_write_slot),
    .ch_write_block(ch_write_block),
    .ch_write_half(ch_write_half),
    .write_co(write_co),
    .write_cg(write_cg),
    .tile_written(tile_written)
  );

  // clock gates; each opens on activity and holds open while its pipeline drains
  //
  // The trial keeps its own registered copy of the step table on the gated
  // clock, so its gate also opens after a configuration copy. Otherwise the
  // first group after a copy is scaled with the old entry.
  logic       trial_clk;
  logic       coder_clk;
  logic       packer_clk;
  logic [4:0] trial_hold;
  logic [4:0] coder_hold;
  logic [4:0] packer_hold;
  logic       trial_busy;
  logic       coder_busy;
  logic       packer_busy;
  logic       coder_ready;
  logic       start;
  logic       code_valid;

  assign trial_busy = la_valid | ch_valid | (trial_hold != 5'd0);
  assign coder_busy = start | ~coder_ready | (coder_hold != 5'd0);
  assign packer_busy = code_valid | (packer_hold != 5'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      trial_hold <= 5'd0;
      coder_hold <= 5'd0;
      packer_hold <= 5'd0;
    end else begin
      trial_hold <= (la_valid | ch_valid | cfg_load) ? 5'd31 : trial_hold - 5'(trial_hold != 5'd0);
      coder_hold <= (start | ~coder_ready) ? 5'd31 : coder_hold - 5'(coder_hold != 5'd0);
      packer_hold <= code_valid ? 5'd31 : packer_hold - 5'(packer_hold != 5'd0);
    end
  end

  fbc_clock_gate u_trial_gate (.clk(core_clk), .rst(core_rst), .en(trial_busy), .scan_en(scan_en), .gclk(trial_clk));
  fbc_clock_gate u_coder_gate (.clk(core_clk), .rst(core_rst), .en(coder_busy), .scan_en(scan_en), .gclk(coder_clk));
  fbc_clock_gate u_packer_gate (.clk(core_clk), .rst(core_rst), .en(packer_busy), .scan_en(scan_en), .gclk(packer_clk));

  // trial
  logic              dec_valid;
  logic [STEP_W-1:0] dec_step;
  logic [TLEN_W-1:0] dec_length;
  logic              dec_early;

  fbc_trial u_trial (
    .core_clk(core_clk),
    .clk(trial_clk),
    .rst(core_rst),
    .busy(trial_busy),
    .scan_en(scan_en),
    .la_valid(la_valid),
    .la_alpha(la_alpha),
    .la_first(la_first),
    .la_last(la_last),
    .la_mean(la_mean),
    .la_res(la_res),
    .ch_valid(ch_valid),
    .ch_first(ch_first),
    .ch_last(ch_last),
    .ch_res(ch_res),
    .cfg_steps(cfg_steps),
    .cfg_copying(cfg_copying),
    .dec_valid(dec_valid),
    .dec_step(dec_step),
    .dec_length(dec_length),
    .dec_early(dec_early)
  );

  // slot control
  logic              tiles_held;
  logic [3:0]        start_slot;
  logic [TAG_W-1:0]  start_tag;
  logic              start_decided;
  logic [STEP_W-1:0] start_step;
  logic [TLEN_W-1:0] start_length;
  logic              out_free;
  logic              out_reserve;
  logic              rd_en;
  logic [3:0]        rd_slot;
  logic [6:0]        rd_group;
  logic              rd_chroma;
  logic              rd_alpha;

  fbc_slot_ctrl u_slot_ctrl (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .tile_open(tile_open),
    .tile_tag(tile_tag),
    .tile_discard(tile_discard),
    .tile_written(tile_written),
    .dec_valid(dec_valid),
    .dec_step(dec_step),
    .dec_length(dec_length),
    .dec_early(dec_early),
    .coder_ready(coder_ready),
    .out_free(out_free),
    .rd_en(rd_en),
    .rd_group(rd_group),
    .wr_slot(wr_slot),
    .slot_free(slot_free),
    .tiles_held(tiles_held),
    .start(start),
    .start_slot(start_slot),
    .start_tag(start_tag),
    .start_decided(start_decided),
    .start_step(start_step),
    .start_length(start_length),
    .out_reserve(out_reserve)
  );

  // tile buffer
  logic [8*SAMPLE_W-1:0] rd_samples;

  fbc_tile_buffer u_tile_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .la_write(la_write),
    .la_write_slot(la_write_slot),
    .la_write_block(la_write_block),
    .la_write_pair(la_write_pair),
    .write_luma(write_luma),
    .write_alpha(write_alpha),
    .ch_write(ch_write),
    .ch_write_slot(ch_write_slot),
    .ch_write_block(ch_write_block),
    .ch_write_half(ch_write_half),
    .write_co(write_co),
    .write_cg(write_cg),
    .rd_en(rd_en),
    .rd_slot(rd_slot),
    .rd_group(rd_group),
    .rd_chroma(rd_chroma),
    .rd_alpha(rd_alpha),
    .rd_samples(rd_samples),
    .rd_class()
  );

  // coder
  logic [CODE_W-1:0]  code_bits;
  logic [GLEN_W-1:0]  code_len;
  logic               code_first;
  logic [STEP_W-1:0]  code_step;
  logic               code_pad;
  logic               code_last;

  fbc_coder u_coder (
    .clk(coder_clk),
    .rst(core_rst),
    .start(start),
    .start_slot(start_slot),
    .start_decided(start_decided),
    .start_step(start_step),
    .start_length(start_length),
    .dec_valid(dec_valid),
    .dec_step(dec_step),
    .dec_length(dec_length),
    .cfg_steps(cfg_steps),
    .rd_samples(rd_samples),
    .ready(coder_ready),
    .rd_en(rd_en),
    .rd_slot(rd_slot),
    .rd_group(rd_group),
    .rd_chroma(rd_chroma),
    .rd_alpha(rd_alpha),
    .code_valid(code_valid),
    .code_bits(code_bits),
    .code_len(code_len),
    .code_first(code_first),
    .code_step(code_step),
    .code_pad(code_pad),
    .code_last(code_last)
  );

  // packer
  logic                  wr_valid;
  logic [WORD_IDX_W-1:0] wr_word;
  logic [WORD_W-1:0]     wr_data;
  logic                  wr_end;
  logic [WORD_IDX_W:0]   wr_words;

  fbc_packer u_packer (
    .core_clk(core_clk),
    .clk(packer_clk),
    .rst(core_rst),
    .busy(packer_busy),
    .scan_en(scan_en),
    .code_valid(code_valid),
    .code_bits(code_bits),
    .code_len(code_len),
    .code_first(code_first),
    .code_step(code_step),
    .code_pad(code_pad),
    .code_last(code_last),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_data(wr_data),
    .wr_end(wr_end),
    .wr_words(wr_words)
  );

  // output buffer and east port
  logic cmp_valid_reg;
  logic out_empty;
  logic tile_out;

  fbc_out_buffer u_out_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_data(wr_data),
    .wr_end(wr_end),
    .wr_words(wr_words),
    .out_reserve(out_reserve),
    .reserve_tag(start_tag),
    .cmp_ready(cmp_ready),
    .out_free(out_free),
    .out_empty(out_empty),
    .cmp_valid_reg(cmp_valid_reg),
    .cmp_data(cmp_data),
    .cmp_tag(cmp_tag),
    .tile_out(tile_out)
  );

  assign cmp_valid = cmp_valid_reg & core_rst_n;

  // registers and ring node
  assign core_empty = input_idle & ~tiles_held & out_empty;

  logic        access_start;
  logic [6:0]  access_addr;
  logic        access_write;
  logic        write_commit;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [7:0]  read_status;
  logic [7:0]  write_status;
  logic        ring_out_frame_reg;

  fbc_regs u_regs (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .access_start(access_start),
    .access_addr(access_addr),
    .access_write(access_write),
    .write_commit(write_commit),
    .write_data(write_data),
    .core_empty(core_empty),
    .tile_in(tile_in),
    .tile_out(tile_out),
    .pix_error(pix_error),
    .dec_valid(dec_valid),
    .dec_step(dec_step),
    .in_stall(pix_valid & ~pix_ready_reg),
    .out_stall(cmp_valid_reg & ~cmp_ready),
    .read_data(read_data),
    .read_status(read_status),
    .write_status(write_status),
    .cfg_steps(cfg_steps),
    .active(),
    .cfg_load(cfg_load),
    .cfg_copying(cfg_copying),
    .accept_tiles(accept_tiles)
  );

  fbc_ring_node u_ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .read_data(read_data),
    .read_status(read_status),
    .write_status(write_status),
    .ring_out_data(ring_out_data),
    .ring_out_frame_reg(ring_out_frame_reg),
    .access_start(access_start),
    .access_addr(access_addr),
    .access_write(access_write),
    .write_commit(write_commit),
    .write_data(write_data)
  );

  assign ring_out_frame = ring_out_frame_reg & ring_rst_n;

  assign scan_out = 9'd0;

endmodule
