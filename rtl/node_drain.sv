// Node drain

module node_drain
  import roach_ploc_pkg::*;
(
  input  logic                      clk,
  input  logic                      gated_clk,
  input  logic                      reset,
  input  logic                      start,
  input  logic [POSITION_WIDTH-1:0] last_index,

  // Node island reads
  output logic                      request_read,
  output logic                      request_last,
  output logic [POSITION_WIDTH-1:0] request_index,
  input  logic                      read_valid,
  input  logic                      read_last,
  input  logic [WORD_WIDTH-1:0]     read_word,

  // Node stream
  output logic                      node_tvalid,
  input  logic                      node_tready,
  output logic [WORD_WIDTH-1:0]     node_tdata,
  output logic                      node_tlast,

  // Progress
  output logic                      reading,
  output logic                      draining,
  output logic                      root_delivered,
  output logic                      clock_enable
);

  localparam int RECORDS = 4;
  localparam int QUEUE_DEPTH = RECORDS - 1;

  logic [2:0] committed;
  (* keep *) logic issue_when_ready;
  (* keep *) logic issue_when_stalled;
  (* keep *) logic [POSITION_WIDTH-1:0] next_index;
  logic output_free;
  logic delivered;
  logic queue_empty;
  logic queue_push;
  logic queue_pop;
  logic output_load;
  logic [1:0] queue_count;
  logic [1:0] head;
  logic [1:0] tail;
  logic [WORD_WIDTH:0] queue_entry [QUEUE_DEPTH];
  logic [WORD_WIDTH:0] incoming;
  logic [WORD_WIDTH:0] outgoing;

  assign delivered = node_tvalid & node_tready;

  // Read while stored plus outstanding records are fewer than four. The beat delivered in
  // this cycle already counts as gone, or the four-deep loop would run at four fifths of the rate.
  // Both outcomes are kept as nets so that the late node_tready only selects between them.
  assign issue_when_stalled = (reading | start) & (committed < 3'(RECORDS));
  assign issue_when_ready = (reading | start) & ((committed < 3'(RECORDS)) | node_tvalid);
  assign request_read = node_tready ? issue_when_ready : issue_when_stalled;
  assign request_last = request_index == last_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else begin
      reading <= (reading | start) & ~(request_read & request_last);
    end
  end

  // Step the read index. The next value is a kept net so that synthesis cannot fold the late
  // read decision into the increment's carry chain.
  assign next_index = request_last ? '0 : request_index + 1'b1;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      request_index <= '0;
    end else if (request_read) begin
      request_index <= next_index;
    end
  end

  // Count the records read and not yet delivered
  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= '0;
    end else begin
      committed <= committed + 3'(request_read) - 3'(delivered);
    end
  end

  // Route the returning record to the output register or the queue
  assign output_free = ~node_tvalid | node_tready;
  assign queue_empty = queue_count == '0;
  assign output_load = output_free & (read_valid | ~queue_empty);
  assign queue_pop = output_free & ~queue_empty;
  assign queue_push = read_valid & ~(output_free & queue_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_pop) begin
        head <= head == 2'(QUEUE_DEPTH - 1) ? '0 : head + 1'b1;
      end
      if (queue_push) begin
        tail <= tail == 2'(QUEUE_DEPTH - 1) ? '0 : tail + 1'b1;
      end
    end
  end

  assign incoming = {read_last, read_word};

  // Write every returning record at the tail, which is always free then. This keeps
  // node_tready off the queue's write enables.
  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      queue_entry[tail] <= incoming;
    end
  end

  assign outgoing = queue_empty ? incoming : queue_entry[head];

  // Drive the node stream from its own register
  always_ff @(posedge clk) begin
    if (reset) begin
      node_tvalid <= 1'b0;
      node_tlast <= 1'b0;
      node_tdata <= '0;
    end else if (output_free) begin
      node_tvalid <= output_load;
      if (output_load) begin
        node_tlast <= outgoing[WORD_WIDTH];
        node_tdata <= outgoing[WORD_WIDTH-1:0];
      end
    end
  end

  // Flag the root beat a cycle late to keep node_tready off the build counter
  always_ff @(posedge clk) begin
    if (reset) begin
      root_delivered <= 1'b0;
    end else begin
      root_delivered <= delivered & node_tlast;
    end
  end
  assign draining = reading | (committed != '0);
  assign clock_enable = start | reading | read_valid;

endmodule
