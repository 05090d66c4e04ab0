// Roach-PLOC testbench

`timescale 1ns/1ps

module roach_ploc_tb;
  import roach_ploc_pkg::*;

  // Ring chain, the dut between two model blocks
  localparam int STATUS_BITS = 42;
  localparam int FRONT_BITS = 8;
  localparam int BACK_BITS = 16;
  localparam int CHAIN_BITS = BACK_BITS + STATUS_BITS + FRONT_BITS;

  // Build bound terms
  localparam int PASS_OVERHEAD = 2 * WINDOW_RADIUS + 13;
  localparam int BUILD_OVERHEAD = 8;

  localparam int FILE_DEPTH = 1 << 16;
  localparam int BACK_TO_BACK_BUILDS = 300;
  localparam int FAILURE_LIMIT = 20;

  // Ring clock and status handshake
  localparam int RING_PERIOD_PS = 10000;
  localparam int HANDSHAKE_PS = 6 * RING_PERIOD_PS;

  // Core waits that stand for ring-side times
  // Each was set in cycles of 889 ps and is scaled to the run's period, so that it keeps its time.
  localparam int COUNT_PERIOD_PS = 889;
  localparam int HANDSHAKE_TRIAL_SPACING = 1700;
  localparam int CLEAR_RACE_MARGIN = 250;
  localparam int RING_RESET_BUILD_WAIT = 600;
  localparam int RING_RESET_SHIFT_WAIT = 200;

  typedef struct packed {
    logic [31:0] leaves;
    logic [31:0] passes;
    logic [31:0] records;
    logic [31:0] pass_clusters;
    logic [31:0] first_word;
    logic [31:0] file_index;
    logic [31:0] number;
    logic        short_error;
    logic        long_error;
  } build_t;

  typedef struct packed {
    logic [31:0]           send;
    logic                  first;
    logic                  last;
    logic [WORD_WIDTH-1:0] data;
  } leaf_entry_t;

  typedef struct packed {
    logic [31:0]           send;
    logic [31:0]           index;
    logic                  last;
    logic [WORD_WIDTH-1:0] data;
  } node_entry_t;

  typedef enum logic [1:0] {
    START_SET,
    START_CLEARED,
    START_CHANGING
  } start_state_t;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic block_reset = 1'b1;
  real core_period_ns = 0.0;
  int  core_period_ps = 0;
  real core_high_ns;
  real core_low_ns;
  real core_settle_ns;

  // Leaf stream
  logic                  leaf_tvalid = 1'b0;
  logic                  leaf_tready;
  logic [WORD_WIDTH-1:0] leaf_tdata = '0;
  logic                  leaf_tlast = 1'b0;

  // Node stream
  logic                  node_tvalid;
  logic                  node_tready = 1'b1;
  logic [WORD_WIDTH-1:0] node_tdata;
  logic                  node_tlast;

  // Ring chain from the master through the front block, dut and back block
  logic ring_master_data = 1'b0;
  logic ring_master_shift = 1'b0;
  logic ring_master_capture = 1'b0;
  logic ring_master_update = 1'b0;
  logic ring_in_data;
  logic ring_in_shift;
  logic ring_in_capture;
  logic ring_in_update;
  logic ring_out_data;
  logic ring_out_shift;
  logic ring_out_capture;
  logic ring_out_update;
  logic back_out_data;
  logic back_out_shift;
  logic back_out_capture;
  logic back_out_update;
  logic [FRONT_BITS-1:0] front_capture_value = '0;
  logic [FRONT_BITS-1:0] front_control;
  logic [BACK_BITS-1:0]  back_capture_value = '0;
  logic [BACK_BITS-1:0]  back_control;

  // Scan held off
  logic                   scan_enable = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  roach_ploc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .leaf_tvalid(leaf_tvalid),
    .leaf_tready(leaf_tready),
    .leaf_tdata(leaf_tdata),
    .leaf_tlast(leaf_tlast),
    .node_tvalid(node_tvalid),
    .node_tready(node_tready),
    .node_tdata(node_tdata),
    .node_tlast(node_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_shift(ring_in_shift),
    .ring_in_capture(ring_in_capture),
    .ring_in_update(ring_in_update),
    .ring_out_data(ring_out_data),
    .ring_out_shift(ring_out_shift),
    .ring_out_capture(ring_out_capture),
    .ring_out_update(ring_out_update),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ring_block_model #(.WIDTH(FRONT_BITS)) front_block (
    .clock(ring_clk),
    .reset(block_reset),
    .in_data(ring_master_data),
    .in_shift(ring_master_shift),
    .in_capture(ring_master_capture),
    .in_update(ring_master_update),
    .out_data(ring_in_data),
    .out_shift(ring_in_shift),
    .out_capture(ring_in_capture),
    .out_update(ring_in_update),
    .capture_value(front_capture_value),
    .control(front_control)
  );

  ring_block_model #(.WIDTH(BACK_BITS)) back_block (
    .clock(ring_clk),
    .reset(block_reset),
    .in_data(ring_out_data),
    .in_shift(ring_out_shift),
    .in_capture(ring_out_capture),
    .in_update(ring_out_update),
    .out_data(back_out_data),
    .out_shift(back_out_shift),
    .out_capture(back_out_capture),
    .out_update(back_out_update),
    .capture_value(back_capture_value),
    .control(back_control)
  );

  // Run settings
  string test_name = "small";
  int seed = 1;
  int failures = 0;
  real watchdog_ns = 0.0;

  // Counts derived from the core period
  int handshake_reset_trials = 0;
  int handshake_trial_spacing = 0;
  int clear_race_margin = 0;
  int ring_reset_build_wait = 0;
  int ring_reset_shift_wait = 0;

  // Case words and builds
  logic [WORD_WIDTH-1:0] file_words [FILE_DEPTH];
  logic [WORD_WIDTH-1:0] case_words [$];
  build_t build_list [$];
  string case_file_names [$];

  // Sends, one per queued build
  int     send_build [$];
  longint send_tlast_cycle [$];
  bit     send_tlast_seen [$];
  longint send_first_leaf_cycle [$];
  int     send_leaves [$];
  int     send_records [$];
  bit     send_done [$];

  // Stream state
  leaf_entry_t leaf_queue [$];
  node_entry_t node_expected [$];
  longint core_cycle = 0;
  longint leaves_accepted = 0;
  longint leaf_limit = 64'h7fff_ffff_ffff_ffff;
  longint leaf_wait_cycles = 0;
  longint node_progress_cycle = 0;
  longint last_root_cycle = 0;
  longint last_node_cycle = 0;
  bit     leaf_drop = 1'b0;
  bit     leaf_gaps_on = 1'b0;
  bit     node_stalls_on = 1'b0;
  bit     leaf_ready_must_be_low = 1'b0;
  int     leaf_gap = 0;
  int     node_stall_left = 0;
  int     bound_slack = 0;
  start_state_t start_state = START_CLEARED;

  // Status the ring should show
  longint delivered_builds = 0;
  bit     expected_short = 1'b0;
  bit     expected_long = 1'b0;
  bit     expected_core_reset = 1'b0;
  bit     last_build_known = 1'b0;
  int     last_build_leaves = 0;
  int     last_build_passes = 0;

  // Throughput sums
  longint measured_cycles = 0;
  longint measured_pass_clusters = 0;
  longint measured_passes = 0;
  longint measured_builds = 0;
  longint node_beats = 0;

  // Ring master receive side
  logic ring_received [$];
  int   ring_accesses = 0;

  function automatic void report_failure(string message);
    failures++;
    $display("BENCH FAIL: %s (at %0.3f ns, core cycle %0d)", message, $realtime, core_cycle);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void stop_run(string message);
    report_failure(message);
    $display("BENCH FAIL: %s", test_name);
    $finish;
  endfunction

  function automatic logic [WORD_WIDTH-1:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic string build_label(int send);
    build_t build = build_list[send_build[send]];
    return $sformatf("%s build %0d (send %0d, %0d leaves)", case_file_names[build.file_index], build.number, send,
                     build.leaves);
  endfunction

  function automatic int build_bound(build_t build);
    return build.pass_clusters + build.passes * PASS_OVERHEAD + BUILD_OVERHEAD;
  endfunction

  // Count core cycles
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Model the reset synchronizers
  // A domain enters reset on the second edge after its reset input falls and its port registers reset on the
  // third, so a handshake on those edges still counts. The port checks run from the fourth edge after the fall
  // to the third edge after the rise.
  logic core_sync_first = 1'b1;
  logic core_sync_second = 1'b1;
  logic core_reset_applied = 1'b0;
  logic core_started = 1'b0;
  logic ring_sync_first = 1'b1;
  logic ring_sync_second = 1'b1;
  logic ring_reset_applied = 1'b0;
  logic ring_started = 1'b0;

  always @(posedge core_clk) begin
    core_sync_first <= core_rst_n;
    core_sync_second <= core_sync_first;
    core_reset_applied <= !core_sync_second;
    if (core_reset_applied) begin
      core_started <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_sync_first <= ring_rst_n;
    ring_sync_second <= ring_sync_first;
    ring_reset_applied <= !ring_sync_second;
    if (ring_reset_applied) begin
      ring_started <= 1'b1;
    end
  end

  // Check the port rules
  core_ports_quiet_in_reset: assert property (@(posedge core_clk)
    core_reset_applied |-> !leaf_tready && !node_tvalid)
    else report_failure("leaf_tready or node_tvalid high while the core is in reset");

  core_controls_known: assert property (@(posedge core_clk)
    core_started |-> !$isunknown({leaf_tready, node_tvalid}))
    else report_failure("leaf_tready or node_tvalid unknown after reset");

  node_beat_known: assert property (@(posedge core_clk)
    core_started && node_tvalid |-> !$isunknown({node_tlast, node_tdata}))
    else report_failure("node_tdata or node_tlast unknown while node_tvalid is high");

  node_beat_held: assert property (@(posedge core_clk)
    core_started && node_tvalid && !node_tready
      |=> core_reset_applied || (node_tvalid && $stable(node_tdata) && $stable(node_tlast)))
    else report_failure("node beat changed or withdrawn while node_tready was low");

  node_beat_cleared_in_reset: assert property (@(posedge core_clk)
    core_reset_applied |-> node_tdata === '0 && node_tlast === 1'b0)
    else report_failure("node_tdata or node_tlast not 0 while the core is in reset");

  node_beat_kept_while_idle: assert property (@(posedge core_clk)
    core_started && !core_reset_applied && !node_tvalid |-> $stable(node_tdata) && $stable(node_tlast))
    else report_failure("node_tdata or node_tlast changed while node_tvalid was low");

  ring_outputs_quiet_in_reset: assert property (@(posedge ring_clk)
    ring_reset_applied |-> !ring_out_data && !ring_out_shift && !ring_out_capture && !ring_out_update)
    else report_failure("ring output high while the ring side is in reset");

  ring_controls_known: assert property (@(posedge ring_clk)
    ring_started |-> !$isunknown({ring_out_data, ring_out_shift, ring_out_capture, ring_out_update}))
    else report_failure("ring output unknown after reset");

  ring_hop_one_stage: assert property (@(posedge ring_clk)
    ring_started && !ring_reset_applied
      |-> ring_out_shift == $past(ring_in_shift) && ring_out_capture == $past(ring_in_capture)
          && ring_out_update == $past(ring_in_update))
    else report_failure("ring controls do not pass through exactly one register stage");

  // Drive the leaf stream
  always @(posedge core_clk) begin
    if (core_started && leaf_tvalid && leaf_tready) begin
      accept_leaf();
    end

    if (leaf_ready_must_be_low && leaf_tready) begin
      report_failure("leaf_tready high with start cleared and no build in progress");
    end

    if (leaf_tvalid && !leaf_tready && leaf_should_flow()) begin
      leaf_wait_cycles++;
      if (leaf_wait_cycles > 300) begin
        stop_run($sformatf("leaf beat of %s offered for 300 cycles with the core idle and start set",
                           build_label(leaf_queue[0].send)));
      end
    end else begin
      leaf_wait_cycles = 0;
    end

    if (leaf_drop) begin
      leaf_drop = 1'b0;
      leaf_tvalid <= 1'b0;
      leaf_tdata <= random_word();
    end else if (leaf_tvalid && !leaf_tready) begin
      leaf_tvalid <= 1'b1;
    end else if (leaf_gap > 0) begin
      leaf_gap--;
      leaf_tvalid <= 1'b0;
      leaf_tdata <= random_word();
      leaf_tlast <= $urandom_range(0, 1) == 1;
    end else if (leaf_queue.size() > 0 && leaves_accepted < leaf_limit) begin
      leaf_tvalid <= 1'b1;
      leaf_tdata <= leaf_queue[0].data;
      leaf_tlast <= leaf_queue[0].last;
    end else begin
      leaf_tvalid <= 1'b0;
      leaf_tdata <= random_word();
      leaf_tlast <= $urandom_range(0, 1) == 1;
    end
  end

  function automatic bit leaf_should_flow();
    if (leaf_queue.size() == 0 || !core_rst_n || core_reset_applied || !core_sync_second) begin
      return 1'b0;
    end
    if (leaf_queue[0].first && start_state != START_SET) begin
      return 1'b0;
    end
    return node_expected.size() == 0 || node_expected[0].send == leaf_queue[0].send;
  endfunction

  function automatic void accept_leaf();
    leaf_entry_t beat;
    build_t build;
    int send;
    if (leaf_queue.size() == 0) begin
      report_failure("leaf accepted with nothing offered");
      return;
    end
    beat = leaf_queue.pop_front();
    send = beat.send;
    build = build_list[send_build[send]];
    leaves_accepted++;
    send_leaves[send]++;
    if (beat.first) begin
      send_first_leaf_cycle[send] = core_cycle;
      if (start_state == START_CLEARED) begin
        report_failure($sformatf("first leaf of %s accepted with start cleared", build_label(send)));
      end
    end
    if (beat.last) begin
      send_tlast_cycle[send] = core_cycle;
      send_tlast_seen[send] = 1'b1;
      expected_short |= build.short_error;
      expected_long |= build.long_error;
      if (build.records == 0) begin
        send_done[send] = 1'b1;
        last_build_known = 1'b0;
        $display("[%0d] %s consumed, short error %0d, long error %0d", core_cycle, build_label(send),
                 build.short_error, build.long_error);
      end
    end
    if (leaf_gaps_on && $urandom_range(0, 2) == 0) begin
      leaf_gap = $urandom_range(1, 4);
    end
  endfunction

  // Take and check the node stream
  always @(posedge core_clk) begin
    if (core_started && node_tvalid && node_tready) begin
      accept_node();
    end

    if (node_stall_left > 0) begin
      node_stall_left--;
    end else if (node_stalls_on && node_tvalid && $urandom_range(0, 3) == 0) begin
      node_stall_left = $urandom_range(0, 15) == 0 ? $urandom_range(5, 40) : $urandom_range(1, 4);
    end else if (node_stalls_on && !node_tvalid && $urandom_range(0, 15) == 0) begin
      node_stall_left = $urandom_range(1, 4);
    end
    node_tready <= node_stall_left == 0;

    watch_node_stream();
  end

  function automatic void accept_node();
    node_entry_t expected;
    build_t build;
    int send;
    if (node_expected.size() == 0) begin
      report_failure($sformatf("unexpected node beat %h last %0d", node_tdata, node_tlast));
      return;
    end
    expected = node_expected.pop_front();
    send = expected.send;
    build = build_list[send_build[send]];
    if (node_tdata !== expected.data || node_tlast !== expected.last) begin
      report_failure($sformatf("%s record %0d: got %h last %0d, expected %h last %0d", build_label(send),
                               expected.index, node_tdata, node_tlast, expected.data, expected.last));
    end
    if (!node_stalls_on && expected.index != 0 && core_cycle != last_node_cycle + 1) begin
      report_failure($sformatf("%s record %0d came %0d cycles after the one before it with node_tready high",
                               build_label(send), expected.index, core_cycle - last_node_cycle));
    end
    send_records[send]++;
    node_beats++;
    node_progress_cycle = core_cycle;
    last_node_cycle = core_cycle;
    if (expected.index == 0) begin
      measure_build(send);
    end
    if (expected.last) begin
      send_done[send] = 1'b1;
      last_root_cycle = core_cycle;
      delivered_builds++;
      last_build_known = 1'b1;
      last_build_leaves = build.leaves;
      last_build_passes = build.passes;
    end
  endfunction

  function automatic void measure_build(int send);
    build_t build = build_list[send_build[send]];
    longint start;
    longint cycles;
    int bound = build_bound(build);
    if (!send_tlast_seen[send]) begin
      report_failure($sformatf("%s: node beat before its TLAST leaf", build_label(send)));
      return;
    end
    start = send_tlast_cycle[send] > last_root_cycle ? send_tlast_cycle[send] : last_root_cycle;
    cycles = core_cycle - start;
    measured_cycles += cycles;
    measured_pass_clusters += build.pass_clusters;
    measured_passes += build.passes;
    measured_builds++;
    if (test_name != "back_to_back" || measured_builds % 50 == 0) begin
      $display("[%0d] %s: %0d passes, first node beat after %0d cycles, bound %0d", core_cycle, build_label(send),
               build.passes, cycles, bound);
    end
    if (cycles > bound + bound_slack) begin
      report_failure($sformatf("%s took %0d cycles, over its bound of %0d", build_label(send), cycles, bound));
    end
  endfunction

  // Catch a stuck build or drain
  function automatic void watch_node_stream();
    node_entry_t head;
    longint start;
    if (node_expected.size() == 0 || !core_rst_n || core_reset_applied) begin
      node_progress_cycle = core_cycle;
      return;
    end
    head = node_expected[0];
    if (head.index == 0) begin
      node_progress_cycle = core_cycle;
      if (send_tlast_seen[head.send]) begin
        start = send_tlast_cycle[head.send] > last_root_cycle ? send_tlast_cycle[head.send] : last_root_cycle;
        if (core_cycle - start > 2 * build_bound(build_list[send_build[head.send]]) + 1000) begin
          stop_run($sformatf("%s: no node beat after %0d cycles", build_label(head.send), core_cycle - start));
        end
      end
    end else if (core_cycle - node_progress_cycle > 2000) begin
      stop_run($sformatf("%s: drain stopped before record %0d", build_label(head.send), head.index));
    end
  endfunction

  // Collect the bits that leave the chain
  always @(posedge ring_clk) begin
    if (back_out_shift) begin
      ring_received.push_back(back_out_data);
    end
  end

  // Load one case file
  task automatic load_cases(input string name, output int first, output int last);
    string path;
    int handle;
    int position;
    int file_index;
    logic [WORD_WIDTH-1:0] header;
    build_t build;
    path = $sformatf("tests/cases/r%0d/%s.mem", WINDOW_RADIUS, name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_run($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);

    // Pad with ones, so a file cut short fails its header checks
    for (int i = 0; i < FILE_DEPTH; i++) begin
      file_words[i] = '1;
    end
    $readmemh(path, file_words);

    file_index = case_file_names.size();
    case_file_names.push_back($sformatf("%s.mem", name));
    first = build_list.size();
    position = 0;
    forever begin
      if (position >= FILE_DEPTH) begin
        stop_run($sformatf("%s has no closing header", path));
        return;
      end
      header = file_words[position];
      if (header[15:0] == 0) begin
        break;
      end
      build.leaves = header[15:0];
      build.passes = header[31:16];
      build.records = header[47:32];
      build.short_error = header[48];
      build.long_error = header[49];
      build.pass_clusters = header[95:64];
      build.first_word = case_words.size();
      build.file_index = file_index;
      build.number = build_list.size() - first;
      if (position + 1 + build.leaves + build.records >= FILE_DEPTH) begin
        stop_run($sformatf("%s build %0d runs past the bench's file buffer", path, build.number));
        return;
      end
      if (build.short_error || build.long_error ? build.records != 0 : build.records != build.leaves - 1) begin
        stop_run($sformatf("%s build %0d: header gives %0d records for %0d leaves", path, build.number,
                           build.records, build.leaves));
        return;
      end
      for (int i = 1; i <= build.leaves + build.records; i++) begin
        case_words.push_back(file_words[position + i]);
      end
      build_list.push_back(build);
      position += 1 + build.leaves + build.records;
    end
    last = build_list.size() - 1;
    if (last < first) begin
      stop_run($sformatf("%s holds no build", path));
      return;
    end
    $display("Loaded %s: %0d builds", path, last - first + 1);
  endtask

  // Queue a build's leaves and its expected records
  function automatic int queue_build(int index);
    build_t build = build_list[index];
    int send = send_build.size();
    send_build.push_back(index);
    send_tlast_cycle.push_back(0);
    send_tlast_seen.push_back(1'b0);
    send_first_leaf_cycle.push_back(0);
    send_leaves.push_back(0);
    send_records.push_back(0);
    send_done.push_back(1'b0);
    for (int i = 0; i < build.leaves; i++) begin
      leaf_queue.push_back({32'(send), i == 0, i == build.leaves - 1, case_words[build.first_word + i]});
    end
    for (int k = 0; k < build.records; k++) begin
      node_expected.push_back({32'(send), 32'(k), k == build.records - 1,
                               case_words[build.first_word + build.leaves + k]});
    end
    return send;
  endfunction

  // Wait for clock edges and settle between them
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_settle_ns);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(2.0);
  endtask

  // Drive the ring master just after a ring edge
  task automatic ring_step(input logic shift, input logic capture, input logic update, input logic data);
    @(posedge ring_clk);
    #(1.0);
    ring_master_shift = shift;
    ring_master_capture = capture;
    ring_master_update = update;
    ring_master_data = data;
  endtask

  task automatic wait_idle();
    core_wait(1);
    while (leaf_queue.size() > 0 || node_expected.size() > 0) begin
      core_wait(1);
    end
  endtask

  task automatic wait_send_done(input int send);
    core_wait(1);
    while (!send_done[send]) begin
      core_wait(1);
    end
  endtask

  // Capture, shift and update the whole ring chain
  task automatic ring_access(input logic start_value, input logic clear_value,
                             output logic [STATUS_BITS-1:0] status);
    logic [CHAIN_BITS-1:0] sent;
    logic [CHAIN_BITS-1:0] received;
    logic [FRONT_BITS-1:0] front_next;
    logic [BACK_BITS-1:0] back_next;
    logic [STATUS_BITS-1:0] dut_next;

    front_capture_value = FRONT_BITS'($urandom);
    back_capture_value = BACK_BITS'($urandom);
    front_next = FRONT_BITS'($urandom);
    back_next = BACK_BITS'($urandom);
    dut_next = {40'({$urandom, $urandom}), clear_value, start_value};
    sent = {front_next, dut_next, back_next};
    ring_received.delete();

    // Capture
    ring_step(1'b0, 1'b1, 1'b0, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);

    // Shift the first bit to the far end
    for (int i = 0; i < CHAIN_BITS; i++) begin
      ring_step(1'b1, 1'b0, 1'b0, sent[i]);
    end
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    ring_wait(6);
    if (ring_received.size() != CHAIN_BITS) begin
      report_failure($sformatf("ring access %0d: %0d bits came back, expected %0d", ring_accesses,
                               ring_received.size(), CHAIN_BITS));
    end
    received = '0;
    for (int i = 0; i < CHAIN_BITS && i < ring_received.size(); i++) begin
      received[i] = ring_received[i];
    end
    if (received[BACK_BITS-1:0] !== back_capture_value
        || received[CHAIN_BITS-1 -: FRONT_BITS] !== front_capture_value) begin
      report_failure($sformatf("ring access %0d: model blocks read %h and %h, captured %h and %h", ring_accesses,
                               received[CHAIN_BITS-1 -: FRONT_BITS], received[BACK_BITS-1:0],
                               front_capture_value, back_capture_value));
    end
    status = received[BACK_BITS +: STATUS_BITS];

    // Update
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    ring_wait(6);
    if (front_control !== front_next || back_control !== back_next) begin
      report_failure($sformatf("ring access %0d: model blocks updated to %h and %h, sent %h and %h", ring_accesses,
                               front_control, back_control, front_next, back_next));
    end
    ring_accesses++;
  endtask

  // Shift the chain with no capture or update
  task automatic ring_shift_only(input logic [CHAIN_BITS-1:0] sent, output logic [CHAIN_BITS-1:0] received,
                                 output int count);
    ring_received.delete();
    for (int i = 0; i < CHAIN_BITS; i++) begin
      ring_step(1'b1, 1'b0, 1'b0, sent[i]);
    end
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    ring_wait(6);
    count = ring_received.size();
    received = '0;
    for (int i = 0; i < CHAIN_BITS && i < count; i++) begin
      received[i] = ring_received[i];
    end
  endtask

  // Compare a status word with what the bench expects
  function automatic void check_status(string label, logic [STATUS_BITS-1:0] status, int state,
                                       bit check_core_reset);
    logic [15:0] count = 16'(delivered_builds);
    $display("[%0d] %s: status start %0d state %0d short %0d long %0d core reset %0d leaves %0d passes %0d builds %0d",
             core_cycle, label, status[0], status[3:2], status[4], status[5], status[6], status[16:7], status[25:17],
             status[41:26]);
    if (status[1] !== 1'b0) begin
      report_failure($sformatf("%s: clear_errors reads %b after capture", label, status[1]));
    end
    if (start_state != START_CHANGING && status[0] !== (start_state == START_SET)) begin
      report_failure($sformatf("%s: start reads %b, expected %b", label, status[0], start_state == START_SET));
    end
    if (state >= 0 && status[3:2] !== 2'(state)) begin
      report_failure($sformatf("%s: state reads %0d, expected %0d", label, status[3:2], state));
    end
    if (status[4] !== expected_short || status[5] !== expected_long) begin
      report_failure($sformatf("%s: short and long errors read %b %b, expected %b %b", label, status[4], status[5],
                               expected_short, expected_long));
    end
    if (check_core_reset && status[6] !== expected_core_reset) begin
      report_failure($sformatf("%s: core reset flag reads %b, expected %b", label, status[6], expected_core_reset));
    end
    if (last_build_known && (status[16:7] !== 10'(last_build_leaves) || status[25:17] !== 9'(last_build_passes))) begin
      report_failure($sformatf("%s: last build reads %0d leaves %0d passes, expected %0d and %0d", label,
                               status[16:7], status[25:17], last_build_leaves, last_build_passes));
    end
    if (status[41:26] !== count) begin
      report_failure($sformatf("%s: build count reads %0d, expected %0d", label, status[41:26], count));
    end
  endfunction

  // Read and clear the status once the core is idle
  task automatic read_idle_status(input string label, input logic start_value);
    logic [STATUS_BITS-1:0] status;
    ring_wait(30);
    ring_access(start_value, 1'b1, status);
    check_status(label, status, CORE_IDLE, 1'b1);
    expected_short = 1'b0;
    expected_long = 1'b0;
    expected_core_reset = 1'b0;
  endtask

  // Set or clear start over the ring
  task automatic write_start(input logic start_value);
    logic [STATUS_BITS-1:0] status;
    start_state = START_CHANGING;
    ring_access(start_value, 1'b0, status);
    core_wait(8);
    start_state = start_value ? START_SET : START_CLEARED;
  endtask

  // Reset both domains, then set start
  task automatic power_on();
    logic [STATUS_BITS-1:0] status;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    block_reset = 1'b1;
    ring_wait(6);
    block_reset = 1'b0;
    ring_rst_n = 1'b1;
    core_wait(1);
    core_rst_n = 1'b1;
    ring_wait(30);

    // Expect the core-reset flag from power-on, then clear it
    expected_core_reset = 1'b1;
    ring_access(1'b0, 1'b1, status);
    check_status("power-on status", status, CORE_IDLE, 1'b1);
    expected_core_reset = 1'b0;
    ring_access(1'b1, 1'b0, status);
    check_status("cleared status", status, CORE_IDLE, 1'b1);
    start_state = START_SET;
    core_wait(8);
    if (leaf_tready !== 1'b1) begin
      report_failure("leaf_tready low with start set and the core idle");
    end
    $display("[%0d] power-on done, start set", core_cycle);
  endtask

  // Reset the core alone and offer the next build from inside the reset
  task automatic core_reset_pulse(input int hold_cycles, input int next_build, output int next_send,
                                  output longint release_cycle);
    $display("[%0d] core reset asserted", core_cycle);
    core_rst_n = 1'b0;
    core_wait(3);

    // Abandon every build in flight, as the sort unit and the BVH writer are reset too
    leaf_queue.delete();
    node_expected.delete();
    leaf_drop = 1'b1;
    leaf_gap = 0;
    for (int send = 0; send < send_done.size(); send++) begin
      send_done[send] = 1'b1;
    end
    last_root_cycle = 0;
    delivered_builds = 0;
    last_build_known = 1'b0;
    expected_core_reset = 1'b1;
    core_wait(1);
    next_send = queue_build(next_build);
    core_wait(hold_cycles);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    $display("[%0d] core reset released", core_cycle);
  endtask

  // Reset the ring side alone, with ring traffic inside the reset
  task automatic ring_reset_pulse(input int hold_cycles, input bit traffic);
    ring_wait(1);
    ring_rst_n = 1'b0;
    start_state = START_CHANGING;
    $display("[%0d] ring reset asserted", core_cycle);

    // Expect start cleared at the core within four ring cycles
    ring_wait(4);
    start_state = START_CLEARED;
    hold_cycles -= 4;
    if (traffic) begin
      ring_step(1'b0, 1'b1, 1'b0, 1'b0);
      for (int i = 0; i < 20; i++) begin
        ring_step(1'b1, 1'b0, 1'b0, 1'b1);
      end
      ring_step(1'b0, 1'b0, 1'b1, 1'b0);
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
      hold_cycles -= 23;
    end
    ring_wait(hold_cycles > 4 ? hold_cycles : 4);
    ring_rst_n = 1'b1;
    expected_short = 1'b0;
    expected_long = 1'b0;
    expected_core_reset = 1'b0;
    $display("[%0d] ring reset released", core_cycle);
  endtask

  // Shift in the first ring cycle after a ring reset and expect a cleared register
  task automatic first_shift_after_ring_reset();
    logic [CHAIN_BITS-1:0] sent;
    logic [CHAIN_BITS-1:0] received;
    int count;
    sent = CHAIN_BITS'({$urandom, $urandom, $urandom});
    ring_shift_only(sent, received, count);
    if (count != CHAIN_BITS) begin
      report_failure($sformatf("first shift after ring reset: %0d bits came back, expected %0d", count, CHAIN_BITS));
    end
    if (received[BACK_BITS +: STATUS_BITS] !== '0) begin
      report_failure($sformatf("first shift after ring reset: ring register reads %h, expected 0",
                               received[BACK_BITS +: STATUS_BITS]));
    end
    $display("[%0d] first shift after ring reset read ring register %h", core_cycle,
             received[BACK_BITS +: STATUS_BITS]);
  endtask

  // Capture in the first ring cycle after a ring reset and expect every status field at its reset value
  task automatic first_capture_after_ring_reset();
    logic [CHAIN_BITS-1:0] sent;
    logic [CHAIN_BITS-1:0] received;
    int count;
    front_capture_value = FRONT_BITS'($urandom);
    back_capture_value = BACK_BITS'($urandom);
    sent = CHAIN_BITS'({$urandom, $urandom, $urandom});
    ring_step(1'b0, 1'b1, 1'b0, 1'b0);
    ring_shift_only(sent, received, count);
    if (count != CHAIN_BITS) begin
      report_failure($sformatf("first capture after ring reset: %0d bits came back, expected %0d", count,
                               CHAIN_BITS));
    end
    if (received[BACK_BITS-1:0] !== back_capture_value
        || received[CHAIN_BITS-1 -: FRONT_BITS] !== front_capture_value) begin
      report_failure("first capture after ring reset: model blocks lost their captured values");
    end
    if (received[BACK_BITS +: STATUS_BITS] !== '0) begin
      report_failure($sformatf("first capture after ring reset read %h, expected 0",
                               received[BACK_BITS +: STATUS_BITS]));
    end
    $display("[%0d] first capture after ring reset read ring register %h", core_cycle,
             received[BACK_BITS +: STATUS_BITS]);
  endtask

  // Send a file's builds back to back and check the status after
  task automatic run_stream(input int first, input int last);
    int send;
    for (int index = first; index <= last; index++) begin
      send = queue_build(index);
    end
    wait_idle();
    read_idle_status("status after the stream", 1'b1);
  endtask

  // Check each error build alone, then send them all back to back
  task automatic run_errors(input int first, input int last);
    int send;
    for (int index = first; index <= last; index++) begin
      send = queue_build(index);
      wait_idle();
      core_wait(20);
      read_idle_status($sformatf("status after %s", build_label(send)), 1'b1);
    end
    run_clear_race(first, last);
    run_event_clear_race(first);
    $display("[%0d] errors.mem again, back to back", core_cycle);
    run_stream(first, last);
  endtask

  // Keep an error that arrives after the capture through the clear that follows
  task automatic run_clear_race(input int first, input int last);
    logic [STATUS_BITS-1:0] status;
    int short_index = -1;
    int long_index = -1;
    int send;
    for (int index = first; index <= last; index++) begin
      if (short_index < 0 && build_list[index].short_error) begin
        short_index = index;
      end
      if (long_index < 0 && build_list[index].long_error) begin
        long_index = index;
      end
    end
    if (short_index < 0 || long_index < 0) begin
      stop_run("errors.mem lacks a short or a long build");
      return;
    end

    send = queue_build(short_index);
    wait_idle();
    ring_wait(30);
    $display("[%0d] clearing a short error while a long build loads", core_cycle);
    send = queue_build(long_index);
    ring_access(1'b1, 1'b1, status);
    $display("[%0d] captured short %0d long %0d", core_cycle, status[4], status[5]);
    if (status[5:4] !== 2'b01) begin
      report_failure($sformatf("short and long errors read %b %b before the long build ended, expected 1 0",
                               status[4], status[5]));
    end
    core_wait(1);
    if (!send_tlast_seen[send] || send_tlast_cycle[send] + clear_race_margin > core_cycle) begin
      stop_run("the long build did not end well before the update");
      return;
    end
    expected_short = 1'b0;
    wait_idle();
    read_idle_status("status after clearing the short error", 1'b1);
  endtask

  // Land a short-build event on the ring side in the cycle of an update that clears its bit
  // Status copies arrive on every sixth ring edge while nothing resets. Each trial lasts 211 ring cycles, one
  // more than a multiple of 6, so six trials put the update on every phase of that period and exactly one of
  // them meets the copy that carries the event. A capture on the edge after the update reads the bit set only
  // in that trial, and there only if the event wins.
  task automatic run_event_clear_race(input int short_index);
    logic [CHAIN_BITS-1:0] sent;
    logic [CHAIN_BITS-1:0] received;
    logic [STATUS_BITS-1:0] status;
    int count;
    int send;
    int kept = 0;
    string pattern = "";
    $display("[%0d] short-build events against clearing updates", core_cycle);
    for (int trial = 0; trial < 6; trial++) begin
      // Set the short error and load it into the clear mask
      send = queue_build(short_index);
      ring_wait(20);
      sent = CHAIN_BITS'({$urandom, $urandom, $urandom});
      sent[BACK_BITS +: 2] = 2'b11;
      ring_step(1'b0, 1'b1, 1'b0, 1'b0);
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
      ring_shift_only(sent, received, count);
      status = received[BACK_BITS +: STATUS_BITS];
      if (count != CHAIN_BITS || status[6:4] !== 3'b001) begin
        report_failure($sformatf("event trial %0d: errors read %b before the clear, expected 001", trial,
                                 status[6:4]));
      end

      // Send the next short build six ring cycles before the update acts, then capture on the edge after it
      ring_wait(39);
      send = queue_build(short_index);
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
      ring_step(1'b0, 1'b0, 1'b1, 1'b0);
      ring_step(1'b0, 1'b1, 1'b0, 1'b0);
      ring_shift_only(sent, received, count);
      status = received[BACK_BITS +: STATUS_BITS];
      if (count != CHAIN_BITS || status[6:5] !== 2'b00 || status[3:2] !== 2'(CORE_IDLE)) begin
        report_failure($sformatf("event trial %0d: state %0d and errors %b after the clear", trial, status[3:2],
                                 status[6:4]));
      end
      kept += status[4];
      pattern = {pattern, status[4] ? "1" : "0"};
    end
    $display("[%0d] short error read after the clearing update in trials 0 to 5: %s", core_cycle, pattern);
    if (kept != 1) begin
      report_failure($sformatf("%0d of 6 trials kept the short error through its clearing update, expected 1",
                               kept));
    end

    // Clear whatever the last trial left
    ring_wait(30);
    ring_access(1'b1, 1'b1, status);
    expected_short = 1'b0;
    read_idle_status("status after the event trials", 1'b1);
  endtask

  // Clear start while a build loads
  task automatic run_start_clear(input int first, input int last);
    logic [STATUS_BITS-1:0] status;
    int loading = -1;
    int loading_send;
    int send;
    for (int index = first; index <= last; index++) begin
      if (loading < 0 && build_list[index].leaves >= 8) begin
        loading = index;
      end
    end
    if (loading < 0 || loading + 2 > last) begin
      stop_run("small.mem has no build of 8 or more leaves with two builds after it");
      return;
    end

    leaf_limit = leaves_accepted + build_list[loading].leaves / 2;
    loading_send = queue_build(loading);
    send = queue_build(loading + 1);
    send = queue_build(loading + 2);
    while (leaves_accepted < leaf_limit) begin
      core_wait(1);
    end

    // Let a fresh status word cross before the capture
    ring_wait(20);
    $display("[%0d] %s half loaded, clearing start", core_cycle, build_label(loading_send));
    start_state = START_CHANGING;
    ring_access(1'b0, 1'b0, status);
    start_state = START_SET;
    check_status("status mid-load", status, CORE_LOAD, 1'b1);
    core_wait(8);
    start_state = START_CLEARED;
    leaf_limit = 64'h7fff_ffff_ffff_ffff;

    wait_send_done(loading_send);
    core_wait(4);
    leaf_ready_must_be_low = 1'b1;
    $display("[%0d] build done with start cleared, next build must wait", core_cycle);
    core_wait(1000);
    read_idle_status("status with start cleared", 1'b0);
    leaf_ready_must_be_low = 1'b0;
    write_start(1'b1);
    $display("[%0d] start set again", core_cycle);
    wait_idle();
    read_idle_status("status after the remaining builds", 1'b1);
  endtask

  // Reset the core alone mid-load, mid-pass and mid-drain
  task automatic run_core_reset(input int large_index, input int first_small, input int last_small);
    logic [STATUS_BITS-1:0] status;
    int large_send;
    int next_send;
    int small_index = first_small;
    longint release_cycle;
    longint latency;
    build_t build = build_list[large_index];
    string phases [3] = '{"mid-load", "mid-pass", "mid-drain"};

    for (int phase = 0; phase < 3; phase++) begin
      large_send = queue_build(large_index);
      next_send = queue_build(small_index);
      small_index = small_index == last_small ? first_small : small_index + 1;
      case (phase)
        0: begin
          while (send_leaves[large_send] < build.leaves / 2) begin
            core_wait(1);
          end
        end
        1: begin
          while (!send_tlast_seen[large_send]) begin
            core_wait(1);
          end
          core_wait(150);
          if (send_records[large_send] != 0) begin
            report_failure("mid-pass reset point came after the first node beat");
          end
        end
        default: begin
          while (send_records[large_send] < build.records / 2) begin
            core_wait(1);
          end
        end
      endcase

      $display("[%0d] %s: core reset %s", core_cycle, build_label(large_send), phases[phase]);
      core_reset_pulse(6 + 3 * phase, small_index, next_send, release_cycle);
      small_index = small_index == last_small ? first_small : small_index + 1;
      wait_send_done(next_send);
      latency = send_first_leaf_cycle[next_send] - release_cycle;
      $display("[%0d] first leaf after the reset accepted %0d cycles after release", core_cycle, latency);
      if (latency > 16) begin
        report_failure($sformatf("first leaf after core reset accepted %0d cycles after release", latency));
      end
      read_idle_status($sformatf("status after core reset %s", phases[phase]), 1'b1);
    end
    read_idle_status("status after the core resets", 1'b1);
    run_handshake_reset(first_small, last_small);
  endtask

  // Reset the core at points spread over the status handshake and read the whole word after each
  // Each trial moves the reset 2 core cycles further from the previous release, over enough trials to cover the
  // 60 ns handshake that restarts after every core reset.
  task automatic run_handshake_reset(input int first_small, input int last_small);
    longint release_cycle;
    longint target;
    int pair = -1;
    int send;
    for (int index = first_small; index <= last_small; index++) begin
      if (pair < 0 && build_list[index].leaves == 2) begin
        pair = index;
      end
    end
    if (pair < 0) begin
      stop_run("small.mem holds no 2-leaf build");
      return;
    end

    $display("DERIVED handshake_reset_trials %0d", handshake_reset_trials);
    $display("DERIVED handshake_reset_spacing_cycles %0d", handshake_trial_spacing);
    send = queue_build(pair);
    wait_send_done(send);
    release_cycle = core_cycle;
    for (int trial = 0; trial < handshake_reset_trials; trial++) begin
      target = release_cycle + handshake_trial_spacing + 2 * trial;
      if (core_cycle > target) begin
        stop_run($sformatf("handshake trial %0d started late", trial));
      end
      while (core_cycle < target) begin
        core_wait(1);
      end
      $display("[%0d] core reset %0d in the status handshake", core_cycle, trial);
      core_reset_pulse(4, pair, send, release_cycle);
      wait_send_done(send);
      read_idle_status($sformatf("status after handshake reset %0d", trial), 1'b1);
    end
  endtask

  // Reset the ring side alone mid-build, mid-shift and while idle
  task automatic run_ring_reset(input int large_index, input int second_large_index, input int first_small,
                                input int short_index);
    logic [STATUS_BITS-1:0] status;
    logic [CHAIN_BITS-1:0] sent;
    int large_send;
    int send;

    // Leave a sticky error for the ring reset to clear
    send = queue_build(short_index);
    wait_idle();
    ring_wait(30);
    ring_access(1'b1, 1'b0, status);
    check_status("status with a short error", status, CORE_IDLE, 1'b1);

    // Reset mid-build, with the next build queued behind it
    large_send = queue_build(large_index);
    send = queue_build(first_small);
    while (send_leaves[large_send] < build_list[large_index].leaves / 2) begin
      core_wait(1);
    end
    $display("[%0d] %s: ring reset mid-build", core_cycle, build_label(large_send));
    ring_reset_pulse(30, 1'b1);
    first_shift_after_ring_reset();
    wait_send_done(large_send);
    core_wait(4);
    leaf_ready_must_be_low = 1'b1;
    core_wait(ring_reset_build_wait);
    ring_access(1'b0, 1'b0, status);
    check_status("status after ring reset mid-build", status, CORE_IDLE, 1'b1);
    leaf_ready_must_be_low = 1'b0;
    write_start(1'b1);
    wait_idle();

    // Reset mid-shift, with a build running in the core
    large_send = queue_build(second_large_index);
    core_wait(20);
    $display("[%0d] %s: ring reset mid-shift", core_cycle, build_label(large_send));
    sent = CHAIN_BITS'({$urandom, $urandom, $urandom});
    ring_step(1'b0, 1'b1, 1'b0, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 30; i++) begin
      ring_step(1'b1, 1'b0, 1'b0, sent[i]);
    end
    ring_reset_pulse(8, 1'b0);
    ring_master_shift = 1'b0;
    ring_master_data = 1'b0;
    first_shift_after_ring_reset();
    wait_send_done(large_send);
    core_wait(4);
    leaf_ready_must_be_low = 1'b1;
    core_wait(ring_reset_shift_wait);
    ring_access(1'b0, 1'b0, status);
    check_status("status after ring reset mid-shift", status, CORE_IDLE, 1'b1);
    leaf_ready_must_be_low = 1'b0;
    write_start(1'b1);
    send = queue_build(first_small + 1);
    wait_idle();

    // Reset while idle, with no ring traffic, after the status copy has shown the builds
    core_wait(20);
    ring_wait(30);
    $display("[%0d] ring reset while idle", core_cycle);
    ring_reset_pulse(6, 1'b0);
    if (leaf_tready !== 1'b0) begin
      report_failure("leaf_tready high after a ring reset while idle");
    end
    leaf_ready_must_be_low = 1'b1;
    first_capture_after_ring_reset();
    ring_wait(30);
    ring_access(1'b0, 1'b0, status);
    check_status("status after ring reset while idle", status, CORE_IDLE, 1'b1);
    leaf_ready_must_be_low = 1'b0;
    write_start(1'b1);
    send = queue_build(first_small + 2);
    wait_idle();
    read_idle_status("status after the ring resets", 1'b1);
  endtask

  // Send back-to-back 2-leaf builds and read the build count while they run
  task automatic run_back_to_back(input int first, input int last);
    logic [STATUS_BITS-1:0] status;
    int pairs [$];
    int send;
    longint floor_count = 0;
    longint previous_count = 0;
    longint count;
    longint ceiling;

    for (int index = first; index <= last; index++) begin
      if (build_list[index].leaves == 2) begin
        pairs.push_back(index);
      end
    end
    if (pairs.size() == 0) begin
      stop_run("small.mem holds no 2-leaf build");
      return;
    end
    for (int i = 0; i < BACK_TO_BACK_BUILDS; i++) begin
      send = queue_build(pairs[i % pairs.size()]);
    end

    // Expect a count that never falls and never runs ahead
    while (leaf_queue.size() > 0 || node_expected.size() > 0) begin
      longint delivered_before = delivered_builds;
      ring_access(1'b1, 1'b0, status);
      ceiling = delivered_builds;
      count = status[41:26];
      $display("[%0d] build count reads %0d with %0d delivered", core_cycle, count, ceiling);
      if (count < previous_count || count > ceiling || count < floor_count) begin
        report_failure($sformatf("build count reads %0d, outside %0d to %0d", count, floor_count, ceiling));
      end
      previous_count = count;
      floor_count = delivered_before;
      core_wait(1);
    end
    wait_idle();

    core_wait(20);
    if (leaf_tready !== 1'b1) begin
      report_failure("leaf_tready low with start set and the core idle");
    end
    write_start(1'b0);
    if (leaf_tready !== 1'b0) begin
      report_failure("leaf_tready high after start was cleared while idle");
    end
    leaf_ready_must_be_low = 1'b1;
    read_idle_status("status after the 2-leaf builds", 1'b0);
    leaf_ready_must_be_low = 1'b0;
  endtask

  // Send the workload back to back and print the throughput figures
  task automatic run_workload(input int first, input int last);
    longint excess;
    run_stream(first, last);
    excess = measured_cycles - measured_pass_clusters - measured_passes * PASS_OVERHEAD
             - BUILD_OVERHEAD * measured_builds;
    $display("Workload: %0d cycles against a bound of %0d", measured_cycles, measured_cycles - excess);
    if (excess > 0) begin
      report_failure($sformatf("workload over its bound by %0d cycles", excess));
    end
    $display("FIGURE build_cycles %0d", measured_cycles);
    $display("FIGURE pass_clusters %0d", measured_pass_clusters);
    $display("FIGURE passes %0d", measured_passes);
    $display("FIGURE builds %0d", measured_builds);
    $display("FIGURE window_radius %0d", WINDOW_RADIUS);
  endtask

  // Convert a count set at 889 ps to the fewest cycles of the run's period that last as long
  function automatic int scaled_cycles(int cycles);
    longint time_ps = longint'(cycles) * COUNT_PERIOD_PS;
    int scaled = int'((time_ps + core_period_ps - 1) / core_period_ps);
    if (longint'(scaled) * core_period_ps < time_ps || longint'(scaled - 1) * core_period_ps >= time_ps) begin
      stop_run($sformatf("scaling rule: %0d cycles of %0d ps are not the fewest that last %0d cycles of %0d ps",
                         scaled, core_period_ps, cycles, COUNT_PERIOD_PS));
    end
    return scaled;
  endfunction

  // Derive the counts that follow the core period and check their arithmetic
  // A count that breaks its rule stops the run here, before it can make a run pass that covers less than
  // intended or fail late.
  function automatic void derive_counts();
    handshake_reset_trials = (HANDSHAKE_PS + 2 * core_period_ps - 1) / (2 * core_period_ps);
    handshake_trial_spacing = scaled_cycles(HANDSHAKE_TRIAL_SPACING);
    clear_race_margin = scaled_cycles(CLEAR_RACE_MARGIN);
    ring_reset_build_wait = scaled_cycles(RING_RESET_BUILD_WAIT);
    ring_reset_shift_wait = scaled_cycles(RING_RESET_SHIFT_WAIT);
    $display("DERIVED core_period_ps %0d", core_period_ps);

    if (longint'(handshake_reset_trials) * 2 * core_period_ps < HANDSHAKE_PS) begin
      stop_run($sformatf("handshake reset rule: %0d trials of 2 cycles cover %0d ps, less than the %0d ps handshake",
                         handshake_reset_trials, handshake_reset_trials * 2 * core_period_ps, HANDSHAKE_PS));
    end
  endfunction

  // Stop a run that hangs
  initial begin
    #(1.0);
    while (watchdog_ns == 0.0) begin
      #(100.0);
    end
    #(watchdog_ns);
    stop_run($sformatf("watchdog at %0.0f ns", watchdog_ns));
  end

  initial begin : main
    int first;
    int last;
    int second_first;
    int second_last;
    int third_first;
    int third_last;
    longint cycles_estimate = 0;

    // Read the run settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      stop_run("no +period_ns given, and every count that stands for a ring-side time needs it");
    end
    void'($urandom(seed));

    // Round the period to whole picoseconds once, and derive every count from that
    core_period_ps = int'(core_period_ns * 1000.0);
    if (core_period_ps < 1) begin
      stop_run($sformatf("+period_ns=%f is under 1 ps", core_period_ns));
    end
    core_period_ns = real'(core_period_ps) / 1000.0;
    core_high_ns = real'(core_period_ps / 2) / 1000.0;
    core_low_ns = real'(core_period_ps - core_period_ps / 2) / 1000.0;
    core_settle_ns = core_period_ns / 4.0;
    if (core_period_ps >= 1) begin
      derive_counts();
    end
    $display("Roach-PLOC bench: test %s, seed %0d, core period %0.3f ns, radius %0d", test_name, seed,
             core_period_ns, WINDOW_RADIUS);

    // Start the clocks, the ring clock off the core clock's phase
    fork
      forever begin
        #(core_low_ns) core_clk = 1'b1;
        #(core_high_ns) core_clk = 1'b0;
      end
      begin
        #(3.3);
        forever begin
          #(5.0) ring_clk = ~ring_clk;
        end
      end
    join_none

    // Load the cases for the run
    case (test_name)
      "small", "start_clear", "back_to_back": load_cases("small", first, last);
      "sizes": load_cases("sizes", first, last);
      "identical": load_cases("identical", first, last);
      "errors": load_cases("errors", first, last);
      "random": load_cases("random", first, last);
      "workload": load_cases("workload", first, last);
      "core_reset": begin
        load_cases("sizes", first, last);
        load_cases("small", second_first, second_last);
      end
      "ring_reset": begin
        load_cases("sizes", first, last);
        load_cases("small", second_first, second_last);
        load_cases("errors", third_first, third_last);
        while (third_first < third_last && !build_list[third_first].short_error) begin
          third_first++;
        end
      end
      default: stop_run($sformatf("unknown test %s", test_name));
    endcase
    foreach (build_list[index]) begin
      cycles_estimate += build_bound(build_list[index]) + build_list[index].leaves + build_list[index].records;
    end
    watchdog_ns = 400000.0 + 4.0 * real'(cycles_estimate) * core_period_ns;

    power_on();

    case (test_name)
      "small", "sizes", "identical": run_stream(first, last);
      "random": begin
        leaf_gaps_on = 1'b1;
        node_stalls_on = 1'b1;
        bound_slack = 8;
        run_stream(first, last);
      end
      "errors": run_errors(first, last);
      "start_clear": run_start_clear(first, last);
      "core_reset": run_core_reset(first, second_first, second_last);
      "ring_reset": run_ring_reset(first, first + 1, second_first, third_first);
      "back_to_back": run_back_to_back(first, last);
      "workload": run_workload(first, last);
      default: ;
    endcase

    $display("[%0d] %0d builds sent, %0d node beats checked, %0d ring accesses", core_cycle, send_build.size(),
             node_beats, ring_accesses);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
