// Bank port

module bank_port
  import roach_ploc_pkg::*;
#(
  parameter int WIDTH = WORD_WIDTH
) (
  input  logic                          clk,
  input  logic                          reset,

  // Request from the island's users
  input  logic                          request_read,
  input  logic                          request_write,
  input  logic                          request_last,
  input  logic [POSITION_WIDTH-1:0]     request_position,
  input  logic [WIDTH-1:0]              request_word,

  // Channel to the two banks
  output logic [BANK_ADDRESS_WIDTH-1:0] bank_address,
  output logic [WORD_WIDTH-1:0]         bank_write_data,
  output logic                          bank_write_enable,
  output logic                          low_enable,
  output logic                          high_enable,
  input  logic [WORD_WIDTH-1:0]         low_read_data,
  input  logic [WORD_WIDTH-1:0]         high_read_data,

  // Read register
  output logic                          read_valid,
  output logic                          read_last,
  output logic [WIDTH-1:0]              read_word
);

  logic access;
  logic access_last;
  logic [WIDTH-1:0] write_word;
  logic low_pending;
  logic high_pending;
  logic pending_last;

  assign access = request_read | request_write;

  // Register the request onto the bank pins
  always_ff @(posedge clk) begin
    if (reset) begin
      low_enable <= 1'b0;
      high_enable <= 1'b0;
      bank_write_enable <= 1'b0;
      access_last <= 1'b0;
    end else begin
      low_enable <= access & ~request_position[POSITION_WIDTH-1];
      high_enable <= access & request_position[POSITION_WIDTH-1];
      bank_write_enable <= request_write;
      access_last <= request_read & request_last;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      bank_address <= request_position[BANK_ADDRESS_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (request_write) begin
      write_word <= request_word;
    end
  end

  assign bank_write_data = WORD_WIDTH'(write_word);

  // Note which bank answers on the next edge
  always_ff @(posedge clk) begin
    if (reset) begin
      low_pending <= 1'b0;
      high_pending <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      low_pending <= low_enable & ~bank_write_enable;
      high_pending <= high_enable & ~bank_write_enable;
      pending_last <= access_last;
    end
  end

  // Capture the read data, which the bank holds for one cycle only
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= low_pending | high_pending;
      read_last <= pending_last;
    end
  end

  always_ff @(posedge clk) begin
    if (high_pending) begin
      read_word <= high_read_data[WIDTH-1:0];
    end else if (low_pending) begin
      read_word <= low_read_data[WIDTH-1:0];
    end
  end

endmodule
