// SRAM model test

`timescale 1ns / 1ps

module sram_model_test;

  localparam logic [127:0] FIRST_WORD = 128'h0123_4567_89ab_cdef_0f0f_0f0f_f0f0_f0f0;
  localparam logic [127:0] SECOND_WORD = 128'hfedc_ba98_7654_3210_f0f0_f0f0_0f0f_0f0f;
  localparam logic [127:0] HIGH_WORD = 128'h8000_0000_0000_0000_0000_0000_0000_0001;

  logic clk = 1'b0;
  logic ce_in = 1'b0;
  logic we_in = 1'b0;
  logic [7:0] addr_in = '0;
  logic [127:0] wd_in = '0;
  logic [127:0] rd_out;
  int passed = 0;
  int failed = 0;

  fakeram_256x128 u_ram (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  always #5 clk = ~clk;

  // Drive one access for one cycle, changing the pins away from the edge
  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #1;
  endtask

  task automatic idle();
    access(1'b0, 1'b0, 8'd0, '0);
  endtask

  task automatic check(input string name, input logic condition);
    if (condition === 1'b1) begin
      passed++;
      $display("check %s: pass", name);
    end else begin
      failed++;
      $display("check %s: FAIL (rd_out %h)", name, rd_out);
    end
  endtask

  initial begin
    $display("SRAM model test");

    // Write, then read back
    access(1'b1, 1'b1, 8'd5, FIRST_WORD);
    check("no data after a write", $isunknown(rd_out));
    access(1'b1, 1'b0, 8'd5, '0);
    check("read returns the written word", rd_out === FIRST_WORD);

    // Hold read data for one cycle only
    idle();
    check("no data after an idle cycle", $isunknown(rd_out));

    // Replace the word on a second write
    access(1'b1, 1'b1, 8'd9, FIRST_WORD);
    access(1'b1, 1'b1, 8'd9, SECOND_WORD);
    idle();
    access(1'b1, 1'b0, 8'd9, '0);
    check("second write replaces the word", rd_out === SECOND_WORD);

    // Keep addresses apart, up to the top word
    access(1'b1, 1'b1, 8'd255, HIGH_WORD);
    access(1'b1, 1'b0, 8'd5, '0);
    check("other words keep their data", rd_out === FIRST_WORD);
    access(1'b1, 1'b0, 8'd255, '0);
    check("top word reads back", rd_out === HIGH_WORD);

    // Read on consecutive cycles
    access(1'b1, 1'b0, 8'd9, '0);
    check("back-to-back read, first", rd_out === SECOND_WORD);
    access(1'b1, 1'b0, 8'd5, '0);
    check("back-to-back read, second", rd_out === FIRST_WORD);

    // Ignore the write pins while disabled
    access(1'b0, 1'b1, 8'd5, SECOND_WORD);
    check("no data while disabled", $isunknown(rd_out));
    access(1'b1, 1'b0, 8'd5, '0);
    check("disabled write changes nothing", rd_out === FIRST_WORD);

    // Corrupt the array on a write to an unknown address
    access(1'b1, 1'b1, 8'bxxxx_xxxx, HIGH_WORD);
    access(1'b1, 1'b0, 8'd5, '0);
    check("unknown write address corrupts the array", $isunknown(rd_out));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
