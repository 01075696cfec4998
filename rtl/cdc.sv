// Crossings between the APB clock and the core clock. A START raises a
// request that is synchronized into clk, where the core captures the
// configuration, pulses start a cycle later and acknowledges. Busy, overflow
// and the Gray frame count return through synchronizers, and the core reset
// is synchronized into pclk to clear the request and refuse new starts.
module cdc
  import gdc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       pclk,
  input  logic       prst,
  input  logic       prst_async,
  input  logic       rst_n,
  input  logic       test_mode,
  input  cfg_t       cfg_p,
  input  logic       start_write,
  input  logic       frame_done,
  input  logic       overflow,
  output cfg_t       cfg,
  output logic       start,
  output logic       status_busy,
  output logic       status_start_pending,
  output logic       status_overflow,
  output logic       status_core_reset,
  output logic [7:0] status_frame_count
);

  // Core reset in pclk. Its users take it one flop after the synchronizer,
  // so the reset pin reaches them only through flops.
  logic core_reset_async;

  reset_sync u_core_reset_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(core_reset_async)
  );

  always_ff @(posedge pclk) begin
    status_core_reset <= core_reset_async;
  end

  // Start request
  logic request;
  logic acknowledge;
  logic acknowledge_p;

  always_ff @(posedge pclk) begin
    if (prst | status_core_reset)
      request <= 1'b0;
    else if (start_write)
      request <= 1'b1;
    else if (acknowledge_p)
      request <= 1'b0;
  end

  assign status_start_pending = request | acknowledge_p;

  // Request in clk
  logic request_c;
  logic launch;
  logic capture;

  // The APB reset holds the request from clk as soon as presetn falls, so a
  // START written at the pclk edge where apb_pready already refuses it never
  // reaches the core, and prst clears it at the next edge.
  logic request_open;

  assign request_open = request & ~prst_async;

  sync_bit u_sync_request (
    .clk(clk),
    .rst(rst),
    .d(request_open),
    .q(request_c)
  );

  assign capture = request_c & ~acknowledge & ~launch;

  // The shadow registers also load during a core reset, so they never stay
  // unknown. The request can only rise while the APB registers are still, so
  // this qualified crossing needs no synchronizer of its own.
  logic gclk_shadow;

  clock_gate u_gate_shadow (
    .clk(clk),
    .enable(rst | capture),
    .test_enable(scan_en),
    .gclk(gclk_shadow)
  );

  always_ff @(posedge gclk_shadow) begin
    cfg <= cfg_p;
  end

  // Start, acknowledge, busy and frame count
  logic       busy;
  logic [7:0] frame_gray;
  logic [7:0] frame_binary;
  logic [7:0] frame_next;

  for (genvar i = 0; i < 8; i++) begin : gen_binary
    assign frame_binary[i] = ^frame_gray[7:i];
  end

  assign frame_next = frame_binary + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch <= 1'b0;
      start <= 1'b0;
      acknowledge <= 1'b0;
      busy <= 1'b0;
      frame_gray <= 8'd0;
    end
    else begin
      launch <= capture;
      start <= launch;
      acknowledge <= launch | (acknowledge & request_c);
      busy <= launch | (busy & ~frame_done);
      if (frame_done)
        frame_gray <= frame_next ^ (frame_next >> 1);
    end
  end

  // Status in pclk
  logic [7:0] frame_gray_p;

  sync_bit u_sync_acknowledge (
    .clk(pclk),
    .rst(status_core_reset),
    .d(acknowledge),
    .q(acknowledge_p)
  );

  sync_bit u_sync_busy (
    .clk(pclk),
    .rst(status_core_reset),
    .d(busy),
    .q(status_busy)
  );

  sync_bit u_sync_overflow (
    .clk(pclk),
    .rst(status_core_reset),
    .d(overflow),
    .q(status_overflow)
  );

  for (genvar i = 0; i < 8; i++) begin : gen_count
    sync_bit u_sync_count (
      .clk(pclk),
      .rst(status_core_reset),
      .d(frame_gray[i]),
      .q(frame_gray_p[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : gen_count_binary
    assign status_frame_count[i] = ^frame_gray_p[7:i];
  end

endmodule
