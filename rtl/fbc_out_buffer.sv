// Output buffer of four compressed tiles in the two output macros, and the
// east port. Entries are reserved in coding order and sent in the same order.
// The read side issues one beat a clock for the head entry, from the macros
// for words already written, as zeros after the tile's last written word, or
// straight from the packer's write when the word is written in this clock and
// nothing is queued ahead of it. Beats land in the port register, or in a
// two-beat queue when the port is held, so cmp_ready only enables registers.
module fbc_out_buffer
  import fbc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               wr_valid,
  input  logic [4:0]         wr_word,
  input  logic [127:0]       wr_data,
  input  logic               wr_end,
  input  logic [5:0]         wr_words,
  input  logic               out_reserve,
  input  logic [TAG_W-1:0]   reserve_tag,
  input  logic               cmp_ready,
  output logic               out_free,
  output logic               out_empty,
  output logic               cmp_valid_reg,
  output logic [127:0]       cmp_data,
  output logic [TAG_W-1:0]   cmp_tag,
  output logic               tile_out
);

  // entry table
  logic [1:0]       reserve_pointer;
  logic [1:0]       write_pointer;
  logic [1:0]       head_pointer;
  logic [2:0]       used;
  logic [2:0]       queued;
  logic [4:0]       read_word;
  logic [5:0]       written [4];
  logic [3:0]       ended;
  logic [5:0]       total [4];
  // packed, since each entry's tag loads on a clock of its own
  logic [3:0][TAG_W-1:0] tags;

  // read issue
  logic fifo_has_room;
  logic head_in_memory;
  logic head_is_zero;
  logic bypass_ready;
  logic issue_memory;
  logic issue_bypass;
  logic issue;
  logic free_entry;

  logic       inflight_valid;
  logic       inflight_zero;
  logic       inflight_last;
  logic [1:0] inflight_entry;
  logic [1:0] fifo_count;

  assign fifo_has_room = (2'(inflight_valid) + fifo_count) < 2'd2;
  assign head_in_memory = {1'b0, read_word} < written[head_pointer];
  assign head_is_zero = ended[head_pointer] & ({1'b0, read_word} >= total[head_pointer]);
  assign bypass_ready = wr_valid & (write_pointer == head_pointer) & (wr_word == read_word) & ~inflight_valid & (fifo_count == 2'd0);

  // written and ended of an entry that is not reserved still hold its old
  // tile, so only an entry with beats left to issue may read
  assign issue_memory = (queued != 3'd0) & fifo_has_room & (head_in_memory | head_is_zero);
  assign issue_bypass = (queued != 3'd0) & ~issue_memory & bypass_ready;
  assign issue = issue_memory | issue_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= 5'd0;
      head_pointer <= 2'd0;
      inflight_valid <= 1'b0;
    end else begin
      inflight_valid <= issue_memory;
      if (issue) begin
        read_word <= read_word + 5'd1;
        if (read_word == 5'd31)
          head_pointer <= head_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    inflight_zero <= ~head_in_memory;
    inflight_last <= (read_word == 5'd31);
    inflight_entry <= head_pointer;
  end

  // output macros, O0 low half and O1 high half
  logic [6:0]   memory_read_addr;
  logic [6:0]   memory_write_addr;
  logic [127:0] memory_data;

  logic         memory_read;
  logic         read_clk;
  logic         write_clk;

  assign memory_read_addr = {head_pointer, read_word};
  assign memory_write_addr = {write_pointer, wr_word};
  assign memory_read = issue_memory & head_in_memory;

  // port clocks, one gate for both macros of a port
  fbc_clock_gate #(.MACRO(1'b1)) u_read_gate (.clk(clk), .rst(rst), .en(memory_read), .scan_en(scan_en), .gclk(read_clk));
  fbc_clock_gate #(.MACRO(1'b1)) u_write_gate (.clk(clk), .rst(rst), .en(wr_valid), .scan_en(scan_en), .gclk(write_clk));

  fbc_sram_128x64 O0 (
    .read_clk(read_clk),
    .write_clk(write_clk),
    .read_en(memory_read),
    .read_addr(memory_read_addr),
    .write_en(wr_valid),
    .write_addr(memory_write_addr),
    .write_data(wr_data[63:0]),
    .write_mask({64{1'b1}}),
    .read_data(memory_data[63:0])
  );

  fbc_sram_128x64 O1 (
    .read_clk(read_clk),
    .write_clk(write_clk),
    .read_en(memory_read),
    .read_addr(memory_read_addr),
    .write_en(wr_valid),
    .write_addr(memory_write_addr),
    .write_data(wr_data[127:64]),
    .write_mask({64{1'b1}}),
    .read_data(memory_data[127:64])
  );

  // beat arriving this clock
  logic         incoming_valid;
  logic [127:0] incoming_data;
  logic         incoming_last;
  logic [1:0]   incoming_entry;

  assign incoming_valid = inflight_valid | issue_bypass;
  assign incoming_data = inflight_valid ? (memory_data & {128{~inflight_zero}}) : wr_data;
  assign incoming_last = inflight_valid ? inflight_last : (read_word == 5'd31);
  assign incoming_entry = inflight_valid ? inflight_entry : head_pointer;

  // queue and port register
  logic [127:0] fifo_data [2];
  logic [1:0]   fifo_entry [2];
  logic [1:0]   fifo_last;
  logic         port_load;
  logic         port_last;
  logic         fifo_pop;
  logic         fifo_push;

  assign port_load = ~cmp_valid_reg | cmp_ready;
  assign fifo_pop = port_load & (fifo_count != 2'd0);
  assign fifo_push = incoming_valid & ~(port_load & (fifo_count == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
      cmp_valid_reg <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
      if (port_load)
        cmp_valid_reg <= (fifo_count != 2'd0) | incoming_valid;
    end
  end

  // The queue loads only on a push or a pop, both of which need a held beat or a
  // beat arriving while the port register holds one. The gate opens on that and
  // leaves out cmp_ready, a port input late in the clock, so the load enables
  // below stay and decide the load.
  logic queue_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_queue_gate (
    .clk(clk),
    .rst(rst),
    .en((fifo_count != 2'd0) | (incoming_valid & cmp_valid_reg)),
    .scan_en(scan_en),
    .gclk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (fifo_pop) begin
      fifo_data[0] <= fifo_data[1];
      fifo_entry[0] <= fifo_entry[1];
      fifo_last[0] <= fifo_last[1];
    end
    if (fifo_push) begin
      if (fifo_count == 2'd0 || (fifo_count == 2'd1 && fifo_pop)) begin
        fifo_data[0] <= incoming_data;
        fifo_entry[0] <= incoming_entry;
        fifo_last[0] <= incoming_last;
      end else begin
        fifo_data[1] <= incoming_data;
        fifo_entry[1] <= incoming_entry;
        fifo_last[1] <= incoming_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      if (fifo_count != 2'd0) begin
        cmp_data <= fifo_data[0];
        cmp_tag <= tags[fifo_entry[0]];
        port_last <= fifo_last[0];
      end else begin
        cmp_data <= incoming_data;
        cmp_tag <= tags[incoming_entry];
        port_last <= incoming_last;
      end
    end
  end

  // an entry is freed when its beat 31 enters the port register
  assign free_entry = port_load & (fifo_count != 2'd0 ? fifo_last[0] : incoming_valid & incoming_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_out <= 1'b0;
    end else begin
      tile_out <= cmp_valid_reg & cmp_ready & port_last;
    end
  end

  // reservation and write progress
  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_pointer <= 2'd0;
      write_pointer <= 2'd0;
      used <= 3'd0;
      queued <= 3'd0;
      ended <= 4'd0;
      for (int e = 0; e < 4; e++) begin
        written[e] <= 6'd0;
      end
    end else begin
      used <= used + 3'(out_reserve) - 3'(free_entry);
      queued <= queued + 3'(out_reserve) - 3'(issue & (read_word == 5'd31));
      if (out_reserve) begin
        reserve_pointer <= reserve_pointer + 2'd1;
        written[reserve_pointer] <= 6'd0;
        ended[reserve_pointer] <= 1'b0;
      end
      if (wr_valid)
        written[write_pointer] <= {1'b0, wr_word} + 6'd1;
      if (wr_end) begin
        ended[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  // each entry's tag on a gate of its own, since a tag loads once a tile
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic tag_clk;

    fbc_clock_gate #(.BANK(1'b1)) u_tag_gate (
      .clk(clk),
      .rst(rst),
      .en(out_reserve & (reserve_pointer == 2'(e))),
      .scan_en(scan_en),
      .gclk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tags[e] <= reserve_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_end)
      total[write_pointer] <= wr_words;
  end

  assign out_free = (used != 3'd4);
  assign out_empty = (used == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(out_reserve && used == 3'd4))
        else $error("out buffer: reservation with no free entry");
      assert (!wr_valid || {1'b0, wr_word} == written[write_pointer])
        else $error("out buffer: words written out of order");
      assert (!(wr_valid && write_pointer == reserve_pointer && used == 3'd0))
        else $error("out buffer: write into an entry that is not reserved");
    end
  end

endmodule
