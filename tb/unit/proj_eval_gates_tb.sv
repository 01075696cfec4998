// Unit testbench of proj_eval's gated clocks and operands, beside the ungated evaluator
module proj_eval_gates_tb;
  import gdc_pkg::*;

  localparam int LATENCY = 56;
  localparam int LONG_IDLE = 64;
  localparam int REPORT_LIMIT = 5;

  // Probed clocks
  // The data clock is taken at the clock pin of each multiplier and CORDIC,
  // which the evaluator has with or without its data gate, so the bench also
  // builds on rtl/proj_eval.sv. The gate's own output and the operand
  // registers exist only in release 2.1 and are probed with
  // EVAL_OPERAND_REGISTERS defined.
  localparam int RUN = -1;
  localparam int DATA = -2;
`ifdef EVAL_OPERAND_REGISTERS
  localparam int GATES = 14;
`else
  localparam int GATES = 13;
`endif

  string gate_name [GATES];
  int gate_phase [GATES];

  // Knobs
  int cycles = 100000;

  // Ports, shared by both evaluators
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  cfg_t cfg = '0;
  logic stall = 1'b0;
  logic req_valid = 1'b0;
  logic [11:0] req_u = '0;
  logic [11:0] req_v = '0;
  logic [7:0] req_tag = '0;

  logic dut_req_ready;
  logic dut_resp_valid;
  pos_t dut_resp_pos;
  logic [7:0] dut_resp_tag;
  logic ref_req_ready;
  logic ref_resp_valid;
  pos_t ref_resp_pos;
  logic [7:0] ref_resp_tag;

  proj_eval u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .stall(stall),
    .req_valid(req_valid),
    .req_ready(dut_req_ready),
    .req_u(req_u),
    .req_v(req_v),
    .req_tag(req_tag),
    .resp_valid(dut_resp_valid),
    .resp_pos(dut_resp_pos),
    .resp_tag(dut_resp_tag)
  );

  proj_eval_reference u_ref (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .stall(stall),
    .req_valid(req_valid),
    .req_ready(ref_req_ready),
    .req_u(req_u),
    .req_v(req_v),
    .req_tag(req_tag),
    .resp_valid(ref_resp_valid),
    .resp_pos(ref_resp_pos),
    .resp_tag(ref_resp_tag)
  );

  // Error counts
  int response_errors = 0;
  int clock_errors = 0;
  int operand_errors = 0;
  int cover_errors = 0;
  int gate_reports [GATES];
  int horner_reports = 0;

  // Clock edges
  // rise_time is set just before clk rises, in the process that drives it,
  // so an edge of a gated clock can be compared with it without a race.
  time rise_time = 0;
  int edges [GATES];
  int edge_mark [GATES];

  function automatic void note_edge(input int gate);
    edges[gate]++;
    if ($time != rise_time) begin
      clock_errors++;
      gate_reports[gate]++;
      if (gate_reports[gate] <= REPORT_LIMIT)
        $error("proj_eval_gates_tb: %s rose at %0t, away from a rising edge of clk", gate_name[gate], $time);
    end
  endfunction

  always @(posedge u_dut.u_gate_run.gclk) note_edge(0);
  always @(posedge u_dut.u_gate_phase0.gclk) note_edge(1);
  always @(posedge u_dut.u_gate_phase1.gclk) note_edge(2);
  always @(posedge u_dut.u_gate_phase2.gclk) note_edge(3);
  always @(posedge u_dut.u_gate_phase4.gclk) note_edge(4);
  always @(posedge u_dut.u_gate_phase6.gclk) note_edge(5);
  always @(posedge u_dut.u_gate_phase7.gclk) note_edge(6);
  always @(posedge u_dut.u_mul_rotate.clk) note_edge(7);
  always @(posedge u_dut.u_mul_shared.clk) note_edge(8);
  always @(posedge u_dut.u_mul_lens.clk) note_edge(9);
  always @(posedge u_dut.u_cordic_azimuth.clk) note_edge(10);
  always @(posedge u_dut.u_cordic_incidence.clk) note_edge(11);
  always @(posedge u_dut.u_cordic_source.clk) note_edge(12);
`ifdef EVAL_OPERAND_REGISTERS
  always @(posedge u_dut.u_gate_data.gclk) note_edge(13);
