// ==========================================================================
// bressay_ste_idle_power.sv  idle bench with clocks and frames running
// ==========================================================================

`timescale 1ns/1ps

module bressay_ste_idle_power;

  localparam int FRAME_LENGTH = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns  = 1.0;
  logic clk        = 1'b0;
  logic ctl_clk    = 1'b0;
  int   edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      edge_count = edge_count + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n     = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        idle_slot = 1'b0;
  logic [55:0] request [8] = '{default: '0};
  wire  [67:0] response [8];
  wire         active_version;
  wire  [11:0] scan_out;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;

  bressay_ste dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .ing_req_0      (request[0]),
    .ing_req_1      (request[1]),
    .ing_req_2      (request[2]),
    .ing_req_3      (request[3]),
    .egr_req_0      (request[4]),
    .egr_req_1      (request[5]),
    .egr_req_2      (request[6]),
    .egr_req_3      (request[7]),
    .idle_slot      (idle_slot),
    .ing_rsp_0      (response[0]),
    .ing_rsp_1      (response[1]),
    .ing_rsp_2      (response[2]),
    .ing_rsp_3      (response[3]),
    .egr_rsp_0      (response[4]),
    .egr_rsp_1      (response[5]),
    .egr_rsp_2      (response[6]),
    .egr_rsp_3      (response[7]),
    .active_version (active_version),
    .s_axi_awaddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   (12'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0)
  );

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Inputs change on the falling edge, as in the top-level testbench, with
  // one idle cycle in every frame of 16.
  int frame_position = 0;

  always @(negedge clk) begin
    idle_slot <= (frame_position == FRAME_LENGTH - 1);
    frame_position <= (frame_position + 1) % FRAME_LENGTH;
  end

  // ==========================================================================
  // Resets, warm-up and window
  // ==========================================================================

  int      warm_cycles   = 1024;
  int      window_cycles = 2048;
  int      busy_cycles   = 0;
  bit      in_window     = 0;
  string   dump_file;
  realtime window_start;

  always @(negedge clk) begin
    if (in_window && (s_axi_bvalid || s_axi_rvalid || active_version !== 1'b0)) busy_cycles++;
    for (int lane = 0; lane < 8; lane++) begin
      if (in_window && response[lane] !== 68'd0) busy_cycles++;
    end
  end

  // The resets are released in the order of the testbench's power-up, the
  // clk domain first, each well past its minimum length.
  initial begin
    void'($value$plusargs("warm_cycles=%d", warm_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (!$value$plusargs("vcd=%s", dump_file)) dump_file = "idle.vcd";

    repeat (25) @(negedge clk);
    rst_n = 1'b1;
    repeat (32) @(negedge clk);
    ctl_rst_n = 1'b1;

    repeat (warm_cycles) @(negedge clk);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    repeat (2) @(negedge clk);
    @(posedge clk);
    window_start = $realtime;
    in_window = 1;
    $display("POWER window_ns %0.3f %0.3f cycles %0d", window_start,
             window_start + window_cycles * period_ns, window_cycles);
    repeat (window_cycles) @(posedge clk);
    in_window = 0;
    repeat (4) @(posedge clk);
    $display("IDLE busy_cycles %0d", busy_cycles);
    $display("IDLE DONE");
    $finish;
  end

endmodule
