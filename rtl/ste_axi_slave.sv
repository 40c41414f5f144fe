// ==========================================================================
// ste_axi_slave.sv  AXI4-Lite slave and control registers
// ==========================================================================

module ste_axi_slave
  import ste_pkg::*;
(
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         scan_en,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         core_reset_i,

  output logic         push_request_o,
  output logic [31:0]  push_command_o,
  output logic [127:0] command_data_o,
  output logic [127:0] error_mask_o,
  output logic         error_arm_o,
  input  logic         push_acknowledge_i,
  input  logic         push_refused_i,
  output logic [19:0]  retire_cycles_o,

  input  logic         result_ready_i,
  output logic         result_taken_o,
  input  logic [127:0] read_data_i,

  input  logic         idle_request_i,
  input  logic         read_pending_i,
  input  logic         commit_busy_i,
  input  logic         active_version_i,
  input  logic         engine_busy_i,
  input  logic [8:0]   queue_count_i
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word offsets
  localparam logic [9:0] ID_WORD            = 10'h000;
  localparam logic [9:0] STATUS_WORD        = 10'h001;
  localparam logic [9:0] RETIRE_CYCLES_WORD = 10'h002;
  localparam logic [9:0] ERR_ARM_WORD       = 10'h003;
  localparam logic [9:0] ERR_MASK_WORD      = 10'h004;
  localparam logic [9:0] CMD_DATA_WORD      = 10'h008;
  localparam logic [9:0] CMD_WORD           = 10'h00C;
  localparam logic [9:0] READ_DATA_WORD     = 10'h010;

  localparam logic [31:0] ID_VALUE = {16'h5354, 8'h01, 8'(WAYS)};

  logic reset;

  assign reset = !ctl_rst_n;

  // ========================================================================
  // Write address and data capture
  // ========================================================================

  logic        aw_held_q;
  logic [9:0]  aw_word_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        push_request_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        write_busy;
  logic        aw_accept;
  logic        w_accept;

  assign write_busy    = push_request_q | bvalid_q;
  assign s_axi_awready = ctl_rst_n & !aw_held_q & !write_busy;
  assign s_axi_wready  = ctl_rst_n & !w_held_q & !write_busy;
  assign aw_accept     = s_axi_awvalid & s_axi_awready;
  assign w_accept      = s_axi_wvalid & s_axi_wready;

  logic write_execute;

  assign write_execute = aw_held_q & w_held_q;

  always_ff @(posedge ctl_clk)
    if (reset) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
    end else begin
      if (aw_accept)
        aw_held_q <= 1'b1;
      else if (write_execute)
        aw_held_q <= 1'b0;

      if (w_accept)
        w_held_q <= 1'b1;
      else if (write_execute)
        w_held_q <= 1'b0;
    end

  always_ff @(posedge ctl_clk)
    if (aw_accept)
      aw_word_q <= s_axi_awaddr[11:2];

  logic w_clk;

  ste_clock_gate u_w_gate (
    .clk         (ctl_clk),
    .enable      (w_accept),
    .test_enable (scan_en),
    .gclk        (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data_q   <= s_axi_wdata;
    w_strobe_q <= s_axi_wstrb;
  end

  // ========================================================================
  // Write decode
  // ========================================================================

  logic       full_strobe;
  logic       write_status;
  logic       write_retire_cycles;
  logic       write_error_arm;
  logic [3:0] write_error_mask;
  logic [3:0] write_command_data;
  logic       write_command;
  logic       write_refused;

  assign full_strobe = w_strobe_q == 4'b1111;

  always_comb begin
    write_status        = 1'b0;
    write_retire_cycles = 1'b0;
    write_error_arm     = 1'b0;
    write_error_mask    = 4'b0000;
    write_command_data  = 4'b0000;
    write_command       = 1'b0;
    write_refused       = 1'b0;
    if (write_execute) begin
      if (!full_strobe)
        write_refused = 1'b1;
      else if (aw_word_q == STATUS_WORD)
        write_status = 1'b1;
      else if (aw_word_q == RETIRE_CYCLES_WORD)
        write_retire_cycles = 1'b1;
      else if (aw_word_q == ERR_ARM_WORD)
        write_error_arm = 1'b1;
      else if (aw_word_q[9:2] == ERR_MASK_WORD[9:2])
        write_error_mask[aw_word_q[1:0]] = 1'b1;
      else if (aw_word_q[9:2] == CMD_DATA_WORD[9:2])
        write_command_data[aw_word_q[1:0]] = 1'b1;
      else if (aw_word_q == CMD_WORD)
        write_command = 1'b1;
      else
        write_refused = 1'b1;
    end
  end

  // ========================================================================
  // Gated data registers
  // ========================================================================

  logic [127:0] error_mask_q;
  logic [127:0] command_data_q;
  logic [19:0]  retire_cycles_q;

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic        mask_clk;
    logic        data_clk;
    logic [31:0] mask_q;
    logic [31:0] data_q;

    ste_clock_gate u_mask_gate (
      .clk         (ctl_clk),
      .enable      (write_error_mask[word] | reset),
      .test_enable (scan_en),
      .gclk        (mask_clk)
    );

    always_ff @(posedge mask_clk)
      if (reset)
        mask_q <= '0;
      else
        mask_q <= w_data_q;

    ste_clock_gate u_data_gate (
      .clk         (ctl_clk),
      .enable      (write_command_data[word] | reset),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk)
      if (reset)
        data_q <= '0;
      else
        data_q <= w_data_q;

    assign error_mask_q[32*word +: 32]   = mask_q;
    assign command_data_q[32*word +: 32] = data_q;
  end

  logic retire_clk;

  ste_clock_gate u_retire_gate (
    .clk         (ctl_clk),
    .enable      (write_retire_cycles | reset),
    .test_enable (scan_en),
    .gclk        (retire_clk)
  );

  always_ff @(posedge retire_clk)
    if (reset)
      retire_cycles_q <= 20'd1024;
    else
      retire_cycles_q <= w_data_q[19:0];

  assign error_mask_o    = error_mask_q;
  assign command_data_o  = command_data_q;
  assign retire_cycles_o = retire_cycles_q;

  // ========================================================================
  // Command check
  // ========================================================================

  logic [2:0] opcode;
  logic [2:0] way;
  logic       opcode_known;
  logic       reserved_set;
  logic       way_out_of_range;
  logic       way_odd_refused;
  logic       commit_fields_set;
  logic       entry_data_bits_set;
  logic       command_malformed;

  assign opcode = w_data_q[2:0];
  assign way    = w_data_q[8:6];

  assign opcode_known        = opcode >= ENTRY_WRITE && opcode <= COMMIT;
  assign reserved_set        = |w_data_q[31:24] || |w_data_q[15:9];
  assign way_out_of_range    = way >= 3'(WAYS);
  assign way_odd_refused     = way[0] && (opcode == ENTRY_WRITE || opcode == ENTRY_READ || opcode == ACTION_READ);
  assign commit_fields_set   = opcode == COMMIT && (|w_data_q[23:16] || |w_data_q[8:3]);
  assign entry_data_bits_set = opcode == ENTRY_WRITE && (|command_data_q[63:57] || |command_data_q[127:121]);

  assign command_malformed = !opcode_known || reserved_set || way_out_of_range || way_odd_refused
                           || commit_fields_set || entry_data_bits_set;

  // ========================================================================
  // Push handshake and write response
  // ========================================================================

  // The clk domain answers a raised request with its acknowledge. A reset of
  // the clk domain drops the acknowledge, so the request is abandoned with
  // SLVERR as soon as that reset is seen, and it is low again long before the
  // shortest clk domain reset ends.
  logic core_reset_q;
  logic push_start;
  logic push_refused_local;
  logic push_done;
  logic push_abandoned;
  logic push_accepted;

  assign push_refused_local = command_malformed | core_reset_q | core_reset_i;
  assign push_start         = write_command & !push_refused_local;
  assign push_abandoned     = push_request_q & core_reset_i;
  assign push_done          = push_request_q & push_acknowledge_i & !core_reset_i;
  assign push_accepted      = push_done & !push_refused_i;

  always_ff @(posedge ctl_clk)
    if (reset) begin
      push_request_q <= 1'b0;
      bvalid_q       <= 1'b0;
      bresp_q        <= OKAY;
    end else begin
      if (push_start)
        push_request_q <= 1'b1;
      else if (push_done || push_abandoned)
        push_request_q <= 1'b0;

      if (write_execute && !push_start) begin
        bvalid_q <= 1'b1;
        bresp_q  <= (write_refused || write_command) ? SLVERR : OKAY;
      end else if (push_done || push_abandoned) begin
        bvalid_q <= 1'b1;
        bresp_q  <= push_accepted ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end

  // The valid outputs drop with the reset itself, a cycle before their
  // registers clear, so no handshake completes while the slave is in reset.
  assign s_axi_bvalid = bvalid_q & ctl_rst_n;
  assign s_axi_bresp  = bresp_q;

  assign push_request_o = push_request_q;
  assign push_command_o = w_data_q;

  // ========================================================================
  // Error arm
  // ========================================================================

  logic error_arm_q;

  always_ff @(posedge ctl_clk)
    if (reset)
      error_arm_q <= 1'b0;
    else if (write_error_arm)
      error_arm_q <= w_data_q[0];
    else if (push_accepted && opcode == ENTRY_WRITE)
      error_arm_q <= 1'b0;

  assign error_arm_o = error_arm_q;

  // ========================================================================
  // Sticky status bits
  // ========================================================================

  logic command_error_q;
  logic idle_request_q;
  logic command_refused;

  assign command_refused = (write_command && push_refused_local) || (push_done && push_refused_i) || push_abandoned;

  // A write of 1 to CORE_RESET while the clk domain is in reset leaves it
  // set, because the set term below wins.
  always_ff @(posedge ctl_clk)
    if (reset) begin
      core_reset_q    <= 1'b0;
      command_error_q <= 1'b0;
      idle_request_q  <= 1'b0;
    end else begin
      if (core_reset_i)
        core_reset_q <= 1'b1;
      else if (write_status && w_data_q[0])
        core_reset_q <= 1'b0;

      if (command_refused)
        command_error_q <= 1'b1;
      else if (write_status && w_data_q[1])
        command_error_q <= 1'b0;

      if (idle_request_i)
        idle_request_q <= 1'b1;
      else if (write_status && w_data_q[2])
        idle_request_q <= 1'b0;
    end

  // ========================================================================
  // Read address
  // ========================================================================

  logic       rvalid_q;
  logic       ar_accept;
  logic [9:0] ar_word;

  assign s_axi_arready = ctl_rst_n & !rvalid_q;
  assign ar_accept     = s_axi_arvalid & s_axi_arready;
  assign ar_word       = s_axi_araddr[11:2];

  // ========================================================================
  // Read-back ownership
  // ========================================================================

  // A READ_DATA3 read with a result present hands the result back. The
  // taken flag stays up until the clk domain has dropped its ready flag, so
  // the old result never shows again.
  logic result_taken_q;
  logic read_valid;

  assign read_valid = result_ready_i & !result_taken_q;

  always_ff @(posedge ctl_clk)
    if (reset)
      result_taken_q <= 1'b0;
    else if (ar_accept && ar_word == READ_DATA_WORD + 10'd3 && read_valid)
      result_taken_q <= 1'b1;
    else if (!result_ready_i)
      result_taken_q <= 1'b0;

  assign result_taken_o = result_taken_q;

  // ========================================================================
  // Read data
  // ========================================================================

  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        r_clk;

  assign status_value = {7'd0, queue_count_i, 8'd0,
                         engine_busy_i, active_version_i, commit_busy_i, read_pending_i,
                         read_valid, idle_request_q, command_error_q, core_reset_q};

  always_comb begin
    read_mapped = 1'b1;
    read_value  = 32'd0;
    if (ar_word == ID_WORD)
      read_value = ID_VALUE;
    else if (ar_word == STATUS_WORD)
      read_value = status_value;
    else if (ar_word == RETIRE_CYCLES_WORD)
      read_value = {12'd0, retire_cycles_q};
    else if (ar_word == ERR_ARM_WORD)
      read_value = {31'd0, error_arm_q};
    else if (ar_word[9:2] == ERR_MASK_WORD[9:2])
      read_value = error_mask_q[32*ar_word[1:0] +: 32];
    else if (ar_word[9:2] == CMD_DATA_WORD[9:2])
      read_value = command_data_q[32*ar_word[1:0] +: 32];
    else if (ar_word == CMD_WORD)
      read_value = 32'd0;
    else if (ar_word[9:2] == READ_DATA_WORD[9:2])
      read_value = read_valid ? read_data_i[32*ar_word[1:0] +: 32] : 32'd0;
    else
      read_mapped = 1'b0;
  end

  always_ff @(posedge ctl_clk)
    if (reset) begin
      rvalid_q <= 1'b0;
      rresp_q  <= OKAY;
    end else if (ar_accept) begin
      rvalid_q <= 1'b1;
      rresp_q  <= read_mapped ? OKAY : SLVERR;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end

  ste_clock_gate u_r_gate (
    .clk         (ctl_clk),
    .enable      (ar_accept | reset),
    .test_enable (scan_en),
    .gclk        (r_clk)
  );

  always_ff @(posedge r_clk)
    if (reset)
      rdata_q <= '0;
    else
      rdata_q <= read_value;

  assign s_axi_rvalid = rvalid_q & ctl_rst_n;
  assign s_axi_rresp  = rresp_q;
  assign s_axi_rdata  = rdata_q;

endmodule
