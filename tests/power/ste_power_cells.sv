// ==========================================================================
// ste_power_cells.sv  clock gate and SRAM models for power simulation
// ==========================================================================

// Liberty gives the clock gate as a state table, which the generated cell
// models leave out.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The read port holds its last word while ce_in is low, as the macro does,
// so that a disabled macro does not switch the logic it feeds.
module fakeram_256x128 (
  input                clk,
  input                ce_in,
  input                we_in,
  input        [7:0]   addr_in,
  input        [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule

module fakeram7_256x32 (
  input               clk,
  input               ce_in,
  input               we_in,
  input        [7:0]  addr_in,
  input        [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
