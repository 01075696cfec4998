// Source fill. The planner walks each tile record, feeds the leaf corners of
// a node to the footprint and keeps the largest node that fits a cache half,
// then places the unit in a two-entry queue (one entry per half). Once the
// half is free, the requester sends one request per footprint row and the
// beat writer turns each returning beat into a luma and a chroma word.
module fill
  import gdc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  cfg_t         cfg,
  input  logic         start,
  input  logic         stall_skid,

  input  logic         lq_fill_valid,
  input  logic         lq_fill_split32,
  input  logic [3:0]   lq_fill_split16,
  output logic         lq_fill_next,
  output logic [4:0]   lq_fill_point,
  input  pos_t         lq_fill_pos,

  output logic         unit_valid,
  output logic         unit_half,
  output logic [1:0]   unit_level,
  output logic [3:0]   unit_index,
  output logic         unit_empty,
  output logic [11:0]  unit_r_lo,
  output logic [11:0]  unit_r_hi,
  output logic [8:0]   unit_w_lo,
  output logic [8:0]   unit_w_hi,
  output logic [6:0]   unit_nwp,
  input  logic         unit_next,
  output logic [1:0]   half_ready,
  input  logic [1:0]   half_free,
  output logic         overflow,

  output logic         src_req_valid,
  input  logic         src_req_ready,
  output logic [11:0]  src_req_row,
  output logic [8:0]   src_req_word,
  output logic [6:0]   src_req_len,
  input  logic         src_beat_valid,
  output logic         src_beat_ready,
  input  logic [127:0] src_beat_data,

  output logic         cache_wen,
  output logic [1:0]   cache_wbank,
  output logic [6:0]   cache_waddr,
  output logic [63:0]  cache_wdata_y,
  output logic [63:0]  cache_wdata_c
);

  localparam logic [1:0] LEVEL_TILE = 2'd0;
  localparam logic [1:0] LEVEL_CHILD = 2'd1;
  localparam logic [1:0] LEVEL_LEAF = 2'd2;

  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_FEED,
    PLAN_WAIT,
    PLAN_EMIT,
    PLAN_NEXT
  } plan_state_t;

  typedef struct packed {
    logic [1:0]  level;
    logic [3:0]  index;
    logic        empty;
    logic [11:0] r_lo;
    logic [11:0] r_hi;
    logic [8:0]  w_lo;
    logic [8:0]  w_hi;
    logic [6:0]  nwp;
  } unit_t;

  // Leaf corners under a node, as a mask over the 5 x 5 point grid (bit 5 r + c)
  function automatic logic [24:0] corner_mask(int c, int r, int step);
    logic [24:0] mask;
    mask = '0;
    mask[5 * r + c] = 1'b1;
    mask[5 * r + c + step] = 1'b1;
    mask[5 * (r + step) + c] = 1'b1;
    mask[5 * (r + step) + c + step] = 1'b1;
    return mask;
  endfunction

  function automatic logic [24:0] child_mask(logic [1:0] child, logic split);
    logic [24:0] mask;
    int c;
    int r;
    c = 2 * int'(child[0]);
    r = 2 * int'(child[1]);
    mask = corner_mask(c, r, 2);
    if (split)
      mask = mask | corner_mask(c, r, 1) | corner_mask(c + 1, r + 1, 1);
    return mask;
  endfunction

  // Planner control
  plan_state_t state;
  logic [1:0]  level;
  logic [1:0]  child;
  logic [1:0]  leaf;
  logic [24:0] mask;
  logic        advance;

  assign advance = ~stall_skid;

  // Footprint of the current node
  logic        fetch_valid;
  logic        fetch_first;
  logic        point_valid;
  logic        point_first;
  pos_t        point;
  logic        box_valid;
  logic        box_empty;
  logic        box_fits;
  logic [11:0] box_r_lo;
  logic [11:0] box_r_hi;
  logic [8:0]  box_w_lo;
  logic [8:0]  box_w_hi;
  logic [6:0]  box_nwp;

  footprint u_footprint (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .hold(stall_skid),
    .clear(point_valid & point_first),
    .point_valid(point_valid),
    .point(point),
    .box_valid(box_valid),
    .empty(box_empty),
    .fits(box_fits),
    .r_lo(box_r_lo),
    .r_hi(box_r_hi),
    .w_lo(box_w_lo),
    .w_hi(box_w_hi),
    .nwp(box_nwp)
  );

  logic box_ready;

  assign box_ready = box_valid & ~fetch_valid & ~point_valid;

  // Unit queue state
  unit_t      entry_0;
  unit_t      entry_1;
  logic [1:0] setup_pending;
  logic [1:0] request_pending;
  logic [1:0] beat_pending;
  logic       push_half;
  logic       setup_half;
  logic       request_half;
  logic       beat_half;
  logic       push;
  logic       entry_free;

  assign entry_free = ~setup_pending[push_half] & ~beat_pending[push_half];
  assign push = advance & (state == PLAN_EMIT) & entry_free;

  // Next node
  logic        descend;
  logic        node_done;
  logic [1:0]  next_level;
  logic [1:0]  next_child;
  logic [1:0]  next_leaf;
  logic [24:0] next_mask;

  assign descend = ~box_fits & (level != LEVEL_LEAF);

  always_comb begin
    next_level = level;
    next_child = child;
    next_leaf = leaf;
    node_done = 1'b0;
    if (state == PLAN_IDLE) begin
      next_level = LEVEL_TILE;
      next_child = 2'd0;
      next_leaf = 2'd0;
    end
    else if (state == PLAN_WAIT) begin
      next_level = level + 2'd1;
      next_child = (level == LEVEL_TILE) ? 2'd0 : child;
      next_leaf = 2'd0;
    end
    else if (level == LEVEL_TILE) begin
      node_done = 1'b1;
    end
    else if (level == LEVEL_LEAF && leaf != 2'd3) begin
      next_leaf = leaf + 2'd1;
    end
    else if (child != 2'd3) begin
      next_level = LEVEL_CHILD;
      next_child = child + 2'd1;
    end
    else begin
      node_done = 1'b1;
    end
  end

  always_comb begin
    if (next_level == LEVEL_TILE && !lq_fill_split32)
      next_mask = corner_mask(0, 0, 4);
    else if (next_level == LEVEL_TILE)
      next_mask = child_mask(2'd0, lq_fill_split16[0]) | child_mask(2'd1, lq_fill_split16[1])
                | child_mask(2'd2, lq_fill_split16[2]) | child_mask(2'd3, lq_fill_split16[3]);
    else if (next_level == LEVEL_CHILD)
      next_mask = child_mask(next_child, lq_fill_split16[next_child]);
    else
      next_mask = corner_mask(2 * int'(next_child[0]) + int'(next_leaf[0]),
                              2 * int'(next_child[1]) + int'(next_leaf[1]), 1);
  end

  // Lowest point left in the pass
  logic [24:0] lowest;
  logic [4:0]  lowest_index;

  assign lowest = mask & (~mask + 25'd1);

  always_comb begin
    lowest_index = 5'd0;
    for (int i = 0; i < 25; i++) begin
      if (lowest[i])
        lowest_index = lowest_index | 5'(i);
    end
  end

  // Planner registers
  logic gclk_plan;
  logic pass_start;

  clock_gate u_gate_plan (
    .clk(clk),
    .enable(rst | advance),
    .test_enable(scan_en),
    .gclk(gclk_plan)
  );

  always_ff @(posedge gclk_plan) begin
    if (rst) begin
      state <= PLAN_IDLE;
      fetch_valid <= 1'b0;
      point_valid <= 1'b0;
    end
    else begin
      case (state)
        PLAN_IDLE: begin
          if (lq_fill_valid)
            state <= PLAN_FEED;
        end
        PLAN_FEED: begin
          if ((mask & ~lowest) == 25'd0)
            state <= PLAN_WAIT;
        end
        PLAN_WAIT: begin
          if (box_ready && descend)
            state <= PLAN_FEED;
          else if (box_ready)
            state <= PLAN_EMIT;
        end
        PLAN_EMIT: begin
          if (entry_free && node_done)
            state <= PLAN_NEXT;
          else if (entry_free)
            state <= PLAN_FEED;
        end
        default: begin
          state <= PLAN_IDLE;
        end
      endcase
      fetch_valid <= (state == PLAN_FEED);
      point_valid <= fetch_valid;
    end
  end

  always_ff @(posedge gclk_plan) begin
    if ((state == PLAN_IDLE && lq_fill_valid) || (state == PLAN_WAIT && box_ready && descend)
        || (state == PLAN_EMIT && entry_free)) begin
      level <= next_level;
      child <= next_child;
      leaf <= next_leaf;
      mask <= next_mask;
      pass_start <= 1'b1;
    end
    else if (state == PLAN_FEED) begin
      mask <= mask & ~lowest;
      pass_start <= 1'b0;
    end
    lq_fill_point <= lowest_index;
    fetch_first <= pass_start;
    point_first <= fetch_first;
    point <= lq_fill_pos;
  end

  assign lq_fill_next = advance & (state == PLAN_NEXT);

  // Unit descriptor, an overflowing box cut to 8 x 8 pairs
  logic        truncate;
  logic [11:0] row_limit;
  logic [8:0]  word_limit;
  logic        rows_over;
  logic        words_over;
  unit_t       descriptor;

  assign truncate = ~box_fits;
  assign row_limit = box_r_lo + 12'd15;
  assign word_limit = box_w_lo + 9'd15;
  assign rows_over = box_r_hi > row_limit;
  assign words_over = box_w_hi > word_limit;

  always_comb begin
    descriptor.level = level;
    descriptor.index = (level == LEVEL_TILE) ? 4'd0 : {child, (level == LEVEL_LEAF) ? leaf : 2'd0};
    descriptor.empty = box_empty;
    descriptor.r_lo = box_r_lo;
    descriptor.r_hi = (truncate && rows_over) ? row_limit : box_r_hi;
    descriptor.w_lo = box_w_lo;
    descriptor.w_hi = (truncate && words_over) ? word_limit : box_w_hi;
    descriptor.nwp = (truncate && words_over) ? 7'd8 : box_nwp;
  end

  // Unit queue
  logic gclk_entry_0;
  logic gclk_entry_1;

  clock_gate u_gate_entry_0 (
    .clk(clk),
    .enable(rst | (push & ~push_half)),
    .test_enable(scan_en),
    .gclk(gclk_entry_0)
  );

  clock_gate u_gate_entry_1 (
    .clk(clk),
    .enable(rst | (push & push_half)),
    .test_enable(scan_en),
    .gclk(gclk_entry_1)
  );

  always_ff @(posedge gclk_entry_0) begin
    entry_0 <= descriptor;
  end

  always_ff @(posedge gclk_entry_1) begin
    entry_1 <= descriptor;
  end

  unit_t setup_unit;

  assign setup_unit = setup_half ? entry_1 : entry_0;

  logic request_done;
  logic beat_done;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      setup_pending <= 2'b00;
      request_pending <= 2'b00;
      beat_pending <= 2'b00;
      push_half <= 1'b0;
      setup_half <= 1'b0;
      request_half <= 1'b0;
      beat_half <= 1'b0;
    end
    else begin
      if (push) begin
        setup_pending[push_half] <= 1'b1;
        request_pending[push_half] <= 1'b1;
        beat_pending[push_half] <= 1'b1;
        push_half <= ~push_half;
      end
      if (unit_next) begin
        setup_pending[setup_half] <= 1'b0;
        setup_half <= ~setup_half;
      end
      if (request_done) begin
        request_pending[request_half] <= 1'b0;
        request_half <= ~request_half;
      end
      if (beat_done) begin
        beat_pending[beat_half] <= 1'b0;
        beat_half <= ~beat_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      overflow <= 1'b0;
    else if (push && truncate)
      overflow <= 1'b1;
  end

  assign unit_valid = setup_pending[setup_half];
  assign unit_half = setup_half;
  assign unit_level = setup_unit.level;
  assign unit_index = setup_unit.index;
  assign unit_empty = setup_unit.empty;
  assign unit_r_lo = setup_unit.r_lo;
  assign unit_r_hi = setup_unit.r_hi;
  assign unit_w_lo = setup_unit.w_lo;
  assign unit_w_hi = setup_unit.w_hi;
  assign unit_nwp = setup_unit.nwp;

  // Requests
  unit_t      request_unit;
  logic [1:0] half_open;
  logic       request_start;
  logic       request_valid;
  logic       request_taken;
  logic       request_last;

  assign request_unit = request_half ? entry_1 : entry_0;
  assign request_start = ~request_valid & request_pending[request_half] & half_open[request_half];
  assign request_taken = request_valid & src_req_ready;
  assign request_last = (src_req_row == request_unit.r_hi);
  assign request_done = (request_start & request_unit.empty) | (request_taken & request_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end
    else if (request_start) begin
      request_valid <= ~request_unit.empty;
    end
    else if (request_taken && request_last) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_start) begin
      src_req_row <= request_unit.r_lo;
      src_req_word <= request_unit.w_lo;
      src_req_len <= 7'(request_unit.w_hi - request_unit.w_lo) + 7'd1;
    end
    else if (request_taken) begin
      src_req_row <= src_req_row + 12'd1;
    end
  end

  assign src_req_valid = request_valid & ~rst;

  // Halves: open once released by the line cache, ready once written
  logic       unit_written;
  logic       written_half;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      half_open <= 2'b11;
      half_ready <= 2'b00;
    end
    else begin
      for (int h = 0; h < 2; h++) begin
        if (half_free[h]) begin
          half_open[h] <= 1'b1;
          half_ready[h] <= 1'b0;
        end
        else begin
          if (request_start && request_half == 1'(h))
            half_open[h] <= 1'b0;
          if (unit_written && written_half == 1'(h))
            half_ready[h] <= 1'b1;
        end
      end
    end
  end

  // Beats owed by accepted requests. Both handshakes come late in the cycle,
  // so every sum is formed ahead and they only select.
  logic [9:0] owed;
  logic [9:0] owed_less;
  logic [9:0] owed_more;
  logic [9:0] owed_more_less;
  logic       beat_ready;
  logic       beat_taken;

  assign beat_taken = src_beat_valid & beat_ready;
  assign owed_less = owed - 10'd1;
  assign owed_more = owed + {3'd0, src_req_len};
  assign owed_more_less = owed_more - 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 10'd0;
      beat_ready <= 1'b0;
    end
    else if (request_taken && beat_taken) begin
      owed <= owed_more_less;
      beat_ready <= (owed_more_less != 10'd0);
    end
    else if (request_taken) begin
      owed <= owed_more;
      beat_ready <= 1'b1;
    end
    else if (beat_taken) begin
      owed <= owed_less;
      beat_ready <= (owed_less != 10'd0);
    end
  end

  assign src_beat_ready = beat_ready & ~rst;

  // Beat writer position: row and word of the next beat, the address of its
  // word pair and the address of its row pair's first word. The next unit
  // loads at the edge of the last beat, because its first beat can follow
  // at once.
  unit_t       beat_unit;
  unit_t       load_unit;
  logic        beat_loaded;
  logic [11:0] beat_row;
  logic [8:0]  beat_word;
  logic [6:0]  beat_address;
  logic [6:0]  row_base;
  logic [6:0]  next_row_base;
  logic        word_last;
  logic        row_last;
  logic        load_half;
  logic        load;

  assign beat_unit = beat_half ? entry_1 : entry_0;
  assign word_last = (beat_word == beat_unit.w_hi);
  assign row_last = (beat_row == beat_unit.r_hi);
  assign next_row_base = (beat_row[0] ^ beat_unit.r_lo[0]) ? row_base + beat_unit.nwp : row_base;
  assign beat_done = (beat_loaded & beat_unit.empty & ~request_pending[beat_half])
                   | (beat_taken & word_last & row_last);
  assign load_half = beat_half ^ beat_done;
  assign load_unit = load_half ? entry_1 : entry_0;
  assign load = (beat_done | ~beat_loaded) & beat_pending[load_half];

  always_ff @(posedge clk) begin
    if (rst || start)
      beat_loaded <= 1'b0;
    else if (load)
      beat_loaded <= 1'b1;
    else if (beat_done)
      beat_loaded <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_row <= load_unit.r_lo;
      beat_word <= load_unit.w_lo;
      row_base <= {load_half, 6'd0};
      beat_address <= {load_half, 6'd0};
    end
    else if (beat_taken && word_last) begin
      beat_row <= beat_row + 12'd1;
      beat_word <= beat_unit.w_lo;
      row_base <= next_row_base;
      beat_address <= next_row_base;
    end
    else if (beat_taken) begin
      beat_word <= beat_word + 9'd1;
      if (beat_word[0] ^ beat_unit.w_lo[0])
        beat_address <= beat_address + 7'd1;
    end
  end

  // The half is marked ready one edge after its last beat, at the edge that
  // writes that beat into the macro.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      unit_written <= 1'b0;
    end
    else begin
      unit_written <= beat_done;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_done)
      written_half <= beat_half;
  end

  // Cache write: luma Y0..Y7 and chroma U0 V0 .. U3 V3 of one beat
  logic gclk_write;

  clock_gate u_gate_write (
    .clk(clk),
    .enable(rst | beat_taken),
    .test_enable(scan_en),
    .gclk(gclk_write)
  );

  always_ff @(posedge gclk_write) begin
    cache_wbank <= {beat_row[0], beat_word[0]};
    cache_waddr <= beat_address;
    for (int p = 0; p < 4; p++) begin
      cache_wdata_y[16 * p +: 8] <= src_beat_data[32 * p +: 8];
      cache_wdata_y[16 * p + 8 +: 8] <= src_beat_data[32 * p + 16 +: 8];
      cache_wdata_c[16 * p +: 8] <= src_beat_data[32 * p + 8 +: 8];
      cache_wdata_c[16 * p + 8 +: 8] <= src_beat_data[32 * p + 24 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cache_wen <= 1'b0;
    else
      cache_wen <= beat_taken;
  end

endmodule
