// Self-checking top-level testbench of gdc
module gdc_tb;
  import gdc_tb_pkg::*;

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  longint cycle = 0;

  real period_ns = 0.941;
  real clk_low = 0.470;
  real clk_high = 0.471;
  real pclk_origin = 3.0;
  bit clocks_running = 0;

  // Design ports
  logic         src_req_valid;
  logic         src_req_ready;
  logic [11:0]  src_req_row;
  logic [8:0]   src_req_word;
  logic [6:0]   src_req_len;
  logic         src_beat_valid;
  logic         src_beat_ready;
  logic [127:0] src_beat_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [63:0]  pix_data;
  logic [11:0]  pix_x;
  logic [11:0]  pix_y;
  logic         pix_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         irq;

  gdc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .src_req_valid  (src_req_valid),
    .src_req_ready  (src_req_ready),
    .src_req_row    (src_req_row),
    .src_req_word   (src_req_word),
    .src_req_len    (src_req_len),
    .src_beat_valid (src_beat_valid),
    .src_beat_ready (src_beat_ready),
    .src_beat_data  (src_beat_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .pix_last       (pix_last),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
`ifdef GDC_IRQ_PORT
    ,
    .irq            (irq)
`endif
  );

  // Parts before release 5.0 have no irq port. The bench of 5.0 is built
  // with GDC_IRQ_PORT defined.
