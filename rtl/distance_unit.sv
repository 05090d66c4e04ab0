// Distance unit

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
  logic [AXES-1:0][PRODUCT_WIDTH-1:0] product;

  // Split the boxes by axis
  assign arriving_lo = {in_box.z_lo, in_box.y_lo, in_box.x_lo};
  assign arriving_hi = {in_box.z_hi, in_box.y_hi, in_box.x_hi};
  assign predecessor_lo = {in_predecessor_box.z_lo, in_predecessor_box.y_lo, in_predecessor_box.x_lo};
  assign predecessor_hi = {in_predecessor_box.z_hi, in_predecessor_box.y_hi, in_predecessor_box.x_hi};

  // Merge the boxes and register the extents, with an inverted axis clamped to zero
  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
    assign merged_lo[axis] = arriving_lo[axis] < predecessor_lo[axis] ? arriving_lo[axis] : predecessor_lo[axis];
    assign merged_hi[axis] = arriving_hi[axis] > predecessor_hi[axis] ? arriving_hi[axis] : predecessor_hi[axis];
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

    // Resolve the product
    always_ff @(posedge clk) begin
      product[pair] <= product_sum[pair] + product_carry[pair];
    end
  end

  // Sum the products
  always_ff @(posedge clk) begin
    out_distance <= DISTANCE_WIDTH'(product[0]) + DISTANCE_WIDTH'(product[1]) + DISTANCE_WIDTH'(product[2]);
  end

endmodule
