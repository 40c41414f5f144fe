// ==========================================================================
// scan_sram_stub.v  SRAM macro stubs for the shift simulation
// ==========================================================================
`timescale 1ns/10ps

// No SRAM pin is on a chain, so the read data stays unknown.
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  assign rd_out = {128{1'bx}};
endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = {32{1'bx}};
endmodule
