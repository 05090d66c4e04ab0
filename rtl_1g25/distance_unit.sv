// Distance unit, release 2.0: five register ranks. The merged boxes, the extents, each product's carry-save rows,
// the three products compressed to two vectors, and the distance. The fifth rank (the merged boxes) is release 2.0's
// one cycle of list-to-list latency.

module distance_unit
  import roach_ploc_pkg::*;
(
  input  logic                      clk,
  input  box_t                      in_box,
  input  box_t                      in_predecessor_box,
  output logic [DISTANCE_WIDTH-1:0] out_distance
);

  localparam int AXES = 3;
  localparam int PRODUCT_WIDTH = 2 * COORD_WIDTH;

  // Count the rows left after a number of carry-save levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = COORD_WIDTH;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Count the levels that bring the partial products down to two rows
  function automatic int reduction_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = reduction_levels();

  logic [AXES-1:0][COORD_WIDTH-1:0] arriving_lo;
  logic [AXES-1:0][COORD_WIDTH-1:0] arriving_hi;
  logic [AXES-1:0][COORD_WIDTH-1:0] predecessor_lo;
  logic [AXES-1:0][COORD_WIDTH-1:0] predecessor_hi;
  logic [AXES-1:0][COORD_WIDTH-1:0] merged_lo;
  logic [AXES-1:0][COORD_WIDTH-1:0] merged_hi;
  logic [AXES-1:0][COORD_WIDTH:0] span;
  logic [AXES-1:0][COORD_WIDTH-1:0] extent;
  logic [AXES-1:0][PRODUCT_WIDTH-1:0] product_sum;
  logic [AXES-1:0][PRODUCT_WIDTH-1:0] product_carry;
  logic [DISTANCE_WIDTH-1:0] row [2*AXES];
  logic [DISTANCE_WIDTH-1:0] compressed_sum;
  logic [DISTANCE_WIDTH-1:0] compressed_carry;

  // Split the boxes by axis
  assign arriving_lo = {in_box.z_lo, in_box.y_lo, in_box.x_lo};
  assign arriving_hi = {in_box.z_hi, in_box.y_hi, in_box.x_hi};
  assign predecessor_lo = {in_predecessor_box.z_lo, in_predecessor_box.y_lo, in_predecessor_box.x_lo};
  assign predecessor_hi = {in_predecessor_box.z_hi, in_predecessor_box.y_hi, in_predecessor_box.x_hi};

  // Merge the boxes into the first register rank, then register the extents, with an inverted axis clamped to zero
  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
    always_ff @(posedge clk) begin
      merged_lo[axis] <= arriving_lo[axis] < predecessor_lo[axis] ? arriving_lo[axis] : predecessor_lo[axis];
      merged_hi[axis] <= arriving_hi[axis] > predecessor_hi[axis] ? arriving_hi[axis] : predecessor_hi[axis];
    end

    assign span[axis] = {1'b0, merged_hi[axis]} - {1'b0, merged_lo[axis]};

    always_ff @(posedge clk) begin
      extent[axis] <= span[axis][COORD_WIDTH] ? '0 : span[axis][COORD_WIDTH-1:0];
    end
  end

  // Reduce each product's partial products to a sum row and a carry row
  for (genvar pair = 0; pair < AXES; pair++) begin : g_product
    localparam int SECOND = (pair + 1) % AXES;

    logic [PRODUCT_WIDTH-1:0] partial [COORD_WIDTH];

    for (genvar index = 0; index < COORD_WIDTH; index++) begin : g_partial
      assign partial[index] = extent[SECOND][index] ? PRODUCT_WIDTH'(extent[pair]) << index : '0;
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(level);
      localparam int GROUPS = ROWS / 3;

      logic [PRODUCT_WIDTH-1:0] in_row [ROWS];
      logic [PRODUCT_WIDTH-1:0] out_row [rows_after(level + 1)];

      if (level == 0) begin : g_first
        assign in_row = partial;
      end else begin : g_next
        assign in_row = g_level[level-1].out_row;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [PRODUCT_WIDTH-1:0] first;
        logic [PRODUCT_WIDTH-1:0] second;
        logic [PRODUCT_WIDTH-1:0] third;

        assign first = in_row[3*group];
        assign second = in_row[3*group+1];
        assign third = in_row[3*group+2];
        assign out_row[2*group] = first ^ second ^ third;
        assign out_row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_rest
        assign out_row[2*GROUPS+rest] = in_row[3*GROUPS+rest];
      end
    end

    always_ff @(posedge clk) begin
      product_sum[pair] <= g_level[LEVELS-1].out_row[0];
      product_carry[pair] <= g_level[LEVELS-1].out_row[1];
    end

    // Every row of a product's tree is at most the product, so no carry leaves its 32 bits, and the two rows
    // add up to the product exactly
    assign row[2*pair] = DISTANCE_WIDTH'(product_sum[pair]);
    assign row[2*pair+1] = DISTANCE_WIDTH'(product_carry[pair]);
  end

  // Compress the three products' six rows to two vectors in three carry-save levels (6 to 4 to 3 to 2). The rows
  // add up to the distance, which is under 2^34, so no carry leaves the 34 bits here either.
  function automatic logic [2*DISTANCE_WIDTH-1:0] carry_save(input logic [DISTANCE_WIDTH-1:0] first,
                                                            input logic [DISTANCE_WIDTH-1:0] second,
                                                            input logic [DISTANCE_WIDTH-1:0] third);
    logic [DISTANCE_WIDTH-1:0] sum;
    logic [DISTANCE_WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  logic [DISTANCE_WIDTH-1:0] level1 [4];
  logic [DISTANCE_WIDTH-1:0] level2 [3];

  assign {level1[1], level1[0]} = carry_save(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = carry_save(row[3], row[4], row[5]);
  assign {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
  assign level2[2] = level1[3];

  always_ff @(posedge clk) begin
    {compressed_carry, compressed_sum} <= carry_save(level2[0], level2[1], level2[2]);
  end

  // Resolve the distance in one addition
  always_ff @(posedge clk) begin
    out_distance <= compressed_sum + compressed_carry;
  end

endmodule
