// ==========================================================================
// ste_rotator.sv  eight-way barrel rotator
// ==========================================================================

module ste_rotator #(
  parameter int WIDTH = 56
) (
  input  logic [8*WIDTH-1:0] data_i,
  input  logic [2:0]         amount_i,
  output logic [8*WIDTH-1:0] data_o
);

  // Output k takes input (k - amount_i) mod 8
  logic [8*WIDTH-1:0] by_one;
  logic [8*WIDTH-1:0] by_two;

  assign by_one = amount_i[0] ? {data_i[7*WIDTH-1:0], data_i[8*WIDTH-1:7*WIDTH]} : data_i;
  assign by_two = amount_i[1] ? {by_one[6*WIDTH-1:0], by_one[8*WIDTH-1:6*WIDTH]} : by_one;
  assign data_o = amount_i[2] ? {by_two[4*WIDTH-1:0], by_two[8*WIDTH-1:4*WIDTH]} : by_two;

endmodule
