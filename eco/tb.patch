diff -ruN a/tb/roach_ploc_tb.sv b/tb/roach_ploc_tb.sv
--- a/tb/roach_ploc_tb.sv
+++ b/tb/roach_ploc_tb.sv
@@ -31,6 +31,27 @@
   localparam int RING_RESET_BUILD_WAIT = 600;
   localparam int RING_RESET_SHIFT_WAIT = 200;
 
+  // Idle rule on captures
+  // The core's hold-off after a core reset is the fewest whole cycles that last RESET_HOLDOFF_PS. The history
+  // covers a ring access after the capture, the capture's window and a core reset with its hold-off inside it.
+  localparam real RING_PERIOD_NS = 10.0;
+  localparam int CROSSING_RING_CYCLES = 12;
+  localparam int RING_RESET_END_CYCLES = 4;
+  localparam int RESET_HOLDOFF_PS = 42600;
+  localparam int HISTORY_PS = 2000000;
+
+  // Status sweep slot, in core cycles at 889 ps from the slot start
+  localparam int SWEEP_LEAF_GAP = 160;
+  localparam int SWEEP_FINISHED_OFFSET = 20;
+  localparam int SWEEP_RELEASE = 1400;
+  localparam int SWEEP_DELIVERED_OFFSET = 20;
+  localparam int SWEEP_MIN_HANDSHAKES = 40;
+  localparam int SWEEP_MAX_HANDSHAKES = 80;
+
+  // Hold-off trials
+  localparam int HOLDOFF_RESET_CYCLES = 8;
+  localparam int HOLDOFF_CAPTURE_PS = 15000;
+
   typedef struct packed {
     logic [31:0] leaves;
     logic [31:0] passes;
@@ -182,6 +203,17 @@
   int clear_race_margin = 0;
   int ring_reset_build_wait = 0;
   int ring_reset_shift_wait = 0;
+  int reset_holdoff_cycles = 0;
+  int sweep_handshakes = 0;
+  int sweep_slot_cycles = 0;
+  int sweep_step_ps = 0;
+  int sweep_builds = 0;
+  int sweep_leaf_gap = 0;
+  int sweep_finished_offset = 0;
+  int sweep_release = 0;
+  int sweep_delivered_offset = 0;
+  int holdoff_trials = 0;
+  int holdoff_capture_cycles = 0;
 
   // Case words and builds
   logic [WORD_WIDTH-1:0] file_words [FILE_DEPTH];
@@ -226,6 +258,25 @@
   int     last_build_leaves = 0;
   int     last_build_passes = 0;
 
+  // Port view for the idle rule, one history entry per core cycle
+  longint pending_records = 0;
+  bit     build_open = 1'b0;
+  int     holdoff_left = 0;
+  int     history_depth = 0;
+  real    history_ns [];
+  longint history_roots [];
+  longint history_pending [];
+  bit     history_open [];
+  bit     history_loads [];
+  int     history_next = 0;
+  int     history_size = 0;
+
+  // Captures as the dut's ring stage takes them
+  real    capture_taken_ns = 0.0;
+  longint ring_edges_since_reset = 0;
+  longint capture_reset_edges = 0;
+  string  capture_label = "";
+
   // Throughput sums
   longint measured_cycles = 0;
   longint measured_pass_clusters = 0;
@@ -407,6 +458,10 @@
     build = build_list[send_build[send]];
     leaves_accepted++;
     send_leaves[send]++;
+    build_open = !beat.last;
+    if (beat.last) begin
+      pending_records += build.records;
+    end
     if (beat.first) begin
       send_first_leaf_cycle[send] = core_cycle;
       if (start_state == START_CLEARED) begin
@@ -468,6 +523,7 @@
                                build_label(send), expected.index, core_cycle - last_node_cycle));
     end
     send_records[send]++;
+    pending_records--;
     node_beats++;
     node_progress_cycle = core_cycle;
     last_node_cycle = core_cycle;
