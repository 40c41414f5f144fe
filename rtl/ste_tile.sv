// ==========================================================================
// ste_tile.sv  bank tile with two banks
// ==========================================================================
module ste_tile
  import ste_pkg::*;
(
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [1:0]   scan_in,
  output [1:0]   scan_out,
  input  [111:0] req_i,
  input  [1:0]   idle_i,
  output [137:0] rsp_o,
  input          wbus_valid_i,
  input          wbus_header_i,
  input  [15:0]  wbus_data_i,
  output         rbus_valid_o,
  output [15:0]  rbus_data_o
);

  // Scan chains are stitched in the layout flow
  assign scan_out = 2'b00;

  // ========================================================================
  // Reset register
  // ========================================================================
  reg  tile_rst_n;
  wire reset;

  always @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  assign reset = ~tile_rst_n;

  // ========================================================================
  // Idle flags per bank
  // ========================================================================
  reg [1:0] input_idle;
  reg [1:0] hash_idle;
  reg [1:0] entry_idle;

  always @(posedge clk) begin
    input_idle <= idle_i & {2{~reset}};
    hash_idle  <= input_idle & {2{~reset}};
    entry_idle <= hash_idle & {2{~reset}};
  end

  // ========================================================================
  // Write bus boundary register (edge t+2 for the header)
  // ========================================================================
  wire bus_enable;
  wire bus_clk;

  assign bus_enable = wbus_valid_i | reset;

  ste_clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (bus_enable),
    .test_enable(scan_en),
    .gclk       (bus_clk)
  );

  reg        bus_valid;
  reg        bus_header;
  reg [15:0] bus_data;

  always @(posedge clk) begin
    bus_valid <= wbus_valid_i & ~reset;
  end

  always @(posedge bus_clk) begin
    bus_header <= wbus_header_i;
    bus_data   <= wbus_data_i;
  end

  wire data_beat;
  wire header_beat;

  assign data_beat   = bus_valid & ~bus_header;
  assign header_beat = bus_valid & bus_header;

  // Write buffer, first beat ends in the low bits
  wire buffer_enable;
  wire buffer_clk;

  assign buffer_enable = data_beat | reset;

  ste_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (buffer_enable),
    .test_enable(scan_en),
    .gclk       (buffer_clk)
  );

  reg [127:0] write_buffer;

  always @(posedge buffer_clk) begin
    write_buffer <= {bus_data, write_buffer[127:16]};
  end

  // ========================================================================
  // Command register (edge t+3)
  // ========================================================================
  wire command_enable;
  wire command_clk;

  assign command_enable = header_beat | reset;

  ste_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_enable),
    .test_enable(scan_en),
    .gclk       (command_clk)
  );

  reg       command_valid;
  reg [2:0] command_opcode;
  reg       command_bank;
  reg [2:0] command_way;
  reg [7:0] command_bucket;

  always @(posedge clk) begin
    command_valid <= header_beat & ~reset;
  end

  always @(posedge command_clk) begin
    if (reset) begin
      command_opcode <= 3'd0;
    end else begin
      command_opcode <= bus_data[15:13];
    end
    command_bank   <= bus_data[12];
    command_way    <= bus_data[11:9];
    command_bucket <= bus_data[7:0];
  end

  // Entry command at the entry macros (edge t+4)
  wire             command_idle;
  wire             command_entry;
  wire [1:0]       entry_command;
  wire             entry_command_write;
  wire [WORDS-1:0] command_word;

  assign command_idle        = command_bank ? input_idle[1] : input_idle[0];
  assign command_entry       = (command_opcode == ENTRY_WRITE) | (command_opcode == ENTRY_READ);
  assign entry_command[0]    = command_valid & input_idle[0] & command_entry & ~command_bank;
  assign entry_command[1]    = command_valid & input_idle[1] & command_entry & command_bank;
  assign entry_command_write = command_opcode == ENTRY_WRITE;

  genvar m;
  generate
    for (m = 0; m < WORDS; m = m + 1) begin : g_command_word
      assign command_word[m] = command_way[2:1] == m;
    end
  endgenerate

  // ========================================================================
  // Command at the hash stage (edge t+4)
  // ========================================================================
  wire hash_command_enable;
  wire hash_command_clk;

  assign hash_command_enable = command_valid | reset;

  ste_clock_gate u_hash_command_gate (
    .clk        (clk),
    .enable     (hash_command_enable),
    .test_enable(scan_en),
    .gclk       (hash_command_clk)
  );

  reg       hash_command_valid;
  reg [2:0] hash_command_opcode;
  reg       hash_command_bank;
  reg [2:0] hash_command_way;
  reg [7:0] hash_command_bucket;

  always @(posedge clk) begin
    hash_command_valid <= command_valid & command_idle & ~reset;
  end

  always @(posedge hash_command_clk) begin
    if (reset) begin
      hash_command_opcode <= 3'd0;
    end else begin
      hash_command_opcode <= command_opcode;
    end
    hash_command_bank   <= command_bank;
    hash_command_way    <= command_way;
    hash_command_bucket <= command_bucket;
  end

  wire       hash_entry_read;
  wire [1:0] entry_capture;

  assign hash_entry_read  = hash_command_valid & (hash_command_opcode == ENTRY_READ);
  assign entry_capture[0] = hash_entry_read & ~hash_command_bank;
  assign entry_capture[1] = hash_entry_read & hash_command_bank;

  // ========================================================================
  // Command at the entry stage (edge t+5)
  // ========================================================================
  wire entry_command_enable;
  wire entry_command_clk;

  assign entry_command_enable = hash_command_valid | reset;

  ste_clock_gate u_entry_command_gate (
    .clk        (clk),
    .enable     (entry_command_enable),
    .test_enable(scan_en),
    .gclk       (entry_command_clk)
  );

  // Action strobes and macro decoded ahead to keep the macro pins shallow
  wire             hash_command_action;
  wire [WORDS-1:0] hash_command_macro;

  assign hash_command_action = (hash_command_opcode == ACTION_WRITE) | (hash_command_opcode == ACTION_READ);

  generate
    for (m = 0; m < WORDS; m = m + 1) begin : g_hash_command_macro
      assign hash_command_macro[m] = hash_command_way[2:1] == m;
    end
  endgenerate

  reg             entry_command_valid;
  reg [1:0]       entry_command_target;
  reg [2:0]       entry_command_opcode;
  reg             entry_command_bank;
  reg [2:0]       entry_command_way;
  reg [WORDS-1:0] entry_command_macro;
  reg [7:0]       entry_command_bucket;

  always @(posedge clk) begin
    entry_command_valid     <= hash_command_valid & ~reset;
    entry_command_target[0] <= hash_command_valid & hash_command_action & ~hash_command_bank & ~reset;
    entry_command_target[1] <= hash_command_valid & hash_command_action & hash_command_bank & ~reset;
  end

  always @(posedge entry_command_clk) begin
    if (reset) begin
      entry_command_opcode <= 3'd0;
    end else begin
      entry_command_opcode <= hash_command_opcode;
    end
    entry_command_bank   <= hash_command_bank;
    entry_command_way    <= hash_command_way;
    entry_command_macro  <= hash_command_macro;
    entry_command_bucket <= hash_command_bucket;
  end

  wire       entry_command_idle;
  wire       action_write;
  wire [1:0] action_command;

  assign entry_command_idle = entry_command_bank ? entry_idle[1] : entry_idle[0];
  assign action_command     = entry_command_target & entry_idle;
  assign action_write       = (|action_command) & (entry_command_opcode == ACTION_WRITE);

  // ========================================================================
  // Owed write-backs
  // ========================================================================
  // Slot s holds the ACTION_WRITE of an idle cycle in which the parity was
  // s. The parity toggles once per idle cycle at the action stage, so slot
  // s is written back in the second later idle cycle, when the parity is s
  // again, and can take a new command to another macro in that cycle.
  wire count_idle;

  assign count_idle = entry_idle[0];

  reg       writeback_parity;
  reg [1:0] writeback_valid;

  wire       writeback_fire;
  wire [1:0] written;
  wire [1:0] allocate;

  assign writeback_fire = count_idle & (writeback_parity ? writeback_valid[1] : writeback_valid[0]);
  assign written[0]     = writeback_fire & ~writeback_parity;
  assign written[1]     = writeback_fire & writeback_parity;
  assign allocate[0]    = action_write & ~writeback_parity;
  assign allocate[1]    = action_write & writeback_parity;

  always @(posedge clk) begin
    if (reset) begin
      writeback_parity <= 1'b0;
      writeback_valid  <= 2'b00;
    end else begin
      writeback_parity <= writeback_parity ^ count_idle;
      writeback_valid  <= allocate | (writeback_valid & ~written);
    end
  end

  // Write-back address per slot
  wire [1:0]       slot_bank;
  wire [7:0]       slot_bucket [0:1];
  wire [WORDS-1:0] slot_macro [0:1];

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_slot
      wire            enable;
      wire            gclk;
      reg             bank;
      reg [7:0]       bucket;
      reg [WORDS-1:0] macro;

      assign enable = allocate[s] | reset;

      ste_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gclk       (gclk)
      );

      always @(posedge gclk) begin
        bank   <= entry_command_bank;
        bucket <= entry_command_bucket;
        macro  <= entry_command_macro;
      end

      assign slot_bank[s]   = bank;
      assign slot_bucket[s] = bucket;
      assign slot_macro[s]  = macro;
    end
  endgenerate

  // ========================================================================
  // Command at the match stage (edge t+6)
  // ========================================================================
  wire match_command_enable;
  wire match_command_clk;

  assign match_command_enable = entry_command_valid | reset;

  ste_clock_gate u_match_command_gate (
    .clk        (clk),
    .enable     (match_command_enable),
    .test_enable(scan_en),
    .gclk       (match_command_clk)
  );

  reg       match_command_valid;
  reg [2:0] match_command_opcode;
  reg       match_command_bank;
  reg [2:0] match_command_way;
  reg       match_command_slot;

  always @(posedge clk) begin
    match_command_valid <= entry_command_valid & entry_command_idle & ~reset;
  end

  always @(posedge match_command_clk) begin
    if (reset) begin
      match_command_opcode <= 3'd0;
    end else begin
      match_command_opcode <= entry_command_opcode;
    end
    match_command_bank <= entry_command_bank;
    match_command_way  <= entry_command_way;
    match_command_slot <= writeback_parity;
  end

  wire             match_command_action;
  wire [1:0]       read_command;
  wire [1:0]       action_capture;
  wire             merge;
  wire [WORDS-1:0] match_command_macro;

  assign match_command_action = (match_command_opcode == ACTION_WRITE) | (match_command_opcode == ACTION_READ);
  assign read_command[0]      = match_command_valid & match_command_action & ~match_command_bank;
  assign read_command[1]      = match_command_valid & match_command_action & match_command_bank;
  assign action_capture[0]    = read_command[0] & (match_command_opcode == ACTION_READ);
  assign action_capture[1]    = read_command[1] & (match_command_opcode == ACTION_READ);
  assign merge                = match_command_valid & (match_command_opcode == ACTION_WRITE);

  generate
    for (m = 0; m < WORDS; m = m + 1) begin : g_match_command_macro
      assign match_command_macro[m] = match_command_way[2:1] == m;
    end
  endgenerate

  // Merge of the new action into the word read. The word comes from the
  // macro even while a slot still owes a write-back to it, so a command to
  // the same word in the next idle cycle sees the word without that write.
  wire [127:0] action_read [0:1];
  wire [127:0] merge_word;
  wire [127:0] merged;

  assign merge_word = match_command_bank ? action_read[1] : action_read[0];
  assign merged     = match_command_way[0] ? {write_buffer[127:64], merge_word[63:0]} : {merge_word[127:64], write_buffer[127:64]};

  wire [127:0] slot_data [0:1];

  generate
    for (s = 0; s < 2; s = s + 1) begin : g_slot_data
      wire        enable;
      wire        gclk;
      reg [127:0] data;

      assign enable = (merge & (match_command_slot == s)) | reset;

      ste_clock_gate u_slot_data_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gclk       (gclk)
      );

      always @(posedge gclk) begin
        data <= merged;
      end

      assign slot_data[s] = data;
    end
  endgenerate

  // Write-back of the slot that the parity points at
  wire [1:0]       writeback;
  wire             fire_bank;
  wire [7:0]       writeback_bucket;
  wire [WORDS-1:0] writeback_macro;
  wire [127:0]     writeback_data;

  assign fire_bank        = writeback_parity ? slot_bank[1] : slot_bank[0];
  assign writeback[0]     = writeback_fire & ~fire_bank;
  assign writeback[1]     = writeback_fire & fire_bank;
  assign writeback_bucket = writeback_parity ? slot_bucket[1] : slot_bucket[0];
  assign writeback_macro  = writeback_parity ? slot_macro[1] : slot_macro[0];
  assign writeback_data   = writeback_parity ? slot_data[1] : slot_data[0];

  // ========================================================================
  // Read-back
  // ========================================================================
  wire [WORDS*128-1:0] entry_words [0:1];
  wire [127:0]         action_captured [0:1];

  reg readback_action;
  reg readback_bank;

  always @(posedge clk) begin
    readback_action <= (|action_capture) & ~reset;
    readback_bank   <= match_command_bank;
  end

  wire                 entry_read;
  wire                 readback_load;
  wire [WORDS*128-1:0] entry_read_words;
  reg  [127:0]         entry_read_word;
  wire [127:0]         readback_word;
  integer              macro_index;

  assign entry_read       = entry_command_valid & (entry_command_opcode == ENTRY_READ);
  assign readback_load    = entry_read | readback_action;
  assign entry_read_words = entry_command_bank ? entry_words[1] : entry_words[0];

  always @(*) begin
    entry_read_word = 128'd0;
    for (macro_index = 0; macro_index < WORDS; macro_index = macro_index + 1) begin
      entry_read_word = entry_read_word | (entry_read_words[macro_index*128 +: 128] & {128{entry_command_macro[macro_index]}});
    end
  end

  assign readback_word = readback_action ? (readback_bank ? action_captured[1] : action_captured[0]) : entry_read_word;

  // Beat counter
  reg       readback_valid;
  reg [2:0] readback_count;

  always @(posedge clk) begin
    if (reset) begin
      readback_valid <= 1'b0;
      readback_count <= 3'd0;
    end else if (readback_load) begin
      readback_valid <= 1'b1;
      readback_count <= 3'd0;
    end else if (readback_valid) begin
      readback_valid <= readback_count != 3'd7;
      readback_count <= readback_count + 3'd1;
    end
  end

  // Beat shift register, emptied by the last beat
  wire readback_enable;
  wire readback_clk;

  assign readback_enable = readback_load | readback_valid | reset;

  ste_clock_gate u_readback_gate (
    .clk        (clk),
    .enable     (readback_enable),
    .test_enable(scan_en),
    .gclk       (readback_clk)
  );

  reg [127:0] readback_shift;

  always @(posedge readback_clk) begin
    if (readback_load) begin
      readback_shift <= readback_word;
    end else begin
      readback_shift <= {16'd0, readback_shift[127:16]};
    end
  end

  assign rbus_valid_o = readback_valid;
  assign rbus_data_o  = readback_shift[15:0];

  // ========================================================================
  // Banks
  // ========================================================================
  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      ste_bank u_bank (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .request              (req_i[b*56 +: 56]),
        .response             (rsp_o[b*69 +: 69]),
        .entry_command        (entry_command[b]),
        .entry_command_write  (entry_command_write),
        .entry_command_word   (command_word),
        .entry_command_bucket (command_bucket),
        .entry_command_data   (write_buffer),
        .entry_capture        (entry_capture[b]),
        .entry_words          (entry_words[b]),
        .action_command       (action_command[b]),
        .action_command_macro (entry_command_macro),
        .action_command_bucket(entry_command_bucket),
        .writeback            (writeback[b]),
        .writeback_macro      (writeback_macro),
        .writeback_bucket     (writeback_bucket),
        .writeback_data       (writeback_data),
        .read_command         (read_command[b]),
        .read_command_macro   (match_command_macro),
        .action_capture       (action_capture[b]),
        .action_read          (action_read[b]),
        .action_captured      (action_captured[b])
      );
    end
  endgenerate

endmodule
