// Register ring node. Every byte passes through five registers, so the next
// node samples it five ring_clk edges after this one. A packet starts at a
// rising frame, and its hop byte is decremented on the way out. The node takes
// the packet when the hop byte arrives as zero: it starts the register access
// at B1, substitutes the read data for B2 to B5 and the status for B6, and
// commits a write when B6 arrives with the frame still high.
module fbc_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  input  logic [31:0] read_data,
  input  logic [7:0]  read_status,
  input  logic [7:0]  write_status,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame_reg,
  output logic        access_start,
  output logic [6:0]  access_addr,
  output logic        access_write,
  output logic        write_commit,
  output logic [31:0] write_data
);

  // input register; in_frame is the first flop of the frame history, so it
  // resets high like last_frame, or a packet running at release would start
  // here one clock later
  logic       in_frame;
  logic [7:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b1;
      in_data <= 8'd0;
    end else begin
      in_frame <= ring_in_frame;
      in_data <= ring_in_data;
    end
  end

  // packet tracking; the frame history resets high
  logic       last_frame;
  logic       in_packet;
  logic [2:0] position;
  logic       taken;
  logic       write;
  logic       start;
  logic       packet_now;
  logic [2:0] position_now;
  logic       taken_now;
  logic       write_now;

  assign start = in_frame & ~last_frame;
  assign packet_now = start | (in_frame & in_packet);
  assign position_now = start ? 3'd0 : (position == 3'd7 ? 3'd7 : position + 3'd1);
  assign taken_now = start ? (in_data == 8'd0) : taken;
  assign write_now = (position_now == 3'd1) ? in_data[7] : write;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_frame <= 1'b1;
      in_packet <= 1'b0;
      position <= 3'd7;
      taken <= 1'b0;
      write <= 1'b0;
    end else begin
      last_frame <= in_frame;
      in_packet <= packet_now;
      position <= position_now;
      taken <= taken_now & packet_now;
      write <= write_now;
    end
  end

  // register access
  assign access_start = packet_now & taken_now & (position_now == 3'd1);
  assign access_addr = in_data[6:0];
  assign access_write = in_data[7];
  assign write_commit = packet_now & taken_now & write_now & (position_now == 3'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_data <= 32'd0;
    end else if (packet_now & taken_now & write_now) begin
      case (position_now)
        3'd2: write_data[7:0] <= in_data;
        3'd3: write_data[15:8] <= in_data;
        3'd4: write_data[23:16] <= in_data;
        3'd5: write_data[31:24] <= in_data;
        default: ;
      endcase
    end
  end

  // delay stages 2 to 4
  logic [2:0] stage_frame;
  logic [7:0] stage_data [3];
  logic [2:0] stage_position [3];
  logic [2:0] stage_taken;
  logic [2:0] stage_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_frame <= 3'd0;
      stage_taken <= 3'd0;
      stage_write <= 3'd0;
      for (int s = 0; s < 3; s++) begin
        stage_data[s] <= 8'd0;
        stage_position[s] <= 3'd0;
      end
    end else begin
      stage_frame <= {stage_frame[1:0], packet_now};
      stage_taken <= {stage_taken[1:0], taken_now};
      stage_write <= {stage_write[1:0], write_now};
      stage_data[0] <= in_data;
      stage_position[0] <= position_now;
      for (int s = 1; s < 3; s++) begin
        stage_data[s] <= stage_data[s-1];
        stage_position[s] <= stage_position[s-1];
      end
    end
  end

  // answer capture: read data as B2 enters the last stage, write status at B6
  logic [31:0] answer_data;
  logic [7:0]  answer_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_data <= 32'd0;
      answer_status <= 8'd0;
    end else begin
      if (stage_frame[1] & stage_taken[1] & ~stage_write[1] & (stage_position[1] == 3'd2)) begin
        answer_data <= read_data;
        answer_status <= read_status;
      end
      if (write_commit)
        answer_status <= write_status;
    end
  end

  // output register
  logic [7:0] out_next;
  logic [2:0] last_position;

  assign last_position = stage_position[2];

  always_comb begin
    out_next = stage_data[2];
    if (!stage_frame[2]) begin
      out_next = 8'd0;
    end else if (last_position == 3'd0) begin
      out_next = stage_data[2] - 8'd1;
    end else if (stage_taken[2] & ~stage_write[2] & (last_position >= 3'd2) & (last_position <= 3'd5)) begin
      case (last_position)
        3'd2: out_next = answer_data[7:0];
        3'd3: out_next = answer_data[15:8];
        3'd4: out_next = answer_data[23:16];
        default: out_next = answer_data[31:24];
      endcase
    end else if (stage_taken[2] & (last_position == 3'd6)) begin
      out_next = answer_status;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_frame_reg <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_frame_reg <= stage_frame[2];
      ring_out_data <= out_next;
    end
  end

endmodule
