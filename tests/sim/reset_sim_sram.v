// ==========================================================================
// reset_sim_sram.v  four-state models of the kit SRAM macros
// ==========================================================================
`timescale 1ns/10ps

// Kit behaviour, with the write fixed to replace the word: the array and
// the read port start unknown, a read returns the stored word, and a cycle
// without chip enable leaves the read port unknown. An unknown enable or
// address spoils the read port and every word that a write could reach.
module reset_sim_sram #(
  parameter integer BITS = 128
) (
  output reg [BITS-1:0] rd_out,
  input      [7:0]      addr_in,
  input                 we_in,
  input      [BITS-1:0] wd_in,
  input                 clk,
  input                 ce_in
);

  reg [BITS-1:0] memory [0:255];
  integer        word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx || ^we_in === 1'bx) begin
      rd_out <= {BITS{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx)
          for (word = 0; word < 256; word = word + 1)
            memory[word] <= {BITS{1'bx}};
        else
          memory[addr_in] <= {BITS{1'bx}};
      end
    end else begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  reset_sim_sram #(.BITS(128)) u_model (.*);
endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);
  reset_sim_sram #(.BITS(32)) u_model (.*);
endmodule