@@ -519,7 +575,7 @@
     head = node_expected[0];
     if (head.index == 0) begin
       node_progress_cycle = core_cycle;
-      if (send_tlast_seen[head.send]) begin
+      if (send_tlast_seen[head.send] && !node_tvalid) begin
         start = send_tlast_cycle[head.send] > last_root_cycle ? send_tlast_cycle[head.send] : last_root_cycle;
         if (core_cycle - start > 2 * build_bound(build_list[send_build[head.send]]) + 1000) begin
           stop_run($sformatf("%s: no node beat after %0d cycles", build_label(head.send), core_cycle - start));
@@ -537,6 +593,38 @@
     end
   end
 
+  // Record each core cycle's port view for the idle rule
+  // No status word is loaded while the core is in reset or in the handshake hold-off after it.
+  always @(negedge core_clk) begin
+    if (!core_sync_second || core_reset_applied) begin
+      holdoff_left = reset_holdoff_cycles;
+    end else if (holdoff_left > 0) begin
+      holdoff_left--;
+    end
+    history_ns[history_next] = $realtime;
+    history_roots[history_next] = delivered_builds;
+    history_pending[history_next] = pending_records;
+    history_open[history_next] = build_open;
+    history_loads[history_next] = holdoff_left == 0;
+    history_next = (history_next + 1) % history_depth;
+    if (history_size < history_depth) begin
+      history_size++;
+    end
+  end
+
+  // Note the edge on which the dut's ring stage takes each capture
+  always @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      ring_edges_since_reset = 0;
+    end else begin
+      ring_edges_since_reset++;
+      if (ring_in_capture) begin
+        capture_taken_ns = $realtime;
+        capture_reset_edges = ring_edges_since_reset;
+      end
+    end
+  end
+
   // Load one case file
   task automatic load_cases(input string name, output int first, output int last);
     string path;
@@ -702,6 +790,7 @@
                                front_capture_value, back_capture_value));
     end
     status = received[BACK_BITS +: STATUS_BITS];
+    check_idle_rule(capture_label != "" ? capture_label : $sformatf("ring access %0d", ring_accesses), status);
 
     // Update
     ring_step(1'b0, 1'b0, 1'b1, 1'b0);
@@ -730,10 +819,85 @@
     end
   endtask
 
