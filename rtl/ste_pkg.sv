// ==========================================================================
// ste_pkg.sv  sizes and opcodes of the table engine
// ==========================================================================
package ste_pkg;

  // Table geometry
  localparam int WAYS  = 4;
  localparam int WORDS = WAYS / 2;

  // Bus widths
  localparam int REQUEST_WIDTH       = 56;
  localparam int RESPONSE_WIDTH      = 68;
  localparam int BANK_RESPONSE_WIDTH = 69;

  // Command opcodes
  localparam logic [2:0] ENTRY_WRITE  = 3'd1;
  localparam logic [2:0] ACTION_WRITE = 3'd2;
  localparam logic [2:0] ENTRY_READ   = 3'd3;
  localparam logic [2:0] ACTION_READ  = 3'd4;
  localparam logic [2:0] COMMIT       = 3'd5;

endpackage
