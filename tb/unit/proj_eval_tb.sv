// Unit testbench of proj_eval against the reference model's vectors
`timescale 1ns / 1ps

module tb;
  import gdc_pkg::*;

  localparam int LATENCY = 56;

  logic clk;
  logic rst;
  cfg_t cfg;
  logic stall;
  logic req_valid;
  logic req_ready;
  logic [11:0] req_u;
  logic [11:0] req_v;
  logic [7:0] req_tag;
  logic resp_valid;
  pos_t resp_pos;
  logic [7:0] resp_tag;

  proj_eval dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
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

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // Expected responses in request order
  typedef struct {
    logic [7:0] tag;
    logic [23:0] sx;
    logic [23:0] sy;
    longint accepted_at;
  } expect_t;

  expect_t pending[$];
  expect_t staged;
  longint unstalled;
  longint last_ready;
  int errors;
  int checked;
  int stall_percent;
  int gap_percent;
  int accept_count;
  bit out_of_reset;
  longint last_accept;
  int stalled_cycles;
  int back_to_back;
  int held_responses;

  // Random stall, driven between edges
  always @(negedge clk)
    stall <= ($urandom_range(99) < stall_percent);

  // Monitor: acceptance, responses, latency
  always @(posedge clk) begin
    if (out_of_reset && $isunknown({req_ready, resp_valid})) begin
      $error("unknown req_ready or resp_valid");
      errors++;
    end
    if (rst) begin
      if (resp_valid || req_ready) begin
        $error("valid or ready high in reset");
        errors++;
      end
    end else if (stall) begin
      stalled_cycles++;
      if (resp_valid)
        held_responses++;
    end else begin
      unstalled++;
      if (req_ready) begin
        if (last_ready >= 0 && unstalled - last_ready < 8) begin
          $error("req_ready again after %0d cycles", unstalled - last_ready);
          errors++;
        end
        last_ready = unstalled;
      end
      if (req_valid && req_ready) begin
        if (unstalled - last_accept == 8)
          back_to_back++;
        last_accept = unstalled;
        staged.accepted_at = unstalled;
        pending.push_back(staged);
        accept_count++;
      end
      if (resp_valid) begin
        if (pending.size() == 0) begin
          $error("response with tag %02h and no request", resp_tag);
          errors++;
        end else begin
          expect_t want;
          want = pending.pop_front();
          checked++;
          if (resp_tag !== want.tag || resp_pos.sx !== want.sx || resp_pos.sy !== want.sy) begin
            $error("tag %02h: got %02h %06h %06h, want %06h %06h", want.tag, resp_tag, resp_pos.sx, resp_pos.sy, want.sx, want.sy);
            errors++;
          end
          if (unstalled - want.accepted_at != LATENCY) begin
            $error("tag %02h: latency %0d", want.tag, unstalled - want.accepted_at);
            errors++;
          end
        end
      end
    end
  end

  task automatic reset_core(int cycles);
    @(negedge clk);
    rst = 1'b1;
    req_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    pending.delete();
    last_ready = -1;
    rst = 1'b0;
  endtask

  task automatic send(logic [11:0] u, logic [11:0] v, logic [7:0] tag, logic [23:0] sx, logic [23:0] sy);
    int target;
    target = accept_count + 1;
    if ($urandom_range(99) < gap_percent)
      repeat ($urandom_range(20, 1)) @(negedge clk);
    req_valid = 1'b1;
    req_u = u;
    req_v = v;
    req_tag = tag;
    staged.tag = tag;
    staged.sx = sx;
    staged.sy = sy;
    // the monitor counts the handshake at the edge, so look after it
    do
      @(negedge clk);
    while (accept_count < target);
    req_valid = 1'b0;
    req_u = 'x;
    req_v = 'x;
    req_tag = 'x;
  endtask

  task automatic drain();
    while (pending.size() != 0)
      @(negedge clk);
  endtask

  initial begin
    string path;
    string kind;
    int file;
    int count;
    logic [$bits(cfg_t)-1:0] cfg_bits;
    logic [11:0] u;
    logic [11:0] v;
    logic [7:0] tag;
    logic [23:0] sx;
    logic [23:0] sy;
    int requests;

    errors = 0;
    checked = 0;
    accept_count = 0;
    last_accept = -100;
    stalled_cycles = 0;
    back_to_back = 0;
    held_responses = 0;
    requests = 0;
    unstalled = 0;
    last_ready = -1;
    stall_percent = 0;
    gap_percent = 0;
    req_valid = 1'b0;
    rst = 1'b1;
    stall = 1'b0;
    cfg = '0;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    out_of_reset = 1'b1;

    while (!$feof(file)) begin
      count = $fscanf(file, "%s", kind);
      if (count != 1)
        break;
      if (kind == "C") begin
        count = $fscanf(file, "%h", cfg_bits);
        if (count != 1)
          $fatal(1, "bad configuration line");
        drain();
        cfg = cfg_bits;
        // change the traffic pattern with every configuration
        stall_percent = $urandom_range(3) * 15;
        gap_percent = $urandom_range(1) * 30;
      end else if (kind == "N") begin
        count = $fscanf(file, "%h %h %h %h %h", u, v, tag, sx, sy);
        if (count != 5)
          $fatal(1, "bad request line");
        send(u, v, tag, sx, sy);
        requests++;
      end else if (kind == "R") begin
        // reset with evaluations in flight, which must never answer
        reset_core(3);
      end else begin
        $fatal(1, "unknown line %s", kind);
      end
    end
    $fclose(file);

    drain();
    repeat (2 * LATENCY) @(negedge clk);

    if (requests == 0)
      $fatal(1, "no requests in %s", path);
    if (checked == 0 || stalled_cycles == 0 || back_to_back == 0 || held_responses == 0)
      $fatal(1, "traffic not covered: %0d checked, %0d stalled cycles, %0d back to back, %0d held", checked, stalled_cycles, back_to_back, held_responses);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors in %0d responses", errors, checked);
    $display("%0d stalled cycles, %0d requests back to back, %0d responses held through a stall", stalled_cycles, back_to_back, held_responses);
    $display("PASS: %0d responses of %0d requests checked", checked, requests);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "time-out");
  end

endmodule
