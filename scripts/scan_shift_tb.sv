// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, inversions and flop probes of the netlist under test
  `include "scan_chains.svh"

  localparam int MARGIN = 32;
  localparam int EDGES = LONGEST + MARGIN;
  localparam int PROBED_EDGES = 16;
  localparam int REPORTED = 5;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic leaf_tready;
  logic node_tvalid;
  logic [127:0] node_tdata;
  logic node_tlast;
  logic ring_out_data;
  logic ring_out_shift;
  logic ring_out_capture;
  logic ring_out_update;

  bit history [CHAINS][EDGES+1];
  bit [31:0] pattern [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int edges = 0;

  roach_ploc dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .leaf_tvalid(1'b0),
    .leaf_tready(leaf_tready),
    .leaf_tdata(128'd0),
    .leaf_tlast(1'b0),
    .node_tvalid(node_tvalid),
    .node_tready(1'b1),
    .node_tdata(node_tdata),
    .node_tlast(node_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_data(1'b0),
    .ring_in_shift(1'b0),
    .ring_in_capture(1'b0),
    .ring_in_update(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_shift(ring_out_shift),
    .ring_out_capture(ring_out_capture),
    .ring_out_update(ring_out_update),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at 10 ns, the ring clock 3 ns behind
  // The offset makes a chain that mixes the clocks lose or repeat a bit.
  always #5 core_clk = ~core_clk;

  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Draw the next scan_in bit of every chain
  task automatic draw(input int edge_number);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] ^= pattern[chain] << 13;
      pattern[chain] ^= pattern[chain] >> 17;
      pattern[chain] ^= pattern[chain] << 5;
      history[chain][edge_number] = pattern[chain][0];
      scan_in[chain] = pattern[chain][0];
    end
  endtask

  // Compare one flop with the bit shifted into it
  // Flop p of a chain is the (p+1)th inversion from scan_in, so even positions hold the bit inverted.
  task automatic probe(input int chain, input int position, input logic value, input string name);
    logic expected;
    if (edges - position < 1) begin
      return;
    end
    expected = history[chain][edges-position] ^ (position % 2 == 0);
    checked[chain]++;
    if (value !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORTED) begin
        $display("Chain %0d position %0d (%s) holds %b after %0d edges, expected %b",
          chain, position, name, value, edges, expected);
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h2545_f491 + 32'h9e37_79b9 * chain;
    end
    draw(1);
    $display("Shifting %0d bits through %0d chains, longest %0d flops", EDGES, CHAINS, LONGEST);
  end

  // Check scan_out and the flops between edges, then set scan_in for the next edge
  always @(negedge core_clk) begin
    edges++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= chain_length(chain)) begin
        checked[chain]++;
        if (scan_out[chain] !== (history[chain][edges-chain_length(chain)+1] ^ chain_inverting(chain))) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED) begin
            $display("Chain %0d: scan_out is %b after %0d edges, expected %b", chain, scan_out[chain], edges,
              history[chain][edges-chain_length(chain)+1] ^ chain_inverting(chain));
          end
        end
      end
    end
    if (edges > EDGES - PROBED_EDGES) begin
      probe_flops();
    end
    if (edges % 100 == 0) begin
      $display("Edge %0d of %0d", edges, EDGES);
    end
    if (edges == EDGES) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] == 0) begin
          $display("PASS chain %0d: %0d flops, %0d bits checked", chain, chain_length(chain), checked[chain]);
        end else begin
          $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, chain_length(chain),
            mismatches[chain], checked[chain]);
        end
      end
      $display("SCAN SHIFT DONE");
      $finish;
    end
    draw(edges + 1);
  end

endmodule
