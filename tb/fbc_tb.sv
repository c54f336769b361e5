// Self-checking top-level testbench of fbc_top, one test per +test=NAME run.
`timescale 1ns / 1ps

module fbc_tb;

  `include "fbc_cases.svh"

  localparam int NUM_STEPS = CASES_NUM_STEPS;
  localparam int NUM_PROG = NUM_STEPS - 1;

  // case sets, stored one after another
  localparam int SET_MIXED = 0;
  localparam int SET_RICE0 = 1;
  localparam int SET_RICE1 = 2;
  localparam int SET_WORKLOAD = 3;
  localparam int SET_BOUNDARY = 4;
  localparam int SET_CORNER = 5;
  localparam int MIXED_BASE = 0;
  localparam int RICE0_BASE = MIXED_BASE + MIXED_TILES;
  localparam int RICE1_BASE = RICE0_BASE + RICE0_TILES;
  localparam int WORKLOAD_BASE = RICE1_BASE + RICE1_TILES;
  localparam int BOUNDARY_BASE = WORKLOAD_BASE + WORKLOAD_TILES;
  localparam int CORNER_BASE = BOUNDARY_BASE + BOUNDARY_TILES;
  localparam int ALL_TILES = CORNER_BASE + CORNER_TILES;
  localparam int TABLE_TILES = BOUNDARY_TILES + CORNER_TILES;

  // registers
  localparam logic [6:0] REG_CONTROL = 7'h00;
  localparam logic [6:0] REG_STEP = 7'h01;
  localparam logic [6:0] REG_STEP_LAST = 7'(REG_STEP + NUM_PROG);
  localparam logic [6:0] REG_LOCKED = 7'h08;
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

  // ring status codes
  localparam logic [7:0] ST_NONE = 8'h00;
  localparam logic [7:0] ST_OK = 8'h01;
  localparam logic [7:0] ST_CORE_RESET = 8'h02;
  localparam logic [7:0] ST_LOCKED = 8'h03;
  localparam logic [7:0] ST_READ_ONLY = 8'h04;
  localparam logic [7:0] ST_NO_REG = 8'h05;

  localparam int CORE_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 8;
  localparam int LATENCY_LIMIT = 26;
  localparam int LATENCY_PLANNED = 25;
  localparam real CYCLES_PER_TILE_LIMIT = 80.0;
  localparam real RING_HALF_NS = 2.5;
  localparam real RING_DRIVE_NS = 1.0;
  localparam int NODE_DELAY = 5;
  localparam real WATCHDOG_NS = 120_000.0;
  localparam real BOUNDARY_WATCHDOG_NS = 250_000.0;
  localparam real LOCKED_WATCHDOG_NS = 3_000_000.0;
  localparam int LOCKED_FLOOD = 65_536;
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
  string test_name = "workload";

  task automatic finish_run();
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
    string test;
    void'($value$plusargs("test=%s", test));
    if (test == "boundary") #(BOUNDARY_WATCHDOG_NS);
    else if (test == "locked") #(LOCKED_WATCHDOG_NS);
    else #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // clocks; core_clk stops low while core_clk_run is clear
  real period_ns = 0.68;
  real drive_ns = 0.17;
  bit core_clk_run = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.68;
    end
    drive_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      if (core_clk_run) begin
        core_clk = ~core_clk;
      end else begin
        core_clk = 1'b0;
        wait (core_clk_run);
      end
    end
  end

  // ring_clk starts at an unrelated phase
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
  logic [31:0] cfg_mem[4 * NUM_PROG];
  logic [31:0] tile_cfg_mem[TABLE_TILES * NUM_PROG];
  logic [31:0] default_step[NUM_PROG];

  function automatic int set_base(input int set);
    case (set)
      SET_MIXED: return MIXED_BASE;
      SET_RICE0: return RICE0_BASE;
      SET_RICE1: return RICE1_BASE;
      SET_WORKLOAD: return WORKLOAD_BASE;
      SET_BOUNDARY: return BOUNDARY_BASE;
      default: return CORNER_BASE;
    endcase
  endfunction

  function automatic int set_tiles(input int set);
    case (set)
      SET_MIXED: return MIXED_TILES;
      SET_RICE0: return RICE0_TILES;
      SET_RICE1: return RICE1_TILES;
      SET_WORKLOAD: return WORKLOAD_TILES;
      SET_BOUNDARY: return BOUNDARY_TILES;
      default: return CORNER_TILES;
    endcase
  endfunction

  task automatic load_set(input int set, input string name);
    int base;
    int tiles;
    base = set_base(set);
    tiles = set_tiles(set);
    $readmemh({"tests/cases/", name, ".pix.memh"}, pix_mem, base * 64, (base + tiles) * 64 - 1);
    $readmemh({"tests/cases/", name, ".out.memh"}, out_mem, base * 32, (base + tiles) * 32 - 1);
    $readmemh({"tests/cases/", name, ".tag.memh"}, tag_mem, base, base + tiles - 1);
    $readmemh({"tests/cases/", name, ".step.memh"}, step_mem, base, base + tiles - 1);
    $readmemh({"tests/cases/", name, ".len.memh"}, len_mem, base, base + tiles - 1);
    if (set >= SET_BOUNDARY)
      $readmemh({"tests/cases/", name, ".cfg.memh"}, tile_cfg_mem, (base - BOUNDARY_BASE) * NUM_PROG,
                (base - BOUNDARY_BASE + tiles) * NUM_PROG - 1);
    else
      $readmemh({"tests/cases/", name, ".cfg.memh"}, cfg_mem, set * NUM_PROG, set * NUM_PROG + NUM_PROG - 1);
  endtask

  // The model's length must agree with its own words: the header carries the
  // step, and every bit at or past the length is zero fill.
  task automatic check_case_files();
    int last_one;
    int words;
    for (int t = 0; t < ALL_TILES; t++) begin
      if ($isunknown(tag_mem[t]) || $isunknown(len_mem[t]) || $isunknown(step_mem[t])) begin
        fail($sformatf("case tile %0d: tag, step or length missing from the case files", t));
        continue;
      end
      if (len_mem[t] < 128 || len_mem[t] > 4096)
        fail($sformatf("case tile %0d: length %0d out of range", t, len_mem[t]));
      if (step_mem[t] >= NUM_STEPS)
        fail($sformatf("case tile %0d: step %0d out of range", t, step_mem[t]));
      if (out_mem[t * 32][3:0] != step_mem[t][3:0])
        fail($sformatf("case tile %0d: header %0d, step file %0d", t, out_mem[t * 32][3:0], step_mem[t]));
      last_one = -1;
      for (int w = 0; w < 32; w++) begin
        if ($isunknown(out_mem[t * 32 + w])) begin
          fail($sformatf("case tile %0d: word %0d missing", t, w));
        end else begin
          for (int b = 0; b < 128; b++)
            if (out_mem[t * 32 + w][b]) last_one = 128 * w + b;
        end
      end
      if (last_one >= int'(len_mem[t]))
        fail($sformatf("case tile %0d: bit %0d set past the length %0d", t, last_one, len_mem[t]));
      words = (int'(len_mem[t]) + 127) / 128;
      for (int w = words; w < 32; w++)
        if (out_mem[t * 32 + w] != '0)
          fail($sformatf("case tile %0d: word %0d not zero after a %0d-bit code", t, w, len_mem[t]));
    end
    for (int i = 0; i < NUM_PROG; i++) begin
      if (cfg_mem[SET_MIXED * NUM_PROG + i] != default_step[i] ||
          cfg_mem[SET_WORKLOAD * NUM_PROG + i] != default_step[i])
        fail($sformatf("case files: STEP[%0d] of the default sets is not the reset default", i));
    end
  endtask

  initial begin
    logic [31:0] defaults[5];
    defaults = '{32'h0003_2380, 32'h0002_1240, 32'h0001_1120, 32'h0001_0110, 32'h0000_0008};
    for (int i = 0; i < NUM_PROG; i++) default_step[i] = defaults[i];
  end

  // ---------------------------------------------------------------------------
  // Core side: pixel driver, input monitor and output scoreboard
  // ---------------------------------------------------------------------------

  typedef struct {
    int tile;
    int first;
    int count;
    int last_at;
    int junk;
    bit keep;
  } job_t;

  typedef struct {
    int tile;
    int in_cycle;
  } expect_t;

  job_t jobs[$];
  job_t job;
  bit drv_busy = 1'b0;
  bit drv_offered = 1'b0;
  int drv_pos = 0;
  bit pix_hold = 1'b0;
  bit pix_abort = 1'b0;
  int gap_pct = 0;
  bit scramble = 1'b0;
  int ready_pct = 100;
  bit cmp_block = 1'b0;
  int ready_run = 0;

  expect_t exp_q[$];
  int unsigned core_cycle = 0;
  int core_up = 0;
  int in_count = 0;
  bit in_dropping = 1'b0;
  bit first_start_after_drain = 1'b0;
  int tiles_in_seen = 0;
  int pix_errors_seen = 0;
  int error_cycle = 0;
  int tiles_out_seen = 0;
  int in_stalls_seen = 0;
  int out_stalls_seen = 0;
  int step_count_seen[NUM_STEPS];
  int starts_seen = 0;
  int out_beat = 0;
  bit out_offered = 1'b0;
  bit prev_stalled = 1'b0;
  logic [127:0] prev_data = '0;
  logic [23:0] prev_tag = '0;
  int offer_cycle_q[$];
  int latency_q[$];
  int out_tile_q[$];
  int in_stall_run = 0;
  int ready_low_after_reset = 0;

  function automatic int job_length(input job_t j);
    return j.count + j.junk;
  endfunction

  task automatic clear_core_counts();
    tiles_in_seen = 0;
    pix_errors_seen = 0;
    tiles_out_seen = 0;
    in_stalls_seen = 0;
    out_stalls_seen = 0;
    for (int i = 0; i < NUM_STEPS; i++) step_count_seen[i] = 0;
  endtask

  initial clear_core_counts();

  task automatic input_side(input logic ready);
    bit xfer;
    xfer = pix_valid && ready;

    if ((in_count != 0 || in_dropping) && !ready)
      fail($sformatf("pix_ready low within a tile (beat %0d, dropping %0b)", in_count, in_dropping));
    if (pix_valid && !ready) begin
      if (core_up > 2) in_stalls_seen++;
      in_stall_run++;
    end else begin
      in_stall_run = 0;
    end
    if (!xfer) return;

    if (in_count == 0 && !in_dropping) begin
      starts_seen++;
      if (first_start_after_drain && exp_q.size() != 0)
        fail($sformatf("a new tile started while %0d tile(s) of the old copy were still held", exp_q.size()));
      first_start_after_drain = 1'b0;
    end

    if (in_dropping) begin
      if (pix_last) in_dropping = 1'b0;
    end else if (pix_last) begin
      if (in_count == 63) begin
        tiles_in_seen++;
        if (!job.keep || drv_pos != job_length(job) - 1)
          $display("NOTE %0t: tile %0d kept against the bench's plan", $realtime, job.tile);
        exp_q.push_back('{tile: job.tile, in_cycle: core_cycle});
      end else begin
        pix_errors_seen++;
        error_cycle = core_cycle;
      end
      in_count = 0;
    end else if (in_count == 63) begin
      pix_errors_seen++;
      error_cycle = core_cycle;
      in_dropping = 1'b1;
      in_count = 0;
    end else begin
      in_count++;
    end

    drv_offered = 1'b0;
    drv_pos++;
    if (drv_pos == job_length(job)) drv_busy = 1'b0;
  endtask

  task automatic output_side(input logic valid, input logic [127:0] data, input logic [23:0] tag);
    int tile;
    if (prev_stalled) begin
      if (valid !== 1'b1) fail("cmp_valid fell while cmp_ready was low");
      else if (data !== prev_data || tag !== prev_tag) fail("cmp_data or cmp_tag changed while stalled");
    end
    prev_stalled = valid && !cmp_ready;
    prev_data = data;
    prev_tag = tag;
    if (valid !== 1'b1) return;

    if (!cmp_ready) out_stalls_seen++;
    if (exp_q.size() == 0) begin
      fail($sformatf("cmp_valid high with no tile expected (data %h)", data));
      return;
    end
    tile = exp_q[0].tile;
    if (!out_offered) begin
      out_offered = 1'b1;
      offer_cycle_q.push_back(core_cycle);
      latency_q.push_back(core_cycle - exp_q[0].in_cycle);
      out_tile_q.push_back(tile);
    end
    if (!cmp_ready) return;

    if (tag !== tag_mem[tile])
      fail($sformatf("tile %0d beat %0d: tag %h, expected %h", tile, out_beat, tag, tag_mem[tile]));
    if (data !== out_mem[tile * 32 + out_beat])
      fail($sformatf("tile %0d beat %0d: data %h, expected %h", tile, out_beat, data,
                     out_mem[tile * 32 + out_beat]));
    out_beat++;
    if (out_beat == 32) begin
      void'(exp_q.pop_front());
      out_beat = 0;
      out_offered = 1'b0;
      tiles_out_seen++;
      step_count_seen[step_mem[tile]]++;
    end
  endtask

  // A core reset loses every tile in flight, and the tile being driven is
  // then ended early by the block, so the bench no longer expects it.
  task automatic core_in_reset();
    exp_q.delete();
    out_beat = 0;
    out_offered = 1'b0;
    prev_stalled = 1'b0;
    in_count = 0;
    in_dropping = 1'b0;
    in_stall_run = 0;
    if (drv_busy && drv_pos != 0) job.keep = 1'b0;
    clear_core_counts();
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic drive_pixels();
    int b;
    if (!drv_busy && !pix_hold && jobs.size() != 0) begin
      job = jobs.pop_front();
      drv_busy = 1'b1;
      drv_pos = 0;
      drv_offered = 1'b0;
    end

    // a tile that has not started yet can be withdrawn
    if (drv_busy && (drv_pos == 0 || pix_abort) && pix_hold) begin
      jobs.push_front(job);
      drv_busy = 1'b0;
      drv_offered = 1'b0;
    end

    if (drv_busy && !drv_offered && gap_pct != 0 && $urandom_range(99) < gap_pct) begin
      pix_valid = 1'b0;
    end else if (drv_busy) begin
      drv_offered = 1'b1;
      pix_valid = 1'b1;
      if (drv_pos < job.count) begin
        b = job.first + drv_pos;
        pix_data = pix_mem[job.tile * 64 + b];
        pix_last = (b == job.last_at);
      end else begin
        pix_data = random_word();
        pix_last = (drv_pos == job_length(job) - 1);
      end
      pix_tag = (drv_pos == 0 || !scramble) ? tag_mem[job.tile] : 24'($urandom);
      return;
    end else begin
      pix_valid = 1'b0;
    end

    if (scramble) begin
      pix_data = random_word();
      pix_tag = 24'($urandom);
      pix_last = 1'($urandom);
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
      cmp_ready = ($urandom_range(99) < ready_pct);
      ready_run = $urandom_range(6);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register file port coverage
  // ---------------------------------------------------------------------------

  // port groups, and the kinds of core reset that the first accesses are counted after
  localparam int LUMA_READ = 0;
  localparam int ALPHA_READ = 1;
  localparam int CHROMA_READ = 2;
  localparam int LA_WRITE = 3;
  localparam int CH_WRITE = 4;
  localparam int OUT_READ = 5;
  localparam int OUT_WRITE = 6;
  localparam int PORT_GROUPS = 7;
  localparam int POWER_ON = 0;
  localparam int LATER_RESET = 1;
  localparam int IDLE_CLOCKS = 16;
  localparam int UNITS = fbc_tb_ports::UNITS;

  int read_after_idle[UNITS];
  int read_with_write[UNITS];
  int bank_handover[8];
  int first_after_reset[2][PORT_GROUPS];
  int last_read[UNITS];
  bit first_pending[PORT_GROUPS];
  int reset_kind = POWER_ON;
  int core_resets = 0;
  bit in_core_reset = 1'b0;
  int last_bank = -1;
  int last_bank_cycle = -2;
  bit cover_required = 1'b0;

  initial begin
    for (int u = 0; u < UNITS; u++) last_read[u] = -1;
  end

  function automatic int read_group(input int unit);
    return unit == fbc_tb_ports::OUTPUT_UNIT ? OUT_READ : unit / 8;
  endfunction

  function automatic int write_group(input int unit);
    return unit == fbc_tb_ports::OUTPUT_UNIT ? OUT_WRITE : unit < 16 ? LA_WRITE : CH_WRITE;
  endfunction

  // Takes the port activity of the last core_clk edge. A core reset restarts the idle counts and arms the
  // first access of every group.
  task automatic port_cover_step();
    logic [7:0] banks;
    int bank;
    bit hit[PORT_GROUPS];
    if (core_rst_n !== 1'b1) begin
      if (!in_core_reset) begin
        reset_kind = core_resets == 0 ? POWER_ON : LATER_RESET;
        core_resets++;
        for (int g = 0; g < PORT_GROUPS; g++) first_pending[g] = 1'b1;
        for (int u = 0; u < UNITS; u++) last_read[u] = -1;
        last_bank = -1;
      end
      in_core_reset = 1'b1;
    end else begin
      in_core_reset = 1'b0;
    end

    for (int g = 0; g < PORT_GROUPS; g++) hit[g] = 1'b0;
    banks = '0;
    bank = -1;
    for (int u = 0; u < UNITS; u++) begin
      if (fbc_tb_ports::read_now[u]) begin
        hit[read_group(u)] = 1'b1;
        if (last_read[u] >= 0 && int'(core_cycle) - last_read[u] > IDLE_CLOCKS) read_after_idle[u]++;
        if (fbc_tb_ports::write_now[u]) read_with_write[u]++;
        last_read[u] = core_cycle;
        if (u != fbc_tb_ports::OUTPUT_UNIT) begin
          banks[u % 8] = 1'b1;
          bank = u % 8;
        end
      end
      if (fbc_tb_ports::write_now[u]) hit[write_group(u)] = 1'b1;
      fbc_tb_ports::read_now[u] = 1'b0;
      fbc_tb_ports::write_now[u] = 1'b0;
    end

    // one bank read in this clock and another in the clock before
    if ($countones(banks) == 1) begin
      if (last_bank >= 0 && last_bank != bank && last_bank_cycle == int'(core_cycle) - 1) bank_handover[bank]++;
      last_bank = bank;
      last_bank_cycle = core_cycle;
    end

    if (!in_core_reset) begin
      for (int g = 0; g < PORT_GROUPS; g++) begin
        if (hit[g] && first_pending[g]) begin
          first_after_reset[reset_kind][g]++;
          first_pending[g] = 1'b0;
        end
      end
    end
  endtask

  function automatic string unit_name(input int unit);
    if (unit == fbc_tb_ports::OUTPUT_UNIT) return "O";
    return $sformatf("%s%0d", unit < 8 ? "L" : unit < 16 ? "A" : "C", unit % 8);
  endfunction

  function automatic string bank_counts(input int counts[UNITS], input int first);
    string line;
    line = "";
    for (int b = 0; b < 8; b++) line = {line, $sformatf(" %0d", counts[first + b])};
    return line;
  endfunction

  // Prints every bin. A bin never hit is listed, and fails the run where the run asks for full coverage.
  task automatic report_port_cover();
    string names[PORT_GROUPS];
    string short_names[PORT_GROUPS];
    string kind_names[2];
    string misses;
    int total_bins;
    int hits;
    names = '{"luma read", "alpha read", "chroma read", "luma/alpha write", "chroma write", "output read",
              "output write"};
    short_names = '{"LR", "AR", "CR", "LAW", "CW", "OR", "OW"};
    kind_names = '{"power-on", "core-reset"};
    if (fbc_tb_ports::probes == 0 && !cover_required) begin
      $display("COVER register file ports not probed in this bench");
      return;
    end
    if (fbc_tb_ports::probes != fbc_tb_ports::MACROS || fbc_tb_ports::unknown != "") begin
      fail($sformatf("%0d register file probes of %0d, unknown macro %s", fbc_tb_ports::probes,
                     fbc_tb_ports::MACROS, fbc_tb_ports::unknown));
      return;
    end
    $display("COVER %0d register file probes", fbc_tb_ports::probes);
    $display("COVER read after %0d idle clocks, luma   banks 0-7:%s", IDLE_CLOCKS, bank_counts(read_after_idle, 0));
    $display("COVER read after %0d idle clocks, alpha  banks 0-7:%s", IDLE_CLOCKS, bank_counts(read_after_idle, 8));
    $display("COVER read after %0d idle clocks, chroma banks 0-7:%s", IDLE_CLOCKS, bank_counts(read_after_idle, 16));
    $display("COVER read after %0d idle clocks, output: %0d", IDLE_CLOCKS, read_after_idle[fbc_tb_ports::OUTPUT_UNIT]);
    $display("COVER read of a bank in the clock after another bank's, banks 0-7: %0d %0d %0d %0d %0d %0d %0d %0d",
             bank_handover[0], bank_handover[1], bank_handover[2], bank_handover[3], bank_handover[4],
             bank_handover[5], bank_handover[6], bank_handover[7]);
    $display("COVER read and write in one clock, luma   banks 0-7:%s", bank_counts(read_with_write, 0));
    $display("COVER read and write in one clock, alpha  banks 0-7:%s", bank_counts(read_with_write, 8));
    $display("COVER read and write in one clock, chroma banks 0-7:%s", bank_counts(read_with_write, 16));
    $display("COVER read and write in one clock, output: %0d", read_with_write[fbc_tb_ports::OUTPUT_UNIT]);
    for (int g = 0; g < PORT_GROUPS; g++)
      $display("COVER first %s after power-on: %0d, after a later core reset: %0d of %0d", names[g],
               first_after_reset[POWER_ON][g], first_after_reset[LATER_RESET][g], core_resets - 1);

    total_bins = 0;
    hits = 0;
    misses = "";
    for (int u = 0; u < UNITS; u++) begin
      total_bins += 2;
      hits += (read_after_idle[u] != 0) + (read_with_write[u] != 0);
      if (read_after_idle[u] == 0) misses = {misses, " idle-read:", unit_name(u)};
      if (read_with_write[u] == 0) misses = {misses, " read-write:", unit_name(u)};
    end
    for (int b = 0; b < 8; b++) begin
      total_bins++;
      hits += bank_handover[b] != 0;
      if (bank_handover[b] == 0) misses = {misses, $sformatf(" handover:%0d", b)};
    end
    for (int k = 0; k < 2; k++) begin
      for (int g = 0; g < PORT_GROUPS; g++) begin
        total_bins++;
        hits += first_after_reset[k][g] != 0;
        if (first_after_reset[k][g] == 0) misses = {misses, " ", kind_names[k], ":", short_names[g]};
      end
    end
    if (misses == "") $display("COVER %0d of %0d bins hit", hits, total_bins);
    else $display("COVER %0d of %0d bins hit, missed:%s", hits, total_bins, misses);
    if (cover_required && hits != total_bins) fail($sformatf("register file port cover missed%s", misses));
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
      if (ready !== 1'b0 || valid !== 1'b0)
        fail($sformatf("pix_ready %b, cmp_valid %b at an edge in core reset", ready, valid));
      core_in_reset();
    end else begin
      core_up++;
      if (core_up <= 2 && (ready !== 1'b0 || valid !== 1'b0))
        fail($sformatf("pix_ready %b, cmp_valid %b at edge %0d after core reset release", ready, valid, core_up));
      input_side(ready);
      output_side(valid, data, tag);
    end
    #(drive_ns);
    port_cover_step();
    drive_pixels();
    drive_cmp_ready();
  end

  // ---------------------------------------------------------------------------
  // Ring side: driver and monitor
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [127:0] bytes;
    int len;
    int start;
  } packet_t;

  packet_t rx_q[$];
  packet_t rx_cur;
  bit rx_open = 1'b0;
  int unsigned ring_cycle = 0;
  int unsigned core_at_ring = 0;
  int ring_up = 0;
  int tx_sample = 0;
  bit tx_busy = 1'b0;

  always begin
    logic frame;
    logic [7:0] data;
    @(posedge ring_clk);
    ring_cycle++;
    core_at_ring = core_cycle;
    frame = ring_out_frame;
    data = ring_out_data;
    if (ring_rst_n !== 1'b1) begin
      if (frame !== 1'b0) fail("ring_out_frame high at an edge in ring reset");
      ring_up = 0;
    end else begin
      ring_up++;
      if (ring_up > 2 && frame === 1'b0 && data !== 8'h00)
        fail($sformatf("ring_out_data %h with the frame low", data));
    end
    if (frame === 1'b1) begin
      if (!rx_open) begin
        rx_open = 1'b1;
        rx_cur.bytes = '0;
        rx_cur.len = 0;
        rx_cur.start = ring_cycle;
      end
      if (rx_cur.len < 16) rx_cur.bytes[8 * rx_cur.len +: 8] = data;
      rx_cur.len++;
    end else if (rx_open) begin
      rx_open = 1'b0;
      rx_q.push_back(rx_cur);
    end
  end

  // Sends len bytes with the frame high and one byte with it low; returns the
  // ring edge at which the block samples byte 0.
  task automatic ring_send(input logic [127:0] bytes, input int len, output int sample);
    for (int i = 0; i < len; i++) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      if (i == 0) begin
        sample = ring_cycle + 1;
        tx_sample = sample;
        tx_busy = 1'b1;
      end
      ring_in_frame = 1'b1;
      ring_in_data = bytes[8 * i +: 8];
    end
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    tx_busy = 1'b0;
  endtask

  task automatic ring_receive(input int sample, input int timeout, output packet_t packet, output bit got);
    got = 1'b0;
    while (rx_q.size() == 0 && ring_cycle < sample + timeout) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    if (rx_q.size() != 0) begin
      packet = rx_q.pop_front();
      got = 1'b1;
    end
  endtask

  function automatic logic [127:0] make_packet(input logic [7:0] hop, input bit write, input logic [6:0] address,
                                               input logic [31:0] data);
    return {72'h0, 8'h00, data, write, address, hop};
  endfunction

  // One access at a time, from a single process, so that the sequence is
  // compiled once however many callers there are. It checks the node delay,
  // the hop count and the bytes a node must leave alone.
  logic [7:0] access_hop = '0;
  bit access_write = 1'b0;
  logic [6:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_answer = '0;
  logic [7:0] access_status = '0;
  bit access_go = 1'b0;

  always begin
    logic [127:0] sent;
    packet_t packet;
    int sample;
    bit got;
    wait (access_go);
    if (!access_write) access_data = $urandom | 32'h0000_8000;
    sent = make_packet(access_hop, access_write, access_address, access_data);
    while (rx_open) @(posedge ring_clk);
    rx_q.delete();
    ring_send(sent, 7, sample);
    ring_receive(sample, NODE_DELAY + 12, packet, got);
    access_answer = '0;
    access_status = 8'hxx;
    if (!got) begin
      fail($sformatf("no answer to the packet hop %0d %s 0x%02h", access_hop, access_write ? "write" : "read",
                     access_address));
    end else begin
      access_answer = packet.bytes[47:16];
      access_status = packet.bytes[55:48];
      if (packet.start != sample + NODE_DELAY)
        fail($sformatf("node delay %0d ring cycles, expected %0d", packet.start - sample, NODE_DELAY));
      if (packet.len != 7)
        fail($sformatf("answer of %0d bytes, expected 7", packet.len));
      if (packet.bytes[7:0] !== 8'(access_hop - 1))
        fail($sformatf("hop %02h came back as %02h", access_hop, packet.bytes[7:0]));
      if (packet.bytes[15:8] !== sent[15:8])
        fail($sformatf("command byte %02h came back as %02h", sent[15:8], packet.bytes[15:8]));
      if (access_hop != 8'h00) begin
        if (packet.bytes[55:16] !== sent[55:16])
          fail($sformatf("packet for hop %0d changed: %h, sent %h", access_hop, packet.bytes[55:16], sent[55:16]));
      end else if (access_write && access_answer !== access_data) begin
        fail($sformatf("write answer to 0x%02h changed the data to %h", access_address, access_answer));
      end
    end
    access_go = 1'b0;
  end

  task automatic ring_access(input logic [7:0] hop, input bit write, input logic [6:0] address,
                             input logic [31:0] data, output logic [31:0] answer, output logic [7:0] status);
    access_hop = hop;
    access_write = write;
    access_address = address;
    access_data = data;
    access_go = 1'b1;
    wait (!access_go);
    answer = access_answer;
    status = access_status;
  endtask

  // Register accesses go through one process too: mode 0 writes, 1 reads,
  // 2 reads and compares with the expected value.
  int reg_mode = 0;
  logic [6:0] reg_address = '0;
  logic [31:0] reg_value = '0;
  logic [7:0] reg_expected = '0;
  string reg_name = "";
  bit reg_go = 1'b0;

  always begin
    logic [31:0] answer;
    logic [7:0] status;
    wait (reg_go);
    ring_access(8'h00, reg_mode == 0, reg_address, reg_value, answer, status);
    if (status !== reg_expected)
      fail($sformatf("%s 0x%02h: status %02h, expected %02h", reg_mode == 0 ? "write" : "read", reg_address, status,
                     reg_expected));
    if (reg_mode != 0 && reg_expected != ST_OK && answer !== 32'h0)
      fail($sformatf("read 0x%02h with status %02h returned %h, expected zero", reg_address, status, answer));
    if (reg_mode == 2 && answer !== reg_value)
      fail($sformatf("%s (0x%02h) reads %h, expected %h", reg_name, reg_address, answer, reg_value));
    if (reg_mode != 0) reg_value = answer;
    reg_go = 1'b0;
  end

  task automatic reg_access(input int mode, input logic [6:0] address, input logic [31:0] value,
                            input logic [7:0] expected, input string name, output logic [31:0] answer);
    reg_mode = mode;
    reg_address = address;
    reg_value = value;
    reg_expected = expected;
    reg_name = name;
    reg_go = 1'b1;
    wait (!reg_go);
    answer = reg_value;
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] data, input logic [7:0] expected);
    logic [31:0] answer;
    reg_access(0, address, data, expected, "", answer);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data, input logic [7:0] expected);
    reg_access(1, address, 32'h0, expected, "", data);
  endtask

  task automatic reg_check(input logic [6:0] address, input logic [31:0] expected, input string name);
    logic [31:0] answer;
    reg_access(2, address, expected, ST_OK, name, answer);
  endtask

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic core_edges(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic ring_edges(input int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // returns just after the given ring edge, once the monitor has counted it
  task automatic wait_ring_cycle(input int cycle);
    while (ring_cycle < cycle) begin
      @(posedge ring_clk);
      #0.01;
    end
  endtask

  // resets are asserted and released between edges
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    #0.001;
    if (pix_ready !== 1'b0 || cmp_valid !== 1'b0)
      fail($sformatf("pix_ready %b, cmp_valid %b just after core_rst_n fell", pix_ready, cmp_valid));
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    #0.001;
    if (ring_out_frame !== 1'b0) fail("ring_out_frame still high just after ring_rst_n fell");
  endtask

  task automatic core_release();
    #(period_ns * (0.1 + 0.8 * $urandom_range(99) / 100.0));
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int edges);
    core_reset_assert();
    core_edges(edges);
    core_release();
  endtask

  task automatic ring_reset_pulse(input int edges);
    ring_reset_assert();
    ring_edges(edges);
    #(0.5 + 4.0 * $urandom_range(99) / 100.0);
    ring_rst_n = 1'b1;
    ring_edges(3);
  endtask

  // Both resets from time zero, each low for exactly the given number of edges.
  task automatic power_on(input int core_len, input int ring_len);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        core_edges(core_len);
        #(period_ns / 3.0);
        core_rst_n = 1'b1;
      end
      begin
        ring_edges(ring_len);
        #(RING_HALF_NS);
        ring_rst_n = 1'b1;
      end
    join
    ring_edges(3);
  endtask

  task automatic program_set(input int set);
    for (int i = 0; i < NUM_PROG; i++) reg_write(7'(REG_STEP + i), cfg_mem[set * NUM_PROG + i], ST_OK);
    for (int i = 0; i < NUM_PROG; i++)
      reg_check(7'(REG_STEP + i), cfg_mem[set * NUM_PROG + i] & STEP_MASK, $sformatf("STEP[%0d]", i));
  endtask

  task automatic set_enable(input bit enable);
    reg_write(REG_CONTROL, {31'h0, enable}, ST_OK);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int tries);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read(REG_STATUS, data, ST_OK);
      if ((data & mask) == value) return;
    end
    fail($sformatf("STATUS stayed %h, waited for %h under mask %h", data, value, mask));
  endtask

  task automatic queue_tiles(input int set, input int first, input int count);
    for (int t = first; t < first + count; t++)
      jobs.push_back('{tile: set_base(set) + t, first: 0, count: 64, last_at: 63, junk: 0, keep: 1'b1});
  endtask

  task automatic queue_job(input int set, input int tile, input int first, input int count, input int last_at,
                           input int junk, input bit keep);
    jobs.push_back('{tile: set_base(set) + tile, first: first, count: count, last_at: last_at, junk: junk,
                     keep: keep});
  endtask

  task automatic wait_drained(input int max_cycles);
    int n;
    n = 0;
    while ((jobs.size() != 0 || drv_busy || exp_q.size() != 0) && n < max_cycles) begin
      @(posedge core_clk);
      n++;
    end
    #(period_ns / 2.0);
    if (jobs.size() != 0 || drv_busy || exp_q.size() != 0)
      fail($sformatf("traffic not drained after %0d clocks: %0d job(s), %0d tile(s) still expected",
                     max_cycles, jobs.size() + drv_busy, exp_q.size()));
  endtask

  task automatic wait_taken(input int tiles, input int max_cycles);
    int n;
    n = 0;
    while (tiles_in_seen < tiles && n < max_cycles) begin
      @(posedge core_clk);
      n++;
    end
    #(period_ns / 2.0);
    if (tiles_in_seen < tiles) fail($sformatf("only %0d of %0d tiles taken", tiles_in_seen, tiles));
  endtask

  // the pixel driver stops at the next tile start and forgets its queue
  task automatic stop_pixels(input bit abort);
    pix_hold = 1'b1;
    pix_abort = abort;
    while (drv_busy) @(posedge core_clk);
    pix_abort = 1'b0;
    jobs.delete();
    #(period_ns / 2.0);
    pix_hold = 1'b0;
  endtask

  logic [31:0] counters_status = '0;
  bit counters_go = 1'b0;

  always begin
    wait (counters_go);
    reg_check(REG_STATUS, counters_status, "STATUS");
    reg_check(REG_TILES_IN, tiles_in_seen, "TILES_IN");
    reg_check(REG_TILES_OUT, tiles_out_seen, "TILES_OUT");
    reg_check(REG_IN_STALLS, in_stalls_seen, "IN_STALLS");
    reg_check(REG_OUT_STALLS, out_stalls_seen, "OUT_STALLS");
    reg_check(REG_PIX_ERRORS, pix_errors_seen, "PIX_ERRORS");
    for (int i = 0; i < NUM_STEPS; i++) reg_check(7'(REG_STEP_COUNT + i), step_count_seen[i], $sformatf("STEP_COUNT[%0d]", i));
    counters_go = 1'b0;
  end

  task automatic check_counters(input logic [31:0] status);
    counters_status = status;
    counters_go = 1'b1;
    wait (!counters_go);
  endtask

  task automatic start(input int set);
    program_set(set);
    set_enable(1'b1);
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE, 4);
  endtask

  // waits, between edges, for a clock in which both ports are about to transfer
  task automatic wait_both_transfers(input int max_cycles);
    int n;
    n = 0;
    do begin
      @(posedge core_clk);
      #(drive_ns + 0.001);
      n++;
    end while (!(pix_valid && pix_ready && cmp_valid && cmp_ready) && n < max_cycles);
    if (!(pix_valid && pix_ready)) fail("no pixel transfer to cut with the reset");
    #(period_ns * 0.6 * $urandom_range(99) / 100.0);
  endtask

  // --- workload ----------------------------------------------------------------

  task automatic test_workload();
    int first;
    int last;
    real per_tile;
    power_on(CORE_RESET_MIN + 4, RING_RESET_MIN + 2);
    reg_check(REG_STATUS, STATUS_IDLE, "STATUS");
    start(SET_WORKLOAD);
    ready_pct = 100;
    queue_tiles(SET_WORKLOAD, 0, WORKLOAD_TILES);
    wait_drained(WORKLOAD_TILES * 120 + 400);

    first = WORKLOAD_TILES / 5;
    last = WORKLOAD_TILES - WORKLOAD_TILES / 5;
    if (offer_cycle_q.size() != WORKLOAD_TILES || last <= first) begin
      fail("workload stream too short to measure");
    end else begin
      per_tile = real'(offer_cycle_q[last] - offer_cycle_q[first]) / real'(last - first);
      $display("FIGURE cycles_per_tile %0.2f", per_tile);
      $display("FIGURE latency_cycles %0d", latency_q[0]);
      if (per_tile > CYCLES_PER_TILE_LIMIT)
        fail($sformatf("%0.2f clocks a tile, over %0.0f", per_tile, CYCLES_PER_TILE_LIMIT));
      if (latency_q[0] > LATENCY_LIMIT)
        fail($sformatf("latency %0d clocks, over %0d", latency_q[0], LATENCY_LIMIT));
    end
    check_counters(STATUS_ACTIVE);
  endtask

  // --- latency -----------------------------------------------------------------

  task automatic test_latency();
    int worst;
    int latency;
    string label;
    power_on(CORE_RESET_MIN + 4, RING_RESET_MIN + 2);
    worst = 0;
    ready_pct = 100;
    for (int set = SET_RICE0; set <= SET_RICE1; set++) begin
      for (int q = 0; q < 64; q++) begin
        if (pix_mem[(set_base(set) + 0) * 64 + q] != '0) begin
          fail($sformatf("set %0d: tile 0 is not a cleared tile", set));
          break;
        end
      end
      start(set);
      for (int t = 0; t < 2; t++) begin
        latency_q.delete();
        queue_tiles(set, t, 1);
        wait_drained(400);
        latency = latency_q.size() ? latency_q[0] : 9999;
        label = t == 0 ? "cleared tile" : "flat top-left block";
        $display("latency %s, Rice k = %0d: %0d clocks", label, set - SET_RICE0, latency);
        if (latency > worst) worst = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("latency %0d clocks on the %s at k = %0d, over %0d", latency, label, set - SET_RICE0,
                         LATENCY_LIMIT));

        // A coder that starts a clock after the trial's early signal still meets the limit, so these tiles
        // must take exactly the planned count.
        if (latency != LATENCY_PLANNED)
          fail($sformatf("latency %0d clocks on the %s at k = %0d, planned %0d", latency, label, set - SET_RICE0,
                         LATENCY_PLANNED));
      end
      queue_tiles(set, 2, set_tiles(set) - 2);
      wait_drained(set_tiles(set) * 120 + 400);
      check_counters(STATUS_ACTIVE);
      set_enable(1'b0);
      wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 4);
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // --- backpressure ------------------------------------------------------------

  task automatic test_backpressure(input int seed);
    int held;
    int total;
    power_on(CORE_RESET_MIN + 4, RING_RESET_MIN + 2);
    start(SET_MIXED);
    scramble = 1'b1;
    gap_pct = (seed % 2) ? 30 : 60;
    ready_pct = (seed % 2) ? 50 : 30;
    queue_tiles(SET_MIXED, 0, MIXED_TILES);
    queue_tiles(SET_WORKLOAD, 0, 8);
    total = MIXED_TILES + 8;

    // random stalls for the first tiles out
    while (tiles_out_seen < 4) @(posedge core_clk);

    // then no output until the input stops at a tile start
    cmp_block = 1'b1;
    while (in_stall_run < 200 && (jobs.size() != 0 || drv_busy)) @(posedge core_clk);
    #(period_ns / 2.0);
    held = exp_q.size();
    $display("input stopped with %0d tiles held", held);
    if (in_stall_run < 200) fail("the input never stalled with cmp_ready low");
    else if (held != 20) fail($sformatf("input stopped with %0d tiles held, expected 4 + 16", held));
    if (in_count != 0 || in_dropping) fail("input stopped within a tile");
    cmp_block = 1'b0;
    ready_pct = 70;
    wait_drained(total * 200 + 1000);
    if (tiles_out_seen != total) fail($sformatf("%0d tiles out, expected %0d", tiles_out_seen, total));
    check_counters(STATUS_ACTIVE);
  endtask

  // --- ring --------------------------------------------------------------------

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] answer;
    logic [7:0] status;
    logic [127:0] sent;
    logic [127:0] answered;
    packet_t packet;
    int sample;
    bit got;
    logic [6:0] no_register[];
    logic [127:0] mask;

    power_on(CORE_RESET_MIN + 4, RING_RESET_MIN + 2);

    // reset values
    reg_check(REG_CONTROL, 32'h0, "CONTROL");
    for (int i = 0; i < NUM_PROG; i++) reg_check(7'(REG_STEP + i), default_step[i], $sformatf("STEP[%0d]", i));
    reg_check(REG_STEP_LAST, 32'h1, "STEP[last]");
    reg_check(REG_LOCKED, 32'h0, "LOCKED");
    clear_core_counts();
    check_counters(STATUS_IDLE);

    // no register: read data zero, writes dropped
    no_register = new[10];
    no_register = '{7'(REG_STEP_LAST + 1), 7'h09, 7'h0f, 7'h16, 7'h17, 7'(REG_STEP_COUNT + NUM_STEPS), 7'h1f,
                    7'h20, 7'h55, 7'h7f};
    foreach (no_register[i]) begin
      reg_read(no_register[i], data, ST_NO_REG);
      reg_write(no_register[i], 32'hffff_ffff, ST_NO_REG);
    end

    // read-only registers
    reg_write(REG_STEP_LAST, 32'h0000_00ff, ST_READ_ONLY);
    reg_check(REG_STEP_LAST, 32'h1, "STEP[last]");
    reg_write(REG_LOCKED, 32'h5, ST_READ_ONLY);
    reg_write(REG_STATUS, 32'hffff_ffff, ST_OK);
    for (int a = REG_TILES_IN; a <= REG_PIX_ERRORS; a++) reg_write(7'(a), 32'hffff_ffff, ST_READ_ONLY);
    for (int i = 0; i < NUM_STEPS; i++) reg_write(7'(REG_STEP_COUNT + i), 32'h3, ST_READ_ONLY);
    check_counters(STATUS_IDLE);
    reg_check(REG_LOCKED, 32'h0, "LOCKED");

    // writable registers: every bit, then distinct values
    for (int i = 0; i < NUM_PROG; i++) begin
      reg_write(7'(REG_STEP + i), 32'hffff_ffff, ST_OK);
      reg_check(7'(REG_STEP + i), STEP_MASK, $sformatf("STEP[%0d]", i));
    end
    for (int i = 0; i < NUM_PROG; i++) reg_write(7'(REG_STEP + i), 32'h0005_3010 + 32'(i * 32'h0001_1111), ST_OK);
    for (int i = 0; i < NUM_PROG; i++)
      reg_check(7'(REG_STEP + i), (32'h0005_3010 + 32'(i * 32'h0001_1111)) & STEP_MASK, $sformatf("STEP[%0d]", i));
    reg_write(REG_CONTROL, 32'hffff_fffe, ST_OK);
    reg_check(REG_CONTROL, 32'h0, "CONTROL");

    // hop counts: only hop 0 is taken here
    for (int hop = 1; hop < 8; hop++) begin
      ring_access(8'(hop), 1'b1, REG_STEP, 32'h0000_0100 + hop, answer, status);
      if (status !== ST_NONE) fail($sformatf("write with hop %0d answered %02h", hop, status));
      ring_access(8'(hop), 1'b0, REG_STEP, 32'h0, answer, status);
      if (status !== ST_NONE) fail($sformatf("read with hop %0d answered %02h", hop, status));
      ring_access(8'(hop), 1'b1, REG_CONTROL, 32'h1, answer, status);
    end
    ring_access(8'hff, 1'b1, REG_STEP, 32'h0000_0077, answer, status);
    if (status !== ST_NONE) fail($sformatf("write with hop 255 answered %02h", status));
    reg_check(REG_STEP, 32'h0005_3010 & STEP_MASK, "STEP[0] after writes to other nodes");
    reg_check(REG_CONTROL, 32'h0, "CONTROL after writes to other nodes");

    // an answered write passed back in is not taken again
    sent = make_packet(8'h00, 1'b1, REG_STEP, 32'h0000_0022);
    rx_q.delete();
    ring_send(sent, 7, sample);
    ring_receive(sample, NODE_DELAY + 12, packet, got);
    if (!got || packet.bytes[7:0] !== 8'hff || packet.bytes[55:48] !== ST_OK)
      fail("write for hop 0 not answered with hop 255 and status ok");
    answered = packet.bytes;
    reg_write(REG_STEP, 32'h0000_0033, ST_OK);
    rx_q.delete();
    ring_send(answered, 7, sample);
    ring_receive(sample, NODE_DELAY + 12, packet, got);
    if (!got || packet.len != 7 || packet.bytes[55:0] !== {answered[55:8], 8'hfe})
      fail($sformatf("answered packet passed back in came out as %h", packet.bytes[55:0]));
    reg_check(REG_STEP, 32'h0000_0033, "STEP[0] after an answered write came back");

    // cut-short packets have no effect and pass on as they came
    for (int len = 1; len < 7; len++) begin
      mask = (128'h1 << (8 * len)) - 1;
      sent = make_packet(8'h00, 1'b1, REG_STEP, 32'h0000_0040 + len);
      rx_q.delete();
      ring_send(sent, len, sample);
      ring_receive(sample, NODE_DELAY + 12, packet, got);
      if (!got || packet.len != len) fail($sformatf("cut-short packet of %0d bytes came out with %0d", len,
                                                     got ? packet.len : 0));
      else if (packet.start != sample + NODE_DELAY) fail("cut-short packet: wrong node delay");
      else if (packet.bytes[7:0] !== 8'hff || ((packet.bytes ^ sent) & mask & ~128'hff) != '0)
        fail($sformatf("cut-short packet of %0d bytes came out as %h", len, packet.bytes));
    end
    reg_check(REG_STEP, 32'h0000_0033, "STEP[0] after cut-short writes");

    // a longer frame: the write is done, the extra bytes pass unchanged
    sent = make_packet(8'h00, 1'b1, REG_STEP, 32'h0000_0044);
    sent[71:56] = 16'h5aa5;
    rx_q.delete();
    ring_send(sent, 9, sample);
    ring_receive(sample, NODE_DELAY + 14, packet, got);
    if (!got || packet.len != 9 || packet.bytes[71:56] !== 16'h5aa5 || packet.bytes[55:48] !== ST_OK)
      fail("a nine-byte frame was not answered in its first seven bytes");
    reg_check(REG_STEP, 32'h0000_0044, "STEP[0] after a nine-byte write");

    // ring reset released in each byte of a packet: the packet is ignored
    for (int p = 0; p < 7; p++) begin
      ring_reset_assert();
      ring_edges(RING_RESET_MIN);
      sent = make_packet(8'h00, 1'b1, REG_CONTROL, 32'h1);
      rx_q.delete();
      fork
        ring_send(sent, 7, sample);
        begin
          @(posedge ring_clk);
          ring_edges(p);
          #(RING_DRIVE_NS + 1.5);
          ring_rst_n = 1'b1;
        end
      join
      ring_edges(NODE_DELAY + 4);
      if (rx_q.size() != 0 || rx_open)
        fail($sformatf("ring reset released in byte %0d: the packet was passed on with the frame high", p));
      reg_check(REG_CONTROL, 32'h0, $sformatf("CONTROL after a release in byte %0d", p));
      reg_check(REG_STEP, default_step[0], $sformatf("STEP[0] after a release in byte %0d", p));
    end

    // locked writes: while enabled, then while draining
    start(SET_MIXED);
    reg_write(REG_STEP, 32'h0000_0011, ST_LOCKED);
    reg_check(REG_LOCKED, 32'h1, "LOCKED");
    reg_check(REG_STEP, default_step[0], "STEP[0] after a locked write");
    cmp_block = 1'b1;
    queue_tiles(SET_MIXED, 0, 2);
    wait_taken(2, 400);
    set_enable(1'b0);
    ring_edges(4);
    reg_write(7'(REG_STEP + NUM_PROG - 1), 32'h0000_0012, ST_LOCKED);
    reg_check(REG_LOCKED, 32'h2, "LOCKED");
    reg_check(REG_STATUS, STATUS_ACTIVE, "STATUS while holding tiles");
    cmp_block = 1'b0;
    wait_drained(600);
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 4);
    ring_edges(4);
    reg_write(7'(REG_STEP + NUM_PROG - 1), 32'h0000_0012, ST_OK);
    reg_check(7'(REG_STEP + NUM_PROG - 1), 32'h0000_0012, "STEP[last programmable]");
    reg_check(REG_LOCKED, 32'h2, "LOCKED");
    check_counters(STATUS_IDLE);
  endtask

  // --- enable ------------------------------------------------------------------

  task automatic test_enable();
    int taken;
    int pos_at_effect;
    int sample;
    logic [31:0] data;

    power_on(CORE_RESET_MIN + 4, RING_RESET_MIN + 2);
    start(SET_MIXED);

    // ENABLE cleared in the middle of a slow tile
    gap_pct = 75;
    queue_tiles(SET_MIXED, 0, 8);
    while (!(drv_busy && job.tile == MIXED_BASE + 3 && drv_pos >= 4)) @(posedge core_clk);
    fork
      set_enable(1'b0);
      begin
        wait (tx_busy);
        wait_ring_cycle(tx_sample + 6);
        #(RING_DRIVE_NS);
        pos_at_effect = drv_pos;
      end
    join
    if (pos_at_effect < 1 || pos_at_effect > 60 || job.tile != MIXED_BASE + 3)
      fail($sformatf("ENABLE fell at beat %0d of tile %0d, not within tile 3", pos_at_effect, job.tile));
    core_edges(600);
    #(period_ns / 2.0);
    if (tiles_in_seen != 4) fail($sformatf("%0d tiles taken after ENABLE fell in tile 3, expected 4", tiles_in_seen));
    if (!drv_busy || drv_pos != 0 || !pix_valid) fail("the next tile was not left waiting at its start");
    if (exp_q.size() != 0) fail($sformatf("%0d accepted tile(s) not sent after ENABLE fell", exp_q.size()));
    reg_check(REG_STATUS, STATUS_IDLE, "STATUS after the drain");
    set_enable(1'b1);
    gap_pct = 0;
    wait_drained(8 * 120 + 400);
    check_counters(STATUS_ACTIVE);

    // tiles held over a ring reset keep the table they were taken with
    set_enable(1'b0);
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 4);
    start(SET_RICE0);
    cmp_block = 1'b1;
    queue_tiles(SET_RICE0, 0, 6);
    wait_taken(tiles_in_seen + 6, 600);
    core_edges(100);
    ring_reset_pulse(RING_RESET_MIN);
    queue_tiles(SET_MIXED, 8, 3);
    first_start_after_drain = 1'b1;
    reg_check(REG_STEP, default_step[0], "STEP[0] after ring reset");
    reg_check(REG_CONTROL, 32'h0, "CONTROL after ring reset");
    reg_write(REG_STEP, 32'h0000_0099, ST_LOCKED);
    set_enable(1'b1);
    reg_check(REG_LOCKED, 32'h1, "LOCKED");
    reg_check(REG_STATUS, STATUS_ACTIVE, "STATUS while tiles are held");
    cmp_block = 1'b0;
    wait_drained(20 * 120);
    if (first_start_after_drain) fail("no tile taken after the re-enable");
    check_counters(STATUS_ACTIVE);
  endtask

  // --- pixlast -----------------------------------------------------------------

  task automatic test_pixlast();
    power_on(CORE_RESET_MIN + 4, RING_RESET_MIN + 2);
    start(SET_MIXED);
    gap_pct = 20;
    scramble = 1'b1;
    queue_tiles(SET_MIXED, 0, 1);
    queue_job(SET_MIXED, 1, 0, 1, 0, 0, 1'b0);
    queue_tiles(SET_MIXED, 2, 1);
    queue_job(SET_MIXED, 3, 0, 41, 40, 0, 1'b0);
    queue_tiles(SET_MIXED, 4, 1);
    queue_job(SET_MIXED, 5, 0, 64, -1, 5, 1'b0);
    queue_tiles(SET_MIXED, 6, 1);
    queue_job(SET_MIXED, 7, 0, 63, 62, 0, 1'b0);
    queue_tiles(SET_MIXED, 8, 1);
    wait_drained(9 * 200 + 400);
    if (pix_errors_seen != 4 || tiles_in_seen != 5) fail("bench: wrong pix_last plan");
    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR);

    // core reset after 30 beats, the driver then sends the rest of the tile
    queue_tiles(SET_MIXED, 9, 3);
    do begin
      @(posedge core_clk);
      #(period_ns / 2.0);
    end while (!(drv_busy && job.tile == MIXED_BASE + 9 && drv_pos == 30));
    core_reset_pulse(CORE_RESET_MIN + 4);
    wait_drained(4 * 200 + 400);
    if (pix_errors_seen != 1 || tiles_in_seen != 2) fail("the rest of the interrupted tile was not discarded");
    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR);
  endtask

  // --- resets ------------------------------------------------------------------

  // Reads IN_STALLS while a tile waits at a disabled input, with a core reset
  // asserted in successive ring clocks after the block samples B2. The answer
  // is either 0x02 with zero data, or ok with the snapshot taken before the
  // reset. Once the ring side sees the reset, the node's read data drops to
  // zero, and that must not reach B3 to B5 of an answer already given as ok,
  // so IN_STALLS is let run past 255 first.
  task automatic check_late_reset_reads();
    logic [31:0] answer;
    logic [7:0] status;
    int low;
    int high;
    int answered;
    int refused;
    answered = 0;
    refused = 0;
    for (int p = 0; p < 6; p++) begin
      core_edges(400);
      if (in_stalls_seen < 256) fail("bench: IN_STALLS not counting past 255 before the read");
      fork
        ring_access(8'h00, 1'b0, REG_IN_STALLS, 32'h0, answer, status);
        begin
          wait (tx_busy);
          wait_ring_cycle(tx_sample + 1);
          low = in_stalls_seen - 1;
          wait_ring_cycle(tx_sample + 2 + p);
          #(RING_DRIVE_NS);
          high = in_stalls_seen;
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      if (status === ST_CORE_RESET) begin
        refused++;
        if (answer !== 32'h0)
          fail($sformatf("core reset %0d ring clocks after B2: status 02 with data %h", p, answer));
      end else if (status === ST_OK) begin
        answered++;
        if (int'(answer) < low || int'(answer) > high)
          fail($sformatf("core reset %0d ring clocks after B2: IN_STALLS read %0d, the snapshot lies in %0d to %0d",
                         p, answer, low, high));
      end else begin
        fail($sformatf("core reset %0d ring clocks after B2: status %02h", p, status));
      end
    end
    if (answered == 0 || refused == 0)
      fail($sformatf("late core resets gave %0d ok and %0d core reset answers, expected both", answered, refused));
  endtask

  task automatic test_resets(input int seed);
    logic [31:0] data;
    logic [31:0] answer;
    logic [7:0] status;
    logic [127:0] sent;
    int sample;
    int taken;

    // both resets at their minimum lengths from power-on
    power_on(CORE_RESET_MIN, RING_RESET_MIN);
    reg_check(REG_CONTROL, 32'h0, "CONTROL");
    reg_check(REG_STEP, default_step[0], "STEP[0]");
    check_counters(STATUS_IDLE);

    // core reset alone in mid-traffic, at its minimum length
    start(SET_RICE1);
    gap_pct = 10;
    queue_tiles(SET_RICE1, 0, RICE1_TILES);
    wait_taken(1 + seed % 2, 600);
    wait_both_transfers(200);
    core_reset_pulse(CORE_RESET_MIN);
    wait_drained(RICE1_TILES * 150 + 600);
    reg_check(REG_CONTROL, 32'h1, "CONTROL after core reset");
    reg_check(REG_STEP, cfg_mem[SET_RICE1 * NUM_PROG], "STEP[0] after core reset");
    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR * (pix_errors_seen != 0));

    // core registers during a core reset answer 0x02
    core_reset_assert();
    core_edges(4);
    reg_read(REG_TILES_IN, data, ST_CORE_RESET);
    reg_read(REG_STATUS, data, ST_CORE_RESET);
    reg_check(REG_STEP, cfg_mem[SET_RICE1 * NUM_PROG], "STEP[0] during core reset");
    core_edges(4);
    core_release();
    core_edges(20);
    fork
      ring_access(8'h00, 1'b0, REG_TILES_IN, 32'h0, answer, status);
      begin
        wait (tx_busy);
        wait_ring_cycle(tx_sample);
        #(RING_DRIVE_NS + 0.5);
        core_reset_assert();
        core_edges(80);
        core_release();
      end
    join
    if (status !== ST_CORE_RESET || answer !== 32'h0)
      fail($sformatf("read of TILES_IN cut by a core reset: status %02h, data %h", status, answer));
    core_edges(40);
    clear_core_counts();
    check_counters(STATUS_ACTIVE);

    // ring reset alone in mid-traffic: the core drains with its copy
    queue_tiles(SET_RICE1, 0, RICE1_TILES);
    wait_taken(2 + seed % 3, 1200);
    ring_reset_pulse(RING_RESET_MIN);
    taken = tiles_in_seen;
    for (int n = 0; n < 20 * 90 && (exp_q.size() != 0 || in_count != 0); n++) @(posedge core_clk);
    core_edges(200);
    #(period_ns / 2.0);
    if (tiles_in_seen > taken + 1)
      fail($sformatf("%0d tiles taken after ring reset, at most one expected", tiles_in_seen - taken));
    if (exp_q.size() != 0) fail("the core did not drain after ring reset");
    stop_pixels(1'b0);
    reg_check(REG_CONTROL, 32'h0, "CONTROL after ring reset");
    reg_check(REG_STEP, default_step[0], "STEP[0] after ring reset");
    reg_check(REG_LOCKED, 32'h0, "LOCKED after ring reset");
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 4);

    // ring reset in each byte of an answer, then a packet in the first clock
    for (int p = 0; p < 7; p++) begin
      rx_q.delete();
      fork
        ring_send(make_packet(8'h00, 1'b0, REG_STEP, 32'h0), 7, sample);
        begin
          wait (tx_busy);
          wait_ring_cycle(tx_sample + NODE_DELAY - 1 + p);
          #(RING_DRIVE_NS + 0.1 * ($urandom_range(30)));
          ring_reset_assert();
        end
      join
      ring_edges(2);
      if (rx_q.size() != (p != 0) || (p != 0 && rx_q[0].len != p))
        fail($sformatf("ring reset in answer byte %0d: the answer was not cut there", p));
      ring_edges(RING_RESET_MIN - 1);
      sent = make_packet(8'h00, 1'b1, REG_CONTROL, 32'h1);
      rx_q.delete();
      fork
        ring_send(sent, 7, sample);
        begin
          #(RING_DRIVE_NS + 1.0);
          ring_rst_n = 1'b1;
        end
      join
      ring_edges(NODE_DELAY + 4);
      if (rx_q.size() != 0 || rx_open) fail("a packet in the first clock after ring reset was passed on");
      reg_check(REG_CONTROL, 32'h0, "CONTROL after a packet in the first clock after ring reset");
    end

    // both resets together at their minimum lengths in mid-traffic
    start(SET_MIXED);
    queue_tiles(SET_MIXED, 0, 6);
    wait_taken(2, 600);
    wait_both_transfers(200);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      ring_reset_pulse(RING_RESET_MIN);
    join
    core_edges(300);
    if (tiles_in_seen != 0 || exp_q.size() != 0) fail("tiles taken while disabled after both resets");
    stop_pixels(1'b1);
    check_counters(STATUS_IDLE);
    reg_check(REG_CONTROL, 32'h0, "CONTROL after both resets");

    // core resets at random points of transfers
    start(SET_MIXED);
    queue_tiles(SET_MIXED, 6, MIXED_TILES - 6);
    for (int i = 0; i < 3; i++) begin
      core_edges($urandom_range(300, 60));
      wait_both_transfers(200);
      core_reset_pulse($urandom_range(CORE_RESET_MIN + 8, CORE_RESET_MIN));
    end
    wait_drained(MIXED_TILES * 150 + 600);
    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR * (pix_errors_seen != 0));

    // Core resets that the ring side sees around the capture of B2, last, so that the random timing of
    // the steps above stays as it was.
    set_enable(1'b0);
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 4);
    queue_tiles(SET_MIXED, 0, 1);
    check_late_reset_reads();
    stop_pixels(1'b1);
    check_counters(STATUS_IDLE);
  endtask

  // --- boundary ----------------------------------------------------------------

  // Reads IN_STALLS while it counts every clock. The snapshot is due between
  // B1 and B2, but the node starts the access as B2 enters its input register,
  // so the window runs from the ring edge that takes B1 to the one that takes
  // B3. The counter runs one clock behind the bench's count, because its event
  // is registered.
  task automatic check_snapshot();
    logic [31:0] data;
    int low;
    int high;
    fork
      reg_read(REG_IN_STALLS, data, ST_OK);
      begin
        wait (tx_busy);
        wait_ring_cycle(tx_sample + 1);
        low = in_stalls_seen - 1;
        wait_ring_cycle(tx_sample + 3);
        high = in_stalls_seen;
      end
    join
    if (high - low < 8) fail($sformatf("IN_STALLS did not count through the read (%0d to %0d)", low, high));
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("IN_STALLS read %0d, outside the snapshot window %0d to %0d", data, low, high));
  endtask

  task automatic test_boundary();
    int base;
    power_on(CORE_RESET_MIN + 4, RING_RESET_MIN + 2);
    ready_pct = 100;
    // the corner set follows the boundary set, with a table per tile too
    for (int t = 0; t < TABLE_TILES; t++) begin
      if (t != 0) begin
        set_enable(1'b0);
        wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 4);
      end

      // the tile waits at its start while the table is written
      queue_tiles(SET_BOUNDARY, t, 1);
      core_edges(4);
      check_snapshot();
      base = t * NUM_PROG;
      for (int i = 0; i < NUM_PROG; i++) reg_write(7'(REG_STEP + i), tile_cfg_mem[base + i], ST_OK);
      for (int i = 0; i < NUM_PROG; i++)
        reg_check(7'(REG_STEP + i), tile_cfg_mem[base + i] & STEP_MASK, $sformatf("STEP[%0d]", i));
      if (tiles_in_seen != t) fail($sformatf("boundary tile %0d taken while disabled", t));
      set_enable(1'b1);
      wait_drained(400);
    end
    check_counters(STATUS_ACTIVE);
  endtask

  // --- locked ------------------------------------------------------------------

  // LOCKED_WRITES through bit 16: 65,536 step writes while enabled, sent back
  // to back with core_clk stopped, since only the ring side takes part. Every
  // answer must come back locked and unchanged.
  task automatic test_locked();
    logic [127:0] sent;
    logic [127:0] expected;
    packet_t packet;
    int sample;
    int sample_q[$];

    power_on(CORE_RESET_MIN + 4, RING_RESET_MIN + 2);
    start(SET_MIXED);
    reg_write(REG_STEP, 32'h0000_0011, ST_LOCKED);
    reg_check(REG_LOCKED, 32'h1, "LOCKED");

    // the answers are kept by the ring monitor and checked after the flood
    core_edges(4);
    core_clk_run = 1'b0;
    rx_q.delete();
    for (int n = 0; n < LOCKED_FLOOD; n++) begin
      sent = make_packet(8'h00, 1'b1, 7'(REG_STEP + n % NUM_PROG), 32'(n));
      ring_send(sent, 7, sample);
      sample_q.push_back(sample);
    end
    ring_edges(NODE_DELAY + 8);
    core_clk_run = 1'b1;
    core_edges(8);

    if (rx_q.size() != LOCKED_FLOOD)
      fail($sformatf("%0d answers to %0d locked writes", rx_q.size(), LOCKED_FLOOD));
    for (int n = 0; n < LOCKED_FLOOD && rx_q.size() != 0; n++) begin
      packet = rx_q.pop_front();
      expected = make_packet(8'hff, 1'b1, 7'(REG_STEP + n % NUM_PROG), 32'(n));
      expected[55:48] = ST_LOCKED;
      if (packet.len != 7 || packet.start != sample_q[n] + NODE_DELAY || packet.bytes[55:0] !== expected[55:0])
        fail($sformatf("locked write %0d answered as %h, %0d bytes, %0d ring clocks after it was sent", n,
                       packet.bytes[55:0], packet.len, packet.start - sample_q[n]));
    end

    reg_check(REG_LOCKED, 32'(LOCKED_FLOOD + 1), "LOCKED after the flood");
    for (int i = 0; i < NUM_PROG; i++)
      reg_check(7'(REG_STEP + i), cfg_mem[SET_MIXED * NUM_PROG + i] & STEP_MASK, $sformatf("STEP[%0d]", i));
    check_counters(STATUS_ACTIVE);
  endtask

  // --- gates -------------------------------------------------------------------

  // Register file ports through their clock gates: a pair of tiles into each bank in turn, so that the coder
  // reads the first while the second is written; a stream through every bank, with stalls on cmp_ready;
  // then the same after a core reset and after both resets. Every port cover bin must be hit.
  task automatic test_gates();
    power_on(CORE_RESET_MIN + 4, RING_RESET_MIN + 2);
    cover_required = 1'b1;
    start(SET_WORKLOAD);
    ready_pct = 100;
    for (int b = 0; b < 8; b++) begin
      gap_pct = 0;
      queue_tiles(SET_WORKLOAD, 2 * b, 1);
      wait_taken(tiles_in_seen + 1, 200);
      gap_pct = 30;
      queue_tiles(SET_WORKLOAD, 2 * b + 1, 1);
      wait_drained(800);
      core_edges(2 * IDLE_CLOCKS);
    end
    gap_pct = 0;
    ready_pct = 60;
    queue_tiles(SET_WORKLOAD, 16, 18);
    wait_drained(18 * 200 + 600);
    check_counters(STATUS_ACTIVE);

    ready_pct = 100;
    queue_tiles(SET_MIXED, 0, 6);
    wait_taken(2, 600);
    wait_both_transfers(200);
    core_reset_pulse(CORE_RESET_MIN);
    wait_drained(6 * 200 + 600);

    queue_tiles(SET_WORKLOAD, 0, 4);
    wait_taken(2, 600);
    wait_both_transfers(200);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      ring_reset_pulse(RING_RESET_MIN);
    join
    stop_pixels(1'b1);
    start(SET_WORKLOAD);
    queue_tiles(SET_WORKLOAD, 4, 4);
    wait_drained(4 * 200 + 600);
    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR * (pix_errors_seen != 0));
  endtask

  // --- clear -------------------------------------------------------------------

  // The interface gives no time for a discarded tile to reach STATUS. The bench allows it ERROR_CLOCKS core
  // clocks from the tile's last beat, and judges the order of an error and a clear only when they lie
  // further apart than that and the clear's own four clocks.
  localparam int ERROR_CLOCKS = 8;
  localparam int CLEAR_CLOCKS = 4;

  // The node samples B6 at edge 6 of a packet and commits the write at edge 7, as it samples the byte after
  // it. The three ring clocks from a commit to the next packet's snapshot hold from there.
  localparam int COMMIT_EDGE = 7;
  localparam logic [31:0] CLEAR = STATUS_PIX_LAST_ERROR;

  int commit_core = 0;

  // a one-beat tile with pix_last, discarded at the next tile start
  task automatic queue_error();
    queue_job(SET_MIXED, 0, 0, 1, 0, 0, 1'b0);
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

  task automatic make_error();
    int count;
    count = pix_errors_seen + 1;
    queue_error();
    wait_errors(count, 200);
    core_edges(ERROR_CLOCKS);
  endtask

  // core clocks counted up to the commit edge of the packet being sent
  task automatic watch_commit();
    wait (tx_busy);
    wait_ring_cycle(tx_sample + COMMIT_EDGE);
    commit_core = core_at_ring;
  endtask

  // waits from the start of a packet until about the given core clock from its commit
  task automatic wait_near_commit(input int offset);
    int target;
    wait (tx_busy);
    wait_ring_cycle(tx_sample + COMMIT_EDGE - 3);
    target = int'(core_at_ring) + int'(6.0 * RING_HALF_NS / period_ns) + offset;
    while (int'(core_cycle) < target) begin
      @(posedge core_clk);
      #0.01;
    end
    #(drive_ns / 2.0);
  endtask

  task automatic read_error_bit(input logic [31:0] mask, input logic [31:0] others, output bit error,
                                input string where);
    logic [31:0] data;
    reg_read(REG_STATUS, data, ST_OK);
    error = data[2];
    if ((data & mask & ~CLEAR) !== (others & mask))
      fail($sformatf("%s: STATUS %h, expected %h in the bits other than PIX_LAST_ERROR", where, data, others));
    reg_check(REG_PIX_ERRORS, pix_errors_seen, "PIX_ERRORS");
  endtask

  // A clear and a one-beat tile with pix_last, offered for about a given core clock from the commit. Returns
  // the core clock of the tile's beat counted from the commit, and the bit.
  task automatic clear_against_error(input int target, output int offset, output bit error);
    int count;
    count = pix_errors_seen + 1;
    fork
      reg_write(REG_STATUS, CLEAR, ST_OK);
      watch_commit();
      begin
        wait_near_commit(target - 1);
        queue_error();
      end
    join
    wait_errors(count, 200);
    core_edges(ERROR_CLOCKS);
    offset = int'(error_cycle) - int'(commit_core);
    read_error_bit(32'h3, STATUS_ACTIVE, error, $sformatf("error %0d core clocks after a clear", offset));
  endtask

  // The error must win from the clear's last clock on, and the outcome may change only once over the sweep.
  task automatic check_clear_sweep();
    int offset;
    bit error;
    int last_cleared;
    int first_set;
    bit seen[int];
    last_cleared = -1000;
    first_set = 1000;
    for (int n = 0; n < 60; n++) begin
      clear_against_error(n % 30 - 18, offset, error);
      seen[offset] = 1'b1;
      if (error && offset < first_set) first_set = offset;
      if (!error && offset > last_cleared) last_cleared = offset;
      if (!error && offset >= CLEAR_CLOCKS)
        fail($sformatf("an error %0d core clocks after the commit of a clear was lost", offset));
      if (error && offset <= -ERROR_CLOCKS)
        fail($sformatf("an error %0d core clocks before the commit of a clear was not cleared", -offset));
    end
    for (int n = -ERROR_CLOCKS - 4; n <= CLEAR_CLOCKS + 2; n++)
      if (!seen.exists(n)) fail($sformatf("bench: no error placed %0d core clocks after a commit", n));
    if (last_cleared >= first_set)
      fail($sformatf("clear against an error: cleared at %0d but set at %0d core clocks", last_cleared, first_set));
    $display("clear against an error: cleared up to %0d, set from %0d core clocks after the commit", last_cleared,
             first_set);
  endtask

  // Six packets back to back: clear, read, clear, clear, read, read of PIX_ERRORS, with an error pending and
  // a new one between the first read's snapshot and the second clear.
  task automatic check_back_to_back();
    logic [127:0] sent[6];
    logic [127:0] expected;
    packet_t packet;
    int sample[6];
    int count;

    make_error();
    count = pix_errors_seen + 1;
    sent[0] = make_packet(8'h00, 1'b1, REG_STATUS, CLEAR);
    sent[1] = make_packet(8'h00, 1'b0, REG_STATUS, 32'h0);
    sent[2] = sent[0];
    sent[3] = make_packet(8'h00, 1'b1, REG_STATUS, 32'hffff_ffff);
    sent[4] = sent[1];
    sent[5] = make_packet(8'h00, 1'b0, REG_PIX_ERRORS, 32'h0);
    rx_q.delete();
    fork
      for (int n = 0; n < 6; n++) ring_send(sent[n], 7, sample[n]);
      begin
        wait (tx_busy);
        wait_ring_cycle(tx_sample + 12);
        #(drive_ns);
        queue_error();
      end
    join
    ring_edges(NODE_DELAY + 4);
    if (pix_errors_seen != count) fail("bench: the error between the clears was not taken");

    if (rx_q.size() != 6) fail($sformatf("%0d answers to six packets back to back", rx_q.size()));
    for (int n = 0; n < 6 && rx_q.size() != 0; n++) begin
      packet = rx_q.pop_front();
      expected = sent[n];
      expected[7:0] = 8'hff;
      expected[55:48] = ST_OK;
      if (n == 1 || n == 4) expected[47:16] = STATUS_ACTIVE;
      if (n == 5) expected[47:16] = pix_errors_seen;
      if (packet.len != 7 || packet.start != sample[n] + NODE_DELAY || packet.bytes[55:0] !== expected[55:0])
        fail($sformatf("packet %0d back to back answered as %h, expected %h", n, packet.bytes[55:0],
                       expected[55:0]));
    end

    make_error();
    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR);
  endtask

  // A clear committed p ring edges after a core reset ends, with a one-beat tile with pix_last offered from
  // the release. The release lies 1 ns after a ring edge, so the commit is 5p - 1 ns after it.
  task automatic check_clear_at_reset_end();
    logic [31:0] answer;
    logic [7:0] status;
    int offset;
    bit error;
    bit answered;
    string where;
    answered = 1'b0;
    for (int p = -3; p <= 6; p++) begin
      core_reset_assert();
      queue_error();
      core_edges(CORE_RESET_MIN);
      fork
        ring_access(8'h00, 1'b1, REG_STATUS, CLEAR, answer, status);
        watch_commit();
        begin
          wait (tx_busy);
          wait_ring_cycle(tx_sample + COMMIT_EDGE - p);
          #(RING_DRIVE_NS);
          core_rst_n = 1'b1;
        end
      join
      wait_errors(1, 100);
      core_edges(40);
      offset = int'(error_cycle) - int'(commit_core);
      where = $sformatf("clear %0d ring edges after the end of a core reset", p);
      read_error_bit(32'h3, STATUS_ACTIVE, error, where);

      if (status === ST_CORE_RESET) begin
        if (p >= 4 || answered) fail($sformatf("%s: status 02", where));
        if (!error) fail($sformatf("%s: status 02, but the clear removed an error after the reset", where));
      end else if (status === ST_OK) begin
        if (p <= 2) fail($sformatf("%s: status 01", where));
        answered = 1'b1;
        if (offset <= -ERROR_CLOCKS && error)
          fail($sformatf("%s: status 01, but the error %0d core clocks before the commit stayed", where, -offset));
        if (offset >= CLEAR_CLOCKS && !error)
          fail($sformatf("%s: the error %0d core clocks after the commit was lost", where, offset));
      end else begin
        fail($sformatf("%s: status %02h", where, status));
      end
      $display("%s: status %02h, error %0d core clocks after the commit, bit %0d", where, status, offset, error);
    end
  endtask

  // A clear with an error pending and a core reset of the minimum length asserted k core clocks from the
  // commit. The ring side may answer 0x02 only when the reset began at least 10 ns before the commit. The bit
  // must be 0 after the reset, and set again by a tile with pix_last offered from the release, since a clear
  // still pending lands before the earliest new error.
  task automatic check_core_reset_against_clear();
    logic [31:0] answer;
    logic [7:0] status;
    bit error;
    int reset_core;
    int offset;
    int refused;
    string where;
    refused = 0;
    for (int k = -20; k <= 6; k++) begin
      for (int with_error = 0; with_error < 2; with_error++) begin
        make_error();
        fork
          ring_access(8'h00, 1'b1, REG_STATUS, CLEAR, answer, status);
          watch_commit();
          begin
            wait_near_commit(k);
            reset_core = core_cycle;
            core_reset_assert();
            if (with_error) queue_error();
            core_edges(CORE_RESET_MIN);
            core_release();
          end
        join
        offset = reset_core - int'(commit_core);
        where = $sformatf("core reset %0d core clocks after the commit of a clear, %s", offset,
                          with_error ? "an error after it" : "no error after it");
        if (status === ST_CORE_RESET) refused++;
        if (status !== ST_OK && (status !== ST_CORE_RESET || offset > -14))
          fail($sformatf("%s: status %02h", where, status));
        if (with_error) wait_errors(1, 100);
        core_edges(40);
        read_error_bit(32'h3, STATUS_ACTIVE, error, where);
        if (error != with_error) fail($sformatf("%s: PIX_LAST_ERROR %0d", where, error));
      end
    end
    $display("core reset against a clear: %0d of 54 writes answered 02", refused);
  endtask

  // A ring reset asserted after ring edge q of a clear, with an error pending. Only a clear committed before
  // the first edge in reset may take effect.
  task automatic check_ring_reset_against_clear();
    logic [127:0] sent;
    int sample;
    bit error;
    bit pending;
    string where;
    sent = make_packet(8'h00, 1'b1, REG_STATUS, CLEAR);
    pending = 1'b0;
    for (int q = 0; q <= 12; q++) begin
      where = $sformatf("ring reset after ring edge %0d of a clear", q);
      if (!pending) begin
        set_enable(1'b1);
        wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE, 4);
        make_error();
      end
      rx_q.delete();
      fork
        ring_send(sent, 7, sample);
        begin
          wait (tx_busy);
          wait_ring_cycle(tx_sample + q);
          #(RING_DRIVE_NS);
          ring_reset_assert();
        end
      join
      ring_edges(RING_RESET_MIN);
      #(RING_DRIVE_NS);
      ring_rst_n = 1'b1;
      ring_edges(3);
      read_error_bit(32'h0, 32'h0, error, where);
      if (error != (q < COMMIT_EDGE)) fail($sformatf("%s: PIX_LAST_ERROR %0d", where, error));
      pending = error;
    end
  endtask

  // clears that meet an open handshake
  localparam real RESET_LEAD_NS = 2.0;
  localparam int MIN_RESET_LENGTH = 16;
  localparam int MAX_RESET_LENGTH = 80;
  localparam real ERROR_AFTER_NS = 4.0;
  localparam real FIRST_STOP_NS = 5.0;
  localparam real LAST_STOP_NS = 40.0;
  localparam real STOP_TO_CLEAR_NS = 60.0;
  localparam real CLEAR_TO_RUN_NS = 20.0;

  // Two clears one frame-low byte apart, so that their commits lie 40 ns apart, and a core reset of length core
  // clocks asserted 2 ns before the first commit, with a tile with pix_last offered from the release. The ring
  // side has not seen the reset at the first commit, so the first clear answers 0x01, and the reset may hold
  // its handshake open at the second. Returns both statuses, the tile's beat counted in core clocks from the
  // second commit, and the bit.
  task automatic clears_over_core_reset(input int length, output logic [7:0] first_status,
                                        output logic [7:0] second_status, output int offset, output bit error);
    logic [127:0] sent;
    logic [7:0] status[2];
    packet_t packet;
    int sample[2];
    string where;

    where = $sformatf("clears over a core reset of %0d clocks", length);
    sent = make_packet(8'h00, 1'b1, REG_STATUS, CLEAR);
    rx_q.delete();
    fork
      for (int n = 0; n < 2; n++) ring_send(sent, 7, sample[n]);
      begin
        wait (tx_busy);
        wait_ring_cycle(tx_sample + COMMIT_EDGE - 1);
        #(2.0 * RING_HALF_NS - RESET_LEAD_NS - 0.01);
        core_reset_assert();
        core_edges(length);
        core_release();
        queue_error();
      end
      begin
        wait (tx_busy);
        wait_ring_cycle(tx_sample + 8 + COMMIT_EDGE);
        commit_core = core_at_ring;
      end
    join
    ring_edges(NODE_DELAY + 4);

    status[0] = 8'hxx;
    status[1] = 8'hxx;
    if (rx_q.size() != 2) fail($sformatf("%s: %0d answers to two packets", where, rx_q.size()));
    for (int n = 0; n < 2 && rx_q.size() != 0; n++) begin
      packet = rx_q.pop_front();
      status[n] = packet.bytes[55:48];
      if (packet.len != 7 || packet.start != sample[n] + NODE_DELAY)
        fail($sformatf("%s: answer %0d of %0d bytes after %0d ring cycles", where, n, packet.len,
                       packet.start - sample[n]));
    end
    first_status = status[0];
    second_status = status[1];

    wait_errors(1, 200);
    core_edges(ERROR_CLOCKS);
    offset = int'(error_cycle) - int'(commit_core);
    read_error_bit(32'h3, STATUS_ACTIVE, error, where);
  endtask

  // A 0x01 answer must clear every error whose beat comes before the commit, also one closer than ERROR_CLOCKS,
  // which check_clear_sweep would leave unjudged. Beats from the commit's own clock up to CLEAR_CLOCKS after it
  // are not judged.
  task automatic check_clears_over_core_reset();
    logic [7:0] first_status;
    logic [7:0] second_status;
    int offset;
    bit error;
    int answered;
    int refused;
    int unordered;
    int earliest;
    int latest;
    int last_answered;
    int first_refused;
    int broken;
    int first_broken;
    int last_broken;
    string problem;
    string first_problem;

    answered = 0;
    refused = 0;
    unordered = 0;
    earliest = 1000;
    latest = -1000;
    broken = 0;
    first_problem = "";
    set_enable(1'b1);
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE, 4);

    for (int length = MIN_RESET_LENGTH; length <= MAX_RESET_LENGTH; length++) begin
      make_error();
      reg_check(REG_STATUS, STATUS_ACTIVE | STATUS_PIX_LAST_ERROR, "STATUS");
      clears_over_core_reset(length, first_status, second_status, offset, error);

      problem = "";
      if (first_status !== ST_OK) begin
        problem = $sformatf("the first clear answered %02h", first_status);
      end else if (second_status === ST_CORE_RESET) begin
        if (refused == 0) first_refused = length;
        refused++;
        if (!error) problem = "the second clear answered 02 and cleared the bit";
      end else if (second_status === ST_OK) begin
        last_answered = length;
        answered++;
        if (offset < earliest) earliest = offset;
        if (offset > latest) latest = offset;
        if (offset >= 0 && offset < CLEAR_CLOCKS) unordered++;
        if (offset < 0 && error)
          problem = $sformatf("the second clear answered 01 and left an error %0d core clocks before its commit",
                              -offset);
        if (offset >= CLEAR_CLOCKS && !error)
          problem = $sformatf("the second clear answered 01 and removed an error %0d core clocks after its commit",
                              offset);
      end else begin
        problem = $sformatf("the second clear answered %02h", second_status);
      end

      if (problem != "") begin
        $display("clears over a core reset of %0d clocks: %s", length, problem);
        if (broken == 0) begin
          first_broken = length;
          first_problem = problem;
        end
        last_broken = length;
        broken++;
      end
    end

    $display("clears over a core reset: %0d lengths, second clear 01 for %0d%s, 02 for %0d%s",
             MAX_RESET_LENGTH - MIN_RESET_LENGTH + 1, answered,
             answered == 0 ? "" : $sformatf(" (up to %0d clocks, error %0d to %0d core clocks from the commit)",
                                            last_answered, earliest, latest),
             refused, refused == 0 ? "" : $sformatf(" (from %0d clocks)", first_refused));
    if (unordered != 0)
      $display("clears over a core reset: %0d errors from the second commit's clock to %0d after it, not judged",
               unordered, CLEAR_CLOCKS - 1);
    if (broken != 0)
      fail($sformatf("clears over a core reset: %0d of %0d lengths failed, %0d to %0d clocks (first: %s)", broken,
                     MAX_RESET_LENGTH - MIN_RESET_LENGTH + 1, first_broken, last_broken, first_problem));

    reg_write(REG_STATUS, CLEAR, ST_OK);
    read_error_bit(32'h3, STATUS_ACTIVE, error, "clear after the core reset sweep");
    if (error) fail("a clear after the core reset sweep left PIX_LAST_ERROR set");
  endtask

  // A clear with an error pending, a tile with pix_last offered 4 ns after its commit and core_clk stopped low
  // stop_ns after it. A second clear follows about 60 ns after the stop, and core_clk runs again 20 ns after the
  // second commit. Returns both statuses and the bit.
  task automatic clears_over_stopped_clock(input real stop_ns, output logic [7:0] first_status,
                                           output logic [7:0] second_status, output bit error);
    logic [31:0] answer;
    int count;
    int offset;
    int since_error;
    realtime stopped;
    string where;

    where = $sformatf("clears over core_clk stopped %0.1f ns after a commit", stop_ns);
    count = pix_errors_seen + 1;
    since_error = -1;
    fork
      ring_access(8'h00, 1'b1, REG_STATUS, CLEAR, answer, first_status);
      watch_commit();
      begin
        wait (tx_busy);
        wait_ring_cycle(tx_sample + COMMIT_EDGE);
        #(ERROR_AFTER_NS - 0.01);
        queue_error();
        #(stop_ns - ERROR_AFTER_NS);
        if (pix_errors_seen == count) since_error = int'(core_cycle) - int'(error_cycle);
        core_clk_run = 1'b0;
        stopped = $realtime;
      end
    join

    offset = int'(error_cycle) - int'(commit_core);
    if (since_error < ERROR_CLOCKS)
      fail($sformatf("bench: %s, the error was taken only %0d core clocks before the stop", where, since_error));
    else if (offset < CLEAR_CLOCKS)
      fail($sformatf("bench: %s, the error came %0d core clocks after the first commit", where, offset));

    if (stopped + STOP_TO_CLEAR_NS > $realtime) #(stopped + STOP_TO_CLEAR_NS - $realtime);
    fork
      ring_access(8'h00, 1'b1, REG_STATUS, CLEAR, answer, second_status);
      begin
        wait (tx_busy);
        wait_ring_cycle(tx_sample + COMMIT_EDGE);
        #(CLEAR_TO_RUN_NS - 0.01);
        core_clk_run = 1'b1;
      end
    join
    core_edges(ERROR_CLOCKS);
    read_error_bit(32'h3, STATUS_ACTIVE, error, where);
  endtask

  // The first stop leaves ERROR_CLOCKS after the latest beat that the driver can give the error, so that the
  // error has reached the bit when core_clk stops. At 0.68 ns that moves the start from 5 ns to 11 ns.
  task automatic check_clears_over_stopped_clock();
    logic [7:0] first_status;
    logic [7:0] second_status;
    bit error;
    real first_stop;
    real stop_ns;
    int stops;
    int answered;
    int refused;
    real first_answered;
    real last_answered;
    real first_refused;
    real last_refused;
    int broken;
    real first_broken;
    real last_broken;
    string problem;
    string first_problem;
    string answered_range;
    string refused_range;

    stops = 0;
    answered = 0;
    refused = 0;
    broken = 0;
    first_problem = "";
    first_stop = $ceil(2.0 * (ERROR_AFTER_NS + (ERROR_CLOCKS + 2) * period_ns)) / 2.0;
    if (first_stop < FIRST_STOP_NS) first_stop = FIRST_STOP_NS;

    for (int half = int'(2.0 * first_stop); half <= int'(2.0 * LAST_STOP_NS); half++) begin
      stop_ns = half / 2.0;
      stops++;
      make_error();
      clears_over_stopped_clock(stop_ns, first_status, second_status, error);

      problem = "";
      if (first_status !== ST_OK) begin
        problem = $sformatf("the first clear answered %02h", first_status);
      end else if (second_status === ST_CORE_RESET) begin
        if (refused == 0) first_refused = stop_ns;
        last_refused = stop_ns;
        refused++;
        if (!error) problem = "the second clear answered 02 and cleared the bit";
      end else if (second_status === ST_OK) begin
        if (answered == 0) first_answered = stop_ns;
        last_answered = stop_ns;
        answered++;
        if (error) problem = "the second clear answered 01 and left the bit set";
      end else begin
        problem = $sformatf("the second clear answered %02h", second_status);
      end

      if (problem != "") begin
        $display("clears over core_clk stopped %0.1f ns after a commit: %s", stop_ns, problem);
        if (broken == 0) begin
          first_broken = stop_ns;
          first_problem = problem;
        end
        last_broken = stop_ns;
        broken++;
      end
    end

    answered_range = answered == 0 ? "" : $sformatf(" (%0.1f to %0.1f ns)", first_answered, last_answered);
    refused_range = refused == 0 ? "" : $sformatf(" (%0.1f to %0.1f ns)", first_refused, last_refused);
    $display("clears over a stopped core_clk: %0d stops, %0.1f to %0.1f ns, second clear 01 for %0d%s, 02 for %0d%s",
             stops, first_stop, LAST_STOP_NS, answered, answered_range, refused, refused_range);
    if (broken != 0)
      fail($sformatf("clears over a stopped core_clk: %0d of %0d stops failed, %0.1f to %0.1f ns (first: %s)", broken,
                     stops, first_broken, last_broken, first_problem));

    reg_write(REG_STATUS, CLEAR, ST_OK);
    read_error_bit(32'h3, STATUS_ACTIVE, error, "clear after the stopped clock sweep");
    if (error) fail("a clear after the stopped clock sweep left PIX_LAST_ERROR set");
  endtask

  task automatic test_clear();
    logic [31:0] data;
    logic [127:0] sent;
    int sample;
    bit error;

    // both resets at their minimum lengths, then a clear as the first access, with no error pending
    power_on(CORE_RESET_MIN, RING_RESET_MIN);
    reg_write(REG_STATUS, CLEAR, ST_OK);
    check_counters(STATUS_IDLE);

    // the other core registers stay read only
    for (int a = REG_TILES_IN; a <= REG_PIX_ERRORS; a++) reg_write(7'(a), 32'hffff_ffff, ST_READ_ONLY);
    for (int i = 0; i < NUM_STEPS; i++) reg_write(7'(REG_STEP_COUNT + i), 32'hffff_ffff, ST_READ_ONLY);
    check_counters(STATUS_IDLE);

    // writes without bit 2, then a clear, with an error pending
    start(SET_MIXED);
    make_error();
    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR);
    reg_write(REG_STATUS, 32'h0000_0000, ST_OK);
    reg_write(REG_STATUS, 32'hffff_fffb, ST_OK);
    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR);
    reg_write(REG_STATUS, CLEAR, ST_OK);
    check_counters(STATUS_ACTIVE);

    check_back_to_back();
    check_clear_sweep();

    // kept tiles and discarded ones in one stream, then a clear
    queue_tiles(SET_MIXED, 0, 2);
    queue_job(SET_MIXED, 2, 0, 20, 19, 0, 1'b0);
    queue_tiles(SET_MIXED, 3, 1);
    queue_job(SET_MIXED, 4, 0, 64, -1, 3, 1'b0);
    queue_tiles(SET_MIXED, 5, 1);
    wait_drained(6 * 200 + 400);
    check_counters(STATUS_ACTIVE | STATUS_PIX_LAST_ERROR);
    reg_write(REG_STATUS, CLEAR, ST_OK);
    check_counters(STATUS_ACTIVE);

    // core registers in core reset
    make_error();
    core_reset_assert();
    core_edges(CORE_RESET_MIN + 8);
    reg_write(REG_STATUS, CLEAR, ST_CORE_RESET);
    for (int a = REG_TILES_IN; a <= REG_PIX_ERRORS; a++) reg_write(7'(a), 32'hffff_ffff, ST_CORE_RESET);
    reg_write(REG_STEP_COUNT, 32'hffff_ffff, ST_CORE_RESET);
    reg_read(REG_STATUS, data, ST_CORE_RESET);
    core_release();
    core_edges(40);
    check_counters(STATUS_ACTIVE);

    check_clear_at_reset_end();
    check_core_reset_against_clear();
    check_ring_reset_against_clear();

    // A clear in the first ring clock after a ring reset is passed on with the frame low and ignored. After
    // another ring reset a clear is the first access, and clears the bit.
    set_enable(1'b1);
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_ACTIVE, 4);
    make_error();
    ring_reset_assert();
    ring_edges(RING_RESET_MIN);
    sent = make_packet(8'h00, 1'b1, REG_STATUS, CLEAR);
    rx_q.delete();
    fork
      ring_send(sent, 7, sample);
      begin
        #(RING_DRIVE_NS + 1.0);
        ring_rst_n = 1'b1;
      end
    join
    ring_edges(NODE_DELAY + 4);
    if (rx_q.size() != 0 || rx_open) fail("a clear in the first clock after ring reset was passed on");
    read_error_bit(32'h0, 32'h0, error, "clear in the first clock after a ring reset");
    if (!error) fail("a clear in the first clock after a ring reset cleared PIX_LAST_ERROR");
    ring_reset_pulse(RING_RESET_MIN);
    reg_write(REG_STATUS, CLEAR, ST_OK);
    read_error_bit(32'h0, 32'h0, error, "clear as the first access after a ring reset");
    if (error) fail("a clear as the first access after a ring reset left PIX_LAST_ERROR set");
    wait_status(STATUS_ACTIVE | STATUS_IDLE, STATUS_IDLE, 4);
    check_counters(STATUS_IDLE);

    // clears that meet the previous clear's handshake still open
    check_clears_over_core_reset();
    check_clears_over_stopped_clock();
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    load_set(SET_MIXED, "mixed");
    load_set(SET_RICE0, "rice0");
    load_set(SET_RICE1, "rice1");
    load_set(SET_WORKLOAD, "workload");
    load_set(SET_BOUNDARY, "boundary");
    load_set(SET_CORNER, "corner");
    #0.001;
    check_case_files();
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure(seed);
      "ring": test_ring();
      "enable": test_enable();
      "pixlast": test_pixlast();
      "resets": test_resets(seed);
      "boundary": test_boundary();
      "locked": test_locked();
      "gates": test_gates();
      "clear": test_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_edges(20);
    if (exp_q.size() != 0) fail($sformatf("%0d tile(s) never came out", exp_q.size()));
    report_port_cover();
    $display("test %s done at %0t", test_name, $realtime);
    finish_run();
  end

endmodule
