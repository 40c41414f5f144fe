// ==========================================================================
// ste_idle_station.sv  idle slot register and idle request detection
// ==========================================================================

module ste_idle_station (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       idle_slot_i,
  input  logic [7:0] lane_valid_i,
  output logic       idle_o,
  output logic       idle_request_o
);

  logic idle_q;
  logic idle_request_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      idle_q         <= 1'b0;
      idle_request_q <= 1'b0;
    end else begin
      idle_q         <= idle_slot_i;
      idle_request_q <= idle_q & |lane_valid_i;
    end

  assign idle_o         = idle_q;
  assign idle_request_o = idle_request_q;

endmodule