`endif

  initial begin
    gate_name[0] = "gclk_run";
    gate_phase[0] = RUN;
    gate_name[1] = "gclk_phase0";
    gate_phase[1] = 0;
    gate_name[2] = "gclk_phase1";
    gate_phase[2] = 1;
    gate_name[3] = "gclk_phase2";
    gate_phase[3] = 2;
    gate_name[4] = "gclk_phase4";
    gate_phase[4] = 4;
    gate_name[5] = "gclk_phase6";
    gate_phase[5] = 6;
    gate_name[6] = "gclk_phase7";
    gate_phase[6] = 7;
    gate_name[7] = "gclk_data (u_mul_rotate.clk)";
    gate_name[8] = "gclk_data (u_mul_shared.clk)";
    gate_name[9] = "gclk_data (u_mul_lens.clk)";
    gate_name[10] = "gclk_data (u_cordic_azimuth.clk)";
    gate_name[11] = "gclk_data (u_cordic_incidence.clk)";
    gate_name[12] = "gclk_data (u_cordic_source.clk)";
    for (int gate = 7; gate < 13; gate++)
      gate_phase[gate] = DATA;
`ifdef EVAL_OPERAND_REGISTERS
    gate_name[13] = "gclk_data (u_gate_data.gclk)";
    gate_phase[13] = DATA;
