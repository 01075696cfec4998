// Unit bench of the line cache: fills, groups under random stalls, every tap checked
module cache_tb;
  import gdc_pkg::*;

  parameter int LANES = 4;
  localparam int SIDE_W = 64;
  localparam int MAX_UNITS = 4096;
  localparam int MAX_GROUPS = 32768;
  localparam int MAX_WRITES = 65536;

  typedef struct packed {
    logic [15:0] unit;
    logic half;
    logic [11:0] r_lo;
    logic [8:0] w_lo;
    logic [6:0] nwp;
    logic unit_last;
    logic [LANES-1:0] skip;
    logic [LANES-1:0][11:0] y0;
    logic [LANES-1:0][11:0] y1;
    logic [LANES-1:0][11:0] x0;
    logic [LANES-1:0][11:0] x1;
    logic [LANES-1:0][10:0] m0;
    logic [LANES-1:0][10:0] m1;
    logic [SIDE_W-1:0] side;
    logic [LANES-1:0][3:0][7:0] want_y;
    logic [LANES-1:0][3:0][7:0] want_c;
    logic [2:0] passes;
  } group_t;

  typedef struct packed {
    logic [15:0] unit;
    logic [1:0] bank;
    logic [6:0] addr;
    logic [63:0] data_y;
    logic [63:0] data_c;
  } write_t;

  localparam int GROUP_BITS = $bits(group_t);
  localparam int WRITE_BITS = $bits(write_t);

  logic [(GROUP_BITS+3)/4*4-1:0] group_mem [MAX_GROUPS];
  logic [(WRITE_BITS+3)/4*4-1:0] write_mem [MAX_WRITES];
  logic [15:0] unit_mem [MAX_UNITS];
  logic [31:0] count_mem [3];

  int unit_count;
  int group_count;
  int write_count;
  int unit_write_end [MAX_UNITS];

  function automatic group_t group_at(int index);
    return group_t'(group_mem[index][GROUP_BITS-1:0]);
  endfunction

  function automatic write_t write_at(int index);
    return write_t'(write_mem[index][WRITE_BITS-1:0]);
  endfunction

  // Knobs
  int skid_percent = 20;
  int fill_percent = 10;
  int bubble_percent = 10;
  int write_percent = 70;
  int timeout = 400000;

  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;
  cfg_t cfg = '0;

  always #5 clk = ~clk;

  logic stall_skid;
  logic stall_fill;
  logic stall_conflict;
  logic cache_wen;
  logic [1:0] cache_wbank;
  logic [6:0] cache_waddr;
  logic [63:0] cache_wdata_y;
  logic [63:0] cache_wdata_c;
  logic grp_valid;
  logic grp_half;
  logic [11:0] grp_r_lo;
  logic [8:0] grp_w_lo;
  logic [6:0] grp_nwp;
  logic grp_unit_last;
  logic [LANES-1:0][11:0] tap_y0;
  logic [LANES-1:0][11:0] tap_y1;
  logic [LANES-1:0][11:0] tap_x0;
  logic [LANES-1:0][11:0] tap_x1;
  logic [LANES-1:0][10:0] tap_m0;
  logic [LANES-1:0][10:0] tap_m1;
  logic [LANES-1:0] tap_skip;
  logic [SIDE_W-1:0] grp_side;
  logic out_valid;
  logic [LANES-1:0][3:0][7:0] out_y;
  logic [LANES-1:0][3:0][7:0] out_c;
  logic [SIDE_W-1:0] out_side;
  logic conflict_next;
  logic [1:0] half_free;

  line_cache #(.LANES(LANES), .SIDE_W(SIDE_W)) u_cache (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .stall_skid(stall_skid),
    .stall_fill(stall_fill),
    .stall_conflict(stall_conflict),
    .cache_wen(cache_wen),
    .cache_wbank(cache_wbank),
    .cache_waddr(cache_waddr),
    .cache_wdata_y(cache_wdata_y),
    .cache_wdata_c(cache_wdata_c),
    .grp_valid(grp_valid),
    .grp_half(grp_half),
    .grp_r_lo(grp_r_lo),
    .grp_w_lo(grp_w_lo),
    .grp_nwp(grp_nwp),
    .grp_unit_last(grp_unit_last),
    .tap_y0(tap_y0),
    .tap_y1(tap_y1),
    .tap_x0(tap_x0),
    .tap_x1(tap_x1),
    .tap_m0(tap_m0),
    .tap_m1(tap_m1),
    .tap_skip(tap_skip),
    .grp_side(grp_side),
    .out_valid(out_valid),
    .out_y(out_y),
    .out_c(out_c),
    .out_side(out_side),
    .conflict_next(conflict_next),
    .half_free(half_free)
  );

  // Bench state, updated at every rising edge
  int errors = 0;
  int cycle = 0;
  int writes_done = 0;
  int units_filled = 0;
  int units_freed = 0;
  int next_group = 0;
  int presented = -1;
  int lookup_group = -1;
  int address_group = -1;
  int address_passes = 0;
  int outputs = 0;
  int stall_edges = 0;
  int accept_cycle [MAX_GROUPS];
  int accept_stalls [MAX_GROUPS];
  int min_latency = 1 << 30;
  int max_latency = 0;
  int extra_passes = 0;
  int expected_extra = 0;
  int skid_cycles = 0;
  int fill_cycles = 0;
  int conflict_cycles = 0;
  logic [1:0] free_expected = 2'b00;
  logic [1:0] free_expected_q = 2'b00;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("cache_tb ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic present_next();
    group_t g;
    if (next_group < group_count && $urandom_range(99) >= bubble_percent) begin
      g = group_at(next_group);
      if (int'(g.unit) < units_filled) begin
        presented = next_group;
        next_group++;
        grp_valid <= 1'b1;
        grp_half <= g.half;
        grp_r_lo <= g.r_lo;
        grp_w_lo <= g.w_lo;
        grp_nwp <= g.nwp;
        grp_unit_last <= g.unit_last;
        tap_y0 <= g.y0;
        tap_y1 <= g.y1;
        tap_x0 <= g.x0;
        tap_x1 <= g.x1;
        tap_m0 <= g.m0;
        tap_m1 <= g.m1;
        tap_skip <= g.skip;
        grp_side <= g.side;
        return;
      end
    end
    present_bubble();
  endtask

  task automatic present_bubble();
    presented = -1;
    grp_valid <= 1'b0;
    grp_half <= 1'bx;
    grp_r_lo <= 'x;
    grp_w_lo <= 'x;
    grp_nwp <= 'x;
    grp_unit_last <= 1'bx;
    tap_y0 <= 'x;
    tap_y1 <= 'x;
    tap_x0 <= 'x;
    tap_x1 <= 'x;
    tap_m0 <= 'x;
    tap_m1 <= 'x;
    tap_skip <= 'x;
    grp_side <= 'x;
  endtask

  task automatic check_output();
    group_t g;
    int index;
    int latency;
    index = outputs;
    if (index >= group_count) begin
      fail($sformatf("group out beyond the %0d sent", group_count));
      return;
    end
    g = group_at(index);
    if (out_side !== g.side)
      fail($sformatf("group %0d out of order: side %h, expected %h", index, out_side, g.side));
    for (int lane = 0; lane < LANES; lane++) begin
      if (!g.skip[lane] && out_y[lane] !== g.want_y[lane])
        fail($sformatf("group %0d lane %0d luma taps %h, expected %h", index, lane, out_y[lane], g.want_y[lane]));
      if (!g.skip[lane & ~1] && out_c[lane] !== g.want_c[lane])
        fail($sformatf("group %0d lane %0d chroma taps %h, expected %h", index, lane, out_c[lane], g.want_c[lane]));
    end
    latency = cycle - accept_cycle[index];
    if (latency < min_latency)
      min_latency = latency;
    if (latency > max_latency)
      max_latency = latency;
    if (latency < 4 || latency > 4 + stall_edges - accept_stalls[index])
      fail($sformatf("group %0d latency %0d with %0d stalled edges", index, latency, stall_edges - accept_stalls[index]));
    outputs++;
  endtask

  always @(posedge clk) begin
    logic read_advance;
    logic advance;
    logic conflict_expected;
    group_t g;
    write_t w;

    cycle++;
    if (rst) begin
      stall_skid <= 1'b0;
      stall_fill <= 1'b0;
      stall_conflict <= 1'b0;
      cache_wen <= 1'b0;
      present_bubble();
    end
    else begin
      read_advance = !stall_skid && !stall_fill;
      advance = read_advance && !stall_conflict;

      // Conflict cause against the pass count of the group in the address stage
      conflict_expected = 1'b0;
      if (address_group >= 0) begin
        g = group_at(address_group);
        conflict_expected = int'(g.passes) - address_passes >= 2;
      end
      if (stall_conflict !== conflict_expected)
        fail($sformatf("stall_conflict %b, expected %b", stall_conflict, conflict_expected));
      if (stall_skid)
        skid_cycles++;
      if (stall_fill)
        fill_cycles++;
      if (stall_conflict)
        conflict_cycles++;

      // Passes issued, groups through the lookup and address stages
      if (read_advance && address_group >= 0) begin
        address_passes++;
        if (!advance)
          extra_passes++;
      end
      free_expected = 2'b00;
      if (advance) begin
        if (address_group >= 0) begin
          g = group_at(address_group);
          if (address_passes != int'(g.passes))
            fail($sformatf("group %0d took %0d passes, expected %0d", address_group, address_passes, g.passes));
          expected_extra += int'(g.passes) - 1;
          if (g.unit_last)
            free_expected[g.half] = 1'b1;
        end
        address_group = lookup_group;
        address_passes = 0;
        lookup_group = grp_valid ? presented : -1;
        if (grp_valid) begin
          accept_cycle[presented] = cycle;
          accept_stalls[presented] = stall_edges;
        end
      end

      // Half free pulses, one for each unit, in unit order
      for (int half = 0; half < 2; half++) begin
        if (half_free[half] !== free_expected_q[half])
          fail($sformatf("half_free[%0d] %b, expected %b", half, half_free[half], free_expected_q[half]));
        if (half_free[half] === 1'b1) begin
          if (units_freed % 2 != half)
            fail($sformatf("half_free[%0d] for unit %0d", half, units_freed));
          units_freed++;
        end
      end
      free_expected_q <= free_expected;

      // The multiply stage takes a group where the skid cause is low
      if (!stall_skid && out_valid === 1'b1)
        check_output();
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("out_valid unknown");

      if (stall_skid || stall_fill || stall_conflict)
        stall_edges++;

      // Cache writes, a unit once the half it reuses is free
      while (units_filled < unit_count && unit_write_end[units_filled] <= writes_done)
        units_filled++;
      cache_wen <= 1'b0;
      if (writes_done < write_count && $urandom_range(99) < write_percent) begin
        w = write_at(writes_done);
        if (int'(w.unit) < units_freed + 2) begin
          cache_wen <= 1'b1;
          cache_wbank <= w.bank;
          cache_waddr <= w.addr;
          cache_wdata_y <= w.data_y;
          cache_wdata_c <= w.data_c;
          writes_done++;
        end
      end

      // The lanes' tap register moves where every cause is low
      if (advance)
        present_next();
      stall_skid <= $urandom_range(99) < skid_percent;
      stall_fill <= $urandom_range(99) < fill_percent;
      stall_conflict <= conflict_next;
    end
  end

  initial begin
    string vectors;
    int total;
    vectors = ".";
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("skid_pct=%d", skid_percent));
    void'($value$plusargs("fill_pct=%d", fill_percent));
    void'($value$plusargs("bubble_pct=%d", bubble_percent));
    void'($value$plusargs("write_pct=%d", write_percent));
    void'($value$plusargs("timeout=%d", timeout));
    $readmemh({vectors, "/cache_counts.hex"}, count_mem);
    unit_count = int'(count_mem[0]);
    group_count = int'(count_mem[1]);
    write_count = int'(count_mem[2]);
    if (unit_count < 1 || unit_count > MAX_UNITS || group_count < 1 || group_count > MAX_GROUPS || write_count > MAX_WRITES)
      $fatal(1, "cache_tb: bad vector counts %0d units, %0d groups, %0d writes", unit_count, group_count, write_count);
    $readmemh({vectors, "/cache_units.hex"}, unit_mem);
    $readmemh({vectors, "/cache_groups.hex"}, group_mem);
    $readmemh({vectors, "/cache_writes.hex"}, write_mem);
    total = 0;
    for (int n = 0; n < unit_count; n++) begin
      total += int'(unit_mem[n]);
      unit_write_end[n] = total;
    end
    if (total != write_count)
      $fatal(1, "cache_tb: units hold %0d writes, the write file %0d", total, write_count);

    rst = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    while (outputs < group_count && cycle < timeout && errors < 20)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (outputs < group_count)
      fail($sformatf("%0d of %0d groups out after %0d cycles", outputs, group_count, cycle));
    if (units_freed != unit_count)
      fail($sformatf("%0d half_free pulses for %0d units", units_freed, unit_count));
    if (extra_passes != expected_extra)
      fail($sformatf("%0d extra passes, expected %0d", extra_passes, expected_extra));
    if (min_latency != 4)
      fail($sformatf("shortest latency %0d, expected 4", min_latency));
    $display("cache_tb: %0d lanes, %0d units, %0d groups, %0d writes in %0d cycles; extra passes %0d; stalled cycles skid %0d fill %0d conflict %0d; latency %0d to %0d",
             LANES, unit_count, group_count, write_count, cycle, extra_passes, skid_cycles, fill_cycles, conflict_cycles, min_latency, max_latency);
    if (errors == 0)
      $display("cache_tb: 1 passed, 0 failed");
    else begin
      $display("cache_tb: 0 passed, 1 failed");
      $fatal(1, "cache_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
