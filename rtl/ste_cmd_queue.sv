// ==========================================================================
// ste_cmd_queue.sv  staging queue of table commands
// ==========================================================================

module ste_cmd_queue
  import ste_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_request_i,
  input  logic [31:0]  push_command_i,
  input  logic [127:0] command_data_i,
  input  logic [127:0] error_mask_i,
  input  logic         error_arm_i,
  input  logic         read_refused_i,
  output logic         push_acknowledge_o,
  output logic         push_refused_o,
  output logic         push_accepted_o,

  output logic         head_valid_o,
  output logic [2:0]   head_opcode_o,
  output logic [2:0]   head_bank_o,
  output logic [2:0]   head_way_o,
  output logic [7:0]   head_bucket_o,
  output logic [127:0] head_data_o,
  input  logic         pop_i,

  output logic [8:0]   queue_count_o
);

  logic reset;

  assign reset = !rst_n;

  // ========================================================================
  // Push decision
  // ========================================================================

  logic [2:0] push_opcode;
  logic       push_is_read;
  logic       push_pending;
  logic       push_refused;
  logic       push_respond;
  logic       push_write;
  logic       fetch;
  logic       acknowledge_q;
  logic       refused_q;
  logic [8:0] count_q;
  logic [8:0] count_up;
  logic [8:0] count_down;

  assign push_opcode  = push_command_i[2:0];
  assign push_is_read = push_opcode == ENTRY_READ || push_opcode == ACTION_READ;
  assign push_pending = push_request_i & !acknowledge_q;
  assign push_refused = count_q[8] | (push_is_read & read_refused_i);

  // A head fetch owns the macros for its cycle, and the push answers one
  // cycle later.
  assign push_respond = push_pending & !fetch;
  assign push_write   = push_respond & !push_refused;

  always_ff @(posedge clk)
    if (reset) begin
      acknowledge_q <= 1'b0;
      refused_q     <= 1'b0;
    end else begin
      if (!push_request_i)
        acknowledge_q <= 1'b0;
      else if (push_respond)
        acknowledge_q <= 1'b1;

      if (push_respond)
        refused_q <= push_refused;
    end

  assign push_acknowledge_o = acknowledge_q;
  assign push_refused_o     = refused_q;
  assign push_accepted_o    = push_write;

  // ========================================================================
  // Entry encoding and error mask
  // ========================================================================

  logic [63:0]  low_codeword;
  logic [63:0]  high_codeword;
  logic         entry_write;
  logic         mask_applied;
  logic [127:0] encoded_word;
  logic [127:0] stored_word;

  ste_secded_enc u_encode_low (
    .data     (command_data_i[56:0]),
    .codeword (low_codeword)
  );

  ste_secded_enc u_encode_high (
    .data     (command_data_i[120:64]),
    .codeword (high_codeword)
  );

  // The codewords carry the command data unchanged in bits 56:0, so an
  // action differs from an entry word only in the check bits of the low
  // half. The high half of an action word is never sent.
  assign entry_write  = push_opcode == ENTRY_WRITE;
  assign mask_applied = entry_write & error_arm_i;

  assign encoded_word = {high_codeword,
                         entry_write ? low_codeword[63:57] : command_data_i[63:57],
                         low_codeword[56:0]};
  assign stored_word  = encoded_word ^ (error_mask_i & {128{mask_applied}});

  // ========================================================================
  // Queue macros
  // ========================================================================

  logic [7:0]   write_pointer_q;
  logic [7:0]   read_pointer_q;
  logic         empty;
  logic         fetch_q;
  logic         head_valid_q;
  logic         sram_enable;
  logic [7:0]   sram_address;
  logic [127:0] data_rdata;
  logic [31:0]  command_rdata;

  // The ring never holds 256 words, because a fetch wins over a push while
  // the head buffer is empty, so equal pointers always mean an empty ring.
  assign empty        = write_pointer_q == read_pointer_q;
  assign fetch        = !head_valid_q & !fetch_q & !empty;
  assign sram_enable  = push_write | fetch;
  assign sram_address = push_write ? write_pointer_q : read_pointer_q;

  ste_sram_256x128 u_data_ram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (push_write),
    .addr  (sram_address),
    .wdata (stored_word),
    .rdata (data_rdata)
  );

  ste_sram_256x32 u_command_ram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (push_write),
    .addr  (sram_address),
    .wdata (push_command_i),
    .rdata (command_rdata)
  );

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      fetch_q         <= 1'b0;
      head_valid_q    <= 1'b0;
      count_q         <= '0;
    end else begin
      if (push_write)
        write_pointer_q <= write_pointer_q + 8'd1;
      if (fetch)
        read_pointer_q <= read_pointer_q + 8'd1;

      fetch_q <= fetch;

      if (fetch_q)
        head_valid_q <= 1'b1;
      else if (pop_i)
        head_valid_q <= 1'b0;

      // The late push and pop strobes only choose between sums formed
      // ahead of them.
      if (push_write && !pop_i)
        count_q <= count_up;
      else if (pop_i && !push_write)
        count_q <= count_down;
    end

  assign count_up   = count_q + 9'd1;
  assign count_down = count_q - 9'd1;

  // ========================================================================
  // Head buffer
  // ========================================================================

  logic         head_clk;
  logic [2:0]   head_opcode_q;
  logic [2:0]   head_bank_q;
  logic [2:0]   head_way_q;
  logic [7:0]   head_bucket_q;
  logic [127:0] head_data_q;

  // The buffer is read only while head_valid_q is set, so it has no reset
  // and its clock gate needs no reset override.
  ste_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (fetch_q),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_opcode_q <= command_rdata[2:0];
    head_bank_q   <= command_rdata[5:3];
    head_way_q    <= command_rdata[8:6];
    head_bucket_q <= command_rdata[23:16];
    head_data_q   <= data_rdata;
  end

  assign head_valid_o  = head_valid_q;
  assign head_opcode_o = head_opcode_q;
  assign head_bank_o   = head_bank_q;
  assign head_way_o    = head_way_q;
  assign head_bucket_o = head_bucket_q;
  assign head_data_o   = head_data_q;
  assign queue_count_o = count_q;

endmodule