`endif
  end

  // Bench model of the phase ring and the valid chain
  // It follows the edges that the ports call for: every edge of the run
  // clock turns the ring, and the chain shifts at phase 0 or in scan shift.
  logic model_known = 1'b0;
  int phase = 0;
  logic [6:0] node_valid = '0;
  logic last_edge_scan = 1'b0;
  logic accepted = 1'b0;

  // What the coming edge must do
  logic due_known = 1'b0;
  logic due [GATES];
  logic data_due = 1'b0;
  logic rst_last = 1'b0;
  logic scan_last = 1'b0;
  logic stall_last = 1'b0;
  logic signed [27:0] horner_mark;

  // Responses of evaluations in flight through a scan_en edge are not compared
  // until the next reset, because shift clocks every register of both
  // evaluators out of their schedule.
  logic data_masked = 1'b0;

  // Coverage
  int cycle = 0;
  int requests = 0;
  int responses = 0;
  int masked_responses = 0;
  int stalled_cycles = 0;
  int stall_first_round = 0;
  int stall_last_round = 0;
  int stall_at_entry = 0;
  int stall_idle = 0;
  int full_pipe = 0;
  int idle_run = 0;
  int long_idles = 0;
  int data_closed = 0;
  int reset_cycles = 0;
  int reset_stalled = 0;
  int resets_in_flight = 0;
  int scan_cycles = 0;
  int scan_idle = 0;
  int scan_busy = 0;
  int scan_stalled = 0;
  int idle_operand_checks = 0;
  int active_operand_checks = 0;
  int config_changes = 0;

  // Checks of the edge that has just passed
  task automatic gate_error(input int gate, input string message);
    clock_errors++;
    gate_reports[gate]++;
    if (gate_reports[gate] <= REPORT_LIMIT)
      $error("proj_eval_gates_tb: cycle %0d: %s %s", cycle, gate_name[gate], message);
  endtask

  task automatic check_edges();
    int count;
    if (!due_known)
      return;
    for (int gate = 0; gate < GATES; gate++) begin
      count = edges[gate] - edge_mark[gate];
      if (count > 1)
        gate_error(gate, $sformatf("rose %0d times at one edge of clk", count));
      else if (due[gate] && count == 0) begin
        if (rst_last)
          gate_error(gate, "did not rise in a reset cycle");
        else if (scan_last)
          gate_error(gate, "did not rise in a scan_en cycle");
        else
          gate_error(gate, "did not rise in a cycle where its enable was due");
      end
      else if (!due[gate] && count != 0) begin
        if (stall_last)
          gate_error(gate, "rose in a stalled cycle without reset or scan_en");
        else
          gate_error(gate, "rose in a cycle where its enable was not due");
      end
    end
    if (!data_due && u_dut.horner !== horner_mark) begin
      clock_errors++;
      horner_reports++;
      if (horner_reports <= REPORT_LIMIT)
        $error("proj_eval_gates_tb: cycle %0d: horner changed at an edge without the data clock", cycle);
    end
  endtask

  task automatic response_error(input string message);
    response_errors++;
    if (response_errors <= REPORT_LIMIT)
      $error("proj_eval_gates_tb: cycle %0d: %s", cycle, message);
  endtask

  task automatic check_outputs();
    if (!model_known)
      return;
    if (dut_req_ready !== ref_req_ready)
      response_error($sformatf("req_ready %b, reference %b", dut_req_ready, ref_req_ready));
    if (dut_resp_valid !== ref_resp_valid)
      response_error($sformatf("resp_valid %b, reference %b", dut_resp_valid, ref_resp_valid));
    // a response held through a stall is compared in every cycle and counted once
    if (ref_resp_valid === 1'b1) begin
      if (!stall) begin
        responses++;
        if (data_masked)
          masked_responses++;
      end
      if (!data_masked && (dut_resp_pos !== ref_resp_pos || dut_resp_tag !== ref_resp_tag))
        response_error($sformatf("response %02h %06h %06h, reference %02h %06h %06h", dut_resp_tag,
                                 dut_resp_pos.sx, dut_resp_pos.sy, ref_resp_tag, ref_resp_pos.sx, ref_resp_pos.sy));
    end
  endtask

  task automatic operand_error(input string message);
    operand_errors++;
    if (operand_errors <= REPORT_LIMIT)
      $error("proj_eval_gates_tb: cycle %0d: %s", cycle, message);
  endtask

  task automatic check_step(input string name, input logic [2:0] step, input logic active, input int start);
    logic [2:0] expected;
    expected = active ? 3'(start + phase) : 3'd0;
    if (step !== expected)
      operand_error($sformatf("%s step %0d at phase %0d, expected %0d", name, step, phase, expected));
  endtask

  // The operand registers load at every edge of the run clock, so after an
  // edge in scan shift they hold no schedule and are skipped for a cycle.
  task automatic check_operands();
    logic active;
    logic [7:0] ring;
    if (!model_known || last_edge_scan)
      return;
    ring = 8'(1 << phase);
    if (u_ref.at !== ring || u_ref.node_valid !== node_valid)
      $fatal(1, "proj_eval_gates_tb: cycle %0d: the bench lost the reference's phase %b and chain %b", cycle,
             u_ref.at, u_ref.node_valid);
    active = phase == 0 || node_valid != 0;
    if (active)
      active_operand_checks++;
    else
      idle_operand_checks++;
    check_step("u_cordic_azimuth", u_dut.u_cordic_azimuth.step, active, 6);
    check_step("u_cordic_incidence", u_dut.u_cordic_incidence.step, active, 4);
    check_step("u_cordic_source", u_dut.u_cordic_source.step, active, 2);
`ifdef EVAL_OPERAND_REGISTERS
    if (u_dut.operand_at !== (active ? ring : 8'd0))
      operand_error($sformatf("operand_at %b at phase %0d with chain %b, expected %b", u_dut.operand_at, phase,
                              node_valid, active ? ring : 8'd0));
    check_step("operand_azimuth_step", u_dut.operand_azimuth_step, active, 6);
    check_step("operand_incidence_step", u_dut.operand_incidence_step, active, 4);
    check_step("operand_source_step", u_dut.operand_source_step, active, 2);
`endif
  endtask

  // Coverage of the coming edge
  task automatic count_cover();
    logic busy;
    if (!model_known)
      return;
    busy = req_valid || node_valid != 0;
    if (stall && !rst && !scan_en) begin
      stalled_cycles++;
      if (node_valid[0])
        stall_first_round++;
      if (node_valid[6])
        stall_last_round++;
      if (req_valid && phase == 0)
        stall_at_entry++;
      if (!busy)
        stall_idle++;
    end
    if (node_valid == 7'h7f)
      full_pipe++;
    if (rst) begin
      reset_cycles++;
      if (stall)
        reset_stalled++;
      if (!rst_last && node_valid != 0)
        resets_in_flight++;
    end
    if (scan_en) begin
      scan_cycles++;
      if (node_valid == 0)
        scan_idle++;
      else
        scan_busy++;
      if (stall)
        scan_stalled++;
    end
    if (!busy && !rst && !scan_en)
      idle_run++;
    else
      idle_run = 0;
    if (idle_run == LONG_IDLE)
      long_idles++;
  endtask

  // Due clocks and the model's step for the coming edge
  task automatic plan_edge();
    logic busy;
    busy = req_valid || node_valid != 0;
    due_known = rst || model_known;
    rst_last = rst;
    scan_last = scan_en;
    stall_last = stall && !rst && !scan_en;
    data_due = rst || (!stall && busy) || scan_en;
    if (due_known && !data_due)
      data_closed++;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_phase[gate] == RUN)
        due[gate] = rst || !stall || scan_en;
      else if (gate_phase[gate] == DATA)
        due[gate] = data_due;
      else
        due[gate] = rst || (!stall && busy && phase == gate_phase[gate]) || scan_en;
      edge_mark[gate] = edges[gate];
    end
    horner_mark = u_dut.horner;

    accepted = 1'b0;
    if (rst) begin
      model_known = 1'b1;
      phase = 0;
      node_valid = '0;
      last_edge_scan = 1'b0;
      data_masked = 1'b0;
    end
    else if (model_known && (!stall || scan_en)) begin
      if (scan_en && node_valid != 0)
        data_masked = 1'b1;
      accepted = !scan_en && phase == 0 && req_valid;
      if (scan_en || phase == 0)
        node_valid = {node_valid[5:0], req_valid};
      phase = (phase + 1) % 8;
      last_edge_scan = scan_en;
    end
  endtask

  task automatic settle();
    check_edges();
    check_outputs();
    check_operands();
    count_cover();
    plan_edge();
  endtask

  // Vectors: the configurations of the reference model's file and the
  // positions requested under each
  logic [$bits(cfg_t)-1:0] configs [$];
  logic [23:0] points [$];
  int first_point [$];
  int point_count [$];
  int usable [$];
  int config_index = 0;

  task automatic load_vectors();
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
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "proj_eval_gates_tb: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "proj_eval_gates_tb: cannot open %s", path);
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", kind);
      if (count != 1)
        break;
      if (kind == "C") begin
        if ($fscanf(file, "%h", cfg_bits) != 1)
          $fatal(1, "proj_eval_gates_tb: bad configuration line in %s", path);
        configs.push_back(cfg_bits);
        first_point.push_back(points.size());
        point_count.push_back(0);
      end
      else if (kind == "N") begin
        if ($fscanf(file, "%h %h %h %h %h", u, v, tag, sx, sy) != 5 || configs.size() == 0)
          $fatal(1, "proj_eval_gates_tb: bad request line in %s", path);
        points.push_back({u, v});
        point_count[configs.size() - 1]++;
      end
      else if (kind != "R")
        $fatal(1, "proj_eval_gates_tb: unknown line %s in %s", kind, path);
    end
    $fclose(file);
    foreach (point_count[index])
      if (point_count[index] != 0)
        usable.push_back(index);
    if (usable.size() == 0)
      $fatal(1, "proj_eval_gates_tb: no requests in %s", path);
  endtask

  // Stimulus, drawn in stretches
  typedef enum {IDLE, BURST, SPARSE, SCAN, RESET} stretch_t;
  stretch_t stretch = RESET;
  int stretch_left = 4;
  int reset_length = 4;
  int stall_percent = 0;
  int stall_hold = 0;
  int gap = 0;
  logic draining = 1'b0;
  logic config_switched = 1'b1;
  logic request_pending = 1'b0;
  logic [11:0] request_u;
  logic [11:0] request_v;
  logic [7:0] next_tag = '0;

  function automatic int draw_stall_percent();
    case ($urandom_range(4))
      0, 1: return 0;
      2: return 10;
      3: return 25;
      default: return 50;
    endcase
  endfunction

  task automatic next_stretch();
    int draw;
    config_switched = 1'b0;
    gap = 0;
    stall_percent = draw_stall_percent();
    draw = $urandom_range(99);
    if (cycle >= cycles) begin
      draining = 1'b1;
      stretch = IDLE;
      stretch_left = 1 << 30;
    end
    else if (draw < 25) begin
      stretch = IDLE;
      stretch_left = $urandom_range(500, 100);
    end
    else if (draw < 52) begin
      stretch = BURST;
      stretch_left = $urandom_range(400, 40);
    end
    else if (draw < 82) begin
      stretch = SPARSE;
      stretch_left = $urandom_range(800, 100);
    end
    else if (draw < 90) begin
      // shift starts only from idle, so that no response is lost to it
      stretch = node_valid == 0 && !request_pending ? SCAN : IDLE;
      stretch_left = stretch == SCAN ? $urandom_range(6, 1) : $urandom_range(500, 100);
    end
    else begin
      // half of the resets follow a few scan_en cycles, whatever is in flight
      stretch = RESET;
      reset_length = $urandom_range(4, 1);
      stretch_left = reset_length + ($urandom_range(1) == 1 ? $urandom_range(3, 1) : 0);
    end
  endtask

  task automatic new_request();
    int point;
    request_pending = 1'b1;
    if ($urandom_range(9) == 0)
      {request_u, request_v} = {12'($urandom), 12'($urandom)};
    else begin
      point = first_point[config_index] + $urandom_range(point_count[config_index] - 1);
      {request_u, request_v} = points[point];
    end
  endtask

  task automatic drive();
    if (accepted) begin
      request_pending = 1'b0;
      requests++;
      next_tag++;
    end
    cycle++;
    while (stretch_left == 0)
      next_stretch();
    stretch_left--;

    rst = 1'b0;
    scan_en = 1'b0;
    case (stretch)
      RESET: begin
        request_pending = 1'b0;
        if (stretch_left >= reset_length)
          scan_en = 1'b1;
        else
          rst = 1'b1;
      end
      SCAN: scan_en = 1'b1;
      BURST:
        if (!request_pending)
          new_request();
      SPARSE:
        if (!request_pending) begin
          if (gap == 0) begin
            new_request();
            gap = $urandom_range(30, 1);
          end
          else
            gap--;
        end
      default:
        if (!config_switched && !request_pending && node_valid == 0) begin
          config_switched = 1'b1;
          config_index = usable[$urandom_range(usable.size() - 1)];
          cfg = configs[config_index];
          config_changes++;
        end
    endcase

    if (rst || scan_en)
      stall = $urandom_range(1) == 1;
    else if (stall_hold > 0) begin
      stall = 1'b1;
      stall_hold--;
    end
    else begin
      stall = $urandom_range(99) < stall_percent;
      if ((stretch == BURST || stretch == SPARSE) && $urandom_range(199) == 0)
        stall_hold = $urandom_range(30, 3);
    end

    req_valid = request_pending && !rst && !scan_en;
    req_u = req_valid ? request_u : 12'($urandom);
    req_v = req_valid ? request_v : 12'($urandom);
    req_tag = req_valid ? next_tag : 8'($urandom);
  endtask

  task automatic require(input logic condition, input string message);
    if (!condition) begin
      cover_errors++;
      $error("proj_eval_gates_tb: %s", message);
    end
  endtask

  // Clock, stimulus and checks, one cycle of 10 time units an iteration:
  // clk rises at 0 and falls at 5, the ports change at 6, and at 9 the last
  // edge is checked and the coming one planned.
  initial begin
    int drained;
    void'($value$plusargs("cycles=%d", cycles));
    load_vectors();
    config_index = usable[0];
    cfg = configs[config_index];

    #9;
    settle();
    drained = 0;
    while (drained < 2 * LATENCY) begin
      #1;
      rise_time = $time;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #1;
      drive();
      #3;
      settle();
      if (draining && node_valid == 0 && !request_pending)
        drained++;
      if (cycle > cycles + 20000)
        $fatal(1, "proj_eval_gates_tb: the evaluator did not drain within 20000 cycles");
    end

    // Every case the bench is for must have come up
    require(responses > 1000, $sformatf("only %0d responses", responses));
    require(full_pipe > 0, "no cycle with seven evaluations in flight");
    require(long_idles > 0, $sformatf("no idle stretch of %0d cycles", LONG_IDLE));
    require(stall_first_round > 0, "no stall in the first round of an evaluation");
    require(stall_last_round > 0, "no stall in the last round of an evaluation");
    require(stall_at_entry > 0, "no stall of a request at phase 0");
    require(stall_idle > 0, "no stall while idle");
    require(resets_in_flight > 0, "no reset with evaluations in flight");
    require(reset_stalled > 0, "no stalled reset cycle");
    require(scan_idle > 0, "no scan_en cycle while idle");
    require(scan_busy > 0, "no scan_en cycle with evaluations in flight");
    require(scan_stalled > 0, "no stalled scan_en cycle");
    require(idle_operand_checks > 0 && active_operand_checks > 0, "operands not checked both idle and active");
    require(config_changes > 1, "fewer than two configurations");

    $display("proj_eval_gates_tb: %0d cycles, %0d requests, %0d responses compared, %0d more after scan shift",
             cycle, requests, responses - masked_responses, masked_responses);
    $display("proj_eval_gates_tb: %0d cycles with the data clock due to stay low, %0d idle stretches over %0d cycles, %0d cycles with a full pipeline",
             data_closed, long_idles, LONG_IDLE, full_pipe);
    $display("proj_eval_gates_tb: %0d stalled cycles: %0d in a first round, %0d in a last round, %0d at entry, %0d idle",
             stalled_cycles, stall_first_round, stall_last_round, stall_at_entry, stall_idle);
    $display("proj_eval_gates_tb: %0d reset cycles (%0d stalled, %0d resets in flight), %0d scan_en cycles (%0d idle, %0d busy, %0d stalled)",
             reset_cycles, reset_stalled, resets_in_flight, scan_cycles, scan_idle, scan_busy, scan_stalled);
`ifdef EVAL_OPERAND_REGISTERS
    $display("proj_eval_gates_tb: %0d idle and %0d active cycles with the operands checked at the step pins and registers",
             idle_operand_checks, active_operand_checks);
`else
    $display("proj_eval_gates_tb: %0d idle and %0d active cycles with the operands checked at the step pins only",
             idle_operand_checks, active_operand_checks);
`endif
    $display("proj_eval_gates_tb: %0d response errors, %0d clock errors, %0d operand errors, %0d coverage errors",
             response_errors, clock_errors, operand_errors, cover_errors);
    if (response_errors + clock_errors + operand_errors + cover_errors == 0)
      $display("proj_eval_gates_tb: 1 passed, 0 failed");
    else begin
      $display("proj_eval_gates_tb: 0 passed, 1 failed");
      $fatal(1, "proj_eval_gates_tb: %0d errors", response_errors + clock_errors + operand_errors + cover_errors);
    end
    $finish;
  end

endmodule
