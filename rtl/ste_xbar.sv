// ==========================================================================
// ste_xbar.sv  slot count and request and response rotators
// ==========================================================================

module ste_xbar
  import ste_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [1:0]                       scan_in,
  output logic [1:0]                       scan_out,
  input  logic [8*REQUEST_WIDTH-1:0]       lane_req_i,
  input  logic                             lane_idle_i,
  output logic [8*REQUEST_WIDTH-1:0]       bank_req_o,
  output logic [7:0]                       bank_idle_o,
  input  logic [8*BANK_RESPONSE_WIDTH-1:0] bank_rsp_i,
  output logic [8*RESPONSE_WIDTH-1:0]      lane_rsp_o
);

  localparam int DATA_WIDTH = REQUEST_WIDTH - 1;

  // Not-looked-up code
  localparam logic [RESPONSE_WIDTH-1:0] SKIPPED_RESPONSE = {3'b111, {(RESPONSE_WIDTH-3){1'b0}}};

  // ========================================================================
  // Reset
  // ========================================================================

  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  assign reset = !rst_n_q;

  assign scan_out = 2'b00;

  // ========================================================================
  // In-station, edge n + 1
  // ========================================================================

  logic [7:0]              lane_valid;
  logic                    any_lane_valid;
  logic [7:0]              in_valid_q;
  logic [8*DATA_WIDTH-1:0] in_data;

  for (genvar lane = 0; lane < 8; lane++) begin : g_in
    logic                  station_clk;
    logic [DATA_WIDTH-1:0] data_q;

    assign lane_valid[lane] = lane_req_i[REQUEST_WIDTH*lane + DATA_WIDTH];

    ste_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid[lane] | reset),
      .test_enable (scan_en),
      .gclk        (station_clk)
    );

    always_ff @(posedge station_clk)
      if (reset)
        data_q <= '0;
      else
        data_q <= lane_req_i[REQUEST_WIDTH*lane +: DATA_WIDTH];

    assign in_data[DATA_WIDTH*lane +: DATA_WIDTH] = data_q;
  end

  assign any_lane_valid = |lane_valid;

  always_ff @(posedge clk)
    if (reset)
      in_valid_q <= '0;
    else
      in_valid_q <= lane_valid;

  // Slot count
  logic [2:0] slot_q;
  logic [2:0] slot_next;
  logic       idle_q;
  logic       anchored_q;
  logic       looked_up;

  assign slot_next = idle_q ? 3'd0 : slot_q + 3'd1;

  always_ff @(posedge clk)
    if (reset) begin
      slot_q     <= 3'd0;
      idle_q     <= 1'b0;
      anchored_q <= 1'b0;
    end else begin
      slot_q     <= slot_next;
      idle_q     <= lane_idle_i;
      anchored_q <= anchored_q | lane_idle_i;
    end

  assign looked_up = anchored_q & !idle_q;

  // Request select copy
  logic [2:0] request_select_q;

  always_ff @(posedge clk)
    if (reset)
      request_select_q <= 3'd0;
    else if (any_lane_valid)
      request_select_q <= slot_next;

  // ========================================================================
  // Request rotator, edge n + 2
  // ========================================================================

  logic [8*REQUEST_WIDTH-1:0] in_request;
  logic [8*REQUEST_WIDTH-1:0] rotated_request;

  for (genvar lane = 0; lane < 8; lane++) begin : g_in_request
    assign in_request[REQUEST_WIDTH*lane +: REQUEST_WIDTH] = {in_valid_q[lane], in_data[DATA_WIDTH*lane +: DATA_WIDTH]};
  end

  ste_rotator #(
    .WIDTH (REQUEST_WIDTH)
  ) u_request_rotator (
    .data_i   (in_request),
    .amount_i (request_select_q),
    .data_o   (rotated_request)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic                  bank_clk;
    logic                  valid;
    logic                  valid_q;
    logic                  idle_copy_q;
    logic [DATA_WIDTH-1:0] data_q;

    assign valid = rotated_request[REQUEST_WIDTH*bank + DATA_WIDTH] & looked_up;

    ste_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid | reset),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk)
      if (reset)
        data_q <= '0;
      else
        data_q <= rotated_request[REQUEST_WIDTH*bank +: DATA_WIDTH];

    always_ff @(posedge clk)
      if (reset) begin
        valid_q     <= 1'b0;
        idle_copy_q <= 1'b0;
      end else begin
        valid_q     <= valid;
        idle_copy_q <= idle_q;
      end

    assign bank_req_o[REQUEST_WIDTH*bank +: REQUEST_WIDTH] = {valid_q, data_q};
    assign bank_idle_o[bank] = idle_copy_q;
  end

  // ========================================================================
  // Slot and skip delay, edges n + 2 to n + 9
  // ========================================================================

  // A valid lane that is not looked up gets no bank response, so its flag
  // travels here and loads the not-looked-up code at the lane output.
  logic [7:0]      skipped;
  logic [7:0][7:0] skipped_delay_q;
  logic [6:0][2:0] slot_delay_q;

  assign skipped = in_valid_q & {8{!looked_up}};

  always_ff @(posedge clk)
    if (reset) begin
      skipped_delay_q <= '0;
      slot_delay_q    <= '0;
    end else begin
      skipped_delay_q <= {skipped_delay_q[6:0], skipped};
      slot_delay_q    <= {slot_delay_q[5:0], request_select_q};
    end

  // ========================================================================
  // Response station, edge n + 9
  // ========================================================================

  logic [7:0]                  bank_valid;
  logic                        any_bank_valid;
  logic [7:0]                  station_valid_q;
  logic [8*RESPONSE_WIDTH-1:0] station_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_station
    logic                      station_clk;
    logic [RESPONSE_WIDTH-1:0] data_q;

    assign bank_valid[bank] = bank_rsp_i[BANK_RESPONSE_WIDTH*bank + RESPONSE_WIDTH];

    ste_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_valid[bank] | reset),
      .test_enable (scan_en),
      .gclk        (station_clk)
    );

    always_ff @(posedge station_clk)
      if (reset)
        data_q <= '0;
      else
        data_q <= bank_rsp_i[BANK_RESPONSE_WIDTH*bank +: RESPONSE_WIDTH];

    assign station_data[RESPONSE_WIDTH*bank +: RESPONSE_WIDTH] = data_q;
  end

  assign any_bank_valid = |bank_valid;

  always_ff @(posedge clk)
    if (reset)
      station_valid_q <= '0;
    else
      station_valid_q <= bank_valid;

  // Response select copy
  logic [2:0] response_select_q;

  always_ff @(posedge clk)
    if (reset)
      response_select_q <= 3'd0;
    else if (any_bank_valid)
      response_select_q <= 3'd0 - slot_delay_q[6];

  // ========================================================================
  // Response rotator, edge n + 10
  // ========================================================================

  logic [8*BANK_RESPONSE_WIDTH-1:0] station_response;
  logic [8*BANK_RESPONSE_WIDTH-1:0] rotated_response;

  for (genvar bank = 0; bank < 8; bank++) begin : g_station_response
    assign station_response[BANK_RESPONSE_WIDTH*bank +: BANK_RESPONSE_WIDTH] = {station_valid_q[bank], station_data[RESPONSE_WIDTH*bank +: RESPONSE_WIDTH]};
  end

  ste_rotator #(
    .WIDTH (BANK_RESPONSE_WIDTH)
  ) u_response_rotator (
    .data_i   (station_response),
    .amount_i (response_select_q),
    .data_o   (rotated_response)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic                      lane_clk;
    logic                      valid;
    logic                      skip;
    logic [RESPONSE_WIDTH-1:0] data_q;

    assign valid = rotated_response[BANK_RESPONSE_WIDTH*lane + RESPONSE_WIDTH];
    assign skip  = skipped_delay_q[7][lane];

    ste_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid | skip | reset),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk)
      if (reset)
        data_q <= '0;
      else if (skip)
        data_q <= SKIPPED_RESPONSE;
      else
        data_q <= rotated_response[BANK_RESPONSE_WIDTH*lane +: RESPONSE_WIDTH];

    assign lane_rsp_o[RESPONSE_WIDTH*lane +: RESPONSE_WIDTH] = data_q;
  end

endmodule
