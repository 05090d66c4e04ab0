// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Synchronize both edges, so the domain enters and leaves reset on one timed edge
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
