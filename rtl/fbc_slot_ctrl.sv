// Slot control: the 16 tile slots are used in arrival order as a ring. Kept
// tiles are written, decided and coded in that order, so one pointer for each
// event finds the slot it belongs to. A discarded tile gives its slot back and
// the next tile takes the same one. A slot is started on the coder once it is
// written and its decision is due (early pulse) or known, and freed when the
// coder has issued its last read. Each slot's tag, and the start registers,
// sit on clock gates of their own and take an edge only when they load.
module fbc_slot_ctrl
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 tile_open,
  input  logic [TAG_W-1:0]     tile_tag,
  input  logic                 tile_discard,
  input  logic                 tile_written,
  input  logic                 dec_valid,
  input  logic [STEP_W-1:0]    dec_step,
  input  logic [TLEN_W-1:0]    dec_length,
  input  logic                 dec_early,
  input  logic                 coder_ready,
  input  logic                 rd_en,
  input  logic [6:0]           rd_group,
  input  logic                 out_free,
  output logic [3:0]           wr_slot,
  output logic                 slot_free,
  output logic                 tiles_held,
  output logic                 start,
  output logic [3:0]           start_slot,
  output logic [TAG_W-1:0]     start_tag,
  output logic                 start_decided,
  output logic [STEP_W-1:0]    start_step,
  output logic [TLEN_W-1:0]    start_length,
  output logic                 out_reserve
);

  logic [3:0] alloc_ptr;
  logic [3:0] open_slot;
  logic [3:0] written_ptr;
  logic [3:0] early_ptr;
  logic [3:0] dec_ptr;
  logic [3:0] code_ptr;
  logic [3:0] free_ptr;
  logic [4:0] held;

  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] early;
  logic [SLOTS-1:0] decided;
  logic [STEP_W-1:0] step [SLOTS];
  logic [TLEN_W-1:0] length [SLOTS];
  // Packed: each slot's tag loads on a clock of its own, and an unpacked array written on several clocks
  // reads as a memory.
  logic [SLOTS-1:0][TAG_W-1:0] tag;

  assign wr_slot = tile_open ? alloc_ptr : open_slot;
  assign slot_free = held != 5'(SLOTS);
  assign tiles_held = held != '0;
  assign out_reserve = start;

  // events
  logic release_slot;
  logic can_start;

  assign release_slot = rd_en && rd_group == 7'(GROUPS - 1);
  logic head_written;
  logic head_due;

  // the events of this clock count for the head slot too
  assign head_written = written[code_ptr] || (tile_written && written_ptr == code_ptr);
  assign head_due = early[code_ptr] || decided[code_ptr] || (dec_early && early_ptr == code_ptr);
  assign can_start = head_written && head_due && coder_ready && out_free && !start;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      open_slot <= '0;
      written_ptr <= '0;
      early_ptr <= '0;
      dec_ptr <= '0;
      code_ptr <= '0;
      free_ptr <= '0;
      held <= '0;
      written <= '0;
      early <= '0;
      decided <= '0;
      start <= 1'b0;
    end else begin
      // allocation
      if (tile_open) begin
        open_slot <= alloc_ptr;
        alloc_ptr <= alloc_ptr + 4'd1;
      end else if (tile_discard) begin
        alloc_ptr <= open_slot;
      end
      held <= held + 5'(tile_open) - 5'(tile_discard) - 5'(release_slot);

      // progress of kept tiles
      if (tile_written) begin
        written[written_ptr] <= 1'b1;
        written_ptr <= written_ptr + 4'd1;
      end
      if (dec_early) begin
        early[early_ptr] <= 1'b1;
        early_ptr <= early_ptr + 4'd1;
      end
      if (dec_valid) begin
        decided[dec_ptr] <= 1'b1;
        dec_ptr <= dec_ptr + 4'd1;
      end

      // coder start, the out buffer entry reserved with it
      start <= can_start;
      if (can_start) begin
        code_ptr <= code_ptr + 4'd1;
      end

      // the coder's last read frees the oldest slot
      if (release_slot) begin
        free_ptr <= free_ptr + 4'd1;
        written[free_ptr] <= 1'b0;
        early[free_ptr] <= 1'b0;
        decided[free_ptr] <= 1'b0;
      end
    end
  end

  // slot contents
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic tag_clk;

    fbc_clock_gate #(.BANK(1'b1)) u_tag_gate (
      .clk(clk),
      .rst(rst),
      .en(tile_open && alloc_ptr == 4'(i)),
      .scan_en(scan_en),
      .gclk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag[i] <= tile_tag;
    end
  end

  // Only the three step bits of a slot's decision reach the coder's logic, too few
  // for a gate of their own.
  always_ff @(posedge clk) begin
    if (dec_valid) begin
      step[dec_ptr] <= dec_step;
      length[dec_ptr] <= dec_length;
    end
  end

  // start registers
  logic start_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_start_gate (
    .clk(clk),
    .rst(rst),
    .en(can_start),
    .scan_en(scan_en),
    .gclk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_slot <= code_ptr;
    start_tag <= tag[code_ptr];
    if (dec_valid && dec_ptr == code_ptr) begin
      start_decided <= 1'b1;
      start_step <= dec_step;
      start_length <= dec_length;
    end else begin
      start_decided <= decided[code_ptr];
      start_step <= step[code_ptr];
      start_length <= length[code_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tile_open && tile_discard))
        else $error("slot_ctrl: open and discard in one clock");
      assert (!(tile_open && held == 5'(SLOTS)))
        else $error("slot_ctrl: tile opened with no free slot");
      assert (!(release_slot && !written[free_ptr]))
        else $error("slot_ctrl: release of a slot that was not written");
    end
  end

endmodule
