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
  realtime accept_time = 0;
  bit last_error = 0;
  int transfers = 0;

  // Outputs change this long after a pclk edge. Verilator runs the
  // nonblocking assignments of a task as blocking ones, so driving on the
  // edge itself would race the design's registers.
  localparam real DRIVE_NS = 1.0;

  always @(negedge presetn)
    armed = 1;

  // No transfer is accepted while the APB side is in reset
  always @(posedge pclk)
    if (armed && !presetn && pready)
      fail("apb_pready is high while presetn is asserted");

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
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

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    access(1, address, data, unused, error);
    if (error != expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  // A read that fails returns 0
  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    access(0, address, 32'h0, data, error);
    if (error != expect_error)
      fail($sformatf("read of 0x%03h: apb_pslverr %0d, expected %0d", address, error, expect_error));
    if (error && data != 0)
      fail($sformatf("failed read of 0x%03h returns 0x%08h", address, data));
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

endmodule
