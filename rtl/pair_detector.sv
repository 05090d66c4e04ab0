// Pair detector

module pair_detector
  import roach_ploc_pkg::*;
#(
  parameter int RADIUS = WINDOW_RADIUS
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic [2*RADIUS:0]                   slot_valid,
  input  logic [2*RADIUS:0]                   slot_last,
  input  cluster_t [2*RADIUS:0]               slot_cluster,
  input  logic [2*RADIUS:0][OFFSET_WIDTH-1:0] slot_offset,
  output logic                                decision_valid,
  output logic                                decision_last,
  output logic                                decision_merge,
  output logic                                decision_write,
  output cluster_t                            decision_lower,
  output cluster_t                            decision_upper
);

  localparam int OLDEST = 2 * RADIUS;

  logic [RADIUS:1] partner;
  logic [RADIUS:1] mutual;
  cluster_t partner_cluster;
  logic merge;
  logic [RADIUS-1:0] drop;

  // Find the partner slot from the oldest slot's forward offset
  for (genvar offset = 1; offset <= RADIUS; offset++) begin : g_partner
    assign partner[offset] = slot_offset[OLDEST] == OFFSET_WIDTH'(offset);
    assign mutual[offset] = partner[offset] & (slot_offset[OLDEST-offset] == OFFSET_WIDTH'(-offset));
  end

  // Select the partner cluster
  always_comb begin
    partner_cluster = '0;
    for (int offset = 1; offset <= RADIUS; offset++) begin
      partner_cluster = partner_cluster | ({CLUSTER_WIDTH{partner[offset]}} & slot_cluster[OLDEST-offset]);
    end
  end

  assign merge = slot_valid[OLDEST] & (|mutual);

  // Track the upper members of merged pairs
  // Bit k marks slot OLDEST-k after the edge, and a pair at offset d sets bit d-1.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= '0;
    end else begin
      drop <= (drop >> 1) | ({RADIUS{merge}} & mutual);
    end
  end

  // Register the decision
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_last <= 1'b0;
      decision_merge <= 1'b0;
      decision_write <= 1'b0;
    end else begin
      decision_valid <= slot_valid[OLDEST];
      decision_last <= slot_last[OLDEST];
      decision_merge <= merge;
      decision_write <= slot_valid[OLDEST] & ~drop[0];
    end
  end

  always_ff @(posedge clk) begin
    decision_lower <= slot_cluster[OLDEST];
    decision_upper <= partner_cluster;
  end

endmodule
