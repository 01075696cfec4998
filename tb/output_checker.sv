// Output checker on the east ports: every group against the reference model
module output_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,
  input  logic [11:0] pix_x,
  input  logic [11:0] pix_y,
  input  logic        pix_last
);
  import gdc_tb_pkg::*;

  typedef struct packed {
    logic [11:0] y;
    logic [11:0] x;
    logic        last;
    logic [63:0] data;
  } group_t;

  // Settings of the run
  int ready_percent = 100;
  bit hold_last = 0;
  bit forced_low = 0;
  int unsigned random_state = 32'h9E37_79B9;

  // Expected groups of the running frame
  string case_name = "";
  group_t expected[$];
  bit active = 0;
  bit done = 0;
  int count = 0;
  int frames_done = 0;
  longint first_cycle = 0;
  longint last_cycle = 0;
  longint last_activity = 0;
  longint stalled_cycles = 0;

  bit armed = 0;
  bit waiting = 0;
  group_t held = '0;
  int burst = 0;
  int last_refused = 0;

  initial
    pix_ready = 1;

  // Frames that follow the running one without a gap, in order
  string pending[$];

  always @(negedge rst_n)
    armed = 1;

  function automatic void load_groups(input string name, output group_t groups[$]);
    int fd;
    string line;
    int y;
    int x;
    int last;
    logic [63:0] data;
    groups.delete();
    fd = open_case(name, "expected.hex");
    skip_line(fd);
    while (next_data_line(fd, line)) begin
      if ($sscanf(line, "%h %h %h %h", y, x, last, data) != 4)
        fail({"unparsed line in ", name, "/expected.hex: ", line});
      groups.push_back({12'(y), 12'(x), last != 0, data});
    end
    $fclose(fd);
    if (groups.size() == 0 || !groups[groups.size() - 1].last)
      fail({name, "/expected.hex does not end with the last group"});
    for (int i = 0; i < groups.size() - 1; i++)
      if (groups[i].last)
        fail($sformatf("%s/expected.hex marks group %0d as last", name, i));
  endfunction

  task automatic begin_frame(input string name);
    case_name = name;
    load_groups(name, expected);
    pending.delete();
    count = 0;
    stalled_cycles = 0;
    done = 0;
    last_refused = 0;
    active = 1;
  endtask

  // The next frame's groups follow the running frame's last group, or begin
  // now when no frame runs
  task automatic next_frame(input string name);
    if (!active)
      begin_frame(name);
    else
      pending.push_back(name);
  endtask

  task automatic abort();
    active = 0;
    pending.delete();
  endtask

  // Drives pix_ready at once, between edges
  task automatic set_ready_now(input bit value);
    pix_ready = value;
  endtask

  function automatic bit roll(int percent);
    random_state = next_random(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic string describe(group_t group);
    return $sformatf("y 0x%03h x 0x%03h last %0d data 0x%016h", group.y, group.x, group.last, group.data);
  endfunction

  function automatic void check_group(group_t seen);
    if (!active)
      fail({"group while no frame runs: ", describe(seen)});
    else if (count >= expected.size())
      fail($sformatf("%s: group beyond the %0d expected: %s", case_name, expected.size(), describe(seen)));
    else if (seen !== expected[count])
      fail($sformatf("%s: group %0d is %s, expected %s", case_name, count, describe(seen), describe(expected[count])));
    if (count == 0)
      first_cycle = cycle;
    count++;
    if (seen.last) begin
      done = 1;
      active = 0;
      last_cycle = cycle;
      frames_done++;
      if (pending.size() > 0) begin
        case_name = pending.pop_front();
        load_groups(case_name, expected);
        count = 0;
        done = 0;
        active = 1;
      end
    end
  endfunction

  // pix_ready for the next cycle
  function automatic bit next_ready();
    if (forced_low)
      return 0;
    if (hold_last && active && count >= expected.size() - 1) begin
      if (last_refused < 3)
        return 0;
      return 1;
    end
    if (ready_percent >= 100)
      return 1;
    if (burst > 0) begin
      burst--;
      return 0;
    end
    random_state = next_random(random_state);
    if (random_state % 128 == 0) begin
      burst = 8 + int'(random_state >> 16) % 32;
      return 0;
    end
    return roll(ready_percent);
  endfunction

  // No group is offered while the core is in reset, and pix_valid is never
  // unknown once the core has been reset
  always @(posedge clk)
    if (armed && (rst_n ? $isunknown(pix_valid) : pix_valid !== 1'b0))
      fail($sformatf("pix_valid is %b with rst_n %b", pix_valid, rst_n));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting = 0;
    end else begin
      if (waiting && !(pix_valid && {pix_y, pix_x, pix_last, pix_data} === held))
        fail({"an output group changed or was withdrawn before it was taken, held ", describe(held)});
      if (pix_valid && pix_ready) begin
        check_group({pix_y, pix_x, pix_last, pix_data});
        last_activity = cycle;
      end
      if (pix_valid && !pix_ready) begin
        stalled_cycles++;
        if (pix_last)
          last_refused++;
      end
      waiting = pix_valid && !pix_ready;
      held = {pix_y, pix_x, pix_last, pix_data};
      pix_ready <= next_ready();
    end
  end

endmodule
