// Running minimum

module running_minimum
  import roach_ploc_pkg::*;
#(
  parameter int RADIUS = WINDOW_RADIUS
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  in_valid,
  input  logic                                  in_last,
  input  cluster_t                              in_cluster,
  input  logic [RADIUS-1:0][DISTANCE_WIDTH-1:0] in_distance,
  input  logic [RADIUS-1:0]                     in_distance_valid,
  output logic [2*RADIUS:0]                     slot_valid,
  output logic [2*RADIUS:0]                     slot_last,
  output cluster_t [2*RADIUS:0]                 slot_cluster,
  output logic [2*RADIUS:0][OFFSET_WIDTH-1:0]   slot_offset
);

  localparam int SLOTS = 2 * RADIUS + 1;
  localparam logic [DISTANCE_WIDTH-1:0] NO_DISTANCE = '1;

  logic [RADIUS-1:0][DISTANCE_WIDTH-1:0] candidate;
  logic [RADIUS-1:0][RADIUS-1:0] beaten;
  logic [RADIUS-1:0] nearest;

  logic arrival_valid;
  logic arrival_last;
  cluster_t arrival_cluster;
  logic [RADIUS-1:0] arrival_nearest;
  logic [RADIUS-1:0][DISTANCE_WIDTH-1:0] arrival_candidate;

  logic [DISTANCE_WIDTH-1:0] entry_distance;
  logic [OFFSET_WIDTH-1:0] entry_offset;
  logic [RADIUS-1:0][DISTANCE_WIDTH-1:0] slot_distance;
  logic [RADIUS:1] replace;

  // Give a missing predecessor a distance above every real one (3 * 65535^2 < 2^34 - 1)
  for (genvar index = 0; index < RADIUS; index++) begin : g_candidate
    assign candidate[index] = in_distance_valid[index] ? in_distance[index] : NO_DISTANCE;
  end

  // Compare every pair of predecessors, where the farther one wins a tie
  for (genvar near = 0; near < RADIUS; near++) begin : g_near
    for (genvar far = 0; far < RADIUS; far++) begin : g_far
      if (near < far) begin : g_farther
        assign beaten[near][far] = candidate[far] <= candidate[near];
        assign beaten[far][near] = ~beaten[near][far];
      end else if (near == far) begin : g_same
        assign beaten[near][far] = 1'b0;
      end
    end
  end

  // Mark the predecessor that no other beats
  for (genvar index = 0; index < RADIUS; index++) begin : g_nearest
    assign nearest[index] = ~|beaten[index];
  end

  // Register the arrival with its nearest predecessor
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
      arrival_last <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
      arrival_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    arrival_cluster <= in_cluster;
    arrival_nearest <= nearest;
    arrival_candidate <= candidate;
  end

  // Select the arrival's own neighbour
  always_comb begin
    entry_distance = '0;
    entry_offset = '0;
    for (int index = 0; index < RADIUS; index++) begin
      entry_distance = entry_distance | ({DISTANCE_WIDTH{arrival_nearest[index]}} & arrival_candidate[index]);
      entry_offset = entry_offset | ({OFFSET_WIDTH{arrival_nearest[index]}} & OFFSET_WIDTH'(-(index + 1)));
    end
  end

  // Shift the window every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_last <= '0;
    end else begin
      slot_valid <= {slot_valid[SLOTS-2:0], arrival_valid};
      slot_last <= {slot_last[SLOTS-2:0], arrival_last};
    end
  end

  always_ff @(posedge clk) begin
    slot_cluster <= {slot_cluster[SLOTS-2:0], arrival_cluster};
  end

  // Enter the arrival with its own neighbour
  always_ff @(posedge clk) begin
    slot_distance[0] <= entry_distance;
    slot_offset[0] <= entry_offset;
  end

  // Offer the arrival to the slot of each predecessor, which keeps its own neighbour on a tie
  for (genvar slot = 1; slot <= RADIUS; slot++) begin : g_update
    assign replace[slot] = arrival_candidate[slot-1] < slot_distance[slot-1];

    always_ff @(posedge clk) begin
      slot_offset[slot] <= replace[slot] ? OFFSET_WIDTH'(slot) : slot_offset[slot-1];
    end

    if (slot < RADIUS) begin : g_distance
      always_ff @(posedge clk) begin
        slot_distance[slot] <= replace[slot] ? arrival_candidate[slot-1] : slot_distance[slot-1];
      end
    end
  end

  // Carry the final neighbours to the end of the window
  for (genvar slot = RADIUS + 1; slot < SLOTS; slot++) begin : g_final
    always_ff @(posedge clk) begin
      slot_offset[slot] <= slot_offset[slot-1];
    end
  end

endmodule
