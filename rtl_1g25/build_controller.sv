// Build controller

module build_controller
  import roach_ploc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Loader handover
  input  logic                      load_done,
  input  logic [COUNT_WIDTH-1:0]    load_leaves,
  input  logic                      loading,

  // Compactor pass results
  input  logic                      pass_done,
  input  logic [COUNT_WIDTH-1:0]    pass_clusters,

  // Drain progress
  input  logic                      drain_reading,
  input  logic                      draining,
  input  logic                      root_delivered,

  // Pass reads and list selection
  output logic                      read_valid,
  output logic                      read_last,
  output logic [POSITION_WIDTH-1:0] read_position,
  output logic                      list_select,
  output logic                      build_begin,
  output logic                      passes_running,

  // Build end, which also starts the drain
  output logic                      build_finished,
  output logic [POSITION_WIDTH-1:0] drain_last_index,

  // Status
  output logic [1:0]                status_state,
  output logic [COUNT_WIDTH-1:0]    status_leaves,
  output logic [PASS_WIDTH-1:0]     status_passes,
  output logic [15:0]               status_build_count
);

  logic build_waiting;
  logic begin_build;
  logic final_pass;
  logic next_pass;
  logic [COUNT_WIDTH-1:0] build_leaves;
  logic [PASS_WIDTH-1:0] pass_count;
  logic [POSITION_WIDTH-1:0] last_position;
  logic [POSITION_WIDTH-1:0] following_position;

  // Start a loaded build once the previous drain has issued its last read
  assign begin_build = (load_done | build_waiting) & ~drain_reading & ~build_finished;

  always_ff @(posedge clk) begin
    if (reset) begin
      build_waiting <= 1'b0;
    end else begin
      build_waiting <= (load_done | build_waiting) & ~begin_build;
    end
  end

  // End the build when a pass leaves one cluster
  assign final_pass = pass_done & (pass_clusters == COUNT_WIDTH'(1));
  assign next_pass = pass_done & ~final_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      passes_running <= 1'b0;
      build_begin <= 1'b0;
      build_finished <= 1'b0;
    end else begin
      passes_running <= begin_build | (passes_running & ~final_pass);
      build_begin <= begin_build;
      build_finished <= final_pass;
    end
  end

  // Issue one read per cycle through the list
  assign following_position = read_position + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_position <= '0;
    end else if (begin_build | next_pass) begin
      read_valid <= 1'b1;
      read_last <= 1'b0;
      read_position <= '0;
    end else if (read_valid) begin
      read_valid <= ~read_last;
      read_last <= ~read_last & (following_position == last_position);
      read_position <= following_position;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_build) begin
      last_position <= POSITION_WIDTH'(load_leaves - 1'b1);
    end else if (next_pass) begin
      last_position <= POSITION_WIDTH'(pass_clusters - 1'b1);
    end
  end

  // Alternate the lists and count the passes
  always_ff @(posedge clk) begin
    if (reset) begin
      list_select <= 1'b0;
      pass_count <= '0;
    end else if (begin_build) begin
      list_select <= 1'b0;
      pass_count <= PASS_WIDTH'(1);
    end else if (next_pass) begin
      list_select <= ~list_select;
      pass_count <= pass_count + 1'b1;
    end
  end

  // Hold the build's size for the drain and the status
  always_ff @(posedge clk) begin
    if (begin_build) begin
      build_leaves <= load_leaves;
      drain_last_index <= POSITION_WIDTH'(load_leaves - 2'd2);
    end
  end

  // Record the last completed build and count delivered roots
  always_ff @(posedge clk) begin
    if (reset) begin
      status_leaves <= '0;
      status_passes <= '0;
    end else if (final_pass) begin
      status_leaves <= build_leaves;
      status_passes <= pass_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_build_count <= '0;
    end else if (root_delivered) begin
      status_build_count <= status_build_count + 1'b1;
    end
  end

  // Report one state, passes first and loading ahead of draining. A build whose last pass has ended and whose
  // drain has not yet started, and a root beat that the build count has not yet taken, read as draining.
  always_comb begin
    if (passes_running) begin
      status_state = CORE_PASS;
    end else if (loading | load_done | build_waiting) begin
      status_state = CORE_LOAD;
    end else if (draining | build_finished | root_delivered) begin
      status_state = CORE_DRAIN;
    end else begin
      status_state = CORE_IDLE;
    end
  end

endmodule
