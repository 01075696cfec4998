--- a/tb/README.rst
+++ b/tb/README.rst
@@ -42,7 +42,12 @@
 with the group that has ``pix_last`` set. At that point every request must have
 been made and every beat delivered. STATUS is then polled until BUSY and
 START_PENDING are clear, and FRAME_COUNT must have counted up by one, with
-OVERFLOW as the case's ``info.txt`` gives it.
+OVERFLOW as the case's ``info.txt`` gives it. OVERFLOW_SEEN must be set after
+a truncated frame. It sets one ``pclk`` cycle after BUSY falls, so the first
+read with BUSY clear may still show it clear, but then the next read must show
+it set. After a frame without truncation it must read as the bench last left
+it: set by a truncated frame, cleared by an accepted CLEAR_SEEN and by either
+reset.
 
 These rules hold in every run, from the first reset on:
 
@@ -90,7 +95,12 @@
 ``rot90``             the 90 degree case, with random ready on both sides           R2, S2, S3
 ``minify``            the minified case, steady; prints                             R9
                       ``FIGURE minify_pixels_per_lane_cycle``
-``overflow8``         every 8 x 8 leaf truncated, STATUS.OVERFLOW set               A3
+``overflow8``         every 8 x 8 leaf truncated, STATUS.OVERFLOW set; then         A3, OVERFLOW_SEEN
+                      OVERFLOW_SEEN kept through a clean frame, refused STARTs,
+                      writes to bad addresses and a read of CTRL with
+                      ``apb_pwdata`` set, cleared by CLEAR_SEEN, START with
+                      CLEAR_SEEN doing both, and the frame end swept against
+                      a STATUS read and a clear (see below)
 ``border``            positions outside the lens field and the source, empty and    border colour,
                       truncated units, with random ready: ``border``, then          THETA_MAX,
                       ``theta_edge`` and ``outside`` (see below)                    empty footprints
@@ -124,7 +134,12 @@
                       ``pclk`` cycle of the first 110 ns, each at a random phase;
                       eight more at random points of a frame; FRAME_COUNT after
                       every frame that an APB reset alone lets finish (eleven in
-                      a row count it up from 0 to 11)
+                      a row count it up from 0 to 11); then OVERFLOW_SEEN on        OVERFLOW_SEEN
+                      ``theta_edge``: ``rst_n`` for 30 ns with the last group
+                      held, ``presetn`` for 10 ns a third into the frame, a
+                      transfer in the first cycle after each, the APB reset
+                      swept over the frame end, a core reset swept over it,
+                      and a read that waits out an APB reset (see below)
 ``apb``               every error response, every RW field read back with unused    register access
                       bits at 0, CTRL without START, a START refused with every
                       size at 0 and with each size field just below its limit,
@@ -166,9 +181,7 @@
 tests run in turn, each from both resets and with the settings, seed and time
 limit of a run of its own (its seed from its own name unless ``+seed`` is
 given), and the run passes only if all of them pass. A run of one test is the
-same as before the lists. The runs of releases 1.0 to 4.0 keep one test each,
-except ``+test=apb_reset,apb_reset_access``, which keeps their lists at twelve
-runs.
+same as before the lists. The runs of releases 1.0 to 4.0 keep one test each.
 
 Release 5.0
 -----------
@@ -259,6 +272,67 @@
 cycles, ``tiny`` runs again with FRAME_COUNT counting from 0, and
 ``test_mode`` falls.
 
