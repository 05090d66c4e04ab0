// Status field update check

`timescale 1ns/1ps

module status_fields_check_tb;
  import roach_ploc_pkg::*;

  // Field positions in the core's status word
  localparam int LEAVES_LOW = 5;
  localparam int PASSES_LOW = LEAVES_LOW + COUNT_WIDTH;
  localparam int WORD_BITS = PASSES_LOW + PASS_WIDTH + 16;

  roach_ploc_tb bench ();

  // Coverage of the check
  longint cycles_checked = 0;
  longint updates_checked = 0;
  longint updates_seen = 0;
  longint reset_edges = 0;
  longint failures = 0;

  // Previous sample
  bit                     sampled = 1'b0;
  logic                   last_reset;
  logic                   last_finished;
  logic [COUNT_WIDTH-1:0] last_leaves;
  logic [PASS_WIDTH-1:0]  last_passes;

  initial begin
    if ($bits(bench.dut.status_next) != WORD_BITS) begin
      bench.stop_run($sformatf("status fields check: status_next has %0d bits, expected %0d",
                               $bits(bench.dut.status_next), WORD_BITS));
    end
  end

  // Compare the fields with the previous cycle's
  // Sampled mid-cycle, so that each comparison spans exactly one core edge. A reset seen in the previous sample
  // is the one that the edge in between applied.
  always @(negedge bench.core_clk) begin
    logic [COUNT_WIDTH-1:0] leaves;
    logic [PASS_WIDTH-1:0]  passes;
    logic                   finished;
    bit                     finished_rose;
    leaves = bench.dut.status_next[LEAVES_LOW +: COUNT_WIDTH];
    passes = bench.dut.status_next[PASSES_LOW +: PASS_WIDTH];
    finished = bench.dut.build_finished;

    if (sampled && last_reset) begin
      reset_edges++;
    end else if (sampled) begin
      finished_rose = finished && !last_finished;
      cycles_checked++;
      if (finished_rose) begin
        updates_checked++;
      end
      if (leaves != last_leaves || passes != last_passes) begin
        if (finished_rose) begin
          updates_seen++;
        end else begin
          failures++;
          bench.report_failure($sformatf("status fields check: leaves %0d to %0d and passes %0d to %0d %s",
                                         last_leaves, leaves, last_passes, passes,
                                         "on an edge with no last pass ending and no core reset"));
        end
      end
    end

    sampled = 1'b1;
    last_reset = bench.dut.core_reset;
    last_finished = finished;
    last_leaves = leaves;
    last_passes = passes;
  end

  final begin
    $display("STATUS FIELDS CHECK: %0d core cycles, %0d last-pass edges, %0d updates, %0d reset edges, %0d failures",
             cycles_checked, updates_checked, updates_seen, reset_edges, failures);
  end

endmodule
