// West input port. Beats are taken into the input register, counted and
// checked against pix_last. A kept tile is passed on beat by beat. A tile that
// ends early is discarded at its pix_last beat, and a tile whose beat 63 lacks
// pix_last is discarded and the input then drops beats up to the next pix_last.
// pix_ready is registered, so the tile start decision uses the state before the edge.
module fbc_in_port
  import fbc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               pix_valid,
  input  logic [127:0]       pix_data,
  input  logic [TAG_W-1:0]   pix_tag,
  input  logic               pix_last,
  input  logic               accept_tiles,
  input  logic               slot_free,
  input  logic [3:0]         wr_slot,
  output logic               pix_ready_reg,
  output logic               beat_valid,
  output logic [127:0]       beat_data,
  output logic [5:0]         beat_index,
  output logic [3:0]         beat_slot,
  output logic               tile_open,
  output logic [TAG_W-1:0]   tile_tag,
  output logic               tile_discard,
  output logic               tile_in,
  output logic               pix_error,
  output logic               input_idle
);

  logic       take;
  logic [5:0] count;
  logic       dropping;
  logic       tile_end;
  logic       early_last;
  logic       missing_last;
  logic [5:0] count_next;
  logic       dropping_next;

  assign take = pix_valid & pix_ready_reg;
  assign early_last = pix_last & (count != 6'd63);
  assign missing_last = ~pix_last & (count == 6'd63);
  assign tile_end = pix_last | (count == 6'd63);

  // beat count and drop state
  always_comb begin
    count_next = count;
    dropping_next = dropping;
    if (take) begin
      if (dropping) begin
        if (pix_last)
          dropping_next = 1'b0;
      end else if (tile_end) begin
        count_next = 6'd0;
        dropping_next = missing_last;
      end else begin
        count_next = count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 6'd0;
      dropping <= 1'b0;
      pix_ready_reg <= 1'b0;
    end else begin
      count <= count_next;
      dropping <= dropping_next;
      pix_ready_reg <= dropping_next | (count_next != 6'd0) | (accept_tiles & slot_free);
    end
  end

  // beat to the color stage
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take & ~dropping & ~early_last & ~missing_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= pix_data;
      beat_index <= count;
    end
  end

  // tile events; a one-beat tile is never opened
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= 1'b0;
      tile_discard <= 1'b0;
      tile_in <= 1'b0;
      pix_error <= 1'b0;
    end else begin
      tile_open <= take & ~dropping & (count == 6'd0) & ~pix_last;
      tile_discard <= take & ~dropping & (count != 6'd0) & (early_last | missing_last);
      tile_in <= take & ~dropping & (count == 6'd63) & pix_last;
      pix_error <= take & ~dropping & (early_last | missing_last);
    end
  end

  always_ff @(posedge clk) begin
    if (take & (count == 6'd0)) begin
      tile_tag <= pix_tag;
    end
  end

  // the slot is known in the clock of tile_open, with the tile's first beat
  logic [3:0] tile_slot;

  always_ff @(posedge clk) begin
    if (tile_open)
      tile_slot <= wr_slot;
  end

  assign beat_slot = tile_open ? wr_slot : tile_slot;

  assign input_idle = (count == 6'd0) & (dropping | ~pix_ready_reg);

endmodule
