// START queue and interrupt runs of release 5.0, included inside gdc_tb
`ifndef GDC_TB_QUEUE_SVH
`define GDC_TB_QUEUE_SVH
`define GDC_TB_QUEUE_TESTS

  localparam int NO_EDGE = -1000;
  localparam logic [31:0] ALL_EVENTS = 32'h7;

  // pclk edges, numbered from the first one
  realtime pclk_first = -1.0;

  always @(posedge pclk)
    if (pclk_first < 0.0)
      pclk_first = $realtime;

  function automatic longint pclk_edge_now();
    return longint'($floor(($realtime - pclk_first) / 10.0 + 0.0001));
  endfunction

  function automatic realtime pclk_edge_time(input longint n);
    return pclk_first + 10.0 * n;
  endfunction

  function automatic realtime clk_edge_after(input realtime t);
    return clk_rise + period_ns * $ceil((t - clk_rise) / period_ns - 0.0001);
  endfunction

  task automatic wait_until(input realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // Edge number of time t counted from edge0; t must fall on a pclk edge
  function automatic int edge_from(input realtime t, input longint edge0);
    real edges;
    edges = (t - pclk_edge_time(edge0)) / 10.0;
    if (edges - $floor(edges + 0.5) > 0.0001 || $floor(edges + 0.5) - edges > 0.0001)
      fail($sformatf("queue: irq changed at %t, not on a pclk edge", t));
    return int'($floor(edges + 0.5));
  endfunction

  // irq monitor
  bit irq_watch = 0;
  realtime irq_up = -1.0;
  realtime irq_down = -1.0;

  always @(posedge irq)
    irq_up = $realtime;

  always @(negedge irq)
    irq_down = $realtime;

  // irq leaves a pclk flop and changes only at pclk edges, except that the
  // APB reset forces it low as presetn falls
  always @(irq)
    if (irq_watch && presetn && $realtime != pclk_rise)
      fail($sformatf("irq changed to %b between pclk edges", irq));

  always @(negedge presetn) begin
    #0.001;
    if (irq_watch && irq !== 1'b0)
      fail("irq is still high 1 ps after presetn fell");
  end

  // irq is 0 after every pclk edge from the second after presetn falls to
  // the third after it rises
  int edges_since_fall = 0;
  int edges_since_rise = 100;

  always @(negedge presetn) begin
    edges_since_fall = 0;
    edges_since_rise = 0;
  end

  always @(posedge pclk) begin
    edges_since_fall++;
    if (presetn)
      edges_since_rise++;
    #0.01;
    if (irq_watch && ($isunknown(irq) || (irq && edges_since_fall >= 2 && (!presetn || edges_since_rise <= 3))))
      fail($sformatf("irq is %b after pclk edge %0d of the APB reset", irq, edges_since_fall));
  end

  // No IRQ_STATUS bit sets while CORE_RESET is active: from the second pclk
  // edge after rst_n falls to the second after it rises, irq never rises
  int core_edges_since_fall = 100;
  int core_edges_since_rise = 100;

  always @(negedge rst_n) begin
    core_edges_since_fall = 0;
    core_edges_since_rise = 0;
  end

  always @(posedge pclk) begin
    core_edges_since_fall++;
    if (rst_n)
      core_edges_since_rise++;
    #0.01;
    if (irq_watch && irq_up > $realtime - 0.02 && core_edges_since_fall >= 2 && core_edges_since_rise <= 2)
      fail($sformatf("irq rose at pclk edge %0d of the core reset", core_edges_since_fall));
  end

  // Time of the last group's handshake
  realtime last_group_time = 0;

  always @(posedge clk)
    if (pix_valid && pix_ready && pix_last)
      last_group_time = $realtime;

  // A transfer whose setup phase is sampled at pclk edge `setup`, so that a
  // write completes at setup + 1
  task automatic access_at(input longint setup, input bit write, input logic [11:0] address,
                           input logic [31:0] data, output logic [31:0] read_data, output bit error);
    realtime start;
    start = pclk_edge_time(setup - 2) + 2.0;
    if (start < $realtime)
      fail($sformatf("queue: the transfer to 0x%03h comes too late for its setup at pclk edge %0d", address, setup));
    wait_until(start);
    apb.access(write, address, data, read_data, error);
    if (apb.accept_time > pclk_edge_time(setup + 1) + 0.001 || apb.accept_time < pclk_edge_time(setup + 1) - 0.001)
      fail($sformatf("queue: the transfer to 0x%03h completed at %t, not at pclk edge %0d", address, apb.accept_time,
                     setup + 1));
  endtask

  // IRQ_STATUS and IRQ_ENABLE read back, and irq against them
  task automatic expect_interrupt(input logic [31:0] status, input logic [31:0] enable, input string where);
    logic [31:0] status_read;
    logic [31:0] enable_read;
    apb.read(IRQ_STATUS, status_read);
    apb.read(IRQ_ENABLE, enable_read);
    if (status_read != status || enable_read != enable || irq !== |(status & enable))
      fail($sformatf("%s: IRQ_STATUS 0x%08h, IRQ_ENABLE 0x%08h, irq %b; expected 0x%08h, 0x%08h, %b", where,
                     status_read, enable_read, irq, status, enable, |(status & enable)));
  endtask

  //--------------------------------------------------------------------------
  // Frames held at their last group and let go at a chosen clk edge

  realtime release_time = 0;
  bit release_armed = 0;
  bit release_cancel = 0;
  bit release_rehold = 1;

  initial
    forever begin
      wait (release_armed);
      wait_until(release_time - 0.3);
      if (!release_cancel) begin
        if (!(pix_valid && pix_last && sink.hold_final))
          fail("queue: the last group is not held when it is to be released");
        sink.hold_final = 0;
        sink.set_ready_now(1);
        wait_until(release_time + 0.1);
      end
      sink.hold_final = release_rehold;
      release_armed = 0;
    end

  task automatic schedule_release(input realtime target);
    release_time = clk_edge_after(target);
    release_armed = 1;
  endtask

  task automatic wait_last_held();
    longint waited;
    waited = 0;
    if (!sink.hold_final)
      fail("queue: waiting for a held last group with hold_final off");
    do begin
      @(posedge clk);
      #0.1;
      waited++;
      if (waited > 200000)
        fail($sformatf("%s: last group not offered after %0d cycles", sink.case_name, waited));
    end while (!(pix_valid && pix_last && sink.active && sink.count == sink.expected.size() - 1));
  endtask

  // Source frame number of the running frame, and frames finished since the
  // last core reset
  int running_number = 0;
  int finished = 0;

  // START with no frame running, its last group to be held
  task automatic start_held(input string name);
    longint start_cycle;
    sink.hold_final = 1;
    start_frame(name, start_cycle);
    running_number = source.frame_number;
  endtask

  //--------------------------------------------------------------------------
  // One frame end. The running frame's last group is taken at the first clk
  // edge trial_release_ns after pclk edge 0 (edge0), so the crossings meet the
  // same pclk edges in every trial. A START can be queued to complete at edge
  // trial_queue_edge, followed by a STATUS read two edges later and by a
  // refused BORDER write. The action is a read whose setup phase ends at
  // trial_action_edge, a write or START that completes there, or a reset
  // pulse trial_reset_ns after that edge.

  localparam int ACTION_NONE = 0;
  localparam int ACTION_READ = 1;
  localparam int ACTION_WRITE = 2;
  localparam int ACTION_START = 3;
  localparam int ACTION_RESET = 4;

  string trial_queued = "";
  int trial_queue_edge = 0;
  bit trial_refused_write = 0;
  bit trial_clear = 1;
  int trial_action = ACTION_NONE;
  int trial_action_edge = 0;
  logic [11:0] trial_address = 0;
  logic [31:0] trial_data = 0;
  string trial_started = "";
  real trial_release_ns = 0.2;
  int trial_reset_kind = 0;
  real trial_reset_ns = 5.0;

  logic [31:0] trial_read = 0;
  bit trial_error = 0;
  logic [31:0] trial_queue_status = 0;
  int trial_rise = NO_EDGE;
  int trial_fall = NO_EDGE;
  longint trial_edge0 = 0;
  realtime trial_reset_time = 0;
  bit trial_aborted = 0;

  task automatic trial_access(input longint setup);
    if (trial_action == ACTION_START) begin
      sink.next_frame(trial_started);
      source.next_frame(trial_started);
    end
    if (trial_action == ACTION_RESET) begin
      wait_until(pclk_edge_time(setup) + trial_reset_ns);
      off_edges();
      trial_reset_time = $realtime;
      if (trial_reset_kind != 1) begin
        trial_aborted = 1;
        release_cancel = release_armed;
      end
      pulse_resets(trial_reset_kind);
    end else begin
      access_at(setup, trial_action != ACTION_READ, trial_address, trial_data, trial_read, trial_error);
    end
  endtask

  task automatic queue_trial();
    longint edge0;
    longint queue_setup;
    longint action_setup;
    int done;
    realtime begun;
    logic [31:0] data;
    bit error;

    wait_last_held();
    if (trial_clear) begin
      apb.write(IRQ_STATUS, ALL_EVENTS);
      apb.write(CTRL, 32'h2);
    end
    if (trial_queued != "") begin
      sink.next_frame(trial_queued);
      source.next_frame(trial_queued);
    end
    edge0 = pclk_edge_now() + 16;
    trial_edge0 = edge0;
    trial_aborted = 0;
    release_cancel = 0;
    begun = $realtime;
    done = sink.frames_done;
    schedule_release(pclk_edge_time(edge0) + trial_release_ns);
    queue_setup = edge0 + trial_queue_edge - 1;
    action_setup = edge0 + trial_action_edge - (trial_action == ACTION_READ || trial_action == ACTION_RESET ? 0 : 1);

    fork
      begin
        if (trial_action != ACTION_NONE && (trial_queued == "" || action_setup < queue_setup))
          trial_access(action_setup);
        if (trial_queued != "") begin
          access_at(queue_setup, 1, CTRL, 32'h1, data, error);
          if (error)
            fail($sformatf("queue: START completing at pclk edge %0d of the frame end refused", trial_queue_edge));
          if (trial_action != ACTION_RESET)
            access_at(queue_setup + 3, 0, STATUS, 32'h0, trial_queue_status, error);
          if (trial_refused_write) begin
            access_at(queue_setup + 6, 1, BORDER, 32'h0010_FF80, data, error);
            if (!error)
              fail("queue: BORDER write accepted while a START waits");
          end
          if (trial_action != ACTION_NONE && action_setup >= queue_setup)
            trial_access(action_setup);
        end
      end
      begin
        while (sink.frames_done == done && !trial_aborted)
          @(posedge clk);
        if (!trial_aborted) begin
          source.check_frame_complete(running_number);
          finished++;
        end
      end
    join

    if (!release_cancel && (last_group_time > release_time + 0.001 || last_group_time < release_time - 0.001))
      fail($sformatf("queue: last group taken at %t, expected at %t", last_group_time, release_time));
    wait_until(pclk_edge_time(edge0 + (trial_queue_edge > 0 ? trial_queue_edge + 14 : 14)) + 0.5);
    trial_rise = irq_up > begun ? edge_from(irq_up, edge0) : NO_EDGE;
    // A fall forced by the trial's APB reset has no pclk edge
    if (irq_down > begun && !(trial_action == ACTION_RESET && trial_reset_kind != 0 && irq_down == trial_reset_time))
      trial_fall = edge_from(irq_down, edge0);
    else
      trial_fall = NO_EDGE;
    if (trial_queued != "")
      running_number++;
    trial_queued = "";
    trial_refused_write = 0;
    trial_clear = 1;
    trial_action = ACTION_NONE;
    trial_release_ns = 0.2;
  endtask

  //--------------------------------------------------------------------------
  // test_queue

  task automatic expect_version(input string name);
    logic [31:0] data;
    bit error;
    apb.access(0, VERSION, 32'h0, data, error);
    if (error || data != VERSION_5_0)
      fail($sformatf("%s: VERSION reads 0x%08h with apb_pslverr %0d; this run needs release 5.0 (0x%08h)", name,
                     data, error, VERSION_5_0));
  endtask

  // Register map of release 5.0
  task automatic queue_registers();
    logic [31:0] data;
    logic [11:0] unmapped[8];
    unmapped = '{12'h07C, 12'h080, 12'h0FC, 12'hFFC, 12'h071, 12'h072, 12'h077, 12'h07A};
    apb.write(VERSION, 32'h0, 1);
    apb.read(VERSION, data);
    if (data != VERSION_5_0)
      fail($sformatf("queue: VERSION reads 0x%08h after a write to it", data));
    foreach (unmapped[i]) begin
      apb.read(unmapped[i], data, 1);
      apb.write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    expect_interrupt(0, 0, "queue: after reset");

    apb.write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_interrupt(0, ALL_EVENTS, "queue: IRQ_ENABLE written with ones");
    apb.write(IRQ_ENABLE, 32'hA5C3_5A3C);
    expect_interrupt(0, 32'h4, "queue: IRQ_ENABLE written with 0xA5C35A3C");
    apb.write(IRQ_ENABLE, 32'h5A3C_A5C3);
    expect_interrupt(0, 32'h3, "queue: IRQ_ENABLE written with 0x5A3CA5C3");
    apb.write(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_interrupt(0, 32'h3, "queue: IRQ_STATUS cleared while 0");
    apb.write(IRQ_ENABLE, 32'h0);

    read_status(data);
    if (data != 0)
      fail($sformatf("queue: STATUS reads 0x%08h after reset", data));
  endtask

  // A read with apb_pwdata driven, which APB leaves free during a read
  task automatic read_with_data(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge pclk);
    #1.0;
    apb.psel = 1;
    apb.penable = 0;
    apb.pwrite = 0;
    apb.paddr = address;
    apb.pwdata = data;
    @(posedge pclk);
    #1.0;
    apb.penable = 1;
    @(posedge pclk);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("queue: read of 0x%03h with apb_pwdata 0x%08h: apb_pready %b, apb_pslverr %b", address, data,
                     apb_pready, apb_pslverr));
    read_data = apb_prdata;
    #1.0;
    apb.psel = 0;
    apb.penable = 0;
    apb.pwdata = 0;
  endtask

  // Refused and foreign accesses with IRQ_STATUS bits pending and a valid
  // configuration: no clear, no irq, no frame
  task automatic queue_decode();
    logic [31:0] status;
    logic [31:0] data;
    logic [11:0] foreign[6];
    logic [11:0] control[5];
    longint start_cycle;
    realtime now;
    int done;
    foreign = '{12'h0F0, 12'h071, 12'h873, 12'h06C, 12'h078, 12'h004};
    control = '{12'h080, 12'h001, 12'h002, 12'h003, 12'hF80};

    // One frame leaves FRAME_END and START_TAKEN pending
    configure("tiny");
    apb.write(CTRL, 32'h2);
    apb.write(IRQ_ENABLE, 32'h0);
    apb.write(IRQ_STATUS, ALL_EVENTS);
    sink.hold_final = 0;
    done = sink.frames_done;
    start_frame("tiny", start_cycle);
    running_number = source.frame_number;
    while (sink.frames_done == done)
      @(posedge clk);
    source.check_frame_complete(running_number);
    finished++;
    wait_idle(status);
    expect_interrupt(32'h3, 0, "queue: after a frame with every event disabled");

    // Enables that leave the pending bits masked
    now = $realtime;
    apb.write(IRQ_ENABLE, 32'h4);
    apb.write(IRQ_ENABLE, 32'h0);
    apb.write(IRQ_ENABLE, 32'hFFFF_FFF8);
    if (irq_up > now)
      fail($sformatf("queue: irq rose at %t on IRQ_ENABLE writes that enable no pending bit", irq_up));
    expect_interrupt(32'h3, 0, "queue: IRQ_ENABLE written with no pending bit enabled");

    // Reads with data on the bus
    read_with_data(IRQ_STATUS, 32'hFFFF_FFFF, data);
    if (data != 32'h3)
      fail($sformatf("queue: IRQ_STATUS reads 0x%08h with apb_pwdata all ones", data));
    read_with_data(IRQ_STATUS, ALL_EVENTS, data);
    expect_interrupt(32'h3, 0, "queue: IRQ_STATUS read with apb_pwdata set");

    // Writes of the clearing data to other and unmapped addresses
    foreach (foreign[i])
      apb.write(foreign[i], ALL_EVENTS, 1);
    expect_interrupt(32'h3, 0, "queue: clearing data written to addresses other than IRQ_STATUS");

    // START and CLEAR_SEEN at unmapped addresses whose word is CTRL's
    foreach (control[i])
      apb.write(control[i], 32'h3, 1);
    repeat (20)
      @(posedge pclk);
    read_status(status);
    if (status != {8'b0, 8'(finished), 16'b0})
      fail($sformatf("queue: STATUS reads 0x%08h after START written to unmapped addresses", status));
    expect_quiet(200);
    read_status(status);
    if (status != {8'b0, 8'(finished), 16'b0})
      fail($sformatf("queue: STATUS reads 0x%08h 200 cycles after START written to unmapped addresses", status));
    apb.write(IRQ_STATUS, ALL_EVENTS);
    expect_interrupt(0, 0, "queue: after the refused accesses");
  endtask

  // BUSY held from frame to frame for a waiting START, with the last group
  // taken at four phases around the clk edges that precede pclk edge 1
  task automatic queue_busy_held();
    logic [31:0] status;
    configure("tiny");
    start_held("tiny");
    for (int k = 0; k < 4; k++) begin
      wait_last_held();
      trial_queued = "tiny";
      trial_queue_edge = -6;
      trial_action = ACTION_READ;
      trial_address = STATUS;
      trial_action_edge = 3;
      trial_release_ns = 10.0 - 3.0 * period_ns + k * period_ns / 4.0;
      queue_trial();
      if (!trial_read[BUSY])
        fail($sformatf("queue: STATUS reads 0x%08h at pclk edge 3 of a frame end with a START waiting, last group %0.3f ns after edge 0",
                       trial_read, release_time - pclk_edge_time(trial_edge0)));
    end
    wait_last_held();
    queue_trial();
    wait_idle(status);
    if (status[23:16] != 8'(finished))
      fail($sformatf("queue: FRAME_COUNT %0d after %0d frames", status[23:16], finished));
  endtask

  // A START while a frame runs waits for it, and refuses another START and
  // every configuration write until the core takes it
  task automatic queue_basics();
    logic [31:0] status;
    logic [31:0] data;
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    realtime now;
    int polls;

    configure("tiny");
    sink.ready_percent = 80;
    start_held("tiny");
    read_status(status);
    if (status[START_QUEUED])
      fail($sformatf("queue: STATUS reads 0x%08h after a START with no frame running", status));
    wait_last_held();
    read_status(status);
    if (status[7:0] != 8'h01)
      fail($sformatf("queue: STATUS reads 0x%08h while the last group is held", status));
    expect_interrupt(32'h2, 0, "queue: START_TAKEN of a START with no frame running");

    // Enable while set, bits written 0, clear of the last enabled bit
    now = $realtime;
    apb.write(IRQ_ENABLE, 32'h2);
    if (irq_up < now || irq_up != apb.accept_time)
      fail($sformatf("queue: irq rose at %t for an IRQ_ENABLE write completing at %t", irq_up, apb.accept_time));
    apb.write(IRQ_STATUS, 32'hFFFF_FFFD);
    expect_interrupt(32'h2, 32'h2, "queue: IRQ_STATUS written with its set bit 0");
    if (irq_down > now)
      fail("queue: irq fell on a write of IRQ_STATUS with the set bit 0");
    apb.write(IRQ_STATUS, 32'h2);
    if (irq_down < now || irq_down != apb.accept_time)
      fail($sformatf("queue: irq fell at %t for a clear completing at %t", irq_down, apb.accept_time));
    expect_interrupt(0, 32'h2, "queue: START_TAKEN cleared");

    // Configuration written during the frame, then the START that waits
    configure("theta_edge");
    addresses = program_address;
    values = program_data;
    sink.next_frame("theta_edge");
    source.next_frame("theta_edge");
    apb.write(CTRL, 32'h1);
    read_status(status);
    if (status[5:0] != 6'h23)
      fail($sformatf("queue: STATUS reads 0x%08h after a START while a frame runs", status));
    apb.write(CTRL, 32'h1, 1);
    apb.write(CTRL, 32'h3, 1);

    // Refused configuration writes change nothing
    for (int i = 0; i < addresses.size() - 1; i++)
      apb.write(addresses[i], values[i] ^ 32'h00A5_5A5A, 1);
    for (int i = 0; i < addresses.size() - 1; i++) begin
      apb.read(addresses[i], data);
      if (data != (values[i] & writable_mask(addresses[i])))
        fail($sformatf("queue: register 0x%03h reads 0x%08h after refused writes, 0x%08h before", addresses[i],
                       data, values[i]));
    end

    // Writes that a waiting START allows
    apb.write(CTRL, 32'h0);
    apb.write(CTRL, 32'h2);
    apb.write(IRQ_ENABLE, ALL_EVENTS);
    apb.write(IRQ_STATUS, ALL_EVENTS);
    apb.write(IRQ_ENABLE, 32'h2);
    read_status(status);
    if (status[5:0] != 6'h23)
      fail($sformatf("queue: STATUS reads 0x%08h while a START waits", status));

    // The take. BUSY stays set, and the first write once START_QUEUED reads 0
    // is accepted and goes to the next frame.
    schedule_release(pclk_edge_time(pclk_edge_now() + 4) + 0.2);
    polls = 0;
    do begin
      read_status(status);
      if (!status[BUSY])
        fail($sformatf("queue: STATUS reads 0x%08h as a waiting START is taken", status));
      polls++;
      if (polls > 40)
        fail($sformatf("queue: START_QUEUED still set %0d reads after the frame end", polls));
    end while (status[START_QUEUED]);
    running_number++;
    finished++;
    load_program("tiny");
    for (int i = 0; i < program_address.size() - 1; i++)
      apb.write(program_address[i], program_data[i]);
    polls = 0;
    while (irq !== 1'b1) begin
      @(posedge pclk);
      polls++;
      if (polls > 200)
        fail("queue: no irq for START_TAKEN after a waiting START was taken");
    end
    apb.read(IRQ_STATUS, data);
    if (data != 32'h3)
      fail($sformatf("queue: IRQ_STATUS reads 0x%08h after the take, expected FRAME_END and START_TAKEN", data));
    apb.write(IRQ_STATUS, ALL_EVENTS);

    // The truncated frame, with a frame queued behind it
    sink.next_frame("tiny");
    source.next_frame("tiny");
    apb.write(CTRL, 32'h1);
    apb.write(IRQ_ENABLE, 32'h4);
    queue_trial();
    running_number++;
    read_status(status);
    apb.read(IRQ_STATUS, data);
    if (!status[OVERFLOW_SEEN] || !status[BUSY] || status[23:16] != 8'(finished) || data != ALL_EVENTS)
      fail($sformatf("queue: STATUS 0x%08h, IRQ_STATUS 0x%08h after a truncated frame with the next taken at once",
                     status, data));
    if (trial_rise == NO_EDGE)
      fail("queue: no irq for FRAME_TRUNCATED");
    queue_trial();
  endtask

  // Frame end events, against FRAME_COUNT, BUSY and OVERFLOW_SEEN, on a
  // truncated frame with nothing queued: STATUS read at setup edges 1 to 6
  // with FRAME_END enabled, IRQ_STATUS read there with FRAME_TRUNCATED
  int end_edge = 0;
  int truncated_edge = 0;
  int idle_edge = 0;

  task automatic queue_end_timing();
    logic [31:0] status_at[7];
    logic [31:0] events_at[7];
    int count;
    string reads;
    bit wrong;

    configure("theta_edge");
    for (int pass = 0; pass < 2; pass++)
      for (int s = 1; s <= 6; s++) begin
        apb.write(IRQ_ENABLE, pass == 0 ? 32'h1 : 32'h4);
        start_held("theta_edge");
        count = finished;
        trial_action = ACTION_READ;
        trial_action_edge = s;
        trial_address = pass == 0 ? STATUS : IRQ_STATUS;
        queue_trial();
        if (pass == 0) begin
          status_at[s] = trial_read;
          if (s == 1)
            end_edge = trial_rise;
          else if (trial_rise != end_edge)
            fail($sformatf("queue: FRAME_END set at pclk edge %0d, %0d in the trial before", trial_rise, end_edge));
          if (s <= 2 && trial_read[23:16] != 8'(count) || s >= end_edge && trial_read[23:16] != 8'(count + 1))
            fail($sformatf("queue: STATUS read at pclk edge %0d of the frame end shows FRAME_COUNT %0d after %0d frames; FRAME_END sets at edge %0d",
                           s, trial_read[23:16], count + 1, end_edge));
        end else begin
          events_at[s] = trial_read;
          if (s == 1)
            truncated_edge = trial_rise;
          else if (trial_rise != truncated_edge)
            fail($sformatf("queue: FRAME_TRUNCATED set at pclk edge %0d, %0d in the trial before", trial_rise,
                           truncated_edge));
        end
      end

    reads = "";
    for (int s = 1; s <= 6; s++)
      reads = {reads, $sformatf(" %02h/%01h", status_at[s][7:0], events_at[s][2:0])};
    wrong = end_edge < 3 || end_edge > 4 || truncated_edge < end_edge - 1 || truncated_edge > end_edge + 1;
    idle_edge = 0;
    for (int s = 1; s <= 6; s++) begin
      if (!status_at[s][BUSY] && idle_edge == 0)
        idle_edge = s;
      if (status_at[s][BUSY] != (idle_edge == 0) || status_at[s][OVERFLOW_SEEN] != (s > truncated_edge)
          || status_at[s][START_PENDING] || status_at[s][START_QUEUED]
          || events_at[s] != {29'b0, s > truncated_edge, 1'b0, s > end_edge})
        wrong = 1;
    end
    if (idle_edge < 3 || idle_edge > 4)
      wrong = 1;
    if (wrong)
      fail($sformatf("queue: frame end with FRAME_END at pclk edge %0d, FRAME_TRUNCATED at %0d; STATUS[7:0]/IRQ_STATUS read at edges 1 to 6:%s",
                     end_edge, truncated_edge, reads));
    $display("queue: FRAME_END at pclk edge %0d after the last group, FRAME_TRUNCATED at %0d, BUSY reads 0 from %0d (reads%s)",
             end_edge, truncated_edge, idle_edge, reads);
  endtask

  // START_TAKEN of a START taken at a frame end: STATUS and IRQ_STATUS read
  // on either side of it, a START in the next transfer, and a clear of the
  // bit before, at and after its setting edge
  int taken_edge = 0;

  task automatic queue_take_timing();
    logic [31:0] status;
    configure("tiny");
    apb.write(IRQ_ENABLE, 32'h2);
    start_held("tiny");
    for (int step = 0; step < 9; step++) begin
      trial_queued = "tiny";
      trial_queue_edge = -6;
      case (step)
        1, 2: begin
          trial_action = ACTION_READ;
          trial_address = STATUS;
          trial_action_edge = taken_edge + step - 2;
        end
        3, 4: begin
          trial_action = ACTION_READ;
          trial_address = IRQ_STATUS;
          trial_action_edge = taken_edge + step - 3;
        end
        5, 6, 7: begin
          trial_clear = 0;
          trial_action = ACTION_WRITE;
          trial_address = IRQ_STATUS;
          trial_data = 32'h2;
          trial_action_edge = taken_edge + step - 6;
        end
        8: begin
          trial_action = ACTION_START;
          trial_address = CTRL;
          trial_data = 32'h1;
          trial_started = "tiny";
          trial_action_edge = taken_edge + 2;
        end
        default: ;
      endcase
      queue_trial();
      if (step == 0)
        taken_edge = trial_rise;
      case (step)
        0: if (taken_edge == NO_EDGE || trial_fall != NO_EDGE)
             fail($sformatf("queue: irq for START_TAKEN rose at edge %0d, fell at %0d", trial_rise, trial_fall));
        1, 2: if (trial_read[START_PENDING] != (step == 1) || !trial_read[BUSY] || trial_read[START_QUEUED])
             fail($sformatf("queue: STATUS reads 0x%08h with setup at pclk edge %0d, START_TAKEN sets at %0d",
                            trial_read, trial_action_edge, taken_edge));
        3, 4: if (trial_read[START_TAKEN] != (step == 4))
             fail($sformatf("queue: IRQ_STATUS reads 0x%08h with setup at pclk edge %0d, START_TAKEN sets at %0d",
                            trial_read, trial_action_edge, taken_edge));
        5: if (trial_fall != taken_edge - 1 || trial_rise != taken_edge)
             fail($sformatf("queue: clear one edge before START_TAKEN: irq fell at %0d, rose at %0d", trial_fall,
                            trial_rise));
        6: if (trial_fall != NO_EDGE)
             fail($sformatf("queue: START_TAKEN cleared at the edge where it sets, irq fell at %0d", trial_fall));
        7: if (trial_fall != taken_edge + 1)
             fail($sformatf("queue: clear one edge after START_TAKEN, irq fell at %0d", trial_fall));
        8: if (trial_error)
             fail($sformatf("queue: START in the transfer after START_TAKEN (setup at pclk edge %0d) refused",
                            taken_edge + 1));
        default: ;
      endcase
      if (step >= 5 && step <= 7) begin
        apb.read(IRQ_STATUS, status);
        if (status[START_TAKEN] != (step != 7))
          fail($sformatf("queue: IRQ_STATUS reads 0x%08h after a clear completing at pclk edge %0d, START_TAKEN at %0d",
                         status, trial_action_edge, taken_edge));
      end
      if (trial_rise != taken_edge && step != 5 && step != 7 && step != 6)
        fail($sformatf("queue: START_TAKEN set at pclk edge %0d, %0d in the first trial", trial_rise, taken_edge));
    end
    $display("queue: START_TAKEN at pclk edge %0d after the last group for a START that waits", taken_edge);

    // The START of the last trial waits behind the frame now running
    queue_trial();
    running_number++;
    queue_trial();
  endtask

  // Clears that meet FRAME_END, FRAME_TRUNCATED and OVERFLOW_SEEN at their
  // setting edge, one edge before and one after
  task automatic queue_set_and_clear();
    logic [31:0] status;
    logic [31:0] events;
    int edge_set;
    configure("theta_edge");
    for (int target = 0; target < 3; target++)
      for (int offset = -1; offset <= 1; offset++) begin
        edge_set = target == 0 ? end_edge : truncated_edge;
        apb.write(IRQ_ENABLE, target == 0 ? 32'h1 : 32'h4);
        start_held("theta_edge");
        trial_clear = 0;
        trial_action = ACTION_WRITE;
        trial_address = target == 2 ? CTRL : IRQ_STATUS;
        trial_data = target == 0 ? 32'h1 : target == 1 ? 32'h4 : 32'h2;
        trial_action_edge = edge_set + offset;
        queue_trial();
        read_status(status);
        apb.read(IRQ_STATUS, events);
        if (target == 2 ? status[OVERFLOW_SEEN] != (offset <= 0)
                        : (events & trial_data) != ((offset <= 0) ? trial_data : 0))
          fail($sformatf("queue: STATUS 0x%08h, IRQ_STATUS 0x%08h after clearing 0x%0h at pclk edge %0d, set at %0d",
                         status, events, trial_data, trial_action_edge, edge_set));
        if (target < 2 && (trial_fall != (offset == 0 ? NO_EDGE : edge_set + offset)
                           || trial_rise != (offset < 0 ? edge_set : NO_EDGE)))
          fail($sformatf("queue: clear at pclk edge %0d of an event set at %0d: irq rose at %0d, fell at %0d",
                         trial_action_edge, edge_set, trial_rise, trial_fall));
      end
  endtask

  // A START completing at each pclk edge from 10 before to 10 after the
  // running frame's end, the two cases taking turns
  task automatic queue_sweep();
    logic [31:0] status;
    logic [31:0] events;
    string running;
    string queued;
    int truncated;
    string line;
    apb.write(IRQ_ENABLE, 32'h2);
    configure("tiny");
    start_held("tiny");
    running = "tiny";
    line = "";
    for (int k = -10; k <= 10; k++) begin
      queued = running == "tiny" ? "theta_edge" : "tiny";
      wait_last_held();
      configure(queued);
      trial_queued = queued;
      trial_queue_edge = k;
      trial_refused_write = k <= -5;
      queue_trial();
      truncated = running == "theta_edge";
      status = trial_queue_status;
      if (!status[START_PENDING] || (k < 0 && !(status[BUSY] && status[START_QUEUED]))
          || (k >= idle_edge && status[START_QUEUED]))
        fail($sformatf("queue: STATUS reads 0x%08h two edges after a START completing at pclk edge %0d of the frame end; BUSY reads 0 from edge %0d",
                       status, k, idle_edge));
      if (k < 0 && trial_rise != taken_edge)
        fail($sformatf("queue: START completing at pclk edge %0d: START_TAKEN at %0d, not at %0d as for a START that waits",
                       k, trial_rise, taken_edge));
      line = {line, $sformatf(" %0d", trial_rise)};

      read_status(status);
      apb.read(IRQ_STATUS, events);
      if (status[23:16] != 8'(finished) || status[OVERFLOW_SEEN] != truncated[0] || status[START_QUEUED]
          || events != {29'b0, truncated[0], 2'b11})
        fail($sformatf("queue: STATUS 0x%08h, IRQ_STATUS 0x%08h after %s with %s queued at pclk edge %0d, %0d frames",
                       status, events, running, queued, k, finished));
      running = queued;
    end
    $display("queue: START_TAKEN edges for STARTs at pclk edges -10 to 10 of the frame end:%s", line);

    // The last frame runs out
    wait_last_held();
    queue_trial();
    wait_idle(status);
    if (status[23:16] != 8'(finished))
      fail($sformatf("queue: FRAME_COUNT %0d after %0d frames", status[23:16], finished));
  endtask

  task automatic test_queue();
    logic [31:0] status;
    expect_version("queue");
    irq_watch = 1;
    finished = 0;
    queue_registers();
    queue_basics();
    queue_end_timing();
    queue_take_timing();
    queue_set_and_clear();
    queue_sweep();
    queue_busy_held();
    sink.hold_final = 0;
    queue_decode();
    irq_watch = 0;
  endtask

  //--------------------------------------------------------------------------
  // test_queue_resets

  localparam logic [31:0] END_BIT = 32'h1;
  localparam logic [31:0] TAKEN_BIT = 32'h2;
  localparam logic [31:0] TRUNCATED_BIT = 32'h4;

  string configured = "";
  logic [31:0] random_enable = 0;

  task automatic configure_once(input string name);
    if (configured != name)
      configure(name);
    configured = name;
  endtask

  // Enables drawn at random, and a random part of the pending events cleared
  // Fixed enables with every event cleared, in place of random ones
  logic [31:0] fixed_enable = 0;

  task automatic random_interrupts(output logic [31:0] status);
    random_enable = fixed_enable != 0 ? fixed_enable : random_value() % 8;
    apb.write(IRQ_ENABLE, random_enable);
    apb.write(IRQ_STATUS, fixed_enable != 0 ? ALL_EVENTS : random_value() % 8);
    apb.read(IRQ_STATUS, status);
  endtask

  // IRQ_STATUS keeps the bits of `kept`, holds those of `required`, and may
  // hold those of `allowed`
  task automatic expect_events(input logic [31:0] kept, input logic [31:0] allowed, input logic [31:0] required,
                               input logic [31:0] enable, input string where);
    logic [31:0] status_read;
    logic [31:0] enable_read;
    apb.read(IRQ_STATUS, status_read);
    apb.read(IRQ_ENABLE, enable_read);
    if ((status_read & (kept | required)) != (kept | required) || (status_read & ~(kept | allowed | required)) != 0
        || enable_read != enable || irq !== |(status_read & enable))
      fail($sformatf("%s: IRQ_STATUS 0x%08h, IRQ_ENABLE 0x%08h, irq %b; expected bits 0x%0h kept, 0x%0h set, 0x%0h allowed, IRQ_ENABLE 0x%08h",
                     where, status_read, enable_read, irq, kept, required, allowed, enable));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string where);
    logic [31:0] data;
    apb.read(address, data);
    if (data != value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", where, address, data, value));
  endtask

  // R00 of a case as written
  function automatic logic [31:0] case_r00(input string name);
    return name == "tiny" ? 32'h0037_6CF6 : 32'h00FC_A687;
  endfunction

  // A whole frame on the tiny case with every event enabled: START_TAKEN and
  // FRAME_END raise irq, and their clear drops it
  task automatic clean_frame(input string where);
    logic [31:0] earlier;
    logic [31:0] status;
    logic [31:0] events;
    longint start_cycle;
    int done;
    int polls;
    configure_once("tiny");
    apb.write(IRQ_ENABLE, ALL_EVENTS);
    apb.write(IRQ_STATUS, ALL_EVENTS);
    wait_idle(earlier);
    if (irq !== 1'b0 || earlier[START_QUEUED])
      fail($sformatf("%s: irq %b, STATUS 0x%08h before a clean frame", where, irq, earlier));
    sink.hold_final = 0;
    done = sink.frames_done;
    start_frame("tiny", start_cycle);
    running_number = source.frame_number;
    while (sink.frames_done == done)
      @(posedge clk);
    source.check_frame_complete(running_number);
    wait_idle(status);
    polls = 0;
    do begin
      apb.read(IRQ_STATUS, events);
      polls++;
    end while (events != 32'h3 && polls < 4);
    if (status[23:16] != 8'(earlier[23:16] + 1) || events != 32'h3 || irq !== 1'b1)
      fail($sformatf("%s: clean frame ends with STATUS 0x%08h (0x%08h before), IRQ_STATUS 0x%08h, irq %b", where,
                     status, earlier, events, irq));
    apb.write(IRQ_STATUS, 32'h3);
    if (irq_down != apb.accept_time || irq !== 1'b0)
      fail($sformatf("%s: irq fell at %t for the clear completing at %t", where, irq_down, apb.accept_time));
  endtask

  // Waits for a frame queued behind one that has ended: true when it ran to
  // its end, false when it never began
  task automatic queued_outcome(input int done, output bit ran);
    longint waited;
    waited = 0;
    while (sink.frames_done == done && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    ran = sink.frames_done != done;
    if (ran) begin
      source.check_frame_complete(running_number);
    end else begin
      if (sink.count != 0 || source.frame_number != running_number - 1)
        fail($sformatf("queue_resets: the queued frame began and did not end (%0d groups)", sink.count));
      sink.abort();
      source.abort();
    end
  endtask

  // Reset kinds: 0 core, 1 APB, 2 both
  function automatic string kind_name(input int kind);
    return kind == 0 ? "core reset" : kind == 1 ? "APB reset" : "both resets";
  endfunction

  // A reset at minimum length in pclk cycle j after a START with no frame
  // running: the request and acknowledge, START_PENDING falling and
  // START_TAKEN
  task automatic reset_after_start(input int kind, input int j);
    logic [31:0] earlier;
    logic [31:0] status;
    logic [31:0] final_status;
    logic [31:0] enable;
    longint start_cycle;
    longint start_edge;
    realtime reset_time;
    realtime quiet_since;
    string where;
    int done;
    where = $sformatf("queue_resets: %s in pclk cycle %0d after a START", kind_name(kind), j);
    configure_once("tiny");
    random_interrupts(earlier);
    enable = random_enable;
    wait_idle(status);
    sink.hold_final = 0;
    done = sink.frames_done;
    quiet_since = $realtime;
    start_frame("tiny", start_cycle);
    running_number = source.frame_number;
    start_edge = longint'($floor((apb.accept_time - pclk_first) / 10.0 + 0.5));
    wait_until(pclk_edge_time(start_edge + j) + random_ns(0.5, 9.5));
    off_edges();
    reset_time = $realtime;
    pulse_resets(kind);

    if (kind == 1) begin
      expect_register(IRQ_ENABLE, 0, where);
      expect_register(OUT_SIZE, 0, where);
      while (sink.frames_done == done)
        @(posedge clk);
      source.check_frame_complete(running_number);
      wait_idle(final_status);
      if (final_status[23:16] != 8'(status[23:16] + 1))
        fail($sformatf("%s: FRAME_COUNT %0d after the frame, %0d before", where, final_status[23:16], status[23:16]));
      expect_events(0, TAKEN_BIT | END_BIT, 0, 0, where);
    end else begin
      expect_quiet(300);
      expect_reset_status();
      if (irq_down > quiet_since && kind == 0)
        fail($sformatf("%s: irq fell at %t", where, irq_down));
      expect_events(kind == 0 ? earlier : 0, kind == 0 ? TAKEN_BIT : 0, 0, kind == 0 ? enable : 0, where);
      expect_register(OUT_SIZE, kind == 0 ? 32'h0020_0020 : 0, where);
    end
    if (kind != 0)
      configured = "";
    clean_frame(where);
  endtask

  // A reset at minimum length in pclk cycle j from the running frame's end,
  // with a START waiting or not: the take, FRAME_END and FRAME_TRUNCATED
  task automatic reset_at_frame_end(input int kind, input int j, input bit queued, input string running);
    logic [31:0] earlier;
    logic [31:0] status;
    logic [31:0] final_status;
    logic [31:0] enable;
    logic [31:0] allowed;
    logic [31:0] required;
    realtime quiet_since;
    string where;
    bit ran;
    bit truncated;
    int done;
    where = $sformatf("queue_resets: %s in pclk cycle %0d of the end of %s, %0s START waiting", kind_name(kind), j,
                      running, queued ? "a" : "no");
    truncated = running == "theta_edge";
    configure_once(running);
    wait_idle(status);
    start_held(running);
    if (queued && running != "tiny") begin
      configured = "";
      configure_once("tiny");
    end
    wait_last_held();
    random_interrupts(earlier);
    enable = random_enable;
    quiet_since = $realtime;
    trial_clear = 0;
    trial_queued = queued ? "tiny" : "";
    trial_queue_edge = -4;
    trial_action = ACTION_RESET;
    trial_action_edge = j;
    trial_reset_kind = kind;
    trial_reset_ns = random_ns(0.5, 9.5);
    release_rehold = 0;
    done = sink.frames_done;
    queue_trial();
    release_rehold = 1;
    sink.hold_final = 0;

    if (kind == 1) begin
      if (queued) begin
        queued_outcome(done + 1, ran);
        if (!ran && j >= 0)
          fail($sformatf("%s: the waiting START of a frame that ended before the reset was dropped", where));
      end
      wait_idle(final_status);
      if (final_status[23:16] != 8'(status[23:16] + 1 + (queued && ran)))
        fail($sformatf("%s: FRAME_COUNT %0d after the frames, %0d before", where, final_status[23:16], status[23:16]));
      expect_events(0, END_BIT | (truncated ? TRUNCATED_BIT : 0) | (queued && ran ? TAKEN_BIT : 0), 0, 0, where);
      expect_register(OUT_SIZE, 0, where);
    end else begin
      expect_quiet(300);
      expect_reset_status();
      allowed = 0;
      required = 0;
      if (trial_reset_time > release_time)
        allowed = END_BIT | (truncated ? TRUNCATED_BIT : 0) | (queued ? TAKEN_BIT : 0);
      if (trial_reset_time > pclk_edge_time(trial_edge0 + 4))
        required = END_BIT;
      if (trial_reset_time > pclk_edge_time(trial_edge0 + 5) && truncated)
        required |= TRUNCATED_BIT;
      if (kind == 0) begin
        if (irq_down > quiet_since)
          fail($sformatf("%s: irq fell at %t", where, irq_down));
        expect_events(earlier, allowed, required, enable, where);
        expect_register(12'h010, case_r00(queued ? "tiny" : running), where);
      end else begin
        expect_events(0, 0, 0, 0, where);
      end
    end
    if (kind != 0)
      configured = "";
    clean_frame(where);
  endtask

  // A waiting START and an APB reset whose pin falls 0.5 ns before pclk edge
  // R1, the running frame's last group taken about d clk periods from R1
  task automatic apb_reset_at_take(input int d, output bit ran);
    logic [31:0] status;
    logic [31:0] events;
    realtime ended;
    string where;
    int done;
    configured = "";
    configure_once("tiny");
    wait_idle(status);
    start_held("tiny");
    apb.write(IRQ_ENABLE, TAKEN_BIT);
    trial_queued = "tiny";
    trial_queue_edge = -4;
    trial_action = ACTION_RESET;
    trial_action_edge = 1;
    trial_reset_kind = 1;
    trial_reset_ns = 9.5;
    trial_release_ns = 20.0 + (d - 0.5) * period_ns;
    release_rehold = 0;
    done = sink.frames_done;
    queue_trial();
    release_rehold = 1;
    sink.hold_final = 0;
    queued_outcome(done + 1, ran);
    ended = release_time + period_ns;
    where = $sformatf("queue_resets: APB reset with the last group taken %0.3f ns from its first pclk edge",
                      release_time - pclk_edge_time(trial_edge0 + 2));
    if (!ran && ended < trial_reset_time)
      fail($sformatf("%s: the waiting START of a frame that ended before the reset was dropped", where));
    if (ran && ended > pclk_edge_time(trial_edge0 + 3) + 4.0 * period_ns)
      fail($sformatf("%s: the waiting START ran though the frame ended after the reset cleared the request", where));
    wait_idle(status);
    apb.read(IRQ_STATUS, events);
    if (events[START_TAKEN] && !ran)
      fail($sformatf("%s: START_TAKEN set for a START that was dropped", where));
    configured = "";
  endtask

  // Each reset alone while a frame runs with a START waiting and FRAME_END
  // pending
  task automatic reset_mid_traffic(input int kind);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] data;
    longint start_cycle;
    realtime quiet_since;
    string where;
    int done;
    int polls;
    where = $sformatf("queue_resets: %s in mid-traffic", kind_name(kind));
    configure_once("tiny");
    wait_idle(status);
    sink.hold_final = 0;
    done = sink.frames_done;
    start_frame("tiny", start_cycle);
    running_number = source.frame_number;
    while (sink.frames_done == done)
      @(posedge clk);
    source.check_frame_complete(running_number);
    wait_idle(status);
    apb.write(IRQ_ENABLE, 32'h3);
    sink.ready_percent = 85;
    source.ready_percent = 85;
    source.gap_percent = 10;
    configured = "";
    configure_once("random");
    sink.hold_final = 0;
    done = sink.frames_done;
    start_frame("random", start_cycle);
    running_number = source.frame_number;
    configured = "";
    configure_once("tiny");
    while (sink.count < sink.expected.size() / 2 && sink.frames_done == done)
      @(posedge clk);

    // The next frame waits, FRAME_END of the frame before is pending
    if (kind == 0) begin
      sink.next_frame("tiny");
      source.next_frame("tiny");
    end
    apb.write(CTRL, 32'h1);
    apb.write(IRQ_STATUS, TAKEN_BIT);
    read_status(status);
    apb.read(IRQ_STATUS, events);
    if (status[5:0] != 6'h23 || events != END_BIT || irq !== 1'b1 || sink.frames_done != done)
      fail($sformatf("%s: STATUS 0x%08h, IRQ_STATUS 0x%08h, irq %b before the reset", where, status, events, irq));
    quiet_since = $realtime;
    #(random_ns(0.0, 10.0));

    if (kind == 0) begin
      // The waiting START is dropped with no START_TAKEN, and a START in the
      // first transfer after CORE_RESET reads 0 is taken
      assert_resets(0);
      read_status(status);
      if (!status[CORE_RESET])
        fail($sformatf("%s: STATUS reads 0x%08h while rst_n is asserted", where, status));
      apb.write(CTRL, 32'h1, 1);
      #(random_ns(0.0, 10.0));
      release_resets(0);
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (polls > 10)
          fail($sformatf("%s: CORE_RESET still set %0d reads after rst_n rose", where, polls));
      end while (status[CORE_RESET]);
      if (status != 0)
        fail($sformatf("%s: STATUS reads 0x%08h as CORE_RESET clears", where, status));
      done = sink.frames_done;
      start_frame("tiny", start_cycle);
      running_number = source.frame_number;
      while (sink.frames_done == done)
        @(posedge clk);
      source.check_frame_complete(running_number);
      wait_idle(status);
      if (irq_down > quiet_since || irq !== 1'b1)
        fail($sformatf("%s: irq fell at %t", where, irq_down));
      expect_register(12'h010, case_r00("tiny"), where);
      if (status[23:16] != 1)
        fail($sformatf("%s: FRAME_COUNT %0d after the first frame after the reset", where, status[23:16]));
    end else begin
      // The waiting START is dropped, and the running frame ends on its own
      // configuration. The checkers expect no frame after it.
      assert_resets(1);
      #(APB_RESET_NS + random_ns(0.0, 10.0));
      release_resets(1);
      apb.read(IRQ_ENABLE, data);
      if (data != 0)
        fail($sformatf("%s: IRQ_ENABLE reads 0x%08h in the first transfer after the reset", where, data));
      read_status(status);
      apb.read(IRQ_STATUS, events);
      if (status[5:0] != 6'h01 || events != 0 || irq !== 1'b0)
        fail($sformatf("%s: STATUS 0x%08h, IRQ_STATUS 0x%08h, irq %b after the reset", where, status, events, irq));
      expect_register(12'h010, 0, where);
      while (sink.frames_done == done)
        @(posedge clk);
      source.check_frame_complete(running_number);
      expect_quiet(300);
      wait_idle(status);
      expect_events(0, 0, END_BIT, 0, where);
      configured = "";
    end
    sink.ready_percent = 100;
    source.ready_percent = 100;
    source.gap_percent = 0;
  endtask

  // A transfer in the cycle after presetn rises completes once apb_pready
  // rises, and sees the registers after the reset
  task automatic access_after_apb_reset();
    logic [31:0] data;
    apb.write(IRQ_ENABLE, ALL_EVENTS);
    pulse_resets(1);
    apb.read(IRQ_ENABLE, data);
    if (data != 0)
      fail($sformatf("queue_resets: IRQ_ENABLE reads 0x%08h in the first transfer after an APB reset", data));
    pulse_resets(1);
    apb.write(IRQ_ENABLE, 32'h5);
    expect_interrupt(0, 32'h5, "queue_resets: IRQ_ENABLE written in the first transfer after an APB reset");
    pulse_resets(1);
    apb.write(CTRL, 32'h1, 1);
    configured = "";
  endtask

  task automatic test_queue_resets();
    string line;
    bit ran;
    int d;
    int sweep_points[6];
    sweep_points = '{-3, 3, 9, 11, 13, 19};
    expect_version("queue_resets");
    irq_watch = 1;
    reset_mid_traffic(0);
    reset_mid_traffic(1);
    access_after_apb_reset();
    clean_frame("queue_resets: after the first APB resets");
    $display("queue_resets: resets in mid-traffic done (%t)", $realtime);

    // The two outcomes of a waiting START against an APB reset
    line = "";
    foreach (sweep_points[i]) begin
      d = sweep_points[i];
      apb_reset_at_take(d, ran);
      line = {line, $sformatf(" %0d:%0s", d, ran ? "ran" : "dropped")};
    end
    $display("queue_resets: waiting START against an APB reset, last group d clk periods from its first pclk edge:%s (%t)",
             line, $realtime);
    clean_frame("queue_resets: after the APB reset trials");

    // Minimum-length resets from a random state
    for (int kind = 0; kind < 3; kind++) begin
      for (int j = 0; j < 6; j++) begin
        sink.ready_percent = 75 + random_value() % 26;
        source.ready_percent = 75 + random_value() % 26;
        reset_after_start(kind, j);
      end
      for (int j = -1; j < 5; j++) begin
        sink.ready_percent = 75 + random_value() % 26;
        source.ready_percent = 75 + random_value() % 26;
        reset_at_frame_end(kind, j, j % 2 == 0 || random_value() % 2 == 0,
                           random_value() % 2 == 0 ? "tiny" : "theta_edge");
      end
      $display("queue_resets: %s trials done (%t)", kind_name(kind), $realtime);
    end

    // Core resets around FRAME_END and FRAME_TRUNCATED, then around the
    // START_TAKEN of the waiting START, with the events enabled and none
    // pending, so that a bit set during the reset raises irq. START_TAKEN
    // comes after FRAME_END, so it is enabled alone.
    for (int j = 1; j <= 6; j++) begin
      fixed_enable = j <= 2 ? ALL_EVENTS : TAKEN_BIT;
      sink.ready_percent = 75 + random_value() % 26;
      source.ready_percent = 75 + random_value() % 26;
      reset_at_frame_end(0, j, 1, "theta_edge");
    end
    fixed_enable = 0;
    $display("queue_resets: core resets with every event enabled done (%t)", $realtime);
    sink.ready_percent = 100;
    source.ready_percent = 100;
    irq_watch = 0;
  endtask

`endif
