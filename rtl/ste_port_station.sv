// ==========================================================================
// ste_port_station.sv  request and response registers of one pipeline
// ==========================================================================

module ste_port_station
  import ste_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [REQUEST_WIDTH-1:0]  req_i,
  output logic [REQUEST_WIDTH-1:0]  req_o,
  input  logic [RESPONSE_WIDTH-1:0] rsp_i,
  output logic [RESPONSE_WIDTH-1:0] rsp_o
);

  // ========================================================================
  // Request register, edge n
  // ========================================================================

  logic                     request_clk;
  logic                     request_valid_q;
  logic [REQUEST_WIDTH-2:0] request_data_q;

  ste_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_i[REQUEST_WIDTH-1]),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk)
    request_data_q <= req_i[REQUEST_WIDTH-2:0];

  always_ff @(posedge clk)
    if (!rst_n)
      request_valid_q <= 1'b0;
    else
      request_valid_q <= req_i[REQUEST_WIDTH-1];

  assign req_o = {request_valid_q, request_data_q};

  // ========================================================================
  // Valid delay, edges n + 1 to n + 11
  // ========================================================================

  logic [11:1] valid_delay_q;

  always_ff @(posedge clk)
    if (!rst_n)
      valid_delay_q <= '0;
    else
      valid_delay_q <= {valid_delay_q[10:1], request_valid_q};

  // ========================================================================
  // Response register, edge n + 11
  // ========================================================================

  // The data registers have no reset, so their clock gates need no reset
  // override. The mask below gives zeros until a valid response is loaded.
  logic                      response_clk;
  logic [RESPONSE_WIDTH-1:0] response_q;

  ste_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (valid_delay_q[10]),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk)
    response_q <= rsp_i;

  assign rsp_o = response_q & {RESPONSE_WIDTH{valid_delay_q[11]}};

endmodule
