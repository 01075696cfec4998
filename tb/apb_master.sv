// APB master of the gdc testbench, sharing presetn with the design
module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  input  longint      cycle,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import gdc_tb_pkg::*;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  end

  bit armed = 0;
  int wait_limit = 100;
  longint accept_cycle = 0;
  realtime setup_time = 0;
  realtime accept_time = 0;
  bit last_error = 0;
  int transfers = 0;

  // Outputs change this long after a pclk edge. Verilator runs the
  // nonblocking assignments of a task as blocking ones, so driving on the
  // edge itself would race the design's registers.
  localparam real DRIVE_NS = 1.0;

  always @(negedge presetn)
    armed = 1;

  // No transfer is accepted while the APB side is in reset, and apb_pready is
  // never unknown once it has been reset
  always @(posedge pclk)
    if (armed && (presetn ? $isunknown(pready) : pready !== 1'b0))
      fail($sformatf("apb_pready is %b with presetn %b", pready, presetn));

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge pclk);
    #(DRIVE_NS);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(posedge pclk);
    setup_time = $realtime;
    #(DRIVE_NS);
    penable = 1;

    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn)
        fail($sformatf("presetn asserted during the access to 0x%03h", address));
      if (pready)
        break;
      waited++;
      if (waited > wait_limit)
        fail($sformatf("no apb_pready within %0d cycles for the access to 0x%03h", wait_limit, address));
    end

    if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
      fail($sformatf("access to 0x%03h completes with apb_prdata %h, apb_pslverr %b", address, prdata, pslverr));
    read_data = prdata;
    error = pslverr;
    accept_cycle = cycle;
    accept_time = $realtime;
    last_error = pslverr;
    transfers++;
    #(DRIVE_NS);
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  // Transfer requests. Every access is handed to the process below, so that
  // the simulator, which inlines every task call, builds the transfer and its
  // checks once. Accesses must not overlap, because the request variables
  // are shared.
  bit requested = 0;
  bit request_write = 0;
  logic [11:0] request_address = 0;
  logic [31:0] request_data = 0;
  bit request_checked = 0;
  bit request_expect_error = 0;
  logic [31:0] response_data = 0;
  bit response_error = 0;

  initial
    forever begin
      wait (requested);
      transfer(request_write, request_address, request_data, response_data, response_error);
      if (request_checked)
        check_response();
      requested = 0;
    end

  // A read that fails returns 0
  function automatic void check_response();
    if (request_write && response_error != request_expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %0d, expected %0d",
                     request_data, request_address, response_error, request_expect_error));
    if (!request_write && response_error != request_expect_error)
      fail($sformatf("read of 0x%03h: apb_pslverr %0d, expected %0d", request_address, response_error,
                     request_expect_error));
    if (!request_write && response_error && response_data != 0)
      fail($sformatf("failed read of 0x%03h returns 0x%08h", request_address, response_data));
  endfunction

  task automatic request(input bit write, input logic [11:0] address, input logic [31:0] data,
                         input bit checked, input bit expect_error);
    request_write = write;
    request_address = address;
    request_data = data;
    request_checked = checked;
    request_expect_error = expect_error;
    requested = 1;
    wait (!requested);
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    request(write, address, data, 0, 0);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    request(1, address, data, 1, expect_error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    request(0, address, 32'h0, 1, expect_error);
    data = response_data;
  endtask

  // Holds a write on the bus while presetn is asserted. It must not
  // complete, and the caller abandons it when the reset is released.
  task automatic offer_in_reset(input logic [11:0] address, input logic [31:0] data);
    psel = 1;
    penable = 0;
    pwrite = 1;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(DRIVE_NS);
    penable = 1;
  endtask

  task automatic release_bus();
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  // A write whose access phase the caller meets with presetn. A master that
  // shares presetn still drives the access into the first pclk edge of the
  // reset and drops it after that edge. With hold set the transfer is kept
  // up through the reset until apb_pready completes it.
  task automatic write_across_reset(input logic [11:0] address, input logic [31:0] data, input bit hold,
                                    output bit completed, output bit error);
    int waited;
    @(posedge pclk);
    #(DRIVE_NS);
    psel = 1;
    penable = 0;
    pwrite = 1;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    setup_time = $realtime;
    #(DRIVE_NS);
    penable = 1;

    completed = 0;
    error = 0;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        if ($isunknown(pslverr))
          fail($sformatf("write to 0x%03h held through the APB reset completes with apb_pslverr %b", address,
                         pslverr));
        completed = 1;
        error = pslverr;
        accept_cycle = cycle;
        accept_time = $realtime;
        last_error = pslverr;
        transfers++;
        break;
      end
      if (!hold && !presetn)
        break;
      waited++;
      if (waited > wait_limit)
        fail($sformatf("no apb_pready within %0d cycles for the write to 0x%03h held through the APB reset",
                       wait_limit, address));
    end
    #(DRIVE_NS);
    release_bus();
  endtask

endmodule
