// Unstalled latency of every group, read from the output packer's own counters
module latency_monitor #(
  parameter int LANES = 4
) (
  input logic       clk,
  input logic       rst,
  input logic       take,
  input logic       group_in,
  input logic [7:0] edge_count_next,
  input logic [7:0] entry_head,
  input logic [7:0] held_count
);

  int groups = 0;
  int longest = -1;
  int shortest = 1000;
  int histogram [16];

  function automatic void record(logic [7:0] latency);
    if ($isunknown(latency)) begin
      $display("LATENCY UNKNOWN at %0t", $realtime);
      return;
    end
    if (int'(latency) > longest)
      longest = latency;
    if (int'(latency) < shortest)
      shortest = latency;
    if (latency < 16)
      histogram[latency]++;
  endfunction

  // The first pair of a two-lane group entered the coordinate register
  // earlier, so it is the longer of the two.
  always @(posedge clk) begin
    if (rst === 1'b0 && take === 1'b1 && group_in === 1'b1) begin
      groups++;
      record(8'(edge_count_next - entry_head));
      if (LANES == 2)
        record(8'(edge_count_next - held_count));
    end
  end

  final begin
    $display("LATENCY groups %0d shortest %0d longest %0d", groups, shortest, longest);
    for (int cycles = 0; cycles < 16; cycles++)
      if (histogram[cycles] != 0)
        $display("LATENCY histogram %0d %0d", cycles, histogram[cycles]);
  end

endmodule

bind out_pack latency_monitor #(.LANES(LANES)) u_latency_monitor (
  .clk(clk),
  .rst(rst),
  .take(take),
  .group_in(group_in),
  .edge_count_next(edge_count_next),
  .entry_head(entry_count[entry_read]),
  .held_count(held_count)
);