+Overflow report
+---------------
+
+``overflow8`` and ``reset_lengths`` check the OVERFLOW_SEEN cases that
+*Mousehole-GDC interface*, Overflow report held for software, gives cycle by
+cycle. For each, the bench holds the last group of ``theta_edge``, the shorter
+truncated case, on the east port and then takes it at a ``clk`` edge 0.2 ns to
+one ``clk`` period after a ``pclk`` edge, called edge 0. The core's frame end
+then meets the same ``pclk`` edges in every trial, whatever phase the START
+met. Edge k is the k-th ``pclk`` edge after edge 0, and each trial places one
+action on it:
+
+=========  ==================================================================
+action     placed so that
+=========  ==================================================================
+read       the setup phase of a STATUS read is sampled at edge k, so the read
+           shows STATUS as it was before that edge
+clear      a CLEAR_SEEN write completes at edge k
+APB reset  ``presetn`` is low for 10 ns and rises between edges k - 2 and
+           k - 1, and the bench takes the edge at which ``apb_pready`` rises
+           from the port
+core       ``rst_n`` is low for 30 ns from between edges k - 1 and k, so
+reset      CORE_RESET is set at edge k, and a STATUS read is sampled at edge
+           k + 1, the first read that shows CORE_RESET, or at edge k + 2
+read in    the APB reset above, and a STATUS read that starts at the next
+APB reset  ``pclk`` edge and waits for ``apb_pready``. The bench takes its
+           setup edge and the edge at which it completes from the port
+=========  ==================================================================
+
+Seven read trials, at edges 1 to 7, each starting its frame with START and
+CLEAR_SEEN in one write, must show BUSY falling at one edge and OVERFLOW_SEEN
+setting exactly one edge later, with OVERFLOW set in every read. The other
+trials are judged against that set edge. A clear at the set edge or before it
+leaves the flag set, and one at the next edge clears it. An APB reset whose
+``apb_pready`` rises at the set edge or later leaves the flag clear, and one
+whose ``apb_pready`` rises an edge earlier lets it set. In every seed tried,
+BUSY falls at edge 2 and the flag sets at edge 3.
+
+The core reset comes while the last group is held with OVERFLOW and
+OVERFLOW_SEEN set. The first transfer after it must read CORE_RESET alone.
+The APB reset a third into the frame must leave BUSY and FRAME_COUNT in the
+first transfer after it, with the flag clear, and the frame must set the flag
+again when it ends.
+
+The interface's row on a core reset and a frame end (review finding E2) is
+checked with the core reset at edges 0 to one past the set edge. At edge 0
+the reset comes before the last group, aborts the frame, and the first read
+with CORE_RESET must show the flag clear. With the reset at the set edge or
+later the flag had set, and that read must show it. Between the two the
+interface allows either, and the bench prints what it saw (in every seed
+tried, clear up to the edge before the set edge). The read one ``pclk`` cycle
+later must show the flag clear in every trial.
+
+A read that starts in the cycle after an APB reset (review finding F2) waits
+for ``apb_pready``, and its decode and read data are taken again at every edge
+of the wait. It must show BUSY as a read sampled at its last edge of wait, the
+one before the edge that completes it, and not as at its setup edge. The
+reset is placed so that the setup edge is the one before, at and after the
+BUSY fall, and the trial whose two edges lie either side of the fall must be
+among them.
+
 Cases of the border run
 -----------------------
 
@@ -327,6 +401,11 @@
 the bit within a frame is not checked. A reset is applied only while both
 clocks run.
 
+The trials of the overflow report take the edge at which ``apb_pready`` rises
+from the port. The design raises it at the third ``pclk`` edge after
+``presetn`` rises, where *Mousehole-GDC interface*, Register access, can be
+read as two.
+
 Mutant survivors
 ----------------
 
@@ -349,3 +428,32 @@
 
 The mutant check's own proof that a mutant changes no output gave up on both
 after about a minute, which is why they are counted as survivors.
+
+Patch mutants
+-------------
+
+``scripts/patch_mutants.py`` checks the bench against an RTL patch. It makes
+one mutant of every operand of each expression that the patch adds, inverted
+and stuck at 0 and at 1 (a constant is never stuck at its own value), and two
+of the next state of each register that the patch assigns, stuck at 0 and at
+1. Assertions drive nothing and are not mutated. Each mutant runs
+``overflow8``, ``reset_lengths``, ``apb`` and ``core_reset`` in that order
+until one prints ``BENCH FAIL``. These runs must pass with no mutant on. A run
+that crashes, runs out of time or ends without a verdict line fails the script,
+and so does a survivor, so a patch that adds logic driving nothing fails it.
+``scripts/patch_mutants.mk`` runs it three mutants at a time::
+
+    make -f scripts/patch_mutants.mk PATCH=eco.patch PATCHED_RTL=rtl
+
+Release 1.1 has 79 mutants, and 78 are killed in under half a minute. The
+survivor is ``~bad_access_q`` stuck at 1 in ``clear_seen``
+(``rtl/apb_regs.sv:246``). In an access phase ``apb_pslverr`` and
+``bad_access_q`` were both registered at the edge that sampled the setup
+phase, with ``apb_psel`` high, so a bad access has ``apb_pslverr`` set as well
+and ``~apb_pslverr`` already holds the clear off. Only a transfer without a
+setup phase tells the two apart, and the interface defines none. We proved
+this by k-induction on ``apb_regs`` alone, with each clock gate replaced by
+its clock: assuming only that ``apb_penable`` follows a cycle with
+``apb_psel`` high, the clear with and without the term is the same in every
+cycle. Without that assumption the proof finds the transfer without a setup
+phase.
--- a/tb/apb_master.sv
+++ b/tb/apb_master.sv
@@ -53,7 +53,7 @@
     penable = 0;
     pwrite = write;
     paddr = address;
-    pwdata = write ? data : 32'h0;
+    pwdata = data;
     @(posedge pclk);
     setup_time = $realtime;
     #(DRIVE_NS);
@@ -130,6 +130,7 @@
     wait (!requested);
   endtask
 
+  // A read drives data on pwdata too, which APB leaves open
   task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit error);
     request(write, address, data, 0, 0);
--- a/tb/gdc_tb.sv
+++ b/tb/gdc_tb.sv
@@ -155,6 +155,19 @@
   always @(posedge irq)
     irq_rise_time = $realtime;
 
