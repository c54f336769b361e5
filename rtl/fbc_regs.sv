// Registers of the block on both clocks. The ring side holds CONTROL, the
// programmable step table and LOCKED_WRITES, and answers the ring node. The
// core side holds the counters, STATUS and the core's copy of the step table,
// which it takes when the synchronized ENABLE is high and the core is empty.
// A ring read of a core register toggles a request; the core takes a snapshot
// of the register and toggles its acknowledge, which the ring side must see
// before the node captures the answer, otherwise the status is 0x02. A write
// of bit 2 to STATUS raises a clear request, a level that the core takes on
// its rise and acknowledges, and that falls on the acknowledge. A clear that
// meets the previous clear's handshake still open answers 0x02 and is dropped.
module fbc_regs
  import fbc_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic                          ring_clk,
  input  logic                          ring_rst,
  input  logic                          scan_en,
  input  logic                          access_start,
  input  logic [6:0]                    access_addr,
  input  logic                          access_write,
  input  logic                          write_commit,
  input  logic [31:0]                   write_data,
  input  logic                          core_empty,
  input  logic                          tile_in,
  input  logic                          tile_out,
  input  logic                          pix_error,
  input  logic                          dec_valid,
  input  logic [STEP_W-1:0]             dec_step,
  input  logic                          in_stall,
  input  logic                          out_stall,
  output logic [31:0]                   read_data,
  output logic [7:0]                    read_status,
  output logic [7:0]                    write_status,
  output logic [NUM_PROG*ENTRY_W-1:0]   cfg_steps,
  output logic                          active,
  output logic                          cfg_load,
  output logic                          cfg_copying,
  output logic                          accept_tiles
);

  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h02;
  localparam logic [7:0] STATUS_LOCKED = 8'h03;
  localparam logic [7:0] STATUS_READ_ONLY = 8'h04;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h05;

  localparam logic [6:0] ADDR_CONTROL = 7'h00;
  localparam logic [6:0] ADDR_STEP = 7'h01;
  localparam logic [6:0] ADDR_LOCKED = 7'h08;
  localparam logic [6:0] ADDR_STATUS = 7'h10;
  localparam logic [6:0] ADDR_STEP_COUNT = 7'h18;

  // step table defaults, finest first
  localparam logic [7:0] DEFAULT_SCALE [5] = '{8'd128, 8'd64, 8'd32, 8'd16, 8'd8};
  localparam logic [2:0] DEFAULT_K_LUMA [5] = '{3'd3, 3'd2, 3'd1, 3'd1, 3'd0};
  localparam logic [2:0] DEFAULT_K_ALPHA [5] = '{3'd2, 3'd1, 3'd1, 3'd0, 3'd0};
  localparam logic [2:0] DEFAULT_K_CHROMA [5] = '{3'd3, 3'd2, 3'd1, 3'd1, 3'd0};

  // ring side: configuration
  logic                control_enable;
  step_entry_t         steps [NUM_PROG];
  logic [31:0]         locked_writes;
  logic [6:0]          held_addr;
  logic                core_idle_ring;
  logic                core_reset_ring;
  logic                locked;

  // address decode of the held address
  logic       is_control;
  logic       is_step;
  logic       is_step_last;
  logic       is_locked;
  logic       is_core;
  logic       is_status;
  logic [6:0] step_index;

  assign step_index = held_addr - ADDR_STEP;
  assign is_control = (held_addr == ADDR_CONTROL);
  assign is_step = (held_addr >= ADDR_STEP) & (held_addr < ADDR_STEP + 7'(NUM_PROG));
  assign is_step_last = (held_addr == ADDR_STEP + 7'(NUM_PROG));
  assign is_locked = (held_addr == ADDR_LOCKED);
  assign is_status = (held_addr == ADDR_STATUS);
  assign is_core = ((held_addr >= ADDR_STATUS) & (held_addr <= ADDR_STATUS + 7'd5)) | ((held_addr >= ADDR_STEP_COUNT) & (held_addr < ADDR_STEP_COUNT + 7'(NUM_STEPS)));
  assign locked = control_enable | ~(core_idle_ring | core_reset_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held_addr <= 7'd0;
    end else if (access_start) begin
      held_addr <= access_addr;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_enable <= 1'b0;
      locked_writes <= 32'd0;
      for (int i = 0; i < NUM_PROG; i++) begin
        steps[i].scale <= DEFAULT_SCALE[i];
        steps[i].k_luma <= DEFAULT_K_LUMA[i];
        steps[i].k_alpha <= DEFAULT_K_ALPHA[i];
        steps[i].k_chroma <= DEFAULT_K_CHROMA[i];
      end
    end else if (write_commit) begin
      if (is_control)
        control_enable <= write_data[0];
      // LOCKED_WRITES stops at its maximum, and the write is still refused with 0x03
      if (is_step & locked & ~&locked_writes)
        locked_writes <= locked_writes + 32'd1;
      for (int i = 0; i < NUM_PROG; i++) begin
        if (is_step & ~locked & (step_index == 7'(i))) begin
          steps[i].scale <= write_data[7:0];
          steps[i].k_luma <= write_data[10:8];
          steps[i].k_alpha <= write_data[14:12];
          steps[i].k_chroma <= write_data[18:16];
        end
      end
    end
  end

  // ring side: request to the core and its acknowledge
  logic        request;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        acknowledge_last;
  logic        acknowledge_changed;
  logic        reset_seen;
  logic        core_answered;
  logic [31:0] snapshot;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      acknowledge_last <= 1'b0;
      acknowledge_changed <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      acknowledge_last <= acknowledge_ring;
      if (access_start) begin
        acknowledge_changed <= 1'b0;
        reset_seen <= core_reset_ring;
      end else begin
        acknowledge_changed <= acknowledge_changed | (acknowledge_ring ^ acknowledge_last);
        reset_seen <= reset_seen | core_reset_ring;
      end
      if (access_start & ~access_write)
        request <= ~request;
    end
  end

  fbc_sync u_sync_acknowledge (.clk(ring_clk), .rst(ring_rst), .d(acknowledge), .q(acknowledge_ring));
  fbc_sync u_sync_core_reset (.clk(ring_clk), .rst(ring_rst), .d(core_rst), .q(core_reset_ring));

  assign core_answered = (acknowledge_changed | (acknowledge_ring ^ acknowledge_last)) & (acknowledge_ring == request) & ~reset_seen & ~core_reset_ring;

  // ring side: PIX_LAST_ERROR clear request
  // The request is a level and not a toggle, so that a ring reset can only
  // withdraw a request and never make one. A clear is posted only with the
  // previous handshake closed (request and synchronized acknowledge low), so
  // the core always sees it rise. With both clocks running the handshake ends
  // before the next packet commits. A stopped core_clk or a core reset can
  // hold it open, and a clear that could then merge into an acknowledge
  // already on its way back is refused with 0x02 instead. A core reset
  // clears the bit itself and withdraws the request.
  logic clear_request;
  logic clear_acknowledge_ring;
  logic clear_open;

  assign clear_open = clear_request | clear_acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      clear_request <= 1'b0;
    end else if (write_commit & is_status & ~core_reset_ring & write_data[2] & ~clear_open) begin
      clear_request <= 1'b1;
    end else if (clear_acknowledge_ring | core_reset_ring) begin
      clear_request <= 1'b0;
    end
  end

  // ring side: answers
  always_comb begin
    read_data = 32'd0;
    read_status = STATUS_NO_REGISTER;
    if (is_control) begin
      read_data = {31'd0, control_enable};
      read_status = STATUS_OK;
    end else if (is_step) begin
      for (int i = 0; i < NUM_PROG; i++) begin
        if (step_index == 7'(i))
          read_data = {13'd0, steps[i].k_chroma, 1'b0, steps[i].k_alpha, 1'b0, steps[i].k_luma, steps[i].scale};
      end
      read_status = STATUS_OK;
    end else if (is_step_last) begin
      read_data = 32'h0000_0001;
      read_status = STATUS_OK;
    end else if (is_locked) begin
      read_data = locked_writes;
      read_status = STATUS_OK;
    end else if (is_core) begin
      read_data = core_answered ? snapshot : 32'd0;
      read_status = core_answered ? STATUS_OK : STATUS_CORE_RESET;
    end
  end

  always_comb begin
    write_status = STATUS_NO_REGISTER;
    if (is_control)
      write_status = STATUS_OK;
    else if (is_step)
      write_status = locked ? STATUS_LOCKED : STATUS_OK;
    else if (is_step_last | is_locked)
      write_status = STATUS_READ_ONLY;
    else if (is_core & core_reset_ring)
      write_status = STATUS_CORE_RESET;
    else if (is_status & write_data[2] & clear_open)
      write_status = STATUS_CORE_RESET;
    else if (is_status)
      write_status = STATUS_OK;
    else if (is_core)
      write_status = STATUS_READ_ONLY;
  end

  // core side: enable, copy and ACTIVE
  logic enable_core;
  logic draining;
  logic idle;

  fbc_sync u_sync_enable (.clk(core_clk), .rst(core_rst), .d(control_enable), .q(enable_core));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active <= 1'b0;
      draining <= 1'b0;
      idle <= 1'b1;
    end else begin
      if (!active & enable_core & core_empty) begin
        active <= 1'b1;
      end else if (active & (draining | ~enable_core) & core_empty) begin
        active <= 1'b0;
        draining <= 1'b0;
      end else if (active & ~enable_core) begin
        draining <= 1'b1;
      end
      idle <= core_empty & ~active;
    end
  end

  // Step writes are locked while ENABLE is set, but a ring reset can still
  // change the table while the copy is taken. That reset clears ENABLE too, so
  // we start tiles only after the copy has aged four clocks with the
  // synchronized ENABLE still high, by which time a torn copy has been
  // followed by the fall of ENABLE.
  logic [2:0] copy_age;

  assign cfg_load = !active & enable_core & core_empty;

  always_ff @(posedge core_clk) begin
    if (cfg_load) begin
      for (int i = 0; i < NUM_PROG; i++) begin
        cfg_steps[ENTRY_W*i +: ENTRY_W] <= steps[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      copy_age <= 3'd0;
    end else if (cfg_load) begin
      copy_age <= 3'd0;
    end else if (copy_age != 3'd4) begin
      copy_age <= copy_age + 3'd1;
    end
  end

  assign accept_tiles = active & enable_core & ~draining & (copy_age == 3'd4);
  assign cfg_copying = copy_age != 3'd4;

  fbc_sync #(.RESET_VALUE(1'b0)) u_sync_idle (.clk(ring_clk), .rst(ring_rst), .d(idle), .q(core_idle_ring));

  // core side: counters
  logic                 tile_in_event;
  logic                 tile_out_event;
  logic                 pix_error_event;
  logic                 in_stall_event;
  logic                 out_stall_event;
  logic                 decision_event;
  logic [STEP_W-1:0]    decision_step;
  logic [31:0]          tiles_in;
  logic [31:0]          tiles_out;
  logic [31:0]          in_stalls;
  logic [31:0]          out_stalls;
  logic [31:0]          pix_errors;
  // packed, since each count loads on a clock of its own
  logic [NUM_STEPS-1:0][31:0] step_counts;
  logic                 pix_error_sticky;
  logic                 clear_request_core;
  logic                 clear_seen;
  logic                 clear_event;

  // PIX_LAST_ERROR clear from the ring, on the synchronized request's rise
  fbc_sync u_sync_clear (.clk(core_clk), .rst(core_rst), .d(clear_request), .q(clear_request_core));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_request_core;
    end
  end

  assign clear_event = clear_request_core & ~clear_seen;

  fbc_sync u_sync_clear_acknowledge (.clk(ring_clk), .rst(ring_rst), .d(clear_seen), .q(clear_acknowledge_ring));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tile_in_event <= 1'b0;
      tile_out_event <= 1'b0;
      pix_error_event <= 1'b0;
      in_stall_event <= 1'b0;
      out_stall_event <= 1'b0;
      decision_event <= 1'b0;
      decision_step <= '0;
    end else begin
      tile_in_event <= tile_in;
      tile_out_event <= tile_out;
      pix_error_event <= pix_error;
      in_stall_event <= in_stall;
      out_stall_event <= out_stall;
      decision_event <= dec_valid;
      decision_step <= dec_step;
    end
  end

  // Each counter sits on a clock gate opened by its event, so it takes an edge
  // only when it counts. The gates are open in core reset, which clears them.
  logic tiles_in_clk;
  logic tiles_out_clk;
  logic in_stalls_clk;
  logic out_stalls_clk;
  logic pix_errors_clk;

  fbc_clock_gate #(.BANK(1'b1)) u_tiles_in_gate (.clk(core_clk), .rst(core_rst), .en(tile_in_event), .scan_en(scan_en), .gclk(tiles_in_clk));
  fbc_clock_gate #(.BANK(1'b1)) u_tiles_out_gate (.clk(core_clk), .rst(core_rst), .en(tile_out_event), .scan_en(scan_en), .gclk(tiles_out_clk));
  fbc_clock_gate #(.BANK(1'b1)) u_in_stalls_gate (.clk(core_clk), .rst(core_rst), .en(in_stall_event), .scan_en(scan_en), .gclk(in_stalls_clk));
  fbc_clock_gate #(.BANK(1'b1)) u_out_stalls_gate (.clk(core_clk), .rst(core_rst), .en(out_stall_event), .scan_en(scan_en), .gclk(out_stalls_clk));
  // PIX_ERRORS stops at its maximum. Its gate opens on an error only while the counter is below 0xFFFFFFFF.
  // The gate's own reset term stays outside, so a core reset still clears a saturated counter, and
  // STATUS.PIX_LAST_ERROR takes every error.
  fbc_clock_gate #(.BANK(1'b1)) u_pix_errors_gate (.clk(core_clk), .rst(core_rst), .en(pix_error_event & ~&pix_errors), .scan_en(scan_en), .gclk(pix_errors_clk));

  always_ff @(posedge tiles_in_clk) begin
    tiles_in <= core_rst ? 32'd0 : tiles_in + 32'd1;
  end

  always_ff @(posedge tiles_out_clk) begin
    tiles_out <= core_rst ? 32'd0 : tiles_out + 32'd1;
  end

  always_ff @(posedge in_stalls_clk) begin
    in_stalls <= core_rst ? 32'd0 : in_stalls + 32'd1;
  end

  always_ff @(posedge out_stalls_clk) begin
    out_stalls <= core_rst ? 32'd0 : out_stalls + 32'd1;
  end

  always_ff @(posedge pix_errors_clk) begin
    pix_errors <= core_rst ? 32'd0 : pix_errors + 32'd1;
  end

  for (genvar i = 0; i < NUM_STEPS; i++) begin : g_step_count
    logic count_clk;

    fbc_clock_gate #(.BANK(1'b1)) u_gate (
      .clk(core_clk),
      .rst(core_rst),
      .en(decision_event & (decision_step == STEP_W'(i))),
      .scan_en(scan_en),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      step_counts[i] <= core_rst ? 32'd0 : step_counts[i] + 32'd1;
    end
  end

  // a new error wins over a clear in the same clock
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pix_error_sticky <= 1'b0;
    end else if (pix_error_event) begin
      pix_error_sticky <= 1'b1;
    end else if (clear_event) begin
      pix_error_sticky <= 1'b0;
    end
  end

  // core side: snapshot on a new request
  logic        request_core;
  logic        request_seen;
  logic [31:0] core_value;

  fbc_sync u_sync_request (.clk(core_clk), .rst(core_rst), .d(request), .q(request_core));

  always_comb begin
    core_value = 32'd0;
    case (held_addr)
      ADDR_STATUS: core_value = {29'd0, pix_error_sticky, active, idle};
      ADDR_STATUS + 7'd1: core_value = tiles_in;
      ADDR_STATUS + 7'd2: core_value = tiles_out;
      ADDR_STATUS + 7'd3: core_value = in_stalls;
      ADDR_STATUS + 7'd4: core_value = out_stalls;
      ADDR_STATUS + 7'd5: core_value = pix_errors;
      default: begin
        for (int i = 0; i < NUM_STEPS; i++) begin
          if (held_addr == ADDR_STEP_COUNT + 7'(i))
            core_value = step_counts[i];
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_seen <= 1'b0;
    end else if (request_core != request_seen) begin
      request_seen <= request_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst & (request_core != request_seen))
      snapshot <= core_value;
  end

  assign acknowledge = request_seen;

endmodule
