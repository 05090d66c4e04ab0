// Distance array, release 2.0: five stages

module distance_array
  import roach_ploc_pkg::*;
#(
  parameter int RADIUS = WINDOW_RADIUS
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  in_valid,
  input  logic                                  in_last,
  input  cluster_t                              in_cluster,
  output logic                                  out_valid,
  output logic                                  out_last,
  output cluster_t                              out_cluster,
  output logic [RADIUS-1:0][DISTANCE_WIDTH-1:0] out_distance,
  output logic [RADIUS-1:0]                     out_distance_valid
);

  // Five register ranks in each distance unit, release 2.0's one cycle of list-to-list latency
  localparam int STAGES = 5;
  localparam int HISTORY = RADIUS > STAGES ? RADIUS : STAGES;

  cluster_t [HISTORY-1:0] history_cluster;
  logic [STAGES+RADIUS-1:0] history_valid;
  logic [STAGES-1:0] history_last;

  // Shift the arrivals in every cycle, so that entry k-1 is predecessor k of the input
  always_ff @(posedge clk) begin
    history_cluster <= {history_cluster[HISTORY-2:0], in_cluster};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= '0;
      history_last <= '0;
    end else begin
      history_valid <= {history_valid[STAGES+RADIUS-2:0], in_valid};
      history_last <= {history_last[STAGES-2:0], in_last};
    end
  end

  // Score the input against each predecessor
  for (genvar predecessor = 1; predecessor <= RADIUS; predecessor++) begin : g_unit
    distance_unit u_distance_unit (
      .clk(clk),
      .in_box(in_cluster.box),
      .in_predecessor_box(history_cluster[predecessor-1].box),
      .out_distance(out_distance[predecessor-1])
    );

    assign out_distance_valid[predecessor-1] = history_valid[STAGES-1] & history_valid[STAGES-1+predecessor];
  end

  // Deliver the input alongside its distances
  assign out_valid = history_valid[STAGES-1];
  assign out_last = history_last[STAGES-1];
  assign out_cluster = history_cluster[STAGES-1];

endmodule
