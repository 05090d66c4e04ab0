// Compactor

module compactor
  import roach_ploc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      build_begin,
  input  logic                      decision_valid,
  input  logic                      decision_last,
  input  logic                      decision_merge,
  input  logic                      decision_write,
  input  cluster_t                  decision_lower,
  input  cluster_t                  decision_upper,
  output logic                      list_write_valid,
  output logic [POSITION_WIDTH-1:0] list_write_position,
  output logic [WORD_WIDTH-1:0]     list_write_word,
  output logic                      node_write_valid,
  output logic [POSITION_WIDTH-1:0] node_write_index,
  output logic [WORD_WIDTH-1:0]     node_write_word,
  output logic                      pass_done,
  output logic [COUNT_WIDTH-1:0]    pass_clusters
);

  logic list_write;
  logic node_write;
  logic [POSITION_WIDTH-1:0] list_position;
  logic [POSITION_WIDTH-1:0] node_index;
  box_t merged_box;
  cluster_t merged_cluster;
  cluster_t list_cluster;
  node_record_t node_record;

  assign list_write = decision_valid & decision_write;
  assign node_write = decision_valid & decision_merge;

  // Merge the pair's boxes
  assign merged_box.x_lo = decision_lower.box.x_lo < decision_upper.box.x_lo ? decision_lower.box.x_lo : decision_upper.box.x_lo;
  assign merged_box.y_lo = decision_lower.box.y_lo < decision_upper.box.y_lo ? decision_lower.box.y_lo : decision_upper.box.y_lo;
  assign merged_box.z_lo = decision_lower.box.z_lo < decision_upper.box.z_lo ? decision_lower.box.z_lo : decision_upper.box.z_lo;
  assign merged_box.x_hi = decision_lower.box.x_hi > decision_upper.box.x_hi ? decision_lower.box.x_hi : decision_upper.box.x_hi;
  assign merged_box.y_hi = decision_lower.box.y_hi > decision_upper.box.y_hi ? decision_lower.box.y_hi : decision_upper.box.y_hi;
  assign merged_box.z_hi = decision_lower.box.z_hi > decision_upper.box.z_hi ? decision_lower.box.z_hi : decision_upper.box.z_hi;

  // Build the new cluster and its node record
  assign merged_cluster.leaf = 1'b0;
  assign merged_cluster.id = ID_WIDTH'(node_index);
  assign merged_cluster.box = merged_box;

  assign node_record.index = ID_WIDTH'(node_index);
  assign node_record.right_leaf = decision_upper.leaf;
  assign node_record.right_id = decision_upper.id;
  assign node_record.left_leaf = decision_lower.leaf;
  assign node_record.left_id = decision_lower.id;
  assign node_record.box = merged_box;

  // Select the merged cluster or the unchanged one
  assign list_cluster = decision_merge ? merged_cluster : decision_lower;

  // Register the write requests
  always_ff @(posedge clk) begin
    if (reset) begin
      list_write_valid <= 1'b0;
      node_write_valid <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      list_write_valid <= list_write;
      node_write_valid <= node_write;
      pass_done <= decision_valid & decision_last;
    end
  end

  always_ff @(posedge clk) begin
    list_write_position <= list_position;
    list_write_word <= WORD_WIDTH'(list_cluster);
    node_write_index <= node_index;
    node_write_word <= WORD_WIDTH'(node_record);
    pass_clusters <= COUNT_WIDTH'(list_position) + COUNT_WIDTH'(list_write);
  end

  // Count the positions of the next list, from zero in every pass
  always_ff @(posedge clk) begin
    if (reset) begin
      list_position <= '0;
    end else if (decision_valid & decision_last) begin
      list_position <= '0;
    end else if (list_write) begin
      list_position <= list_position + 1'b1;
    end
  end

  // Count the node records of a build
  always_ff @(posedge clk) begin
    if (reset) begin
      node_index <= '0;
    end else if (build_begin) begin
      node_index <= '0;
    end else if (node_write) begin
      node_index <= node_index + 1'b1;
    end
  end

endmodule
