// Leaf loader, release 2.0: the clock gate opens on the registered leaf_tready alone, and leaf_tvalid
// only selects last

module leaf_loader
  import roach_ploc_pkg::*;
(
  input  logic                      clk,
  input  logic                      gated_clk,
  input  logic                      reset,
  input  logic                      start,
  input  logic                      build_finished,

  // Leaf stream
  input  logic                      leaf_tvalid,
  output logic                      leaf_tready,
  input  logic [WORD_WIDTH-1:0]     leaf_tdata,
  input  logic                      leaf_tlast,

  // List A write request
  output logic                      write_valid,
  output logic [POSITION_WIDTH-1:0] write_position,
  output logic [CLUSTER_WIDTH-1:0]  write_word,

  // Build handover and events
  output logic                      load_done,
  output logic [COUNT_WIDTH-1:0]    load_leaves,
  output logic                      loading,
  output logic                      short_event,
  output logic                      long_event,
  output logic                      clock_enable
);

  localparam int PAYLOAD_WIDTH = CLUSTER_WIDTH - 1;

  logic accept;
  logic [COUNT_WIDTH-1:0] beats_before;
  logic stored;
  logic closing;
  logic good_build;
  logic loading_next;
  logic list_held;
  logic list_held_next;
  logic [COUNT_WIDTH-1:0] beat_count;
  logic [PAYLOAD_WIDTH-1:0] payload;

  assign accept = leaf_tvalid & leaf_tready;

  // Open the gate in every cycle that offers to take a beat. The enable is a register, so the late
  // leaf_tvalid reaches no clock gate and no wide enable: it only selects the write valid and the counter.
  assign clock_enable = leaf_tready;

  // Classify the beat against the build so far
  assign beats_before = loading ? beat_count : '0;
  assign stored = beats_before < COUNT_WIDTH'(MAX_LEAVES);
  assign closing = accept & leaf_tlast;
  assign good_build = (beats_before != '0) & stored;

  // Track the build in progress and the loaded list
  assign loading_next = accept ? ~leaf_tlast : loading;
  assign list_held_next = (closing & good_build) | (list_held & ~build_finished);

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      list_held <= 1'b0;
      leaf_tready <= 1'b0;
    end else begin
      loading <= loading_next;
      list_held <= list_held_next;
      leaf_tready <= (start | loading_next) & ~list_held_next;
    end
  end

  // Report the build's end
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      load_done <= 1'b0;
      short_event <= 1'b0;
      long_event <= 1'b0;
    end else begin
      write_valid <= accept & stored;
      load_done <= closing & good_build;
      short_event <= closing & (beats_before == '0);
      long_event <= closing & ~stored;
    end
  end

  // Count the beats, holding at one past the limit. The gate is open whenever leaf_tready is high, so
  // leaf_tvalid selects between the count and its next value last.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_count <= '0;
    end else if (leaf_tvalid) begin
      if (beats_before > COUNT_WIDTH'(MAX_LEAVES)) begin
        beat_count <= beats_before;
      end else begin
        beat_count <= beats_before + 1'b1;
      end
    end
  end

  // Register the offered beat in every open cycle. Only write_valid says whether it was taken, and
  // list A is written only then.
  always_ff @(posedge gated_clk) begin
    write_position <= beats_before[POSITION_WIDTH-1:0];
    payload <= leaf_tdata[PAYLOAD_WIDTH-1:0];
  end

  assign write_word = {1'b1, payload};
  assign load_leaves = beat_count;

endmodule
