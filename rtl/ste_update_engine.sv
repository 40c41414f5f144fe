// ==========================================================================
// ste_update_engine.sv  command issue, commit and read-back collection
// ==========================================================================

module ste_update_engine
  import ste_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         scan_en,

  input  logic         idle_i,
  input  logic         idle_request_i,

  input  logic         push_request_i,
  input  logic [31:0]  push_command_i,
  input  logic [127:0] command_data_i,
  input  logic [127:0] error_mask_i,
  input  logic         error_arm_i,
  output logic         push_acknowledge_o,
  output logic         push_refused_o,
  input  logic [19:0]  retire_cycles_i,

  output logic         result_ready_o,
  input  logic         result_taken_i,
  output logic [127:0] read_data_o,

  output logic         idle_request_o,
  output logic         read_pending_o,
  output logic         commit_busy_o,
  output logic         engine_busy_o,
  output logic [8:0]   queue_count_o,
  output logic         active_version_o,

  output logic [3:0]   wbus_valid_o,
  output logic         wbus_header_o,
  output logic [15:0]  wbus_data_o,
  input  logic [3:0]   rbus_valid_i,
  input  logic [63:0]  rbus_data_i
);

  logic reset;
  logic control_reset;

  assign reset         = !rst_n;
  assign control_reset = !ctl_rst_n;

  // ========================================================================
  // Staging queue
  // ========================================================================

  logic         read_state_active;
  logic         push_accepted;
  logic         head_valid;
  logic [2:0]   head_opcode;
  logic [2:0]   head_bank;
  logic [2:0]   head_way;
  logic [7:0]   head_bucket;
  logic [127:0] head_data;
  logic         issue;

  ste_cmd_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .push_request_i     (push_request_i),
    .push_command_i     (push_command_i),
    .command_data_i     (command_data_i),
    .error_mask_i       (error_mask_i),
    .error_arm_i        (error_arm_i),
    .read_refused_i     (read_state_active),
    .push_acknowledge_o (push_acknowledge_o),
    .push_refused_o     (push_refused_o),
    .push_accepted_o    (push_accepted),
    .head_valid_o       (head_valid),
    .head_opcode_o      (head_opcode),
    .head_bank_o        (head_bank),
    .head_way_o         (head_way),
    .head_bucket_o      (head_bucket),
    .head_data_o        (head_data),
    .pop_i              (issue),
    .queue_count_o      (queue_count_o)
  );

  // ========================================================================
  // Head decode
  // ========================================================================

  logic       head_entry_write;
  logic       head_action_write;
  logic       head_read;
  logic       head_commit;
  logic       head_uses_action;
  logic [1:0] head_tile;
  logic [4:0] head_macro;
  logic [3:0] beats_needed;

  assign head_entry_write  = head_opcode == ENTRY_WRITE;
  assign head_action_write = head_opcode == ACTION_WRITE;
  assign head_read         = head_opcode == ENTRY_READ || head_opcode == ACTION_READ;
  assign head_commit       = head_opcode == COMMIT;
  assign head_uses_action  = head_opcode == ACTION_WRITE || head_opcode == ACTION_READ;
  assign head_tile         = head_bank[2:1];
  assign head_macro        = {head_bank, head_way[2:1]};
  assign beats_needed      = head_entry_write ? 4'd8 : head_action_write ? 4'd4 : 4'd0;

  // ========================================================================
  // Data beats
  // ========================================================================

  // A tile holds its last command and reads its beats until the eighth edge
  // after the idle register showed that command's idle cycle. The timer is
  // loaded with the header, one edge after the idle register, so the next
  // beat or header to that tile leaves on the ninth edge at the earliest.
  logic [3:0] beat_count_q;
  logic [2:0] tile_timer_q [4];
  logic       beats_done;
  logic       tile_quiet;
  logic       send_beat;
  logic       send_header;

  assign beats_done  = beat_count_q == beats_needed;
  assign tile_quiet  = tile_timer_q[head_tile] == 3'd0;
  assign send_beat   = head_valid & !beats_done & tile_quiet;
  assign send_header = issue & !head_commit;

  always_ff @(posedge clk)
    if (reset)
      beat_count_q <= '0;
    else if (issue)
      beat_count_q <= '0;
    else if (send_beat)
      beat_count_q <= beat_count_q + 4'd1;

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile_timer
    always_ff @(posedge clk)
      if (reset)
        tile_timer_q[tile] <= '0;
      else if (send_header && head_tile == tile)
        tile_timer_q[tile] <= 3'd7;
      else if (tile_timer_q[tile] != 3'd0)
        tile_timer_q[tile] <= tile_timer_q[tile] - 3'd1;
  end

  // ========================================================================
  // Write bus registers
  // ========================================================================

  logic        wbus_clk;
  logic [3:0]  wbus_valid_q;
  logic        wbus_header_q;
  logic [15:0] wbus_data_q;
  logic [15:0] header_word;
  logic [3:0]  head_tile_select;

  assign header_word      = {head_opcode, head_bank[0], head_way, 1'b0, head_bucket};
  assign head_tile_select = 4'b0001 << head_tile;

  // A tile takes wbus_data only with its valid, so the data register has no
  // reset.
  ste_clock_gate u_wbus_gate (
    .clk         (clk),
    .enable      (send_beat | send_header),
    .test_enable (scan_en),
    .gclk        (wbus_clk)
  );

  always_ff @(posedge wbus_clk)
    if (send_header)
      wbus_data_q <= header_word;
    else
      wbus_data_q <= head_data[16*beat_count_q[2:0] +: 16];

  always_ff @(posedge clk)
    if (reset) begin
      wbus_valid_q  <= '0;
      wbus_header_q <= 1'b0;
    end else begin
      wbus_valid_q  <= (send_beat | send_header) ? head_tile_select : 4'b0000;
      wbus_header_q <= send_header;
    end

  assign wbus_valid_o  = wbus_valid_q;
  assign wbus_header_o = wbus_header_q;
  assign wbus_data_o   = wbus_data_q;

  // ========================================================================
  // Owed write-backs
  // ========================================================================

  // The first slot names the action macro that writes back in the current
  // idle cycle, the second the one that writes back in the next idle cycle.
  // Both advance on every idle cycle, issued or not, as the tiles count.
  logic       owed_now_valid_q;
  logic [4:0] owed_now_macro_q;
  logic       owed_next_valid_q;
  logic [4:0] owed_next_macro_q;

  always_ff @(posedge clk)
    if (reset) begin
      owed_now_valid_q  <= 1'b0;
      owed_now_macro_q  <= '0;
      owed_next_valid_q <= 1'b0;
      owed_next_macro_q <= '0;
    end else if (idle_i) begin
      owed_now_valid_q  <= owed_next_valid_q;
      owed_now_macro_q  <= owed_next_macro_q;
      owed_next_valid_q <= issue & head_action_write;
      owed_next_macro_q <= head_macro;
    end

  // ========================================================================
  // Issue
  // ========================================================================

  logic [2:0]  commit_wait_q;
  logic [19:0] retire_count_q;
  logic        retire_running_q;
  logic        collector_busy_q;
  logic        hold_tile;
  logic        hold_macro;
  logic        hold_commit;
  logic        hold_read;
  logic        hold_retire;

  assign hold_tile   = !head_commit & !tile_quiet;
  assign hold_macro  = head_uses_action & owed_now_valid_q & (owed_now_macro_q == head_macro);
  assign hold_commit = head_commit & owed_next_valid_q;
  assign hold_read   = head_read & collector_busy_q;
  assign hold_retire = (commit_wait_q != 3'd0) | retire_running_q;

  assign issue = idle_i & head_valid & beats_done & !hold_tile & !hold_macro & !hold_commit & !hold_read & !hold_retire;

  // ========================================================================
  // Commit and retire hold
  // ========================================================================

  // The inverted version is loaded on the eighth edge after the idle
  // register showed the COMMIT's idle cycle, when every earlier write has
  // reached its macro.
  logic commit_load;
  logic commit_retire_q;
  logic active_version_q;

  assign commit_load = commit_wait_q == 3'd1;

  always_ff @(posedge clk)
    if (reset) begin
      commit_wait_q   <= '0;
      commit_retire_q <= 1'b0;
    end else begin
      if (issue && head_commit)
        commit_wait_q <= 3'd7;
      else if (commit_wait_q != 3'd0)
        commit_wait_q <= commit_wait_q - 3'd1;

      if (commit_load)
        commit_retire_q <= 1'b1;
      else if (!retire_running_q)
        commit_retire_q <= 1'b0;
    end

  // The running flag stands for a count other than 0, so the decrement
  // does not wait for a 20-bit zero test in the same cycle.
  always_ff @(posedge clk)
    if (reset || commit_load) begin
      retire_count_q   <= retire_cycles_i;
      retire_running_q <= retire_cycles_i != 20'd0;
    end else if (retire_running_q) begin
      retire_count_q   <= retire_count_q - 20'd1;
      retire_running_q <= retire_count_q != 20'd1;
    end

  // Only a reset of both domains at once clears the version, so a reset of
  // either domain alone never changes the version that packets carry.
  always_ff @(posedge clk)
    if (reset && control_reset)
      active_version_q <= 1'b0;
    else if (commit_load)
      active_version_q <= !active_version_q;

  assign active_version_o = active_version_q;

  // ========================================================================
  // Read-back collection
  // ========================================================================

  logic [1:0]   read_tile_q;
  logic         beat_valid_q;
  logic [15:0]  beat_data_q;
  logic [2:0]   collect_count_q;
  logic         collect_done;
  logic         collect_clk;
  logic [127:0] collect_q;

  always_ff @(posedge clk)
    if (reset) begin
      read_tile_q      <= '0;
      collector_busy_q <= 1'b0;
      beat_valid_q     <= 1'b0;
      collect_count_q  <= '0;
    end else begin
      if (issue && head_read)
        read_tile_q <= head_tile;

      if (issue && head_read)
        collector_busy_q <= 1'b1;
      else if (collect_done)
        collector_busy_q <= 1'b0;

      beat_valid_q <= collector_busy_q & rbus_valid_i[read_tile_q];

      if (beat_valid_q)
        collect_count_q <= collect_count_q + 3'd1;
    end

  always_ff @(posedge clk)
    beat_data_q <= rbus_data_i[16*read_tile_q +: 16];

  assign collect_done = beat_valid_q & (collect_count_q == 3'd7);

  // The slave shows the collection only with READ_VALID, so it has no reset.
  ste_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (beat_valid_q),
    .test_enable (scan_en),
    .gclk        (collect_clk)
  );

  always_ff @(posedge collect_clk)
    collect_q <= {beat_data_q, collect_q[127:16]};

  assign read_data_o = collect_q;

  // ========================================================================
  // Read-back state
  // ========================================================================

  // Reads pushed before a control reset still run to the end, because the
  // queue keeps them, but their results are dropped. The discard count says
  // how many of the oldest outstanding reads that applies to.
  logic       push_read;
  logic [8:0] reads_outstanding_q;
  logic [8:0] reads_outstanding_next;
  logic [8:0] reads_discarded_q;
  logic       result_ready_q;
  logic       result_dropped;

  assign push_read              = push_accepted & (push_command_i[2:0] == ENTRY_READ || push_command_i[2:0] == ACTION_READ);
  assign reads_outstanding_next = reads_outstanding_q + 9'(push_read) - 9'(collect_done);
  assign result_dropped         = reads_discarded_q != 9'd0;

  always_ff @(posedge clk)
    if (reset) begin
      reads_outstanding_q <= '0;
      reads_discarded_q   <= '0;
      result_ready_q      <= 1'b0;
    end else begin
      reads_outstanding_q <= reads_outstanding_next;

      if (control_reset)
        reads_discarded_q <= reads_outstanding_next;
      else if (collect_done && result_dropped)
        reads_discarded_q <= reads_discarded_q - 9'd1;

      if (control_reset || result_taken_i)
        result_ready_q <= 1'b0;
      else if (collect_done && !result_dropped)
        result_ready_q <= 1'b1;
    end

  // A result that the slave is handing back no longer blocks a read push,
  // so a READ_DATA3 read and a read push that meet are taken in that order.
  assign read_state_active = (result_ready_q & !result_taken_i) | (reads_outstanding_q != reads_discarded_q);
  assign result_ready_o    = result_ready_q;
  assign read_pending_o    = reads_outstanding_q != 9'd0;

  // ========================================================================
  // Status
  // ========================================================================

  logic [8:0] commits_queued_q;
  logic [3:0] flight_timer_q;
  logic       push_commit;
  logic       issue_commit;
  logic       idle_request_hold_q;

  assign push_commit  = push_accepted & (push_command_i[2:0] == COMMIT);
  assign issue_commit = issue & head_commit;

  // Every issue and every idle cycle with a write-back restarts the timer,
  // which outlasts the last macro access of that idle cycle.
  always_ff @(posedge clk)
    if (reset) begin
      commits_queued_q <= '0;
      flight_timer_q   <= '0;
    end else begin
      if (push_commit && !issue_commit)
        commits_queued_q <= commits_queued_q + 9'd1;
      else if (issue_commit && !push_commit)
        commits_queued_q <= commits_queued_q - 9'd1;

      if (issue || (idle_i && owed_now_valid_q))
        flight_timer_q <= 4'd8;
      else if (flight_timer_q != 4'd0)
        flight_timer_q <= flight_timer_q - 4'd1;
    end

  // The retire term is gated by the running flag, so COMMIT_BUSY falls on
  // the edge on which the hold ends, with the hold term of ENGINE_BUSY.
  // commit_retire_q alone clears one edge later.
  assign commit_busy_o = (commits_queued_q != 9'd0) | (commit_wait_q != 3'd0)
                       | (commit_retire_q & retire_running_q);

  assign engine_busy_o = (queue_count_o != 9'd0) | (flight_timer_q != 4'd0)
                       | owed_now_valid_q | owed_next_valid_q | hold_retire | collector_busy_q;

  // A clk domain pulse lasts one clk cycle and can fall between two ctl_clk
  // edges, so it is stretched to two cycles for the status register.
  always_ff @(posedge clk)
    if (reset)
      idle_request_hold_q <= 1'b0;
    else
      idle_request_hold_q <= idle_request_i;

  assign idle_request_o = idle_request_i | idle_request_hold_q;

endmodule
