// Unit bench of apb_regs and cdc with both clocks and resets at random points
module tb;
  import gdc_pkg::*;

  localparam int LANES = 4;
  localparam realtime APB_RESET_MIN = 10.0;
  localparam realtime CORE_RESET_MIN = 30.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst;
  logic prst;
  logic prst_async;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic       status_busy;
  logic       status_start_pending;
  logic       status_overflow;
  logic       status_core_reset;
  logic [7:0] status_frame_count;
  cfg_t       cfg_p;
  logic       start_write;
  cfg_t       cfg;
  logic       start;
  logic       frame_done;
  logic       overflow;

  // Clocks: 941 ps core, 10 ns APB at a random phase
  initial begin
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    #(0.001 * $urandom_range(0, 9999));
    forever #5 pclk = ~pclk;
  end

  reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst(rst));
  reset_sync u_apb_reset (.clk(pclk), .rst_n(presetn), .test_mode(test_mode), .rst(prst));

  // The units take the reset straight from the synchronizer here, so the same
  // net is the asynchronous reset that holds the start request from clk.
  assign prst_async = prst;

  apb_regs #(.LANES(LANES)) u_regs (.*);

  cdc u_cdc (.*);

  int errors = 0;

  // Core stand-in: a frame of random length after each start
  logic       frame_active;
  int         frame_left;
  int         starts_seen = 0;
  int         frames_done = 0;
  cfg_t       frame_cfg;
  logic       core_overflow;

  assign overflow = core_overflow;

  always @(posedge clk) begin
    frame_done <= 1'b0;
    if (rst) begin
      frame_active <= 1'b0;
      core_overflow <= 1'b0;
      frame_left <= 0;
    end
    else if (start) begin
      frame_active <= 1'b1;
      frame_left <= $urandom_range(3, 400);
      frame_cfg <= cfg;
      core_overflow <= 1'b0;
    end
    else if (frame_active) begin
      if (cfg !== frame_cfg) begin
        $error("configuration changed during a frame");
        errors++;
      end
      if ($urandom_range(0, 199) == 0)
        core_overflow <= 1'b1;
      if (frame_left == 0) begin
        frame_active <= 1'b0;
        frame_done <= 1'b1;
      end
      frame_left <= frame_left - 1;
    end
  end

  // Start pulses must match accepted STARTs
  int   starts_owed = 0;
  cfg_t start_cfg;

  always @(posedge clk) begin
    if (start && !rst) begin
      starts_seen++;
      if (starts_owed != 1) begin
        $error("start pulse without an accepted START");
        errors++;
      end
      else if (cfg !== start_cfg) begin
        $error("captured configuration differs from the registers at START");
        errors++;
      end
      starts_owed = 0;
    end
    if (frame_done)
      frames_done++;
  end

  // A core reset aborts the frame and cancels an owed start
  realtime last_event = 0;
  int      frames_counted = 0;

  always @(negedge rst_n) begin
    starts_owed = 0;
    frames_counted = 0;
    last_event = $realtime;
  end

  always @(posedge rst_n) last_event = $realtime;
  always @(negedge presetn) last_event = $realtime;
  always @(posedge presetn) last_event = $realtime;

  always @(posedge clk) begin
    if (frame_done && !rst) begin
      frames_counted++;
      last_event = $realtime;
    end
    if (start && !rst)
      last_event = $realtime;
  end

  // No transfer is accepted in reset
  always @(posedge pclk) begin
    if (prst && apb_pready) begin
      $error("pready high in APB reset");
      errors++;
    end
  end

  // Register mirror
  logic [31:0] mirror [2:26];
  logic [31:0] field_mask [2:26];

  initial begin
    field_mask[2] = 32'h0fff0fff;
    field_mask[3] = 32'h1fff1fff;
    for (int i = 4; i <= 12; i++)
      field_mask[i] = 32'h00ffffff;
    for (int i = 13; i <= 15; i++)
      field_mask[i] = 32'h000fffff;
    for (int i = 16; i <= 24; i++)
      field_mask[i] = 32'h00ffffff;
    field_mask[25] = 32'h0000ffff;
    field_mask[26] = 32'h00ffffff;
  end

  always @(posedge prst) begin
    for (int i = 2; i <= 26; i++)
      mirror[i] = 32'd0;
  end

  function automatic cfg_t mirror_cfg();
    cfg_t value;
    value.out_width = mirror[2][11:0];
    value.out_height = mirror[2][27:16];
    value.src_width = mirror[3][12:0];
    value.src_height = mirror[3][28:16];
    value.r00 = mirror[4][23:0];
    value.r01 = mirror[5][23:0];
    value.r02 = mirror[6][23:0];
    value.r10 = mirror[7][23:0];
    value.r11 = mirror[8][23:0];
    value.r12 = mirror[9][23:0];
    value.r20 = mirror[10][23:0];
    value.r21 = mirror[11][23:0];
    value.r22 = mirror[12][23:0];
    value.cu = mirror[13][19:0];
    value.cv = mirror[14][19:0];
    value.focal = mirror[15][19:0];
    value.k1 = mirror[16][23:0];
    value.k3 = mirror[17][23:0];
    value.k5 = mirror[18][23:0];
    value.k7 = mirror[19][23:0];
    value.k9 = mirror[20][23:0];
    value.src_cx = mirror[21][23:0];
    value.src_cy = mirror[22][23:0];
    value.scale = mirror[23][23:0];
    value.theta_max = mirror[24][23:0];
    value.thresh = mirror[25][15:0];
    value.border_y = mirror[26][7:0];
    value.border_u = mirror[26][15:8];
    value.border_v = mirror[26][23:16];
    return value;
  endfunction

  function automatic logic [31:0] expected_read(int index);
    if (index >= 2 && index <= 26)
      return mirror[index];
    if (index == 27)
      return {24'h474443, 8'(LANES)};
    return 32'd0;
  endfunction

  // START is refused for a frame without a tile or a source pixel
  function automatic bit frame_empty();
    return (mirror[2][11:5] == 0) || (mirror[2][27:21] == 0) || (mirror[3][12:1] == 0) || (mirror[3][28:16] == 0);
  endfunction

  function automatic bit settled();
    return ($realtime - last_event > 200.0) && !frame_active && rst_n && presetn && !prst;
  endfunction

  // APB master
  logic [31:0] read_data;
  int          starts_dropped = 0;
  logic        read_error;
  logic        start_refused_at_access;
  logic [31:0] expected_at_access;
  bit          settled_at_access;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    start_refused_at_access = status_busy | status_start_pending | status_core_reset | frame_empty();
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      start_refused_at_access = status_busy | status_start_pending | status_core_reset | frame_empty();
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    expected_at_access = expected_read(int'(address[11:2]));
    settled_at_access = settled();
    if (write && !apb_pslverr && address[11:2] >= 2 && address[11:2] <= 26 && address[1:0] == 0)
      mirror[address[6:2]] = data & field_mask[address[6:2]];
    // A core reset that asserts after the setup phase drops the START, also
    // before CORE_RESET, which follows the pin one pclk edge later, shows it
    if (write && !apb_pslverr && address == 12'h000 && data[0] && (status_core_reset || !rst_n))
      starts_dropped++;
    else if (write && !apb_pslverr && address == 12'h000 && data[0]) begin
      starts_owed = 1;
      start_cfg = mirror_cfg();
      last_event = $realtime;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One random APB access, checked
  int writes_done = 0;
  int reads_done = 0;
  int errors_seen = 0;
  int starts_accepted = 0;
  int starts_refused = 0;

  task automatic random_access();
    int kind;
    int index;
    logic [31:0] data;
    bit was_settled;
    kind = $urandom_range(0, 9);
    index = $urandom_range(0, 27);
    data = $urandom;
    was_settled = settled();
    if (kind <= 3) begin
      index = $urandom_range(2, 26);
      apb_transfer(1'b1, 12'(4 * index), data);
      writes_done++;
      if (read_error) begin
        $error("write to register %0d refused", index);
        errors++;
      end
    end
    else if (kind <= 6) begin
      apb_transfer(1'b0, 12'(4 * index), 32'd0);
      reads_done++;
      if (read_error) begin
        $error("read of register %0d refused", index);
        errors++;
      end
      else if (index == 1) begin
        if (was_settled && settled_at_access && read_data !== {8'd0, 8'(frames_counted), 12'd0, 1'b0,
                                                        core_overflow, 2'b00}) begin
          $error("STATUS %h with %0d frames, overflow %0d", read_data, frames_counted, core_overflow);
          errors++;
        end
      end
      else if (read_data !== expected_at_access) begin
        $error("register %0d read %h, expected %h", index, read_data, expected_at_access);
        errors++;
      end
    end
    else if (kind == 7) begin
      case ($urandom_range(0, 3))
        0: apb_transfer($urandom_range(0, 1), 12'(4 * index + $urandom_range(1, 3)), data);
        1: apb_transfer($urandom_range(0, 1), 12'(4 * $urandom_range(28, 1023)), data);
        2: apb_transfer(1'b1, 12'h004, data);
        default: apb_transfer(1'b1, 12'h06c, data);
      endcase
      errors_seen++;
      if (read_error !== 1'b1) begin
        $error("bad access at %h not refused", apb_paddr);
        errors++;
      end
    end
    else begin
      apb_transfer(1'b1, 12'h000, 32'd1 | data);
      if (read_error !== start_refused_at_access) begin
        $error("START error %0d with busy, pending, reset %0d", read_error, start_refused_at_access);
        errors++;
      end
      if (read_error)
        starts_refused++;
      else
        starts_accepted++;
      if (was_settled && settled_at_access && read_error && !frame_empty()) begin
        $error("START refused while idle");
        errors++;
      end
    end
  endtask

  // Resets at random points
  int apb_resets = 0;
  int core_resets = 0;

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(APB_RESET_MIN + 0.001 * $urandom_range(0, 1) * $urandom_range(0, 30000));
    presetn = 1'b1;
    apb_resets++;
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(CORE_RESET_MIN + 0.001 * $urandom_range(0, 1) * $urandom_range(0, 30000));
    rst_n = 1'b1;
    core_resets++;
  endtask

  // A core reset in each clk cycle of the start handshake
  int handshake_resets = 0;

  task automatic reset_during_start(int delay_cycles);
    fork
      apb_transfer(1'b1, 12'h000, 32'd1);
      begin
        wait (start_write === 1'b1);
        repeat (delay_cycles) @(posedge clk);
        #0.1;
        core_reset_pulse();
      end
    join
    handshake_resets++;
  endtask

  initial begin
    for (int i = 2; i <= 26; i++)
      mirror[i] = 32'd0;
    #(0.001 * $urandom_range(0, 20000));
    presetn = 1'b1;
    #(0.001 * $urandom_range(0, 20000));
    rst_n = 1'b1;

    // Access in the first cycle after each reset: the transfer waits on pready
    fork
      begin
        #30;
        apb_reset_pulse();
      end
      begin
        #25;
        apb_transfer(1'b1, 12'h010, 32'h00abcdef);
      end
    join
    apb_transfer(1'b0, 12'h010, 32'd0);
    if (read_data !== 32'h00abcdef) begin
      $error("write in the first cycle after APB reset lost: %h", read_data);
      errors++;
    end
    apb_transfer(1'b1, 12'h008, 32'h0040_0040);
    apb_transfer(1'b1, 12'h00c, 32'h0080_0080);
    core_reset_pulse();
    wait (status_core_reset === 1'b0);
    apb_transfer(1'b1, 12'h000, 32'd1);
    if (read_error) begin
      $error("START in the first cycle after core reset refused");
      errors++;
    end
    #1000;

    // Core reset in each clk cycle of the handshake, then check no start follows
    for (int delay = 0; delay < 40; delay++) begin
      wait (settled());
      reset_during_start(delay);
      #400;
      if (starts_owed != 0) begin
        $error("START owed after a core reset");
        errors++;
      end
    end

    // Random traffic with random resets
    fork
      begin
        repeat (3000)
          random_access();
      end
      begin
        repeat (40) begin
          #(0.001 * $urandom_range(500000, 3000000));
          case ($urandom_range(0, 2))
            0: apb_reset_pulse();
            1: core_reset_pulse();
            default: begin
              fork
                apb_reset_pulse();
                core_reset_pulse();
              join
            end
          endcase
        end
      end
      begin
        forever begin
          #(0.001 * $urandom_range(0, 100000));
          if ($urandom_range(0, 3) == 0)
            #(0.001 * $urandom_range(0, 1000000));
        end
      end
    join_any
    disable fork;
    #2000;
    if (starts_owed != 0) begin
      $error("accepted START never reached the core");
      errors++;
    end
    $display("apb_cdc: %0d writes, %0d reads, %0d bad accesses, %0d starts accepted, %0d refused, %0d dropped by a core reset, %0d start pulses, %0d frames, %0d APB resets, %0d core resets, %0d in the handshake",
             writes_done, reads_done, errors_seen, starts_accepted, starts_refused, starts_dropped,
             starts_seen, frames_done, apb_resets, core_resets, handshake_resets);
    if (errors == 0)
      $display("PASS west_apb_cdc_tb");
    else
      $error("FAIL west_apb_cdc_tb: %0d errors", errors);
    $finish;
  end

endmodule
