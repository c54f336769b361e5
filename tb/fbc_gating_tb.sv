// White-box testbench of fbc_top for step table rewrites and clock gate edge counts, one run per +test=NAME.
`timescale 1ns / 1ps

module fbc_gating_tb;

  `include "fbc_cases.svh"
  `include "retable_cases.svh"

  localparam int NUM_STEPS = CASES_NUM_STEPS;
  localparam int NUM_PROG = NUM_STEPS - 1;

  // case sets, one after another in the case memories
  localparam int WORKLOAD_BASE = 0;
  localparam int MIXED_BASE = WORKLOAD_BASE + WORKLOAD_TILES;
  localparam int RETABLE_BASE = MIXED_BASE + MIXED_TILES;
  localparam int ALL_TILES = RETABLE_BASE + RETABLE_TILES;

  // registers
  localparam logic [6:0] REG_CONTROL = 7'h00;
  localparam logic [6:0] REG_STEP = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h10;
  localparam logic [6:0] REG_TILES_IN = 7'h11;
  localparam logic [6:0] REG_TILES_OUT = 7'h12;
  localparam logic [6:0] REG_IN_STALLS = 7'h13;
  localparam logic [6:0] REG_OUT_STALLS = 7'h14;
  localparam logic [6:0] REG_PIX_ERRORS = 7'h15;
  localparam logic [6:0] REG_STEP_COUNT = 7'h18;
  localparam logic [31:0] STEP_MASK = 32'h0007_77ff;
  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_ACTIVE = 32'h2;
  localparam logic [31:0] STATUS_PIX_LAST_ERROR = 32'h4;
  localparam logic [7:0] ST_OK = 8'h01;

  localparam int SLOTS = 16;
  localparam int BANKS = 8;
  localparam int ENTRIES = 4;
  localparam int WORD_BITS = 128;
  localparam int CORE_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 8;
  localparam real RING_HALF_NS = 2.5;
  localparam real RING_DRIVE_NS = 1.0;
  localparam int NODE_DELAY = 5;
  localparam int B6_EDGE = 6;
  localparam int HOLD_CLOCKS = 256;
  localparam int SCAN_CLOCKS = 8;
  localparam int HELD_TILES = 4;
  localparam int HELD_SETTLE = 200;
  localparam int SETTLE_CLOCKS = 4;
  localparam real WATCHDOG_NS = 100_000.0;
  localparam int MAX_ERRORS = 10;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  wire pix_ready;
  logic [127:0] pix_data = '0;
  logic [23:0] pix_tag = '0;
  logic pix_last = 1'b0;
  wire cmp_valid;
  logic cmp_ready = 1'b0;
  wire [127:0] cmp_data;
  wire [23:0] cmp_tag;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  fbc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_tag(pix_tag),
    .pix_last(pix_last),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_data(cmp_data),
    .cmp_tag(cmp_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures
  int errors = 0;
  string test_name = "retable";

  // With +gate_dump every gate's edges since power-on are printed in each mode (gated of all), so that a
  // netlist's run can be held to the RTL's edge for edge.
  task automatic dump_gate_edges();
    for (int g = 0; g < fbc_gate_counts::gates; g++)
      $display("EDGES %s functional %0d/%0d reset %0d/%0d scan %0d/%0d unknown %0d/%0d",
               fbc_gate_counts::gate_name[g],
               fbc_gate_counts::gclk_edges[fbc_gate_counts::FUNCTIONAL][g],
               fbc_gate_counts::clk_edges[fbc_gate_counts::FUNCTIONAL][g],
               fbc_gate_counts::gclk_edges[fbc_gate_counts::IN_RESET][g],
               fbc_gate_counts::clk_edges[fbc_gate_counts::IN_RESET][g],
               fbc_gate_counts::gclk_edges[fbc_gate_counts::IN_SCAN][g],
               fbc_gate_counts::clk_edges[fbc_gate_counts::IN_SCAN][g],
               fbc_gate_counts::gclk_edges[fbc_gate_counts::UNKNOWN][g],
               fbc_gate_counts::clk_edges[fbc_gate_counts::UNKNOWN][g]);
  endtask

  task automatic finish_run();
    if ($test$plusargs("gate_dump")) dump_gate_edges();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d check(s) failed in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t [%s]: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // clocks
  real period_ns = 0.68;
  real drive_ns = 0.17;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.68;
    end
    drive_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.37;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // case data
  logic [127:0] pix_mem[ALL_TILES * 64];
  logic [127:0] out_mem[ALL_TILES * 32];
  logic [23:0] tag_mem[ALL_TILES];
  logic [31:0] step_mem[ALL_TILES];
  logic [31:0] len_mem[ALL_TILES];
  logic [31:0] default_cfg[NUM_PROG];
  logic [31:0] retable_cfg[RETABLE_TABLES * NUM_PROG];
  logic [31:0] retable_table[RETABLE_TILES];

  task automatic load_set(input int base, input int tiles, input string name);
    $readmemh({"tests/cases/", name, ".pix.memh"}, pix_mem, base * 64, (base + tiles) * 64 - 1);
    $readmemh({"tests/cases/", name, ".out.memh"}, out_mem, base * 32, (base + tiles) * 32 - 1);
    $readmemh({"tests/cases/", name, ".tag.memh"}, tag_mem, base, base + tiles - 1);
    $readmemh({"tests/cases/", name, ".step.memh"}, step_mem, base, base + tiles - 1);
    $readmemh({"tests/cases/", name, ".len.memh"}, len_mem, base, base + tiles - 1);
  endtask

  task automatic load_cases();
    load_set(WORKLOAD_BASE, WORKLOAD_TILES, "workload");
    load_set(MIXED_BASE, MIXED_TILES, "mixed");
    load_set(RETABLE_BASE, RETABLE_TILES, "retable");
    $readmemh("tests/cases/workload.cfg.memh", default_cfg);
    $readmemh("tests/cases/retable.cfg.memh", retable_cfg);
    $readmemh("tests/cases/retable.table.memh", retable_table);
    #0.001;
    if (RETABLE_NUM_STEPS != NUM_STEPS)
      fail($sformatf("retable cases made for %0d steps, the other sets for %0d", RETABLE_NUM_STEPS, NUM_STEPS));
    for (int t = 0; t < ALL_TILES; t++) begin
      if ($isunknown(tag_mem[t]) || $isunknown(step_mem[t]) || $isunknown(len_mem[t]) ||
          $isunknown(out_mem[t * 32 + 31]) || $isunknown(pix_mem[t * 64 + 63]))
        fail($sformatf("case tile %0d incomplete in the case files", t));
      else if (step_mem[t] >= NUM_STEPS || len_mem[t] > 4096 || out_mem[t * 32][3:0] != step_mem[t][3:0])
        fail($sformatf("case tile %0d: step %0d, length %0d, header %0d", t, step_mem[t], len_mem[t],
                       out_mem[t * 32][3:0]));
    end
    for (int i = 0; i < RETABLE_TABLES * NUM_PROG; i++)
      if ($isunknown(retable_cfg[i])) fail($sformatf("retable entry %0d missing", i));
    for (int t = 0; t < RETABLE_TILES; t++)
      if ($isunknown(retable_table[t]) || retable_table[t] >= RETABLE_TABLES)
        fail($sformatf("retable tile %0d has no table", t));
  endtask

  function automatic string tile_label(input int tile);
    if (tile >= RETABLE_BASE) return $sformatf("retable tile %0d", tile - RETABLE_BASE);
    if (tile >= MIXED_BASE) return $sformatf("mixed tile %0d", tile - MIXED_BASE);
    return $sformatf("workload tile %0d", tile - WORKLOAD_BASE);
  endfunction

  function automatic int code_words(input int tile);
    return (int'(len_mem[tile]) + WORD_BITS - 1) / WORD_BITS;
  endfunction

  // ---------------------------------------------------------------------------
  // Core side: pixel driver, input monitor and output scoreboard
  // ---------------------------------------------------------------------------

  // A job is a tile of the case sets sent with the given number of beats and pix_last on the last one, so
  // that other than 64 beats makes a discarded tile. Beats past the tile's 64 carry zeros.
  typedef struct {
    int tile;
    int beats;
  } job_t;

  job_t jobs[$];
  int drive_tile = -1;
  int drive_beat = 0;
  int drive_beats = 64;
  bit offered = 1'b0;
  int gap_pct = 0;
  int ready_pct = 100;
  int ready_run = 0;
  bit cmp_block = 1'b0;

  int exp_q[$];
  int unsigned core_cycle = 0;
  int core_up = 0;
  bit after_scan = 1'b0;
  int in_beat = 0;
  bit in_dropping = 1'b0;
  int out_beat = 0;
  bit prev_stalled = 1'b0;
  logic [127:0] prev_data = '0;
  logic [23:0] prev_tag = '0;
  int wrong_beats = 0;
  string first_wrong = "";
  logic [3:0] out_header = '0;

  int tiles_in_seen = 0;
  int tiles_out_seen = 0;
  int in_stalls_seen = 0;
  int out_stalls_seen = 0;
  int pix_errors_seen = 0;
  bit error_pending = 1'b0;
  int step_count_seen[NUM_STEPS];

  // traffic since power-on, for the gate counts
  int kept_since_reset = 0;
  int slot_tiles[SLOTS];
  int slot_opens[SLOTS];
  int entry_tiles[ENTRIES];
  int step_tiles[NUM_STEPS];
  int tiles_total = 0;
  int words_total = 0;
  int in_stalls_total = 0;
  int out_stalls_total = 0;
  int errors_total = 0;
  int config_copies = 0;

  // discarded tiles that left beats in the core: the slot each opened and its beats before the one that ended it
  int cut_slot[$];
  int cut_beats[$];

  // start of a tile against the first clock that allows it
  bit ready_must_be_low = 1'b0;
  bit watch_first_ready = 1'b0;
  int first_ready_cycle = -1;
  int start_tile = -1;
  int start_cycle = -1;

  task automatic clear_core_counts();
    tiles_in_seen = 0;
    tiles_out_seen = 0;
    in_stalls_seen = 0;
    out_stalls_seen = 0;
    pix_errors_seen = 0;
    error_pending = 1'b0;
    kept_since_reset = 0;
    for (int i = 0; i < NUM_STEPS; i++) step_count_seen[i] = 0;
  endtask

  initial begin
    clear_core_counts();
    for (int s = 0; s < SLOTS; s++) begin
      slot_tiles[s] = 0;
      slot_opens[s] = 0;
    end
    for (int e = 0; e < ENTRIES; e++) entry_tiles[e] = 0;
    for (int i = 0; i < NUM_STEPS; i++) step_tiles[i] = 0;
  end

  task automatic input_side(input logic ready);
    if (ready_must_be_low && ready) begin
      fail("pix_ready high while the block is disabled");
      ready_must_be_low = 1'b0;
    end
    if (watch_first_ready && ready) begin
      watch_first_ready = 1'b0;
      first_ready_cycle = core_cycle;
    end
    if ((in_beat != 0 || in_dropping) && !ready)
      fail($sformatf("pix_ready low within a tile (beat %0d, dropping %0b)", in_beat, in_dropping));
    if (pix_valid && !ready && core_up > 2) begin
      in_stalls_seen++;
      in_stalls_total++;
    end
    if (!(pix_valid && ready)) return;

    if (in_beat == 0 && !in_dropping) begin
      start_tile = drive_tile;
      start_cycle = core_cycle;
    end
    if (in_dropping) begin
      if (pix_last) in_dropping = 1'b0;
    end else if (pix_last && in_beat == 63) begin
      tiles_in_seen++;
      exp_q.push_back(drive_tile);
      slot_tiles[kept_since_reset % SLOTS]++;
      slot_opens[kept_since_reset % SLOTS]++;
      entry_tiles[kept_since_reset % ENTRIES]++;
      step_tiles[step_mem[drive_tile]]++;
      kept_since_reset++;
      tiles_total++;
      words_total += code_words(drive_tile);
      in_beat = 0;
    end else if (pix_last || in_beat == 63) begin
      tile_discarded(in_beat);
      in_dropping = !pix_last;
      in_beat = 0;
    end else begin
      in_beat++;
    end
    offered = 1'b0;
    drive_beat++;
    if (drive_beat == drive_beats) drive_tile = -1;
  endtask

  // A tile ended by an early pix_last, or missing it at beat 63, is counted once in PIX_ERRORS. Its beats
  // before the one that ended it went on into the core, and a tile with any such beat opened the slot that the
  // next tile then takes again.
  task automatic tile_discarded(input int beats);
    pix_errors_seen++;
    error_pending = 1'b1;
    errors_total++;
    if (beats == 0) return;
    slot_opens[kept_since_reset % SLOTS]++;
    cut_slot.push_back(kept_since_reset % SLOTS);
    cut_beats.push_back(beats);
  endtask

  task automatic queue_tile(input int tile);
    jobs.push_back('{tile: tile, beats: 64});
  endtask

  // pix_last early when fewer than 64 beats are sent, missing on beat 63 when more are
  task automatic queue_discard(input int tile, input int beats);
    jobs.push_back('{tile: tile, beats: beats});
  endtask

  task automatic output_side(input logic valid, input logic [127:0] data, input logic [23:0] tag);
    int tile;
    if (prev_stalled) begin
      if (valid !== 1'b1) fail("cmp_valid fell while cmp_ready was low");
      else if (data !== prev_data || tag !== prev_tag) fail("cmp_data or cmp_tag changed while stalled");
    end
    prev_stalled = valid === 1'b1 && !cmp_ready;
    prev_data = data;
    prev_tag = tag;
    if (valid !== 1'b1) return;

    if (!cmp_ready) begin
      out_stalls_seen++;
      out_stalls_total++;
    end
    if (exp_q.size() == 0) begin
      fail($sformatf("cmp_valid high with no tile expected (data %h)", data));
      return;
    end
    if (!cmp_ready) return;

    tile = exp_q[0];
    if (tag !== tag_mem[tile] || data !== out_mem[tile * 32 + out_beat]) begin
      if (wrong_beats == 0)
        first_wrong = $sformatf("beat %0d data %h tag %h, expected %h tag %h", out_beat, data, tag,
                                out_mem[tile * 32 + out_beat], tag_mem[tile]);
      wrong_beats++;
    end
    if (out_beat == 0) out_header = data[3:0];
    out_beat++;
    if (out_beat == 32) begin
      if (wrong_beats != 0)
        fail($sformatf("%s: %0d of 32 beats wrong, step %0d in the header, expected %0d; first %s",
                       tile_label(tile), wrong_beats, out_header, step_mem[tile], first_wrong));
      void'(exp_q.pop_front());
      out_beat = 0;
      wrong_beats = 0;
      tiles_out_seen++;
      step_count_seen[step_mem[tile]]++;
    end
  endtask

  // A bench reset is only applied with no tile in flight, so nothing is lost but the counts.
  task automatic core_in_reset();
    if (exp_q.size() != 0 || in_beat != 0 || in_dropping) fail("core reset with tiles in flight");
    exp_q.delete();
    out_beat = 0;
    wrong_beats = 0;
    prev_stalled = 1'b0;
    in_beat = 0;
    in_dropping = 1'b0;
    clear_core_counts();
  endtask

  task automatic drive_pixels();
    job_t job;
    if (drive_tile < 0 && jobs.size() != 0) begin
      job = jobs.pop_front();
      drive_tile = job.tile;
      drive_beats = job.beats;
      drive_beat = 0;
      offered = 1'b0;
    end
    if (drive_tile >= 0 && (offered || gap_pct == 0 || $urandom_range(99) >= gap_pct)) begin
      offered = 1'b1;
      pix_valid = 1'b1;
      pix_data = drive_beat < 64 ? pix_mem[drive_tile * 64 + drive_beat] : '0;
      pix_tag = tag_mem[drive_tile];
      pix_last = drive_beat == drive_beats - 1;
    end else begin
      pix_valid = 1'b0;
      pix_last = 1'b0;
    end
  endtask

  task automatic drive_cmp_ready();
    if (cmp_block) begin
      cmp_ready = 1'b0;
    end else if (ready_pct >= 100) begin
      cmp_ready = 1'b1;
    end else if (ready_run > 0) begin
      ready_run--;
    end else begin
      cmp_ready = $urandom_range(99) < ready_pct;
      ready_run = $urandom_range(6);
    end
  endtask

  always begin
    logic ready;
    logic valid;
    logic [127:0] data;
    logic [23:0] tag;
    @(posedge core_clk);
    core_cycle++;
    ready = pix_ready;
    valid = cmp_valid;
    data = cmp_data;
    tag = cmp_tag;
    if (core_rst_n !== 1'b1) begin
      core_up = 0;
      after_scan = 1'b0;
      if (ready !== 1'b0 || valid !== 1'b0)
        fail($sformatf("pix_ready %b, cmp_valid %b at an edge in core reset", ready, valid));
      core_in_reset();
    end else if (!after_scan) begin
      core_up++;
      input_side(ready);
      output_side(valid, data, tag);
    end
    #(drive_ns);
    drive_pixels();
    drive_cmp_ready();
  end

  // The core domain's mode for the gate probes, taken at the falling edge of core_clk. The synchronized
  // reset falls two edges after core_rst_n rises, through the two-stage synchronizer. The edge between a
  // scan shift and the core reset after it counts as unknown, since the shift leaves the state arbitrary.
  int edges_since_release = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && edges_since_release < 2) edges_since_release++;
  end

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) edges_since_release = 0;
    if (scan_en === 1'b1) fbc_gate_counts::mode = fbc_gate_counts::IN_SCAN;
    else if (scan_en !== 1'b0) fbc_gate_counts::mode = fbc_gate_counts::UNKNOWN;
    else if (core_rst_n === 1'b0 || (core_rst_n === 1'b1 && edges_since_release < 2))
      fbc_gate_counts::mode = fbc_gate_counts::IN_RESET;
    else if (after_scan) fbc_gate_counts::mode = fbc_gate_counts::UNKNOWN;
    else if (core_rst_n === 1'b1) fbc_gate_counts::mode = fbc_gate_counts::FUNCTIONAL;
    else fbc_gate_counts::mode = fbc_gate_counts::UNKNOWN;
  end

  // ---------------------------------------------------------------------------
  // Ring side: driver, monitor and register accesses
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [55:0] bytes;
    int len;
    int start;
  } packet_t;

  packet_t rx_q[$];
  packet_t rx_cur;
  bit rx_open = 1'b0;
  int unsigned ring_cycle = 0;
  int tx_sample = 0;
  bit tx_busy = 1'b0;

  always begin
    @(posedge ring_clk);
    ring_cycle++;
    if (ring_out_frame === 1'b1) begin
      if (!rx_open) begin
        rx_open = 1'b1;
        rx_cur.bytes = '0;
        rx_cur.len = 0;
        rx_cur.start = ring_cycle;
      end
      if (rx_cur.len < 7) rx_cur.bytes[8 * rx_cur.len +: 8] = ring_out_data;
      rx_cur.len++;
    end else if (rx_open) begin
      rx_open = 1'b0;
      rx_q.push_back(rx_cur);
    end
  end

  task automatic wait_ring_cycle(input int cycle);
    while (ring_cycle < cycle) begin
      @(posedge ring_clk);
      #0.01;
    end
  endtask

  // one packet for node 0; the answer must come back five ring clocks later with the count at 255
  task automatic ring_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                             output logic [31:0] answer, output logic [7:0] status);
    logic [55:0] sent;
    int sample;
    packet_t packet;
    sent = {8'h00, data, write, address, 8'h00};
    while (rx_open) @(posedge ring_clk);
    rx_q.delete();
    for (int i = 0; i < 7; i++) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      if (i == 0) begin
        sample = ring_cycle + 1;
        tx_sample = sample;
        tx_busy = 1'b1;
      end
      ring_in_frame = 1'b1;
      ring_in_data = sent[8 * i +: 8];
    end
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    tx_busy = 1'b0;
    while (rx_q.size() == 0 && ring_cycle < sample + NODE_DELAY + 12) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    answer = '0;
    status = 8'hxx;
    if (rx_q.size() == 0) begin
      fail($sformatf("no answer to the %s of 0x%02h", write ? "write" : "read", address));
      return;
    end
    packet = rx_q.pop_front();
    answer = packet.bytes[47:16];
    status = packet.bytes[55:48];
    if (packet.start != sample + NODE_DELAY || packet.len != 7 || packet.bytes[15:0] !== {sent[15:8], 8'hff})
      fail($sformatf("answer %h of %0d bytes, %0d ring clocks after the packet", packet.bytes, packet.len,
                     packet.start - sample));
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] answer;
    logic [7:0] status;
    ring_access(1'b1, address, data, answer, status);
    if (status !== ST_OK) fail($sformatf("write 0x%02h: status %02h", address, status));
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
    logic [7:0] status;
    ring_access(1'b0, address, 32'h0, data, status);
    if (status !== ST_OK) fail($sformatf("read 0x%02h: status %02h", address, status));
  endtask

  task automatic reg_check(input logic [6:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s (0x%02h) reads %h, expected %h", name, address, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic core_edges(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Resets are asserted in the high half of a core clock, so that the gate probes count in reset from the next
  // edge on.
  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        core_edges(CORE_RESET_MIN + 4);
        #(period_ns / 3.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_MIN + 2) @(posedge ring_clk);
        #(RING_HALF_NS);
        ring_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(period_ns / 8.0);
    core_rst_n = 1'b0;
    core_edges(CORE_RESET_MIN + 4);
    #(period_ns / 3.0);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_MIN + 2) @(posedge ring_clk);
    #(RING_HALF_NS);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic program_table(input logic [31:0] entries[NUM_PROG]);
    for (int i = 0; i < NUM_PROG; i++) reg_write(7'(REG_STEP + i), entries[i]);
    for (int i = 0; i < NUM_PROG; i++)
      reg_check(7'(REG_STEP + i), entries[i] & STEP_MASK, $sformatf("STEP[%0d]", i));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int tries);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read(REG_STATUS, data);
      if ((data & mask) == value) return;
    end
    fail($sformatf("STATUS stayed %h, waited for %h under mask %h", data, value, mask));
  endtask

  // from a disabled, idle block, so that the core takes a copy of the table
  task automatic enable_and_wait();
    config_copies++;
    reg_write(REG_CONTROL, 32'h1);
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE, 4);
  endtask

  task automatic wait_sent(input int max_cycles);
    int n;
    n = 0;
    while ((jobs.size() != 0 || drive_tile >= 0) && n < max_cycles) begin
      @(posedge core_clk);
      n++;
    end
    #(period_ns / 2.0);
    if (jobs.size() != 0 || drive_tile >= 0) fail($sformatf("tiles still to send after %0d clocks", max_cycles));
  endtask

  task automatic wait_drained(input int max_cycles);
    int n;
    n = 0;
    while ((jobs.size() != 0 || drive_tile >= 0 || exp_q.size() != 0) && n < max_cycles) begin
      @(posedge core_clk);
      n++;
    end
    #(period_ns / 2.0);
    if (jobs.size() != 0 || drive_tile >= 0 || exp_q.size() != 0)
      fail($sformatf("traffic not drained after %0d clocks: %0d tile(s) still expected", max_cycles,
                     exp_q.size()));
  endtask

  task automatic check_counters(input logic [31:0] status);
    reg_check(REG_STATUS, status | (error_pending ? STATUS_PIX_LAST_ERROR : 32'h0), "STATUS");
    reg_check(REG_TILES_IN, tiles_in_seen, "TILES_IN");
    reg_check(REG_TILES_OUT, tiles_out_seen, "TILES_OUT");
    reg_check(REG_IN_STALLS, in_stalls_seen, "IN_STALLS");
    reg_check(REG_OUT_STALLS, out_stalls_seen, "OUT_STALLS");
    reg_check(REG_PIX_ERRORS, pix_errors_seen, "PIX_ERRORS");
    for (int i = 0; i < NUM_STEPS; i++)
      reg_check(7'(REG_STEP_COUNT + i), step_count_seen[i], $sformatf("STEP_COUNT[%0d]", i));
  endtask

  // --- retable -------------------------------------------------------------------

  task automatic retable_entries(input int table_index, output logic [31:0] entries[NUM_PROG]);
    for (int i = 0; i < NUM_PROG; i++) entries[i] = retable_cfg[table_index * NUM_PROG + i];
  endtask

  // ENABLE cleared, IDLE awaited, the table rewritten and ENABLE set, with the tile already offered. Its first
  // beat must go in at the first edge with pix_ready high after the node takes B6 of the ENABLE write.
  task automatic switch_table(input int tile);
    logic [31:0] entries[NUM_PROG];
    int b6_cycle;
    int n;
    wait_sent(64 * RETABLE_TILES + 200);
    reg_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 8);
    if (exp_q.size() != 0) fail($sformatf("IDLE read with %0d tile(s) still expected", exp_q.size()));

    ready_must_be_low = 1'b1;
    queue_tile(RETABLE_BASE + tile);
    retable_entries(retable_table[tile], entries);
    program_table(entries);
    start_tile = -1;
    first_ready_cycle = -1;
    b6_cycle = 0;
    config_copies++;
    fork
      reg_write(REG_CONTROL, 32'h1);
      begin
        wait (tx_busy);
        wait_ring_cycle(tx_sample + B6_EDGE);
        b6_cycle = core_cycle;
        ready_must_be_low = 1'b0;
        watch_first_ready = 1'b1;
      end
    join

    n = 0;
    while (start_tile != RETABLE_BASE + tile && n < 400) begin
      @(posedge core_clk);
      n++;
    end
    #(period_ns / 2.0);
    if (start_tile != RETABLE_BASE + tile)
      fail($sformatf("retable tile %0d not taken within 400 clocks of the ENABLE write", tile));
    else if (start_cycle != first_ready_cycle)
      fail($sformatf("retable tile %0d taken at clock %0d, pix_ready first high at clock %0d", tile, start_cycle,
                     first_ready_cycle));
    else
      $display("NOTE retable tile %0d (table %0d) taken %0d core clocks after the node took B6 of the ENABLE write",
               tile, retable_table[tile], start_cycle - b6_cycle);
  endtask

  task automatic test_retable();
    logic [31:0] entries[NUM_PROG];
    power_on();
    reg_check(REG_STATUS, STATUS_IDLE, "STATUS");
    retable_entries(retable_table[0], entries);
    program_table(entries);
    enable_and_wait();
    for (int t = 0; t < RETABLE_TILES; t++) begin
      if (t != 0 && retable_table[t] != retable_table[t - 1]) switch_table(t);
      else queue_tile(RETABLE_BASE + t);
    end
    wait_drained(RETABLE_TILES * 120 + 400);
    check_counters(STATUS_ACTIVE);
  endtask

  // --- gates ---------------------------------------------------------------------

  localparam int MAX_GATES = fbc_gate_counts::MAX_GATES;
  localparam int FUNCTIONAL = fbc_gate_counts::FUNCTIONAL;

  int gate_family[MAX_GATES];
  int gate_index[MAX_GATES];
  int traffic_clk[MAX_GATES];
  int traffic_gclk[MAX_GATES];
  int hold_clk[MAX_GATES];
  int hold_gclk[MAX_GATES];
  int held_words = 0;
  bit print_table = 1'b0;

  // Every gate must fall into exactly one family, and every family must hold its number of gates.
  task automatic classify_gates();
    int claimed[$];
    int index;
    int limit;
    string name;
    fbc_gate_counts::family_t family;
    if (fbc_gate_counts::gates == 0) fail("no clock gate reports: the gate probe is not bound");
    if (fbc_gate_counts::lost != 0) fail($sformatf("%0d clock gates past the probe's table", fbc_gate_counts::lost));
    foreach (fbc_gate_counts::families[f]) claimed.push_back(0);
    for (int g = 0; g < fbc_gate_counts::gates; g++) begin
      name = fbc_gate_counts::gate_name[g];
      gate_family[g] = -1;
      gate_index[g] = -1;
      foreach (fbc_gate_counts::families[f]) begin
        family = fbc_gate_counts::families[f];
        if (!fbc_gate_counts::name_matches(name, family.pattern, index)) continue;
        if (gate_family[g] >= 0) begin
          fail($sformatf("gate %s in the families %s and %s", name, fbc_gate_counts::families[gate_family[g]].name,
                         family.name));
          continue;
        end
        gate_family[g] = f;
        gate_index[g] = index;
        claimed[f]++;
        case (family.rule)
          fbc_gate_counts::BANK_TILES: limit = BANKS;
          fbc_gate_counts::SLOT_TILES: limit = SLOTS;
          fbc_gate_counts::ENTRY_TILES: limit = ENTRIES;
          fbc_gate_counts::STEP_TILES: limit = NUM_STEPS;
          default: limit = 0;
        endcase
        if (limit != 0 && (index < 0 || index >= limit))
          fail($sformatf("gate %s: no %s %0d", name, family.name, index));
      end
      if (gate_family[g] < 0) fail($sformatf("gate %s is in no family", name));
    end
    foreach (fbc_gate_counts::families[f]) begin
      family = fbc_gate_counts::families[f];
      if (claimed[f] != family.gates)
        fail($sformatf("family %s: %0d gates match %s, expected %0d", family.name, claimed[f], family.pattern,
                       family.gates));
    end
    $display("GATES %0d clock gates in %0d families", fbc_gate_counts::gates, fbc_gate_counts::families.size());
  endtask

  task automatic take_counts(output int clk_counts[MAX_GATES], output int gclk_counts[MAX_GATES]);
    for (int g = 0; g < MAX_GATES; g++) begin
      clk_counts[g] = fbc_gate_counts::clk_edges[FUNCTIONAL][g];
      gclk_counts[g] = fbc_gate_counts::gclk_edges[FUNCTIONAL][g];
    end
  endtask

  // Gated edges out of reset since power-on against the traffic that the bench has sent. The counters' gates
  // open a clock after their event, which may come a clock after the port shows it, so a few clocks pass first.
  task automatic check_families(input string phase);
    int edges;
    int expected;
    string name;
    fbc_gate_counts::family_t family;
    core_edges(SETTLE_CLOCKS);
    #(period_ns / 2.0);
    for (int g = 0; g < fbc_gate_counts::gates; g++) begin
      if (gate_family[g] < 0) continue;
      name = fbc_gate_counts::gate_name[g];
      family = fbc_gate_counts::families[gate_family[g]];
      edges = fbc_gate_counts::gclk_edges[FUNCTIONAL][g];
      case (family.rule)
        fbc_gate_counts::EACH_TILE: begin
          expected = family.each * tiles_total;
          foreach (cut_beats[k]) expected += fbc_gate_counts::cut_edges(family, gate_index[g], cut_beats[k]);
        end
        fbc_gate_counts::BANK_TILES: begin
          expected = family.each * (slot_tiles[2 * gate_index[g]] + slot_tiles[2 * gate_index[g] + 1]);
          foreach (cut_beats[k])
            if (cut_slot[k] / 2 == gate_index[g])
              expected += fbc_gate_counts::cut_edges(family, gate_index[g], cut_beats[k]);
        end
        fbc_gate_counts::SLOT_TILES: expected = family.each * slot_opens[gate_index[g]];
        fbc_gate_counts::ENTRY_TILES: expected = family.each * entry_tiles[gate_index[g]];
        fbc_gate_counts::STEP_TILES: expected = family.each * step_tiles[gate_index[g]];
        fbc_gate_counts::ERROR_TILES: expected = family.each * errors_total;
        fbc_gate_counts::COPIES: expected = family.each * config_copies;
        fbc_gate_counts::IN_STALL: expected = in_stalls_total;
        fbc_gate_counts::OUT_STALL: expected = out_stalls_total;
        fbc_gate_counts::CODE_WORDS, fbc_gate_counts::READ_WORDS: expected = words_total;
        default: expected = -1;
      endcase
      if (family.rule == fbc_gate_counts::READ_WORDS) begin
        if (edges > expected)
          fail($sformatf("%s: gate %s took %0d edges, more than the %0d words written", phase, name, edges, expected));
      end else if (expected >= 0 && edges != expected) begin
        fail($sformatf("%s: gate %s took %0d edges, expected %0d (%s)", phase, name, edges, expected, family.name));
      end
    end
    $display("NOTE %s: %0d tiles, %0d discarded, %0d code words, %0d input and %0d output stalls, gate counts checked",
             phase, tiles_total, errors_total, words_total, in_stalls_total, out_stalls_total);
  endtask

  task automatic check_reads(input int clk_end[MAX_GATES], input int gclk_end[MAX_GATES], input int limit,
                             input string phase);
    int edges;
    for (int g = 0; g < fbc_gate_counts::gates; g++) begin
      if (gate_family[g] < 0 || fbc_gate_counts::families[gate_family[g]].rule != fbc_gate_counts::READ_WORDS)
        continue;
      edges = gclk_end[g] - traffic_gclk[g];
      if (edges > limit)
        fail($sformatf("%s: gate %s took %0d edges, more than %0d", phase, fbc_gate_counts::gate_name[g], edges,
                       limit));
      else
        $display("NOTE %s: gate %s took %0d edges, at most %0d allowed", phase, fbc_gate_counts::gate_name[g],
                 edges, limit);
    end
  endtask

  // Over a stretch where nothing moves, every gate must hold for at least one edge, and with the output held,
  // every gate of a HOLD family must. The output queue's gate stays open while beats wait in the queue.
  task automatic check_hold(input string phase, input bit counted_too);
    int clk_now[MAX_GATES];
    int gclk_now[MAX_GATES];
    int clk_count;
    int gclk_count;
    @(posedge core_clk);
    #(period_ns / 2.0);
    take_counts(hold_clk, hold_gclk);
    core_edges(HOLD_CLOCKS);
    #(period_ns / 2.0);
    take_counts(clk_now, gclk_now);
    for (int g = 0; g < fbc_gate_counts::gates; g++) begin
      if (!counted_too && gate_family[g] >= 0 &&
          fbc_gate_counts::families[gate_family[g]].rule != fbc_gate_counts::HOLD)
        continue;
      clk_count = clk_now[g] - hold_clk[g];
      gclk_count = gclk_now[g] - hold_gclk[g];
      if (clk_count != HOLD_CLOCKS || gclk_count >= clk_count)
        fail($sformatf("%s, %0d idle clocks: gate %s took %0d of %0d clk edges", phase, HOLD_CLOCKS,
                       fbc_gate_counts::gate_name[g], gclk_count, clk_count));
    end
  endtask

  // Gates are open in reset and in scan shift, so every clk edge in either must pass.
  task automatic check_open(input int mode, input int edges, input string what);
    int clk_count;
    int gclk_count;
    for (int g = 0; g < fbc_gate_counts::gates; g++) begin
      clk_count = fbc_gate_counts::clk_edges[mode][g];
      gclk_count = fbc_gate_counts::gclk_edges[mode][g];
      if (clk_count < edges || gclk_count != clk_count)
        fail($sformatf("gate %s took %0d of %0d clk edges %s", fbc_gate_counts::gate_name[g], gclk_count,
                       clk_count, what));
    end
  endtask

  task automatic report_table(input int clk_end[MAX_GATES], input int gclk_end[MAX_GATES]);
    int clk_count;
    int gclk_count;
    for (int g = 0; g < fbc_gate_counts::gates; g++) begin
      clk_count = clk_end[g] - traffic_clk[g];
      gclk_count = gclk_end[g] - traffic_gclk[g];
      $display("gate %s clk %0d gclk %0d share %0.1f", fbc_gate_counts::gate_name[g], clk_count, gclk_count,
               clk_count == 0 ? 0.0 : 100.0 * gclk_count / clk_count);
    end
  endtask

  // The workload set as one stream with no stalls, whose counts the table gives, the mixed set after a core
  // reset with gaps on pix_valid and cmp_ready high 60% of the time, four tiles offered while disabled and
  // then held in the output buffer, and a short scan shift.
  task automatic test_gate_edges();
    int clk_end[MAX_GATES];
    int gclk_end[MAX_GATES];
    power_on();
    classify_gates();
    program_table(default_cfg);
    enable_and_wait();

    take_counts(traffic_clk, traffic_gclk);
    for (int t = 0; t < WORKLOAD_TILES; t++) queue_tile(WORKLOAD_BASE + t);
    wait_drained(WORKLOAD_TILES * 120 + 400);
    take_counts(clk_end, gclk_end);
    if (print_table) report_table(clk_end, gclk_end);
    check_hold("after the workload", 1'b1);
    check_families("workload");
    check_counters(STATUS_ACTIVE);

    // ENABLE survives the core reset, so the core takes a fresh copy of the table after it
    core_reset_pulse();
    check_open(fbc_gate_counts::IN_RESET, 2 * CORE_RESET_MIN, "in core reset");
    config_copies++;
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE, 4);
    gap_pct = 30;
    ready_pct = 60;
    for (int t = 0; t < MIXED_TILES; t++) queue_tile(MIXED_BASE + t);
    wait_drained(MIXED_TILES * 250 + 400);
    check_hold("after the mixed set", 1'b1);
    check_families("workload and mixed set");
    check_counters(STATUS_ACTIVE);

    // The first held tile waits at its start while the block is disabled, which the input stall counter
    // sees. Word 0 of that tile passes from the packer straight into the port register, and every other word
    // must be read from the output macros once.
    gap_pct = 0;
    ready_pct = 100;
    reg_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 4);
    cmp_block = 1'b1;
    held_words = 0;
    take_counts(traffic_clk, traffic_gclk);
    for (int t = 0; t < HELD_TILES; t++) begin
      queue_tile(WORKLOAD_BASE + t);
      held_words += code_words(WORKLOAD_BASE + t);
    end
    enable_and_wait();
    wait_sent(HELD_TILES * 64 + 100);
    core_edges(HELD_SETTLE);
    check_hold("with the output held", 1'b0);
    cmp_block = 1'b0;
    wait_drained(HELD_TILES * 64 + 400);
    take_counts(clk_end, gclk_end);
    check_reads(clk_end, gclk_end, held_words - 1, "held output");
    check_families("workload, mixed and held sets");
    check_counters(STATUS_ACTIVE);

    // In a netlist with stitched chains the shift leaves every register arbitrary, so the ports are not judged
    // from the shift up to the core reset, and both resets follow as the interface asks.
    @(posedge core_clk);
    #(period_ns / 8.0);
    after_scan = 1'b1;
    scan_en = 1'b1;
    core_edges(SCAN_CLOCKS);
    #(period_ns / 8.0);
    scan_en = 1'b0;
    check_open(fbc_gate_counts::IN_SCAN, SCAN_CLOCKS, "in scan shift");
    fork
      core_reset_pulse();
      ring_reset_pulse();
    join
  endtask


  // Kept tiles of the workload set with a discarded tile after each: pix_last on beat 0, 1, 8 (after a whole
  // block), 37 or 62, or missing on beat 63 with one or five beats dropped after it, then two one-beat tiles
  // back to back. The stream runs once free and once with gaps on pix_valid and cmp_ready low 40% of the time,
  // then PIX_LAST_ERROR is cleared and a core reset follows.
  localparam int CUT_TILES = 7;
  localparam int CUT_BEATS[CUT_TILES] = '{1, 2, 9, 38, 63, 65, 69};

  task automatic send_with_cuts(input int first);
    for (int i = 0; i < CUT_TILES; i++) begin
      queue_tile(WORKLOAD_BASE + first + i);
      queue_discard(WORKLOAD_BASE + first + i + 1, CUT_BEATS[i]);
    end
    queue_discard(WORKLOAD_BASE + first, 1);
    queue_discard(WORKLOAD_BASE + first + 1, 1);
    queue_tile(WORKLOAD_BASE + first + CUT_TILES);
  endtask

  task automatic test_gate_discard();
    power_on();
    classify_gates();
    program_table(default_cfg);
    enable_and_wait();

    send_with_cuts(0);
    wait_drained((CUT_TILES + 3) * 200 + 400);
    check_hold("after the discarded tiles", 1'b1);
    check_families("discarded tiles");
    check_counters(STATUS_ACTIVE);

    gap_pct = 30;
    ready_pct = 60;
    send_with_cuts(CUT_TILES + 1);
    wait_drained((CUT_TILES + 3) * 400 + 400);
    check_hold("after the discarded tiles with gaps", 1'b1);
    check_families("discarded tiles with gaps");
    check_counters(STATUS_ACTIVE);

    reg_write(REG_STATUS, STATUS_PIX_LAST_ERROR);
    error_pending = 1'b0;
    check_counters(STATUS_ACTIVE);

    core_reset_pulse();
    check_open(fbc_gate_counts::IN_RESET, 2 * CORE_RESET_MIN, "in core reset");
    config_copies++;
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE, 4);
    check_families("after a core reset");
    check_counters(STATUS_ACTIVE);
  endtask

  // --- runs through the register probe --------------------------------------------

  localparam int ERROR_SETTLE = 8;
  localparam int TIE_SWEEPS = 3;
  localparam int TIE_FIRST_DELAY = 4;
  localparam int TIE_LAST_DELAY = 11;

  // The probe is bound into fbc_regs, which has no instance of its own where the RTL is flattened (sign-off's
  // mutant runs), so these runs fail there.
  task automatic need_regs_probe(output bit present);
    present = fbc_regs_watch::probes == 1;
    if (!present)
      fail($sformatf("%0d register probes in fbc_regs, expected 1: this run needs fbc_regs as an instance",
                     fbc_regs_watch::probes));
  endtask

  task automatic wait_errors(input int count, input int max_cycles);
    int n;
    n = 0;
    while (pix_errors_seen < count && n < max_cycles) begin
      @(posedge core_clk);
      n++;
    end
    #(period_ns / 2.0);
    if (pix_errors_seen < count) fail($sformatf("only %0d of %0d discarded tiles taken", pix_errors_seen, count));
  endtask

  // A clear of PIX_LAST_ERROR, and a one-beat tile with pix_last queued delay core clocks after the node samples
  // B6. Returns the edge at which the error reached PIX_LAST_ERROR less the edge at which the clear did, as the
  // probe saw them, and the bit read back.
  task automatic clear_against_error(input int delay, output int offset, output bit error);
    int clears;
    int errors;
    int count;
    logic [31:0] status;
    clears = fbc_regs_watch::clears;
    errors = fbc_regs_watch::errors;
    count = pix_errors_seen + 1;
    fork
      reg_write(REG_STATUS, STATUS_PIX_LAST_ERROR);
      begin
        wait (tx_busy);
        wait_ring_cycle(tx_sample + B6_EDGE);
        core_edges(delay);
        queue_discard(WORKLOAD_BASE, 1);
      end
    join
    wait_errors(count, 100);
    core_edges(ERROR_SETTLE);
    offset = fbc_regs_watch::error_edge - fbc_regs_watch::clear_edge;
    if (fbc_regs_watch::clears != clears + 1 || fbc_regs_watch::errors != errors + 1)
      fail($sformatf("probe saw %0d clear and %0d error events for one of each", fbc_regs_watch::clears - clears,
                     fbc_regs_watch::errors - errors));
    reg_read(REG_STATUS, status);
    error = status[2];
    if ((status & ~STATUS_PIX_LAST_ERROR) !== STATUS_ACTIVE)
      fail($sformatf("STATUS %h after a clear, expected ACTIVE", status));
    reg_check(REG_PIX_ERRORS, pix_errors_seen, "PIX_ERRORS");
  endtask

  // The sweep must put an error in the clock before the clear's, in the clear's own clock and in the clock
  // after it. The bit must end cleared only for an error before the clear.
  task automatic test_clear_tie();
    int offset;
    bit error;
    bit present;
    int seen[int];
    power_on();
    need_regs_probe(present);
    if (!present) return;
    program_table(default_cfg);
    enable_and_wait();

    for (int sweep = 0; sweep < TIE_SWEEPS; sweep++) begin
      for (int delay = TIE_FIRST_DELAY; delay <= TIE_LAST_DELAY; delay++) begin
        clear_against_error(delay, offset, error);
        if (seen.exists(offset)) seen[offset]++;
        else seen[offset] = 1;
        if (offset < 0 && error)
          fail($sformatf("an error %0d core clock(s) before a clear was not cleared", -offset));
        else if (offset == 0 && !error)
          fail("an error in the clock of a clear was lost: the clear won the tie");
        else if (offset > 0 && !error)
          fail($sformatf("an error %0d core clock(s) after a clear was lost", offset));
        $display("NOTE clear with an error queued %0d clocks after B6: error %0d clock(s) from the clear, bit %0b",
                 delay, offset, error);
      end
    end
    for (int offset_wanted = -1; offset_wanted <= 1; offset_wanted++)
      if (!seen.exists(offset_wanted))
        fail($sformatf("no error reached PIX_LAST_ERROR %0d clock(s) from a clear", offset_wanted));
    if (seen.exists(0)) $display("NOTE %0d error(s) in the clock of a clear", seen[0]);
  endtask

  // Every core counter is preloaded through the probe, read back, and then counts the traffic of one kept and
  // one discarded tile offered while the block is disabled and sent with the output held for a while. Preloads
  // of 0x7fffffff and 0xffffffff take each counter that counts across bit 31 and then across the wrap to zero.
  localparam int COUNTERS = fbc_regs_watch::COUNTERS;

  function automatic string counter_name(input int index);
    string names[5] = '{"TILES_IN", "TILES_OUT", "IN_STALLS", "OUT_STALLS", "PIX_ERRORS"};
    if (index < 5) return names[index];
    return $sformatf("STEP_COUNT[%0d]", index - 5);
  endfunction

  function automatic logic [6:0] counter_address(input int index);
    if (index < 5) return 7'(REG_TILES_IN + index);
    return 7'(REG_STEP_COUNT + index - 5);
  endfunction

  function automatic int counter_seen(input int index);
    case (index)
      0: return tiles_in_seen;
      1: return tiles_out_seen;
      2: return in_stalls_seen;
      3: return out_stalls_seen;
      4: return pix_errors_seen;
      default: return step_count_seen[index - 5];
    endcase
  endfunction

  task automatic preload_counters(input logic [31:0] value);
    int done;
    for (int i = 0; i < COUNTERS; i++) fbc_regs_watch::preload_value[i] = value;
    done = fbc_regs_watch::preloads_done;
    fbc_regs_watch::preload_requests++;
    core_edges(3);
    if (fbc_regs_watch::preloads_done != done + 1) fail("the register probe took no preload");
  endtask

  task automatic check_counts_from(input logic [31:0] base, input string phase);
    for (int i = 0; i < COUNTERS; i++)
      reg_check(counter_address(i), base + 32'(counter_seen(i)), $sformatf("%s %s", counter_name(i), phase));
  endtask

  task automatic test_counter_wrap();
    logic [31:0] base;
    bit present;
    power_on();
    need_regs_probe(present);
    if (!present) return;
    program_table(default_cfg);

    for (int round = 0; round < 2; round++) begin
      base = round == 0 ? 32'h7fff_ffff : 32'hffff_ffff;
      core_reset_pulse();
      core_edges(4);
      preload_counters(base);
      check_counts_from(base, "after the preload");

      queue_discard(WORKLOAD_BASE, 1);
      queue_tile(WORKLOAD_BASE + round);
      core_edges(20);
      cmp_block = 1'b1;
      enable_and_wait();
      wait_sent(200);
      core_edges(60);
      cmp_block = 1'b0;
      wait_drained(400);
      if (in_stalls_seen == 0 || out_stalls_seen == 0 || tiles_out_seen != 1)
        fail($sformatf("bench: %0d input and %0d output stalls, %0d tiles out", in_stalls_seen, out_stalls_seen,
                       tiles_out_seen));
      reg_check(REG_STATUS, STATUS_ACTIVE | STATUS_PIX_LAST_ERROR, "STATUS");
      check_counts_from(base, $sformatf("from %h", base));

      reg_write(REG_CONTROL, 32'h0);
      wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 8);
    end
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "retable";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    print_table = $test$plusargs("gate_table");
    void'($urandom(seed));
    load_cases();
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "retable": test_retable();
      "gate_edges": test_gate_edges();
      "gate_discard": test_gate_discard();
      "clear_tie": test_clear_tie();
      "counter_wrap": test_counter_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_edges(20);
    if (exp_q.size() != 0) fail($sformatf("%0d tile(s) never came out", exp_q.size()));
    $display("test %s done at %0t", test_name, $realtime);
    finish_run();
  end

endmodule
