// Unit bench of cache_ram: random traffic against an array, and the edges of the macro's write clock
module cache_ram_tb;

  localparam int WORDS = 128;
  localparam int QUIET_CYCLES = 32;
  localparam int REPORT_LIMIT = 10;

  // Knobs
  int cycles = 20000;
  int write_percent = 15;
  int read_percent = 50;

  // Clock
  // The time of each rising edge is taken before clk rises, in the same
  // process, so the write clock check can compare against it without a race.
  logic clk = 1'b0;
  time rise_time = 0;

  initial forever begin
    #5;
    rise_time = $time;
    clk = 1'b1;
    #5;
    clk = 1'b0;
  end

  logic        scan_en = 1'b0;
  logic        ren = 1'b0;
  logic [6:0]  raddr = '0;
  logic [63:0] rdata;
  logic        wen = 1'b0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;

  cache_ram u_dut (
    .clk(clk),
    .scan_en(scan_en),
    .ren(ren),
    .raddr(raddr),
    .rdata(rdata),
    .wen(wen),
    .waddr(waddr),
    .wdata(wdata)
  );

  int data_errors = 0;
  int clock_errors = 0;

  // Write clock edges at the macro's pin
  int unsigned write_edges = 0;
  int unsigned edges_last = 0;
  logic wen_last = 1'b0;
  logic scan_last = 1'b0;
  logic checking = 1'b0;

  always @(posedge u_dut.u_macro.wclk) begin
    write_edges <= write_edges + 1;
    if (checking && $time != rise_time) begin
      clock_errors++;
      if (clock_errors <= REPORT_LIMIT)
        $error("cache_ram_tb: write clock rose at %0t, away from a rising edge of clk", $time);
    end
  end

  always @(posedge clk) begin
    edges_last <= write_edges;
    wen_last <= wen;
    scan_last <= scan_en;
    checking <= 1'b1;
  end

  // Enable and edge, one cycle apart
  // At each rising edge, write_edges - edges_last counts the edges that the
  // enables of the previous edge let through.
  assert property (@(posedge clk) disable iff (!checking)
    !wen_last && !scan_last |-> write_edges == edges_last)
  else begin
    clock_errors++;
    if (clock_errors <= REPORT_LIMIT)
      $error("cache_ram_tb: write clock rose in a cycle without wen or scan_en");
  end

  assert property (@(posedge clk) disable iff (!checking)
    wen_last |-> write_edges == edges_last + 1)
  else begin
    clock_errors++;
    if (clock_errors <= REPORT_LIMIT)
      $error("cache_ram_tb: write cycle without exactly one write clock edge");
  end

  // Every clock gate is open in shift, the read gate too, so a scan_en cycle
  // must give the edge as well.
  assert property (@(posedge clk) disable iff (!checking)
    scan_last |-> write_edges == edges_last + 1)
  else begin
    clock_errors++;
    if (clock_errors <= REPORT_LIMIT)
      $error("cache_ram_tb: scan_en cycle without exactly one write clock edge");
  end

  // Reference model
  logic [63:0] model [WORDS];
  logic [63:0] expected = '0;
  logic expected_known = 1'b0;

  int cycle = 0;
  int writes = 0;
  int reads = 0;
  int quiet = 0;
  int writes_after_quiet = 0;
  int back_to_back = 0;
  int same_address = 0;
  int scan_cycles = 0;
  int scan_without_write = 0;
  int hold_checks = 0;

  // Traffic is drawn in stretches of one kind
  typedef enum {FILL, MIXED, QUIET, BURST, IDLE, SCAN, DRAIN} stretch_t;
  stretch_t stretch = FILL;
  int stretch_left = WORDS;
  logic write_due = 1'b0;
  logic [6:0] last_waddr = '0;

  task automatic data_error(input string message);
    data_errors++;
    if (data_errors <= REPORT_LIMIT)
      $error("cache_ram_tb: cycle %0d: %s", cycle, message);
  endtask

  task automatic next_stretch();
    int draw;
    if (stretch == QUIET)
      write_due = 1'b1;
    draw = $urandom_range(99);
    if (cycle >= cycles) begin
      stretch = DRAIN;
      stretch_left = 1 << 30;
    end
    else if (draw < 35) begin
      stretch = MIXED;
      stretch_left = $urandom_range(200, 20);
    end
    else if (draw < 55) begin
      stretch = QUIET;
      stretch_left = $urandom_range(300, QUIET_CYCLES + 8);
    end
    else if (draw < 75) begin
      stretch = BURST;
      stretch_left = $urandom_range(24, 2);
    end
    else if (draw < 90) begin
      stretch = IDLE;
      stretch_left = $urandom_range(12, 1);
    end
    else begin
      stretch = SCAN;
      stretch_left = $urandom_range(8, 1);
    end
  endtask

  task automatic drive_next();
    logic do_read;
    logic do_write;
    logic [6:0] next_raddr;
    logic [6:0] next_waddr;

    while (stretch_left == 0)
      next_stretch();
    stretch_left--;

    do_read = 1'b0;
    do_write = 1'b0;
    case (stretch)
      FILL: do_write = 1'b1;
      MIXED: begin
        do_write = $urandom_range(99) < write_percent;
        do_read = $urandom_range(99) < read_percent;
      end
      QUIET: do_read = $urandom_range(99) < 30;
      BURST: begin
        do_write = 1'b1;
        do_read = $urandom_range(99) < read_percent;
      end
      SCAN: begin
        do_write = $urandom_range(99) < 30;
        do_read = $urandom_range(99) < 30;
      end
      default: ;
    endcase
    if (write_due && stretch != DRAIN) begin
      do_write = 1'b1;
      write_due = 1'b0;
    end

    next_waddr = stretch == FILL ? 7'(WORDS - 1 - stretch_left) : 7'($urandom_range(WORDS - 1));
    case ($urandom_range(9))
      0, 1: next_raddr = next_waddr;
      2, 3: next_raddr = last_waddr;
      default: next_raddr = 7'($urandom_range(WORDS - 1));
    endcase

    // Counted as the macro will see them at the next edge
    if (do_write) begin
      if (quiet >= QUIET_CYCLES)
        writes_after_quiet++;
      if (wen)
        back_to_back++;
      if (do_read && next_raddr == next_waddr)
        same_address++;
      quiet = 0;
      last_waddr = next_waddr;
    end
    else
      quiet++;
    if (stretch == SCAN) begin
      scan_cycles++;
      if (!do_write)
        scan_without_write++;
    end

    scan_en <= stretch == SCAN;
    ren <= do_read;
    raddr <= do_read ? next_raddr : 7'($urandom_range(WORDS - 1));
    wen <= do_write;
    waddr <= do_write ? next_waddr : 7'($urandom_range(WORDS - 1));
    wdata <= {$urandom, $urandom};
  endtask

  // Model and checks at each rising edge
  // rdata shows the read of the previous edge here, and the inputs are those
  // that the macro takes at this edge. A read of the word written at the same
  // edge sees the old word.
  always @(posedge clk) begin
    cycle++;
    if (expected_known) begin
      if (!ren && !scan_en)
        hold_checks++;
      if (rdata !== expected)
        data_error($sformatf("read data %h, expected %h", rdata, expected));
    end
    if (ren) begin
      expected = model[raddr];
      expected_known = 1'b1;
      reads++;
    end
    else if (scan_en)
      expected_known = 1'b0;
    if (wen) begin
      model[waddr] = wdata;
      writes++;
    end
    drive_next();
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("write_pct=%d", write_percent));
    void'($value$plusargs("read_pct=%d", read_percent));
    for (int word = 0; word < WORDS; word++)
      model[word] = 'x;

    wait (stretch == DRAIN);
    repeat (4) @(posedge clk);

    // Every case the bench is for must have come up
    if (writes_after_quiet == 0)
      data_error($sformatf("no write after %0d write-free cycles", QUIET_CYCLES));
    if (back_to_back == 0)
      data_error("no back-to-back writes");
    if (same_address == 0)
      data_error("no read of the address written at the same edge");
    if (scan_without_write == 0)
      data_error("no scan_en cycle without a write");
    if (hold_checks == 0)
      data_error("no read data held between reads");

    $display("cache_ram_tb: %0d cycles, %0d writes, %0d reads, %0d write clock edges", cycle, writes, reads,
             write_edges);
    $display("cache_ram_tb: %0d writes after a write-free stretch, %0d back to back, %0d at the read address",
             writes_after_quiet, back_to_back, same_address);
    $display("cache_ram_tb: %0d scan_en cycles (%0d without a write), %0d held words checked", scan_cycles,
             scan_without_write, hold_checks);
    $display("cache_ram_tb: %0d read data errors, %0d write clock errors", data_errors, clock_errors);
    if (data_errors == 0 && clock_errors == 0)
      $display("cache_ram_tb: 1 passed, 0 failed");
    else begin
      $display("cache_ram_tb: 0 passed, 1 failed");
      $fatal(1, "cache_ram_tb: %0d errors", data_errors + clock_errors);
    end
    $finish;
  end

endmodule
