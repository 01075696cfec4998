// Two-flop synchronizer for one level signal
module sync_bit (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic meta;

  // Reset acts on the first stage only, so nothing sits between the two flops.
  // A reset of two cycles or more clears q.
  always_ff @(posedge clk) begin
    if (rst)
      meta <= 1'b0;
    else
      meta <= d;
  end

  always_ff @(posedge clk) begin
    q <= meta;
  end

endmodule
