// Source memory model on the west ports, sharing rst_n with the design
module source_model (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         src_req_valid,
  output logic         src_req_ready,
  input  logic [11:0]  src_req_row,
  input  logic [8:0]   src_req_word,
  input  logic [6:0]   src_req_len,
  output logic         src_beat_valid,
  input  logic         src_beat_ready,
  output logic [127:0] src_beat_data
);
  import gdc_tb_pkg::*;

  typedef struct packed {
    logic [11:0] row;
    logic [8:0]  word;
    logic [6:0]  length;
  } request_t;

  // Settings of the run
  int ready_percent = 100;
  int gap_percent = 0;
  bit paused = 0;
  int unsigned random_state = 32'h2545_F491;

  // Expected requests of the running frame, and its source image
  string case_name = "";
  request_t expected[$];
  int image = 0;
  bit expecting = 0;
  int request_index = 0;
  int frame_number = 0;

  // Frames that follow the running one without a gap, in order: the
  // requests of each come once those of the frame before are all made
  string pending[$];

  // Accepted requests, the image each reads, and the beat being sent
  request_t accepted[$];
  int accepted_image[$];
  longint due[$];
  int beat_index = 0;
  int outstanding = 0;
  longint beats = 0;
  longint last_activity = 0;

  bit armed = 0;
  bit request_waiting = 0;
  request_t held = '0;

  initial begin
    src_req_ready = 1;
    src_beat_valid = 0;
    src_beat_data = '0;
  end

  always @(negedge rst_n)
    armed = 1;

  function automatic void load_requests(input string name, output request_t requests[$]);
    int fd;
    string line;
    int row;
    int word;
    int length;
    requests.delete();
    fd = open_case(name, "requests.hex");
    while (next_data_line(fd, line)) begin
      if ($sscanf(line, "%h %h %h", row, word, length) != 3)
        fail({"unparsed line in ", name, "/requests.hex: ", line});
      requests.push_back({12'(row), 9'(word), 7'(length)});
    end
    $fclose(fd);
  endfunction

  task automatic begin_frame(input string name);
    case_name = name;
    load_requests(name, expected);
    image = case_info(name, "image", 0);
    pending.delete();
    request_index = 0;
    beats = 0;
    expecting = 1;
    frame_number++;
  endtask

  // The next frame's requests follow the running frame's, or begin now when
  // no frame runs
  task automatic next_frame(input string name);
    if (!expecting)
      begin_frame(name);
    else
      pending.push_back(name);
  endtask

  task automatic abort();
    expecting = 0;
    pending.delete();
  endtask

  // Every request was made and every beat taken
  task automatic check_complete();
    if (request_index != expected.size())
      fail($sformatf("%s: %0d requests of %0d made", case_name, request_index, expected.size()));
    if (accepted.size() != 0)
      fail($sformatf("%s: %0d requests still wait for beats at the end of the frame", case_name, accepted.size()));
    expecting = 0;
  endtask

  // The same for frame number of a run of frames back to back. Once the next
  // frame's requests have begun, this frame's were all made, and the beats
  // still owed are the next frame's.
  task automatic check_frame_complete(input int number);
    if (number == frame_number && pending.size() > 0) begin
      if (request_index != expected.size())
        fail($sformatf("%s: %0d requests of %0d made", case_name, request_index, expected.size()));
      if (accepted.size() != 0)
        fail($sformatf("%s: %0d requests still wait for beats at the end of the frame", case_name, accepted.size()));
    end else if (number == frame_number) begin
      check_complete();
    end else if (number > frame_number) begin
      fail($sformatf("frame %0d checked while the source expects frame %0d", number, frame_number));
    end
  endtask

  function automatic bit roll(int percent);
    random_state = next_random(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic void check_request();
    request_t seen;
    seen = {src_req_row, src_req_word, src_req_len};
    if (expecting && pending.size() > 0 && request_index == expected.size()) begin
      case_name = pending.pop_front();
      load_requests(case_name, expected);
      image = case_info(case_name, "image", 0);
      request_index = 0;
      beats = 0;
      frame_number++;
    end
    if (!expecting)
      fail($sformatf("request row 0x%03h word 0x%03h length 0x%02h while no frame runs", seen.row, seen.word, seen.length));
    else if (request_index >= expected.size())
      fail($sformatf("%s: request row 0x%03h word 0x%03h length 0x%02h beyond the %0d expected",
                     case_name, seen.row, seen.word, seen.length, expected.size()));
    else if (seen !== expected[request_index])
      fail($sformatf("%s: request %0d is row 0x%03h word 0x%03h length 0x%02h, expected row 0x%03h word 0x%03h length 0x%02h",
                     case_name, request_index, seen.row, seen.word, seen.length,
                     expected[request_index].row, expected[request_index].word, expected[request_index].length));
    if (seen.length == 0)
      fail($sformatf("%s: request %0d has length 0", case_name, request_index));
    request_index++;
  endfunction

  // No transfer is offered or accepted while the core is in reset, and
  // neither signal is ever unknown once the core has been reset
  always @(posedge clk)
    if (armed && (rst_n ? $isunknown({src_req_valid, src_beat_ready}) : {src_req_valid, src_beat_ready} !== 2'b00))
      fail($sformatf("src_req_valid %b, src_beat_ready %b with rst_n %b", src_req_valid, src_beat_ready, rst_n));

  // The source drops every accepted request when rst_n asserts
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted.delete();
      accepted_image.delete();
      due.delete();
      beat_index = 0;
      outstanding = 0;
      request_waiting = 0;
      src_beat_valid <= 0;
      src_req_ready <= 1;
    end else begin
      if (armed && src_beat_ready !== (accepted.size() > 0))
        fail($sformatf("src_beat_ready is %0d with %0d requests owing beats", src_beat_ready, accepted.size()));

      // requests
      if (request_waiting && !(src_req_valid && {src_req_row, src_req_word, src_req_len} === held))
        fail("a source request changed or was withdrawn before it was accepted");
      if (src_req_valid && src_req_ready) begin
        check_request();
        accepted.push_back({src_req_row, src_req_word, src_req_len});
        accepted_image.push_back(image);
        due.push_back(cycle + SOURCE_LATENCY);
        outstanding = accepted.size();
        last_activity = cycle;
      end
      request_waiting = src_req_valid && !src_req_ready;
      held = {src_req_row, src_req_word, src_req_len};
      src_req_ready <= roll(ready_percent);

      // beats
      if (src_beat_valid && src_beat_ready) begin
        beats++;
        beat_index++;
        last_activity = cycle;
        if (beat_index == int'(accepted[0].length)) begin
          void'(accepted.pop_front());
          void'(accepted_image.pop_front());
          void'(due.pop_front());
          beat_index = 0;
          outstanding = accepted.size();
        end
      end
      if (!(src_beat_valid && !src_beat_ready)) begin
        if (accepted.size() > 0 && cycle >= due[0] && !paused && !roll(gap_percent)) begin
          src_beat_valid <= 1;
          src_beat_data <= source_beat(int'(accepted[0].row), int'(accepted[0].word) + beat_index, accepted_image[0]);
        end else begin
          src_beat_valid <= 0;
        end
      end
    end
  end

endmodule
