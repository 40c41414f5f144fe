// ==========================================================================
// ste_bank.sv  lookup pipeline and macros of one bank
// ==========================================================================
module ste_bank
  import ste_pkg::*;
(
  input                  clk,
  input                  reset,
  input                  scan_en,
  input  [55:0]          request,
  output [68:0]          response,

  input                  entry_command,
  input                  entry_command_write,
  input  [WORDS-1:0]     entry_command_word,
  input  [7:0]           entry_command_bucket,
  input  [127:0]         entry_command_data,
  input                  entry_capture,
  output [WORDS*128-1:0] entry_words,

  input                  action_command,
  input  [WORDS-1:0]     action_command_macro,
  input  [7:0]           action_command_bucket,
  input                  writeback,
  input  [WORDS-1:0]     writeback_macro,
  input  [7:0]           writeback_bucket,
  input  [127:0]         writeback_data,
  input                  read_command,
  input  [WORDS-1:0]     read_command_macro,
  input                  action_capture,
  output [127:0]         action_read,
  output [127:0]         action_captured
);

  // ========================================================================
  // Tile input register (edge n+3)
  // ========================================================================
  wire input_enable;
  wire input_clk;

  assign input_enable = request[55] | reset;

  ste_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (input_enable),
    .test_enable(scan_en),
    .gclk       (input_clk)
  );

  reg        input_valid;
  reg        input_version;
  reg [5:0]  input_tag;
  reg [47:0] input_key;

  always @(posedge clk) begin
    input_valid <= request[55] & ~reset;
  end

  always @(posedge input_clk) begin
    input_version <= request[54];
    input_tag     <= request[53:48];
    input_key     <= request[47:0];
  end

  // ========================================================================
  // Hash and entry macros (edge n+4)
  // ========================================================================
  wire [7:0] lookup_bucket;

  ste_hash u_hash (
    .tag   (input_tag),
    .key   (input_key),
    .bucket(lookup_bucket)
  );

  wire entry_macro_enable;
  wire entry_macro_clk;

  assign entry_macro_enable = input_valid | entry_command | reset;

  ste_clock_gate u_entry_macro_gate (
    .clk        (clk),
    .enable     (entry_macro_enable),
    .test_enable(scan_en),
    .gclk       (entry_macro_clk)
  );

  wire [7:0]             entry_address;
  wire [WORDS*128-1:0]   entry_rdata;

  assign entry_address = entry_command ? entry_command_bucket : lookup_bucket;

  genvar m;
  generate
    for (m = 0; m < WORDS; m = m + 1) begin : g_entry_macro
      wire ce;
      wire we;

      assign ce = input_valid | (entry_command & entry_command_word[m]);
      assign we = entry_command & entry_command_write & entry_command_word[m];

      ste_sram_256x128 u_sram (
        .clk  (entry_macro_clk),
        .ce   (ce),
        .we   (we),
        .addr (entry_address),
        .wdata(entry_command_data),
        .rdata(entry_rdata[m*128 +: 128])
      );
    end
  endgenerate

  // Hash register
  wire hash_enable;
  wire hash_clk;

  assign hash_enable = input_valid | reset;

  ste_clock_gate u_hash_gate (
    .clk        (clk),
    .enable     (hash_enable),
    .test_enable(scan_en),
    .gclk       (hash_clk)
  );

  reg        hash_valid;
  reg        hash_version;
  reg [5:0]  hash_tag;
  reg [47:0] hash_key;
  reg [7:0]  hash_bucket;

  always @(posedge clk) begin
    hash_valid <= input_valid & ~reset;
  end

  always @(posedge hash_clk) begin
    hash_version <= input_version;
    hash_tag     <= input_tag;
    hash_key     <= input_key;
    hash_bucket  <= lookup_bucket;
  end

  // Codeword of the request with live[~version] clear
  wire [63:0] request_codeword;

  ste_secded_enc u_request_encoder (
    .data    ({1'b1, hash_version, ~hash_version, hash_tag, hash_key}),
    .codeword(request_codeword)
  );

  // ========================================================================
  // Entry words registered at the macros (edge n+5)
  // ========================================================================
  wire entry_enable;
  wire entry_clk;

  assign entry_enable = hash_valid | entry_capture | reset;

  ste_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (entry_enable),
    .test_enable(scan_en),
    .gclk       (entry_clk)
  );

  reg                 entry_valid;
  reg [WORDS*128-1:0] entry_word;
  reg                 entry_version;
  reg [5:0]           entry_tag;
  reg [47:0]          entry_key;
  reg [7:0]           entry_bucket;
  reg [6:0]           entry_check;

  always @(posedge clk) begin
    entry_valid <= hash_valid & ~reset;
  end

  always @(posedge entry_clk) begin
    entry_word    <= entry_rdata;
    entry_version <= hash_version;
    entry_tag     <= hash_tag;
    entry_key     <= hash_key;
    entry_bucket  <= hash_bucket;
    entry_check   <= request_codeword[63:57];
  end

  assign entry_words = entry_word;

  // ========================================================================
  // ECC, compare and way select (edge n+6)
  // ========================================================================
  wire [WAYS-1:0] way_match;
  wire [WAYS-1:0] way_corrected;
  wire [WAYS-1:0] way_uncorrectable;

  genvar w;
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_way
      ste_entry_match u_match (
        .codeword      (entry_word[w*64 +: 64]),
        .expected_check(entry_check),
        .version       (entry_version),
        .tag           (entry_tag),
        .key           (entry_key),
        .match         (way_match[w]),
        .corrected     (way_corrected[w]),
        .uncorrectable (way_uncorrectable[w])
      );
    end
  endgenerate

  // Lowest matching way
  wire [WAYS:0]    match_below;
  wire [WAYS-1:0]  way_first;
  wire [WORDS-1:0] lookup_select;

  assign match_below[0] = 1'b0;

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_first
      assign match_below[w+1] = match_below[w] | way_match[w];
      assign way_first[w]     = way_match[w] & ~match_below[w];
    end
    for (m = 0; m < WORDS; m = m + 1) begin : g_select
      assign lookup_select[m] = way_first[2*m] | way_first[2*m+1];
    end
  endgenerate

  wire       lookup_hit;
  wire       lookup_half;
  wire       lookup_multiple;
  wire [1:0] lookup_severity;
  wire       any_corrected;
  wire       any_uncorrectable;

  reg        half_fold;
  integer    way_index;

  always @(*) begin
    half_fold = 1'b0;
    for (way_index = 1; way_index < WAYS; way_index = way_index + 2) begin
      half_fold = half_fold | way_first[way_index];
    end
  end

  assign lookup_hit        = match_below[WAYS];
  assign lookup_half       = half_fold;
  assign lookup_multiple   = |(way_match & match_below[WAYS-1:0]);
  assign any_corrected     = |way_corrected;
  assign any_uncorrectable = |way_uncorrectable;
  assign lookup_severity   = {any_uncorrectable, any_corrected & ~any_uncorrectable};

  // Action macros
  wire action_macro_enable;
  wire action_macro_clk;

  assign action_macro_enable = entry_valid | action_command | writeback | reset;

  ste_clock_gate u_action_macro_gate (
    .clk        (clk),
    .enable     (action_macro_enable),
    .test_enable(scan_en),
    .gclk       (action_macro_clk)
  );

  wire [WORDS*128-1:0] action_rdata;

  generate
    for (m = 0; m < WORDS; m = m + 1) begin : g_action_macro
      wire       write;
      wire       command;
      wire       ce;
      wire [7:0] address;

      assign write   = writeback & writeback_macro[m];
      assign command = action_command & action_command_macro[m];
      assign ce      = (entry_valid & lookup_select[m]) | command | write;
      assign address = write ? writeback_bucket : (command ? action_command_bucket : entry_bucket);

      ste_sram_256x128 u_sram (
        .clk  (action_macro_clk),
        .ce   (ce),
        .we   (write),
        .addr (address),
        .wdata(writeback_data),
        .rdata(action_rdata[m*128 +: 128])
      );
    end
  endgenerate

  // Match register
  wire match_enable;
  wire match_clk;

  assign match_enable = entry_valid | reset;

  ste_clock_gate u_match_gate (
    .clk        (clk),
    .enable     (match_enable),
    .test_enable(scan_en),
    .gclk       (match_clk)
  );

  reg             match_valid;
  reg             match_hit;
  reg             match_half;
  reg [WORDS-1:0] match_macro;
  reg [2:0]       match_ecc;

  always @(posedge clk) begin
    match_valid <= entry_valid & ~reset;
  end

  always @(posedge match_clk) begin
    if (reset) begin
      match_hit   <= 1'b0;
      match_half  <= 1'b0;
      match_macro <= {WORDS{1'b0}};
      match_ecc   <= 3'b000;
    end else begin
      match_hit   <= lookup_hit;
      match_half  <= lookup_half;
      match_macro <= lookup_select;
      match_ecc   <= {lookup_multiple, lookup_severity};
    end
  end

  // ========================================================================
  // Action word registered at the macros (edge n+7)
  // ========================================================================
  wire [WORDS-1:0] action_macro;
  reg  [127:0]     action_fold;
  integer          macro_index;

  assign action_macro = read_command ? read_command_macro : match_macro;

  always @(*) begin
    action_fold = 128'd0;
    for (macro_index = 0; macro_index < WORDS; macro_index = macro_index + 1) begin
      action_fold = action_fold | (action_rdata[macro_index*128 +: 128] & {128{action_macro[macro_index]}});
    end
  end

  assign action_read = action_fold;

  wire action_word_enable;
  wire action_word_clk;

  assign action_word_enable = (match_valid & match_hit) | action_capture | reset;

  ste_clock_gate u_action_word_gate (
    .clk        (clk),
    .enable     (action_word_enable),
    .test_enable(scan_en),
    .gclk       (action_word_clk)
  );

  reg [127:0] action_word;

  always @(posedge action_word_clk) begin
    action_word <= action_fold;
  end

  assign action_captured = action_word;

  // Action flags
  wire action_enable;
  wire action_clk;

  assign action_enable = match_valid | reset;

  ste_clock_gate u_action_gate (
    .clk        (clk),
    .enable     (action_enable),
    .test_enable(scan_en),
    .gclk       (action_clk)
  );

  reg       action_valid;
  reg       action_hit;
  reg       action_half;
  reg [2:0] action_ecc;

  always @(posedge clk) begin
    action_valid <= match_valid & ~reset;
  end

  always @(posedge action_clk) begin
    if (reset) begin
      action_hit  <= 1'b0;
      action_half <= 1'b0;
      action_ecc  <= 3'b000;
    end else begin
      action_hit  <= match_hit;
      action_half <= match_half;
      action_ecc  <= match_ecc;
    end
  end

  // ========================================================================
  // Response register (edge n+8)
  // ========================================================================
  wire response_enable;
  wire response_clk;

  assign response_enable = action_valid | reset;

  ste_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_enable),
    .test_enable(scan_en),
    .gclk       (response_clk)
  );

  wire        action_selected;
  wire [63:0] action_half_word;

  assign action_selected  = action_hit & ~reset;
  assign action_half_word = action_half ? action_word[127:64] : action_word[63:0];

  reg        response_valid;
  reg [2:0]  response_ecc;
  reg        response_hit;
  reg [63:0] response_action;

  always @(posedge clk) begin
    response_valid <= action_valid & ~reset;
  end

  always @(posedge response_clk) begin
    response_ecc    <= action_ecc & {3{~reset}};
    response_hit    <= action_selected;
    response_action <= action_half_word & {64{action_selected}};
  end

  assign response = {response_valid, response_ecc, response_hit, response_action};

endmodule
