// Read window of one cache macro: tags, hits and the read passes of a group
//
// The window is the word on the macro output (R) and one saved word (S). A
// group's requests that match neither are new words, read in request order,
// one a pass. The tags move on as the group enters the lookup register, so
// the next group is looked up against the words its reads will find. When a
// group needs R, S and a new word, its first pass only captures R and S,
// because a read would push one of them out before the capture.
module cache_window #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic take,
  input  logic unit_last,
  input  logic [N-1:0] req_valid,
  input  logic [N-1:0][11:0] req_tag,
  output logic [N-1:0] busy,
  output logic [N-1:0][N-1:0] pass_lane,
  output logic [N-1:0] pass_shift,
  output logic [N-1:0][1:0] cap_pass,
  output logic [N-1:0] cap_saved
);

  logic r_valid;
  logic s_valid;
  logic [11:0] r_tag;
  logic [11:0] s_tag;

  // Hits and new words
  logic [N-1:0] hit_r;
  logic [N-1:0] hit_s;
  logic [N-1:0] miss;
  logic [N-1:0][N-1:0] same;
  logic [N-1:0] first;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      hit_r[i] = req_valid[i] & r_valid & (req_tag[i] == r_tag);
      hit_s[i] = req_valid[i] & s_valid & (req_tag[i] == s_tag);
      miss[i] = req_valid[i] & ~hit_r[i] & ~hit_s[i];
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      first[i] = miss[i];
      for (int j = 0; j < N; j++) begin
        same[i][j] = (j < i) & req_valid[j] & (req_tag[j] == req_tag[i]);
        if (same[i][j])
          first[i] = 1'b0;
      end
    end
  end

  // Counts of new words as thresholds rather than sums, to keep the lookup
  // shallow: new_before[i][k] is set when at least k new words come before
  // request i, new_after[i][k] when at least k come after it.
  logic [N:0][N+1:0] new_before;
  logic [N:0][N+1:0] new_after;

  always_comb begin
    for (int i = 0; i <= N; i++) begin
      new_before[i][0] = 1'b1;
      new_after[i][0] = 1'b1;
    end
    for (int k = 1; k <= N + 1; k++) begin
      new_before[0][k] = 1'b0;
      new_after[N][k] = 1'b0;
    end
    for (int i = 1; i <= N; i++) begin
      for (int k = 1; k <= N + 1; k++)
        new_before[i][k] = new_before[i-1][k] | (first[i-1] & new_before[i-1][k-1]);
    end
    for (int i = N - 1; i >= 0; i--) begin
      for (int k = 1; k <= N + 1; k++)
        new_after[i][k] = new_after[i+1][k] | (first[i] & new_after[i+1][k-1]);
    end
  end

  // Pass plan
  logic any_r;
  logic any_s;
  logic any_new;
  logic idle;
  logic keep_saved;
  logic [N-1:0][N-1:0] rank_is;

  assign any_r = |hit_r;
  assign any_s = |hit_s;
  assign any_new = |first;
  assign idle = any_r & any_s & any_new;
  assign keep_saved = any_s & ~any_r;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int r = 0; r < N; r++)
        rank_is[i][r] = new_before[i][r] & ~new_before[i][r+1];
    end
  end

  always_comb begin
    for (int p = 0; p < N; p++) begin
      busy[p] = new_before[N][p+1] | (idle & new_before[N][p]);
      for (int i = 0; i < N; i++) begin
        if (p == 0)
          pass_lane[p][i] = first[i] & ~idle & rank_is[i][0];
        else
          pass_lane[p][i] = first[i] & (idle ? rank_is[i][p-1] : rank_is[i][p]);
      end
      pass_shift[p] = |pass_lane[p] & ~((p == 0) & keep_saved);
    end
  end

  // Capture pass of each request. A hit on R reads from the saved word when
  // the first pass pushed R there.
  logic [N-1:0][N-1:0] word_rank;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int r = 0; r < N; r++) begin
        word_rank[i][r] = first[i] & rank_is[i][r];
        for (int j = 0; j < N; j++)
          word_rank[i][r] = word_rank[i][r] | (same[i][j] & first[j] & rank_is[j][r]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      cap_pass[i] = 2'd0;
      for (int r = 0; r < N; r++) begin
        if (miss[i] & word_rank[i][r])
          cap_pass[i] = cap_pass[i] | 2'(r + (idle ? 1 : 0));
      end
      cap_saved[i] = hit_s[i] | (hit_r[i] & any_new & ~idle);
    end
  end

  // Window after the group's reads
  logic [11:0] newest_tag;
  logic [11:0] second_tag;

  always_comb begin
    newest_tag = 12'd0;
    second_tag = 12'd0;
    for (int i = 0; i < N; i++) begin
      if (first[i] & ~new_after[i+1][1])
        newest_tag = newest_tag | req_tag[i];
      if (first[i] & new_after[i+1][1] & ~new_after[i+1][2])
        second_tag = second_tag | req_tag[i];
    end
  end

  logic gclk_window;

  clock_gate u_gate_window (.clk(clk), .enable(rst | take), .test_enable(scan_en), .gclk(gclk_window));

  // Tags are only compared within one fill unit, so the unit's last group
  // clears the window and the low six bits of row pair and word pair suffice.
  always_ff @(posedge gclk_window) begin
    if (rst | unit_last) begin
      r_valid <= 1'b0;
      s_valid <= 1'b0;
    end
    else if (any_new) begin
      r_valid <= 1'b1;
      r_tag <= newest_tag;
      if (new_before[N][2]) begin
        s_valid <= 1'b1;
        s_tag <= second_tag;
      end
      else if (!keep_saved) begin
        s_valid <= r_valid;
        s_tag <= r_tag;
      end
    end
  end

endmodule
