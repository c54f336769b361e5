// Sixteen tile slots in 32 register file macros, eight banks of luma, alpha
// and two chroma macros. The grouper writes each group as it completes into
// the bank of the write slot, and the coder reads one group a clock. Read data
// is selected by AND gates at each macro output and an OR tree, using select
// flags registered with the read address, so the samples are valid in the
// clock after rd_en without any further register. Each port group of a bank
// takes the clock through a gate enabled by that port's enable for the coming
// edge, and a read port left idle holds its last data, which the select flags
// mask.
module fbc_tile_buffer
  import fbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   la_write,
  input  logic [3:0]             la_write_slot,
  input  logic [2:0]             la_write_block,
  input  logic [1:0]             la_write_pair,
  input  logic [63:0]            write_luma,
  input  logic [63:0]            write_alpha,
  input  logic                   ch_write,
  input  logic [3:0]             ch_write_slot,
  input  logic [2:0]             ch_write_block,
  input  logic                   ch_write_half,
  input  logic [43:0]            write_co,
  input  logic [43:0]            write_cg,
  input  logic                   rd_en,
  input  logic [3:0]             rd_slot,
  input  logic [6:0]             rd_group,
  input  logic                   rd_chroma,
  input  logic                   rd_alpha,
  output logic [8*SAMPLE_W-1:0]  rd_samples,
  output logic [1:0]             rd_class
);

  // group number to block and kind
  logic [2:0] read_block;
  logic [3:0] read_kind;

  always_comb begin
    read_block = 3'd0;
    read_kind = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (rd_group >= 7'(10 * b)) begin
        read_block = 3'(b);
        read_kind = 4'(rd_group - 7'(10 * b));
      end
    end
  end

  logic       read_luma;
  logic       read_alpha;
  logic       read_chroma;
  logic [5:0] read_la_addr;
  logic [4:0] read_ch_addr;

  // The port enables take the coder's kind flags, which it registers one clock ahead from the same group
  // count, so that they reach the read clock gates early in the cycle. read_kind gives the addresses.
  assign read_chroma = rd_en & rd_chroma;
  assign read_luma = rd_en & ~rd_chroma & ~rd_alpha;
  assign read_alpha = rd_en & rd_alpha;
  assign read_la_addr = {rd_slot[0], read_block, read_kind[2:1]};
  assign read_ch_addr = {rd_slot[0], read_block, read_kind[0]};

  // write addresses; Co half h goes to Cba when h = 0, Cg half h to Cbb when h = 0
  logic [5:0]  write_la_addr;
  logic [4:0]  write_a_addr;
  logic [4:0]  write_b_addr;
  logic [45:0] write_a_data;
  logic [45:0] write_b_data;

  assign write_la_addr = {la_write_slot[0], la_write_block, la_write_pair};
  assign write_a_addr = {ch_write_slot[0], ch_write_block, ch_write_half};
  assign write_b_addr = {ch_write_slot[0], ch_write_block, ~ch_write_half};
  assign write_a_data = {2'b00, ch_write_half ? write_cg : write_co};
  assign write_b_data = {2'b00, ch_write_half ? write_co : write_cg};

  // read select flags for the data returned next clock
  logic [7:0] select_luma;
  logic [7:0] select_alpha;
  logic [7:0] select_co;
  logic [7:0] select_cg;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_luma <= 8'd0;
      select_alpha <= 8'd0;
      select_co <= 8'd0;
      select_cg <= 8'd0;
      rd_class <= CLASS_LUMA;
    end else begin
      for (int b = 0; b < 8; b++) begin
        select_luma[b] <= read_luma & (rd_slot[3:1] == 3'(b));
        select_alpha[b] <= read_alpha & (rd_slot[3:1] == 3'(b));
        select_co[b] <= read_chroma & ~read_kind[0] & (rd_slot[3:1] == 3'(b));
        select_cg[b] <= read_chroma & read_kind[0] & (rd_slot[3:1] == 3'(b));
      end
      if (read_chroma)
        rd_class <= CLASS_CHROMA;
      else if (read_alpha)
        rd_class <= CLASS_ALPHA;
      else
        rd_class <= CLASS_LUMA;
    end
  end

  // macros
  logic [7:0]  luma_read_en;
  logic [7:0]  alpha_read_en;
  logic [7:0]  chroma_read_en;
  logic [7:0]  bank_la_write;
  logic [7:0]  bank_ch_write;
  logic [63:0] luma_data [8];
  logic [63:0] alpha_data [8];
  logic [45:0] chroma_a_data [8];
  logic [45:0] chroma_b_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign luma_read_en[b] = read_luma & (rd_slot[3:1] == 3'(b));
    assign alpha_read_en[b] = read_alpha & (rd_slot[3:1] == 3'(b));
    assign chroma_read_en[b] = read_chroma & (rd_slot[3:1] == 3'(b));
    assign bank_la_write[b] = la_write & (la_write_slot[3:1] == 3'(b));
    assign bank_ch_write[b] = ch_write & (ch_write_slot[3:1] == 3'(b));
  end

  // port clocks, one gate for the macros that share an enable
  logic [7:0] luma_read_clk;
  logic [7:0] alpha_read_clk;
  logic [7:0] chroma_read_clk;
  logic [7:0] la_write_clk;
  logic [7:0] ch_write_clk;

  for (genvar b = 0; b < 8; b++) begin : g_gate
    fbc_clock_gate #(.MACRO(1'b1)) u_luma_read (.clk(clk), .rst(rst), .en(luma_read_en[b]), .scan_en(scan_en), .gclk(luma_read_clk[b]));
    fbc_clock_gate #(.MACRO(1'b1)) u_alpha_read (.clk(clk), .rst(rst), .en(alpha_read_en[b]), .scan_en(scan_en), .gclk(alpha_read_clk[b]));
    fbc_clock_gate #(.MACRO(1'b1)) u_chroma_read (.clk(clk), .rst(rst), .en(chroma_read_en[b]), .scan_en(scan_en), .gclk(chroma_read_clk[b]));
    fbc_clock_gate #(.MACRO(1'b1)) u_la_write (.clk(clk), .rst(rst), .en(bank_la_write[b]), .scan_en(scan_en), .gclk(la_write_clk[b]));
    fbc_clock_gate #(.MACRO(1'b1)) u_ch_write (.clk(clk), .rst(rst), .en(bank_ch_write[b]), .scan_en(scan_en), .gclk(ch_write_clk[b]));
  end

  fbc_sram_64x64 L0 (.read_clk(luma_read_clk[0]), .write_clk(la_write_clk[0]), .read_en(luma_read_en[0]), .read_addr(read_la_addr), .write_en(bank_la_write[0]), .write_addr(write_la_addr), .write_data(write_luma), .write_mask({64{1'b1}}), .read_data(luma_data[0]));
  fbc_sram_64x64 L1 (.read_clk(luma_read_clk[1]), .write_clk(la_write_clk[1]), .read_en(luma_read_en[1]), .read_addr(read_la_addr), .write_en(bank_la_write[1]), .write_addr(write_la_addr), .write_data(write_luma), .write_mask({64{1'b1}}), .read_data(luma_data[1]));
  fbc_sram_64x64 L2 (.read_clk(luma_read_clk[2]), .write_clk(la_write_clk[2]), .read_en(luma_read_en[2]), .read_addr(read_la_addr), .write_en(bank_la_write[2]), .write_addr(write_la_addr), .write_data(write_luma), .write_mask({64{1'b1}}), .read_data(luma_data[2]));
  fbc_sram_64x64 L3 (.read_clk(luma_read_clk[3]), .write_clk(la_write_clk[3]), .read_en(luma_read_en[3]), .read_addr(read_la_addr), .write_en(bank_la_write[3]), .write_addr(write_la_addr), .write_data(write_luma), .write_mask({64{1'b1}}), .read_data(luma_data[3]));
  fbc_sram_64x64 L4 (.read_clk(luma_read_clk[4]), .write_clk(la_write_clk[4]), .read_en(luma_read_en[4]), .read_addr(read_la_addr), .write_en(bank_la_write[4]), .write_addr(write_la_addr), .write_data(write_luma), .write_mask({64{1'b1}}), .read_data(luma_data[4]));
  fbc_sram_64x64 L5 (.read_clk(luma_read_clk[5]), .write_clk(la_write_clk[5]), .read_en(luma_read_en[5]), .read_addr(read_la_addr), .write_en(bank_la_write[5]), .write_addr(write_la_addr), .write_data(write_luma), .write_mask({64{1'b1}}), .read_data(luma_data[5]));
  fbc_sram_64x64 L6 (.read_clk(luma_read_clk[6]), .write_clk(la_write_clk[6]), .read_en(luma_read_en[6]), .read_addr(read_la_addr), .write_en(bank_la_write[6]), .write_addr(write_la_addr), .write_data(write_luma), .write_mask({64{1'b1}}), .read_data(luma_data[6]));
  fbc_sram_64x64 L7 (.read_clk(luma_read_clk[7]), .write_clk(la_write_clk[7]), .read_en(luma_read_en[7]), .read_addr(read_la_addr), .write_en(bank_la_write[7]), .write_addr(write_la_addr), .write_data(write_luma), .write_mask({64{1'b1}}), .read_data(luma_data[7]));
  fbc_sram_64x64 A0 (.read_clk(alpha_read_clk[0]), .write_clk(la_write_clk[0]), .read_en(alpha_read_en[0]), .read_addr(read_la_addr), .write_en(bank_la_write[0]), .write_addr(write_la_addr), .write_data(write_alpha), .write_mask({64{1'b1}}), .read_data(alpha_data[0]));
  fbc_sram_64x64 A1 (.read_clk(alpha_read_clk[1]), .write_clk(la_write_clk[1]), .read_en(alpha_read_en[1]), .read_addr(read_la_addr), .write_en(bank_la_write[1]), .write_addr(write_la_addr), .write_data(write_alpha), .write_mask({64{1'b1}}), .read_data(alpha_data[1]));
  fbc_sram_64x64 A2 (.read_clk(alpha_read_clk[2]), .write_clk(la_write_clk[2]), .read_en(alpha_read_en[2]), .read_addr(read_la_addr), .write_en(bank_la_write[2]), .write_addr(write_la_addr), .write_data(write_alpha), .write_mask({64{1'b1}}), .read_data(alpha_data[2]));
  fbc_sram_64x64 A3 (.read_clk(alpha_read_clk[3]), .write_clk(la_write_clk[3]), .read_en(alpha_read_en[3]), .read_addr(read_la_addr), .write_en(bank_la_write[3]), .write_addr(write_la_addr), .write_data(write_alpha), .write_mask({64{1'b1}}), .read_data(alpha_data[3]));
  fbc_sram_64x64 A4 (.read_clk(alpha_read_clk[4]), .write_clk(la_write_clk[4]), .read_en(alpha_read_en[4]), .read_addr(read_la_addr), .write_en(bank_la_write[4]), .write_addr(write_la_addr), .write_data(write_alpha), .write_mask({64{1'b1}}), .read_data(alpha_data[4]));
  fbc_sram_64x64 A5 (.read_clk(alpha_read_clk[5]), .write_clk(la_write_clk[5]), .read_en(alpha_read_en[5]), .read_addr(read_la_addr), .write_en(bank_la_write[5]), .write_addr(write_la_addr), .write_data(write_alpha), .write_mask({64{1'b1}}), .read_data(alpha_data[5]));
  fbc_sram_64x64 A6 (.read_clk(alpha_read_clk[6]), .write_clk(la_write_clk[6]), .read_en(alpha_read_en[6]), .read_addr(read_la_addr), .write_en(bank_la_write[6]), .write_addr(write_la_addr), .write_data(write_alpha), .write_mask({64{1'b1}}), .read_data(alpha_data[6]));
  fbc_sram_64x64 A7 (.read_clk(alpha_read_clk[7]), .write_clk(la_write_clk[7]), .read_en(alpha_read_en[7]), .read_addr(read_la_addr), .write_en(bank_la_write[7]), .write_addr(write_la_addr), .write_data(write_alpha), .write_mask({64{1'b1}}), .read_data(alpha_data[7]));

  fbc_sram_32x46 C0a (.read_clk(chroma_read_clk[0]), .write_clk(ch_write_clk[0]), .read_en(chroma_read_en[0]), .read_addr(read_ch_addr), .write_en(bank_ch_write[0]), .write_addr(write_a_addr), .write_data(write_a_data), .write_mask({46{1'b1}}), .read_data(chroma_a_data[0]));
  fbc_sram_32x46 C0b (.read_clk(chroma_read_clk[0]), .write_clk(ch_write_clk[0]), .read_en(chroma_read_en[0]), .read_addr(read_ch_addr), .write_en(bank_ch_write[0]), .write_addr(write_b_addr), .write_data(write_b_data), .write_mask({46{1'b1}}), .read_data(chroma_b_data[0]));
  fbc_sram_32x46 C1a (.read_clk(chroma_read_clk[1]), .write_clk(ch_write_clk[1]), .read_en(chroma_read_en[1]), .read_addr(read_ch_addr), .write_en(bank_ch_write[1]), .write_addr(write_a_addr), .write_data(write_a_data), .write_mask({46{1'b1}}), .read_data(chroma_a_data[1]));
  fbc_sram_32x46 C1b (.read_clk(chroma_read_clk[1]), .write_clk(ch_write_clk[1]), .read_en(chroma_read_en[1]), .read_addr(read_ch_addr), .write_en(bank_ch_write[1]), .write_addr(write_b_addr), .write_data(write_b_data), .write_mask({46{1'b1}}), .read_data(chroma_b_data[1]));
  fbc_sram_32x46 C2a (.read_clk(chroma_read_clk[2]), .write_clk(ch_write_clk[2]), .read_en(chroma_read_en[2]), .read_addr(read_ch_addr), .write_en(bank_ch_write[2]), .write_addr(write_a_addr), .write_data(write_a_data), .write_mask({46{1'b1}}), .read_data(chroma_a_data[2]));
  fbc_sram_32x46 C2b (.read_clk(chroma_read_clk[2]), .write_clk(ch_write_clk[2]), .read_en(chroma_read_en[2]), .read_addr(read_ch_addr), .write_en(bank_ch_write[2]), .write_addr(write_b_addr), .write_data(write_b_data), .write_mask({46{1'b1}}), .read_data(chroma_b_data[2]));
  fbc_sram_32x46 C3a (.read_clk(chroma_read_clk[3]), .write_clk(ch_write_clk[3]), .read_en(chroma_read_en[3]), .read_addr(read_ch_addr), .write_en(bank_ch_write[3]), .write_addr(write_a_addr), .write_data(write_a_data), .write_mask({46{1'b1}}), .read_data(chroma_a_data[3]));
  fbc_sram_32x46 C3b (.read_clk(chroma_read_clk[3]), .write_clk(ch_write_clk[3]), .read_en(chroma_read_en[3]), .read_addr(read_ch_addr), .write_en(bank_ch_write[3]), .write_addr(write_b_addr), .write_data(write_b_data), .write_mask({46{1'b1}}), .read_data(chroma_b_data[3]));
  fbc_sram_32x46 C4a (.read_clk(chroma_read_clk[4]), .write_clk(ch_write_clk[4]), .read_en(chroma_read_en[4]), .read_addr(read_ch_addr), .write_en(bank_ch_write[4]), .write_addr(write_a_addr), .write_data(write_a_data), .write_mask({46{1'b1}}), .read_data(chroma_a_data[4]));
  fbc_sram_32x46 C4b (.read_clk(chroma_read_clk[4]), .write_clk(ch_write_clk[4]), .read_en(chroma_read_en[4]), .read_addr(read_ch_addr), .write_en(bank_ch_write[4]), .write_addr(write_b_addr), .write_data(write_b_data), .write_mask({46{1'b1}}), .read_data(chroma_b_data[4]));
  fbc_sram_32x46 C5a (.read_clk(chroma_read_clk[5]), .write_clk(ch_write_clk[5]), .read_en(chroma_read_en[5]), .read_addr(read_ch_addr), .write_en(bank_ch_write[5]), .write_addr(write_a_addr), .write_data(write_a_data), .write_mask({46{1'b1}}), .read_data(chroma_a_data[5]));
  fbc_sram_32x46 C5b (.read_clk(chroma_read_clk[5]), .write_clk(ch_write_clk[5]), .read_en(chroma_read_en[5]), .read_addr(read_ch_addr), .write_en(bank_ch_write[5]), .write_addr(write_b_addr), .write_data(write_b_data), .write_mask({46{1'b1}}), .read_data(chroma_b_data[5]));
  fbc_sram_32x46 C6a (.read_clk(chroma_read_clk[6]), .write_clk(ch_write_clk[6]), .read_en(chroma_read_en[6]), .read_addr(read_ch_addr), .write_en(bank_ch_write[6]), .write_addr(write_a_addr), .write_data(write_a_data), .write_mask({46{1'b1}}), .read_data(chroma_a_data[6]));
  fbc_sram_32x46 C6b (.read_clk(chroma_read_clk[6]), .write_clk(ch_write_clk[6]), .read_en(chroma_read_en[6]), .read_addr(read_ch_addr), .write_en(bank_ch_write[6]), .write_addr(write_b_addr), .write_data(write_b_data), .write_mask({46{1'b1}}), .read_data(chroma_b_data[6]));
  fbc_sram_32x46 C7a (.read_clk(chroma_read_clk[7]), .write_clk(ch_write_clk[7]), .read_en(chroma_read_en[7]), .read_addr(read_ch_addr), .write_en(bank_ch_write[7]), .write_addr(write_a_addr), .write_data(write_a_data), .write_mask({46{1'b1}}), .read_data(chroma_a_data[7]));
  fbc_sram_32x46 C7b (.read_clk(chroma_read_clk[7]), .write_clk(ch_write_clk[7]), .read_en(chroma_read_en[7]), .read_addr(read_ch_addr), .write_en(bank_ch_write[7]), .write_addr(write_b_addr), .write_data(write_b_data), .write_mask({46{1'b1}}), .read_data(chroma_b_data[7]));

  // read select: AND at each macro, OR across banks
  logic [63:0] luma_any;
  logic [63:0] alpha_any;
  logic [43:0] co_low;
  logic [43:0] co_high;
  logic [43:0] cg_low;
  logic [43:0] cg_high;

  always_comb begin
    luma_any = 64'd0;
    alpha_any = 64'd0;
    co_low = 44'd0;
    co_high = 44'd0;
    cg_low = 44'd0;
    cg_high = 44'd0;
    for (int b = 0; b < 8; b++) begin
      luma_any = luma_any | (luma_data[b] & {64{select_luma[b]}});
      alpha_any = alpha_any | (alpha_data[b] & {64{select_alpha[b]}});
      co_low = co_low | (chroma_a_data[b][43:0] & {44{select_co[b]}});
      co_high = co_high | (chroma_b_data[b][43:0] & {44{select_co[b]}});
      cg_low = cg_low | (chroma_b_data[b][43:0] & {44{select_cg[b]}});
      cg_high = cg_high | (chroma_a_data[b][43:0] & {44{select_cg[b]}});
    end
  end

  logic [87:0] chroma_any;

  assign chroma_any = {co_high | cg_high, co_low | cg_low};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rd_samples[SAMPLE_W*i +: SAMPLE_W] = {3'b000, luma_any[8*i +: 8] | alpha_any[8*i +: 8]} | chroma_any[11*i +: 11];
    end
  end

  // a write per macro and clock, and no read of the address being written
  logic co_to_a;
  logic co_to_b;
  logic cg_to_a;
  logic cg_to_b;

  assign co_to_a = ch_write & ~ch_write_half;
  assign co_to_b = ch_write & ch_write_half;
  assign cg_to_a = ch_write & ch_write_half;
  assign cg_to_b = ch_write & ~ch_write_half;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(co_to_a && cg_to_a) && !(co_to_b && cg_to_b))
        else $error("tile buffer: two writes into one chroma macro");
      assert (!(la_write && (read_luma || read_alpha) && rd_slot[3:1] == la_write_slot[3:1] && read_la_addr == write_la_addr))
        else $error("tile buffer: read and write of one luma or alpha address");
      assert (!(ch_write && read_chroma && rd_slot[3:1] == ch_write_slot[3:1] && (read_ch_addr == write_a_addr || read_ch_addr == write_b_addr)))
        else $error("tile buffer: read and write of one chroma address");
    end
  end

endmodule