+  // Last rising edges, for placing an action on a given pclk edge
+  realtime clk_rise = 0;
+  realtime clk_period = 0;
+  realtime pclk_rise = 0;
+
+  always @(posedge clk) begin
+    clk_period = $realtime - clk_rise;
+    clk_rise = $realtime;
+  end
+
+  always @(posedge pclk)
+    pclk_rise = $realtime;
+
   // Run settings
   string test = "";
   int unsigned seed = 0;
@@ -202,6 +215,9 @@
     repeat (count) @(posedge clk);
   endtask
 
+  // OVERFLOW_SEEN as the bench expects it after a frame without truncation
+  bit seen_expected = 0;
+
   // Register programs of the cases
   string program_case = "";
   logic [11:0] program_address[$];
@@ -254,12 +270,15 @@
       apb.write(program_address[i], program_data[i]);
   endtask
 
-  // Arms the models and writes START; returns the cycle count at its acceptance
-  task automatic start_sequence(input string name, output longint start_cycle);
+  // Arms the models and writes START, or the given CTRL value; returns the
+  // cycle count at its acceptance
+  task automatic start_sequence(input string name, input logic [31:0] control, output longint start_cycle);
     load_program(name);
     source.begin_frame(name);
     sink.begin_frame(name);
-    apb.write(CTRL, program_data[program_data.size() - 1]);
+    apb.write(CTRL, control != 0 ? control : program_data[program_data.size() - 1]);
+    if (control[1])
+      seen_expected = 0;
     start_cycle = apb.accept_cycle;
   endtask
 
@@ -280,7 +299,7 @@
 
   task automatic read_status(output logic [31:0] status);
     logic [31:0] unused;
-    unused = version == VERSION_5_0 ? 32'hFF00_FFC0 : 32'hFF00_FFF0;
+    unused = version == VERSION_5_0 ? 32'hFF00_FFC0 : 32'hFF00_FFE0;
     apb.read(STATUS, status);
     if ((status & unused) != 0)
       fail($sformatf("STATUS 0x%08h has unused bits set", status));
@@ -326,6 +345,21 @@
     expect_overflow = case_overflow(name);
     if (status[OVERFLOW] != expect_overflow[0])
       fail($sformatf("%s: STATUS.OVERFLOW is %0d, expected %0d", name, status[OVERFLOW], expect_overflow));
+
+    // OVERFLOW_SEEN sets one pclk cycle after BUSY falls, so the first read
+    // with BUSY clear may still show it clear, and the next one must not
+    if (expect_overflow != 0) begin
+      if (!status[OVERFLOW_SEEN]) begin
+        read_status(status);
+        if (!status[OVERFLOW_SEEN])
+          fail($sformatf("%s: STATUS reads 0x%08h in the second read after a truncated frame, no OVERFLOW_SEEN",
+                         name, status));
+      end
+      seen_expected = 1;
+    end else if (status[OVERFLOW_SEEN] != seen_expected) begin
+      fail($sformatf("%s: STATUS.OVERFLOW_SEEN is %0d after a frame without truncation, expected %0d", name,
+                     status[OVERFLOW_SEEN], seen_expected));
+    end
     $display("frame %s: %0d groups in %0d cycles, %0d beats, %0d cycles with pix_valid held", name,
              sink.expected.size(), cycles, source.beats, sink.stalled_cycles);
   endtask
@@ -345,10 +379,10 @@
     source.check_frame_complete(number);
   endtask
 
-  // Sequence requests. The tasks wait_idle, configure, start_frame and
-  // run_frame hand their arguments to a process of their own, so that the
-  // simulator, which inlines every task call, builds each sequence once.
-  // Only one call of each may be in progress at a time.
+  // Sequence requests. The tasks wait_idle, configure, start_frame, run_frame
+  // and frame_end_trial hand their arguments to a process of their own, so
+  // that the simulator, which inlines every task call, builds each sequence
+  // once. Only one call of each may be in progress at a time.
 
   // Idle poll
   bit idle_requested = 0;
@@ -387,17 +421,19 @@
   // START write
   bit start_requested = 0;
   string start_request_name = "";
+  logic [31:0] start_request_control = 0;
   longint start_response_cycle = 0;
 
   initial
     forever begin
       wait (start_requested);
-      start_sequence(start_request_name, start_response_cycle);
+      start_sequence(start_request_name, start_request_control, start_response_cycle);
       start_requested = 0;
     end
 
-  task automatic start_frame(input string name, output longint start_cycle);
+  task automatic start_frame(input string name, output longint start_cycle, input logic [31:0] control = 0);
     start_request_name = name;
+    start_request_control = control;
     start_requested = 1;
     wait (!start_requested);
     start_cycle = start_response_cycle;
@@ -422,6 +458,33 @@
     cycles = frame_response_cycles;
   endtask
 
