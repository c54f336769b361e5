// Clock edge counts of every clock gate, kept by a probe bound into each gate's ICG cell, and the gate families
// that the gating bench judges them by.
package fbc_gate_counts;

  // what a family's gated edges out of reset are checked against, '#' being the number in the gate's name
  typedef enum int {
    EACH_TILE,     // each edges for every tile kept
    BANK_TILES,    // each edges for every tile held in tile buffer bank #
    SLOT_TILES,    // each edges for every tile opened in slot #, kept or discarded
    ENTRY_TILES,   // each edges for every tile held in output buffer entry #
    STEP_TILES,    // each edges for every tile coded at step #
    ERROR_TILES,   // each edges for every discarded tile
    COPIES,        // each edges for every configuration copy
    IN_STALL,      // one edge for every clock with pix_valid high and pix_ready low
    OUT_STALL,     // one edge for every clock with cmp_valid high and cmp_ready low
    CODE_WORDS,    // one edge for every word that a tile's code occupies
    READ_WORDS,    // at most one edge for every word that a tile's code occupies
    HOLD,          // none, only the hold checks
    IDLE_HOLD      // none, and only the hold check with no traffic at all
  } rule_t;

  typedef struct {
    string name;
    string pattern;
    int gates;
    rule_t rule;
    int each;
    int period;
    int phase;
  } family_t;

  // Patterns are matched against the whole instance name below dut. Every gate must fall into exactly one
  // family, and every family must hold exactly its number of gates.
  //
  // The beats of a discarded tile before the one that ends it go through the front of the core like those of a
  // kept tile. A family with a period takes each * period / 64 edges for every such beat b with b mod period
  // equal to phase (-1 for the number in the gate's name), which adds up to each over a whole tile. A family
  // with period 0 takes none.
  family_t families[] = '{
    '{"luma read", "u_tile_buffer.g_gate[#].u_luma_read", 8, BANK_TILES, 32, 0, 0},
    '{"alpha read", "u_tile_buffer.g_gate[#].u_alpha_read", 8, BANK_TILES, 32, 0, 0},
    '{"chroma read", "u_tile_buffer.g_gate[#].u_chroma_read", 8, BANK_TILES, 16, 0, 0},
    '{"luma and alpha write", "u_tile_buffer.g_gate[#].u_la_write", 8, BANK_TILES, 32, 2, 1},
    '{"chroma write", "u_tile_buffer.g_gate[#].u_ch_write", 8, BANK_TILES, 16, 4, 3},
    '{"output write", "u_out_buffer.u_write_gate", 1, CODE_WORDS, 0, 0, 0},
    '{"output read", "u_out_buffer.u_read_gate", 1, READ_WORDS, 0, 0, 0},
    '{"trial unit", "u_trial_gate", 1, HOLD, 0, 0, 0},
    '{"coder unit", "u_coder_gate", 1, HOLD, 0, 0, 0},
    '{"packer unit", "u_packer_gate", 1, HOLD, 0, 0, 0},
    '{"color stages", "u_color.u_s#_gate", 2, EACH_TILE, 64, 1, 0},
    '{"step table copies", "u_trial.u_entry_gate", 1, COPIES, 4, 0, 0},
    '{"trial stages, luma and alpha", "u_trial.g_stage[#].u_la_gate", 7, EACH_TILE, 64, 2, 1},
    '{"trial stages, chroma", "u_trial.g_stage[#].u_ch_gate", 7, EACH_TILE, 16, 8, 7},
    '{"left quad", "u_grouper.u_left_gate", 1, EACH_TILE, 32, 2, 0},
    '{"pair hold", "u_grouper.u_pair_gate", 1, EACH_TILE, 32, 2, 1},
    '{"chroma store", "u_grouper.g_store[#].u_store_gate", 8, EACH_TILE, 8, 8, -1},
    '{"chroma sums", "u_grouper.u_sum_gate", 1, EACH_TILE, 64, 1, 0},
    '{"block hold", "u_grouper.u_block_gate", 1, EACH_TILE, 8, 8, 7},
    '{"lane registers, luma and alpha", "u_grouper.u_la_lane_gate", 1, EACH_TILE, 64, 2, 1},
    '{"lane registers, chroma", "u_grouper.u_ch_lane_gate", 1, EACH_TILE, 16, 8, 7},
    '{"slot tags", "u_slot_ctrl.g_slot[#].u_tag_gate", 16, SLOT_TILES, 1, 0, 0},
    '{"start registers", "u_slot_ctrl.u_start_gate", 1, EACH_TILE, 1, 0, 0},
    '{"packer write word", "u_packer.u_word_gate", 1, CODE_WORDS, 0, 0, 0},
    '{"output tile tags", "u_out_buffer.g_entry[#].u_tag_gate", 4, ENTRY_TILES, 1, 0, 0},
    '{"output queue", "u_out_buffer.u_queue_gate", 1, IDLE_HOLD, 0, 0, 0},
    '{"TILES_IN", "u_regs.u_tiles_in_gate", 1, EACH_TILE, 1, 0, 0},
    '{"TILES_OUT", "u_regs.u_tiles_out_gate", 1, EACH_TILE, 1, 0, 0},
    '{"IN_STALLS", "u_regs.u_in_stalls_gate", 1, IN_STALL, 1, 0, 0},
    '{"OUT_STALLS", "u_regs.u_out_stalls_gate", 1, OUT_STALL, 1, 0, 0},
    '{"PIX_ERRORS", "u_regs.u_pix_errors_gate", 1, ERROR_TILES, 1, 0, 0},
    '{"STEP_COUNT", "u_regs.g_step_count[#].u_gate", 6, STEP_TILES, 1, 0, 0}
  };

  // Edges are counted apart by the mode of the core domain, which the bench sets at every falling edge of
  // core_clk, so that the edge at which the synchronized reset falls still counts as one in reset.
  localparam int FUNCTIONAL = 0;
  localparam int IN_RESET = 1;
  localparam int IN_SCAN = 2;
  localparam int UNKNOWN = 3;
  localparam int MODES = 4;
  localparam int MAX_GATES = 1024;

  int mode = UNKNOWN;
  int gates = 0;
  int lost = 0;
  string gate_name[MAX_GATES];
  int clk_edges[MODES][MAX_GATES];
  int gclk_edges[MODES][MAX_GATES];

  // The probe sits in the gate's ICG cell, which the RTL, the flattened RTL of the mutant runs and the
  // netlists all keep, so the gate's name is the cell's path below dut less the cell's own branch inside
  // fbc_clock_gate (g_macro.u_icg, g_bank.u_icg or g_register.u_icg). Escaped names lose their backslash.
  function automatic string gate_name_of(input string path);
    string name;
    int first;
    int cut;
    first = 0;
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.") begin
        first = i + 5;
        break;
      end
    end
    name = "";
    for (int i = first; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") name = {name, path.substr(i, i)};
    for (int level = 0; level < 3; level++) begin
      cut = -1;
      for (int i = name.len() - 1; i > 0; i--) begin
        if (name[i] == ".") begin
          cut = i;
          break;
        end
      end
      if (cut < 0) break;
      if (level == 1 && name.substr(cut + 1, name.len() - 1) != "u_icg") break;
      if (level == 2 && name.substr(cut + 1, cut + 2) != "g_") break;
      name = name.substr(0, cut - 1);
    end
    return name;
  endfunction

  function automatic int add_gate(input string path);
    if (gates >= MAX_GATES) begin
      lost++;
      return -1;
    end
    gate_name[gates] = gate_name_of(path);
    gates++;
    return gates - 1;
  endfunction

  // edges that gate index of a family takes from a discarded tile whose first beats went into the core
  function automatic int cut_edges(input family_t family, input int index, input int beats);
    int edges;
    edges = 0;
    if (family.period == 0) return 0;
    for (int b = 0; b < beats; b++)
      if (b % family.period == (family.phase < 0 ? index : family.phase)) edges += family.each * family.period / 64;
    return edges;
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
  input wire CLK,
  input wire GCLK
);

  int id = -1;

  initial id = fbc_gate_counts::add_gate($sformatf("%m"));

  always @(posedge CLK) if (id >= 0) fbc_gate_counts::clk_edges[fbc_gate_counts::mode][id]++;
  always @(posedge GCLK) if (id >= 0) fbc_gate_counts::gclk_edges[fbc_gate_counts::mode][id]++;

endmodule

bind ICGx1_ASAP7_75t_R fbc_gate_probe u_gate_probe (.CLK(CLK), .GCLK(GCLK));
bind ICGx4_ASAP7_75t_SL fbc_gate_probe u_gate_probe (.CLK(CLK), .GCLK(GCLK));
