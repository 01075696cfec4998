// Shared helpers of the gdc testbench
package gdc_tb_pkg;

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] OUT_SIZE = 12'h008;
  localparam logic [11:0] SRC_SIZE = 12'h00C;
  localparam logic [11:0] BORDER = 12'h068;
  localparam logic [11:0] ID = 12'h06C;
  localparam logic [11:0] IRQ_STATUS = 12'h070;
  localparam logic [11:0] IRQ_ENABLE = 12'h074;
  localparam logic [11:0] VERSION = 12'h078;

  // STATUS fields
  localparam int BUSY = 0;
  localparam int START_PENDING = 1;
  localparam int OVERFLOW = 2;
  localparam int CORE_RESET = 3;
  localparam int START_QUEUED = 5;

  // IRQ_STATUS and IRQ_ENABLE bits
  localparam int FRAME_END = 0;
  localparam int START_TAKEN = 1;
  localparam int FRAME_TRUNCATED = 2;

  localparam logic [23:0] ID_CODE = 24'h474443;

  // VERSION of release 5.0, the first part that maps it. Older parts answer
  // its address with apb_pslverr and 0.
  localparam logic [31:0] VERSION_5_0 = 32'h0000_0500;

  // Minimum reset lengths
  localparam real CORE_RESET_NS = 30.0;
  localparam real APB_RESET_NS = 10.0;

  // Source latency in cycles, from request accepted to first beat offered
  localparam int SOURCE_LATENCY = 16;

  // Workload cycles. The specification's throughput limit is 0.82 pixels per
  // lane and cycle, and its Throughput section records the workload run at
  // 0.9666 (two lanes, 33,902 cycles) and 0.8696 (four lanes, 18,841 cycles).
  // The evaluator's 8-cycle round runs from the core reset, so the START
  // meets it at any of its phases and the count varies by up to 7 cycles.
  localparam real WORKLOAD_LIMIT = 0.82;
  localparam int WORKLOAD_CYCLES_2 = 33902;
  localparam int WORKLOAD_CYCLES_4 = 18841;
  localparam int ROUND_SLACK = 7;

  bit failed = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (at %0t)", reason, $realtime);
    end
    $finish;
  endfunction

  // Field mask of every register that reads back what was written
  function automatic logic [31:0] writable_mask(logic [11:0] address);
    if (address[1:0] != 0)
      return 32'h0;
    case (address)
      12'h008: return 32'h0FFF_0FFF;
      12'h00C: return 32'h1FFF_1FFF;
      12'h034, 12'h038, 12'h03C: return 32'h000F_FFFF;
      12'h064: return 32'h0000_FFFF;
      12'h068: return 32'h00FF_FFFF;
      default: return (address >= 12'h010 && address <= 12'h060) ? 32'h00FF_FFFF : 32'h0;
    endcase
  endfunction

  function automatic bit is_writable(logic [11:0] address);
    return writable_mask(address) != 0;
  endfunction

  // Test source image. Image n, the source of one view of a sequence, adds
  // 41 * n to every byte.
  localparam int IMAGE_STEP = 41;

  function automatic logic [7:0] source_y(int x, int y, int image = 0);
    return 8'((37 * x + 91 * y + ((x * y) >> 5) + IMAGE_STEP * image) & 255);
  endfunction

  function automatic logic [7:0] source_u(int m, int y, int image = 0);
    return 8'((53 * m + 17 * y + 128 + IMAGE_STEP * image) & 255);
  endfunction

  function automatic logic [7:0] source_v(int m, int y, int image = 0);
    return 8'((23 * m + 61 * y + 64 + IMAGE_STEP * image) & 255);
  endfunction

  // Eight pixels of row, starting at pixel 8 word, in YUYV order
  function automatic logic [127:0] source_beat(int row, int word, int image = 0);
    logic [127:0] beat;
    for (int i = 0; i < 8; i++)
      beat[16 * i +: 8] = source_y(8 * word + i, row, image);
    for (int p = 0; p < 4; p++) begin
      beat[32 * p + 8 +: 8] = source_u(4 * word + p, row, image);
      beat[32 * p + 24 +: 8] = source_v(4 * word + p, row, image);
    end
    return beat;
  endfunction

  // xorshift32, one state per user so that the streams stay independent
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seed_state(int unsigned seed, int unsigned salt);
    int unsigned state;
    state = (seed * 32'h9E37_79B9) ^ salt;
    if (state == 0)
      state = 32'h1234_5678;
    for (int i = 0; i < 4; i++)
      state = next_random(state);
    return state;
  endfunction

  // Case files. Blank lines and lines that start with '#' or '//' carry no data,
  // and the caller skips the first line of a file whose format begins with a comment.
  function automatic int open_case(string case_name, string file_name);
    string path;
    int fd;
    path = {"tests/cases/", case_name, "/", file_name};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail({"cannot open ", path});
    return fd;
  endfunction

  // A numeric line "key: value" of a case's info.txt, or the default
  function automatic int case_info(string case_name, string key, int default_value);
    int fd;
    string line;
    int value;
    value = default_value;
    fd = open_case(case_name, "info.txt");
    while (next_data_line(fd, line))
      if (line.len() > key.len() + 1 && line.substr(0, key.len()) == {key, ":"}
          && $sscanf(line.substr(key.len() + 1, line.len() - 1), "%d", value) == 1)
        break;
    $fclose(fd);
    return value;
  endfunction

  function automatic void skip_line(int fd);
    string text;
    int count;
    count = $fgets(text, fd);
  endfunction

  function automatic bit next_data_line(int fd, output string line);
    int count;
    string text;
    line = "";
    while (!$feof(fd)) begin
      text = "";
      count = $fgets(text, fd);
      if (count == 0)
        continue;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r" || text[text.len() - 1] == " "))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0 || text[0] == "#" || (text.len() > 1 && text.substr(0, 1) == "//"))
        continue;
      line = text;
      return 1;
    end
    return 0;
  endfunction

endpackage
