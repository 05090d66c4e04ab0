// Reset four-state testbench

`timescale 1ns/1ps

module reset_tb #(
  parameter int CORE_PERIOD_PS = 0
);

  localparam int CORE_HIGH_PS = CORE_PERIOD_PS / 2;
  localparam int CORE_LOW_PS = CORE_PERIOD_PS - CORE_HIGH_PS;
  localparam int CHAINS = 10;
  localparam int RING_BITS = 42;
  localparam int LEAVES = 4;
  localparam int SETTLE_EDGES = 5;
  localparam int CORE_OUTPUTS = 3 + CHAINS - 1;
  localparam int RING_OUTPUTS = 5;
  localparam real TIMEOUT_NS = 20000.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic leaf_tvalid = 1'b0;
  logic [127:0] leaf_tdata = '0;
  logic leaf_tlast = 1'b0;
  logic leaf_tready;
  logic node_tvalid;
  logic [127:0] node_tdata;
  logic node_tlast;
  logic ring_in_data = 1'b0;
  logic ring_in_shift = 1'b0;
  logic ring_in_capture = 1'b0;
  logic ring_in_update = 1'b0;
  logic ring_out_data;
  logic ring_out_shift;
  logic ring_out_capture;
  logic ring_out_update;
  logic [CHAINS-1:0] scan_out;

  logic [2:0] core_outputs;
  logic [3:0] ring_outputs;
  string core_names [CORE_OUTPUTS];
  string ring_names [RING_OUTPUTS];
  real core_unknown_at [CORE_OUTPUTS];
  real ring_unknown_at [RING_OUTPUTS];
  int core_edges = 0;
  int ring_edges = 0;
  int node_beats = 0;
  bit root_seen = 1'b0;
  int passed = 0;
  int failed = 0;

  roach_ploc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .leaf_tvalid(leaf_tvalid),
    .leaf_tready(leaf_tready),
    .leaf_tdata(leaf_tdata),
    .leaf_tlast(leaf_tlast),
    .node_tvalid(node_tvalid),
    .node_tready(1'b1),
    .node_tdata(node_tdata),
    .node_tlast(node_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_shift(ring_in_shift),
    .ring_in_capture(ring_in_capture),
    .ring_in_update(ring_in_update),
    .ring_out_data(ring_out_data),
    .ring_out_shift(ring_out_shift),
    .ring_out_capture(ring_out_capture),
    .ring_out_update(ring_out_update),
    .scan_enable(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Run the core clock at the level's period and the ring clock at 10 ns, out of phase
  initial begin
    if (CORE_PERIOD_PS <= 0) begin
      $display("FAIL no core clock period given");
      $finish;
    end
    $display("Core clock period %0d ps", CORE_PERIOD_PS);
  end

  always begin
    #(CORE_HIGH_PS / 1000.0) core_clk = 1'b1;
    #(CORE_LOW_PS / 1000.0) core_clk = 1'b0;
  end

  initial begin
    #2.1;
    forever #5 ring_clk = ~ring_clk;
  end

  // Group the outputs by clock, the last scan chain being on the ring clock
  assign core_outputs = {leaf_tready, node_tvalid, node_tlast};
  assign ring_outputs = {ring_out_data, ring_out_shift, ring_out_capture, ring_out_update};

  function automatic logic core_output(input int index);
    if (index < 3) begin
      return core_outputs[2-index];
    end
    return scan_out[index-3];
  endfunction

  function automatic logic ring_output(input int index);
    if (index < 4) begin
      return ring_outputs[3-index];
    end
    return scan_out[CHAINS-1];
  endfunction

  initial begin
    core_names[0] = "leaf_tready";
    core_names[1] = "node_tvalid";
    core_names[2] = "node_tlast";
    for (int chain = 0; chain < CHAINS - 1; chain++) begin
      core_names[3+chain] = $sformatf("scan_out[%0d]", chain);
    end
    ring_names[0] = "ring_out_data";
    ring_names[1] = "ring_out_shift";
    ring_names[2] = "ring_out_capture";
    ring_names[3] = "ring_out_update";
    ring_names[4] = $sformatf("scan_out[%0d]", CHAINS - 1);
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknown_at[index] = -1.0;
    end
    for (int index = 0; index < RING_OUTPUTS; index++) begin
      ring_unknown_at[index] = -1.0;
    end
  end

  // Record the first unknown on each output from the fifth edge of its clock
  always @(negedge core_clk) begin
    logic value;
    core_edges++;
    if (core_edges >= SETTLE_EDGES) begin
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        value = core_output(index);
        if (value !== 1'b0 && value !== 1'b1 && core_unknown_at[index] < 0.0) begin
          core_unknown_at[index] = $realtime;
          $display("%s is %b at %0.3f ns", core_names[index], value, $realtime);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    logic value;
    ring_edges++;
    if (ring_edges >= SETTLE_EDGES) begin
      for (int index = 0; index < RING_OUTPUTS; index++) begin
        value = ring_output(index);
        if (value !== 1'b0 && value !== 1'b1 && ring_unknown_at[index] < 0.0) begin
          ring_unknown_at[index] = $realtime;
          $display("%s is %b at %0.3f ns", ring_names[index], value, $realtime);
        end
      end
    end
  end

  // Count the node beats
  always @(posedge core_clk) begin
    if (node_tvalid === 1'b1) begin
      node_beats++;
      root_seen = root_seen | (node_tlast === 1'b1);
    end
  end

  // Give a verdict on each output and on the build
  task automatic verdict(input bit good, input string text);
    if (good) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  task automatic judge(input string name, input real unknown_at);
    if (unknown_at < 0.0) begin
      verdict(1'b1, name);
    end else begin
      verdict(1'b0, $sformatf("%s: unknown from %0.3f ns", name, unknown_at));
    end
  endtask

  task automatic finish_run;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      judge(core_names[index], core_unknown_at[index]);
    end
    for (int index = 0; index < RING_OUTPUTS; index++) begin
      judge(ring_names[index], ring_unknown_at[index]);
    end
    if (node_beats == LEAVES - 1 && root_seen) begin
      verdict(1'b1, $sformatf("build of %0d leaves: %0d node beats, the last one the root", LEAVES, node_beats));
    end else begin
      verdict(1'b0, $sformatf("build of %0d leaves: %0d node beats, root not seen", LEAVES, node_beats));
    end
    $display("RESET SIM DONE %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    #(TIMEOUT_NS);
    $display("Timed out at %0.3f ns", $realtime);
    finish_run();
  end

  // Send a leaf beat and wait for it to be accepted
  task automatic send_leaf(input int index, input bit last);
    logic [15:0] low;
    low = 16'(100 * index + 7);
    @(negedge core_clk);
    leaf_tvalid = 1'b1;
    leaf_tlast = last;
    leaf_tdata = '0;
    leaf_tdata[105:0] = {10'(index), low + 16'd9, low + 16'd5, low + 16'd3, low, low, low};
    do begin
      @(posedge core_clk);
    end while (leaf_tready !== 1'b1);
    @(negedge core_clk);
    leaf_tvalid = 1'b0;
    leaf_tlast = 1'b0;
  endtask

  initial begin
    // Power on with both resets low and both clocks running
    // The core leaves reset more than 4 ring cycles after the ring reset fell.
    $display("Power-on reset");
    #60 ring_rst_n = 1'b1;
    #40 core_rst_n = 1'b1;
    $display("Resets released at 60 ns (ring) and 100 ns (core)");

    // Write start through the ring
    // The first bit shifted lands in bit 0, which the update copies into start.
    repeat (5) @(negedge ring_clk);
    $display("Setting start through the ring at %0.3f ns", $realtime);
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      ring_in_shift = 1'b1;
      ring_in_data = bit_index == 0;
      @(negedge ring_clk);
    end
    ring_in_shift = 1'b0;
    ring_in_data = 1'b0;
    ring_in_update = 1'b1;
    @(negedge ring_clk);
    ring_in_update = 1'b0;

    // Send a build and wait for its root record
    wait (leaf_tready === 1'b1);
    $display("Sending %0d leaves at %0.3f ns", LEAVES, $realtime);
    for (int index = 0; index < LEAVES; index++) begin
      send_leaf(index, index == LEAVES - 1);
    end
    wait (root_seen);
    $display("Root record out at %0.3f ns", $realtime);
    repeat (50) @(negedge core_clk);
    finish_run();
  end

endmodule
