// Roach-PLOC top, release 2.0 (1.25 GHz speed grade)

module roach_ploc
  import roach_ploc_pkg::*;
(
  // Core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Leaf stream from the sort unit
  input  logic                   leaf_tvalid,
  output logic                   leaf_tready,
  input  logic [WORD_WIDTH-1:0]  leaf_tdata,
  input  logic                   leaf_tlast,

  // Node stream to the BVH writer
  output logic                   node_tvalid,
  input  logic                   node_tready,
  output logic [WORD_WIDTH-1:0]  node_tdata,
  output logic                   node_tlast,

  // Register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_data,
  input  logic                   ring_in_shift,
  input  logic                   ring_in_capture,
  input  logic                   ring_in_update,
  output logic                   ring_out_data,
  output logic                   ring_out_shift,
  output logic                   ring_out_capture,
  output logic                   ring_out_update,

  // Scan
  input  logic                   scan_enable,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int STATUS_BITS = 40;
  // The hold-off lasts the fewest core cycles that cover 42.6 ns, the interface specification's rule
  // (section Crossing latency): 54 cycles at 800 ps
  localparam int HOLDOFF_CYCLES = 54;
  localparam int HOLDOFF_WIDTH = 6;

  logic core_reset;
  logic ring_reset;
  logic ring_start;
  logic start;
  logic status_request;
  logic status_request_seen;
  logic status_acknowledge;
  logic status_load;
  logic [HOLDOFF_WIDTH-1:0] holdoff_count;
  logic short_pending;
  logic long_pending;
  logic reset_pending;
  logic [STATUS_BITS-1:0] status_next;
  logic [STATUS_BITS-1:0] status_word;

  logic datapath_clk;
  logic compactor_clk;
  logic loader_clk;
  logic drain_clk;
  logic ring_word_clk;
  logic loader_clock_enable;
  logic drain_clock_enable;
  logic ring_clock_enable;

  logic loader_write_valid;
  logic [POSITION_WIDTH-1:0] loader_write_position;
  logic [CLUSTER_WIDTH-1:0] loader_write_word;
  logic load_done;
  logic [COUNT_WIDTH-1:0] load_leaves;
  logic loading;
  logic short_event;
  logic long_event;

  logic read_valid;
  logic read_last;
  logic [POSITION_WIDTH-1:0] read_position;
  logic list_select;
  logic build_begin;
  logic passes_running;
  logic build_finished;
  logic [POSITION_WIDTH-1:0] drain_last_index;
  logic [1:0] status_state;
  logic [COUNT_WIDTH-1:0] status_leaves;
  logic [PASS_WIDTH-1:0] status_passes;
  logic [15:0] status_build_count;

  logic drain_request_read;
  logic drain_request_last;
  logic [POSITION_WIDTH-1:0] drain_request_index;
  logic drain_reading;
  logic draining;
  logic root_delivered;

  logic list_a_read;
  logic list_a_write;
  logic [POSITION_WIDTH-1:0] list_a_position;
  logic [CLUSTER_WIDTH-1:0] list_a_word;
  logic list_b_read;
  logic list_b_write;
  logic [POSITION_WIDTH-1:0] list_b_position;
  logic [POSITION_WIDTH-1:0] node_position;

  logic [BANK_ADDRESS_WIDTH-1:0] list_a_address;
  logic [WORD_WIDTH-1:0] list_a_write_data;
  logic list_a_write_enable;
  logic list_a_low_enable;
  logic list_a_high_enable;
  logic [WORD_WIDTH-1:0] list_a_low_data;
  logic [WORD_WIDTH-1:0] list_a_high_data;
  logic list_a_read_valid;
  logic list_a_read_last;
  logic [CLUSTER_WIDTH-1:0] list_a_read_word;

  logic [BANK_ADDRESS_WIDTH-1:0] list_b_address;
  logic [WORD_WIDTH-1:0] list_b_write_data;
  logic list_b_write_enable;
  logic list_b_low_enable;
  logic list_b_high_enable;
  logic [WORD_WIDTH-1:0] list_b_low_data;
  logic [WORD_WIDTH-1:0] list_b_high_data;
  logic list_b_read_valid;
  logic list_b_read_last;
  logic [CLUSTER_WIDTH-1:0] list_b_read_word;

  logic [BANK_ADDRESS_WIDTH-1:0] node_address;
  logic [WORD_WIDTH-1:0] node_write_data;
  logic node_write_enable;
  logic node_low_enable;
  logic node_high_enable;
  logic [WORD_WIDTH-1:0] node_low_data;
  logic [WORD_WIDTH-1:0] node_high_data;
  logic node_read_valid;
  logic node_read_last;
  logic [WORD_WIDTH-1:0] node_read_word;

  logic pass_read_valid;
  logic pass_read_last;
  cluster_t pass_read_cluster;

  logic distance_valid;
  logic distance_last;
  cluster_t distance_cluster;
  logic [WINDOW_RADIUS-1:0][DISTANCE_WIDTH-1:0] distance;
  logic [WINDOW_RADIUS-1:0] distance_valid_each;

  logic [2*WINDOW_RADIUS:0] slot_valid;
  logic [2*WINDOW_RADIUS:0] slot_last;
  cluster_t [2*WINDOW_RADIUS:0] slot_cluster;
  logic [2*WINDOW_RADIUS:0][OFFSET_WIDTH-1:0] slot_offset;

  logic decision_valid;
  logic decision_last;
  logic decision_merge;
  logic decision_write;
  cluster_t decision_lower;
  cluster_t decision_upper;

  logic list_write_valid;
  logic [POSITION_WIDTH-1:0] list_write_position;
  logic [WORD_WIDTH-1:0] list_write_word;
  logic node_write_valid;
  logic [POSITION_WIDTH-1:0] node_write_index;
  logic [WORD_WIDTH-1:0] node_write_word;
  logic pass_done;
  logic [COUNT_WIDTH-1:0] pass_clusters;

  // Synchronize the resets
  reset_synchronizer u_core_reset_synchronizer (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .reset(core_reset)
  );

  reset_synchronizer u_ring_reset_synchronizer (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .reset(ring_reset)
  );

  // Bring start into the core
  synchronizer #(
    .WIDTH(1)
  ) u_start_synchronizer (
    .clk(core_clk),
    .data_in(ring_start),
    .data_out(start)
  );

  // Answer status requests from the ring side
  synchronizer #(
    .WIDTH(1)
  ) u_request_synchronizer (
    .clk(core_clk),
    .data_in(status_request),
    .data_out(status_request_seen)
  );

  // Hold off the handshake after a core reset. The ring side may still act on the old
  // acknowledge, so the held word must stay stable until that has passed.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      holdoff_count <= HOLDOFF_WIDTH'(HOLDOFF_CYCLES);
    end else if (holdoff_count != '0) begin
      holdoff_count <= holdoff_count - 1'b1;
    end
  end

  assign status_load = status_request_seen & ~status_acknowledge & (holdoff_count == '0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_acknowledge <= 1'b0;
    end else if (status_load) begin
      status_acknowledge <= 1'b1;
    end else if (~status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  // Keep events pending until a status word takes them
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      short_pending <= 1'b0;
      long_pending <= 1'b0;
      reset_pending <= 1'b1;
    end else begin
      short_pending <= ~status_load & (short_pending | short_event);
      long_pending <= ~status_load & (long_pending | long_event);
      reset_pending <= ~status_load & reset_pending;
    end
  end

  // Load the held status word, which the core reset leaves alone
  assign status_next = {
    status_build_count,
    status_passes,
    status_leaves,
    reset_pending,
    long_pending | long_event,
    short_pending | short_event,
    status_state
  };

  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_word <= status_next;
    end
  end

  // Gate the clocks, open during reset and in scan shift
  clock_gate u_datapath_clock_gate (
    .clk(core_clk),
    .enable(core_reset | passes_running),
    .test_enable(scan_enable),
    .gated_clk(datapath_clk)
  );

  clock_gate u_compactor_clock_gate (
    .clk(core_clk),
    .enable(core_reset | passes_running),
    .test_enable(scan_enable),
    .gated_clk(compactor_clk)
  );

  clock_gate u_loader_clock_gate (
    .clk(core_clk),
    .enable(core_reset | loader_clock_enable),
    .test_enable(scan_enable),
    .gated_clk(loader_clk)
  );

  clock_gate u_drain_clock_gate (
    .clk(core_clk),
    .enable(core_reset | drain_clock_enable),
    .test_enable(scan_enable),
    .gated_clk(drain_clk)
  );

  clock_gate u_ring_clock_gate (
    .clk(ring_clk),
    .enable(ring_reset | ring_clock_enable),
    .test_enable(scan_enable),
    .gated_clk(ring_word_clk)
  );

  // Load leaves into list A
  leaf_loader u_leaf_loader (
    .clk(core_clk),
    .gated_clk(loader_clk),
    .reset(core_reset),
    .start(start),
    .build_finished(build_finished),
    .leaf_tvalid(leaf_tvalid),
    .leaf_tready(leaf_tready),
    .leaf_tdata(leaf_tdata),
    .leaf_tlast(leaf_tlast),
    .write_valid(loader_write_valid),
    .write_position(loader_write_position),
    .write_word(loader_write_word),
    .load_done(load_done),
    .load_leaves(load_leaves),
    .loading(loading),
    .short_event(short_event),
    .long_event(long_event),
    .clock_enable(loader_clock_enable)
  );

  // Sequence the passes
  build_controller u_build_controller (
    .clk(core_clk),
    .reset(core_reset),
    .load_done(load_done),
    .load_leaves(load_leaves),
    .loading(loading),
    .pass_done(pass_done),
    .pass_clusters(pass_clusters),
    .drain_reading(drain_reading),
    .draining(draining),
    .root_delivered(root_delivered),
    .read_valid(read_valid),
    .read_last(read_last),
    .read_position(read_position),
    .list_select(list_select),
    .build_begin(build_begin),
    .passes_running(passes_running),
    .build_finished(build_finished),
    .drain_last_index(drain_last_index),
    .status_state(status_state),
    .status_leaves(status_leaves),
    .status_passes(status_passes),
    .status_build_count(status_build_count)
  );

  // Select the users of list A: the loader, reads of odd passes, writes of even passes
  assign list_a_read = read_valid & ~list_select;
  assign list_a_write = loader_write_valid | (list_write_valid & list_select);

  assign list_a_word = loader_write_valid ? loader_write_word : list_write_word[CLUSTER_WIDTH-1:0];

  always_comb begin
    if (loader_write_valid) begin
      list_a_position = loader_write_position;
    end else if (list_select) begin
      list_a_position = list_write_position;
    end else begin
      list_a_position = read_position;
    end
  end

  // Select the users of list B: reads of even passes, writes of odd passes
  assign list_b_read = read_valid & list_select;
  assign list_b_write = list_write_valid & ~list_select;
  assign list_b_position = list_select ? read_position : list_write_position;

  // Select the users of the node island: the compactor during passes, the drain after them
  assign node_position = node_write_valid ? node_write_index : drain_request_index;

  // Serve list A
  bank_port #(
    .WIDTH(CLUSTER_WIDTH)
  ) u_list_a_port (
    .clk(core_clk),
    .reset(core_reset),
    .request_read(list_a_read),
    .request_write(list_a_write),
    .request_last(read_last),
    .request_position(list_a_position),
    .request_word(list_a_word),
    .bank_address(list_a_address),
    .bank_write_data(list_a_write_data),
    .bank_write_enable(list_a_write_enable),
    .low_enable(list_a_low_enable),
    .high_enable(list_a_high_enable),
    .low_read_data(list_a_low_data),
    .high_read_data(list_a_high_data),
    .read_valid(list_a_read_valid),
    .read_last(list_a_read_last),
    .read_word(list_a_read_word)
  );

  sram_bank u_list_a_low (
    .clk(core_clk),
    .enable(list_a_low_enable),
    .write_enable(list_a_write_enable),
    .address(list_a_address),
    .write_data(list_a_write_data),
    .read_data(list_a_low_data)
  );

  sram_bank u_list_a_high (
    .clk(core_clk),
    .enable(list_a_high_enable),
    .write_enable(list_a_write_enable),
    .address(list_a_address),
    .write_data(list_a_write_data),
    .read_data(list_a_high_data)
  );

  // Serve list B
  bank_port #(
    .WIDTH(CLUSTER_WIDTH)
  ) u_list_b_port (
    .clk(core_clk),
    .reset(core_reset),
    .request_read(list_b_read),
    .request_write(list_b_write),
    .request_last(read_last),
    .request_position(list_b_position),
    .request_word(list_write_word[CLUSTER_WIDTH-1:0]),
    .bank_address(list_b_address),
    .bank_write_data(list_b_write_data),
    .bank_write_enable(list_b_write_enable),
    .low_enable(list_b_low_enable),
    .high_enable(list_b_high_enable),
    .low_read_data(list_b_low_data),
    .high_read_data(list_b_high_data),
    .read_valid(list_b_read_valid),
    .read_last(list_b_read_last),
    .read_word(list_b_read_word)
  );

  sram_bank u_list_b_low (
    .clk(core_clk),
    .enable(list_b_low_enable),
    .write_enable(list_b_write_enable),
    .address(list_b_address),
    .write_data(list_b_write_data),
    .read_data(list_b_low_data)
  );

  sram_bank u_list_b_high (
    .clk(core_clk),
    .enable(list_b_high_enable),
    .write_enable(list_b_write_enable),
    .address(list_b_address),
    .write_data(list_b_write_data),
    .read_data(list_b_high_data)
  );

  // Serve the node records
  bank_port #(
    .WIDTH(WORD_WIDTH)
  ) u_node_port (
    .clk(core_clk),
    .reset(core_reset),
    .request_read(drain_request_read),
    .request_write(node_write_valid),
    .request_last(drain_request_last),
    .request_position(node_position),
    .request_word(node_write_word),
    .bank_address(node_address),
    .bank_write_data(node_write_data),
    .bank_write_enable(node_write_enable),
    .low_enable(node_low_enable),
    .high_enable(node_high_enable),
    .low_read_data(node_low_data),
    .high_read_data(node_high_data),
    .read_valid(node_read_valid),
    .read_last(node_read_last),
    .read_word(node_read_word)
  );

  sram_bank u_node_low (
    .clk(core_clk),
    .enable(node_low_enable),
    .write_enable(node_write_enable),
    .address(node_address),
    .write_data(node_write_data),
    .read_data(node_low_data)
  );

  sram_bank u_node_high (
    .clk(core_clk),
    .enable(node_high_enable),
    .write_enable(node_write_enable),
    .address(node_address),
    .write_data(node_write_data),
    .read_data(node_high_data)
  );

  // Register the pass's source list beside the distance array
  // The read registers stand in the island channels, far from the distance units, so the list select
  // gets a stage of its own to keep it and the long buses out of the extent stage. L becomes 2R+12.
  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      pass_read_valid <= 1'b0;
      pass_read_last <= 1'b0;
    end else begin
      pass_read_valid <= list_a_read_valid | list_b_read_valid;
      pass_read_last <= list_a_read_valid ? list_a_read_last : list_b_read_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    pass_read_cluster <= list_a_read_valid ? list_a_read_word : list_b_read_word;
  end

  distance_array #(
    .RADIUS(WINDOW_RADIUS)
  ) u_distance_array (
    .clk(datapath_clk),
    .reset(core_reset),
    .in_valid(pass_read_valid),
    .in_last(pass_read_last),
    .in_cluster(pass_read_cluster),
    .out_valid(distance_valid),
    .out_last(distance_last),
    .out_cluster(distance_cluster),
    .out_distance(distance),
    .out_distance_valid(distance_valid_each)
  );

  running_minimum #(
    .RADIUS(WINDOW_RADIUS)
  ) u_running_minimum (
    .clk(datapath_clk),
    .reset(core_reset),
    .in_valid(distance_valid),
    .in_last(distance_last),
    .in_cluster(distance_cluster),
    .in_distance(distance),
    .in_distance_valid(distance_valid_each),
    .slot_valid(slot_valid),
    .slot_last(slot_last),
    .slot_cluster(slot_cluster),
    .slot_offset(slot_offset)
  );

  pair_detector #(
    .RADIUS(WINDOW_RADIUS)
  ) u_pair_detector (
    .clk(datapath_clk),
    .reset(core_reset),
    .slot_valid(slot_valid),
    .slot_last(slot_last),
    .slot_cluster(slot_cluster),
    .slot_offset(slot_offset),
    .decision_valid(decision_valid),
    .decision_last(decision_last),
    .decision_merge(decision_merge),
    .decision_write(decision_write),
    .decision_lower(decision_lower),
    .decision_upper(decision_upper)
  );

  compactor u_compactor (
    .clk(compactor_clk),
    .reset(core_reset),
    .build_begin(build_begin),
    .decision_valid(decision_valid),
    .decision_last(decision_last),
    .decision_merge(decision_merge),
    .decision_write(decision_write),
    .decision_lower(decision_lower),
    .decision_upper(decision_upper),
    .list_write_valid(list_write_valid),
    .list_write_position(list_write_position),
    .list_write_word(list_write_word),
    .node_write_valid(node_write_valid),
    .node_write_index(node_write_index),
    .node_write_word(node_write_word),
    .pass_done(pass_done),
    .pass_clusters(pass_clusters)
  );

  // Drain the node records
  node_drain u_node_drain (
    .clk(core_clk),
    .gated_clk(drain_clk),
    .reset(core_reset),
    .start(build_finished),
    .last_index(drain_last_index),
    .request_read(drain_request_read),
    .request_last(drain_request_last),
    .request_index(drain_request_index),
    .read_valid(node_read_valid),
    .read_last(node_read_last),
    .read_word(node_read_word),
    .node_tvalid(node_tvalid),
    .node_tready(node_tready),
    .node_tdata(node_tdata),
    .node_tlast(node_tlast),
    .reading(drain_reading),
    .draining(draining),
    .root_delivered(root_delivered),
    .clock_enable(drain_clock_enable)
  );

  // Run the ring register on the ring clock
  ring_register #(
    .STATUS_BITS(STATUS_BITS)
  ) u_ring_register (
    .clk(ring_clk),
    .gated_clk(ring_word_clk),
    .reset(ring_reset),
    .ring_in_data(ring_in_data),
    .ring_in_shift(ring_in_shift),
    .ring_in_capture(ring_in_capture),
    .ring_in_update(ring_in_update),
    .ring_out_data(ring_out_data),
    .ring_out_shift(ring_out_shift),
    .ring_out_capture(ring_out_capture),
    .ring_out_update(ring_out_update),
    .start(ring_start),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .status_word(status_word),
    .clock_enable(ring_clock_enable)
  );

  // Leave the scan chains to the flow
  assign scan_out = '0;

endmodule
