// SRAM bank

module sram_bank
  import roach_ploc_pkg::*;
(
  input  logic                          clk,
  input  logic                          enable,
  input  logic                          write_enable,
  input  logic [BANK_ADDRESS_WIDTH-1:0] address,
  input  logic [WORD_WIDTH-1:0]         write_data,
  output logic [WORD_WIDTH-1:0]         read_data
);

  fakeram_256x128 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
