// Ring register

module ring_register
  import roach_ploc_pkg::*;
#(
  parameter int STATUS_BITS = 40
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   reset,

  // Ring hop
  input  logic                   ring_in_data,
  input  logic                   ring_in_shift,
  input  logic                   ring_in_capture,
  input  logic                   ring_in_update,
  output logic                   ring_out_data,
  output logic                   ring_out_shift,
  output logic                   ring_out_capture,
  output logic                   ring_out_update,

  // Control and status crossings
  output logic                   start,
  output logic                   status_request,
  input  logic                   status_acknowledge,
  input  logic [STATUS_BITS-1:0] status_word,
  output logic                   clock_enable
);

  localparam int RING_BITS = STATUS_BITS + 2;
  localparam int ERRORS = 3;
  localparam int BUILD_COUNT_WIDTH = 16;

  logic in_data;
  logic acknowledge;
  logic copy;
  logic clear;
  logic [ERRORS-1:0] events;
  logic [ERRORS-1:0] errors;
  logic [ERRORS-1:0] captured_errors;
  logic [1:0] state;
  logic [COUNT_WIDTH-1:0] leaves;
  logic [PASS_WIDTH-1:0] passes;
  logic [BUILD_COUNT_WIDTH-1:0] build_count;
  logic [RING_BITS-1:0] capture_word;
  logic [RING_BITS-1:1] word;

  // Register the incoming ring signals, which also drive the next hop
  always_ff @(posedge clk) begin
    if (reset) begin
      in_data <= 1'b0;
      ring_out_shift <= 1'b0;
      ring_out_capture <= 1'b0;
      ring_out_update <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      ring_out_shift <= ring_in_shift;
      ring_out_capture <= ring_in_capture;
      ring_out_update <= ring_in_update;
    end
  end

  // Request status whenever the handshake is idle
  synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_synchronizer (
    .clk(clk),
    .data_in(status_acknowledge),
    .data_out(acknowledge)
  );

  assign copy = status_request & acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else if (copy) begin
      status_request <= 1'b0;
    end else if (~acknowledge) begin
      status_request <= 1'b1;
    end
  end

  // Copy the held status word once the core acknowledges
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '0;
      leaves <= '0;
      passes <= '0;
      build_count <= '0;
    end else if (copy) begin
      state <= status_word[1:0];
      leaves <= status_word[14:5];
      passes <= status_word[23:15];
      build_count <= status_word[39:24];
    end
  end

  // Keep the errors sticky, clearing only those the last capture showed
  assign events = copy ? status_word[4:2] : '0;
  assign clear = ring_out_update & word[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= '0;
    end else if (clear) begin
      errors <= (errors & ~captured_errors) | events;
    end else begin
      errors <= errors | events;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_errors <= '0;
    end else if (ring_out_capture) begin
      captured_errors <= errors;
    end else if (clear) begin
      captured_errors <= '0;
    end
  end

  // Take start from the ring register on update
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else if (ring_out_update) begin
      start <= ring_out_data;
    end
  end

  // Capture, then shift toward bit 0
  assign capture_word = {build_count, passes, leaves, errors, state, 1'b0, start};

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_data <= 1'b0;
    end else if (ring_out_capture) begin
      ring_out_data <= capture_word[0];
    end else if (ring_out_shift) begin
      ring_out_data <= word[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      word <= '0;
    end else if (ring_out_capture) begin
      word <= capture_word[RING_BITS-1:1];
    end else if (ring_out_shift) begin
      word <= {in_data, word[RING_BITS-1:2]};
    end
  end

  assign clock_enable = ring_out_shift | ring_out_capture;

endmodule