+  function automatic string plural(longint count);
+    string ending = "s";
+    if (count == 1) begin
+      ending = "";
+    end
+    return ending;
+  endfunction
+
+  // Allow the reset values in a capture taken within 12 ring cycles after a ring reset ends
+  function automatic bit reads_ring_reset_values(logic [STATUS_BITS-1:0] status);
+    return capture_reset_edges <= RING_RESET_END_CYCLES + CROSSING_RING_CYCLES && status[STATUS_BITS-1:2] === '0;
+  endfunction
+
+  // Hold a capture that reads idle to the build count and to the records outstanding
+  // The word was loaded in some core cycle from 12 ring cycles before its capture was taken to the edge on
+  // which the capture acted, or before a core reset that falls in that span. One of those cycles must show at
+  // the ports no build loading, no record outstanding and the same build count.
+  function automatic void check_idle_rule(string label, logic [STATUS_BITS-1:0] status);
+    logic [15:0] builds = status[41:26];
+    real last_ns = capture_taken_ns + RING_PERIOD_NS;
+    real first_ns = capture_taken_ns - CROSSING_RING_CYCLES * RING_PERIOD_NS - core_period_ns;
+    int entry = history_next;
+    bit window_read = 1'b0;
+    bit quiet_seen = 1'b0;
+    longint quiet_roots = 0;
+    longint busy_records = -1;
+    if (status[3:2] !== 2'(CORE_IDLE)) begin
+      return;
+    end
+    if (reads_ring_reset_values(status)) begin
+      $display("[%0d] %s: capture %0d ring cycles after the ring reset reads the reset values, not held to the count",
+               core_cycle, label, capture_reset_edges);
+      return;
+    end
+    for (int age = 0; age < history_size; age++) begin
+      entry = (entry + history_depth - 1) % history_depth;
+      if (history_ns[entry] > last_ns) begin
+        continue;
+      end
+      if (history_ns[entry] < first_ns) begin
+        window_read = 1'b1;
+        break;
+      end
+      if (!history_loads[entry]) begin
+        first_ns = history_ns[entry] - CROSSING_RING_CYCLES * RING_PERIOD_NS - core_period_ns;
+        continue;
+      end
+      if (history_pending[entry] == 0 && !history_open[entry]) begin
+        if (16'(history_roots[entry]) == builds) begin
+          return;
+        end
+        if (!quiet_seen) begin
+          quiet_seen = 1'b1;
+          quiet_roots = history_roots[entry];
+        end
+      end else if (busy_records < 0) begin
+        busy_records = history_pending[entry];
+      end
+    end
+    if (!window_read && history_size == history_depth) begin
+      report_failure($sformatf("%s: history rule: the cycles in which the word could be loaded reach past the %0d %s",
+                               label, history_depth, "cycles of history"));
+    end else if (quiet_seen) begin
+      report_failure($sformatf("%s reads idle with builds %0d, expected %0d", label, builds, 16'(quiet_roots)));
+    end else if (busy_records > 0) begin
+      report_failure($sformatf("%s reads idle with %0d record%s pending", label, busy_records,
+                               plural(busy_records)));
+    end else if (busy_records == 0) begin
+      report_failure($sformatf("%s reads idle with a build loading", label));
+    end else begin
+      report_failure($sformatf("%s reads idle, and the bench has no core cycle in which it could be loaded", label));
+    end
+  endfunction
+
   // Compare a status word with what the bench expects
   function automatic void check_status(string label, logic [STATUS_BITS-1:0] status, int state,
                                        bit check_core_reset);
     logic [15:0] count = 16'(delivered_builds);
+    bit reset_values = reads_ring_reset_values(status);
     $display("[%0d] %s: status start %0d state %0d short %0d long %0d core reset %0d leaves %0d passes %0d builds %0d",
              core_cycle, label, status[0], status[3:2], status[4], status[5], status[6], status[16:7], status[25:17],
              status[41:26]);
@@ -743,7 +907,11 @@
     if (start_state != START_CHANGING && status[0] !== (start_state == START_SET)) begin
       report_failure($sformatf("%s: start reads %b, expected %b", label, status[0], start_state == START_SET));
     end
-    if (state >= 0 && status[3:2] !== 2'(state)) begin
+    if (reset_values) begin
+      $display("[%0d] %s: status fields at their ring reset values, not held to the build count", core_cycle,
+               label);
+    end
+    if (!reset_values && state >= 0 && status[3:2] !== 2'(state)) begin
       report_failure($sformatf("%s: state reads %0d, expected %0d", label, status[3:2], state));
     end
     if (status[4] !== expected_short || status[5] !== expected_long) begin
@@ -753,11 +921,12 @@
     if (check_core_reset && status[6] !== expected_core_reset) begin
       report_failure($sformatf("%s: core reset flag reads %b, expected %b", label, status[6], expected_core_reset));
     end
-    if (last_build_known && (status[16:7] !== 10'(last_build_leaves) || status[25:17] !== 9'(last_build_passes))) begin
+    if (!reset_values && last_build_known
+        && (status[16:7] !== 10'(last_build_leaves) || status[25:17] !== 9'(last_build_passes))) begin
       report_failure($sformatf("%s: last build reads %0d leaves %0d passes, expected %0d and %0d", label,
                                status[16:7], status[25:17], last_build_leaves, last_build_passes));
     end
-    if (status[41:26] !== count) begin
+    if (!reset_values && status[41:26] !== count) begin
       report_failure($sformatf("%s: build count reads %0d, expected %0d", label, status[41:26], count));
     end
   endfunction
@@ -810,7 +979,7 @@
     $display("[%0d] power-on done, start set", core_cycle);
   endtask
 
-  // Reset the core alone and offer the next build from inside the reset
+  // Reset the core alone and offer the next build, if any, from inside the reset
   task automatic core_reset_pulse(input int hold_cycles, input int next_build, output int next_send,
                                   output longint release_cycle);
     $display("[%0d] core reset asserted", core_cycle);
@@ -827,10 +996,15 @@
     end
     last_root_cycle = 0;
     delivered_builds = 0;
+    pending_records = 0;
+    build_open = 1'b0;
     last_build_known = 1'b0;
     expected_core_reset = 1'b1;
     core_wait(1);
-    next_send = queue_build(next_build);
+    next_send = -1;
+    if (next_build >= 0) begin
+      next_send = queue_build(next_build);
+    end
     core_wait(hold_cycles);
     core_rst_n = 1'b1;
     release_cycle = core_cycle;
@@ -907,6 +1081,8 @@
     end
     $display("[%0d] first capture after ring reset read ring register %h", core_cycle,
              received[BACK_BITS +: STATUS_BITS]);
+    check_idle_rule("first capture after ring reset", received[BACK_BITS +: STATUS_BITS]);
+    check_status("first capture after ring reset", received[BACK_BITS +: STATUS_BITS], CORE_IDLE, 1'b1);
   endtask
 
   // Send a file's builds back to back and check the status after
@@ -998,6 +1174,7 @@
       ring_step(1'b0, 1'b0, 1'b0, 1'b0);
       ring_shift_only(sent, received, count);
       status = received[BACK_BITS +: STATUS_BITS];
+      check_idle_rule($sformatf("event trial %0d, first capture", trial), status);
       if (count != CHAIN_BITS || status[6:4] !== 3'b001) begin
         report_failure($sformatf("event trial %0d: errors read %b before the clear, expected 001", trial,
                                  status[6:4]));
@@ -1012,6 +1189,7 @@
       ring_step(1'b0, 1'b1, 1'b0, 1'b0);
       ring_shift_only(sent, received, count);
       status = received[BACK_BITS +: STATUS_BITS];
+      check_idle_rule($sformatf("event trial %0d, capture after the clear", trial), status);
       if (count != CHAIN_BITS || status[6:5] !== 2'b00 || status[3:2] !== 2'(CORE_IDLE)) begin
         report_failure($sformatf("event trial %0d: state %0d and errors %b after the clear", trial, status[3:2],
                                  status[6:4]));
@@ -1301,6 +1479,162 @@
     leaf_ready_must_be_low = 1'b0;
   endtask
 
+  // Sweep status loads over the cycle after the last pass and the cycle after the root beat
+  // Each build has the slot that plan_status_sweep picks, so the first leaf comes at most one core cycle later
+  // against the handshake on each build, and the handshake meets every cycle of the build once over the sweep.
+  // The TLAST leaf is held back, so that every word the first capture can return was loaded after the build
+  // began, and the root beat is held until the first capture is done.
+  task automatic run_status_sweep(input int first, input int last);
+    logic [STATUS_BITS-1:0] status;
+    logic [1:0] finished_state;
+    int pair = -1;
+    int send;
+    longint slot_start;
+    longint target;
+    int states [2][4];
+    string windows [2] = '{"window after last pass", "window after root beat"};
+
+    for (int index = first; index <= last; index++) begin
+      if (pair < 0 && build_list[index].leaves == 2) begin
+        pair = index;
+      end
+    end
+    if (pair < 0) begin
+      stop_run("small.mem holds no 2-leaf build");
+      return;
+    end
+
+    $display("[%0d] status sweep: %0d builds in slots of %0d core cycles, %0.4f cycles later per build", core_cycle,
+             sweep_builds, sweep_slot_cycles, real'(sweep_step_ps) / real'(core_period_ps));
+    $display("DERIVED status_sweep_handshakes %0d", sweep_handshakes);
+    $display("DERIVED status_sweep_slot_cycles %0d", sweep_slot_cycles);
+    $display("DERIVED status_sweep_builds %0d", sweep_builds);
+    $display("DERIVED status_sweep_step_ps %0d", sweep_step_ps);
+
+    // Allow for the held root beat in the build bound
+    bound_slack = sweep_release;
+    foreach (states[window, state]) begin
+      states[window][state] = 0;
+    end
+
+    slot_start = core_cycle + 1;
+    for (int build = 0; build < sweep_builds; build++) begin
+      target = slot_start + longint'(build) * sweep_slot_cycles;
+      if (core_cycle > target) begin
+        stop_run($sformatf("status sweep build %0d started %0d cycles late", build, core_cycle - target));
+      end
+      while (core_cycle < target) begin
+        core_wait(1);
+      end
+
+      // Offer the first leaf, holding the TLAST leaf and the node stream
+      node_stall_left = 1 << 30;
+      leaf_limit = leaves_accepted + 1;
+      send = queue_build(pair);
+      core_wait(sweep_leaf_gap);
+      leaf_limit = 64'h7fff_ffff_ffff_ffff;
+
+      // Capture a fixed time after the node beat is offered, a few cycles after the last pass
+      while (node_tvalid !== 1'b1) begin
+        core_wait(1);
+      end
+      core_wait(sweep_finished_offset);
+      capture_label = $sformatf("%s: sweep build %0d", windows[0], build);
+      ring_access(1'b1, 1'b0, status);
+      finished_state = status[3:2];
+      states[0][finished_state]++;
+
+      // Release the root beat at a fixed point of the slot and capture a fixed time after it is accepted
+      if (core_cycle >= target + sweep_release) begin
+        stop_run($sformatf("status sweep build %0d: first capture ran past the root beat release", build));
+      end
+      while (core_cycle < target + sweep_release) begin
+        core_wait(1);
+      end
+      node_stall_left = 0;
+      wait_send_done(send);
+      core_wait(sweep_delivered_offset);
+      capture_label = $sformatf("%s: sweep build %0d", windows[1], build);
+      ring_access(1'b1, 1'b0, status);
+      states[1][status[3:2]]++;
+      capture_label = "";
+      $display("[%0d] sweep build %0d: state %0d after the last pass, %0d after the root beat", core_cycle, build,
+               finished_state, status[3:2]);
+    end
+
+    for (int window = 0; window < 2; window++) begin
+      $display("[%0d] status sweep, %s: captures read idle %0d, load %0d, pass %0d, drain %0d", core_cycle,
+               windows[window], states[window][CORE_IDLE], states[window][CORE_LOAD], states[window][CORE_PASS],
+               states[window][CORE_DRAIN]);
+    end
+    wait_idle();
+    read_idle_status("status after the sweep", 1'b1);
+  endtask
+
+  // Raise a short-build event in the first cycle after a core reset's hold-off
+  // The first word loaded after the hold-off takes the core-reset event and every event raised up to its load,
+  // so a capture that shows the core reset without the short build has read a word loaded during the hold-off.
+  // The capture is taken while such a word would still be the latest copy. Each trial starts the reset one core
+  // cycle later against the ring clock, over one ring period.
+  task automatic run_holdoff_trials(input int short_index);
+    logic [STATUS_BITS-1:0] status;
+    int send;
+    int unused_send;
+    int seen = 0;
+    longint release_cycle;
+    longint event_cycle;
+    if (short_index < 0 || !build_list[short_index].short_error) begin
+      stop_run("errors.mem holds no 1-leaf build");
+      return;
+    end
+    $display("DERIVED holdoff_trials %0d", holdoff_trials);
+    $display("DERIVED holdoff_capture_cycles %0d", holdoff_capture_cycles);
+
+    for (int trial = 0; trial < holdoff_trials; trial++) begin
+      wait_idle();
+      ring_wait(1);
+      core_wait(trial);
+      core_reset_pulse(HOLDOFF_RESET_CYCLES, -1, unused_send, release_cycle);
+
+      // Queue the build two cycles before the hold-off ends, so its only beat is accepted on the edge that ends it
+      while (core_sync_second !== 1'b1 || core_reset_applied || holdoff_left != 3) begin
+        if (core_cycle > release_cycle + 4 * reset_holdoff_cycles) begin
+          stop_run($sformatf("hold-off trial %0d: the hold-off did not run down", trial));
+          return;
+        end
+        core_wait(1);
+      end
+      send = queue_build(short_index);
+      event_cycle = core_cycle + 1;
+      core_wait(holdoff_capture_cycles + 2);
+      if (!send_tlast_seen[send] || send_tlast_cycle[send] != event_cycle) begin
+        stop_run($sformatf("hold-off trial %0d: the 1-leaf build was accepted in cycle %0d, not %0d", trial,
+                           send_tlast_cycle[send], event_cycle));
+        return;
+      end
+
+      // Capture, then read and clear both events
+      capture_label = $sformatf("hold-off trial %0d", trial);
+      ring_access(1'b1, 1'b0, status);
+      capture_label = "";
+      $display("[%0d] hold-off trial %0d: core reset %0d, short build %0d", core_cycle, trial, status[6], status[4]);
+      if (status[6] && !status[4]) begin
+        report_failure($sformatf("hold-off trial %0d: the capture shows the core reset without the short build %s",
+                                 trial, $sformatf("raised as the %0d-cycle hold-off ended", reset_holdoff_cycles)));
+      end else if (!status[6] && status[4]) begin
+        report_failure($sformatf("hold-off trial %0d: the capture shows the short build without the core reset",
+                                 trial));
+      end
+      seen += status[6];
+      expected_short = 1'b1;
+      read_idle_status($sformatf("status after hold-off trial %0d", trial), 1'b1);
+    end
+    if (seen == 0) begin
+      report_failure($sformatf("hold-off rule: none of %0d trials captured a word loaded after the reset",
+                               holdoff_trials));
+    end
+  endtask
+
   // Send the workload back to back and print the throughput figures
   task automatic run_workload(input int first, input int last);
     longint excess;
@@ -1344,6 +1678,60 @@
       stop_run($sformatf("handshake reset rule: %0d trials of 2 cycles cover %0d ps, less than the %0d ps handshake",
                          handshake_reset_trials, handshake_reset_trials * 2 * core_period_ps, HANDSHAKE_PS));
     end
+
+    // Take the specification's hold-off for this period
+    reset_holdoff_cycles = (RESET_HOLDOFF_PS + core_period_ps - 1) / core_period_ps;
+    if (longint'(reset_holdoff_cycles) * core_period_ps < RESET_HOLDOFF_PS
+        || longint'(reset_holdoff_cycles - 1) * core_period_ps >= RESET_HOLDOFF_PS) begin
+      stop_run($sformatf("hold-off rule: %0d cycles of %0d ps are not the fewest that last %0d ps",
+                         reset_holdoff_cycles, core_period_ps, RESET_HOLDOFF_PS));
+    end
+    $display("DERIVED reset_holdoff_cycles %0d", reset_holdoff_cycles);
+    history_depth = (HISTORY_PS + core_period_ps - 1) / core_period_ps;
+    history_ns = new[history_depth];
+    history_roots = new[history_depth];
+    history_pending = new[history_depth];
+    history_open = new[history_depth];
+    history_loads = new[history_depth];
+    holdoff_trials = (RING_PERIOD_PS + core_period_ps - 1) / core_period_ps;
+    holdoff_capture_cycles = (HOLDOFF_CAPTURE_PS + core_period_ps - 1) / core_period_ps;
+
+    sweep_leaf_gap = scaled_cycles(SWEEP_LEAF_GAP);
+    sweep_finished_offset = scaled_cycles(SWEEP_FINISHED_OFFSET);
+    sweep_release = scaled_cycles(SWEEP_RELEASE);
+    sweep_delivered_offset = scaled_cycles(SWEEP_DELIVERED_OFFSET);
+    plan_status_sweep();
+  endfunction
+
+  // Pick the status sweep's slot and build count, and check them
+  // The slot is the next whole core cycle above a whole number of handshakes, so the first leaf moves later
+  // against the handshake by the slot's excess on each build. The handshake count whose excess comes nearest one
+  // cycle is taken. When the span is itself a whole number of cycles the excess is exactly one cycle.
+  function automatic void plan_status_sweep();
+    longint span_ps;
+    int slot_cycles;
+    int step_ps;
+    for (int handshakes = SWEEP_MIN_HANDSHAKES; handshakes <= SWEEP_MAX_HANDSHAKES; handshakes++) begin
+      span_ps = longint'(handshakes) * HANDSHAKE_PS;
+      slot_cycles = int'(span_ps / core_period_ps) + 1;
+      step_ps = int'(longint'(slot_cycles) * core_period_ps - span_ps);
+      if (step_ps > sweep_step_ps) begin
+        sweep_handshakes = handshakes;
+        sweep_slot_cycles = slot_cycles;
+        sweep_step_ps = step_ps;
+      end
+    end
+
+    if (sweep_step_ps <= 0 || sweep_step_ps > core_period_ps) begin
+      stop_run($sformatf("status sweep rule: a slot of %0d cycles steps %0d ps per build, not over 0 and at most %s",
+                         sweep_slot_cycles, sweep_step_ps, $sformatf("one cycle of %0d ps", core_period_ps)));
+      return;
+    end
+    sweep_builds = (HANDSHAKE_PS + sweep_step_ps - 1) / sweep_step_ps + 2;
+    if (longint'(sweep_builds - 2) * sweep_step_ps < HANDSHAKE_PS) begin
+      stop_run($sformatf("status sweep rule: %0d builds stepping %0d ps cover less than the %0d ps handshake",
+                         sweep_builds, sweep_step_ps, HANDSHAKE_PS));
+    end
   endfunction
 
   // Stop a run that hangs
@@ -1404,7 +1792,7 @@
 
     // Load the cases for the run
     case (test_name)
-      "small", "start_clear", "back_to_back": load_cases("small", first, last);
+      "small", "start_clear", "back_to_back", "status_sweep": load_cases("small", first, last);
       "sizes": load_cases("sizes", first, last);
       "identical": load_cases("identical", first, last);
       "errors": load_cases("errors", first, last);
@@ -1413,6 +1801,10 @@
       "core_reset": begin
         load_cases("sizes", first, last);
         load_cases("small", second_first, second_last);
+        load_cases("errors", third_first, third_last);
+        while (third_first < third_last && !build_list[third_first].short_error) begin
+          third_first++;
+        end
       end
       "ring_reset": begin
         load_cases("sizes", first, last);
@@ -1427,6 +1819,9 @@
     foreach (build_list[index]) begin
       cycles_estimate += build_bound(build_list[index]) + build_list[index].leaves + build_list[index].records;
     end
+    if (test_name == "status_sweep") begin
+      cycles_estimate += longint'(sweep_builds) * sweep_slot_cycles;
+    end
     watchdog_ns = 400000.0 + 4.0 * real'(cycles_estimate) * core_period_ns;
 
     power_on();
@@ -1441,9 +1836,13 @@
       end
       "errors": run_errors(first, last);
       "start_clear": run_start_clear(first, last);
-      "core_reset": run_core_reset(first, second_first, second_last);
+      "core_reset": begin
+        run_core_reset(first, second_first, second_last);
+        run_holdoff_trials(third_first);
+      end
       "ring_reset": run_ring_reset(first, first + 1, second_first, third_first);
       "back_to_back": run_back_to_back(first, last);
+      "status_sweep": run_status_sweep(first, last);
       "workload": run_workload(first, last);
       default: ;
     endcase
diff -ruN a/tb/status_word_check_tb.sv b/tb/status_word_check_tb.sv
--- a/tb/status_word_check_tb.sv
+++ b/tb/status_word_check_tb.sv
@@ -0,0 +1,107 @@
+// Status word check
+
+`timescale 1ns/1ps
+
+module status_word_check_tb;
+  import roach_ploc_pkg::*;
+
+  localparam int WORD_BITS = 40;
+
+  roach_ploc_tb bench ();
+
+  // Port counts since the last core reset
+  longint roots = 0;
+  longint pending_records = 0;
+  int     build_leaves = 0;
+
+  // Coverage of the check
+  longint cycles_checked = 0;
+  longint idle_cycles = 0;
+  longint finished_loads = 0;
+  longint delivered_loads = 0;
+  longint failures = 0;
+
+  // Leave the bench to run alone when asked, and say so
+  string setting = "on";
+  bit    enabled = 1'b1;
+
+  initial begin
+    void'($value$plusargs("status_word_check=%s", setting));
+    if (setting != "on" && setting != "off") begin
+      bench.stop_run($sformatf("status_word_check=%s, expected on or off", setting));
+    end
+    enabled = setting == "on";
+    $display("Status word check %s", setting);
+  end
+
+  function automatic void report(string window, string message);
+    failures++;
+    bench.report_failure($sformatf("status word check, %s: next status word %s", window, message));
+  endfunction
+
+  // Check the next status word in every core cycle
+  // Sampled mid-cycle, so that every handshake counted has happened on an earlier edge and the word is the one
+  // that a load on the next edge would take.
+  always @(negedge bench.core_clk) begin
+    logic [WORD_BITS-1:0] word;
+    string window;
+    if (enabled && bench.dut.core_reset) begin
+      roots = 0;
+      pending_records = 0;
+      build_leaves = 0;
+    end else if (enabled) begin
+      word = bench.dut.status_next;
+      window = bench.dut.build_finished ? "window after last pass"
+             : bench.dut.root_delivered ? "window after root beat" : "outside the windows";
+      cycles_checked++;
+      if (bench.dut.status_load && bench.dut.build_finished) begin
+        finished_loads++;
+      end
+      if (bench.dut.status_load && bench.dut.root_delivered) begin
+        delivered_loads++;
+      end
+
+      // Hold an idle word to the count and the records outstanding
+      if (word[1:0] == 2'(CORE_IDLE)) begin
+        idle_cycles++;
+        if (word[WORD_BITS-1 -: 16] != 16'(roots)) begin
+          report(window, $sformatf("reads idle with builds %0d, expected %0d", word[WORD_BITS-1 -: 16],
+                                   16'(roots)));
+        end else if (pending_records != 0) begin
+          report(window, $sformatf("reads idle with %0d record%s pending", pending_records,
+                                   bench.plural(pending_records)));
+        end else if (build_leaves != 0) begin
+          report(window, $sformatf("reads idle with %0d leaves of a build accepted", build_leaves));
+        end
+      end
+
+      // Count the handshakes of the next edge
+      if (bench.leaf_tvalid && bench.leaf_tready) begin
+        build_leaves++;
+        if (bench.leaf_tlast) begin
+          if (build_leaves >= 2 && build_leaves <= MAX_LEAVES) begin
+            pending_records += build_leaves - 1;
+          end
+          build_leaves = 0;
+        end
+      end
+      if (bench.node_tvalid && bench.node_tready) begin
+        pending_records--;
+        if (bench.node_tlast) begin
+          roots++;
+        end
+      end
+    end
+  end
+
+  final begin
+    if (enabled) begin
+      $display("STATUS WORD CHECK: %0d core cycles, %0d idle, loads in the windows %0d after a last pass and %0d %s",
+               cycles_checked, idle_cycles, finished_loads, delivered_loads,
+               $sformatf("after a root beat, %0d failures", failures));
+    end else begin
+      $display("STATUS WORD CHECK: off");
+    end
+  end
+
+endmodule
