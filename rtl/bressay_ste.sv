// ==========================================================================
// bressay_ste.sv  top level of the exact-match table engine
// ==========================================================================

module bressay_ste (
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  input  logic [55:0] ing_req_0,
  input  logic [55:0] ing_req_1,
  input  logic [55:0] ing_req_2,
  input  logic [55:0] ing_req_3,
  input  logic [55:0] egr_req_0,
  input  logic [55:0] egr_req_1,
  input  logic [55:0] egr_req_2,
  input  logic [55:0] egr_req_3,
  input  logic        idle_slot,
  output logic [67:0] ing_rsp_0,
  output logic [67:0] ing_rsp_1,
  output logic [67:0] ing_rsp_2,
  output logic [67:0] ing_rsp_3,
  output logic [67:0] egr_rsp_0,
  output logic [67:0] egr_rsp_1,
  output logic [67:0] egr_rsp_2,
  output logic [67:0] egr_rsp_3,
  output logic        active_version,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  // ========================================================================
  // Reset synchronizers and distribution
  // ========================================================================

  logic core_reset_sync_n;
  logic control_reset_sync_n;
  logic core_reset_n_q;
  logic control_reset_n_q;

  ste_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_reset_sync_n)
  );

  ste_reset_sync u_control_reset_sync (
    .clk         (ctl_clk),
    .rst_n_async (ctl_rst_n),
    .rst_n_sync  (control_reset_sync_n)
  );

  always_ff @(posedge clk)
    core_reset_n_q <= core_reset_sync_n;

  always_ff @(posedge ctl_clk)
    control_reset_n_q <= control_reset_sync_n;

  // ========================================================================
  // Port stations
  // ========================================================================

  logic [447:0] lane_request;
  logic [543:0] lane_response;
  logic [7:0]   lane_valid;

  ste_port_station u_ing_station0 (
    .clk     (clk),
    .rst_n   (core_reset_n_q),
    .scan_en (scan_en),
    .req_i   (ing_req_0),
    .req_o   (lane_request[0*56 +: 56]),
    .rsp_i   (lane_response[0*68 +: 68]),
    .rsp_o   (ing_rsp_0)
  );

  ste_port_station u_ing_station1 (
    .clk     (clk),
    .rst_n   (core_reset_n_q),
    .scan_en (scan_en),
    .req_i   (ing_req_1),
    .req_o   (lane_request[1*56 +: 56]),
    .rsp_i   (lane_response[1*68 +: 68]),
    .rsp_o   (ing_rsp_1)
  );

  ste_port_station u_ing_station2 (
    .clk     (clk),
    .rst_n   (core_reset_n_q),
    .scan_en (scan_en),
    .req_i   (ing_req_2),
    .req_o   (lane_request[2*56 +: 56]),
    .rsp_i   (lane_response[2*68 +: 68]),
    .rsp_o   (ing_rsp_2)
  );

  ste_port_station u_ing_station3 (
    .clk     (clk),
    .rst_n   (core_reset_n_q),
    .scan_en (scan_en),
    .req_i   (ing_req_3),
    .req_o   (lane_request[3*56 +: 56]),
    .rsp_i   (lane_response[3*68 +: 68]),
    .rsp_o   (ing_rsp_3)
  );

  ste_port_station u_egr_station0 (
    .clk     (clk),
    .rst_n   (core_reset_n_q),
    .scan_en (scan_en),
    .req_i   (egr_req_0),
    .req_o   (lane_request[4*56 +: 56]),
    .rsp_i   (lane_response[4*68 +: 68]),
    .rsp_o   (egr_rsp_0)
  );

  ste_port_station u_egr_station1 (
    .clk     (clk),
    .rst_n   (core_reset_n_q),
    .scan_en (scan_en),
    .req_i   (egr_req_1),
    .req_o   (lane_request[5*56 +: 56]),
    .rsp_i   (lane_response[5*68 +: 68]),
    .rsp_o   (egr_rsp_1)
  );

  ste_port_station u_egr_station2 (
    .clk     (clk),
    .rst_n   (core_reset_n_q),
    .scan_en (scan_en),
    .req_i   (egr_req_2),
    .req_o   (lane_request[6*56 +: 56]),
    .rsp_i   (lane_response[6*68 +: 68]),
    .rsp_o   (egr_rsp_2)
  );

  ste_port_station u_egr_station3 (
    .clk     (clk),
    .rst_n   (core_reset_n_q),
    .scan_en (scan_en),
    .req_i   (egr_req_3),
    .req_o   (lane_request[7*56 +: 56]),
    .rsp_i   (lane_response[7*68 +: 68]),
    .rsp_o   (egr_rsp_3)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_valid
    assign lane_valid[lane] = lane_request[56*lane + 55];
  end

  // ========================================================================
  // Idle station
  // ========================================================================

  logic lane_idle;
  logic idle_request;

  ste_idle_station u_idle_station (
    .clk            (clk),
    .rst_n          (core_reset_n_q),
    .idle_slot_i    (idle_slot),
    .lane_valid_i   (lane_valid),
    .idle_o         (lane_idle),
    .idle_request_o (idle_request)
  );

  // ========================================================================
  // Crossbar
  // ========================================================================

  logic [447:0] bank_request;
  logic [7:0]   bank_idle;
  logic [551:0] bank_response;

  ste_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_reset_n_q),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .lane_req_i  (lane_request),
    .lane_idle_i (lane_idle),
    .bank_req_o  (bank_request),
    .bank_idle_o (bank_idle),
    .bank_rsp_i  (bank_response),
    .lane_rsp_o  (lane_response)
  );

  // ========================================================================
  // Tiles
  // ========================================================================

  logic [3:0]  wbus_valid;
  logic        wbus_header;
  logic [15:0] wbus_data;
  logic [3:0]  rbus_valid;
  logic [63:0] rbus_data;

  ste_tile u_tile0 (
    .clk           (clk),
    .rst_n         (core_reset_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .req_i         (bank_request[0*112 +: 112]),
    .idle_i        (bank_idle[1:0]),
    .rsp_o         (bank_response[0*138 +: 138]),
    .wbus_valid_i  (wbus_valid[0]),
    .wbus_header_i (wbus_header),
    .wbus_data_i   (wbus_data),
    .rbus_valid_o  (rbus_valid[0]),
    .rbus_data_o   (rbus_data[0*16 +: 16])
  );

  ste_tile u_tile1 (
    .clk           (clk),
    .rst_n         (core_reset_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .req_i         (bank_request[1*112 +: 112]),
    .idle_i        (bank_idle[3:2]),
    .rsp_o         (bank_response[1*138 +: 138]),
    .wbus_valid_i  (wbus_valid[1]),
    .wbus_header_i (wbus_header),
    .wbus_data_i   (wbus_data),
    .rbus_valid_o  (rbus_valid[1]),
    .rbus_data_o   (rbus_data[1*16 +: 16])
  );

  ste_tile u_tile2 (
    .clk           (clk),
    .rst_n         (core_reset_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .req_i         (bank_request[2*112 +: 112]),
    .idle_i        (bank_idle[5:4]),
    .rsp_o         (bank_response[2*138 +: 138]),
    .wbus_valid_i  (wbus_valid[2]),
    .wbus_header_i (wbus_header),
    .wbus_data_i   (wbus_data),
    .rbus_valid_o  (rbus_valid[2]),
    .rbus_data_o   (rbus_data[2*16 +: 16])
  );

  ste_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_reset_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .req_i         (bank_request[3*112 +: 112]),
    .idle_i        (bank_idle[7:6]),
    .rsp_o         (bank_response[3*138 +: 138]),
    .wbus_valid_i  (wbus_valid[3]),
    .wbus_header_i (wbus_header),
    .wbus_data_i   (wbus_data),
    .rbus_valid_o  (rbus_valid[3]),
    .rbus_data_o   (rbus_data[3*16 +: 16])
  );

  // ========================================================================
  // Update engine
  // ========================================================================

  logic         push_request;
  logic [31:0]  push_command;
  logic [127:0] command_data;
  logic [127:0] error_mask;
  logic         error_arm;
  logic         push_acknowledge;
  logic         push_refused;
  logic [19:0]  retire_cycles;
  logic         result_ready;
  logic         result_taken;
  logic [127:0] read_data;
  logic         idle_request_status;
  logic         read_pending;
  logic         commit_busy;
  logic         engine_busy;
  logic [8:0]   queue_count;

  ste_update_engine u_engine (
    .clk                (clk),
    .rst_n              (core_reset_n_q),
    .ctl_rst_n          (control_reset_n_q),
    .scan_en            (scan_en),
    .idle_i             (lane_idle),
    .idle_request_i     (idle_request),
    .push_request_i     (push_request),
    .push_command_i     (push_command),
    .command_data_i     (command_data),
    .error_mask_i       (error_mask),
    .error_arm_i        (error_arm),
    .push_acknowledge_o (push_acknowledge),
    .push_refused_o     (push_refused),
    .retire_cycles_i    (retire_cycles),
    .result_ready_o     (result_ready),
    .result_taken_i     (result_taken),
    .read_data_o        (read_data),
    .idle_request_o     (idle_request_status),
    .read_pending_o     (read_pending),
    .commit_busy_o      (commit_busy),
    .engine_busy_o      (engine_busy),
    .queue_count_o      (queue_count),
    .active_version_o   (active_version),
    .wbus_valid_o       (wbus_valid),
    .wbus_header_o      (wbus_header),
    .wbus_data_o        (wbus_data),
    .rbus_valid_i       (rbus_valid),
    .rbus_data_i        (rbus_data)
  );

  // ========================================================================
  // Control port
  // ========================================================================

  ste_axi_slave u_axi (
    .ctl_clk            (ctl_clk),
    .ctl_rst_n          (control_reset_n_q),
    .scan_en            (scan_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .core_reset_i       (!core_reset_n_q),
    .push_request_o     (push_request),
    .push_command_o     (push_command),
    .command_data_o     (command_data),
    .error_mask_o       (error_mask),
    .error_arm_o        (error_arm),
    .push_acknowledge_i (push_acknowledge),
    .push_refused_i     (push_refused),
    .retire_cycles_o    (retire_cycles),
    .result_ready_i     (result_ready),
    .result_taken_o     (result_taken),
    .read_data_i        (read_data),
    .idle_request_i     (idle_request_status),
    .read_pending_i     (read_pending),
    .commit_busy_i      (commit_busy),
    .active_version_i   (active_version),
    .engine_busy_i      (engine_busy),
    .queue_count_i      (queue_count)
  );

  // ========================================================================
  // Scan chains of the top
  // ========================================================================

  // Chains 10 (clk) and 11 (ctl_clk) are stitched by the flow.
  assign scan_out[11:10] = 2'b00;

endmodule
