// Clock edge counts of every fbc_clock_gate, kept by a probe bound into each gate, and the gate families that
// the gating bench judges them by.
package fbc_gate_counts;

  // what a family's gated edges out of reset are checked against, '#' being the number in the gate's name
  typedef enum int {
    EACH_TILE,     // per_tile edges for every tile taken
    BANK_TILES,    // per_tile edges for every tile held in tile buffer bank #
    SLOT_TILES,    // per_tile edges for every tile held in slot #
    ENTRY_TILES,   // per_tile edges for every tile held in output buffer entry #
    STEP_TILES,    // per_tile edges for every tile coded at step #
    ERROR_TILES,   // per_tile edges for every discarded tile
    IN_STALL,      // one edge for every clock with pix_valid high and pix_ready low
    OUT_STALL,     // one edge for every clock with cmp_valid high and cmp_ready low
    CODE_WORDS,    // one edge for every word that a tile's code occupies
    READ_WORDS,    // at most one edge for every word that a tile's code occupies
    HOLD           // none, only the hold checks
  } rule_t;

  typedef struct {
    string name;
    string pattern;
    int gates;
    rule_t rule;
    int per_tile;
  } family_t;

  // Patterns are matched against the whole instance name below dut. Every gate must fall into exactly one
  // family, and every family must hold exactly its number of gates.
  family_t families[] = '{
    '{"luma read", "u_tile_buffer.g_gate[#].u_luma_read", 8, BANK_TILES, 32},
    '{"alpha read", "u_tile_buffer.g_gate[#].u_alpha_read", 8, BANK_TILES, 32},
    '{"chroma read", "u_tile_buffer.g_gate[#].u_chroma_read", 8, BANK_TILES, 16},
    '{"luma and alpha write", "u_tile_buffer.g_gate[#].u_la_write", 8, BANK_TILES, 32},
    '{"chroma write", "u_tile_buffer.g_gate[#].u_ch_write", 8, BANK_TILES, 16},
    '{"output write", "u_out_buffer.u_write_gate", 1, CODE_WORDS, 0},
    '{"output read", "u_out_buffer.u_read_gate", 1, READ_WORDS, 0},
    '{"trial unit", "u_trial_gate", 1, HOLD, 0},
    '{"coder unit", "u_coder_gate", 1, HOLD, 0},
    '{"packer unit", "u_packer_gate", 1, HOLD, 0},
    '{"trial stages, luma and alpha", "u_trial.g_stage[#].u_la_gate", 7, EACH_TILE, 64},
    '{"trial stages, chroma", "u_trial.g_stage[#].u_ch_gate", 7, EACH_TILE, 16},
    '{"left quad", "u_grouper.u_left_gate", 1, EACH_TILE, 32},
    '{"pair hold", "u_grouper.u_pair_gate", 1, EACH_TILE, 32},
    '{"chroma store", "u_grouper.g_store[#].u_store_gate", 8, EACH_TILE, 8},
    '{"chroma sums", "u_grouper.u_sum_gate", 1, EACH_TILE, 64},
    '{"block hold", "u_grouper.u_block_gate", 1, EACH_TILE, 8},
    '{"lane registers, luma and alpha", "u_grouper.u_la_lane_gate", 1, EACH_TILE, 64},
    '{"lane registers, chroma", "u_grouper.u_ch_lane_gate", 1, EACH_TILE, 16},
    '{"slot tags", "u_slot_ctrl.g_slot[#].u_tag_gate", 16, SLOT_TILES, 1},
    '{"start registers", "u_slot_ctrl.u_start_gate", 1, EACH_TILE, 1},
    '{"output tile tags", "u_out_buffer.g_entry[#].u_tag_gate", 4, ENTRY_TILES, 1},
    '{"TILES_IN", "u_regs.u_tiles_in_gate", 1, EACH_TILE, 1},
    '{"TILES_OUT", "u_regs.u_tiles_out_gate", 1, EACH_TILE, 1},
    '{"IN_STALLS", "u_regs.u_in_stalls_gate", 1, IN_STALL, 1},
    '{"OUT_STALLS", "u_regs.u_out_stalls_gate", 1, OUT_STALL, 1},
    '{"PIX_ERRORS", "u_regs.u_pix_errors_gate", 1, ERROR_TILES, 1},
    '{"STEP_COUNT", "u_regs.g_step_count[#].u_gate", 6, STEP_TILES, 1}
  };

  // edges are counted apart by the state of the gate's rst and scan_en
  localparam int FUNCTIONAL = 0;
  localparam int IN_RESET = 1;
  localparam int IN_SCAN = 2;
  localparam int UNKNOWN = 3;
  localparam int MODES = 4;
  localparam int MAX_GATES = 1024;

  int gates = 0;
  int lost = 0;
  string gate_name[MAX_GATES];
  int clk_edges[MODES][MAX_GATES];
  int gclk_edges[MODES][MAX_GATES];

  // the instance name below dut, from the probe's own
  function automatic string name_below_dut(input string path);
    int first;
    int last;
    first = 0;
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.") begin
        first = i + 5;
        break;
      end
    end
    last = path.len();
    for (int i = path.len() - 1; i > first; i--) begin
      if (path[i] == ".") begin
        last = i;
        break;
      end
    end
    return path.substr(first, last - 1);
  endfunction

  function automatic int add_gate(input string path);
    if (gates >= MAX_GATES) begin
      lost++;
      return -1;
    end
    gate_name[gates] = name_below_dut(path);
    gates++;
    return gates - 1;
  endfunction

  // the number at the first '#' comes back in index
  function automatic bit name_matches(input string name, input string pattern, output int index);
    int at;
    int first;
    int value;
    index = -1;
    at = 0;
    for (int p = 0; p < pattern.len(); p++) begin
      if (pattern[p] == "#") begin
        first = at;
        value = 0;
        while (at < name.len() && name[at] >= "0" && name[at] <= "9") begin
          value = 10 * value + int'(name[at] - 8'h30);
          at++;
        end
        if (at == first) return 1'b0;
        if (index < 0) index = value;
      end else begin
        if (at >= name.len() || name[at] != pattern[p]) return 1'b0;
        at++;
      end
    end
    return at == name.len();
  endfunction

endpackage

module fbc_gate_probe (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic gclk
);

  int id = -1;
  int mode = fbc_gate_counts::UNKNOWN;

  initial id = fbc_gate_counts::add_gate($sformatf("%m"));

  // The mode is taken at the falling edge of clk, so that the edge at which the synchronized rst falls still
  // counts as one in reset on both clocks. A reset asserted in the low half of a clock would count its first
  // edge as functional, so the bench asserts its resets in the high half.
  always @(negedge clk) begin
    if (scan_en === 1'b1) mode = fbc_gate_counts::IN_SCAN;
    else if (scan_en !== 1'b0) mode = fbc_gate_counts::UNKNOWN;
    else if (rst === 1'b1) mode = fbc_gate_counts::IN_RESET;
    else if (rst === 1'b0) mode = fbc_gate_counts::FUNCTIONAL;
    else mode = fbc_gate_counts::UNKNOWN;
  end

  always @(posedge clk) if (id >= 0) fbc_gate_counts::clk_edges[mode][id]++;
  always @(posedge gclk) if (id >= 0) fbc_gate_counts::gclk_edges[mode][id]++;

endmodule

bind fbc_clock_gate fbc_gate_probe u_gate_probe (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(gclk));
