// Unit bench of the memory wrappers, stall_ctrl, sync_bit and reset_sync
module tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic check(bit ok, string message);
    if (!ok) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Node RAM against an array
  logic        node_ce = 1'b0;
  logic        node_we = 1'b0;
  logic [6:0]  node_addr = '0;
  logic [47:0] node_wdata = '0;
  logic [47:0] node_rdata;
  logic [47:0] node_model [128];

  node_ram u_node (.clk(clk), .scan_en(1'b0), .ce(node_ce), .we(node_we), .addr(node_addr), .wdata(node_wdata),
                   .rdata(node_rdata));

  // Cache RAM against an array
  logic        cache_ren = 1'b0;
  logic [6:0]  cache_raddr = '0;
  logic [63:0] cache_rdata;
  logic        cache_wen = 1'b0;
  logic [6:0]  cache_waddr = '0;
  logic [63:0] cache_wdata = '0;
  logic [63:0] cache_model [128];

  cache_ram u_cache (.clk(clk), .scan_en(1'b0), .ren(cache_ren), .raddr(cache_raddr), .rdata(cache_rdata),
                     .wen(cache_wen), .waddr(cache_waddr), .wdata(cache_wdata));

  // Stall causes
  logic skid_next = 1'b0;
  logic fill_wait_next = 1'b0;
  logic conflict_next = 1'b0;
  logic [6:0] stalls;

  stall_ctrl u_stall (.clk(clk), .rst(rst), .skid_next(skid_next), .fill_wait_next(fill_wait_next),
                      .conflict_next(conflict_next),
                      .stall_skid_w(stalls[0]), .stall_skid_m(stalls[1]), .stall_skid_e(stalls[2]),
                      .stall_fill_m(stalls[3]), .stall_fill_e(stalls[4]),
                      .stall_conflict_m(stalls[5]), .stall_conflict_e(stalls[6]));

  // Synchronizer and reset synchronizer
  logic sync_d = 1'b0;
  logic sync_q;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_sync;

  sync_bit u_sync (.clk(clk), .rst(rst), .d(sync_d), .q(sync_q));

  reset_sync u_reset (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst(rst_sync));

  logic [2:0] sync_history;
  logic [2:0] cause_history;

  initial begin
    // Reset: causes and synchronizer clear within two edges
    sync_d = 1'b1;
    repeat (2) @(negedge clk);
    check(stalls === 7'd0 && sync_q === 1'b0, "stall or sync not cleared by reset");
    rst = 1'b0;

    // Reset synchronizer: asynchronous assertion, release after two edges
    check(rst_sync === 1'b1, "reset_sync not asserted");
    #0.2 rst_n = 1'b1;
    @(posedge clk);
    #0.1 check(rst_sync === 1'b1, "reset_sync released after one edge");
    @(posedge clk);
    #0.1 check(rst_sync === 1'b0, "reset_sync not released after two edges");
    #0.2 rst_n = 1'b0;
    #0.01 check(rst_sync === 1'b1, "reset_sync assertion not asynchronous");
    test_mode = 1'b1;
    #0.01 check(rst_sync === 1'b1, "test mode does not pass the pin");
    rst_n = 1'b1;
    #0.01 check(rst_sync === 1'b0, "test mode does not follow the pin");
    test_mode = 1'b0;

    // Random traffic
    for (int i = 0; i < 128; i++) begin
      node_model[i] = 'x;
      cache_model[i] = 'x;
    end
    for (int cycle = 0; cycle < 20000; cycle++) begin
      logic [47:0] node_expect;
      logic [63:0] cache_expect;
      @(negedge clk);
      node_ce = $urandom_range(0, 1);
      node_we = $urandom_range(0, 1);
      node_addr = 7'($urandom_range(0, 15));
      node_wdata = {$urandom, $urandom};
      cache_ren = $urandom_range(0, 1);
      cache_wen = $urandom_range(0, 1);
      cache_raddr = 7'($urandom_range(0, 15));
      cache_waddr = ($urandom_range(0, 3) == 0) ? cache_raddr : 7'($urandom_range(0, 15));
      cache_wdata = {$urandom, $urandom};
      skid_next = $urandom_range(0, 1);
      fill_wait_next = $urandom_range(0, 1);
      conflict_next = $urandom_range(0, 1);
      sync_d = $urandom_range(0, 1);
      node_expect = node_rdata;
      cache_expect = cache_rdata;
      if (node_ce && !node_we)
        node_expect = node_model[node_addr];
      if (node_ce && node_we)
        node_model[node_addr] = node_wdata;
      // The read sees the word before a write to the same address
      if (cache_ren)
        cache_expect = cache_model[cache_raddr];
      if (cache_wen)
        cache_model[cache_waddr] = cache_wdata;
      cause_history = {conflict_next, fill_wait_next, skid_next};
      sync_history = {sync_history[1:0], sync_d};
      @(posedge clk);
      #0.1;
      check(node_rdata === node_expect, $sformatf("node read %h, expected %h", node_rdata, node_expect));
      check(cache_rdata === cache_expect, $sformatf("cache read %h, expected %h", cache_rdata, cache_expect));
      check(stalls === {{2{cause_history[2]}}, {2{cause_history[1]}}, {3{cause_history[0]}}},
            "stall replicas differ from the next state");
      if (cycle > 2)
        check(sync_q === sync_history[1], "sync_bit latency is not two edges");
    end
    if (errors == 0)
      $display("PASS west_wrappers_tb");
    else
      $error("FAIL west_wrappers_tb: %0d errors", errors);
    $finish;
  end

endmodule
