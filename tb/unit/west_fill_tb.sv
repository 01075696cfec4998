// Unit bench of fill against the reference model's units, requests and cache writes
module tb;
  import gdc_pkg::*;

  localparam int MAX_TILES = 64;
  localparam int MAX_UNITS = 1024;
  localparam int MAX_REQUESTS = 8192;
  localparam int MAX_WRITES = 32768;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  cfg_t         cfg;
  logic         start = 1'b0;
  logic         stall_skid = 1'b0;
  logic         lq_fill_valid;
  logic         lq_fill_split32;
  logic [3:0]   lq_fill_split16;
  logic         lq_fill_next;
  logic [4:0]   lq_fill_point;
  pos_t         lq_fill_pos;
  logic         unit_valid;
  logic         unit_half;
  logic [1:0]   unit_level;
  logic [3:0]   unit_index;
  logic         unit_empty;
  logic [11:0]  unit_r_lo;
  logic [11:0]  unit_r_hi;
  logic [8:0]   unit_w_lo;
  logic [8:0]   unit_w_hi;
  logic [6:0]   unit_nwp;
  logic         unit_next = 1'b0;
  logic [1:0]   half_ready;
  logic [1:0]   half_free = 2'b00;
  logic         overflow;
  logic         src_req_valid;
  logic         src_req_ready = 1'b0;
  logic [11:0]  src_req_row;
  logic [8:0]   src_req_word;
  logic [6:0]   src_req_len;
  logic         src_beat_valid = 1'b0;
  logic         src_beat_ready;
  logic [127:0] src_beat_data = '0;
  logic         cache_wen;
  logic [1:0]   cache_wbank;
  logic [6:0]   cache_waddr;
  logic [63:0]  cache_wdata_y;
  logic [63:0]  cache_wdata_c;

  fill dut (.*);

  always #0.5 clk = ~clk;

  // Expected data from the generator
  logic [47:0]  tile_words [MAX_TILES * 26];
  logic [55:0]  unit_words [MAX_UNITS];
  logic [43:0]  request_words [MAX_REQUESTS];
  logic [287:0] write_words [MAX_WRITES];
  logic [31:0]  counts [7];
  int tile_count;
  int unit_count;
  int request_count;
  int write_count;
  int last_write [MAX_UNITS];

  int errors = 0;

  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  // Bench state, restarted with every core reset
  int lq_ptr;
  int lq_available;
  int units_taken;
  int units_freed;
  int requests_seen;
  int beats_sent;
  int writes_seen;
  int held [$];
  int owed_beats [$];
  int owed_delay [$];

  task automatic restart_bench();
    lq_ptr = 0;
    lq_available = 0;
    units_taken = 0;
    units_freed = 0;
    requests_seen = 0;
    beats_sent = 0;
    writes_seen = 0;
    held.delete();
    owed_beats.delete();
    owed_delay.delete();
  endtask

  // Leaf queue
  assign lq_fill_valid = (lq_ptr < lq_available) && !rst;
  assign lq_fill_split32 = tile_words[26 * lq_ptr][4];
  assign lq_fill_split16 = tile_words[26 * lq_ptr][3:0];
  assign lq_fill_pos = tile_words[26 * lq_ptr + 1 + int'(lq_fill_point)];

  always @(posedge clk) begin
    if (!rst) begin
      if (lq_fill_next) begin
        if (!lq_fill_valid)
          fail("lq_fill_next without a record");
        lq_ptr++;
      end
      if (lq_available < tile_count && $urandom_range(0, 40) == 0)
        lq_available++;
    end
  end

  // Tile setup: take units and check them
  always @(posedge clk) begin
    if (!rst && unit_next) begin
      logic [55:0] expect_word;
      if (!unit_valid)
        fail("unit_next without a unit");
      expect_word = unit_words[units_taken];
      if (unit_half !== 1'(units_taken) || unit_level !== expect_word[55:54]
          || unit_index !== expect_word[53:50] || unit_empty !== expect_word[49])
        fail($sformatf("unit %0d: half %0d level %0d index %0d empty %0d, expected %h", units_taken,
                       unit_half, unit_level, unit_index, unit_empty, expect_word));
      else if (!unit_empty && {unit_r_lo, unit_r_hi, unit_w_lo, unit_w_hi, unit_nwp} !== expect_word[48:0])
        fail($sformatf("unit %0d: box %0d..%0d x %0d..%0d nwp %0d, expected %h", units_taken, unit_r_lo,
                       unit_r_hi, unit_w_lo, unit_w_hi, unit_nwp, expect_word));
      held.push_back(units_taken);
      units_taken++;
    end
  end

  // Line cache: release a unit's half some time after it is ready
  int release_wait = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int h = 0; h < 2; h++) begin
        int current;
        current = units_freed + ((units_freed % 2 == h) ? 0 : 1);
        if (half_ready[h] && !half_free[h] && current < unit_count && writes_seen < last_write[current] + 1)
          fail($sformatf("half %0d ready before unit %0d is written", h, current));
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      half_free = 2'b00;
      unit_next = 1'b0;
      if (!rst) begin
        if (unit_valid && $urandom_range(0, 3) == 0)
          unit_next = 1'b1;
        if (held.size() != 0 && half_ready[held[0] % 2]) begin
          if (release_wait == 0)
            release_wait = $urandom_range(1, 60);
          release_wait--;
          if (release_wait == 0) begin
            half_free[held[0] % 2] = 1'b1;
            void'(held.pop_front());
            units_freed++;
          end
        end
      end
    end
  end

  // Source: check requests, return beats in order after a delay
  logic [43:0] held_request;
  bit          request_waiting = 0;

  always @(posedge clk) begin
    if (rst) begin
      request_waiting = 0;
      if (src_req_valid || src_beat_ready)
        fail("valid or ready high in reset");
    end
    else begin
      if (src_req_valid && !src_req_ready) begin
        if (request_waiting && held_request[27:0] !== {src_req_row, src_req_word, src_req_len})
          fail("request changed before it was taken");
        held_request = {16'd0, src_req_row, src_req_word, src_req_len};
        request_waiting = 1;
      end
      if (src_req_valid && src_req_ready) begin
        logic [43:0] expect_word;
        int unit_number;
        request_waiting = 0;
        expect_word = request_words[requests_seen];
        unit_number = int'(expect_word[43:28]);
        if (requests_seen >= request_count)
          fail("request beyond the expected list");
        else if ({src_req_row, src_req_word, src_req_len} !== expect_word[27:0])
          fail($sformatf("request %0d: row %0d word %0d len %0d, expected %h", requests_seen, src_req_row,
                         src_req_word, src_req_len, expect_word));
        if (unit_number >= 2 && units_freed < unit_number - 1)
          fail($sformatf("request of unit %0d before its half was free", unit_number));
        owed_beats.push_back(int'(src_req_len));
        owed_delay.push_back($urandom_range(0, 20));
        requests_seen++;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      src_req_ready = ($urandom_range(0, 3) != 0);
      if (rst || owed_beats.size() == 0) begin
        src_beat_valid = 1'b0;
      end
      else if (src_beat_valid && !src_beat_ready) begin
      end
      else begin
        if (src_beat_valid) begin
          beats_sent++;
          owed_beats[0]--;
          if (owed_beats[0] == 0) begin
            void'(owed_beats.pop_front());
            void'(owed_delay.pop_front());
          end
        end
        src_beat_valid = 1'b0;
        if (owed_beats.size() != 0) begin
          if (owed_delay[0] > 0)
            owed_delay[0]--;
          else if ($urandom_range(0, 4) != 0) begin
            src_beat_valid = 1'b1;
            src_beat_data = write_words[beats_sent][127:0];
          end
        end
      end
    end
  end

  // Cache writes
  always @(posedge clk) begin
    if (!rst && cache_wen) begin
      logic [287:0] expect_word;
      expect_word = write_words[writes_seen];
      if (writes_seen >= write_count)
        fail("cache write beyond the expected list");
      else if ({cache_wbank, cache_waddr} !== expect_word[264:256]
               || cache_wdata_y !== expect_word[255:192] || cache_wdata_c !== expect_word[191:128])
        fail($sformatf("write %0d (unit %0d): bank %0d address %0d, expected bank %0d address %0d%s",
                       writes_seen, expect_word[280:265], cache_wbank, cache_waddr, expect_word[264:263],
                       expect_word[262:256],
                       (cache_wdata_y !== expect_word[255:192] || cache_wdata_c !== expect_word[191:128])
                       ? ", data differs" : ""));
      writes_seen++;
    end
  end

  // Skid stall in bursts
  initial begin
    forever begin
      @(negedge clk);
      if ($urandom_range(0, 15) == 0)
        stall_skid = ~stall_skid;
    end
  end

  // Run: start, an optional core reset in mid-traffic, run to the end
  int reset_at;
  int cycles;
  string data_dir;

  initial begin
    if (!$value$plusargs("data=%s", data_dir))
      data_dir = "west_fill_data";
    $readmemh({data_dir, "/counts.hex"}, counts);
    tile_count = counts[0];
    unit_count = counts[1];
    request_count = counts[2];
    write_count = counts[3];
    $readmemh({data_dir, "/tiles.hex"}, tile_words, 0, 26 * tile_count - 1);
    $readmemh({data_dir, "/units.hex"}, unit_words, 0, unit_count - 1);
    $readmemh({data_dir, "/requests.hex"}, request_words, 0, request_count - 1);
    $readmemh({data_dir, "/writes.hex"}, write_words, 0, write_count - 1);
    for (int n = 0; n < unit_count; n++)
      last_write[n] = (n == 0) ? -1 : last_write[n - 1];
    for (int w = 0; w < write_count; w++)
      last_write[int'(write_words[w][280:265])] = w;
    cfg = '0;
    cfg.src_width = 13'(counts[5]);
    cfg.src_height = 13'(counts[6]);
    reset_at = ($urandom_range(0, 1) == 0) ? $urandom_range(200, 20000) : -1;

    restart_bench();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!(writes_seen == write_count && units_freed == unit_count && lq_ptr == tile_count)) begin
      @(negedge clk);
      cycles++;
      if (cycles == reset_at) begin
        $display("core reset after %0d cycles, %0d writes, %0d units taken", cycles, writes_seen, units_taken);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        restart_bench();
        rst = 1'b0;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
      end
      if (cycles > 400000) begin
        fail($sformatf("timeout: %0d of %0d writes, %0d of %0d requests, %0d units taken, %0d freed",
                       writes_seen, write_count, requests_seen, request_count, units_taken, units_freed));
        break;
      end
      if (errors > 10)
        break;
    end
    repeat (50) @(negedge clk);
    if (requests_seen != request_count)
      fail($sformatf("%0d requests, expected %0d", requests_seen, request_count));
    if (units_taken != unit_count || unit_valid)
      fail($sformatf("%0d units, expected %0d", units_taken, unit_count));
    if (overflow !== counts[4][0])
      fail($sformatf("overflow %0d, expected %0d", overflow, counts[4][0]));
    $display("fill: %0d tiles, %0d units, %0d requests, %0d writes in %0d cycles", tile_count, unit_count,
             requests_seen, writes_seen, cycles);
    if (errors == 0)
      $display("PASS west_fill_tb");
    else
      $error("FAIL west_fill_tb: %0d errors", errors);
    $finish;
  end

endmodule
