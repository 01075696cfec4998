// Source line cache: eight banked macros, their read windows and read passes
//
// A group is looked up in the windows as it enters the lookup register, which
// plans its read passes and the pass in which each tap is captured. The address
// stage then issues one pass a cycle, and the conflict cause holds the lanes for
// every pass after the first. Each tap is captured in the pass that shows its
// word, so the read and capture stages never wait for a conflict.
module line_cache
  import gdc_pkg::*;
#(
  parameter int LANES = 4,
  parameter int SIDE_W = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  cfg_t cfg,
  input  logic stall_skid,
  input  logic stall_fill,
  input  logic stall_conflict,
  input  logic cache_wen,
  input  logic [1:0] cache_wbank,
  input  logic [6:0] cache_waddr,
  input  logic [63:0] cache_wdata_y,
  input  logic [63:0] cache_wdata_c,
  input  logic grp_valid,
  input  logic grp_half,
  input  logic [11:0] grp_r_lo,
  input  logic [8:0] grp_w_lo,
  input  logic [6:0] grp_nwp,
  input  logic grp_unit_last,
  input  logic [LANES-1:0][11:0] tap_y0,
  input  logic [LANES-1:0][11:0] tap_y1,
  input  logic [LANES-1:0][11:0] tap_x0,
  input  logic [LANES-1:0][11:0] tap_x1,
  input  logic [LANES-1:0][10:0] tap_m0,
  input  logic [LANES-1:0][10:0] tap_m1,
  input  logic [LANES-1:0] tap_skip,
  input  logic [SIDE_W-1:0] grp_side,
  output logic out_valid,
  output logic [LANES-1:0][3:0][7:0] out_y,
  output logic [LANES-1:0][3:0][7:0] out_c,
  output logic [SIDE_W-1:0] out_side,
  output logic conflict_next,
  output logic [1:0] half_free
);

  localparam int PAIRS = LANES / 2;

  // Stall causes
  logic read_advance;
  logic advance;
  logic take;

  assign read_advance = ~stall_skid & ~stall_fill;
  assign advance = read_advance & ~stall_conflict;
  assign take = advance & grp_valid;

  // Requests of each lane to each bank, at most one word each
  logic [3:0][LANES-1:0] y_req_valid;
  logic [3:0][LANES-1:0][11:0] y_req_tag;
  logic [3:0][PAIRS-1:0] c_req_valid;
  logic [3:0][PAIRS-1:0][11:0] c_req_tag;

  for (genvar bank = 0; bank < 4; bank++) begin : g_requests
    localparam logic ROW_BIT = 1'((bank >> 1) & 1);
    localparam logic WORD_BIT = 1'(bank & 1);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_luma
      logic row_second;
      logic col_second;
      logic [11:0] row;
      logic [11:0] col;

      assign row_second = tap_y0[lane][0] != ROW_BIT;
      assign col_second = tap_x0[lane][3] != WORD_BIT;
      assign row = row_second ? tap_y1[lane] : tap_y0[lane];
      assign col = col_second ? tap_x1[lane] : tap_x0[lane];
      assign y_req_valid[bank][lane] = ~tap_skip[lane] & (row[0] == ROW_BIT) & (col[3] == WORD_BIT);
      assign y_req_tag[bank][lane] = {row[6:1], col[9:4]};
    end

    // Chroma rows are the even lane's rows
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_chroma
      logic row_second;
      logic col_second;
      logic [11:0] row;
      logic [10:0] col;

      assign row_second = tap_y0[2*pair][0] != ROW_BIT;
      assign col_second = tap_m0[2*pair][2] != WORD_BIT;
      assign row = row_second ? tap_y1[2*pair] : tap_y0[2*pair];
      assign col = col_second ? tap_m1[2*pair] : tap_m0[2*pair];
      assign c_req_valid[bank][pair] = ~tap_skip[2*pair] & (row[0] == ROW_BIT) & (col[2] == WORD_BIT);
      assign c_req_tag[bank][pair] = {row[6:1], col[8:3]};
    end
  end

  // Group plan. The lookup register keeps which request each pass reads and
  // the row and word offsets, and the address stage gets the addresses.
  typedef struct packed {
    logic [3:0][LANES-1:0][LANES-1:0] y_lane;
    logic [3:0][PAIRS-1:0][PAIRS-1:0] c_lane;
    logic [LANES-1:0][5:0] row_offset0;
    logic [LANES-1:0][5:0] row_offset1;
    logic [LANES-1:0][5:0] col_offset0;
    logic [LANES-1:0][5:0] col_offset1;
    logic [PAIRS-1:0][5:0] chroma_offset0;
    logic [PAIRS-1:0][5:0] chroma_offset1;
    logic [5:0] nwp;
  } terms_t;

  typedef struct packed {
    logic unit_last;
    logic half;
    logic [3:0][LANES-1:0] y_shift;
    logic [3:0][PAIRS-1:0] c_shift;
    logic [3:0][LANES-1:0][1:0] y_pass;
    logic [3:0][LANES-1:0] y_saved;
    logic [3:0][PAIRS-1:0][1:0] c_pass;
    logic [3:0][PAIRS-1:0] c_saved;
    logic [LANES-1:0][3:0] x0_pos;
    logic [LANES-1:0][3:0] x1_pos;
    logic [LANES-1:0] y0_bank;
    logic [LANES-1:0] y1_bank;
    logic [PAIRS-1:0][2:0] m0_pos;
    logic [PAIRS-1:0][2:0] m1_pos;
    logic [SIDE_W-1:0] side;
  } plan_t;

  plan_t plan;
  terms_t terms;
  logic [LANES-1:1] plan_more;
  logic [3:0][LANES-1:0] y_busy;
  logic [3:0][PAIRS-1:0] c_busy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_windows
    cache_window #(.N(LANES)) u_window_y (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .take(take),
      .unit_last(grp_unit_last),
      .req_valid(y_req_valid[bank]),
      .req_tag(y_req_tag[bank]),
      .busy(y_busy[bank]),
      .pass_lane(terms.y_lane[bank]),
      .pass_shift(plan.y_shift[bank]),
      .cap_pass(plan.y_pass[bank]),
      .cap_saved(plan.y_saved[bank])
    );

    cache_window #(.N(PAIRS)) u_window_c (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .take(take),
      .unit_last(grp_unit_last),
      .req_valid(c_req_valid[bank]),
      .req_tag(c_req_tag[bank]),
      .busy(c_busy[bank]),
      .pass_lane(terms.c_lane[bank]),
      .pass_shift(plan.c_shift[bank]),
      .cap_pass(plan.c_pass[bank]),
      .cap_saved(plan.c_saved[bank])
    );
  end

  always_comb begin
    for (int pass = 1; pass < LANES; pass++) begin
      plan_more[pass] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        plan_more[pass] = plan_more[pass] | y_busy[bank][pass];
        if (pass < PAIRS)
          plan_more[pass] = plan_more[pass] | c_busy[bank][pass];
      end
    end
  end

  assign plan.unit_last = grp_unit_last;
  assign plan.half = grp_half;
  assign plan.side = grp_side;

  // Row pair and word pair offsets in the unit
  assign terms.nwp = grp_nwp[5:0];

  // Offsets are (tap - first) >> 1, which only the low 7 bits decide
  logic [LANES-1:0][6:0] row_delta0;
  logic [LANES-1:0][6:0] row_delta1;
  logic [LANES-1:0][6:0] col_delta0;
  logic [LANES-1:0][6:0] col_delta1;
  logic [PAIRS-1:0][6:0] chroma_delta0;
  logic [PAIRS-1:0][6:0] chroma_delta1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_plan
    assign row_delta0[lane] = tap_y0[lane][6:0] - grp_r_lo[6:0];
    assign row_delta1[lane] = tap_y1[lane][6:0] - grp_r_lo[6:0];
    assign col_delta0[lane] = tap_x0[lane][9:3] - grp_w_lo[6:0];
    assign col_delta1[lane] = tap_x1[lane][9:3] - grp_w_lo[6:0];
    assign terms.row_offset0[lane] = row_delta0[lane][6:1];
    assign terms.row_offset1[lane] = row_delta1[lane][6:1];
    assign terms.col_offset0[lane] = col_delta0[lane][6:1];
    assign terms.col_offset1[lane] = col_delta1[lane][6:1];
    assign plan.x0_pos[lane] = tap_x0[lane][3:0];
    assign plan.x1_pos[lane] = tap_x1[lane][3:0];
    assign plan.y0_bank[lane] = tap_y0[lane][0];
    assign plan.y1_bank[lane] = tap_y1[lane][0];
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_plan
    assign chroma_delta0[pair] = tap_m0[2*pair][8:2] - grp_w_lo[6:0];
    assign chroma_delta1[pair] = tap_m1[2*pair][8:2] - grp_w_lo[6:0];
    assign terms.chroma_offset0[pair] = chroma_delta0[pair][6:1];
    assign terms.chroma_offset1[pair] = chroma_delta1[pair][6:1];
    assign plan.m0_pos[pair] = tap_m0[2*pair][2:0];
    assign plan.m1_pos[pair] = tap_m1[2*pair][2:0];
  end

  // Lookup register
  logic lookup_valid;
  plan_t lookup_q;
  terms_t terms_q;
  logic [LANES-1:1] lookup_more_q;
  logic gclk_lookup;

  clock_gate u_gate_lookup (.clk(clk), .enable(rst | take), .test_enable(scan_en), .gclk(gclk_lookup));

  always_ff @(posedge gclk_lookup) begin
    lookup_q <= plan;
    terms_q <= terms;
    lookup_more_q <= plan_more;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lookup_valid <= 1'b0;
    else if (advance)
      lookup_valid <= grp_valid;
  end

  // Macro addresses of every pass
  logic [3:0][LANES-1:0][5:0] y_addr;
  logic [3:0][LANES-1:0] y_read;
  logic [3:0][PAIRS-1:0][5:0] c_addr;
  logic [3:0][PAIRS-1:0] c_read;
  logic [LANES-1:0][5:0] row_term0;
  logic [LANES-1:0][5:0] row_term1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row_terms
    assign row_term0[lane] = terms_q.row_offset0[lane] * terms_q.nwp;
    assign row_term1[lane] = terms_q.row_offset1[lane] * terms_q.nwp;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_addresses
    localparam logic ROW_BIT = 1'((bank >> 1) & 1);
    localparam logic WORD_BIT = 1'(bank & 1);

    logic [LANES-1:0][5:0] y_lane_addr;
    logic [PAIRS-1:0][5:0] c_lane_addr;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_luma
      logic row_second;
      logic col_second;

      assign row_second = lookup_q.y0_bank[lane] != ROW_BIT;
      assign col_second = lookup_q.x0_pos[lane][3] != WORD_BIT;
      assign y_lane_addr[lane] = (row_second ? row_term1[lane] : row_term0[lane]) + (col_second ? terms_q.col_offset1[lane] : terms_q.col_offset0[lane]);
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_chroma
      logic row_second;
      logic col_second;

      assign row_second = lookup_q.y0_bank[2*pair] != ROW_BIT;
      assign col_second = lookup_q.m0_pos[pair][2] != WORD_BIT;
      assign c_lane_addr[pair] = (row_second ? row_term1[2*pair] : row_term0[2*pair]) + (col_second ? terms_q.chroma_offset1[pair] : terms_q.chroma_offset0[pair]);
    end

    always_comb begin
      for (int pass = 0; pass < LANES; pass++) begin
        y_read[bank][pass] = |terms_q.y_lane[bank][pass];
        y_addr[bank][pass] = 6'd0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (terms_q.y_lane[bank][pass][lane])
            y_addr[bank][pass] = y_addr[bank][pass] | y_lane_addr[lane];
        end
      end
      for (int pass = 0; pass < PAIRS; pass++) begin
        c_read[bank][pass] = |terms_q.c_lane[bank][pass];
        c_addr[bank][pass] = 6'd0;
        for (int pair = 0; pair < PAIRS; pair++) begin
          if (terms_q.c_lane[bank][pass][pair])
            c_addr[bank][pass] = c_addr[bank][pass] | c_lane_addr[pair];
        end
      end
    end
  end

  // Address stage
  logic address_valid;
  plan_t address_q;
  logic [3:0][LANES-1:0][5:0] y_addr_q;
  logic [3:0][LANES-1:0] y_read_q;
  logic [3:0][PAIRS-1:0][5:0] c_addr_q;
  logic [3:0][PAIRS-1:0] c_read_q;
  logic gclk_address;

  clock_gate u_gate_address (.clk(clk), .enable(rst | (advance & lookup_valid)), .test_enable(scan_en), .gclk(gclk_address));

  always_ff @(posedge gclk_address) begin
    address_q <= lookup_q;
    y_addr_q <= y_addr;
    y_read_q <= y_read;
    c_addr_q <= c_addr;
    c_read_q <= c_read;
  end

  always_ff @(posedge clk) begin
    if (rst)
      address_valid <= 1'b0;
    else if (advance)
      address_valid <= lookup_valid;
  end

  // Pass counter. left[j] is set while more than j passes of the group are
  // still to be issued, the coming one included.
  logic issue;
  logic [1:0] pass_index;
  logic [LANES:1] left;
  logic lookup_more;

  assign issue = address_valid & read_advance;
  assign lookup_more = lookup_valid & lookup_more_q[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_index <= 2'd0;
      left <= '0;
    end
    else if (advance) begin
      pass_index <= 2'd0;
      left <= {1'b0, lookup_more_q & {(LANES-1){lookup_valid}}};
    end
    else if (issue) begin
      pass_index <= pass_index + 2'd1;
      left <= {1'b0, left[LANES:2]};
    end
  end

  // Conflict cause: set for the cycles in which the address stage still has
  // passes to issue after the coming edge
  assign conflict_next = advance ? lookup_more : (read_advance ? left[2] : left[1]);

  // Fill units may refill a half once its last group has been read
  always_ff @(posedge clk) begin
    if (rst)
      half_free <= 2'b00;
    else begin
      half_free[0] <= issue & ~left[1] & address_q.unit_last & ~address_q.half;
      half_free[1] <= issue & ~left[1] & address_q.unit_last & address_q.half;
    end
  end

  // Macro reads of the current pass
  logic [3:0] y_ren;
  logic [3:0] y_shift;
  logic [3:0][6:0] y_raddr;
  logic [3:0] c_ren;
  logic [3:0] c_shift;
  logic [3:0][6:0] c_raddr;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      y_ren[bank] = 1'b0;
      y_shift[bank] = 1'b0;
      y_raddr[bank] = {address_q.half, 6'd0};
      for (int pass = 0; pass < LANES; pass++) begin
        if (pass_index == 2'(pass)) begin
          y_ren[bank] = issue & y_read_q[bank][pass];
          y_shift[bank] = issue & address_q.y_shift[bank][pass];
          y_raddr[bank][5:0] = y_addr_q[bank][pass];
        end
      end
      c_ren[bank] = 1'b0;
      c_shift[bank] = 1'b0;
      c_raddr[bank] = {address_q.half, 6'd0};
      for (int pass = 0; pass < PAIRS; pass++) begin
        if (pass_index == 2'(pass)) begin
          c_ren[bank] = issue & c_read_q[bank][pass];
          c_shift[bank] = issue & address_q.c_shift[bank][pass];
          c_raddr[bank][5:0] = c_addr_q[bank][pass];
        end
      end
    end
  end

  // Macros, indexed by row bank and word bank
  logic [3:0] wen;
  logic [3:0][63:0] y_rdata;
  logic [3:0][63:0] c_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_wen
    assign wen[bank] = cache_wen & (cache_wbank == 2'(bank));
  end

  cache_ram u_bank_y00 (.clk(clk), .scan_en(scan_en), .ren(y_ren[0]), .raddr(y_raddr[0]), .rdata(y_rdata[0]), .wen(wen[0]), .waddr(cache_waddr), .wdata(cache_wdata_y));
  cache_ram u_bank_y01 (.clk(clk), .scan_en(scan_en), .ren(y_ren[1]), .raddr(y_raddr[1]), .rdata(y_rdata[1]), .wen(wen[1]), .waddr(cache_waddr), .wdata(cache_wdata_y));
  cache_ram u_bank_y10 (.clk(clk), .scan_en(scan_en), .ren(y_ren[2]), .raddr(y_raddr[2]), .rdata(y_rdata[2]), .wen(wen[2]), .waddr(cache_waddr), .wdata(cache_wdata_y));
  cache_ram u_bank_y11 (.clk(clk), .scan_en(scan_en), .ren(y_ren[3]), .raddr(y_raddr[3]), .rdata(y_rdata[3]), .wen(wen[3]), .waddr(cache_waddr), .wdata(cache_wdata_y));
  cache_ram u_bank_c00 (.clk(clk), .scan_en(scan_en), .ren(c_ren[0]), .raddr(c_raddr[0]), .rdata(c_rdata[0]), .wen(wen[0]), .waddr(cache_waddr), .wdata(cache_wdata_c));
  cache_ram u_bank_c01 (.clk(clk), .scan_en(scan_en), .ren(c_ren[1]), .raddr(c_raddr[1]), .rdata(c_rdata[1]), .wen(wen[1]), .waddr(cache_waddr), .wdata(cache_wdata_c));
  cache_ram u_bank_c10 (.clk(clk), .scan_en(scan_en), .ren(c_ren[2]), .raddr(c_raddr[2]), .rdata(c_rdata[2]), .wen(wen[2]), .waddr(cache_waddr), .wdata(cache_wdata_c));
  cache_ram u_bank_c11 (.clk(clk), .scan_en(scan_en), .ren(c_ren[3]), .raddr(c_raddr[3]), .rdata(c_rdata[3]), .wen(wen[3]), .waddr(cache_waddr), .wdata(cache_wdata_c));

  // Saved words. A read that shifts moves the old macro output here.
  logic [3:0][63:0] y_saved_word;
  logic [3:0][63:0] c_saved_word;

  for (genvar bank = 0; bank < 4; bank++) begin : g_saved
    logic gclk_saved_y;
    logic gclk_saved_c;

    clock_gate u_gate_saved_y (.clk(clk), .enable(rst | y_shift[bank]), .test_enable(scan_en), .gclk(gclk_saved_y));
    clock_gate u_gate_saved_c (.clk(clk), .enable(rst | c_shift[bank]), .test_enable(scan_en), .gclk(gclk_saved_c));

    always_ff @(posedge gclk_saved_y) begin
      y_saved_word[bank] <= y_rdata[bank];
    end

    always_ff @(posedge gclk_saved_c) begin
      c_saved_word[bank] <= c_rdata[bank];
    end
  end

  // Read stage: what the capture registers take from the pass just issued
  typedef struct packed {
    logic last;
    logic [LANES-1:0][3:0] y_take;
    logic [PAIRS-1:0][3:0] c_take;
    logic [3:0][LANES-1:0] y_saved;
    logic [3:0][PAIRS-1:0] c_saved;
    logic [LANES-1:0][3:0] x0_pos;
    logic [LANES-1:0][3:0] x1_pos;
    logic [LANES-1:0] y0_bank;
    logic [LANES-1:0] y1_bank;
    logic [PAIRS-1:0][2:0] m0_pos;
    logic [PAIRS-1:0][2:0] m1_pos;
    logic [SIDE_W-1:0] side;
  } read_t;

  read_t read_d;

  assign read_d.last = ~left[1];
  assign read_d.y_saved = address_q.y_saved;
  assign read_d.c_saved = address_q.c_saved;
  assign read_d.x0_pos = address_q.x0_pos;
  assign read_d.x1_pos = address_q.x1_pos;
  assign read_d.y0_bank = address_q.y0_bank;
  assign read_d.y1_bank = address_q.y1_bank;
  assign read_d.m0_pos = address_q.m0_pos;
  assign read_d.m1_pos = address_q.m1_pos;
  assign read_d.side = address_q.side;

  // Tap order A, B, C, D: (col0, row0), (col1, row0), (col0, row1), (col1, row1)
  for (genvar lane = 0; lane < LANES; lane++) begin : g_luma_take
    logic [3:0][1:0] tap_bank;

    assign tap_bank[0] = {address_q.y0_bank[lane], address_q.x0_pos[lane][3]};
    assign tap_bank[1] = {address_q.y0_bank[lane], address_q.x1_pos[lane][3]};
    assign tap_bank[2] = {address_q.y1_bank[lane], address_q.x0_pos[lane][3]};
    assign tap_bank[3] = {address_q.y1_bank[lane], address_q.x1_pos[lane][3]};

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      assign read_d.y_take[lane][tap] = address_q.y_pass[tap_bank[tap]][lane] == pass_index;
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_chroma_take
    logic [3:0][1:0] tap_bank;

    assign tap_bank[0] = {address_q.y0_bank[2*pair], address_q.m0_pos[pair][2]};
    assign tap_bank[1] = {address_q.y0_bank[2*pair], address_q.m1_pos[pair][2]};
    assign tap_bank[2] = {address_q.y1_bank[2*pair], address_q.m0_pos[pair][2]};
    assign tap_bank[3] = {address_q.y1_bank[2*pair], address_q.m1_pos[pair][2]};

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      assign read_d.c_take[pair][tap] = address_q.c_pass[tap_bank[tap]][pair] == pass_index;
    end
  end

  logic read_valid;
  read_t read_q;
  logic gclk_read;

  clock_gate u_gate_read (.clk(clk), .enable(rst | issue), .test_enable(scan_en), .gclk(gclk_read));

  always_ff @(posedge gclk_read) begin
    read_q <= read_d;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else if (!stall_skid)
      read_valid <= issue;
  end

  // Tap capture
  logic capture;

  assign capture = read_valid & ~stall_skid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_luma_capture
    logic [3:0][63:0] word;
    logic [1:0][7:0] byte0;
    logic [1:0][7:0] byte1;
    logic [3:0][7:0] tap_value;

    for (genvar bank = 0; bank < 4; bank++) begin : g_word
      assign word[bank] = read_q.y_saved[bank][lane] ? y_saved_word[bank] : y_rdata[bank];
    end

    // Sixteen bytes of one row, indexed by the column's low four bits
    for (genvar row_bit = 0; row_bit < 2; row_bit++) begin : g_row
      logic [15:0][7:0] line;

      assign line = {word[2*row_bit+1], word[2*row_bit]};
      assign byte0[row_bit] = line[read_q.x0_pos[lane]];
      assign byte1[row_bit] = line[read_q.x1_pos[lane]];
    end

    assign tap_value[0] = byte0[read_q.y0_bank[lane]];
    assign tap_value[1] = byte1[read_q.y0_bank[lane]];
    assign tap_value[2] = byte0[read_q.y1_bank[lane]];
    assign tap_value[3] = byte1[read_q.y1_bank[lane]];

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      logic gclk_tap;
      logic [7:0] tap_q;

      clock_gate u_gate_tap (.clk(clk), .enable(rst | (capture & read_q.y_take[lane][tap])), .test_enable(scan_en), .gclk(gclk_tap));

      always_ff @(posedge gclk_tap) begin
        tap_q <= tap_value[tap];
      end

      assign out_y[lane][tap] = tap_q;
    end
  end

  // U sits in the even bytes of a chroma word and V in the odd ones
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_chroma_capture
    logic [3:0][63:0] word;
    logic [1:0][7:0] u_byte0;
    logic [1:0][7:0] u_byte1;
    logic [1:0][7:0] v_byte0;
    logic [1:0][7:0] v_byte1;
    logic row0;
    logic row1;
    logic [3:0][7:0] u_value;
    logic [3:0][7:0] v_value;

    for (genvar bank = 0; bank < 4; bank++) begin : g_word
      assign word[bank] = read_q.c_saved[bank][pair] ? c_saved_word[bank] : c_rdata[bank];
    end

    for (genvar row_bit = 0; row_bit < 2; row_bit++) begin : g_row
      logic [7:0][7:0] u_line;
      logic [7:0][7:0] v_line;

      for (genvar column = 0; column < 8; column++) begin : g_column
        assign u_line[column] = word[2*row_bit+column/4][16*(column%4) +: 8];
        assign v_line[column] = word[2*row_bit+column/4][16*(column%4)+8 +: 8];
      end

      assign u_byte0[row_bit] = u_line[read_q.m0_pos[pair]];
      assign u_byte1[row_bit] = u_line[read_q.m1_pos[pair]];
      assign v_byte0[row_bit] = v_line[read_q.m0_pos[pair]];
      assign v_byte1[row_bit] = v_line[read_q.m1_pos[pair]];
    end

    assign row0 = read_q.y0_bank[2*pair];
    assign row1 = read_q.y1_bank[2*pair];
    assign u_value[0] = u_byte0[row0];
    assign u_value[1] = u_byte1[row0];
    assign u_value[2] = u_byte0[row1];
    assign u_value[3] = u_byte1[row1];
    assign v_value[0] = v_byte0[row0];
    assign v_value[1] = v_byte1[row0];
    assign v_value[2] = v_byte0[row1];
    assign v_value[3] = v_byte1[row1];

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      logic gclk_tap;
      logic [7:0] u_q;
      logic [7:0] v_q;

      clock_gate u_gate_tap (.clk(clk), .enable(rst | (capture & read_q.c_take[pair][tap])), .test_enable(scan_en), .gclk(gclk_tap));

      always_ff @(posedge gclk_tap) begin
        u_q <= u_value[tap];
        v_q <= v_value[tap];
      end

      assign out_c[2*pair][tap] = u_q;
      assign out_c[2*pair+1][tap] = v_q;
    end
  end

  // Group out after its last pass
  logic gclk_side;

  clock_gate u_gate_side (.clk(clk), .enable(rst | (capture & read_q.last)), .test_enable(scan_en), .gclk(gclk_side));

  always_ff @(posedge gclk_side) begin
    out_side <= read_q.side;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (!stall_skid)
      out_valid <= read_valid & read_q.last;
  end

  // The conflict cause must mirror the pass counter, or the lanes and the
  // address stage have lost step.
  conflict_in_step: assert property (@(posedge clk) disable iff (rst) stall_conflict == left[1]);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tap_checks
    logic luma_adjacent;
    logic chroma_adjacent;

    assign luma_adjacent = (tap_y1[lane] - tap_y0[lane] <= 12'd1) & (tap_x1[lane] - tap_x0[lane] <= 12'd1);
    assign chroma_adjacent = tap_m1[lane] - tap_m0[lane] <= 11'd1;

    taps_adjacent: assert property (@(posedge clk) disable iff (rst) !take | tap_skip[lane] | (luma_adjacent & chroma_adjacent));
  end

endmodule
