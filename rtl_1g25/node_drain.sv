// Node drain, release 2.0: each register's next value is computed for both values of node_tready, which
// selects last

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

  // Width of the registers that node_tready steers: reading, the read index, the records committed, the queue's
  // count, head and tail, and the output register with the root flag
  localparam int STATE_WIDTH = 1 + POSITION_WIDTH + 3 + 3 * 2 + 2 + WORD_WIDTH + 1;

  logic [2:0] committed;
  (* keep *) logic issue_when_ready;
  (* keep *) logic issue_when_stalled;
  (* keep *) logic [POSITION_WIDTH-1:0] next_index;
  logic queue_empty;
  logic [1:0] queue_count;
  logic [1:0] head;
  logic [1:0] tail;
  logic [WORD_WIDTH:0] queue_entry [QUEUE_DEPTH];
  logic [WORD_WIDTH:0] incoming;
  logic [WORD_WIDTH:0] outgoing;
  logic [STATE_WIDTH-1:0] state_when [2];
  (* late_select *) logic [STATE_WIDTH-1:0] state_if_ready;
  (* late_select *) logic [STATE_WIDTH-1:0] state_if_stalled;
  (* late_select *) logic [STATE_WIDTH-1:0] state_next;
  logic [POSITION_WIDTH-1:0] index_next;

  // Read while stored plus outstanding records are fewer than four. The beat delivered in
  // this cycle already counts as gone, or the four-deep loop would run at four fifths of the rate.
  // Both outcomes are kept as nets so that the late node_tready only selects between them.
  assign issue_when_stalled = (reading | start) & (committed < 3'(RECORDS));
  assign issue_when_ready = (reading | start) & ((committed < 3'(RECORDS)) | node_tvalid);
  assign request_read = node_tready ? issue_when_ready : issue_when_stalled;
  assign request_last = request_index == last_index;

  // Step the read index. The next value is a kept net so that synthesis cannot fold the late
  // read decision into the increment's carry chain.
  assign next_index = request_last ? '0 : request_index + 1'b1;

  // Route the returning record to the output register, or else to the queue
  assign queue_empty = queue_count == '0;
  assign incoming = {read_last, read_word};
  assign outgoing = queue_empty ? incoming : queue_entry[head];

  // Compute every steered register's next value for node_tready low (0) and high (1)
  for (genvar ready = 0; ready < 2; ready++) begin : g_ready
    logic issue;
    logic taken;
    logic free;
    logic load;
    logic pop;
    logic push;

    assign issue = ready ? issue_when_ready : issue_when_stalled;
    assign taken = node_tvalid & 1'(ready);
    assign free = ~node_tvalid | 1'(ready);
    assign load = free & (read_valid | ~queue_empty);
    assign pop = free & ~queue_empty;
    assign push = read_valid & ~(free & queue_empty);

    assign state_when[ready] = reset ? '0 : {
      (reading | start) & ~(issue & request_last),
      issue ? next_index : request_index,
      committed + 3'(issue) - 3'(taken),
      queue_count + 2'(push) - 2'(pop),
      pop ? (head == 2'(QUEUE_DEPTH - 1) ? 2'd0 : head + 2'd1) : head,
      push ? (tail == 2'(QUEUE_DEPTH - 1) ? 2'd0 : tail + 2'd1) : tail,
      free ? load : node_tvalid,
      load ? outgoing : {node_tlast, node_tdata},
      taken & node_tlast
    };
  end

  // Select with node_tready last. The selection is written as gates, since synthesis turns a multiplexer with a
  // hold input into an enable that folds node_tready into the load logic. Synthesis maps the gates that drive a
  // late_select net apart from the rest.
  assign state_if_ready = state_when[1] & {STATE_WIDTH{node_tready}};
  assign state_if_stalled = state_when[0] & {STATE_WIDTH{~node_tready}};
  assign state_next = state_if_ready | state_if_stalled;

  // Register the steered state. The root beat is flagged a cycle late to keep node_tready off the build
  // counter.
  always_ff @(posedge clk) begin
    {reading, committed, queue_count, head, tail, node_tvalid, node_tlast, node_tdata, root_delivered} <=
      {state_next[STATE_WIDTH-1], state_next[STATE_WIDTH-POSITION_WIDTH-2:0]};
  end

  // Step the read index on the drain's gated clock, which is open in every cycle that may read
  assign index_next = state_next[STATE_WIDTH-2 -: POSITION_WIDTH];

  always_ff @(posedge gated_clk) begin
    request_index <= index_next;
  end

  // Write every returning record at the tail, which is always free then. This keeps
  // node_tready off the queue's write enables.
  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      queue_entry[tail] <= incoming;
    end
  end

  assign draining = reading | (committed != '0);
  assign clock_enable = start | reading | read_valid;

endmodule