+  // Frame end trial
+  bit trial_requested = 0;
+  string trial_request_name = "";
+  int trial_request_action = 0;
+  int trial_request_edge = 0;
+  logic [31:0] trial_response_status = 0;
+  int trial_response_ready_edge = 0;
+
+  initial
+    forever begin
+      wait (trial_requested);
+      trial_sequence(trial_request_name, trial_request_action, trial_request_edge, trial_response_status,
+                     trial_response_ready_edge);
+      trial_requested = 0;
+    end
+
+  task automatic frame_end_trial(input string name, input int action, input int k, output logic [31:0] observed,
+                                 output int ready_edge);
+    trial_request_name = name;
+    trial_request_action = action;
+    trial_request_edge = k;
+    trial_requested = 1;
+    wait (!trial_requested);
+    observed = trial_response_status;
+    ready_edge = trial_response_ready_edge;
+  endtask
+
   function automatic real lane_rate(longint cycles);
     return 4.0 * real'(sink.expected.size()) / (real'(lanes) * real'(cycles));
   endfunction
@@ -441,6 +504,7 @@
     #(random_ns(0.0, 10.0));
     off_edges();
     rst_n = 1;
+    seen_expected = 0;
 
     apb.read(ID, id);
     if (id[31:8] != ID_CODE || (id[7:0] != 2 && id[7:0] != 4))
@@ -459,6 +523,7 @@
   // Resets by kind: 0 core, 1 APB, 2 both
   task automatic assert_resets(input int kind);
     off_edges();
+    seen_expected = 0;
     if (kind != 1) begin
       rst_n = 0;
       source.abort();
@@ -507,6 +572,182 @@
     wait_cycles(count);
   endtask
 