`ifndef GDC_IRQ_PORT
  assign irq = 1'b0;
`endif

  apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .cycle   (cycle),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  source_model source (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .src_req_valid  (src_req_valid),
    .src_req_ready  (src_req_ready),
    .src_req_row    (src_req_row),
    .src_req_word   (src_req_word),
    .src_req_len    (src_req_len),
    .src_beat_valid (src_beat_valid),
    .src_beat_ready (src_beat_ready),
    .src_beat_data  (src_beat_data)
  );

  output_checker sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_x     (pix_x),
    .pix_y     (pix_y),
    .pix_last  (pix_last)
  );

  // Clock generation. The period is split to whole picoseconds so that it
  // stays exact, and pclk starts at a seed-dependent phase.
  initial begin
    wait (clocks_running);
    forever begin
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  initial begin
    wait (clocks_running);
    #(pclk_origin);
    forever begin
      pclk = 1;
      #5.0 pclk = 0;
      #5.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  realtime irq_rise_time = 0;

  always @(posedge irq)
    irq_rise_time = $realtime;

  // Run settings
  string test = "";
  int unsigned seed = 0;
  int unsigned random_state = 1;
  int lanes = 0;
  logic [31:0] version = 0;
  real watchdog_us = 0.0;

  function automatic int unsigned random_value();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'(random_value() % 10000) / 10000.0;
  endfunction

  // Reset edges are kept 20 ps away from every clock edge, so that no
  // reset edge and clock edge share a time step
  function automatic real edge_distance(real t);
    real phase;
    real nearest;
    phase = t - period_ns * $floor(t / period_ns);
    nearest = phase;
    if (period_ns - phase < nearest)
      nearest = period_ns - phase;
    if ((phase > clk_low ? phase - clk_low : clk_low - phase) < nearest)
      nearest = phase > clk_low ? phase - clk_low : clk_low - phase;
    if (t > pclk_origin) begin
      phase = (t - pclk_origin) - 5.0 * $floor((t - pclk_origin) / 5.0);
      if (phase < nearest)
        nearest = phase;
      if (5.0 - phase < nearest)
        nearest = 5.0 - phase;
    end
    return nearest;
  endfunction

  task automatic off_edges();
    while (edge_distance($realtime) < 0.02)
      #0.013;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Register programs of the cases
  string program_case = "";
  logic [11:0] program_address[$];
  logic [31:0] program_data[$];

  task automatic load_program(input string name);
    int fd;
    string line;
    int address;
    int data;
    if (program_case == name)
      return;
    program_address.delete();
    program_data.delete();
    fd = open_case(name, "regs.hex");
    skip_line(fd);
    while (next_data_line(fd, line)) begin
      if ($sscanf(line, "%h %h", address, data) != 2)
        fail({"unparsed line in ", name, "/regs.hex: ", line});
      program_address.push_back(12'(address));
      program_data.push_back(32'(data));
    end
    $fclose(fd);
    if (program_address.size() == 0 || program_address[program_address.size() - 1] != CTRL
        || program_data[program_data.size() - 1][0] != 1)
      fail({name, "/regs.hex does not end with the START write"});
    program_case = name;
  endtask

  // The model's overflow bit for a case, from its info.txt
  function automatic int case_overflow(input string name);
    int fd;
    string line;
    int value;
    value = -1;
    fd = open_case(name, "info.txt");
    while (next_data_line(fd, line))
      if ($sscanf(line, "overflow: %d", value) == 1)
        break;
    $fclose(fd);
    if (value < 0)
      fail({name, "/info.txt has no overflow line"});
    return value;
  endfunction

  // Writes the configuration of a case, without its START write
  task automatic configure_sequence(input string name);
    load_program(name);
    for (int i = 0; i < program_address.size() - 1; i++)
      apb.write(program_address[i], program_data[i]);
  endtask

  // Arms the models and writes START; returns the cycle count at its acceptance
  task automatic start_sequence(input string name, output longint start_cycle);
    load_program(name);
    source.begin_frame(name);
    sink.begin_frame(name);
    apb.write(CTRL, program_data[program_data.size() - 1]);
    start_cycle = apb.accept_cycle;
  endtask

  task automatic wait_frame(input string name);
    longint limit;
    longint waited;
    limit = 64 * longint'(sink.expected.size()) + 20000;
    waited = 0;
    while (!sink.done) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: frame not finished after %0d cycles, %0d of %0d groups out, %0d of %0d requests made",
                       name, waited, sink.count, sink.expected.size(), source.request_index, source.expected.size()));
    end
    source.check_complete();
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [31:0] unused;
    unused = version == VERSION_5_0 ? 32'hFF00_FFC0 : 32'hFF00_FFF0;
    apb.read(STATUS, status);
    if ((status & unused) != 0)
      fail($sformatf("STATUS 0x%08h has unused bits set", status));
  endtask

  // Polls STATUS until the core is out of reset and idle
  task automatic idle_sequence(output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (!status[BUSY] && !status[START_PENDING] && !status[CORE_RESET])
        break;
      polls++;
      if (polls > 200)
        fail($sformatf("STATUS stays 0x%08h, not idle", status));
    end
  endtask

  // One whole frame: START, every group and request checked, STATUS after
  task automatic frame_sequence(input string name, output longint cycles);
    logic [31:0] previous;
    int expect_overflow;
    logic [31:0] status;
    longint start_cycle;
    wait_idle(previous);
    start_frame(name, start_cycle);

    // BUSY is checked once while the output runs, where the frame is long enough
    while (sink.count == 0 && !sink.done)
      @(posedge clk);
    if (sink.expected.size() - sink.count > 256) begin
      read_status(status);
      if (!status[BUSY] && !sink.done)
        fail($sformatf("%s: STATUS 0x%08h shows no BUSY in mid-frame", name, status));
    end

    wait_frame(name);
    cycles = sink.last_cycle + 1 - start_cycle;
    wait_idle(status);
    if (status[23:16] != 8'(previous[23:16] + 1))
      fail($sformatf("%s: FRAME_COUNT went from %0d to %0d", name, previous[23:16], status[23:16]));
    expect_overflow = case_overflow(name);
    if (status[OVERFLOW] != expect_overflow[0])
      fail($sformatf("%s: STATUS.OVERFLOW is %0d, expected %0d", name, status[OVERFLOW], expect_overflow));
    $display("frame %s: %0d groups in %0d cycles, %0d beats, %0d cycles with pix_valid held", name,
             sink.expected.size(), cycles, source.beats, sink.stalled_cycles);
  endtask

  // Waits for the last group of a run of frames back to back, then checks
  // the source for the frame of that number
  task automatic wait_frames_done(input string name, input int frames, input int number);
    longint waited;
    waited = 0;
    while (sink.frames_done < frames) begin
      @(posedge clk);
      waited++;
      if (waited > 64 * longint'(sink.expected.size()) + 20000)
        fail($sformatf("%s: frame not finished after %0d cycles, %0d of %0d groups out", name, waited, sink.count,
                       sink.expected.size()));
    end
    source.check_frame_complete(number);
  endtask

  // Sequence requests. The tasks wait_idle, configure, start_frame and
  // run_frame hand their arguments to a process of their own, so that the
  // simulator, which inlines every task call, builds each sequence once.
  // Only one call of each may be in progress at a time.

  // Idle poll
  bit idle_requested = 0;
  logic [31:0] idle_response_status = 0;

  initial
    forever begin
      wait (idle_requested);
      idle_sequence(idle_response_status);
      idle_requested = 0;
    end

  task automatic wait_idle(output logic [31:0] status);
    idle_requested = 1;
    wait (!idle_requested);
    status = idle_response_status;
  endtask

  // Configuration
  bit configure_requested = 0;
  string configure_request_name = "";

  initial
    forever begin
      wait (configure_requested);
      configure_sequence(configure_request_name);
      configure_requested = 0;
    end

  task automatic configure(input string name);
    configure_request_name = name;
    configure_requested = 1;
    wait (!configure_requested);
  endtask

  // START write
  bit start_requested = 0;
  string start_request_name = "";
  longint start_response_cycle = 0;

  initial
    forever begin
      wait (start_requested);
      start_sequence(start_request_name, start_response_cycle);
      start_requested = 0;
    end

  task automatic start_frame(input string name, output longint start_cycle);
    start_request_name = name;
    start_requested = 1;
    wait (!start_requested);
    start_cycle = start_response_cycle;
  endtask

  // Whole frame
  bit frame_requested = 0;
  string frame_request_name = "";
  longint frame_response_cycles = 0;

  initial
    forever begin
      wait (frame_requested);
      frame_sequence(frame_request_name, frame_response_cycles);
      frame_requested = 0;
    end

  task automatic run_frame(input string name, output longint cycles);
    frame_request_name = name;
    frame_requested = 1;
    wait (!frame_requested);
    cycles = frame_response_cycles;
  endtask

  function automatic real lane_rate(longint cycles);
    return 4.0 * real'(sink.expected.size()) / (real'(lanes) * real'(cycles));
  endfunction

  // Power-up: both resets, then ID and an idle STATUS
  task automatic power_up();
    logic [31:0] id;
    logic [31:0] status;
    bit error;
    #0.2;
    off_edges();
    rst_n = 0;
    presetn = 0;
    #(5.0 * CORE_RESET_NS + random_ns(0.0, 10.0));
    off_edges();
    presetn = 1;
    #(random_ns(0.0, 10.0));
    off_edges();
    rst_n = 1;

    apb.read(ID, id);
    if (id[31:8] != ID_CODE || (id[7:0] != 2 && id[7:0] != 4))
      fail($sformatf("ID reads 0x%08h", id));
    lanes = id[7:0];

    // VERSION is unmapped before release 5.0
    apb.access(0, VERSION, 32'h0, version, error);
    if (error ? version != 0 : version != VERSION_5_0)
      fail($sformatf("VERSION reads 0x%08h with apb_pslverr %0d", version, error));
    wait_idle(status);
    if (status != 0)
      fail($sformatf("STATUS reads 0x%08h after reset, expected 0", status));
  endtask

  // Resets by kind: 0 core, 1 APB, 2 both
  task automatic assert_resets(input int kind);
    off_edges();
    if (kind != 1) begin
      rst_n = 0;
      source.abort();
      sink.abort();
    end
    if (kind != 0)
      presetn = 0;
  endtask

  task automatic release_resets(input int kind);
    off_edges();
    if (kind != 1)
      rst_n = 1;
    if (kind != 0)
      presetn = 1;
  endtask

  // Each reset at its minimum length, asserted together when both
  task automatic pulse_resets(input int kind);
    assert_resets(kind);
    if (kind == 0) begin
      #(CORE_RESET_NS);
      release_resets(0);
    end else begin
      #(APB_RESET_NS);
      release_resets(1);
      if (kind == 2) begin
        #(CORE_RESET_NS - APB_RESET_NS);
        release_resets(0);
      end
    end
  endtask

  // After a core reset STATUS reads 0 once CORE_RESET has cleared
  task automatic expect_reset_status();
    logic [31:0] status;
    wait_idle(status);
    if (status != 0)
      fail($sformatf("STATUS reads 0x%08h after a core reset", status));
  endtask

  // No transfer may start on any port for this many cycles
  task automatic expect_quiet(input int count);
    source.abort();
    sink.abort();
    wait_cycles(count);
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // The workload, and its cycle count against the throughput limit and
  // against the count recorded in the specification (a performance
  // regression bound, with the evaluator round's phase as the only slack)
  task automatic test_workload();
    longint cycles;
    longint bound;
    configure("workload");
    run_frame("workload", cycles);
    $display("FIGURE pixels_per_lane_cycle %0.4f", lane_rate(cycles));
    $display("FIGURE cycles %0d", cycles);
    if (lane_rate(cycles) < WORKLOAD_LIMIT)
      fail($sformatf("workload: %0.4f pixels per lane and cycle, below the limit of %0.2f",
                     lane_rate(cycles), WORKLOAD_LIMIT));
    bound = (lanes == 2 ? WORKLOAD_CYCLES_2 : WORKLOAD_CYCLES_4) + ROUND_SLACK;
    if (cycles > bound)
      fail($sformatf("workload: %0d cycles at %0d lanes, above the regression bound of %0d", cycles, lanes, bound));
  endtask

  // Random back-pressure on both sides, the last group refused three times
  task automatic test_backpressure();
    longint cycles;
    sink.ready_percent = 55;
    sink.hold_last = 1;
    source.ready_percent = 50;
    source.gap_percent = 25;
    configure("small");
    run_frame("small", cycles);
    sink.ready_percent = 75;
    source.ready_percent = 80;
    source.gap_percent = 10;
    configure("random");
    run_frame("random", cycles);
  endtask

  // Positions beyond the lens field and the source: the border case, then
  // THETA_MAX one node's angle away, then tiles wholly beyond the source's
  // left and lower edges
  task automatic test_border();
    longint cycles;
    sink.ready_percent = 80;
    source.ready_percent = 80;
    configure("border");
    run_frame("border", cycles);
    configure("theta_edge");
    run_frame("theta_edge", cycles);
    configure("outside");
    run_frame("outside", cycles);
  endtask

  task automatic test_view(input string name, input int ready_percent);
    longint cycles;
    sink.ready_percent = ready_percent;
    source.ready_percent = ready_percent;
    configure(name);
    run_frame(name, cycles);
    if (name == "minify" || name == "curve")
      $display("FIGURE %s_pixels_per_lane_cycle %0.4f", name, lane_rate(cycles));
  endtask

  // Core reset with a group refused on the east port and beats owed on the west port
  task automatic test_core_reset();
    logic [31:0] status;
    longint start_cycle;
    longint cycles;
    int waited;
    configure("random");
    wait_idle(status);
    start_frame("random", start_cycle);

    // Beats are held back until a request is owed, then the east port is
    // refused until a group waits there. Tried again further on in the frame
    // when the output has run dry meanwhile.
    for (int attempt = 0; attempt < 8; attempt++) begin
      while (sink.count < (attempt + 2) * sink.expected.size() / 10 && !sink.done)
        @(posedge clk);
      source.paused = 1;
      waited = 0;
      while (source.outstanding == 0 && !sink.done && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (sink.done || source.outstanding == 0)
        break;
      sink.forced_low = 1;
      waited = 0;
      while (!(sink.waiting && pix_valid) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (sink.waiting && pix_valid)
        break;
      source.paused = 0;
      sink.forced_low = 0;
    end
    if (!(sink.waiting && pix_valid && source.outstanding > 0))
      fail("core_reset: never a group waiting on the east port while a request is owed");
    wait_cycles(3);
    $display("core reset after %0d groups, %0d requests owe beats", sink.count, source.outstanding);

    // Ready is offered on both ports for the whole reset
    #(random_ns(0.05, 0.9) * period_ns);
    assert_resets(0);
    sink.forced_low = 0;
    sink.set_ready_now(1);
    source.paused = 0;

    // The APB side sees the reset at once and refuses a START. The other
    // STATUS bits follow through their synchronizers, so they are read last.
    read_status(status);
    if (!status[CORE_RESET])
      fail($sformatf("STATUS reads 0x%08h just after rst_n is asserted", status));
    apb.write(CTRL, 32'h1, 1);
    read_status(status);
    if (status != (1 << CORE_RESET))
      fail($sformatf("STATUS reads 0x%08h while rst_n is asserted", status));
    #(random_ns(0.0, 10.0));
    release_resets(0);

    // First cycle after the reset: both ports offer, nothing may move
    expect_quiet(400);
    expect_reset_status();
    run_frame("random", cycles);
  endtask

  // APB reset alone in mid-frame: the frame finishes on its captured configuration
  task automatic test_apb_reset();
    logic [31:0] status;
    logic [31:0] data;
    longint start_cycle;
    longint cycles;
    sink.ready_percent = 70;
    source.ready_percent = 70;
    configure("small");
    wait_idle(status);
    start_frame("small", start_cycle);

    while (sink.count < sink.expected.size() / 3 && !sink.done)
      @(posedge clk);
    if (sink.done)
      fail("apb_reset: the frame ended before the reset");
    #(random_ns(0.0, 10.0));
    assert_resets(1);
    apb.offer_in_reset(OUT_SIZE, 32'hFFFF_FFFF);
    #(APB_RESET_NS + random_ns(5.0, 15.0));
    release_resets(1);
    apb.release_bus();

    // A transfer in the first cycle after the reset
    apb.read(ID, data);
    if (data[31:8] != ID_CODE)
      fail($sformatf("ID reads 0x%08h in the first access after the APB reset", data));
    read_status(status);
    if (!status[BUSY] && sink.expected.size() - sink.count > 64)
      fail($sformatf("STATUS 0x%08h shows no BUSY after the APB reset in mid-frame", status));
    for (logic [11:0] address = 12'h008; address <= BORDER; address += 4) begin
      apb.read(address, data);
      if (data != 0)
        fail($sformatf("register 0x%03h reads 0x%08h after the APB reset", address, data));
    end

    wait_frame("small");
    wait_idle(status);
    if (status[23:16] != 1)
      fail($sformatf("FRAME_COUNT is %0d after the frame under APB reset", status[23:16]));
    configure("tiny");
    run_frame("tiny", cycles);
    test_mode_resets();
  endtask

  // With test_mode high and scan_en low the design works as in functional
  // operation, except that each reset pin bypasses its synchronizer: the APB
  // port is held from the moment presetn falls to the first pclk edge after
  // it rises, and CORE_RESET follows rst_n
  task automatic test_mode_resets();
    logic [31:0] status;
    logic [31:0] data;
    longint cycles;
    off_edges();
    test_mode = 1;
    configure("tiny");
    apb.read(OUT_SIZE, data);
    if (data != program_data[0])
      fail($sformatf("test mode: OUT_SIZE reads 0x%08h after writing 0x%08h", data, program_data[0]));

    // APB reset: apb_pready falls with the pin and rises at the first pclk
    // edge after it, the registers clear and FRAME_COUNT is kept
    read_status(status);
    assert_resets(1);
    #0.005;
    if (apb_pready !== 1'b0)
      fail("test mode: apb_pready high while presetn is asserted");
    #(APB_RESET_NS);
    release_resets(1);
    @(posedge pclk);
    #0.005;
    if (apb_pready !== 1'b1)
      fail("test mode: apb_pready low after the first pclk edge once presetn is released");
    for (logic [11:0] address = 12'h008; address <= BORDER; address += 4) begin
      apb.read(address, data);
      if (data != 0)
        fail($sformatf("test mode: register 0x%03h reads 0x%08h after the APB reset", address, data));
    end
    read_status(data);
    if (data != status)
      fail($sformatf("test mode: STATUS reads 0x%08h after the APB reset, 0x%08h before", data, status));

    // A frame, then a core reset: CORE_RESET is set in the reset and clear
    // in the first transfer after it
    configure("tiny");
    run_frame("tiny", cycles);
    assert_resets(0);
    read_status(status);
    if (!status[CORE_RESET])
      fail($sformatf("test mode: STATUS reads 0x%08h just after rst_n is asserted", status));
    read_status(status);
    if (status != (1 << CORE_RESET))
      fail($sformatf("test mode: STATUS reads 0x%08h while rst_n is asserted", status));
    release_resets(0);
    read_status(status);
    if (status != 0)
      fail($sformatf("test mode: STATUS reads 0x%08h in the first transfer after rst_n is released", status));
    expect_quiet(300);
    run_frame("tiny", cycles);
    off_edges();
    test_mode = 0;
  endtask

  // First pclk edge after time t
  function automatic realtime pclk_edge_after(input realtime t);
    return pclk_origin + 10.0 * $ceil((t - pclk_origin) / 10.0);
  endfunction

  // A write whose access phase meets a 10 ns APB reset, asserted 3 ns after
  // the pclk edge that ends the setup phase. The master drops it after the
  // first pclk edge of the reset, or holds it and it completes once
  // apb_pready has risen. Returns the time presetn fell.
  task automatic write_in_reset(input logic [11:0] address, input logic [31:0] data, input bit hold,
                                input bit expect_error, output realtime fall_time);
    bit completed;
    bit error;
    realtime rise_time;
    realtime ready_time;
    fork
      apb.write_across_reset(address, data, hold, completed, error);
      begin
        wait (apb_penable);
        #2.0;
        assert_resets(1);
        fall_time = $realtime;
        #0.005;
        if (apb_pready !== 1'b0)
          fail("apb_reset_access: apb_pready is high 5 ps after presetn falls");
        #(APB_RESET_NS - 0.005);
        release_resets(1);
        rise_time = $realtime;
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
          @(posedge pclk);
          #0.005;
          if (apb_pready !== (edge_number == 3))
            fail($sformatf("apb_reset_access: apb_pready is %b after pclk edge %0d once presetn rises", apb_pready,
                           edge_number));
        end
        ready_time = $realtime - 0.005;
      end
    join

    if (!hold && completed)
      fail($sformatf("apb_reset_access: the write to 0x%03h completed though the master dropped it in the reset",
                     address));
    if (hold && (!completed || apb.accept_time > ready_time + 10.001 || apb.accept_time < ready_time + 9.999
                 || error != expect_error))
      fail($sformatf("apb_reset_access: the write of 0x%08h to 0x%03h held through the reset completed %0.3f ns after apb_pready rose with apb_pslverr %0d, expected one pclk period after with %0d",
                     data, address, apb.accept_time - ready_time, error, expect_error));
    if (hold)
      $display("apb_reset_access: write of 0x%08h to 0x%03h held through the reset completes at pclk edge %0d after presetn rises, apb_pslverr %0d",
               data, address, int'((apb.accept_time - pclk_edge_after(rise_time)) / 10.0) + 1, error);
  endtask

  // START whose access phase meets the APB reset. No frame may start,
  // whether the master drops the transfer or holds it. The source refuses
  // requests meanwhile, so that a frame shows as src_req_valid held high.
  task automatic start_in_reset(input bit hold);
    logic [31:0] previous;
    logic [31:0] status;
    realtime fall_time;
    string master;
    master = hold ? "held through" : "dropped in";
    configure("tiny");
    wait_idle(previous);
    source.ready_percent = 0;
    write_in_reset(CTRL, 32'h1, hold, 1, fall_time);

    for (int waited = 0; waited < 1000; waited++) begin
      @(posedge clk);
      if (src_req_valid !== 1'b0 || pix_valid !== 1'b0)
        fail($sformatf("apb_reset_access: src_req_valid %b and pix_valid %b %0.1f ns after presetn fell, a START %s the reset",
                       src_req_valid, pix_valid, $realtime - fall_time, master));
    end
    source.ready_percent = 100;
    read_status(status);
    if (status != previous)
      fail($sformatf("apb_reset_access: STATUS reads 0x%08h after a START %s the reset, 0x%08h before", status, master,
                     previous));
  endtask

`ifdef GDC_IRQ_PORT
  realtime irq_fall_time = 0;
  int irq_falls = 0;

  always @(negedge irq) begin
    irq_fall_time = $realtime;
    irq_falls++;
  end

  // Writes of IRQ_ENABLE and IRQ_STATUS whose access phase meets the APB
  // reset, with FRAME_END pending from the frame before. The reset forces
  // irq low as presetn falls, and neither write may move it otherwise.
  task automatic interrupt_in_reset(input bit hold);
    logic [31:0] data;
    longint cycles;
    realtime begun;
    realtime fall_time;
    int falls;
    string master;
    master = hold ? "held through" : "dropped in";

    // IRQ_ENABLE set with irq low
    apb.read(IRQ_STATUS, data);
    if (!data[FRAME_END])
      fail($sformatf("apb_reset_access: IRQ_STATUS reads 0x%08h after a frame", data));
    apb.write(IRQ_ENABLE, 32'h0);
    begun = $realtime;
    falls = irq_falls;
    write_in_reset(IRQ_ENABLE, 32'h7, hold, 0, fall_time);
    wait_cycles(20);
    if (irq !== 1'b0 || irq_rise_time > begun || irq_falls != falls)
      fail($sformatf("apb_reset_access: irq rose at pclk edge %0d after presetn fell (%0d falls), for an IRQ_ENABLE write of 0x7 %s the reset with FRAME_END pending",
                     int'((irq_rise_time - pclk_edge_after(fall_time)) / 10.0) + 1, irq_falls - falls, master));
    apb.read(IRQ_ENABLE, data);
    if (data != (hold ? 32'h7 : 32'h0))
      fail($sformatf("apb_reset_access: IRQ_ENABLE reads 0x%08h after a write of 0x7 %s the reset", data, master));
    apb.read(IRQ_STATUS, data);
    if (data != 0)
      fail($sformatf("apb_reset_access: IRQ_STATUS reads 0x%08h after the APB reset", data));
    apb.write(IRQ_ENABLE, 32'h0);

    // IRQ_STATUS cleared with irq high
    configure("tiny");
    run_frame("tiny", cycles);
    apb.write(IRQ_ENABLE, 1 << FRAME_END);
    if (irq !== 1'b1)
      fail("apb_reset_access: irq low with FRAME_END pending and enabled");
    begun = $realtime;
    falls = irq_falls;
    write_in_reset(IRQ_STATUS, 32'h7, hold, 0, fall_time);
    wait_cycles(20);
    if (irq !== 1'b0 || irq_rise_time > begun || irq_falls != falls + 1 || irq_fall_time > fall_time + 0.001
        || irq_fall_time < fall_time - 0.001)
      fail($sformatf("apb_reset_access: irq fell %.3f ns after presetn fell (%0d falls), for an IRQ_STATUS write %s the reset; the reset forces it low as presetn falls",
                     irq_fall_time - fall_time, irq_falls - falls, master));
    apb.read(IRQ_ENABLE, data);
    if (data != 0)
      fail($sformatf("apb_reset_access: IRQ_ENABLE reads 0x%08h after the APB reset", data));
    apb.read(IRQ_STATUS, data);
    if (data != 0)
      fail($sformatf("apb_reset_access: IRQ_STATUS reads 0x%08h after a write of 0x7 %s the reset", data, master));
  endtask
`endif

  // Writes whose access phase meets the APB reset, from a master that drops
  // them and from one that holds them through it, each followed by a frame
  task automatic test_apb_reset_access();
    longint cycles;
    for (int hold = 0; hold < 2; hold++) begin
      start_in_reset(hold);
      configure("tiny");
      run_frame("tiny", cycles);
`ifdef GDC_IRQ_PORT
      interrupt_in_reset(hold);
      configure("tiny");
      run_frame("tiny", cycles);
`endif
    end
  endtask

  // One reset pulse delay_ns after the START write is accepted. A core reset
  // leaves the core idle. An APB reset alone lets the frame run to its end
  // on the configuration it captured, after which the registers are written
  // again.
  task automatic reset_trial(input int kind, input real delay_ns);
    logic [31:0] status;
    logic [31:0] previous;
    longint start_cycle;
    wait_idle(previous);
    start_frame("tiny", start_cycle);
    if (apb.accept_time + delay_ns > $realtime)
      #(apb.accept_time + delay_ns - $realtime);
    if (sink.done) begin
      source.check_complete();
      wait_idle(status);
    end

    pulse_resets(kind);
    if (kind == 1) begin
      if (sink.active)
        wait_frame("tiny");
      wait_idle(status);
      if (status[23:16] != 8'(previous[23:16] + 1))
        fail($sformatf("FRAME_COUNT went from %0d to %0d over a frame with an APB reset",
                       previous[23:16], status[23:16]));
    end else begin
      expect_quiet(300);
      expect_reset_status();
    end
    if (kind != 0)
      configure("tiny");
  endtask

  int starts_refused = 0;
  int starts_dropped = 0;

  // A core reset while the START write itself is on the bus. CORE_RESET is
  // set at the first pclk edge after the reset asserts, so the START is
  // refused when that edge comes before the one that samples its setup phase,
  // and otherwise completes without error but is dropped. The core stays idle
  // either way.
  task automatic reset_in_start_write(input real delay_ns);
    logic [31:0] unused;
    bit error;
    int transfers;
    realtime setup_edge;
    realtime reset_time;
    expect_reset_status();
    load_program("tiny");
    source.begin_frame("tiny");
    sink.begin_frame("tiny");
    transfers = apb.transfers;

    // A negative delay asserts the reset before the transfer begins
    if (delay_ns < 0.0) begin
      assert_resets(0);
      reset_time = $realtime;
      #(-delay_ns);
    end
    fork
      apb.access(1, CTRL, program_data[program_data.size() - 1], unused, error);
    join_none
    wait (apb_psel);
    setup_edge = $realtime + 10.0 - apb.DRIVE_NS;
    if (delay_ns >= 0.0) begin
      #(delay_ns);
      assert_resets(0);
      reset_time = $realtime;
    end
    #(CORE_RESET_NS);
    release_resets(0);
    wait (apb.transfers != transfers);
    if (apb.last_error != (reset_time < setup_edge - 10.0))
      fail($sformatf("START with a core reset %0.3f ns after its setup edge: apb_pslverr %0d",
                     reset_time - setup_edge, apb.last_error));
    if (apb.last_error)
      starts_refused++;
    else
      starts_dropped++;
    expect_quiet(300);
    expect_reset_status();
  endtask

  task automatic test_reset_lengths();
    longint cycles;
    longint frame_cycles;
    configure("tiny");
    run_frame("tiny", frame_cycles);

    // A core reset before, during and after the setup phase of the START
    pulse_resets(0);
    for (int step = 0; step < 6; step++)
      reset_in_start_write(random_ns(-25.0, 18.0));

    // Through the start handshake: a core reset in every clk cycle of its
    // first 60 ns, the APB reset alone and both resets in every pclk cycle
    // of its first 110 ns, each at a random phase within the cycle
    for (int step = 0; step < 64; step++)
      reset_trial(0, period_ns * (step + random_ns(0.05, 0.95)));
    for (int kind = 1; kind < 3; kind++)
      for (int step = 0; step < 11; step++)
        reset_trial(kind, 10.0 * (step + random_ns(0.0, 1.0)));

    // Random points of a frame
    for (int trial = 0; trial < 8; trial++)
      reset_trial(random_value() % 3, random_ns(0.0, 1.2 * period_ns * frame_cycles));

    run_frame("tiny", cycles);
    $display("START with a core reset: %0d refused, %0d dropped", starts_refused, starts_dropped);
  endtask

  // Register access rules, and programming while a frame runs
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] empty_address[4];
    logic [31:0] empty_data[4];
    logic [31:0] kept[4];
    longint start_cycle;
    longint cycles;
    logic [11:0] unmapped;
    int first_done;
    int first_frame;

    // Error responses. Release 5.0 maps 0x070 to 0x078.
    unmapped = version == VERSION_5_0 ? 12'h07C : 12'h070;
    apb.read(unmapped, data, 1);
    apb.write(unmapped, 32'h1, 1);
    if (version != VERSION_5_0) begin
      apb.read(IRQ_ENABLE, data, 1);
      apb.write(IRQ_ENABLE, 32'h1, 1);
      apb.write(VERSION, 32'h1, 1);
    end
    apb.read(12'hFFC, data, 1);
    apb.write(12'h00A, 32'h1, 1);
    apb.read(12'h009, data, 1);
    apb.write(STATUS, 32'hFFFF_FFFF, 1);
    apb.write(ID, 32'h0, 1);
    apb.read(ID, data);
    if (data[31:8] != ID_CODE || data[7:0] != lanes)
      fail($sformatf("ID reads 0x%08h after a write to it", data));
    apb.read(CTRL, data);
    if (data != 0)
      fail($sformatf("CTRL reads 0x%08h", data));
    apb.write(CTRL, 32'hFFFF_FFFE);
    expect_quiet(200);
    wait_idle(status);

    // Every field reads back, unused bits read 0
    for (logic [11:0] address = 12'h008; address <= BORDER; address += 4) begin
      apb.write(address, 32'hFFFF_FFFF);
      apb.read(address, data);
      if (data != writable_mask(address))
        fail($sformatf("register 0x%03h reads 0x%08h after writing ones", address, data));
      apb.write(address, 32'hA5C3_5A3C);
      apb.read(address, data);
      if (data != (32'hA5C3_5A3C & writable_mask(address)))
        fail($sformatf("register 0x%03h reads 0x%08h after writing 0xA5C35A3C", address, data));
      apb.write(address, 32'h0);
    end

    // START with no tile or no source pixel
    // Every size is 0 at first. Then each field of the tiny case's sizes in
    // turn is set just below its limit, the others kept.
    read_status(status);
    apb.write(CTRL, 32'h1, 1);
    configure("tiny");
    empty_address = '{OUT_SIZE, OUT_SIZE, SRC_SIZE, SRC_SIZE};
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < program_address.size(); j++)
        if (program_address[j] == empty_address[i])
          kept[i] = program_data[j];
    empty_data[0] = {kept[0][31:12], 12'd31};
    empty_data[1] = {4'd0, 12'd31, kept[1][15:0]};
    empty_data[2] = {kept[2][31:13], 13'd1};
    empty_data[3] = {3'd0, 13'd0, kept[3][15:0]};
    for (int i = 0; i < 4; i++) begin
      apb.write(empty_address[i], empty_data[i]);
      apb.write(CTRL, 32'h1, 1);
      read_status(data);
      if (data != status)
        fail($sformatf("STATUS reads 0x%08h after a START refused with 0x%08h in 0x%03h, 0x%08h before",
                       data, empty_data[i], empty_address[i], status));
      apb.write(empty_address[i], kept[i]);
    end
    expect_quiet(200);
    read_status(data);
    if (data != status)
      fail($sformatf("STATUS reads 0x%08h after the refused STARTs, 0x%08h before", data, status));

    // The next frame's configuration is written right after START
    sink.ready_percent = 80;
    configure("random");
    wait_idle(status);
    first_done = sink.frames_done;
    start_frame("random", start_cycle);
    first_frame = source.frame_number;
    configure("tiny");

    // Release 5.0 queues a START written while a frame runs. It then refuses
    // another START and every configuration write until the queued frame
    // starts, as the running frame's last group is taken.
    if (version == VERSION_5_0) begin
      sink.next_frame("tiny");
      source.next_frame("tiny");
      apb.write(CTRL, 32'h1);
      read_status(status);
      if (!status[START_QUEUED] || !status[START_PENDING] || !status[BUSY])
        fail($sformatf("apb: STATUS reads 0x%08h after a START while the frame runs", status));
      apb.write(CTRL, 32'h1, 1);
      apb.write(OUT_SIZE, 32'h0, 1);
    end else begin
      apb.write(CTRL, 32'h1, 1);
    end
    apb.read(program_address[program_address.size() - 2], data);
    if (data != (program_data[program_data.size() - 2] & writable_mask(program_address[program_address.size() - 2])))
      fail($sformatf("register 0x%03h reads 0x%08h while the frame runs", program_address[program_address.size() - 2], data));
    read_status(status);
    if (sink.frames_done != first_done || !status[BUSY])
      fail("apb: the frame ended before its programming was done; the case is too short for this run");
    if (version == VERSION_5_0) begin
      apb.read(OUT_SIZE, data);
      if (data != program_data[0])
        fail($sformatf("apb: OUT_SIZE reads 0x%08h after a write refused while a START waits", data));
      wait_frames_done("random", first_done + 1, first_frame);
      wait_frames_done("tiny", first_done + 2, first_frame + 1);
      wait_idle(status);
      if (status[23:16] != 2)
        fail($sformatf("FRAME_COUNT is %0d after a frame and the one queued behind it", status[23:16]));
    end else begin
      wait_frame("random");
      wait_idle(status);
      if (status[23:16] != 1)
        fail($sformatf("FRAME_COUNT is %0d after one frame", status[23:16]));
    end
    expect_quiet(300);
    run_frame("tiny", cycles);
  endtask

  // Source check at each frame end of a run of frames back to back
  bit sequence_watch = 0;
  int sequence_done = 0;
  int sequence_frame = 0;

  always @(posedge clk)
    if (sequence_watch && sink.frames_done != sequence_done) begin
      source.check_frame_complete(sequence_frame);
      sequence_done++;
      sequence_frame++;
    end

  // Waits for the interrupt, then for the driver's latency from its rise,
  // and clears the enabled bits that are set
  task automatic wait_interrupt(input real latency_ns, input logic [31:0] enable);
    logic [31:0] pending;
    longint waited;
    waited = 0;
    while (irq !== 1'b1) begin
      @(posedge pclk);
      waited++;
      if (waited > 10000)
        fail("sequence: no interrupt within 100 us");
    end
    if (irq_rise_time + latency_ns > $realtime)
      #(irq_rise_time + latency_ns - $realtime);
    apb.read(IRQ_STATUS, pending);
    if ((pending & enable) == 0)
      fail($sformatf("sequence: irq is high with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%08h", pending, enable));
    apb.write(IRQ_STATUS, pending & enable);
  endtask

  // Four views of the workload's geometry back to back, each on its own
  // source image and registers, under one driver model:
  //   queue      the next view written and its START queued from the
  //              START_TAKEN interrupt, 2 us after irq rises
  //   frame_end  each view started from the FRAME_END interrupt, 2 us after
  //   slow       as queue, with 20 us, longer than a view
  //   poll       STATUS polled, no interrupt, on any part
  // The checkers take each view's groups and requests after the last
  // group of the view before it.
  task automatic test_sequence();
    string driver;
    string views[4];
    real latency_ns;
    logic [31:0] enable;
    logic [31:0] previous;
    logic [31:0] status;
    longint start_cycle;
    longint cycles;
    longint groups;
    int first_done;
    int first_frame;

    views = '{"sequence0", "sequence1", "sequence2", "sequence3"};
    driver = "queue";
    void'($value$plusargs("driver=%s", driver));
    case (driver)
      "queue": begin latency_ns = 2000.0; enable = 1 << START_TAKEN; end
      "frame_end": begin latency_ns = 2000.0; enable = 1 << FRAME_END; end
      "slow": begin latency_ns = 20000.0; enable = 1 << START_TAKEN; end
      "poll": begin latency_ns = 0.0; enable = 0; end
      default: fail({"sequence: unknown driver ", driver});
    endcase
    if (enable != 0 && version != VERSION_5_0)
      fail($sformatf("sequence: driver %s needs the START queue and irq of VERSION 0x%08h, the part reads 0x%08h",
                     driver, VERSION_5_0, version));
`ifndef GDC_IRQ_PORT
    if (enable != 0)
      fail("sequence: the bench was built without GDC_IRQ_PORT, so irq is not connected");
`endif

    groups = 0;
    for (int view = 0; view < 4; view++)
      groups += case_info(views[view], "groups", 0);
    wait_idle(previous);
    if (enable != 0) begin
      apb.write(IRQ_STATUS, 32'h7);
      apb.write(IRQ_ENABLE, enable);
    end
    first_done = sink.frames_done;
    configure(views[0]);
    start_frame(views[0], start_cycle);
    first_frame = source.frame_number;
    sequence_done = first_done;
    sequence_frame = first_frame;
    sequence_watch = 1;

    // The poll driver arms the checkers for the next view while the view
    // before runs, so that they switch at its last group as for a queued START
    for (int view = 1; view < 4; view++) begin
      if (enable == 0) begin
        sink.next_frame(views[view]);
        source.next_frame(views[view]);
        wait_frames_done(views[view - 1], first_done + view, first_frame + view - 1);
        wait_idle(status);
        configure(views[view]);
      end else begin
        wait_interrupt(latency_ns, enable);
        configure(views[view]);
        sink.next_frame(views[view]);
        source.next_frame(views[view]);
      end
      apb.write(CTRL, 32'h1);
    end

    wait_frames_done(views[3], first_done + 4, first_frame + 3);
    cycles = sink.last_cycle + 1 - start_cycle;
    sequence_watch = 0;
    wait_idle(status);
    if (status[23:16] != 8'(previous[23:16] + 4) || status[OVERFLOW])
      fail($sformatf("sequence: STATUS reads 0x%08h after four views, 0x%08h before", status, previous));
    if (enable != 0) begin
      apb.write(IRQ_ENABLE, 32'h0);
      apb.write(IRQ_STATUS, 32'h7);
    end
    $display("sequence: driver %s, %0d groups in %0d cycles", driver, groups, cycles);
    $display("FIGURE sequence_pixels_per_lane_cycle %0.4f", 4.0 * real'(groups) / (real'(lanes) * real'(cycles)));
  endtask

  // Tests of the START queue and the interrupt, which only the bench of
  // release 1.1 on includes. Without them each fails when called.
`ifndef GDC_TB_QUEUE_TESTS
  task automatic test_queue();
    fail("queue: not written");
  endtask

  task automatic test_queue_resets();
    fail("queue_resets: not written");
  endtask
`endif

  //--------------------------------------------------------------------------

  function automatic real test_watchdog_us(input string name);
    case (name)
      "workload": return 200.0;
      "reset_lengths": return 400.0;
      "sequence": return 400.0;
      "queue": return 200.0;
      "queue_resets": return 250.0;
      default: return 150.0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "slope20": test_view("slope20", 100);
      "rot90": test_view("rot90", 60);
      "minify": test_view("minify", 100);
      "overflow8": test_view("overflow8", 100);
      "border": test_border();
      "curve": test_view("curve", 100);
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb_reset_access": test_apb_reset_access();
      "reset_lengths": test_reset_lengths();
      "apb": test_apb();
      "sequence": test_sequence();
      "queue": test_queue();
      "queue_resets": test_queue_resets();
      default: fail({"unknown test ", name});
    endcase
  endtask

  function automatic int unsigned name_seed(input string name);
    int unsigned value;
    value = 0;
    for (int i = 0; i < name.len(); i++)
      value = value * 31 + name[i];
    return value;
  endfunction

  // Each test of a list starts from both resets with the settings of a run
  // of its own, seeded from its own name unless +seed is given
  task automatic next_test(input string name);
    source.abort();
    sink.abort();
    sink.ready_percent = 100;
    sink.hold_last = 0;
    sink.forced_low = 0;
    source.ready_percent = 100;
    source.gap_percent = 0;
    source.paused = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = name_seed(name);
    random_state = seed_state(seed, 32'h0BE5_C0DE);
    source.random_state = seed_state(seed, 32'h5A17_0E11);
    sink.random_state = seed_state(seed, 32'h0E57_F00D);
    $display("test %s, seed %0d", name, seed);
    power_up();
  endtask

  string tests[$];

  initial begin
    int first;
    if (!$value$plusargs("test=%s", test))
      fail("no +test given");
    first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        if (i == first)
          fail({"empty test name in +test=", test});
        tests.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed))
      seed = name_seed(tests[0]);
    random_state = seed_state(seed, 32'h0BE5_C0DE);
    source.random_state = seed_state(seed, 32'h5A17_0E11);
    sink.random_state = seed_state(seed, 32'h0E57_F00D);

    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    pclk_origin = random_ns(1.0, 9.0);
    foreach (tests[i])
      watchdog_us += test_watchdog_us(tests[i]);
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", tests[0], seed, period_ns, pclk_origin);
    clocks_running = 1;

    power_up();
    foreach (tests[i]) begin
      if (i > 0)
        next_test(tests[i]);
      run_test(tests[i]);
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test, watchdog_us));
  end

endmodule
