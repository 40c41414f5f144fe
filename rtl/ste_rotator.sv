// ==========================================================================
// ste_rotator.sv  eight-way rotator, one 8:1 select per output
// ==========================================================================
//
// Output k takes input (k - amount_i) mod 8. Each output has its own 8:1
// select of the eight inputs, in place of a shared three-stage barrel
// shifter (rotate by one, two, four), so that no middle stage of a shared
// shifter has to cross the crossbar's centre line: in the crossbar the
// lanes enter at the west and east edges and the banks sit on both halves
// of the north and south edges. In the placed crossbar, the nets across
// the centre went from 1,165 (barrel shifter, 108 rows) to 1,132 (this
// form, 120 rows); that run changed the height too, so the share of each
// change is not separated (runs/ste_xbar_route.rst).

module ste_rotator #(
  parameter int WIDTH = 56
) (
  input  logic [8*WIDTH-1:0] data_i,
  input  logic [2:0]         amount_i,
  output logic [8*WIDTH-1:0] data_o
);

  for (genvar k = 0; k < 8; k++) begin : g_output
    // Candidate j is the input that output k takes at amount j
    logic [7:0][WIDTH-1:0] candidate;

    for (genvar j = 0; j < 8; j++) begin : g_candidate
      assign candidate[j] = data_i[WIDTH*((k - j + 8) % 8) +: WIDTH];
    end

    assign data_o[WIDTH*k +: WIDTH] = candidate[amount_i];
  end

endmodule