+  // Waits until the frame's last group is held on the east port
+  task automatic hold_final_group(input string name);
+    longint waited;
+    waited = 0;
+    do begin
+      @(posedge clk);
+      #0.1;
+      waited++;
+      if (waited > 64 * longint'(sink.expected.size()) + 20000)
+        fail($sformatf("%s: last group not offered after %0d cycles", name, waited));
+    end while (!(pix_valid && pix_last && sink.count == sink.expected.size() - 1));
+  endtask
+
+  // One frame whose last group is taken at a clk edge 0.2 ns to one clk
+  // period after a pclk edge, edge 0, so that the core's frame end meets the
+  // same pclk edges every time. An action is then placed on edge k after it:
+  //   0  a STATUS read whose setup phase is sampled there
+  //   1  a CLEAR_SEEN write that completes there
+  //   2  a 10 ns APB reset that ends between edges k - 2 and k - 1
+  //   3  a 30 ns core reset that falls between edges k - 1 and k, so that
+  //      CORE_RESET is set at edge k, and a STATUS read sampled at edge k + 1
+  //   4  the same core reset and a STATUS read sampled at edge k + 2
+  //   5  the APB reset of action 2 and a STATUS read that starts at the first
+  //      pclk edge after it and waits for apb_pready
+  // Actions 1 and 2 return STATUS once the frame has ended, the others what
+  // their read returned. Action 2 returns the edge at which apb_pready rose,
+  // action 5 the edge at which the read completed, with its setup edge in
+  // trial_setup_edge. Actions 0, 3 and 4 start with CLEAR_SEEN set in the
+  // START write.
+  int trial_setup_edge = 0;
+
+  task automatic trial_sequence(input string name, input int action, input int k, output logic [31:0] observed,
+                                output int ready_edge);
+    logic [31:0] previous;
+    logic [31:0] status;
+    longint start_cycle;
+    realtime edge0;
+    realtime handshake;
+    realtime action_time;
+    realtime read_time;
+    real edges;
+    bit error;
+    bit core_reset;
+
+    wait_idle(previous);
+    ready_edge = k;
+    core_reset = action == 3 || action == 4;
+    sink.hold_final = 1;
+    start_frame(name, start_cycle, action == 0 || core_reset ? CTRL_START | CTRL_CLEAR_SEEN : CTRL_START);
+    hold_final_group(name);
+
+    // The read is set up one edge before it is sampled and the write two
+    edge0 = pclk_rise + 10.0 * $ceil(($realtime + 40.0 - pclk_rise) / 10.0);
+    handshake = clk_rise + clk_period * $ceil((edge0 + 0.2 - clk_rise) / clk_period - 0.0001);
+    case (action)
+      0: action_time = edge0 + 10.0 * (k - 2) + 2.0;
+      1: action_time = edge0 + 10.0 * (k - 3) + 2.0;
+      3, 4: action_time = edge0 + 10.0 * (k - 1) + 5.0;
+      default: action_time = edge0 + 10.0 * (k - 3) + 5.0;
+    endcase
+    read_time = edge0 + 10.0 * (action == 3 ? k - 1 : k) + 2.0;
+    if (action_time < $realtime + 1.0 || (core_reset && read_time < $realtime + 1.0))
+      fail($sformatf("%s: edge %0d is too early for action %0d", name, k, action));
+
+    fork
+      begin
+        #(handshake - 0.3 - $realtime);
+        sink.hold_final = 0;
+        sink.set_ready_now(1);
+      end
+      begin
+        if (core_reset) begin
+          #(read_time - $realtime);
+          apb.access(0, STATUS, 32'h0, observed, error);
+          if (error)
+            fail($sformatf("%s: STATUS read with apb_pslverr in a core reset", name));
+        end
+      end
+      begin
+        #(action_time - $realtime);
+        case (action)
+          0: begin
+            apb.access(0, STATUS, 32'h0, observed, error);
+            if (error)
+              fail($sformatf("%s: STATUS read with apb_pslverr", name));
+          end
+          1: apb.write(CTRL, CTRL_CLEAR_SEEN);
+          3, 4: begin
+            assert_resets(0);
+            #(CORE_RESET_NS);
+            release_resets(0);
+          end
+          5: begin
+            assert_resets(1);
+            #(APB_RESET_NS);
+            release_resets(1);
+            apb.access(0, STATUS, 32'h0, observed, error);
+            if (error)
+              fail($sformatf("%s: STATUS read after an APB reset with apb_pslverr", name));
+            edges = (apb.accept_time - edge0) / 10.0;
+            ready_edge = int'(edges);
+            edges = (apb.setup_time - edge0) / 10.0;
+            trial_setup_edge = int'(edges);
+          end
+          default: begin
+            assert_resets(1);
+            #(APB_RESET_NS);
+            release_resets(1);
+            @(posedge apb_pready);
+            edges = ($realtime - edge0) / 10.0;
+            ready_edge = int'(edges);
+            if (edges > ready_edge + 0.0001 || edges < ready_edge - 0.0001)
+              fail($sformatf("%s: apb_pready rose at %t, not on a pclk edge", name, $realtime));
+          end
+        endcase
+      end
+    join
+
+    // A core reset before the last group aborts the frame
+    if (core_reset) begin
+      if (k > 0) begin
+        if (!sink.done || sink.last_time > handshake + 0.001 || sink.last_time < handshake - 0.001)
+          fail($sformatf("%s: last group taken at %t, expected at %t", name, sink.last_time, handshake));
+        source.check_complete();
+      end
+      expect_quiet(300);
+      expect_reset_status();
+      return;
+    end
+
+    if (!sink.done || sink.last_time > handshake + 0.001 || sink.last_time < handshake - 0.001)
+      fail($sformatf("%s: last group taken at %t, expected at %t", name, sink.last_time, handshake));
+    source.check_complete();
+    wait_idle(status);
+    read_status(status);
+    if (status[23:16] != 8'(previous[23:16] + 1) || !status[OVERFLOW])
+      fail($sformatf("%s: STATUS reads 0x%08h after the frame, 0x%08h before", name, status, previous));
+    if (action == 0 && !status[OVERFLOW_SEEN])
+      fail($sformatf("%s: STATUS reads 0x%08h after a truncated frame, no OVERFLOW_SEEN", name, status));
+    if (action == 1 || action == 2)
+      observed = status;
+    seen_expected = status[OVERFLOW_SEEN];
+    if (action == 2 || action == 5)
+      configure(name);
+  endtask
+
+  // STATUS read at pclk edges 1 to 7 after the last group: BUSY must fall
+  // within them, and OVERFLOW_SEEN set exactly one edge later
+  task automatic sweep_reads(input string name, output int busy_edge, output int set_edge);
+    logic [31:0] observed[8];
+    int unused;
+    string reads;
+    bit wrong;
+    reads = "";
+    busy_edge = 0;
+    set_edge = 0;
+    for (int k = 1; k <= 7; k++) begin
+      frame_end_trial(name, 0, k, observed[k], unused);
+      reads = {reads, $sformatf(" %02h", observed[k][7:0])};
+      if (observed[k][BUSY])
+        busy_edge = k;
+      if (!observed[k][OVERFLOW_SEEN])
+        set_edge = k;
+    end
+    wrong = busy_edge == 0 || set_edge >= 7 || set_edge != busy_edge + 1;
+    for (int k = 1; k <= 7; k++)
+      if (observed[k][BUSY] != (k <= busy_edge) || observed[k][OVERFLOW_SEEN] != (k > set_edge)
+          || !observed[k][OVERFLOW] || observed[k][START_PENDING])
+        wrong = 1;
+    if (wrong)
+      fail($sformatf("%s: STATUS[7:0] read at pclk edges 1 to 7 after the last group:%s; BUSY must fall and OVERFLOW_SEEN set one edge later",
+                     name, reads));
+    $display("%s: BUSY falls at pclk edge %0d after the last group, OVERFLOW_SEEN sets at edge %0d (reads%s)", name,
+             busy_edge, set_edge, reads);
+  endtask
+
   //--------------------------------------------------------------------------
   // Runs
 
@@ -559,6 +800,102 @@
     run_frame("outside", cycles);
   endtask
 
+  // OVERFLOW_SEEN after the overflow8 case: held through a clean frame and
+  // through CTRL writes that must not touch it, cleared by CLEAR_SEEN, and
+  // START with CLEAR_SEEN. Then the frame end is swept against a read and
+  // against a clear on theta_edge, the shorter truncated case.
+  task automatic test_overflow_seen();
+    logic [31:0] status;
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [11:0] bad_address[12];
+    longint start_cycle;
+    longint cycles;
+    int busy_edge;
+    int set_edge;
+    int unused;
+    bit error;
+
+    configure("overflow8");
+    run_frame("overflow8", cycles);
+
+    // Writes that must leave the flag while a clean frame runs. R00 of the
+    // tiny case has bit 1 set, the second refused START follows a CTRL
+    // transfer, and so does the misaligned write.
+    configure("tiny");
+    wait_idle(previous);
+    start_frame("tiny", start_cycle);
+
+    // Release 5.0 would queue a START once START_PENDING clears, so there
+    // the size refuses both
+    if (version == VERSION_5_0)
+      apb.write(OUT_SIZE, 32'h0);
+    apb.write(CTRL, CTRL_START | CTRL_CLEAR_SEEN, 1);
+    apb.write(CTRL, CTRL_START | CTRL_CLEAR_SEEN, 1);
+    apb.write(CTRL, 32'h0);
+    bad_address = '{12'h001, 12'h002, 12'h003, version == VERSION_5_0 ? 12'h07C : 12'h070, 12'h080, 12'h100, 12'h200,
+                    12'h400, 12'h800, 12'hFFC, STATUS, ID};
+    for (int i = 0; i < 12; i++)
+      apb.write(bad_address[i], 32'hFFFF_FFFF, 1);
+    apb.write(CTRL, 32'hFFFF_FFFC);
+    apb.access(0, CTRL, 32'hFFFF_FFFF, data, error);
+    if (error || data != 0)
+      fail($sformatf("a read of CTRL with pwdata set returns 0x%08h, apb_pslverr %0d", data, error));
+    read_status(status);
+    if (!status[OVERFLOW_SEEN])
+      fail($sformatf("STATUS reads 0x%08h after refused CTRL writes", status));
+    wait_frame("tiny");
+    wait_idle(status);
+    if (status[23:16] != 8'(previous[23:16] + 1) || status[OVERFLOW] || !status[OVERFLOW_SEEN])
+      fail($sformatf("STATUS reads 0x%08h after a clean frame, 0x%08h before", status, previous));
+
+    // A START refused for its size, with CLEAR_SEEN
+    apb.write(OUT_SIZE, 32'h0);
+    apb.write(CTRL, CTRL_START | CTRL_CLEAR_SEEN, 1);
+    read_status(status);
+    if (!status[OVERFLOW_SEEN])
+      fail($sformatf("STATUS reads 0x%08h after a START with CLEAR_SEEN refused for its size", status));
+
+    // CLEAR_SEEN while OVERFLOW still reads 1, then again while clear
+    configure("theta_edge");
+    run_frame("theta_edge", cycles);
+    for (int i = 0; i < 3; i++) begin
+      apb.write(CTRL, CTRL_CLEAR_SEEN);
+      seen_expected = 0;
+      read_status(status);
+      if (status[OVERFLOW_SEEN] || !status[OVERFLOW])
+        fail($sformatf("STATUS reads 0x%08h after CLEAR_SEEN", status));
+    end
+
+    // START with CLEAR_SEEN does both: the first read after it shows
+    // START_PENDING and no flag, and the clean frame leaves it clear
+    run_frame("theta_edge", cycles);
+    configure("tiny");
+    wait_idle(previous);
+    start_frame("tiny", start_cycle, CTRL_START | CTRL_CLEAR_SEEN);
+    read_status(status);
+    if (!status[START_PENDING] || status[OVERFLOW_SEEN])
+      fail($sformatf("STATUS reads 0x%08h right after START with CLEAR_SEEN", status));
+    wait_frame("tiny");
+    wait_idle(status);
+    if (status[23:16] != 8'(previous[23:16] + 1) || status[OVERFLOW] || status[OVERFLOW_SEEN])
+      fail($sformatf("STATUS reads 0x%08h after START with CLEAR_SEEN and a clean frame, 0x%08h before", status,
+                     previous));
+
+    // The flag sets one edge after BUSY falls. A clear completing on that
+    // edge or before leaves it set, one edge later clears it.
+    configure("theta_edge");
+    sweep_reads("theta_edge", busy_edge, set_edge);
+    for (int k = 1; k <= 7; k++) begin
+      frame_end_trial("theta_edge", 1, k, status, unused);
+      if (status[OVERFLOW_SEEN] != (k <= set_edge))
+        fail($sformatf("theta_edge: STATUS reads 0x%08h after a clear completing at pclk edge %0d, the flag sets at %0d",
+                       status, k, set_edge));
+    end
+    $display("theta_edge: a clear completing at pclk edge %0d leaves OVERFLOW_SEEN set, at edge %0d clears it",
+             set_edge, set_edge + 1);
+  endtask
+
   task automatic test_view(input string name, input int ready_percent);
     longint cycles;
     sink.ready_percent = ready_percent;
@@ -1004,6 +1341,136 @@
 
     run_frame("tiny", cycles);
     $display("START with a core reset: %0d refused, %0d dropped", starts_refused, starts_dropped);
+    test_seen_resets();
+  endtask
+
+  // OVERFLOW_SEEN through each reset at its minimum length on theta_edge,
+  // with a transfer in the first cycle after each. The core reset comes while
+  // the last group is held, the APB reset a third into the frame, which runs
+  // on and sets the flag. Then the APB reset is placed on the frame end.
+  task automatic test_seen_resets();
+    logic [31:0] status;
+    logic [31:0] previous;
+    longint start_cycle;
+    longint cycles;
+    int busy_edge;
+    int set_edge;
+    int ready_edge;
+    bit cleared;
+    bit kept;
+
+    configure("theta_edge");
+    run_frame("theta_edge", cycles);
+
+    // Core reset
+    wait_idle(previous);
+    sink.hold_final = 1;
+    start_frame("theta_edge", start_cycle);
+    hold_final_group("theta_edge");
+    read_status(status);
+    if (!status[BUSY] || !status[OVERFLOW] || !status[OVERFLOW_SEEN])
+      fail($sformatf("theta_edge: STATUS reads 0x%08h with the last group held", status));
+    pulse_resets(0);
+    sink.hold_final = 0;
+    read_status(status);
+    if (status != (1 << CORE_RESET))
+      fail($sformatf("STATUS reads 0x%08h in the first transfer after a core reset, expected CORE_RESET alone", status));
+    expect_quiet(300);
+    expect_reset_status();
+    run_frame("theta_edge", cycles);
+
+    // APB reset
+    wait_idle(previous);
+    start_frame("theta_edge", start_cycle);
+    while (sink.count < sink.expected.size() / 3 && !sink.done)
+      @(posedge clk);
+    pulse_resets(1);
+    read_status(status);
+    if (!status[BUSY] || status[OVERFLOW_SEEN] || status[23:16] != previous[23:16])
+      fail($sformatf("theta_edge: STATUS reads 0x%08h in the first transfer after an APB reset in mid-frame, 0x%08h before",
+                     status, previous));
+    wait_frame("theta_edge");
+    wait_idle(status);
+    if (!status[OVERFLOW_SEEN])
+      read_status(status);
+    if (status[23:16] != 8'(previous[23:16] + 1) || !status[OVERFLOW] || !status[OVERFLOW_SEEN])
+      fail($sformatf("theta_edge: STATUS reads 0x%08h after a frame that ran on past an APB reset", status));
+    seen_expected = 1;
+    configure("theta_edge");
+
+    // The flag is cleared up to the edge at which apb_pready rises, so a
+    // frame end on that edge or before leaves it clear. The reset ends
+    // between edges k - 2 and k - 1, and apb_pready is seen at the port.
+    sweep_reads("theta_edge", busy_edge, set_edge);
+    cleared = 0;
+    kept = 0;
+    for (int k = 0; k <= 6; k++) begin
+      frame_end_trial("theta_edge", 2, k, status, ready_edge);
+      if (status[OVERFLOW_SEEN] != (ready_edge < set_edge))
+        fail($sformatf("theta_edge: STATUS reads 0x%08h after an APB reset with apb_pready rising at pclk edge %0d, the flag sets at %0d",
+                       status, ready_edge, set_edge));
+      cleared |= ready_edge == set_edge;
+      kept |= ready_edge == set_edge - 1;
+      if (k == 0)
+        $display("theta_edge: apb_pready rises %0d pclk edges after presetn", ready_edge - k + 2);
+    end
+    if (!cleared || !kept)
+      fail($sformatf("theta_edge: no APB reset with apb_pready rising at pclk edge %0d and at %0d", set_edge - 1, set_edge));
+    $display("theta_edge: with apb_pready rising at pclk edge %0d OVERFLOW_SEEN sets, at edge %0d it stays clear",
+             set_edge - 1, set_edge);
+    test_reset_readings(busy_edge, set_edge);
+  endtask
+
+  // Readings that the interface tells apart, on theta_edge against the
+  // frame end measured by sweep_reads.
+  //
+  // Core reset and a frame end: CORE_RESET is set at edge k, so the first
+  // read that shows it is sampled at edge k + 1 and shows the flag as it was
+  // before the reset. A frame that the reset aborts (k = 0) leaves it clear,
+  // and a flag that had set by edge k shows, while from k = 1 to the set edge
+  // the interface allows either. A read one pclk cycle later shows it clear.
+  //
+  // A read that starts in the cycle after an APB reset waits for apb_pready,
+  // and its decode and read data are taken again at every edge of the wait,
+  // so it shows BUSY as a read sampled at its last edge of wait would, and not
+  // as at its setup edge. The trial at the BUSY fall tells the two apart.
+  task automatic test_reset_readings(input int busy_edge, input int set_edge);
+    logic [31:0] status;
+    int done_edge;
+    int unused;
+    string first_reads;
+    string waited_reads;
+    bit apart;
+
+    first_reads = "";
+    for (int k = 0; k <= set_edge + 1; k++) begin
+      frame_end_trial("theta_edge", 3, k, status, unused);
+      first_reads = {first_reads, $sformatf(" %0d", status[OVERFLOW_SEEN])};
+      if (!status[CORE_RESET] || (k == 0 && status[OVERFLOW_SEEN]) || (k >= set_edge && !status[OVERFLOW_SEEN]))
+        fail($sformatf("theta_edge: STATUS reads 0x%08h in the first read with CORE_RESET, the reset at pclk edge %0d, the flag sets at %0d",
+                       status, k, set_edge));
+      frame_end_trial("theta_edge", 4, k, status, unused);
+      if (!status[CORE_RESET] || status[OVERFLOW_SEEN])
+        fail($sformatf("theta_edge: STATUS reads 0x%08h one pclk cycle after the first read with CORE_RESET, the reset at pclk edge %0d",
+                       status, k));
+    end
+    $display("theta_edge: OVERFLOW_SEEN in the first read with CORE_RESET, the reset at pclk edges 0 to %0d:%s; clear one cycle later",
+             set_edge + 1, first_reads);
+
+    apart = 0;
+    waited_reads = "";
+    for (int k = busy_edge - 1; k <= busy_edge + 1; k++) begin
+      frame_end_trial("theta_edge", 5, k, status, done_edge);
+      waited_reads = {waited_reads, $sformatf(" %0d-%0d:%0d", trial_setup_edge, done_edge, status[BUSY])};
+      if (status[BUSY] != (done_edge - 1 <= busy_edge) || !status[OVERFLOW])
+        fail($sformatf("theta_edge: a read set up at pclk edge %0d after an APB reset and completed at %0d reads STATUS 0x%08h, BUSY falls at %0d",
+                       trial_setup_edge, done_edge, status, busy_edge));
+      apart |= trial_setup_edge <= busy_edge && done_edge - 1 > busy_edge;
+    end
+    if (!apart)
+      fail("theta_edge: no read after an APB reset whose setup edge and last edge of wait lie either side of the BUSY fall");
+    $display("theta_edge: reads after an APB reset (setup edge-completing edge:BUSY):%s; BUSY as at the last edge of wait",
+             waited_reads);
   endtask
 
   // Register access rules, and programming while a frame runs
@@ -1256,6 +1723,8 @@
 
   // Tests of the START queue and the interrupt, which only the bench of
   // release 1.1 on includes. Without them each fails when called.
+  `include "gdc_tb_queue.svh"
+
 `ifndef GDC_TB_QUEUE_TESTS
   task automatic test_queue();
     fail("queue: not written");
@@ -1286,7 +1755,7 @@
       "slope20": test_view("slope20", 100);
       "rot90": test_view("rot90", 60);
       "minify": test_view("minify", 100);
-      "overflow8": test_view("overflow8", 100);
+      "overflow8": test_overflow_seen();
       "border": test_border();
       "curve": test_view("curve", 100);
       "core_reset": test_core_reset();
@@ -1317,6 +1786,7 @@
     sink.ready_percent = 100;
     sink.hold_last = 0;
     sink.forced_low = 0;
+    sink.hold_final = 0;
     source.ready_percent = 100;
     source.gap_percent = 0;
     source.paused = 0;
--- a/tb/gdc_tb_pkg.sv
+++ b/tb/gdc_tb_pkg.sv
@@ -17,8 +17,13 @@
   localparam int START_PENDING = 1;
   localparam int OVERFLOW = 2;
   localparam int CORE_RESET = 3;
+  localparam int OVERFLOW_SEEN = 4;
   localparam int START_QUEUED = 5;
 
+  // CTRL bits
+  localparam logic [31:0] CTRL_START = 32'h1;
+  localparam logic [31:0] CTRL_CLEAR_SEEN = 32'h2;
+
   // IRQ_STATUS and IRQ_ENABLE bits
   localparam int FRAME_END = 0;
   localparam int START_TAKEN = 1;
--- a/tb/output_checker.sv
+++ b/tb/output_checker.sv
@@ -23,6 +23,7 @@
   int ready_percent = 100;
   bit hold_last = 0;
   bit forced_low = 0;
+  bit hold_final = 0;
   int unsigned random_state = 32'h9E37_79B9;
 
   // Expected groups of the running frame
@@ -34,6 +35,7 @@
   int frames_done = 0;
   longint first_cycle = 0;
   longint last_cycle = 0;
+  realtime last_time = 0;
   longint last_activity = 0;
   longint stalled_cycles = 0;
 
@@ -128,6 +130,7 @@
       done = 1;
       active = 0;
       last_cycle = cycle;
+      last_time = $realtime;
       frames_done++;
       if (pending.size() > 0) begin
         case_name = pending.pop_front();
@@ -143,6 +146,8 @@
   function automatic bit next_ready();
     if (forced_low)
       return 0;
+    if (hold_final && active && count >= expected.size() - 1)
+      return 0;
     if (hold_last && active && count >= expected.size() - 1) begin
       if (last_refused < 3)
         return 0;
