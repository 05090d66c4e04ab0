// Ring block model

module ring_block_model #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             in_data,
  input  logic             in_shift,
  input  logic             in_capture,
  input  logic             in_update,
  output logic             out_data,
  output logic             out_shift,
  output logic             out_capture,
  output logic             out_update,
  input  logic [WIDTH-1:0] capture_value,
  output logic [WIDTH-1:0] control
);

  logic             stage_data;
  logic [WIDTH-1:0] register_bits;

  // Register the incoming ring once, then act on the registered controls
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_data <= 1'b0;
      out_shift <= 1'b0;
      out_capture <= 1'b0;
      out_update <= 1'b0;
      register_bits <= '0;
      control <= '0;
    end else begin
      stage_data <= in_data;
      out_shift <= in_shift;
      out_capture <= in_capture;
      out_update <= in_update;
      if (out_capture) begin
        register_bits <= capture_value;
      end else if (out_shift) begin
        register_bits <= {stage_data, register_bits[WIDTH-1:1]};
      end
      if (out_update) begin
        control <= register_bits;
      end
    end
  end

  assign out_data = register_bits[0];

endmodule
