// Line cache bank memory, 128 words of 64 bits, one read and one write port
module cache_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // The read port is clocked only when it reads. The macro's output is then
  // held between reads, which the read windows rely on, whatever the macro
  // does on an edge without its enable.
  logic read_clk;

  clock_gate u_gate_read (
    .clk(clk),
    .enable(ren),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
