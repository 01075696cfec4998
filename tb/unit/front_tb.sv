// Unit bench of the front end: tile scheduler, node store, curvature check and leaf queue
module front_tb;
  import gdc_pkg::*;

  localparam int VECTOR_WORDS = 65536;
  localparam int CASE_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;
  logic start;
  logic stall;
  cfg_t cfg;

  always #5 clk = ~clk;

  // Evaluator port
  logic        req_valid;
  logic        req_ready;
  logic [11:0] req_u;
  logic [11:0] req_v;
  logic [7:0]  req_tag;
  logic        resp_valid;
  pos_t        resp_pos;
  logic [7:0]  resp_tag;

  // Between the units
  logic       node_write;
  logic       node_write_odd;
  logic [6:0] node_write_col;
  pos_t       node_write_pos;
  logic       fetch;
  logic       fetch_odd;
  logic [6:0] fetch_col;
  logic       fetch_done;
  logic       corner_valid;
  logic       corner_east;
  pos_t       corner_north;
  pos_t       corner_south;
  logic       tile_valid;
  logic       tile_ready;
  logic [6:0] tile_tx;
  logic [6:0] tile_ty;
  logic       tile_last;
  logic       check_valid;
  logic [2:0] check_c;
  logic [2:0] check_r;
  logic       check_taken;
  logic       point_valid;
  logic [2:0] point_c;
  logic [2:0] point_r;
  pos_t       point_pos;

  // Leaf queue readers
  logic       lq_fill_valid;
  logic [6:0] lq_fill_tx;
  logic [6:0] lq_fill_ty;
  logic       lq_fill_split32;
  logic [3:0] lq_fill_split16;
  logic       lq_fill_last;
  logic       lq_fill_next;
  logic [4:0] lq_fill_point;
  pos_t       lq_fill_pos;
  logic       lq_setup_valid;
  logic [6:0] lq_setup_tx;
  logic [6:0] lq_setup_ty;
  logic       lq_setup_split32;
  logic [3:0] lq_setup_split16;
  logic       lq_setup_last;
  logic       lq_setup_next;
  logic [4:0] lq_setup_point;
  pos_t       lq_setup_pos;

  proj_eval u_eval (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .stall(stall),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_u(req_u),
    .req_v(req_v),
    .req_tag(req_tag),
    .resp_valid(resp_valid),
    .resp_pos(resp_pos),
    .resp_tag(resp_tag)
  );

  tile_sched u_sched (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .start(start),
    .stall(stall),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_u(req_u),
    .req_v(req_v),
    .req_tag(req_tag),
    .resp_valid(resp_valid),
    .resp_pos(resp_pos),
    .resp_tag(resp_tag),
    .node_write(node_write),
    .node_write_odd(node_write_odd),
    .node_write_col(node_write_col),
    .node_write_pos(node_write_pos),
    .fetch(fetch),
    .fetch_odd(fetch_odd),
    .fetch_col(fetch_col),
    .fetch_done(fetch_done),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_tx(tile_tx),
    .tile_ty(tile_ty),
    .tile_last(tile_last),
    .check_valid(check_valid),
    .check_c(check_c),
    .check_r(check_r),
    .check_taken(check_taken),
    .point_valid(point_valid),
    .point_c(point_c),
    .point_r(point_r),
    .point_pos(point_pos)
  );

  node_store u_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .node_write(node_write),
    .node_write_odd(node_write_odd),
    .node_write_col(node_write_col),
    .node_write_pos(node_write_pos),
    .fetch(fetch),
    .fetch_odd(fetch_odd),
    .fetch_col(fetch_col),
    .corner_valid(corner_valid),
    .corner_east(corner_east),
    .corner_north(corner_north),
    .corner_south(corner_south),
    .fetch_done(fetch_done)
  );

  curve_check u_check (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .stall(stall),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_tx(tile_tx),
    .tile_ty(tile_ty),
    .tile_last(tile_last),
    .corner_valid(corner_valid),
    .corner_east(corner_east),
    .corner_north(corner_north),
    .corner_south(corner_south),
    .check_valid(check_valid),
    .check_c(check_c),
    .check_r(check_r),
    .check_taken(check_taken),
    .point_valid(point_valid),
    .point_c(point_c),
    .point_r(point_r),
    .point_pos(point_pos),
    .lq_fill_valid(lq_fill_valid),
    .lq_fill_tx(lq_fill_tx),
    .lq_fill_ty(lq_fill_ty),
    .lq_fill_split32(lq_fill_split32),
    .lq_fill_split16(lq_fill_split16),
    .lq_fill_last(lq_fill_last),
    .lq_fill_next(lq_fill_next),
    .lq_fill_point(lq_fill_point),
    .lq_fill_pos(lq_fill_pos),
    .lq_setup_valid(lq_setup_valid),
    .lq_setup_tx(lq_setup_tx),
    .lq_setup_ty(lq_setup_ty),
    .lq_setup_split32(lq_setup_split32),
    .lq_setup_split16(lq_setup_split16),
    .lq_setup_last(lq_setup_last),
    .lq_setup_next(lq_setup_next),
    .lq_setup_point(lq_setup_point),
    .lq_setup_pos(lq_setup_pos)
  );

  // Vectors
  logic [63:0] vectors [0:VECTOR_WORDS-1];
  int          errors = 0;
  int          checked_records = 0;
  int          checked_points = 0;

  // Current case
  int tiles_x;
  int tiles_y;
  int record_base;
  int record_count;
  int request_base;
  int request_count;
  int stall_percent;
  bit running = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endtask

  // Random stall in bursts of 1 to 4 cycles
  int stall_left = 0;

  always @(negedge clk) begin
    if (!running) begin
      stall <= 1'b0;
    end else if (stall_left > 0) begin
      stall <= 1'b1;
      stall_left--;
    end else if ($urandom_range(99) < stall_percent) begin
      stall <= 1'b1;
      stall_left = $urandom_range(3);
    end else begin
      stall <= 1'b0;
    end
  end

  // Request order at the evaluator
  int requests_seen;
  int nodes_seen;
  int node_row_expected;
  int node_col_expected;

  always @(posedge clk) begin
    if (running && !rst && req_valid && req_ready && !stall) begin
      if (req_tag[7]) begin
        if ((int'(req_u) != 32 * node_col_expected) || (int'(req_v) != 32 * node_row_expected)) begin
          fail($sformatf("node request (%0d, %0d), expected row %0d column %0d", req_u, req_v, node_row_expected, node_col_expected));
        end
        nodes_seen++;
        if (node_col_expected == tiles_x) begin
          node_col_expected = 0;
          node_row_expected++;
        end else begin
          node_col_expected++;
        end
      end else begin
        if (requests_seen >= request_count) begin
          fail($sformatf("extra check request (%0d, %0d)", req_u, req_v));
        end else if (vectors[request_base + requests_seen] != {32'd0, 4'd0, req_v, 4'd0, req_u}) begin
          fail($sformatf("check request %0d is (%0d, %0d), expected (%0d, %0d)", requests_seen, req_u, req_v,
                         vectors[request_base + requests_seen][15:0], vectors[request_base + requests_seen][31:16]));
        end
        requests_seen++;
      end
    end
  end

  // Reads that wait behind an evaluator write
  int read_waits = 0;

  always @(posedge clk) begin
    if (running && u_store.reading && node_write && !stall) begin
      read_waits++;
    end
  end

  // Leaf queue full at least once where the case asks for it
  bit queue_filled;

  always @(posedge clk) begin
    if (running && (u_check.u_queue.occupancy == 2'd3)) begin
      queue_filled = 1'b1;
    end
  end

  // One reader: 0 is the fill, 1 is tile setup
  task automatic read_records(input bit reader, input int pause, input int hold);
    repeat (hold) @(negedge clk);
    for (int n = 0; n < record_count; n++) begin
      logic [63:0] header;
      logic [63:0] mask;
      logic        valid;
      logic [6:0]  tx;
      logic [6:0]  ty;
      logic        split32;
      logic [3:0]  split16;
      logic        last;
      int          base;

      base = record_base + 27 * n;
      header = vectors[base];
      mask = vectors[base + 1];

      forever begin
        @(negedge clk);
        valid = reader ? lq_setup_valid : lq_fill_valid;
        if (valid) break;
      end
      repeat ($urandom_range(pause)) @(negedge clk);

      tx = reader ? lq_setup_tx : lq_fill_tx;
      ty = reader ? lq_setup_ty : lq_fill_ty;
      split32 = reader ? lq_setup_split32 : lq_fill_split32;
      split16 = reader ? lq_setup_split16 : lq_fill_split16;
      last = reader ? lq_setup_last : lq_fill_last;
      if ({last, split16, 3'd0, split32, 1'b0, ty, 1'b0, tx} != header[24:0]) begin
        fail($sformatf("reader %0d record %0d: tile (%0d, %0d) split %0d/%h last %0d, expected %h", reader, n,
                       tx, ty, split32, split16, last, header[24:0]));
      end

      for (int p = 0; p < 25; p++) begin
        pos_t value;
        if (reader) begin
          lq_setup_point = 5'(p);
        end else begin
          lq_fill_point = 5'(p);
        end
        @(negedge clk);
        value = reader ? lq_setup_pos : lq_fill_pos;
        if (mask[p]) begin
          checked_points++;
          if (value != vectors[base + 2 + p][47:0]) begin
            fail($sformatf("reader %0d record %0d point %0d: %h, expected %h", reader, n, p, value,
                           vectors[base + 2 + p][47:0]));
          end
        end
        if ($urandom_range(3) == 0) begin
          @(negedge clk);
        end
      end

      if (reader) begin
        lq_setup_next <= 1'b1;
      end else begin
        lq_fill_next <= 1'b1;
      end
      @(negedge clk);
      if (reader) begin
        lq_setup_next <= 1'b0;
      end else begin
        lq_fill_next <= 1'b0;
      end
      checked_records++;
    end
  endtask

  initial begin
    string path;
    int    cases;
    int    word;
    int    table_size;
    int    latency;
    int    fill_pause;
    int    setup_pause;
    int    fill_hold;
    int    setup_hold;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "front_vectors.memh";
    end
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      vectors[i] = 64'hx;
    end
    $readmemh(path, vectors);
    if ($isunknown(vectors[0])) begin
      $fatal(1, "no vectors in %s", path);
    end

    cfg = '0;
    rst = 1'b1;
    start = 1'b0;
    stall = 1'b0;
    lq_fill_next = 1'b0;
    lq_setup_next = 1'b0;
    lq_fill_point = 5'd0;
    lq_setup_point = 5'd0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    cases = int'(vectors[0]);
    word = 1;
    for (int number = 0; number < cases; number++) begin
      int cycles;

      cfg.out_width = vectors[word][11:0];
      cfg.out_height = vectors[word + 1][11:0];
      cfg.src_width = vectors[word + 2][12:0];
      cfg.src_height = vectors[word + 3][12:0];
      cfg.r00 = vectors[word + 4][23:0];
      cfg.r01 = vectors[word + 5][23:0];
      cfg.r02 = vectors[word + 6][23:0];
      cfg.r10 = vectors[word + 7][23:0];
      cfg.r11 = vectors[word + 8][23:0];
      cfg.r12 = vectors[word + 9][23:0];
      cfg.r20 = vectors[word + 10][23:0];
      cfg.r21 = vectors[word + 11][23:0];
      cfg.r22 = vectors[word + 12][23:0];
      cfg.cu = vectors[word + 13][19:0];
      cfg.cv = vectors[word + 14][19:0];
      cfg.focal = vectors[word + 15][19:0];
      cfg.k1 = vectors[word + 16][23:0];
      cfg.k3 = vectors[word + 17][23:0];
      cfg.k5 = vectors[word + 18][23:0];
      cfg.k7 = vectors[word + 19][23:0];
      cfg.k9 = vectors[word + 20][23:0];
      cfg.src_cx = vectors[word + 21][23:0];
      cfg.src_cy = vectors[word + 22][23:0];
      cfg.scale = vectors[word + 23][23:0];
      cfg.theta_max = vectors[word + 24][23:0];
      cfg.thresh = vectors[word + 25][15:0];
      cfg.border_y = vectors[word + 26][7:0];
      cfg.border_u = vectors[word + 27][7:0];
      cfg.border_v = vectors[word + 28][7:0];
      word += 29;
      latency = int'(vectors[word]);
      stall_percent = int'(vectors[word + 1]);
      fill_pause = int'(vectors[word + 2]);
      setup_pause = int'(vectors[word + 3]);
      fill_hold = int'(vectors[word + 4]);
      setup_hold = int'(vectors[word + 5]);
      table_size = int'(vectors[word + 6]);
      record_count = int'(vectors[word + 7]);
      request_count = int'(vectors[word + 8]);
      word += 9;
`ifndef FRONT_REAL_EVALUATOR
      for (int i = 0; i < table_size; i++) begin
        u_eval.table_mem[i] = vectors[word + i][47:0];
      end
      u_eval.latency = latency;
`endif
      word += table_size;
      record_base = word;
      word += 27 * record_count;
      request_base = word;
      word += request_count;

      tiles_x = int'(cfg.out_width) / 32;
      tiles_y = int'(cfg.out_height) / 32;
      requests_seen = 0;
      nodes_seen = 0;
      node_row_expected = 0;
      node_col_expected = 0;
      queue_filled = 1'b0;
      running = 1'b1;

      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      cycles = 0;
      fork
        begin
          fork
            read_records(0, fill_pause, fill_hold);
            read_records(1, setup_pause, setup_hold);
          join
        end
        begin
          repeat (CASE_CYCLES) @(negedge clk);
          fail($sformatf("case %0d timed out", number));
        end
      join_any
      disable fork;
      repeat (20) @(negedge clk);
      running = 1'b0;

      if (requests_seen != request_count) begin
        fail($sformatf("case %0d: %0d check requests, expected %0d", number, requests_seen, request_count));
      end
      if (nodes_seen != (tiles_x + 1) * (tiles_y + 1)) begin
        fail($sformatf("case %0d: %0d node requests, expected %0d", number, nodes_seen, (tiles_x + 1) * (tiles_y + 1)));
      end
      if ((fill_hold + setup_hold > 0) && !queue_filled) begin
        fail($sformatf("case %0d: the leaf queue never filled", number));
      end
      if (lq_fill_valid || lq_setup_valid || tile_valid || req_valid || resp_valid) begin
        fail($sformatf("case %0d: front end not idle at the end", number));
      end
      $display("case %0d: %0d x %0d tiles, %0d check requests, %0d nodes, queue filled %0d, errors so far %0d",
               number, tiles_x, tiles_y, requests_seen, nodes_seen, queue_filled, errors);
    end

    $display("front_tb: %0d records and %0d points checked by two readers, %0d reads waited for a write",
             checked_records, checked_points, read_waits);
`ifndef FRONT_REAL_EVALUATOR
    // The real evaluator answers in fixed 8-cycle phases, which meet a corner
    // fetch only when a reader frees the queue at the right moment, so only
    // the stand-in's irregular slots cover this case every run.
    if (read_waits == 0) begin
      fail("no read ever met an evaluator write");
    end
`endif
    if (errors == 0) begin
      $display("front_tb: 1 passed, 0 failed");
    end else begin
      $display("front_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "front_tb failed");
    end
    $finish;
  end

endmodule
