// ==========================================================================
// bressay_ste_tb.sv  self-checking top-level testbench
// ==========================================================================

`timescale 1ns/1ps

module bressay_ste_tb;

  // ==========================================================================
  // Sizes, addresses and codes
  // ==========================================================================

  localparam int WAYS        = 4;
  localparam int WORDS       = WAYS / 2;
  localparam int BANKS       = 8;
  localparam int BUCKETS     = 256;
  localparam int LANES       = 8;
  localparam int TABLES      = 64;
  localparam int LATENCY     = 12;
  localparam int RING        = 32;
  localparam int QUEUE_DEPTH = 256;
  localparam int AXI_LIMIT   = 400;

  localparam logic [31:0] ID_VALUE      = {16'h5354, 8'h01, 8'(WAYS)};
  localparam logic [67:0] NOT_LOOKED_UP = {3'b111, 65'd0};

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_RETIRE_CYCLES = 12'h008;
  localparam logic [11:0] ADDR_ERR_ARM       = 12'h00C;
  localparam logic [11:0] ADDR_ERR_MASK0     = 12'h010;
  localparam logic [11:0] ADDR_CMD_DATA0     = 12'h020;
  localparam logic [11:0] ADDR_CMD           = 12'h030;
  localparam logic [11:0] ADDR_READ_DATA0    = 12'h040;
  localparam logic [11:0] ADDR_READ_DATA3    = 12'h04C;

  localparam logic [2:0] OP_ENTRY_WRITE  = 3'd1;
  localparam logic [2:0] OP_ACTION_WRITE = 3'd2;
  localparam logic [2:0] OP_ENTRY_READ   = 3'd3;
  localparam logic [2:0] OP_ACTION_READ  = 3'd4;
  localparam logic [2:0] OP_COMMIT       = 3'd5;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int EXPECT_AUTO   = -1;
  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int BIT_CORE_RESET     = 0;
  localparam int BIT_CMD_ERROR      = 1;
  localparam int BIT_IDLE_REQUEST   = 2;
  localparam int BIT_READ_VALID     = 3;
  localparam int BIT_READ_PENDING   = 4;
  localparam int BIT_COMMIT_BUSY    = 5;
  localparam int BIT_ACTIVE_VERSION = 6;
  localparam int BIT_ENGINE_BUSY    = 7;

  localparam int IDLE_PERIODIC = 0;
  localparam int IDLE_ALWAYS   = 1;
  localparam int IDLE_NEVER    = 2;

  localparam int SLOT_UNKNOWN   = 0;
  localparam int SLOT_KNOWN     = 1;
  localparam int SLOT_AMBIGUOUS = 2;

  localparam int UNKNOWN = -1;

  localparam int POWER_CORE_FIRST    = 0;
  localparam int POWER_CONTROL_FIRST = 1;
  localparam int POWER_MINIMUM       = 2;

  localparam int VERSION_RANDOM    = -2;
  localparam int VERSION_ALTERNATE = -1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns  = 1.0;
  logic clk        = 1'b0;
  logic ctl_clk    = 1'b0;
  int   edge_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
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

  logic        rst_n                = 1'b0;
  logic        ctl_rst_n            = 1'b0;
  logic [55:0] request [LANES]      = '{default: '0};
  logic        idle_slot            = 1'b0;
  wire  [67:0] response [LANES];
  wire         active_version;
  wire  [11:0] scan_out;

  logic [11:0] axi_awaddr  = '0;
  logic        axi_awvalid = 1'b0;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  logic        axi_wvalid  = 1'b0;
  logic        axi_bready  = 1'b0;
  logic [11:0] axi_araddr  = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_rready  = 1'b0;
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
    .s_axi_awaddr   (axi_awaddr),
    .s_axi_awvalid  (axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (axi_wdata),
    .s_axi_wstrb    (axi_wstrb),
    .s_axi_wvalid   (axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (axi_bready),
    .s_axi_araddr   (axi_araddr),
    .s_axi_arvalid  (axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (axi_rready)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors = 0;
  string test_name = "workload";
  string case_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("BENCH ERROR cycle %0d: %s", edge_count, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", edge_count, message);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [47:0] random_key();
    logic [63:0] value;
    value = random64();
    return value[47:0];
  endfunction

  // ==========================================================================
  // Bucket hash and SEC-DED code
  // ==========================================================================

  logic [5:0]  column [57];
  logic [56:0] column_mask [6];
  int          syndrome_bit [64];

  function automatic void build_code();
    int n;
    n = 0;
    for (int k = 0; k < 6; k++) column_mask[k] = '0;
    for (int s = 0; s < 64; s++) syndrome_bit[s] = -1;
    for (int v = 0; v < 64; v++) begin
      if ($countones(6'(v)) >= 2) begin
        column[n] = 6'(v);
        syndrome_bit[v] = n;
        for (int k = 0; k < 6; k++) if (v[k]) column_mask[k][n] = 1'b1;
        n++;
      end
    end
  endfunction

  function automatic logic [5:0] check_bits(logic [56:0] data);
    logic [5:0] bits;
    for (int k = 0; k < 6; k++) bits[k] = ^(data & column_mask[k]);
    return bits;
  endfunction

  function automatic logic [63:0] encode_entry(logic [56:0] data);
    logic [62:0] body;
    body = {check_bits(data), data};
    return {^body, body};
  endfunction

  // Returns 0 for a clean word, 1 for a corrected single error and 2 for a
  // double error.
  function automatic int decode_word(logic [63:0] word, output logic [56:0] data);
    logic [5:0] syndrome;
    syndrome = word[62:57] ^ check_bits(word[56:0]);
    data = word[56:0];
    if (!(^word)) return (syndrome == 6'd0) ? 0 : 2;
    if (syndrome_bit[syndrome] >= 0) data[syndrome_bit[syndrome]] = ~data[syndrome_bit[syndrome]];
    return 1;
  endfunction

  function automatic logic [7:0] bucket_of(logic [5:0] tag, logic [47:0] key);
    logic [53:0] message;
    logic [7:0]  crc;
    logic        feedback;
    message = {tag, key};
    crc = 8'h00;
    for (int i = 53; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [56:0] make_entry(logic valid, logic [1:0] live, logic [5:0] tag, logic [47:0] key);
    return {valid, live, tag, key};
  endfunction

  function automatic logic [5:0] table_tag(int pipeline, int slot);
    return 6'(pipeline * 8 + slot);
  endfunction

  function automatic int slot_of(int bank, int pipeline);
    return (bank - pipeline + 8) % 8;
  endfunction

  // The hash is linear, so a key change whose own hash is zero keeps the bucket
  logic [7:0] key_bit_hash [48];

  function automatic void build_key_bit_hash();
    for (int i = 0; i < 48; i++) key_bit_hash[i] = bucket_of(6'd0, 48'd1 << i);
  endfunction

  // The hash polynomial x^8 + x^2 + x + 1, shifted to a bit, is a four-bit key
  // change that keeps the bucket within nine neighbouring bits.
  function automatic logic [47:0] local_change(int lowest);
    int base;
    base = (lowest < 0) ? 0 : (lowest > 39) ? 39 : lowest;
    return (48'h107) << base;
  endfunction

  // four key bits whose hashes cancel, with or without a chosen bit
  function automatic logic [47:0] same_bucket_change(int with_bit, int without_bit);
    int first;
    int second;
    logic [7:0] target;
    for (int attempt = 0; attempt < 200; attempt++) begin
      first = (with_bit >= 0 && with_bit < 48) ? with_bit : random_below(48);
      second = random_below(48);
      if (second == first || second == without_bit || first == without_bit) continue;
      target = key_bit_hash[first] ^ key_bit_hash[second];
      for (int third = random_below(48), n = 0; n < 48; n++, third = (third + 1) % 48)
        for (int fourth = third + 1; fourth < 48; fourth++)
          if ((key_bit_hash[third] ^ key_bit_hash[fourth]) == target && third != first && third != second
              && fourth != first && fourth != second && third != without_bit && fourth != without_bit)
            return (48'd1 << first) | (48'd1 << second) | (48'd1 << third) | (48'd1 << fourth);
    end
    fail("no four-bit key change keeps the bucket");
    return '0;
  endfunction

  function automatic logic [47:0] key_for(logic [5:0] tag, int bucket);
    logic [47:0] key;
    key = random_key();
    for (int v = 0; v < 256; v++) begin
      key[7:0] = 8'(v);
      if (bucket_of(tag, key) == 8'(bucket)) return key;
    end
    fail("no key reaches the bucket");
    return key;
  endfunction

  // ==========================================================================
  // Table model
  // ==========================================================================

  typedef struct packed {
    logic [WAYS-1:0][63:0] word;
    logic [WAYS-1:0][63:0] action;
    logic [WORDS-1:0]      word_known;
    logic [WAYS-1:0]       action_known;
    int                    order;
  } bucket_state_t;

  bucket_state_t history    [BANKS][BUCKETS][$];
  int            low_index  [BANKS][BUCKETS];
  int            seen_index [BANKS][BUCKETS];
  bit            unresolved [BANKS][BUCKETS];
  bit            in_use     [BANKS][BUCKETS];
  bit            is_dirty   [BANKS][BUCKETS];
  int            dirty      [$];

  function automatic bucket_state_t last_state(int bank, int bucket);
    if (history[bank][bucket].size() == 0) return '0;
    return history[bank][bucket][$];
  endfunction

  function automatic void mark_dirty(int bank, int bucket);
    if (!is_dirty[bank][bucket]) begin
      is_dirty[bank][bucket] = 1;
      dirty.push_back(bank * BUCKETS + bucket);
    end
  endfunction

  function automatic void append_state(int bank, int bucket, bucket_state_t state);
    if (history[bank][bucket].size() == 0) history[bank][bucket].push_back('0);
    history[bank][bucket].push_back(state);
    mark_dirty(bank, bucket);
  endfunction

  // states never carried out
  function automatic void drop_states_from(int bank, int bucket, int order);
    while (history[bank][bucket].size() > 1 && history[bank][bucket][$].order >= order)
      void'(history[bank][bucket].pop_back());
    if (low_index[bank][bucket] > history[bank][bucket].size() - 1) low_index[bank][bucket] = history[bank][bucket].size() - 1;
    if (seen_index[bank][bucket] > history[bank][bucket].size() - 1) seen_index[bank][bucket] = history[bank][bucket].size() - 1;
  endfunction

  function automatic void drop_all_from(int order);
    foreach (dirty[i]) drop_states_from(dirty[i] / BUCKETS, dirty[i] % BUCKETS, order);
  endfunction

  // every push landed
  function automatic void settle_all();
    int keep [$];
    int bank;
    int bucket;
    foreach (dirty[i]) begin
      bank = dirty[i] / BUCKETS;
      bucket = dirty[i] % BUCKETS;
      if (unresolved[bank][bucket]) keep.push_back(dirty[i]);
      else begin
        low_index[bank][bucket] = history[bank][bucket].size() - 1;
        is_dirty[bank][bucket] = 0;
      end
    end
    dirty = keep;
  endfunction

  // pushes before a COMMIT landed
  function automatic void settle_before(int order);
    int keep [$];
    int bank;
    int bucket;
    int last;
    foreach (dirty[i]) begin
      bank = dirty[i] / BUCKETS;
      bucket = dirty[i] % BUCKETS;
      if (!unresolved[bank][bucket]) begin
        last = low_index[bank][bucket];
        for (int j = last + 1; j < history[bank][bucket].size(); j++)
          if (history[bank][bucket][j].order < order) last = j;
        low_index[bank][bucket] = last;
      end
      if (unresolved[bank][bucket] || low_index[bank][bucket] < history[bank][bucket].size() - 1) keep.push_back(dirty[i]);
      else is_dirty[bank][bucket] = 0;
    end
    dirty = keep;
  endfunction

  function automatic bit way_visible(bucket_state_t state, int way, logic [1:0] versions);
    logic [56:0] data;
    if (!state.word_known[way / 2]) return 0;
    if (decode_word(state.word[way], data) == 2) return 0;
    return data[56] && ((data[55:54] & versions) != 2'b00);
  endfunction

  function automatic logic [67:0] lookup_state(bucket_state_t state, logic [5:0] tag, logic [47:0] key,
                                               logic version, output bit known);
    int          match_count;
    int          first;
    int          outcome;
    bit          corrected;
    bit          uncorrectable;
    logic [56:0] data;
    logic [1:0]  severity;
    match_count = 0;
    first = -1;
    corrected = 0;
    uncorrectable = 0;
    known = &state.word_known;
    for (int w = 0; w < WAYS; w++) begin
      outcome = decode_word(state.word[w], data);
      if (outcome == 2) uncorrectable = 1;
      if (outcome == 1) corrected = 1;
      if (outcome != 2 && data[56] && data[54 + int'(version)] && data[53:48] == tag && data[47:0] == key) begin
        if (first < 0) first = w;
        match_count++;
      end
    end
    if (first >= 0 && !state.action_known[first]) known = 0;
    severity = uncorrectable ? 2'b10 : (corrected ? 2'b01 : 2'b00);
    return {match_count >= 2, severity, first >= 0, (first >= 0) ? state.action[first] : 64'd0};
  endfunction

  // ==========================================================================
  // Traffic settings
  // ==========================================================================

  bit          traffic_on         = 0;
  int          valid_percent      = 100;
  bit          stamp_version      = 0;
  int          random_key_percent = 0;
  int          hit_percent        = 60;
  int          idle_mode          = IDLE_PERIODIC;
  int          frame_length       = 16;
  int          frame_position     = 0;
  bit          idle_script [$];
  int          idle_edges [$];
  int          idle_requests      = 0;
  bit          quiet_invalid      = 0;

  logic [47:0] hit_probes   [TABLES][$];
  logic [47:0] sure_probes  [TABLES][$];
  logic [47:0] miss_probes  [TABLES][$];
  logic [47:0] focus_probes [TABLES][$];
  int          focus_percent = 0;
  int          probe_version = VERSION_RANDOM;
  logic        version_turn [TABLES];

  // latency request
  bit          shot_armed  = 0;
  int          shot_lane   = 0;
  int          shot_edge   = -1;

  // watched key
  logic [63:0] watch_action   = '0;
  int          watch_bucket   = 0;
  bit          watch_prepared = 0;
  bit          watch_on    = 0;
  int          watch_lane  = 0;
  int          watch_slot  = 0;
  logic [47:0] watch_key   = '0;
  int          watch_edges [$];
  logic [67:0] watch_responses [$];

  // ingress and egress packets
  bit          packets_on      = 0;
  int          ingress_lane    = 1;
  int          ingress_slot    = 0;
  int          egress_lane     = 5;
  int          egress_slot     = 0;
  logic [47:0] ingress_key     = '0;
  logic [47:0] egress_key      = '0;
  int          packet_count    = 0;
  int          packets_checked = 0;
  int          packet_id_queue      [$];
  int          packet_due_queue     [$];
  logic        packet_version_queue [$];
  logic [63:0] packet_ingress_action [int];
  bit          packet_ingress_hit    [int];
  logic [63:0] pair_ingress [$];
  logic [63:0] pair_egress  [$];

  // ==========================================================================
  // Lane records and counters
  // ==========================================================================

  typedef struct packed {
    logic        judged;
    logic        valid;
    logic        allow_zero;
    logic        allow_nlu;
    logic        allow_lookup;
    logic        watched;
    logic        ingress;
    logic        egress;
    logic        idle_request;
    logic [2:0]  bank;
    logic [7:0]  bucket;
    logic [5:0]  tag;
    logic [47:0] key;
    logic        version;
    int          packet;
    int          low;
    int          high;
    int          sampled;
  } lane_record_t;

  lane_record_t ring [RING][LANES];

  int judge_from        = 1 << 30;
  int slot_state        = SLOT_UNKNOWN;
  int slot_counter      = 0;
  bit core_low          = 1;
  int core_rise_edge    = -100;
  int control_quiet_edge = 12;
  int control_rise_edge = -100;

  int lookups_checked  = 0;
  int lookups_hit      = 0;
  int lookups_miss     = 0;
  int lookups_unknown  = 0;
  int answers_nlu      = 0;
  int answers_zero     = 0;
  int slots_empty      = 0;
  int measure_from     = 1 << 30;
  int measure_to       = 0;
  int measured_lookups = 0;
  int watchdog_cycles  = 100000;

  // active_version tracking
  logic version_model          = 1'b0;
  bit   version_judged         = 0;
  bit   version_reset_pending  = 0;
  int   pending_commits   [$];
  int   flip_edges        [$];
  logic version_history        [64];

  // ==========================================================================
  // Command model state
  // ==========================================================================

  int           push_order          = 0;
  int           last_push_edge      = 0;
  logic [31:0]  previous_command    = '0;
  bit           previous_valid      = 0;
  bit           allow_hazard        = 0;
  bit           filler_way          = 0;

  bit           read_active         = 0;
  logic [127:0] read_expect         = '0;
  logic [1:0]   read_known          = '0;

  logic [31:0]  command_data [4]    = '{default: '0};
  bit           err_armed           = 0;
  logic [127:0] err_mask            = '0;
  int           retire_model        = 1024;

  int           core_reset_model    = 0;
  int           cmd_error_model     = 0;
  int           idle_request_model  = 0;
  int           sticky_change_edge [3] = '{default: 0};

  // push on the AXI port
  bit           push_waiting        = 0;
  bit           push_apply          = 0;
  bit           push_applied        = 0;
  logic [31:0]  push_command_word   = '0;
  logic [127:0] push_stored         = '0;
  int           push_applied_order  = 0;

  // AXI transfer bookkeeping
  bit           write_outstanding   = 0;
  bit           read_outstanding    = 0;
  int           last_accept_cycles  = 0;
  int           last_write_accept_edge = 0;
  int           last_read_accept_edge  = 0;
  realtime      tick_time           = -1.0;
  event         tick;

  // ==========================================================================
  // Lane step
  // ==========================================================================

  always @(negedge clk) begin
    lane_step();
    tick_time = $realtime;
    -> tick;
  end

  function automatic void lane_step();
    int e;
    e = edge_count;
    if (e > watchdog_cycles) begin
      $display("BENCH FAIL watchdog after %0d cycles in test %s", e, test_name);
      $finish;
    end
    observe_version(e);
    if (e >= LATENCY) for (int lane = 0; lane < LANES; lane++) check_lane(lane, ring[(e - (LATENCY - 1)) % RING][lane], response[lane], e);
    generate_requests(e + 1);
    if (ctl_clk === 1'b0) axi_monitor();
  endfunction

  // ==========================================================================
  // active_version
  // ==========================================================================

  function automatic void observe_version(int e);
    logic value;
    value = active_version;
    version_history[e % 64] = value;
    if (!rst_n && !ctl_rst_n) version_reset_pending = 1;
    if (!version_judged) begin
      if (e >= judge_from + 8 && ctl_rst_n && e >= control_rise_edge + 8) begin
        version_judged = 1;
        version_reset_pending = 0;
        if (value !== 1'b0) fail("active_version is not 0 after power-up");
        version_model = 1'b0;
      end
      return;
    end
    if (version_reset_pending) begin
      if (rst_n && ctl_rst_n && e >= core_rise_edge + 8 && e >= control_rise_edge + 8) begin
        version_reset_pending = 0;
        pending_commits.delete();
        if (value !== 1'b0) fail("active_version is not 0 after both resets");
        version_model = 1'b0;
      end else if (value !== version_model) begin
        version_model = value;
      end
      return;
    end
    if (value !== version_model) begin
      if (pending_commits.size() == 0) begin
        fail($sformatf("active_version changed to %b with no COMMIT pending", value));
      end else begin
        settle_before(pending_commits.pop_front());
        flip_edges.push_back(e);
      end
      version_model = value;
    end
  endfunction

  function automatic bit version_seen(logic value, int from_edge, int to_edge);
    for (int e = from_edge; e <= to_edge; e++)
      if (e >= 0 && e > edge_count - 64 && version_history[e % 64] === value) return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Request generation
  // ==========================================================================

  function automatic bit next_idle(int target);
    bit idle;
    if (idle_script.size() > 0) return idle_script.pop_front();
    case (idle_mode)
      IDLE_ALWAYS: idle = 1;
      IDLE_NEVER:  idle = 0;
      default: begin
        idle = frame_position >= frame_length - 1;
        frame_position = idle ? 0 : frame_position + 1;
      end
    endcase
    return idle;
  endfunction

  function automatic logic [47:0] pick_probe(int table_index, output bit found);
    logic [47:0] key;
    int          bucket;
    int          bank;
    found = 0;
    bank = (int'(table_index[5:3]) + int'(table_index[2:0])) % 8;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (focus_probes[table_index].size() > 0 && random_below(100) < focus_percent)
        key = focus_probes[table_index][random_below(focus_probes[table_index].size())];
      else if (hit_probes[table_index].size() > 0 && random_below(100) < hit_percent)
        key = hit_probes[table_index][random_below(hit_probes[table_index].size())];
      else if (miss_probes[table_index].size() > 0)
        key = miss_probes[table_index][random_below(miss_probes[table_index].size())];
      else
        return random_key();
      bucket = bucket_of(6'(table_index), key);
      if (!unresolved[bank][bucket]) begin
        found = 1;
        return key;
      end
    end
    return random_key();
  endfunction

  function automatic logic version_for(int table_index);
    if (probe_version == VERSION_RANDOM) return random32() & 1;
    if (probe_version != VERSION_ALTERNATE) return 1'(probe_version);
    version_turn[table_index] = !version_turn[table_index];
    return version_turn[table_index];
  endfunction

  function automatic void generate_requests(int target);
    bit           idle;
    bit           window;
    bit           lookup_cycle;
    bit           slot_known;
    bit           slot_maybe;
    int           slot;
    int           idle_lane;
    bit           found;
    lane_record_t record;
    logic [55:0]  junk;

    idle = next_idle(target);
    window = core_low || target <= core_rise_edge + 4;
    lookup_cycle = !idle;
    slot = slot_counter;
    slot_known = slot_state == SLOT_KNOWN;
    slot_maybe = slot_state == SLOT_AMBIGUOUS;
    if (idle) begin
      slot_counter = 0;
      if (!core_low) slot_state = (target <= core_rise_edge + 4) ? SLOT_AMBIGUOUS : SLOT_KNOWN;
    end else begin
      slot_counter = (slot_counter + 1) % 8;
    end
    idle_slot = idle;
    if (idle) begin
      idle_edges.push_back(target);
      if (idle_edges.size() > 4096) void'(idle_edges.pop_front());
    end

    idle_lane = -1;
    if (idle && idle_requests > 0 && traffic_on && !window) begin
      idle_lane = random_below(LANES);
      idle_requests--;
      idle_request_model = 1;
      sticky_change_edge[2] = target;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      record = '0;
      record.sampled = target;
      record.judged = target >= judge_from;
      record.low = -1;
      record.high = -1;
      junk = {random32(), random32()};
      junk[55] = 1'b0;
      if (quiet_invalid) junk = '0;

      if (idle && lane == idle_lane) begin
        record.valid = 1;
        record.allow_nlu = 1;
        record.idle_request = 1;
        record.key = random_key();
        record.tag = 6'(random32());
        record.version = random32() & 1;
      end else if (lookup_cycle && (shot_armed ? (lane == shot_lane) : (traffic_on && random_below(100) < valid_percent))) begin
        record.valid = 1;
        record.version = stamp_version ? version_model : random32() & 1;
        if (slot_known || slot_maybe) begin
          record.tag = table_tag(lane, slot);
          record.bank = 3'((lane + slot) % 8);
          found = 0;
          if (shot_armed) begin
            if (slot_known && sure_probes[record.tag].size() > 0) begin
              record.key = sure_probes[record.tag][0];
              record.version = 1'b0;
              found = 1;
              shot_armed = 0;
              shot_edge = target;
            end else begin
              record.valid = 0;
            end
          end else if (watch_on && lane == watch_lane && slot == watch_slot) begin
            record.key = watch_key;
            record.watched = 1;
            found = 1;
          end else if (packets_on && lane == ingress_lane && slot == ingress_slot) begin
            record.key = ingress_key;
            record.version = version_model;
            record.ingress = 1;
            record.packet = packet_count;
            packet_id_queue.push_back(packet_count);
            packet_due_queue.push_back(target + 20 + random_below(20));
            packet_version_queue.push_back(version_model);
            packet_count++;
            found = 1;
          end else if (packets_on && lane == egress_lane && slot == egress_slot && packet_id_queue.size() > 0
                       && packet_due_queue[0] <= target) begin
            record.key = egress_key;
            record.version = packet_version_queue.pop_front();
            record.egress = 1;
            record.packet = packet_id_queue.pop_front();
            void'(packet_due_queue.pop_front());
            found = 1;
          end else if (random_below(100) >= random_key_percent) begin
            record.key = pick_probe(int'(record.tag), found);
            if (found && !stamp_version) record.version = version_for(int'(record.tag));
          end else begin
            record.key = random_key();
          end
          record.bucket = bucket_of(record.tag, record.key);
          record.allow_lookup = slot_known || slot_maybe;
          record.allow_nlu = slot_maybe;
          if (history[record.bank][record.bucket].size() > 0) begin
            record.low = low_index[record.bank][record.bucket];
            record.high = history[record.bank][record.bucket].size() - 1;
          end
        end else begin
          record.tag = 6'(random32());
          record.key = random_key();
          record.allow_nlu = 1;
        end
        if (window) begin
          record.allow_zero = 1;
          record.allow_nlu = 1;
        end
      end

      if (record.valid && record.allow_lookup && record.high >= 0 && unresolved[record.bank][record.bucket]) record.judged = 0;
      ring[target % RING][lane] = record;
      request[lane] = record.valid ? {1'b1, record.version, record.tag, record.key} : junk;
    end
  endfunction

  // ==========================================================================
  // Response check
  // ==========================================================================

  function automatic int match_states(lane_record_t record, logic [67:0] value, output bit unknown);
    int          start;
    int          bank;
    int          bucket;
    bit          known;
    logic [67:0] expected;
    unknown = 0;
    if (record.high < 0) begin
      unknown = 1;
      return -1;
    end
    bank = record.bank;
    bucket = record.bucket;
    if (record.high > history[bank][bucket].size() - 1) begin
      unknown = 1;
      return -1;
    end
    start = record.low;
    if (seen_index[bank][bucket] > start) start = seen_index[bank][bucket];
    for (int j = start; j <= record.high; j++) begin
      expected = lookup_state(history[bank][bucket][j], record.tag, record.key, record.version, known);
      if (!known) begin
        unknown = 1;
        return -1;
      end
      if (expected == value) begin
        seen_index[bank][bucket] = j;
        return j;
      end
    end
    return -1;
  endfunction

  function automatic void check_lane(int lane, lane_record_t record, logic [67:0] value, int e);
    bit          unknown;
    int          matched;
    bit          known;
    logic [67:0] expected;

    if (record.sampled != e - (LATENCY - 1)) return;
    if (!record.judged) return;

    if (!record.valid) begin
      if (value !== 68'd0) fail($sformatf("lane %0d, request of edge %0d had valid 0, response %h", lane, record.sampled, value));
      slots_empty++;
      return;
    end

    if (record.watched) begin
      watch_edges.push_back(record.sampled);
      watch_responses.push_back(value);
    end

    if (record.allow_zero && value === 68'd0) begin
      answers_zero++;
      return;
    end
    if (record.allow_nlu && value === NOT_LOOKED_UP) begin
      answers_nlu++;
      return;
    end
    if (!record.allow_lookup) begin
      fail($sformatf("lane %0d, request of edge %0d is not looked up: expected %h, got %h",
                     lane, record.sampled, NOT_LOOKED_UP, value));
      return;
    end

    if (value[66:65] == 2'b11) fail($sformatf("lane %0d, edge %0d: a lookup answered severity 2'b11 (%h)", lane, record.sampled, value));
    if (!value[64] && (value[63:0] != 64'd0 || value[67]))
      fail($sformatf("lane %0d, edge %0d: a miss carries an action or the multiple flag (%h)", lane, record.sampled, value));

    matched = match_states(record, value, unknown);
    if (unknown) begin
      lookups_unknown++;
    end else if (matched < 0) begin
      expected = lookup_state(history[record.bank][record.bucket][record.high], record.tag, record.key, record.version, known);
      fail($sformatf("lane %0d, edge %0d, bank %0d bucket %0d tag %h key %h v%0d: expected %h (states %0d..%0d), got %h",
                     lane, record.sampled, record.bank, record.bucket, record.tag, record.key, record.version,
                     expected, record.low, record.high, value));
    end else begin
      lookups_checked++;
      if (value[64]) lookups_hit++;
      else lookups_miss++;
    end
    if (record.sampled >= measure_from && record.sampled < measure_to && !unknown && matched >= 0) measured_lookups++;

    if (record.ingress) begin
      packet_ingress_action[record.packet] = value[63:0];
      packet_ingress_hit[record.packet] = value[64];
    end
    if (record.egress) check_packet(record.packet, value);
  endfunction

  function automatic void check_packet(int packet, logic [67:0] value);
    bit paired;
    if (!packet_ingress_hit.exists(packet)) begin
      fail($sformatf("packet %0d has no ingress result", packet));
      return;
    end
    paired = 0;
    foreach (pair_ingress[i])
      if (packet_ingress_hit[packet] && value[64] && packet_ingress_action[packet] == pair_ingress[i] && value[63:0] == pair_egress[i])
        paired = 1;
    if (!paired)
      fail($sformatf("packet %0d saw ingress action %h (hit %0d) beside egress action %h (hit %0d)",
                     packet, packet_ingress_action[packet], packet_ingress_hit[packet], value[63:0], value[64]));
    packet_ingress_action.delete(packet);
    packet_ingress_hit.delete(packet);
    packets_checked++;
  endfunction

  // ==========================================================================
  // AXI monitor
  // ==========================================================================

  logic       bvalid_before = 1'b0;
  logic [1:0] bresp_before  = 2'b00;
  logic       rvalid_before = 1'b0;
  logic [31:0] rdata_before = '0;

  function automatic void axi_monitor();
    bit quiet;
    quiet = !ctl_rst_n || edge_count <= control_rise_edge + 2;
    if (!ctl_rst_n && edge_count >= control_quiet_edge) begin
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
        fail("the AXI slave drives a ready or valid while ctl_rst_n is low");
    end
    if (!quiet) begin
      if (s_axi_bvalid && !write_outstanding) fail("bvalid without an accepted write");
      if (s_axi_rvalid && !read_outstanding) fail("rvalid without an accepted read");
      if (bvalid_before && !axi_bready && (!s_axi_bvalid || s_axi_bresp != bresp_before)) fail("bvalid or bresp changed before bready");
      if (rvalid_before && !axi_rready && (!s_axi_rvalid || s_axi_rdata != rdata_before)) fail("rvalid or rdata changed before rready");
    end
    bvalid_before = s_axi_bvalid && !axi_bready && !quiet;
    bresp_before = s_axi_bresp;
    rvalid_before = s_axi_rvalid && !axi_rready && !quiet;
    rdata_before = s_axi_rdata;
  endfunction

  // ==========================================================================
  // AXI master
  // ==========================================================================

  int axi_shuffle_percent = 0;

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_drive();
    if ($realtime == tick_time && ctl_clk === 1'b1) return;
    do @(tick); while (ctl_clk !== 1'b1);
  endtask

  task automatic wait_sample();
    do @(tick); while (ctl_clk !== 1'b0);
  endtask

  // Each AXI channel is driven by one server process, and the tasks below only
  // hand over to it, because the simulator copies a task body into every call site.
  logic [11:0] write_request_address = '0;
  logic [31:0] write_request_data    = '0;
  logic [3:0]  write_request_strobe  = '0;
  bit          write_go              = 0;
  bit          write_done            = 0;
  logic [1:0]  write_reply           = '0;
  bit          write_abandoned       = 0;
  logic [11:0] read_request_address  = '0;
  bit          read_go               = 0;
  bit          read_done             = 0;
  logic [31:0] read_reply_data       = '0;
  logic [1:0]  read_reply            = '0;
  bit          read_abandoned        = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] reply, output bit abandoned);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_done = 0;
    write_go = 1;
    wait (write_done);
    reply = write_reply;
    abandoned = write_abandoned;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] reply,
                          output bit abandoned);
    read_request_address = address;
    read_done = 0;
    read_go = 1;
    wait (read_done);
    data = read_reply_data;
    reply = read_reply;
    abandoned = read_abandoned;
  endtask

  // Write channel server
  initial begin
    int         cycle;
    int         address_delay;
    int         data_delay;
    int         ready_delay;
    int         ready_cycle;
    bit         ready_early;
    bit         address_done;
    bit         data_done;
    bit         accepted;
    bit         done;
    logic [1:0] reply;
    bit         abandoned;
    forever begin
      wait (write_go);
      write_go = 0;
      cycle = 0;
      address_delay = 0;
      data_delay = 0;
      ready_delay = 0;
      ready_cycle = 1 << 30;
      ready_early = 1;
      address_done = 0;
      data_done = 0;
      accepted = 0;
      done = 0;
      abandoned = 0;
      reply = 2'b11;
      if (random_below(100) < axi_shuffle_percent) begin
        case (random_below(4))
          0: address_delay = 1 + random_below(3);
          1: data_delay = 1 + random_below(3);
          2: begin ready_early = 0; ready_delay = random_below(4); end
          default: begin address_delay = random_below(2); data_delay = random_below(2); ready_early = 0; end
        endcase
      end

      wait_drive();
      forever begin
        axi_awaddr = write_request_address;
        axi_wdata = write_request_data;
        axi_wstrb = write_request_strobe;
        axi_awvalid = !address_done && cycle >= address_delay;
        axi_wvalid = !data_done && cycle >= data_delay;
        axi_bready = ready_early || cycle >= ready_cycle;
        wait_sample();
        if (ctl_rst_n !== 1'b1) begin
          abandoned = 1;
          break;
        end
        if (axi_bready && s_axi_bvalid && accepted) begin
          reply = s_axi_bresp;
          write_outstanding = 0;
          done = 1;
        end
        if (axi_awvalid && s_axi_awready) address_done = 1;
        if (axi_wvalid && s_axi_wready) data_done = 1;
        if (address_done && data_done && !accepted) begin
          accepted = 1;
          write_outstanding = 1;
          last_accept_cycles = cycle + 1;
          last_write_accept_edge = edge_count + 1;
          ready_cycle = cycle + 1 + ready_delay;
          write_accepted(write_request_address);
        end
        cycle++;
        if (cycle > AXI_LIMIT) begin
          fail($sformatf("AXI write to %h got no response", write_request_address));
          abandoned = 1;
          break;
        end
        wait_drive();
        if (done) break;
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      if (abandoned) write_outstanding = 0;
      write_reply = reply;
      write_abandoned = abandoned;
      write_done = 1;
    end
  end

  // Read channel server
  initial begin
    int          cycle;
    int          ready_cycle;
    bit          ready_early;
    int          ready_delay;
    bit          address_done;
    bit          done;
    logic [31:0] data;
    logic [1:0]  reply;
    bit          abandoned;
    forever begin
      wait (read_go);
      read_go = 0;
      cycle = 0;
      ready_cycle = 1 << 30;
      ready_early = 1;
      ready_delay = 0;
      address_done = 0;
      done = 0;
      abandoned = 0;
      reply = 2'b11;
      data = '0;
      if (random_below(100) < axi_shuffle_percent) begin
        ready_early = 0;
        ready_delay = random_below(4);
      end

      wait_drive();
      forever begin
        axi_araddr = read_request_address;
        axi_arvalid = !address_done;
        axi_rready = ready_early || cycle >= ready_cycle;
        wait_sample();
        if (ctl_rst_n !== 1'b1) begin
          abandoned = 1;
          break;
        end
        if (axi_rready && s_axi_rvalid && address_done) begin
          data = s_axi_rdata;
          reply = s_axi_rresp;
          read_outstanding = 0;
          done = 1;
        end
        if (axi_arvalid && s_axi_arready) begin
          address_done = 1;
          read_outstanding = 1;
          last_accept_cycles = cycle + 1;
          last_read_accept_edge = edge_count + 1;
          ready_cycle = cycle + 1 + ready_delay;
        end
        cycle++;
        if (cycle > AXI_LIMIT) begin
          fail($sformatf("AXI read of %h got no response", read_request_address));
          abandoned = 1;
          break;
        end
        wait_drive();
        if (done) break;
      end
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      if (abandoned) read_outstanding = 0;
      read_reply_data = data;
      read_reply = reply;
      read_abandoned = abandoned;
      read_done = 1;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic bit readable(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word <= 12'h030 || (word >= 12'h040 && word <= 12'h04C);
  endfunction

  function automatic bit writable(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word >= 12'h004 && word <= 12'h030;
  endfunction

  function automatic void apply_register_write(logic [11:0] address, logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      ADDR_STATUS: begin
        if (data[BIT_CORE_RESET]) begin
          if (core_low || edge_count < core_rise_edge + 24) begin
            if (core_low) core_reset_model = 1;
            else core_reset_model = UNKNOWN;
          end else begin
            core_reset_model = 0;
          end
          sticky_change_edge[0] = edge_count;
        end
        if (data[BIT_CMD_ERROR]) begin
          cmd_error_model = 0;
          sticky_change_edge[1] = edge_count;
        end
        if (data[BIT_IDLE_REQUEST]) begin
          idle_request_model = 0;
          sticky_change_edge[2] = edge_count;
        end
      end
      ADDR_RETIRE_CYCLES: retire_model = int'(data[19:0]);
      ADDR_ERR_ARM: err_armed = data[0];
      12'h010: err_mask[31:0] = data;
      12'h014: err_mask[63:32] = data;
      12'h018: err_mask[95:64] = data;
      12'h01C: err_mask[127:96] = data;
      12'h020: command_data[0] = data;
      12'h024: command_data[1] = data;
      12'h028: command_data[2] = data;
      12'h02C: command_data[3] = data;
      default: ;
    endcase
  endfunction

  function automatic void check_sticky(logic [31:0] status, int start, int position, int index, int model, string name);
    if (model == UNKNOWN) return;
    if (start < sticky_change_edge[index] + 6) return;
    if (int'(status[position]) != model) fail($sformatf("STATUS.%s reads %0d, expected %0d", name, status[position], model));
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================

  function automatic logic [31:0] command_word(logic [2:0] opcode, int bank, int way, int bucket);
    return {8'd0, 8'(bucket), 7'd0, 3'(way), 3'(bank), opcode};
  endfunction

  function automatic bit command_malformed(logic [31:0] command);
    logic [2:0] opcode;
    logic [2:0] way;
    opcode = command[2:0];
    way = command[8:6];
    if (opcode == 3'd0 || opcode > 3'd5) return 1;
    if (command[31:24] != 8'd0 || command[15:9] != 7'd0) return 1;
    if (int'(way) >= WAYS) return 1;
    if ((opcode == OP_ENTRY_WRITE || opcode == OP_ENTRY_READ || opcode == OP_ACTION_READ) && way[0]) return 1;
    if (opcode == OP_COMMIT && (command[23:16] != 8'd0 || command[8:3] != 6'd0)) return 1;
    if (opcode == OP_ENTRY_WRITE && (command_data[1][31:25] != 7'd0 || command_data[3][31:25] != 7'd0)) return 1;
    return 0;
  endfunction

  function automatic logic [1:0] visible_versions();
    if (!stamp_version) return 2'b11;
    if (pending_commits.size() > 0) return 2'b11;
    return version_model ? 2'b10 : 2'b01;
  endfunction

  // accepted command
  function automatic void apply_push(logic [31:0] command, logic [127:0] stored);
    logic [2:0]    opcode;
    int            bank;
    int            bucket;
    int            way;
    int            word;
    bucket_state_t state;
    opcode = command[2:0];
    bank = int'(command[5:3]);
    way = int'(command[8:6]);
    bucket = int'(command[23:16]);
    word = way / 2;
    push_order++;
    state = last_state(bank, bucket);
    state.order = push_order;
    case (opcode)
      OP_ENTRY_WRITE: begin
        state.word[2 * word] = stored[63:0];
        state.word[2 * word + 1] = stored[127:64];
        state.word_known[word] = 1'b1;
        if (previous_valid && previous_command[2:0] == OP_ACTION_WRITE
            && previous_command[23:16] == command[23:16] && previous_command[5:3] == command[5:3]
            && int'(previous_command[8:7]) == word
            && way_visible(state, int'(previous_command[8:6]), visible_versions()))
          fail("bench rule: an entry becomes visible directly after its ACTION_WRITE");
        append_state(bank, bucket, state);
        err_armed = 0;
      end
      OP_ACTION_WRITE: begin
        if (way_visible(last_state(bank, bucket), way, visible_versions()))
          fail($sformatf("bench rule: ACTION_WRITE to a live way (bank %0d bucket %0d way %0d)", bank, bucket, way));
        state.action[way] = stored[63:0];
        state.action_known[way] = 1'b1;
        append_state(bank, bucket, state);
      end
      OP_ENTRY_READ: begin
        read_active = 1;
        read_expect = {state.word[2 * word + 1], state.word[2 * word]};
        read_known = {2{state.word_known[word]}};
      end
      OP_ACTION_READ: begin
        read_active = 1;
        read_expect = {state.action[2 * word + 1], state.action[2 * word]};
        read_known = {state.action_known[2 * word + 1], state.action_known[2 * word]};
      end
      OP_COMMIT: pending_commits.push_back(push_order);
      default: ;
    endcase
    previous_command = command;
    previous_valid = 1;
  endfunction

  function automatic void revert_push(logic [31:0] command);
    int bank;
    int bucket;
    bank = int'(command[5:3]);
    bucket = int'(command[23:16]);
    case (command[2:0])
      OP_ENTRY_WRITE, OP_ACTION_WRITE: drop_states_from(bank, bucket, push_applied_order);
      OP_ENTRY_READ, OP_ACTION_READ: read_active = 0;
      OP_COMMIT: if (pending_commits.size() > 0) void'(pending_commits.pop_back());
      default: ;
    endcase
    push_order = push_applied_order - 1;
  endfunction

  function automatic void write_accepted(logic [11:0] address);
    if ({address[11:2], 2'b00} != ADDR_CMD || !push_waiting) return;
    push_waiting = 0;
    if (push_apply) begin
      apply_push(push_command_word, push_stored);
      push_applied = 1;
      push_applied_order = push_order;
    end
  endfunction

  function automatic bit hazard_before(logic [31:0] command);
    if (allow_hazard || !previous_valid) return 0;
    if (previous_command[2:0] != OP_ACTION_WRITE) return 0;
    if (previous_command[23:16] != command[23:16] || previous_command[5:3] != command[5:3]) return 0;
    if (command[2:0] == OP_ACTION_WRITE || command[2:0] == OP_ACTION_READ) return previous_command[8:7] == command[8:7];
    return 0;
  endfunction

  function automatic bit entry_after_action(logic [31:0] command, logic [127:0] stored);
    bucket_state_t state;
    int            word;
    if (!previous_valid || previous_command[2:0] != OP_ACTION_WRITE || command[2:0] != OP_ENTRY_WRITE) return 0;
    if (previous_command[23:16] != command[23:16] || previous_command[5:3] != command[5:3]) return 0;
    if (previous_command[8:7] != command[8:7]) return 0;
    word = int'(command[8:7]);
    state = last_state(int'(command[5:3]), int'(command[23:16]));
    state.word[2 * word] = stored[63:0];
    state.word[2 * word + 1] = stored[127:64];
    state.word_known[word] = 1'b1;
    return way_visible(state, int'(previous_command[8:6]), visible_versions());
  endfunction

  // ==========================================================================
  // Table contents
  // ==========================================================================

  logic [56:0] plan_entry  [WAYS];
  logic [63:0] plan_action [WAYS];

  function automatic void plan_random_bucket(int bank, int bucket);
    int          roll;
    int          source;
    int          pipeline;
    logic [1:0]  live;
    logic [5:0]  tag;
    for (int w = 0; w < WAYS; w++) begin
      roll = random_below(100);
      plan_action[w] = random64();
      source = -1;
      if (w > 0 && roll >= 15 && roll < 25) begin
        for (int v = 0; v < w; v++) if (plan_entry[v][56] && source < 0 && random_below(2) == 0) source = v;
      end
      if (roll < 15) begin
        plan_entry[w] = '0;
      end else if (source >= 0) begin
        plan_entry[w] = make_entry(1'b1, 2'b11, plan_entry[source][53:48], plan_entry[source][47:0]);
      end else begin
        pipeline = random_below(8);
        tag = table_tag(pipeline, slot_of(bank, pipeline));
        roll = random_below(100);
        live = (roll < 60) ? 2'b11 : (roll < 75) ? 2'b01 : (roll < 90) ? 2'b10 : 2'b00;
        plan_entry[w] = make_entry(1'b1, live, tag, key_for(tag, bucket));
      end
    end
  endfunction

  function automatic void add_probes(int bank, int bucket);
    int pipeline;
    logic [5:0] tag;
    for (int w = 0; w < WAYS; w++)
      if (plan_entry[w][56] && plan_entry[w][55:54] != 2'b00) begin
        hit_probes[plan_entry[w][53:48]].push_back(plan_entry[w][47:0]);
        miss_probes[plan_entry[w][53:48]].push_back(plan_entry[w][47:0] ^ same_bucket_change(-1, -1));
        if (plan_entry[w][55:54] == 2'b11) sure_probes[plan_entry[w][53:48]].push_back(plan_entry[w][47:0]);
      end
    for (pipeline = 0; pipeline < 8; pipeline++) begin
      tag = table_tag(pipeline, slot_of(bank, pipeline));
      miss_probes[tag].push_back(key_for(tag, bucket));
    end
  endfunction

  function automatic int free_bucket(int bank);
    int bucket;
    for (int attempt = 0; attempt < 64; attempt++) begin
      bucket = random_below(BUCKETS);
      if (!in_use[bank][bucket]) begin
        in_use[bank][bucket] = 1;
        return bucket;
      end
    end
    for (bucket = 0; bucket < BUCKETS; bucket++)
      if (!in_use[bank][bucket]) begin
        in_use[bank][bucket] = 1;
        return bucket;
      end
    fail("no free bucket");
    return 0;
  endfunction

  // an even bucket and the odd one above it
  function automatic int free_pair(int bank);
    int bucket;
    for (int attempt = 0; attempt < 256; attempt++) begin
      bucket = (attempt < 64) ? 2 * random_below(BUCKETS / 2) : 2 * (attempt - 64);
      if (bucket < BUCKETS && !in_use[bank][bucket] && !in_use[bank][bucket + 1]) begin
        in_use[bank][bucket] = 1;
        in_use[bank][bucket + 1] = 1;
        return bucket;
      end
    end
    fail("no free bucket pair");
    return 0;
  endfunction

  logic [56:0] setup_entry  [$];
  logic [63:0] setup_action [$];
  int          setup_place  [$];

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void assert_core_reset();
    rst_n = 1'b0;
    core_low = 1;
    for (int e = edge_count - (LATENCY - 2); e <= edge_count + 1; e++)
      for (int lane = 0; lane < LANES; lane++)
        if (ring[e % RING][lane].sampled == e) ring[e % RING][lane].allow_zero = 1;
    core_reset_model = 1;
    sticky_change_edge[0] = edge_count;
    cmd_error_model = UNKNOWN;
    idle_request_model = UNKNOWN;
    read_active = 0;
    previous_valid = 0;
  endfunction

  function automatic void release_core_reset();
    rst_n = 1'b1;
    core_low = 0;
    core_rise_edge = edge_count;
    slot_state = SLOT_UNKNOWN;
    pending_commits.delete();
    if (judge_from == 1 << 30) judge_from = core_rise_edge + 1;
  endfunction

  // The slave must be quiet from the third ctl_clk edge after the fall, and
  // ctl_clk rises with the odd clk edges.
  function automatic void assert_control_reset();
    ctl_rst_n = 1'b0;
    control_quiet_edge = edge_count + ((edge_count % 2 == 1) ? 2 : 1) + 4;
  endfunction

  function automatic void release_control_reset();
    ctl_rst_n = 1'b1;
    control_rise_edge = edge_count;
    write_outstanding = 0;
    read_outstanding = 0;
    command_data = '{default: '0};
    err_armed = 0;
    err_mask = '0;
    retire_model = 1024;
    read_active = 0;
    if (core_low) core_reset_model = 1;
    else if (edge_count < core_rise_edge + 24) core_reset_model = UNKNOWN;
    else core_reset_model = 0;
    cmd_error_model = 0;
    idle_request_model = 0;
    for (int i = 0; i < 3; i++) sticky_change_edge[i] = edge_count;
  endfunction

  // ==========================================================================
  // Bucket choice and the watched key
  // ==========================================================================

  function automatic bit special_bucket(int bank, int bucket);
    return (bank == 7 && bucket == 255) || (bank == 0 && bucket == watch_bucket && watch_prepared);
  endfunction

  function automatic int random_known_bucket(int bank);
    int choices [$];
    for (int k = 0; k < BUCKETS; k++)
      if (in_use[bank][k] && last_state(bank, k).word_known == '1 && !unresolved[bank][k] && !special_bucket(bank, k))
        choices.push_back(k);
    if (choices.size() == 0) return -1;
    return choices[random_below(choices.size())];
  endfunction

  // the idle cycle of the given position at or after an edge
  function automatic int idle_at_or_after(int edge_number, int position);
    int seen;
    seen = 0;
    foreach (idle_edges[i])
      if (idle_edges[i] >= edge_number) begin
        seen++;
        if (seen == position) return idle_edges[i];
      end
    return 1 << 30;
  endfunction

  // The watched key is looked up in the first cycle after each idle cycle, and
  // its first changed answer therefore names the idle cycle that carried the write.
  function automatic int watched_issue_edge(logic hit, logic [63:0] action);
    for (int i = 0; i < watch_edges.size(); i++)
      if (watch_responses[i][64] == hit && (!hit || watch_responses[i][63:0] == action)) return watch_edges[i] - 1;
    return -1;
  endfunction

  // ==========================================================================
  // Software
  // ==========================================================================

  // The software runs as class methods because the simulator compiles those once,
  // where module tasks would be copied into every call site.
  class Software;

    // ==========================================================================
    // Reference checks
    // ==========================================================================

    task automatic check_reference();
      logic [47:0] key;
      logic [56:0] data;
      logic [56:0] decoded;
      logic [63:0] word;
      int          outcome;
      if (column[0] != 6'b000011 || column[1] != 6'b000101 || column[56] != 6'b111111)
        fail("code columns differ from the specification's examples");
      if (encode_entry('0) != 64'd0) fail("the empty entry does not encode to zero");
      for (int trial = 0; trial < 8; trial++) begin
        key = random_key();
        if (bucket_of(6'(trial), key) != bucket_of(6'(trial), key ^ same_bucket_change(trial, -1)))
          fail("a four-bit key change moved the bucket");
        if (bucket_of(6'(trial), key) != bucket_of(6'(trial), key ^ local_change(5 * trial)))
          fail("a shifted polynomial moved the bucket");
      end
      for (int trial = 0; trial < 16; trial++) begin
        data = {random64(), random64()};
        word = encode_entry(data);
        if (decode_word(word, decoded) != 0 || decoded != data) fail("clean codeword does not decode");
        for (int i = 0; i < 64; i++) begin
          outcome = decode_word(word ^ (64'd1 << i), decoded);
          if (outcome != 1 || decoded != data) fail($sformatf("single error in bit %0d not corrected", i));
          outcome = decode_word(word ^ (64'd1 << i) ^ (64'd1 << ((i + 1 + trial) % 64)), decoded);
          if (outcome != 2) fail($sformatf("double error at bit %0d not detected", i));
        end
      end
    endtask

    // Python model vectors
    task automatic check_model_vectors();
      int          file;
      int          count;
      int          fields;
      int          lines;
      string       text;
      logic [7:0]  tag;
      logic [47:0] key;
      logic [7:0]  bucket;
      logic [63:0] codeword;
      file = $fopen("tests/cases/model_vectors.txt", "r");
      if (file == 0) begin
        fail("tests/cases/model_vectors.txt cannot be read");
        return;
      end
      lines = 0;
      count = 0;
      while (!$feof(file)) begin
        text = "";
        if ($fgets(text, file) == 0) break;
        lines++;
        if (text.len() == 0 || text.getc(0) == "#") continue;
        fields = $sscanf(text, "%h %h %h %h", tag, key, bucket, codeword);
        if (fields <= 0) continue;
        if (fields != 4) begin
          fail($sformatf("model vector line %0d is malformed", lines));
          continue;
        end
        count++;
        if (tag[7:6] != 2'b00) fail($sformatf("model vector line %0d: tag %h is wider than 6 bits", lines, tag));
        if (bucket_of(tag[5:0], key) != bucket)
          fail($sformatf("model vector line %0d: bucket %h, bench %h", lines, bucket, bucket_of(tag[5:0], key)));
        if (encode_entry(make_entry(1'b1, 2'b11, tag[5:0], key)) != codeword)
          fail($sformatf("model vector line %0d: codeword %h, bench %h", lines, codeword,
                         encode_entry(make_entry(1'b1, 2'b11, tag[5:0], key))));
      end
      $fclose(file);
      if (count == 0) fail("tests/cases/model_vectors.txt holds no vectors");
      else note($sformatf("%0d model vectors agree", count));
    endtask

    task automatic clear_model();
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < BUCKETS; k++) begin
          history[b][k].delete();
          low_index[b][k] = 0;
          seen_index[b][k] = 0;
          unresolved[b][k] = 0;
          in_use[b][k] = 0;
          is_dirty[b][k] = 0;
        end
      dirty.delete();
    endtask

    // ==========================================================================
    // Register access
    // ==========================================================================

    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input int wanted_reply = EXPECT_AUTO, input logic [3:0] strobe = 4'hF);
      logic [1:0] reply;
      bit         abandoned;
      int         wanted;
      wanted = wanted_reply;
      if (wanted == EXPECT_AUTO) wanted = (strobe == 4'hF && writable(address)) ? EXPECT_OKAY : EXPECT_SLVERR;
      axi_write(address, data, strobe, reply, abandoned);
      if (abandoned) begin
        fail($sformatf("write of %h to %h was abandoned", data, address));
        return;
      end
      if (wanted == EXPECT_OKAY && reply != OKAY) fail($sformatf("write of %h to %h answered %b, expected OKAY", data, address, reply));
      if (wanted == EXPECT_SLVERR && reply != SLVERR) fail($sformatf("write of %h to %h answered %b, expected SLVERR", data, address, reply));
      if (reply == OKAY) apply_register_write(address, data);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data, input int wanted_reply = EXPECT_AUTO);
      logic [1:0] reply;
      bit         abandoned;
      int         wanted;
      wanted = wanted_reply;
      if (wanted == EXPECT_AUTO) wanted = readable(address) ? EXPECT_OKAY : EXPECT_SLVERR;
      axi_read(address, data, reply, abandoned);
      if (abandoned) begin
        fail($sformatf("read of %h was abandoned", address));
        return;
      end
      if (wanted == EXPECT_OKAY && reply != OKAY) fail($sformatf("read of %h answered %b, expected OKAY", address, reply));
      if (wanted == EXPECT_SLVERR && (reply != SLVERR || data != 32'd0))
        fail($sformatf("read of %h answered %b with %h, expected SLVERR with zero data", address, reply, data));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] data;
      read_register(address, data);
      if (data != value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
    endtask

    task automatic read_status(output logic [31:0] status);
      int start;
      start = edge_count;
      read_register(ADDR_STATUS, status);
      if (status[15:8] != 8'd0 || status[31:25] != 7'd0) fail($sformatf("STATUS reserved bits set: %h", status));
      if (status[24:16] > 9'd256) fail($sformatf("QUEUE_COUNT %0d is over 256", status[24:16]));
      if (!version_seen(status[BIT_ACTIVE_VERSION], start - 2, edge_count))
        fail($sformatf("STATUS.ACTIVE_VERSION %b does not follow the port", status[BIT_ACTIVE_VERSION]));
      check_sticky(status, start, BIT_CORE_RESET, 0, core_reset_model, "CORE_RESET");
      check_sticky(status, start, BIT_CMD_ERROR, 1, cmd_error_model, "CMD_ERROR");
      check_sticky(status, start, BIT_IDLE_REQUEST, 2, idle_request_model, "IDLE_REQUEST");
    endtask

    task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
      logic [31:0] status;
      read_status(status);
      if ((status & mask) != (value & mask)) fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
    endtask

    task automatic clear_status(input logic [31:0] bits);
      write_register(ADDR_STATUS, bits);
    endtask

    task automatic program_retire(int cycles);
      write_register(ADDR_RETIRE_CYCLES, 32'(cycles));
    endtask

    // ==========================================================================
    // Commands
    // ==========================================================================

    task automatic set_command_data(input logic [31:0] data [4], input int count);
      for (int i = 0; i < count; i++)
        if (command_data[i] != data[i]) write_register(ADDR_CMD_DATA0 + 12'(4 * i), data[i]);
    endtask

    task automatic push_raw(input logic [31:0] command, input logic [127:0] stored, input int wanted_reply, output logic [1:0] reply);
      int          wanted;
      bit          abandoned;
      logic [31:0] saved [4];
      wanted = wanted_reply;
      if (wanted == EXPECT_AUTO) begin
        if (command_malformed(command)) wanted = EXPECT_SLVERR;
        else if (core_reset_model == 1) wanted = EXPECT_SLVERR;
        else if (core_reset_model == UNKNOWN) wanted = EXPECT_EITHER;
        else if ((command[2:0] == OP_ENTRY_READ || command[2:0] == OP_ACTION_READ) && read_active) wanted = EXPECT_SLVERR;
        else wanted = EXPECT_OKAY;
      end
      if (wanted != EXPECT_SLVERR && !command_malformed(command) && (hazard_before(command) || entry_after_action(command, stored))) begin
        saved = command_data;
        push_filler();
        set_command_data(saved, 4);
      end
      push_waiting = 1;
      push_apply = wanted != EXPECT_SLVERR;
      push_applied = 0;
      push_command_word = command;
      push_stored = stored;
      axi_write(ADDR_CMD, command, 4'hF, reply, abandoned);
      push_waiting = 0;
      last_push_edge = edge_count;
      if (abandoned) begin
        reply = 2'b11;
        return;
      end
      if (reply == SLVERR) begin
        cmd_error_model = 1;
        sticky_change_edge[1] = edge_count;
        if (push_applied) revert_push(command);
      end
      if (wanted == EXPECT_OKAY && reply != OKAY)
        fail($sformatf("push of command %h answered %b, expected OKAY", command, reply));
      if (wanted == EXPECT_SLVERR && reply != SLVERR)
        fail($sformatf("push of command %h answered %b, expected SLVERR", command, reply));
    endtask

    // Pushes an ACTION_WRITE to a scratch bucket that no lookup reads, between two
    // commands that must not be adjacent. Consecutive fillers use different macros.
    task automatic push_filler();
      logic [31:0] data [4];
      logic [1:0]  reply;
      logic [31:0] command;
      bit          abandoned;
      data = '{default: '0};
      set_command_data(data, 2);
      filler_way = !filler_way;
      command = command_word(OP_ACTION_WRITE, 7, filler_way ? 2 : 0, 255);
      push_waiting = 1;
      push_apply = 1;
      push_applied = 0;
      push_command_word = command;
      push_stored = '0;
      axi_write(ADDR_CMD, command, 4'hF, reply, abandoned);
      push_waiting = 0;
      last_push_edge = edge_count;
      if (abandoned || reply != OKAY) fail($sformatf("filler push answered %b", reply));
    endtask

    task automatic push_entry_write(input int bank, input int bucket, input int word, input logic [56:0] low_entry,
                                    input logic [56:0] high_entry, input int wanted_reply = EXPECT_AUTO);
      logic [31:0]  data [4];
      logic [127:0] stored;
      logic [1:0]   reply;
      data[0] = low_entry[31:0];
      data[1] = {7'd0, low_entry[56:32]};
      data[2] = high_entry[31:0];
      data[3] = {7'd0, high_entry[56:32]};
      set_command_data(data, 4);
      stored = {encode_entry(high_entry), encode_entry(low_entry)};
      if (err_armed) stored = stored ^ err_mask;
      push_raw(command_word(OP_ENTRY_WRITE, bank, 2 * word, bucket), stored, wanted_reply, reply);
    endtask

    task automatic push_action_write(input int bank, input int bucket, input int way, input logic [63:0] action,
                                     input int wanted_reply = EXPECT_AUTO);
      logic [31:0] data [4];
      logic [1:0]  reply;
      data[0] = action[31:0];
      data[1] = action[63:32];
      data[2] = command_data[2];
      data[3] = command_data[3];
      set_command_data(data, 2);
      push_raw(command_word(OP_ACTION_WRITE, bank, way, bucket), {64'd0, action}, wanted_reply, reply);
    endtask

    task automatic push_read(input logic [2:0] opcode, input int bank, input int bucket, input int word,
                             input int wanted_reply = EXPECT_AUTO);
      logic [1:0] reply;
      push_raw(command_word(opcode, bank, 2 * word, bucket), '0, wanted_reply, reply);
    endtask

    task automatic push_commit(input int wanted_reply = EXPECT_AUTO);
      logic [1:0] reply;
      push_raw(command_word(OP_COMMIT, 0, 0, 0), '0, wanted_reply, reply);
    endtask

    // ==========================================================================
    // Waits on the engine
    // ==========================================================================

    task automatic wait_engine_idle(input int limit = 20000);
      logic [31:0] status;
      int          start;
      start = edge_count;
      while (edge_count < last_push_edge + 12) @(tick);
      forever begin
        read_status(status);
        if (!status[BIT_ENGINE_BUSY] && status[24:16] == 9'd0) break;
        if (edge_count - start > limit) begin
          fail($sformatf("engine still busy after %0d cycles (STATUS %h)", limit, status));
          return;
        end
        wait_cycles(8);
      end
      settle_all();
      start = edge_count;
      while (pending_commits.size() > 0 && edge_count < start + 24) @(tick);
      if (pending_commits.size() > 0) begin
        fail("the engine is idle but a COMMIT never changed active_version");
        pending_commits.delete();
      end
    endtask

    task automatic wait_flips(input int limit = 20000);
      int start;
      start = edge_count;
      while (pending_commits.size() > 0) begin
        if (edge_count - start > limit) begin
          fail("COMMIT did not change active_version in time");
          pending_commits.delete();
          return;
        end
        @(tick);
      end
    endtask

    task automatic wait_commit_done(input int limit = 20000);
      logic [31:0] status;
      int          start;
      start = edge_count;
      wait_flips(limit);
      forever begin
        read_status(status);
        if (!status[BIT_COMMIT_BUSY]) break;
        if (edge_count - start > limit) begin
          fail("COMMIT_BUSY did not clear");
          return;
        end
        wait_cycles(8);
      end
    endtask

    task automatic read_back(output logic [127:0] data, input int limit = 4000);
      logic [31:0] status;
      logic [31:0] part;
      int          start;
      start = edge_count;
      data = '0;
      forever begin
        read_status(status);
        if (status[BIT_READ_VALID]) break;
        if (edge_count - start > limit) begin
          fail("READ_VALID did not rise");
          read_active = 0;
          return;
        end
        wait_cycles(4);
      end
      for (int i = 0; i < 4; i++) begin
        read_register(ADDR_READ_DATA0 + 12'(4 * i), part);
        data[32 * i +: 32] = part;
      end
      read_active = 0;
    endtask

    task automatic check_read_back(input string what);
      logic [127:0] data;
      logic [127:0] expect_value;
      logic [1:0]   known;
      expect_value = read_expect;
      known = read_known;
      read_back(data);
      if (known[0] && data[63:0] != expect_value[63:0])
        fail($sformatf("%s: read-back bits 63:0 %h, expected %h", what, data[63:0], expect_value[63:0]));
      if (known[1] && data[127:64] != expect_value[127:64])
        fail($sformatf("%s: read-back bits 127:64 %h, expected %h", what, data[127:64], expect_value[127:64]));
    endtask

    // ==========================================================================
    // Table contents
    // ==========================================================================

    task automatic push_plan_actions(input int bank, input int bucket);
      for (int w = 0; w < WAYS; w++)
        if (plan_entry[w][56]) push_action_write(bank, bucket, w, plan_action[w]);
    endtask

    task automatic push_plan_entries(input int bank, input int bucket);
      for (int m = 0; m < WORDS; m++) push_entry_write(bank, bucket, m, plan_entry[2 * m], plan_entry[2 * m + 1]);
    endtask

    // actions, then entry words
    task automatic write_bucket(input int bank, input int bucket);
      in_use[bank][bucket] = 1;
      push_plan_actions(bank, bucket);
      push_plan_entries(bank, bucket);
      add_probes(bank, bucket);
    endtask

    task automatic setup_tables(input int buckets_per_bank);
      int place;
      setup_entry.delete();
      setup_action.delete();
      setup_place.delete();
      for (int b = 0; b < BANKS; b++)
        for (int n = 0; n < buckets_per_bank; n++) begin
          place = b * BUCKETS + free_bucket(b);
          plan_random_bucket(b, place % BUCKETS);
          setup_place.push_back(place);
          for (int w = 0; w < WAYS; w++) begin
            setup_entry.push_back(plan_entry[w]);
            setup_action.push_back(plan_action[w]);
          end
        end
      // Actions go one way of every bucket at a time, to keep two writes to one
      // action word apart.
      for (int n = 0; n < WAYS; n++)
        for (int i = 0; i < setup_place.size(); i++)
          if (setup_entry[i * WAYS + (2 * n) % WAYS + n / 2][56])
            push_action_write(setup_place[i] / BUCKETS, setup_place[i] % BUCKETS, (2 * n) % WAYS + n / 2,
                              setup_action[i * WAYS + (2 * n) % WAYS + n / 2]);
      for (int i = 0; i < setup_place.size(); i++) begin
        for (int w = 0; w < WAYS; w++) plan_entry[w] = setup_entry[i * WAYS + w];
        push_plan_entries(setup_place[i] / BUCKETS, setup_place[i] % BUCKETS);
        add_probes(setup_place[i] / BUCKETS, setup_place[i] % BUCKETS);
      end
    endtask

    // Clears an entry word with a live way, which makes a lost or an extra write
    // visible to lookups.
    task automatic push_observable_change();
      int            bank;
      int            bucket;
      bucket_state_t state;
      for (int attempt = 0; attempt < 200; attempt++) begin
        bank = random_below(8);
        bucket = random_known_bucket(bank);
        if (bucket < 0) continue;
        state = last_state(bank, bucket);
        for (int m = 0; m < WORDS; m++)
          if (way_visible(state, 2 * m, 2'b11) || way_visible(state, 2 * m + 1, 2'b11)) begin
            push_entry_write(bank, bucket, m, '0, '0);
            return;
          end
      end
      fail("no bucket holds a live way");
    endtask

    // Writes an entry word again with its own entries
    task automatic push_rewrite();
      int          bank;
      int          bucket;
      int          word;
      logic [56:0] low_entry;
      logic [56:0] high_entry;
      bank = random_below(8);
      bucket = random_known_bucket(bank);
      if (bucket < 0) return;
      word = random_below(WORDS);
      void'(decode_word(last_state(bank, bucket).word[2 * word], low_entry));
      void'(decode_word(last_state(bank, bucket).word[2 * word + 1], high_entry));
      push_entry_write(bank, bucket, word, low_entry, high_entry);
    endtask

    task automatic write_random_free_action();
      int            bank;
      int            bucket;
      bucket_state_t state;
      for (int attempt = 0; attempt < 200; attempt++) begin
        bank = random_below(8);
        bucket = random_known_bucket(bank);
        if (bucket < 0) continue;
        state = last_state(bank, bucket);
        for (int w = 0; w < WAYS; w++)
          if (!way_visible(state, w, 2'b11)) begin
            push_action_write(bank, bucket, w, random64());
            return;
          end
      end
      fail("no bucket has a free way");
    endtask

    // ==========================================================================
    // Power-up and traffic
    // ==========================================================================

    // Both resets are low from time 0. With ctl_rst_n released first, the run
    // releases rst_n itself.
    task automatic power_up(input int order);
      wait_cycles(1);
      while (ctl_clk !== 1'b1) @(tick);
      case (order)
        POWER_CONTROL_FIRST: begin
          wait_cycles(16);
          release_control_reset();
        end
        POWER_MINIMUM: begin
          wait_cycles(16);
          release_core_reset();
          release_control_reset();
        end
        default: begin
          wait_cycles(24);
          release_core_reset();
          wait_cycles(32);
          release_control_reset();
        end
      endcase
      wait_cycles(2);
    endtask

    task automatic start_traffic(input int percent, input bit stamp);
      valid_percent = percent;
      stamp_version = stamp;
      traffic_on = 1;
    endtask

    task automatic wait_frame_start();
      do @(tick); while (idle_slot !== 1'b1);
    endtask

    task automatic freeze_engine();
      idle_mode = IDLE_NEVER;
    endtask

    task automatic resume_frames();
      frame_position = 0;
      idle_mode = IDLE_PERIODIC;
    endtask

    // one write, then polling
    task automatic clear_core_reset(input bit must_be_set = 1);
      logic [31:0] status;
      int          reads;
      while (edge_count < core_rise_edge + 24) @(tick);
      read_status(status);
      if (must_be_set && !status[BIT_CORE_RESET]) fail("CORE_RESET is not set after rst_n");
      write_register(ADDR_STATUS, 32'h1);
      reads = 0;
      do begin
        read_status(status);
        reads++;
      end while (status[BIT_CORE_RESET] && reads < 8);
      if (status[BIT_CORE_RESET]) fail("one W1C write did not clear CORE_RESET");
    endtask

    // ==========================================================================
    // Watched key
    // ==========================================================================

    task automatic prepare_watch();
      watch_bucket = free_bucket(0);
      watch_prepared = 1;
      watch_key = key_for(table_tag(0, 0), watch_bucket);
      watch_action = random64();
      watch_lane = 0;
      watch_slot = 0;
      push_action_write(0, watch_bucket, 0, watch_action);
      push_entry_write(0, watch_bucket, 1, '0, '0);
      push_entry_write(0, watch_bucket, 0, '0, '0);
    endtask

    task automatic arm_watch();
      watch_edges.delete();
      watch_responses.delete();
      watch_on = 1;
    endtask

    task automatic push_watch_hit();
      push_entry_write(0, watch_bucket, 0, make_entry(1'b1, 2'b11, table_tag(0, 0), watch_key), '0);
    endtask

    task automatic push_watch_miss();
      push_entry_write(0, watch_bucket, 0, '0, '0);
    endtask

    task automatic wait_watch(input logic hit, input logic [63:0] action, input int limit);
      int start;
      start = edge_count;
      while (watched_issue_edge(hit, action) < 0 && edge_count < start + limit) @(tick);
      wait_cycles(LATENCY + 2);
    endtask

    // ==========================================================================
    // Workload run
    // ==========================================================================

    task automatic run_workload();
      int latency;
      int window;
      watchdog_cycles = 30000;
      program_retire(64);
      start_traffic(100, 0);
      setup_tables(4);
      wait_engine_idle();

      // latency of one request
      traffic_on = 0;
      wait_cycles(LATENCY + 4);
      shot_lane = 0;
      shot_armed = 1;
      while (shot_armed) @(tick);
      latency = -1;
      for (int i = 0; i < 2 * LATENCY; i++) begin
        @(tick);
        if (latency < 0 && response[shot_lane] !== 68'd0) latency = edge_count + 1 - shot_edge;
      end
      $display("FIGURE latency_cycles %0d", latency);
      if (latency != LATENCY) fail($sformatf("latency %0d cycles, the specification's is %0d", latency, LATENCY));

      // steady traffic window
      window = 2048;
      start_traffic(100, 0);
      wait_cycles(LATENCY + 4);
      measure_from = edge_count + 2;
      measure_to = measure_from + window;
      while (edge_count < measure_to + LATENCY + 1) @(tick);
      $display("FIGURE traffic_start_ns %0d", int'((real'(measure_from) - 0.5) * period_ns));
      $display("FIGURE traffic_end_ns %0d", int'((real'(measure_to) - 0.5) * period_ns));
      $display("FIGURE lookups_per_kcycle %0d", (measured_lookups * 1000) / window);
      if (measured_lookups * 1000 / window < 7500)
        fail($sformatf("%0d lookups in %0d cycles is under 7.5 per cycle", measured_lookups, window));

      // idle window
      traffic_on = 0;
      quiet_invalid = 1;
      wait_cycles(LATENCY + 4);
      $display("FIGURE idle_start_ns %0d", int'((real'(edge_count) + 0.5) * period_ns));
      wait_cycles(1024);
      $display("FIGURE idle_end_ns %0d", int'((real'(edge_count) + 0.5) * period_ns));
      quiet_invalid = 0;
    endtask

    // ==========================================================================
    // Updates run
    // ==========================================================================

    // hold before the watched write
    // The hold ends a few cycles after its nominal end, because a reset reaches
    // the engine through its synchronizer, so the bound is the idle cycle of the
    // watched write's queue position from 6 cycles after that end.
    task automatic check_issue(input string what, input int start, input int hold, input logic hit, input int position = 1);
      int issued;
      int latest;
      wait_watch(hit, watch_action, hold + 300);
      issued = watched_issue_edge(hit, watch_action);
      latest = idle_at_or_after(start + hold + 6, position);
      note($sformatf("%s: hold started at edge %0d, write issued in idle cycle %0d, at the latest %0d", what, start, issued, latest));
      if (issued < 0) fail($sformatf("%s: the write never reached its bucket", what));
      else if (issued < start + hold - 1)
        fail($sformatf("%s: write issued %0d cycles after the hold started, RETIRE_CYCLES was %0d", what, issued - start, hold));
      else if (issued > latest)
        fail($sformatf("%s: write issued in idle cycle %0d, after idle cycle %0d", what, issued, latest));
      watch_on = 0;
    endtask

    // STATUS at the end of a hold
    // A read taken on edge E shows the engine after edge E - 1, so the last read
    // inside the hold is taken on edge flip + hold. The slave takes a read only
    // after the data beat of the one before, on every other ctl_clk edge, so the
    // second pass starts one ctl_clk cycle later to read on the edges between.
    task automatic check_hold_end(input int hold, input int pass);
      logic [31:0] status;
      int          flip;
      int          last_held;
      int          taken;
      int          first_taken;
      bit          fell;
      program_retire(hold);
      push_commit();
      wait_flips();
      flip = flip_edges[$];
      last_held = flip + hold;
      while (edge_count < flip + 2 * pass || ctl_clk !== 1'b1) @(tick);

      first_taken = -1;
      fell = 0;
      while (!fell && edge_count < last_held + 40) begin
        read_status(status);
        taken = last_read_accept_edge;
        if (first_taken < 0) first_taken = taken;
        if (status[BIT_COMMIT_BUSY] && !status[BIT_ENGINE_BUSY])
          fail($sformatf("hold of %0d: STATUS %h read at edge %0d, %0d after the flip, has COMMIT_BUSY without ENGINE_BUSY",
                         hold, status, taken, taken - flip));
        else if (taken <= last_held && !(status[BIT_COMMIT_BUSY] && status[BIT_ENGINE_BUSY]))
          fail($sformatf("hold of %0d: STATUS %h read at edge %0d, %0d after the flip, is not busy inside the hold",
                         hold, status, taken, taken - flip));
        else if (taken > last_held && status[BIT_COMMIT_BUSY])
          fail($sformatf("hold of %0d: STATUS %h read at edge %0d, %0d after the flip, has COMMIT_BUSY after the hold",
                         hold, status, taken, taken - flip));
        fell = taken > last_held && !status[BIT_COMMIT_BUSY];
      end

      if (first_taken > last_held) fail($sformatf("hold of %0d: the first read came after the hold", hold));
      if (!fell) fail($sformatf("hold of %0d: COMMIT_BUSY did not fall", hold));
    endtask

    task automatic run_updates();
      int            bank_a;
      int            bank_b;
      int            bucket_a;
      int            bucket_b;
      logic [5:0]    tag_a;
      logic [5:0]    tag_b;
      logic [63:0]   old_a;
      logic [63:0]   old_b;
      logic [63:0]   new_a;
      logic [63:0]   new_b;
      logic          old_version;
      logic          new_version;
      int            bank;
      int            bucket;
      int            way;
      int            free_way;
      int            deleted_way;
      bucket_state_t state;
      logic [56:0]   data;
      logic [63:0]   action;
      logic [63:0]   old_action;
      logic [127:0]  word;
      int            changed [$];
      logic [56:0]   staged [$];
      logic [56:0]   normal [$];

      watchdog_cycles = 40000;
      axi_shuffle_percent = 20;
      program_retire(80);
      start_traffic(100, 1);

      // R9 tables
      ingress_lane = 1;
      ingress_slot = 2;
      egress_lane = 6;
      egress_slot = 1;
      bank_a = (ingress_lane + ingress_slot) % 8;
      bank_b = (egress_lane + egress_slot) % 8;
      tag_a = table_tag(ingress_lane, ingress_slot);
      tag_b = table_tag(egress_lane, egress_slot);
      bucket_a = free_bucket(bank_a);
      bucket_b = free_bucket(bank_b);
      ingress_key = key_for(tag_a, bucket_a);
      egress_key = key_for(tag_b, bucket_b);
      old_a = random64();
      old_b = random64();
      new_a = random64();
      new_b = random64();

      prepare_watch();
      setup_tables(2);
      push_action_write(bank_a, bucket_a, 0, old_a);
      push_action_write(bank_b, bucket_b, 0, old_b);
      push_entry_write(bank_a, bucket_a, 1, '0, '0);
      push_entry_write(bank_b, bucket_b, 1, '0, '0);
      push_entry_write(bank_a, bucket_a, 0, make_entry(1'b1, 2'b11, tag_a, ingress_key), '0);
      push_entry_write(bank_b, bucket_b, 0, make_entry(1'b1, 2'b11, tag_b, egress_key), '0);
      wait_engine_idle();

      // R9 change with packets
      pair_ingress.push_back(old_a);
      pair_egress.push_back(old_b);
      packets_on = 1;
      wait_cycles(200);
      old_version = version_model;
      new_version = !version_model;
      push_action_write(bank_a, bucket_a, 1, new_a);
      push_action_write(bank_b, bucket_b, 1, new_b);
      push_entry_write(bank_a, bucket_a, 0, make_entry(1'b1, old_version ? 2'b10 : 2'b01, tag_a, ingress_key),
                       make_entry(1'b1, new_version ? 2'b10 : 2'b01, tag_a, ingress_key));
      push_entry_write(bank_b, bucket_b, 0, make_entry(1'b1, old_version ? 2'b10 : 2'b01, tag_b, egress_key),
                       make_entry(1'b1, new_version ? 2'b10 : 2'b01, tag_b, egress_key));
      pair_ingress.push_back(new_a);
      pair_egress.push_back(new_b);
      wait_engine_idle();

      // write queued behind COMMIT
      freeze_engine();
      arm_watch();
      push_commit();
      push_watch_hit();
      resume_frames();
      wait_flips();
      check_issue("write behind a COMMIT", flip_edges[$], retire_model, 1'b1);
      wait_commit_done();

      // normalization after the hold
      push_entry_write(bank_a, bucket_a, 0, '0, make_entry(1'b1, 2'b11, tag_a, ingress_key));
      push_entry_write(bank_b, bucket_b, 0, '0, make_entry(1'b1, 2'b11, tag_b, egress_key));
      wait_engine_idle();
      wait_cycles(200);
      packets_on = 0;
      wait_cycles(80);
      if (packets_checked < 10) fail($sformatf("only %0d packets were checked", packets_checked));
      note($sformatf("%0d packets checked across the change", packets_checked));

      // RETIRE_CYCLES written during a hold
      program_retire(300);
      freeze_engine();
      arm_watch();
      push_commit();
      push_watch_miss();
      resume_frames();
      wait_flips();
      program_retire(0);
      check_issue("RETIRE_CYCLES written during a hold", flip_edges[$], 300, 1'b0);
      wait_commit_done();
      freeze_engine();
      arm_watch();
      push_commit();
      push_watch_hit();
      resume_frames();
      wait_flips();
      check_issue("RETIRE_CYCLES of 0", flip_edges[$], 0, 1'b1);
      wait_commit_done();

      // COMMIT_BUSY at the end of short holds
      // Ready delays are off while STATUS is read back to back.
      axi_shuffle_percent = 0;
      for (int hold = 11; hold <= 14; hold++)
        for (int pass = 0; pass < 2; pass++) check_hold_end(hold, pass);
      axi_shuffle_percent = 20;
      program_retire(80);

      // adds and deletes
      for (int round = 0; round < 3; round++) begin
        changed.delete();
        staged.delete();
        normal.delete();
        new_version = !version_model;
        for (int n = 0; n < 6; n++) begin
          bank = random_below(8);
          bucket = random_known_bucket(bank);
          if (bucket < 0 || (bank == bank_a && bucket == bucket_a) || (bank == bank_b && bucket == bucket_b)) continue;
          foreach (changed[i]) if (changed[i] == bank * BUCKETS + bucket) bucket = -1;
          if (bucket < 0) continue;
          state = last_state(bank, bucket);
          free_way = -1;
          deleted_way = -1;
          for (int w = 0; w < WAYS; w++) begin
            if (decode_word(state.word[w], data) != 0) free_way = -2;
            else if (!data[56] && free_way == -1) free_way = w;
          end
          if (free_way == -2) continue;
          for (int w = 0; w < WAYS; w++) begin
            void'(decode_word(state.word[w], data));
            if (w != free_way && data[56] && data[54 + int'(new_version)] && deleted_way < 0 && random_below(2) == 0) deleted_way = w;
          end
          changed.push_back(bank * BUCKETS + bucket);
          for (int w = 0; w < WAYS; w++) begin
            void'(decode_word(state.word[w], data));
            staged.push_back(data);
            normal.push_back(data);
          end
          if (free_way >= 0) begin
            way = random_below(8);
            data = make_entry(1'b1, new_version ? 2'b10 : 2'b01, table_tag(way, slot_of(bank, way)), 48'd0);
            data[47:0] = key_for(data[53:48], bucket);
            push_action_write(bank, bucket, free_way, random64());
            staged[staged.size() - WAYS + free_way] = data;
            data[55:54] = 2'b11;
            normal[normal.size() - WAYS + free_way] = data;
            hit_probes[data[53:48]].push_back(data[47:0]);
          end
          if (deleted_way >= 0) begin
            data = staged[staged.size() - WAYS + deleted_way];
            data[54 + int'(new_version)] = 1'b0;
            staged[staged.size() - WAYS + deleted_way] = data;
            normal[normal.size() - WAYS + deleted_way] = '0;
          end
        end
        foreach (changed[i])
          for (int m = 0; m < WORDS; m++)
            push_entry_write(changed[i] / BUCKETS, changed[i] % BUCKETS, m, staged[i * WAYS + 2 * m], staged[i * WAYS + 2 * m + 1]);
        push_commit();
        wait_commit_done();
        foreach (changed[i])
          for (int m = 0; m < WORDS; m++)
            push_entry_write(changed[i] / BUCKETS, changed[i] % BUCKETS, m, normal[i * WAYS + 2 * m], normal[i * WAYS + 2 * m + 1]);
        wait_engine_idle();
      end

      // COMMIT behind an ACTION_WRITE
      // The ACTION_WRITE goes to a way that only the new version sees.
      new_version = !version_model;
      bank = 5;
      bucket = free_bucket(bank);
      data = make_entry(1'b1, new_version ? 2'b10 : 2'b01, table_tag(5, 0), 48'd0);
      data[47:0] = key_for(data[53:48], bucket);
      push_entry_write(bank, bucket, 1, '0, '0);
      push_entry_write(bank, bucket, 0, '0, data);
      add_probes_for_entry(bank, bucket);
      focus_probes[data[53:48]].push_back(data[47:0]);
      focus_percent = 30;
      wait_engine_idle();
      push_action_write(bank, bucket, 1, random64());
      push_commit();
      wait_commit_done();
      wait_cycles(300);
      focus_percent = 0;

      // ACTION_READ after ACTION_WRITE
      bank = 1;
      bucket = free_bucket(bank);
      way = random_below(WAYS);
      push_entry_write(bank, bucket, 0, '0, '0);
      push_entry_write(bank, bucket, 1, '0, '0);
      old_action = random64();
      push_action_write(bank, bucket, way, old_action);
      push_action_write(bank, bucket, way ^ 1, random64());
      wait_engine_idle();
      action = random64();
      freeze_engine();
      allow_hazard = 1;
      push_action_write(bank, bucket, way, action);
      push_read(OP_ACTION_READ, bank, bucket, way / 2);
      allow_hazard = 0;
      wait_cycles(20);
      resume_frames();
      read_back(word);
      if (word[64 * (way % 2) +: 64] != old_action && word[64 * (way % 2) +: 64] != action)
        fail($sformatf("ACTION_READ right after an ACTION_WRITE returned %h, neither %h nor %h",
                       word[64 * (way % 2) +: 64], old_action, action));
      if (last_state(bank, bucket).action_known[2 * (way / 2) + 1 - way % 2]
          && word[64 * (1 - way % 2) +: 64] != last_state(bank, bucket).action[2 * (way / 2) + 1 - way % 2])
        fail("ACTION_READ right after an ACTION_WRITE changed the other half");
      push_read(OP_ACTION_READ, bank, bucket, way / 2);
      check_read_back("the ACTION_WRITE before a direct ACTION_READ");

      // two writes, one word
      bank = 6;
      bucket = free_bucket(bank);
      data = make_entry(1'b1, 2'b11, table_tag(6, 0), 48'd0);
      data[47:0] = key_for(data[53:48], bucket);
      push_action_write(bank, bucket, 0, random64());
      push_action_write(bank, bucket, 1, random64());
      push_entry_write(bank, bucket, 1, '0, '0);
      add_probes_for_entry(bank, bucket);
      wait_engine_idle();
      freeze_engine();
      push_entry_write(bank, bucket, 0, data, '0);
      push_entry_write(bank, bucket, 0, data, {data[56], 2'b01, data[53:0]});
      push_read(OP_ENTRY_READ, bank, bucket, 0);
      hit_probes[data[53:48]].push_back(data[47:0]);
      wait_cycles(20);
      resume_frames();
      check_read_back("second of two writes to one word");
      wait_engine_idle();
      wait_cycles(100);
    endtask

    function automatic void add_probes_for_entry(int bank, int bucket);
      logic [5:0] tag;
      for (int pipeline = 0; pipeline < 8; pipeline++) begin
        tag = table_tag(pipeline, slot_of(bank, pipeline));
        miss_probes[tag].push_back(key_for(tag, bucket));
      end
    endfunction

    // ==========================================================================
    // Register map and queue run
    // ==========================================================================

    task automatic register_map();
      logic [31:0] data;
      logic [11:0] unmapped [8];
      unmapped = '{12'h034, 12'h038, 12'h03C, 12'h050, 12'h054, 12'h0FC, 12'h400, 12'hFFC};

      expect_register(ADDR_ID, ID_VALUE);
      expect_register(ADDR_ID + 12'd3, ID_VALUE);
      expect_register(ADDR_RETIRE_CYCLES, 32'd1024);
      expect_register(ADDR_ERR_ARM, 32'd0);
      for (int i = 0; i < 4; i++) expect_register(ADDR_ERR_MASK0 + 12'(4 * i), 32'd0);
      for (int i = 0; i < 4; i++) expect_register(ADDR_CMD_DATA0 + 12'(4 * i), 32'd0);
      expect_register(ADDR_CMD, 32'd0);
      for (int i = 0; i < 4; i++) expect_register(ADDR_READ_DATA0 + 12'(4 * i), 32'd0);
      expect_status(32'h01FF_007F, 32'h0000_0000, "STATUS after power-up");

      foreach (unmapped[i]) read_register(unmapped[i], data, EXPECT_SLVERR);
      foreach (unmapped[i]) write_register(unmapped[i], 32'hFFFF_FFFF, EXPECT_SLVERR);
      write_register(ADDR_ID, 32'h0, EXPECT_SLVERR);
      for (int i = 0; i < 4; i++) write_register(ADDR_READ_DATA0 + 12'(4 * i), 32'hFFFF_FFFF, EXPECT_SLVERR);
      expect_register(ADDR_ID, ID_VALUE);

      // partial strobes change nothing
      write_register(ADDR_RETIRE_CYCLES, 32'd5, EXPECT_SLVERR, 4'b0001);
      write_register(ADDR_RETIRE_CYCLES, 32'd5, EXPECT_SLVERR, 4'b0111);
      write_register(ADDR_RETIRE_CYCLES, 32'd5, EXPECT_SLVERR, 4'b0000);
      expect_register(ADDR_RETIRE_CYCLES, 32'd1024);

      // unused address bits, widths
      write_register(ADDR_RETIRE_CYCLES + 12'd3, 32'h123);
      expect_register(ADDR_RETIRE_CYCLES + 12'd2, 32'h123);
      write_register(ADDR_RETIRE_CYCLES, 32'hFFFF_FFFF);
      expect_register(ADDR_RETIRE_CYCLES, 32'h000F_FFFF);
      write_register(ADDR_ERR_ARM, 32'hFFFF_FFFE);
      expect_register(ADDR_ERR_ARM, 32'd0);
      write_register(ADDR_ERR_ARM, 32'hFFFF_FFFF);
      expect_register(ADDR_ERR_ARM, 32'd1);
      write_register(ADDR_ERR_ARM, 32'd0);
      expect_register(ADDR_ERR_ARM, 32'd0);
      for (int i = 0; i < 4; i++) begin
        data = random32();
        write_register(ADDR_ERR_MASK0 + 12'(4 * i), data);
        write_register(ADDR_CMD_DATA0 + 12'(4 * i), ~data);
      end
      for (int i = 0; i < 4; i++) begin
        expect_register(ADDR_ERR_MASK0 + 12'(4 * i), err_mask[32 * i +: 32]);
        expect_register(ADDR_CMD_DATA0 + 12'(4 * i), command_data[i]);
        write_register(ADDR_ERR_MASK0 + 12'(4 * i), 32'd0);
      end

      // writes to STATUS
      write_register(ADDR_STATUS, 32'h0000_0000);
      write_register(ADDR_STATUS, 32'hFFFF_FFF8);
      expect_status(32'h01FF_007F, 32'h0000_0000, "STATUS after writes to read-only bits");

      // concurrent read and write
      fork
        write_register(ADDR_ERR_MASK0, 32'hA5A5_5A5A);
        expect_register(ADDR_ID, ID_VALUE);
      join
      expect_register(ADDR_ERR_MASK0, 32'hA5A5_5A5A);
      write_register(ADDR_ERR_MASK0, 32'd0);
    endtask

    task automatic run_queue();
      logic [31:0]  data [4];
      logic [1:0]   reply;
      logic [31:0]  malformed [$];
      int           bank;
      int           bucket;
      int           target;
      int           first_bucket;
      logic [56:0]  entry;

      watchdog_cycles = 30000;
      axi_shuffle_percent = 30;
      register_map();
      program_retire(48);
      start_traffic(100, 0);
      setup_tables(1);
      bank = 4;
      bucket = free_bucket(bank);
      entry = make_entry(1'b1, 2'b11, table_tag(4, 0), 48'd0);
      entry[47:0] = key_for(entry[53:48], bucket);
      push_action_write(bank, bucket, 0, random64());
      push_entry_write(bank, bucket, 1, '0, '0);
      push_entry_write(bank, bucket, 0, entry, '0);
      hit_probes[entry[53:48]].push_back(entry[47:0]);
      add_probes_for_entry(bank, bucket);
      wait_engine_idle();

      // malformed commands
      freeze_engine();
      malformed = '{
        command_word(3'd0, 0, 0, 0), command_word(3'd6, 0, 0, 0), command_word(3'd7, 1, 2, 3),
        command_word(OP_ACTION_WRITE, bank, 0, bucket) | 32'h0100_0000,
        command_word(OP_ACTION_WRITE, bank, 0, bucket) | 32'h8000_0000,
        command_word(OP_ACTION_WRITE, bank, 0, bucket) | 32'h0000_0200,
        command_word(OP_ACTION_WRITE, bank, 0, bucket) | 32'h0000_8000,
        command_word(OP_ACTION_WRITE, bank, 4, bucket), command_word(OP_ACTION_WRITE, bank, 7, bucket),
        command_word(OP_ENTRY_WRITE, bank, 1, bucket), command_word(OP_ENTRY_WRITE, bank, 6, bucket),
        command_word(OP_ENTRY_READ, bank, 3, bucket), command_word(OP_ACTION_READ, bank, 1, bucket),
        command_word(OP_ACTION_READ, bank, 5, bucket),
        command_word(OP_COMMIT, 1, 0, 0), command_word(OP_COMMIT, 0, 2, 0), command_word(OP_COMMIT, 0, 0, 5),
        command_word(OP_COMMIT, 0, 1, 0)
      };
      data[0] = 32'hFFFF_FFFF;
      data[1] = 32'h01FF_FFFF;
      data[2] = 32'hFFFF_FFFF;
      data[3] = 32'h01FF_FFFF;
      set_command_data(data, 4);
      foreach (malformed[i]) begin
        if (!command_malformed(malformed[i])) fail($sformatf("bench list holds a well-formed command %h", malformed[i]));
        push_raw(malformed[i], '0, EXPECT_AUTO, reply);
        expect_status(32'h01FF_0002, 32'h0000_0002, $sformatf("after malformed command %h", malformed[i]));
        clear_status(32'h2);
      end
      for (int bit_index = 25; bit_index < 32; bit_index += 6) begin
        data[1] = 32'h01FF_FFFF | (32'd1 << bit_index);
        data[3] = 32'h01FF_FFFF;
        set_command_data(data, 4);
        push_raw(command_word(OP_ENTRY_WRITE, bank, 0, bucket), '0, EXPECT_SLVERR, reply);
        data[1] = 32'h01FF_FFFF;
        data[3] = 32'h01FF_FFFF | (32'd1 << bit_index);
        set_command_data(data, 4);
        push_raw(command_word(OP_ENTRY_WRITE, bank, 0, bucket), '0, EXPECT_SLVERR, reply);
      end
      expect_status(32'h01FF_0000, 32'h0000_0000, "queue after malformed commands");
      clear_status(32'h2);

      // CMD with partial strobes
      data[1] = 32'h0;
      data[3] = 32'h0;
      set_command_data(data, 4);
      write_register(ADDR_CMD, command_word(OP_ENTRY_WRITE, bank, 0, bucket), EXPECT_SLVERR, 4'b1110);
      write_register(ADDR_CMD, command_word(OP_ENTRY_WRITE, bank, 0, bucket), EXPECT_SLVERR, 4'b0000);
      expect_status(32'h01FF_0002, 32'h0000_0000, "after CMD writes with partial strobes");

      // full queue
      // The last two of the 256 writes go to one word and show the queue order.
      data = '{default: '0};
      set_command_data(data, 4);
      first_bucket = -1;
      for (int n = 0; n < QUEUE_DEPTH - 2; n++) begin
        target = free_bucket(6);
        if (first_bucket < 0) first_bucket = target;
        push_raw(command_word(OP_ENTRY_WRITE, 6, 0, target), '0, EXPECT_OKAY, reply);
      end
      target = free_bucket(6);
      entry = make_entry(1'b1, 2'b01, 6'h2A, 48'h1234_5678_9ABC);
      push_entry_write(6, target, 0, entry, '0, EXPECT_OKAY);
      entry[55:54] = 2'b10;
      push_entry_write(6, target, 0, '0, entry, EXPECT_OKAY);
      wait_cycles(12);
      expect_status(32'h01FF_0080, 32'h0100_0080, "queue after 256 pushes");
      push_raw(command_word(OP_ENTRY_WRITE, 6, 0, first_bucket), '0, EXPECT_SLVERR, reply);
      expect_status(32'h01FF_0082, 32'h0100_0082, "push to a full queue");
      clear_status(32'h2);

      // fast drain
      traffic_on = 0;
      idle_mode = IDLE_ALWAYS;
      wait_engine_idle();
      resume_frames();
      traffic_on = 1;
      push_read(OP_ENTRY_READ, 6, target, 0);
      check_read_back("queue order of two writes to one word");
      push_read(OP_ENTRY_READ, 6, first_bucket, 0);
      check_read_back("first command of a full queue");
      wait_cycles(200);
    endtask

    // ==========================================================================
    // ECC run
    // ==========================================================================

    task automatic arm_mask(input logic [127:0] mask);
      for (int i = 0; i < 4; i++)
        if (err_mask[32 * i +: 32] != mask[32 * i +: 32]) write_register(ADDR_ERR_MASK0 + 12'(4 * i), mask[32 * i +: 32]);
      write_register(ADDR_ERR_ARM, 32'd1);
    endtask

    function automatic logic [127:0] bits_mask(int first, int second);
      logic [127:0] mask;
      mask = '0;
      if (first >= 0) mask[first] = 1'b1;
      if (second >= 0) mask[second] = 1'b1;
      return mask;
    endfunction

    function automatic void plan_keys(int bank, int bucket, int count);
      int         pipeline;
      logic [5:0] tag;
      for (int w = 0; w < WAYS; w++) begin
        plan_action[w] = random64();
        if (w < count) begin
          pipeline = random_below(8);
          tag = table_tag(pipeline, slot_of(bank, pipeline));
          plan_entry[w] = make_entry(1'b1, 2'b11, tag, key_for(tag, bucket));
        end else begin
          plan_entry[w] = '0;
        end
      end
    endfunction

    // planned bucket with masks
    task automatic plant_bucket(input int bank, input int bucket, input logic [127:0] mask_low_word,
                                input logic [127:0] mask_high_word);
      in_use[bank][bucket] = 1;
      push_plan_actions(bank, bucket);
      if (mask_low_word != '0) arm_mask(mask_low_word);
      push_entry_write(bank, bucket, 0, plan_entry[0], plan_entry[1]);
      if (mask_high_word != '0) arm_mask(mask_high_word);
      push_entry_write(bank, bucket, 1, plan_entry[2], plan_entry[3]);
      add_probes(bank, bucket);
      for (int w = 0; w < WAYS; w++)
        if (plan_entry[w][56]) focus_probes[plan_entry[w][53:48]].push_back(plan_entry[w][47:0]);
    endtask

    task automatic run_ecc();
      int           bucket;
      int           error_bit [WAYS];
      int           sweep_bucket [BANKS];
      logic [56:0]  sweep_entry [BANKS][WAYS];
      int           held [$];

      watchdog_cycles = 40000;
      program_retire(48);
      start_traffic(100, 0);
      hit_percent = 80;
      focus_percent = 40;
      setup_tables(1);
      watchdog_cycles = 60000;

      // single key-bit error
      bucket = free_bucket(1);
      plan_keys(1, bucket, 3);
      plant_bucket(1, bucket, bits_mask(5, -1), '0);
      push_read(OP_ENTRY_READ, 1, bucket, 0);
      check_read_back("raw word with a single error");

      // check, parity and valid bits
      bucket = free_bucket(2);
      plan_keys(2, bucket, 3);
      plant_bucket(2, bucket, bits_mask(58, 127), bits_mask(56, 64 + 3));
      push_read(OP_ENTRY_READ, 2, bucket, 1);
      check_read_back("raw word with errors in two ways");

      // double error, key repeated
      bucket = free_bucket(4);
      plan_keys(4, bucket, 2);
      plan_entry[3] = plan_entry[1];
      plant_bucket(4, bucket, bits_mask(64, 65), '0);
      push_read(OP_ENTRY_READ, 4, bucket, 0);
      check_read_back("raw word with a double error");

      // double beside single error
      bucket = free_bucket(5);
      plan_keys(5, bucket, 4);
      plant_bucket(5, bucket, bits_mask(10, 40), bits_mask(20, -1));

      // two matching ways
      bucket = free_bucket(6);
      plan_keys(6, bucket, 4);
      plan_entry[2] = plan_entry[0];
      plant_bucket(6, bucket, '0, bits_mask(20, -1));

      // single errors in every way
      bucket = free_bucket(7);
      plan_keys(7, bucket, 4);
      plant_bucket(7, bucket, bits_mask(1, 64 + 2), bits_mask(7, 64 + 9));

      // double errors in one word
      bucket = free_bucket(3);
      plan_keys(3, bucket, 4);
      plant_bucket(3, bucket, bits_mask(0, 63) | bits_mask(64 + 30, 64 + 31), '0);
      push_read(OP_ENTRY_READ, 3, bucket, 0);
      check_read_back("raw word with double errors in both ways");
      wait_engine_idle();
      wait_cycles(400);

      // single errors at random bits of every way, with near misses
      for (int round = 0; round < 2; round++)
        for (int b = 0; b < BANKS; b++) begin
          bucket = free_bucket(b);
          plan_keys(b, bucket, 4);
          for (int w = 0; w < WAYS; w++) error_bit[w] = random_below(54);
          plant_bucket(b, bucket, bits_mask(error_bit[0], 64 + error_bit[1]), bits_mask(error_bit[2], 64 + error_bit[3]));
          for (int w = 0; w < WAYS; w++) begin
            focus_probes[plan_entry[w][53:48]].push_back(plan_entry[w][47:0] ^ same_bucket_change(error_bit[w], -1));
            focus_probes[plan_entry[w][53:48]].push_back(plan_entry[w][47:0] ^ same_bucket_change(-1, error_bit[w]));
          end
        end
      wait_engine_idle();
      wait_cycles(600);

      // one corrected error swept over every data bit of every way
      frame_length = 8;
      focus_percent = 100;
      for (int b = 0; b < BANKS; b++) begin
        sweep_bucket[b] = free_bucket(b);
        for (int w = 0; w < WAYS; w++) begin
          sweep_entry[b][w] = make_entry(1'b1, 2'b11, table_tag((b - w + 8) % 8, w), 48'd0);
          sweep_entry[b][w][47:0] = key_for(sweep_entry[b][w][53:48], sweep_bucket[b]);
          push_action_write(b, sweep_bucket[b], w, random64());
        end
      end
      for (int b = 0; b < BANKS; b++)
        for (int m = 0; m < WORDS; m++)
          push_entry_write(b, sweep_bucket[b], m, sweep_entry[b][2 * m], sweep_entry[b][2 * m + 1]);
      wait_engine_idle();
      for (int b = 0; b < BANKS; b++)
        for (int m = 0; m < WORDS; m++)
          for (int position = 0; position < 57; position++) begin
            for (int w = 2 * m; w < 2 * m + 2; w++) begin
              focus_probes[sweep_entry[b][w][53:48]].delete();
              focus_probes[sweep_entry[b][w][53:48]].push_back(sweep_entry[b][w][47:0]);
              focus_probes[sweep_entry[b][w][53:48]].push_back(sweep_entry[b][w][47:0]);
              focus_probes[sweep_entry[b][w][53:48]].push_back(sweep_entry[b][w][47:0] ^ local_change(position - 1));
              focus_probes[sweep_entry[b][w][53:48]].push_back(sweep_entry[b][w][47:0] ^ local_change(position + 1));
            end
            arm_mask(bits_mask(position, 64 + position));
            push_entry_write(b, sweep_bucket[b], m, sweep_entry[b][2 * m], sweep_entry[b][2 * m + 1]);
          end
      wait_engine_idle();
      frame_length = 16;
      focus_percent = 40;
      for (int b = 0; b < BANKS; b++)
        for (int m = 0; m < WORDS; m++) begin
          push_read(OP_ENTRY_READ, b, sweep_bucket[b], m);
          check_read_back($sformatf("entry word %0d of bank %0d after the sweep", m, b));
          push_read(OP_ACTION_READ, b, sweep_bucket[b], m);
          check_read_back($sformatf("action word %0d of bank %0d after the sweep", m, b));
        end

      // armed write behind ten
      program_retire(600);
      push_commit();
      wait_flips();
      held.delete();
      for (int n = 0; n < 5; n++) begin
        held.push_back(free_bucket(0));
        plan_keys(0, held[n], 3);
        push_entry_write(0, held[n], 0, plan_entry[0], plan_entry[1]);
        push_entry_write(0, held[n], 1, plan_entry[2], plan_entry[3]);
        add_probes(0, held[n]);
      end
      bucket = free_bucket(0);
      plan_keys(0, bucket, 2);
      arm_mask(bits_mask(64 + 7, 64 + 50));
      push_entry_write(0, bucket, 0, plan_entry[0], plan_entry[1]);
      push_entry_write(0, bucket, 1, '0, '0);
      add_probes(0, bucket);
      expect_register(ADDR_ERR_ARM, 32'd0);
      expect_status(32'h01FF_0000, 32'h000C_0000, "twelve writes held by the retire hold");
      push_read(OP_ENTRY_READ, 0, bucket, 0);
      check_read_back("armed write behind ten older writes");
      push_read(OP_ENTRY_READ, 0, held[4], 1);
      check_read_back("tenth older write");
      push_read(OP_ENTRY_READ, 0, held[0], 0);
      check_read_back("first older write");
      program_retire(48);
      wait_engine_idle();
      wait_cycles(300);
    endtask

    // ==========================================================================
    // Error tree run
    // ==========================================================================

    // A way hits only within one bit of the request's codeword, so every way
    // gets a double error across the two halves of each group of a binary
    // split of its 64 bits, and one from each upper half to the other half of
    // the word. Errors in the other version's live bit and its check bits are
    // planted with that live bit set and clear, and looked up with the version
    // that each case needs.
    function automatic int first_bit(logic [63:0] allowed, logic [63:0] preferred, int low, int high);
      for (int i = low; i < high; i++) if (allowed[i] && preferred[i]) return i;
      for (int i = low; i < high; i++) if (allowed[i]) return i;
      return -1;
    endfunction

    // one pair across the halves of every group
    function automatic void add_group_pairs(ref logic [63:0] patterns [$], input logic [63:0] allowed,
                                           input logic [63:0] preferred);
      int half;
      int left;
      int right;
      for (int level = 0; level < 6; level++) begin
        half = 1 << level;
        for (int low = 0; low < 64; low += 2 * half) begin
          left = first_bit(allowed, preferred, low, low + half);
          right = first_bit(allowed, preferred, low + half, low + 2 * half);
          if (left >= 0 && right >= 0) patterns.push_back((64'd1 << left) | (64'd1 << right));
        end
      end
    endfunction

    // every upper half against the other half of the word
    function automatic void add_upper_pairs(ref logic [63:0] patterns [$], input logic [63:0] allowed,
                                            input logic [63:0] preferred);
      logic [63:0] chosen;
      int          bit_index;
      chosen = '0;
      for (int half = 1; half < 64; half *= 2)
        for (int low = half; low < 64; low += 2 * half) begin
          bit_index = first_bit(allowed, preferred, low, low + half);
          if (bit_index >= 0) chosen[bit_index] = 1'b1;
        end
      for (int i = 0; i < 64; i++)
        if (chosen[i]) begin
          bit_index = (i < 32) ? first_bit(allowed, preferred, 32, 64) : first_bit(allowed, preferred, 0, 32);
          patterns.push_back((64'd1 << i) | (64'd1 << bit_index));
        end
    endfunction

    // clean word, doubles, then singles
    task automatic sweep_word(input int bank, input int bucket, input int word, input logic [56:0] low_entry,
                              input logic [56:0] high_entry, input logic [63:0] doubles [$],
                              input logic [63:0] singles [$]);
      doubles.sort();
      push_entry_write(bank, bucket, word, low_entry, high_entry);
      foreach (doubles[i]) begin
        arm_mask({doubles[i], doubles[i]});
        push_entry_write(bank, bucket, word, low_entry, high_entry);
      end
      foreach (singles[i]) begin
        arm_mask({singles[i], singles[i]});
        push_entry_write(bank, bucket, word, low_entry, high_entry);
      end
    endtask

    task automatic run_tree();
      logic [63:0] free_both;
      logic [63:0] free_live [2];
      logic [63:0] tree_doubles [$];
      logic [63:0] tree_singles [$];
      logic [63:0] live_doubles [2][$];
      logic [63:0] live_singles [2][$];
      int          pair_bucket [BANKS];
      logic [56:0] entry [BANKS][2][WAYS];
      logic [5:0]  tag;
      logic [1:0]  live;

      watchdog_cycles = 150000;
      program_retire(48);
      start_traffic(100, 0);
      frame_length = 8;
      focus_percent = 100;

      // error patterns
      for (int v = 0; v < 2; v++) free_live[v] = (64'd1 << (54 + v)) | (64'(column[54 + v]) << 57);
      free_both = free_live[0] | free_live[1];
      add_group_pairs(tree_doubles, ~(free_live[0] & free_live[1]), ~free_both);
      add_upper_pairs(tree_doubles, ~(free_live[0] & free_live[1]), ~free_both);
      for (int v = 0; v < 2; v++) begin
        add_group_pairs(tree_doubles, free_live[v], free_live[v]);
        add_group_pairs(live_doubles[v], free_live[1 - v], free_live[1 - v]);
      end
      for (int i = 0; i < 64; i++) begin
        if (free_both[i]) tree_doubles.push_back(64'd1 | (64'd1 << i));
        if (i >= 57) tree_singles.push_back(64'd1 << i);
        for (int v = 0; v < 2; v++)
          if (free_live[1 - v][i]) begin
            live_doubles[v].push_back(64'd1 | (64'd1 << i));
            live_singles[v].push_back(64'd1 << i);
          end
      end
      for (int v = 0; v < 2; v++) live_singles[v].push_back(64'd1);

      // an even and an odd bucket in every bank, both ways of every word
      for (int b = 0; b < BANKS; b++) begin
        pair_bucket[b] = free_pair(b);
        for (int k = 0; k < 2; k++)
          for (int w = 0; w < WAYS; w++) begin
            tag = table_tag((b - w + 8) % 8, w);
            entry[b][k][w] = make_entry(1'b1, 2'b11, tag, key_for(tag, pair_bucket[b] + k));
            focus_probes[tag].push_back(entry[b][k][w][47:0]);
          end
      end
      for (int w = 0; w < WAYS; w++)
        for (int b = 0; b < BANKS; b++)
          for (int k = 0; k < 2; k++) push_action_write(b, pair_bucket[b] + k, w, random64());
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < 2; k++)
          for (int m = 0; m < WORDS; m++)
            push_entry_write(b, pair_bucket[b] + k, m, entry[b][k][2 * m], entry[b][k][2 * m + 1]);
      wait_engine_idle();

      // every node of every way
      for (int b = 0; b < BANKS; b++)
        for (int m = 0; m < WORDS; m++) begin
          probe_version = VERSION_ALTERNATE;
          sweep_word(b, pair_bucket[b], m, entry[b][0][2 * m], entry[b][0][2 * m + 1], tree_doubles, tree_singles);
          for (int v = 0; v < 2; v++) begin
            probe_version = v;
            live = v ? 2'b10 : 2'b01;
            sweep_word(b, pair_bucket[b], m, {1'b1, live, entry[b][0][2 * m][53:0]},
                       {1'b1, live, entry[b][0][2 * m + 1][53:0]}, live_doubles[v], live_singles[v]);
          end
          probe_version = VERSION_ALTERNATE;
          push_entry_write(b, pair_bucket[b], m, entry[b][0][2 * m], entry[b][0][2 * m + 1]);
        end
      wait_engine_idle();
      probe_version = VERSION_RANDOM;
      frame_length = 16;

      // read-back of both buckets
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < 2; k++)
          for (int m = 0; m < WORDS; m++) begin
            push_read(OP_ENTRY_READ, b, pair_bucket[b] + k, m);
            check_read_back($sformatf("entry word %0d of bank %0d bucket %0d", m, b, pair_bucket[b] + k));
            push_read(OP_ACTION_READ, b, pair_bucket[b] + k, m);
            check_read_back($sformatf("action word %0d of bank %0d bucket %0d", m, b, pair_bucket[b] + k));
          end
      wait_cycles(200);
    endtask

    // ==========================================================================
    // Reset runs
    // ==========================================================================

    task automatic core_reset_pulse(input int length);
      assert_core_reset();
      wait_cycles(length);
      release_core_reset();
    endtask

    task automatic control_reset_pulse(input int length);
      assert_control_reset();
      wait_cycles(length);
      while (ctl_clk !== 1'b1) @(tick);
      release_control_reset();
    endtask

    // old or new word
    function automatic void resolve_entry_word(int bank, int bucket, int word, logic [127:0] seen, logic [127:0] old_word,
                                               logic [127:0] new_word, string what);
      bucket_state_t state;
      state = last_state(bank, bucket);
      if (seen != old_word && seen != new_word)
        fail($sformatf("%s: %h is neither the old %h nor the new %h", what, seen, old_word, new_word));
      state.word[2 * word] = seen[63:0];
      state.word[2 * word + 1] = seen[127:64];
      push_order++;
      state.order = push_order;
      append_state(bank, bucket, state);
      unresolved[bank][bucket] = 0;
      low_index[bank][bucket] = history[bank][bucket].size() - 1;
      seen_index[bank][bucket] = low_index[bank][bucket];
    endfunction

    function automatic void resolve_action_word(int bank, int bucket, int word, logic [127:0] seen, logic [127:0] old_word,
                                                logic [127:0] new_word, string what);
      bucket_state_t state;
      state = last_state(bank, bucket);
      for (int h = 0; h < 2; h++)
        if (state.action_known[2 * word + h] && seen[64 * h +: 64] != old_word[64 * h +: 64] && seen[64 * h +: 64] != new_word[64 * h +: 64])
          fail($sformatf("%s: half %0d is %h, neither %h nor %h", what, h, seen[64 * h +: 64], old_word[64 * h +: 64],
                         new_word[64 * h +: 64]));
      for (int h = 0; h < 2; h++)
        if (state.action_known[2 * word + h]) state.action[2 * word + h] = seen[64 * h +: 64];
      push_order++;
      state.order = push_order;
      append_state(bank, bucket, state);
      unresolved[bank][bucket] = 0;
      low_index[bank][bucket] = history[bank][bucket].size() - 1;
      seen_index[bank][bucket] = low_index[bank][bucket];
    endfunction

    // rst_n alone
    task automatic run_resets_core();
      int           start;
      logic [31:0]  data;
      logic [31:0]  status;
      logic [127:0] word;
      logic [127:0] old_word;
      logic [127:0] new_word;
      int           order;
      int           bank;
      int           bucket;
      int           way;
      logic [63:0]  action;

      watchdog_cycles = 40000;
      program_retire(100);
      start_traffic(100, 0);
      random_key_percent = 5;
      prepare_watch();
      setup_tables(2);
      wait_engine_idle();
      push_commit();
      wait_commit_done();
      if (version_model !== 1'b1) fail("active_version is not 1 after the first COMMIT");

      // reset with commands queued
      freeze_engine();
      order = push_order + 1;
      for (int n = 0; n < 3; n++) push_observable_change();
      fork
        begin
          wait_cycles(4);
          core_reset_pulse(16);
        end
        begin
          wait_cycles(2);
          write_register(ADDR_ERR_MASK0, 32'h0F0F_0F0F);
          expect_register(ADDR_ERR_MASK0, 32'h0F0F_0F0F);
          read_status(status);
        end
      join
      drop_all_from(order);
      while (edge_count < core_rise_edge + 40) @(tick);
      resume_frames();
      expect_status(32'h01FF_0001, 32'h0000_0001, "CORE_RESET set and queue emptied by rst_n");
      push_watch_hit();
      expect_status(32'h0000_0003, 32'h0000_0003, "push refused while CORE_RESET is set");
      clear_status(32'h2);

      // retire hold after rst_n
      arm_watch();
      clear_core_reset();
      push_watch_hit();
      check_issue("first write after rst_n", core_rise_edge, retire_model, 1'b1);
      wait_engine_idle();
      program_retire(48);

      // push during rst_n
      fork
        core_reset_pulse(16);
        begin
          wait_cycles(10);
          push_watch_miss();
        end
      join
      clear_core_reset();
      clear_status(32'h2);

      // owed write-back dropped
      bank = 5;
      bucket = free_bucket(bank);
      way = random_below(WAYS);
      push_entry_write(bank, bucket, 0, '0, '0);
      push_entry_write(bank, bucket, 1, '0, '0);
      push_action_write(bank, bucket, way, random64());
      push_action_write(bank, bucket, way ^ 1, random64());
      action = random64();
      wait_engine_idle();
      old_word = {last_state(bank, bucket).action[2 * (way / 2) + 1], last_state(bank, bucket).action[2 * (way / 2)]};
      new_word = old_word;
      new_word[64 * (way % 2) +: 64] = action;
      unresolved[bank][bucket] = 1;
      push_action_write(bank, bucket, way, action);
      wait_cycles(20);
      core_reset_pulse(16);
      clear_core_reset();
      push_read(OP_ACTION_READ, bank, bucket, way / 2);
      read_back(word);
      resolve_action_word(bank, bucket, way / 2, word, old_word, new_word, "action word after rst_n with a write-back owed");

      // first action command after a dropped write-back
      program_retire(0);
      bank = 2;
      bucket = free_bucket(bank);
      push_entry_write(bank, bucket, 0, '0, '0);
      push_entry_write(bank, bucket, 1, '0, '0);
      wait_engine_idle();
      freeze_engine();
      order = push_order + 1;
      push_action_write(bank, bucket, 0, random64());
      wait_cycles(24);
      resume_frames();
      wait_frame_start();
      freeze_engine();
      wait_cycles(8);
      core_reset_pulse(16);
      drop_states_from(bank, bucket, order);
      clear_core_reset();
      arm_watch();
      push_action_write(bank, bucket, 1, random64());
      push_watch_miss();
      start = edge_count;
      resume_frames();
      check_issue("write behind the first action command after rst_n", start, 0, 1'b0, 2);

      // rst_n with a write-back due in the next idle cycle
      bank = 3;
      bucket = free_bucket(bank);
      push_entry_write(bank, bucket, 0, '0, '0);
      push_entry_write(bank, bucket, 1, '0, '0);
      wait_engine_idle();
      freeze_engine();
      order = push_order + 1;
      push_action_write(bank, bucket, 0, random64());
      wait_cycles(24);
      resume_frames();
      wait_frame_start();
      wait_frame_start();
      freeze_engine();
      wait_cycles(8);
      expect_status(32'h0000_0080, 32'h0000_0080, "ENGINE_BUSY with a write-back owed");
      core_reset_pulse(16);
      drop_states_from(bank, bucket, order);
      wait_cycles(8);
      for (int n = 0; n < 6; n++)
        expect_status(32'h01FF_0080, 32'h0000_0000, "ENGINE_BUSY after rst_n dropped the owed write-back");
      clear_core_reset();
      resume_frames();
      program_retire(48);

      // random reset points
      for (int n = 0; n < 3; n++) begin
        wait_cycles(random_below(24));
        core_reset_pulse(16);
        clear_core_reset();
        wait_cycles(40);
      end

      // reset during a push
      bank = 2;
      bucket = random_known_bucket(bank);
      wait_engine_idle();
      old_word = {last_state(bank, bucket).word[1], last_state(bank, bucket).word[0]};
      data = '0;
      new_word = {encode_entry('0), encode_entry('0)};
      unresolved[bank][bucket] = 1;
      fork
        push_entry_write(bank, bucket, 0, '0, '0, EXPECT_EITHER);
        begin
          wait_cycles(7);
          core_reset_pulse(16);
        end
      join
      clear_core_reset();
      clear_status(32'h2);
      push_read(OP_ENTRY_READ, bank, bucket, 0);
      read_back(word);
      resolve_entry_word(bank, bucket, 0, word, old_word, new_word, "entry word after rst_n during its push");
      wait_cycles(200);
    endtask

    // ctl_rst_n alone
    task automatic run_resets_control();
      logic [31:0]  data;
      logic [31:0]  status;
      logic [1:0]   reply;
      bit           abandoned;
      logic         version;
      int           bank;
      int           bucket;
      logic [127:0] word;
      logic [127:0] dropped_word;

      watchdog_cycles = 40000;
      program_retire(48);
      start_traffic(100, 0);
      random_key_percent = 5;
      prepare_watch();
      setup_tables(2);
      wait_engine_idle();
      push_commit();
      wait_commit_done();
      version = version_model;

      // reset mid-transfer
      fork
        axi_write(ADDR_ERR_MASK0, 32'h1234_5678, 4'hF, reply, abandoned);
        begin
          wait_cycles(3);
          control_reset_pulse(16);
        end
      join
      axi_read(ADDR_ID, data, reply, abandoned);
      if (abandoned || reply != OKAY || data != ID_VALUE) fail("first read after ctl_rst_n failed");
      if (last_accept_cycles > 8) fail($sformatf("first read after ctl_rst_n accepted after %0d cycles", last_accept_cycles));
      if (active_version !== version) fail("ctl_rst_n alone changed active_version");
      expect_register(ADDR_RETIRE_CYCLES, 32'd1024);
      expect_register(ADDR_ERR_MASK0, 32'd0);
      expect_register(ADDR_ERR_ARM, 32'd0);
      for (int i = 0; i < 4; i++) expect_register(ADDR_CMD_DATA0 + 12'(4 * i), 32'd0);
      expect_status(32'h01FF_007F, {25'd0, version, 6'd0}, "STATUS after ctl_rst_n");

      // queue and hold kept
      program_retire(300);
      freeze_engine();
      arm_watch();
      push_commit();
      push_watch_hit();
      for (int n = 0; n < 3; n++) push_observable_change();
      resume_frames();
      wait_flips();
      version = version_model;
      wait_cycles(40);
      control_reset_pulse(16);
      write_register(ADDR_ERR_ARM, 32'd0);
      if (last_accept_cycles > 8) fail($sformatf("first write after ctl_rst_n accepted after %0d cycles", last_accept_cycles));
      expect_status(32'h01FF_0000, 32'h0004_0000, "four commands still queued after ctl_rst_n");
      check_issue("hold across ctl_rst_n", flip_edges[$], 300, 1'b1);
      wait_engine_idle();
      if (active_version !== version) fail("ctl_rst_n alone changed active_version");
      program_retire(48);

      // read-back state ended
      bank = 1;
      bucket = random_known_bucket(bank);
      push_read(OP_ENTRY_READ, bank, bucket, 0);
      do begin
        read_status(status);
        if (!status[BIT_READ_VALID]) wait_cycles(4);
      end while (!status[BIT_READ_VALID]);
      control_reset_pulse(16 + 2 * random_below(3));
      expect_status(32'h0000_0018, 32'h0, "read-back state after ctl_rst_n");
      expect_register(ADDR_READ_DATA3, 32'd0);
      push_read(OP_ENTRY_READ, bank, bucket, 1);
      check_read_back("read after ctl_rst_n ended the state");
      program_retire(48);

      // read still queued at ctl_rst_n
      wait_engine_idle();
      bank = 3;
      bucket = random_known_bucket(bank);
      freeze_engine();
      push_read(OP_ENTRY_READ, bank, bucket, 0);
      dropped_word = read_expect;
      expect_status(32'h0000_0018, 32'h0000_0010, "read queued before ctl_rst_n");
      control_reset_pulse(16);
      expect_status(32'h0000_0018, 32'h0000_0010, "queued read after ctl_rst_n");
      expect_register(ADDR_READ_DATA3, 32'd0);
      bucket = random_known_bucket(bank);
      push_read(OP_ACTION_READ, bank, bucket, 0);
      resume_frames();
      read_back(word);
      if (word == dropped_word && word != read_expect)
        fail("READ_DATA shows the result of a read that ctl_rst_n discarded");
      if (word[63:0] != read_expect[63:0] && read_known[0])
        fail($sformatf("read after a discarded one: bits 63:0 %h, expected %h", word[63:0], read_expect[63:0]));
      if (word[127:64] != read_expect[127:64] && read_known[1])
        fail($sformatf("read after a discarded one: bits 127:64 %h, expected %h", word[127:64], read_expect[127:64]));
      expect_status(32'h0000_0018, 32'h0, "both reads done");
      program_retire(48);

      // reset during a push
      bank = 6;
      bucket = random_known_bucket(bank);
      for (int offset = 1; offset < 12; offset += 4) sweep_control_push(bank, bucket, offset);
      wait_cycles(200);
    endtask

    task automatic sweep_control_push(input int bank, input int bucket, input int offset);
      logic [127:0] old_word;
      logic [127:0] new_word;
      logic [127:0] word;
      logic [56:0]  entry;
      logic [31:0]  data [4];
      logic [1:0]   reply;
      bit           abandoned;

      wait_engine_idle();
      old_word = {last_state(bank, bucket).word[1], last_state(bank, bucket).word[0]};
      entry = make_entry(1'b1, 2'b11, table_tag(bank, 0), 48'd0);
      entry[47:0] = key_for(entry[53:48], bucket);
      new_word = {encode_entry('0), encode_entry(entry)};
      data[0] = entry[31:0];
      data[1] = {7'd0, entry[56:32]};
      data[2] = 32'd0;
      data[3] = 32'd0;
      set_command_data(data, 4);
      unresolved[bank][bucket] = 1;
      wait_frame_start();
      fork
        begin
          wait_drive();
          axi_write(ADDR_CMD, command_word(OP_ENTRY_WRITE, bank, 0, bucket), 4'hF, reply, abandoned);
          last_push_edge = edge_count;
          if (!abandoned && reply != OKAY) fail($sformatf("push answered %b before ctl_rst_n", reply));
        end
        begin
          wait_drive();
          wait_cycles(offset);
          control_reset_pulse(16);
        end
      join
      wait_drive();
      program_retire(48);
      wait_engine_idle();
      push_read(OP_ENTRY_READ, bank, bucket, 0);
      read_back(word);
      note($sformatf("ctl_rst_n %0d cycles into a push: %s, word %s", offset, abandoned ? "abandoned" : "answered",
                     word == new_word ? "written" : "kept"));
      resolve_entry_word(bank, bucket, 0, word, old_word, new_word, $sformatf("ctl_rst_n %0d cycles into a push", offset));
      previous_valid = 0;
    endtask

    // both resets together
    task automatic run_resets_both();
      logic [1:0] reply;
      bit         abandoned;
      int         order;

      watchdog_cycles = 40000;

      // minimum-length power-up
      clear_core_reset(0);
      program_retire(48);
      start_traffic(100, 0);
      random_key_percent = 5;
      setup_tables(2);
      wait_engine_idle();
      push_commit();
      wait_commit_done();

      // both with commands queued
      freeze_engine();
      order = push_order + 1;
      for (int n = 0; n < 3; n++) push_observable_change();
      fork
        axi_write(ADDR_ERR_MASK0, 32'h5555_AAAA, 4'hF, reply, abandoned);
        begin
          wait_cycles(2);
          while (ctl_clk !== 1'b1) @(tick);
          assert_core_reset();
          assert_control_reset();
          wait_cycles(16);
          release_core_reset();
          release_control_reset();
        end
      join
      drop_all_from(order);
      previous_valid = 0;
      while (edge_count < core_rise_edge + 40) @(tick);
      resume_frames();
      if (active_version !== 1'b0) fail("active_version is not 0 after both resets");
      expect_register(ADDR_RETIRE_CYCLES, 32'd1024);
      expect_register(ADDR_ERR_MASK0, 32'd0);
      write_register(ADDR_STATUS, 32'h1);
      wait_cycles(12);
      expect_status(32'h01FF_007F, 32'h0, "STATUS after both resets");
      program_retire(48);
      for (int n = 0; n < 4; n++) push_observable_change();
      wait_engine_idle();
      wait_cycles(64);

      // rst_n released first
      push_commit();
      wait_commit_done();
      wait_cycles(random_below(8));
      while (ctl_clk !== 1'b1) @(tick);
      assert_core_reset();
      assert_control_reset();
      wait_cycles(16);
      release_core_reset();
      wait_cycles(32);
      release_control_reset();
      wait_cycles(24);
      expect_status(32'h0000_0041, 32'h0, "CORE_RESET with rst_n released first");
      program_retire(48);
      for (int n = 0; n < 4; n++) push_observable_change();
      wait_engine_idle();
      wait_cycles(200);
    endtask

    // resets swept over a push
    task automatic run_resets_sweep();
      int           bank;
      int           bucket;
      logic [127:0] old_word;
      logic [127:0] new_word;
      logic [127:0] word;
      logic [56:0]  entry;
      logic [31:0]  data [4];
      logic [1:0]   reply;
      bit           abandoned;

      watchdog_cycles = 60000;
      program_retire(24);
      start_traffic(100, 0);
      setup_tables(1);
      wait_engine_idle();
      bank = 2;
      bucket = random_known_bucket(bank);

      // The offsets cover the push, its acceptance and the idle cycle that issues it.
      for (int offset = 0; offset < 32; offset++) begin
        wait_engine_idle();
        old_word = {last_state(bank, bucket).word[1], last_state(bank, bucket).word[0]};
        entry = make_entry(1'b1, 2'b11, table_tag(2, 0), 48'd0);
        entry[47:0] = key_for(entry[53:48], bucket);
        new_word = {encode_entry('0), encode_entry(entry)};
        data[0] = entry[31:0];
        data[1] = {7'd0, entry[56:32]};
        data[2] = 32'd0;
        data[3] = 32'd0;
        set_command_data(data, 4);
        unresolved[bank][bucket] = 1;
        wait_frame_start();
        fork
          begin
            wait_drive();
            axi_write(ADDR_CMD, command_word(OP_ENTRY_WRITE, bank, 0, bucket), 4'hF, reply, abandoned);
            last_push_edge = edge_count;
            if (abandoned) fail("a push was abandoned during rst_n");
            if (reply == SLVERR) begin
              cmd_error_model = 1;
              sticky_change_edge[1] = edge_count;
            end
          end
          begin
            wait_drive();
            wait_cycles(offset);
            core_reset_pulse(16);
          end
        join
        clear_core_reset();
        clear_status(32'h2);
        push_read(OP_ENTRY_READ, bank, bucket, 0);
        read_back(word);
        if (reply == SLVERR && word != old_word) fail($sformatf("a refused push at offset %0d changed the word", offset));
        note($sformatf("rst_n %0d cycles into a push: %s, word %s", offset, reply == OKAY ? "OKAY" : "SLVERR",
                       word == new_word ? "written" : "kept"));
        resolve_entry_word(bank, bucket, 0, word, old_word, new_word, $sformatf("rst_n %0d cycles into a push", offset));
        previous_valid = 0;
      end

      for (int offset = 0; offset < 16; offset++) sweep_control_push(bank, bucket, offset);
      wait_cycles(100);
    endtask

    // ==========================================================================
    // Design review runs
    // ==========================================================================

    task automatic push_idle_pattern(input int lookups, input int idles);
      for (int i = 0; i < lookups; i++) idle_script.push_back(1'b0);
      for (int i = 0; i < idles; i++) idle_script.push_back(1'b1);
    endtask

    // R1, R4 and R7
    task automatic run_review_slots();
      logic version;

      watchdog_cycles = 40000;
      program_retire(48);
      start_traffic(100, 0);
      random_key_percent = 5;
      setup_tables(2);
      wait_engine_idle();
      expect_status(32'h0000_0004, 32'h0, "IDLE_REQUEST before any request in an idle cycle");

      // runs of idle cycles
      push_idle_pattern(15, 2);
      push_idle_pattern(20, 3);
      push_idle_pattern(100, 1);
      for (int i = 0; i < 30; i++) push_idle_pattern(1 + random_below(20), 1 + (random_below(4) == 0));
      for (int i = 0; i < 20; i++) push_idle_pattern(1, 1);
      push_idle_pattern(7, 1);
      push_idle_pattern(8, 1);
      push_idle_pattern(9, 1);
      for (int n = 0; n < 8; n++) write_random_free_action();
      while (idle_script.size() > 0) @(tick);
      wait_engine_idle();

      // full queue under short frames
      freeze_engine();
      for (int n = 0; n < 16; n++) begin
        if (n % 2 == 0) write_random_free_action();
        else push_rewrite();
      end
      for (int i = 0; i < 60; i++) push_idle_pattern(1 + random_below(3), 1 + (random_below(3) == 0));
      resume_frames();
      while (idle_script.size() > 0) @(tick);
      wait_engine_idle();

      // two idle cycles after rst_n
      idle_script.delete();
      push_idle_pattern(16 + 30, 2);
      core_reset_pulse(16);
      clear_core_reset();
      while (idle_script.size() > 0) @(tick);
      wait_cycles(64);

      // late idle after rst_n
      idle_script.delete();
      push_idle_pattern(16 + 90, 1);
      core_reset_pulse(16);
      clear_core_reset();
      while (idle_script.size() > 0) @(tick);
      wait_cycles(64);

      // valid requests in idle cycles
      idle_requests = 3;
      while (idle_requests > 0) @(tick);
      wait_cycles(LATENCY + 16);
      expect_status(32'h0000_0004, 32'h0000_0004, "IDLE_REQUEST after requests in idle cycles");
      clear_status(32'h4);
      expect_status(32'h0000_0004, 32'h0, "IDLE_REQUEST after W1C");

      // partial valid lanes
      valid_percent = 40;
      for (int i = 0; i < 20; i++) push_idle_pattern(1 + random_below(30), 1 + random_below(2));
      for (int n = 0; n < 6; n++) write_random_free_action();
      while (idle_script.size() > 0) @(tick);
      wait_engine_idle();
      valid_percent = 100;

      // R7 retire wait
      program_retire(400);
      push_commit();
      wait_flips();
      version = version_model;
      wait_cycles(50);
      core_reset_pulse(16);
      wait_cycles(24);
      if (active_version !== version) fail("rst_n during a retire hold changed active_version");
      expect_status(32'h0000_0041, {25'd0, version, 6'd1}, "version and CORE_RESET after rst_n in a retire hold");
      push_observable_change();
      clear_status(32'h2);
      program_retire(48);
      clear_core_reset();
      for (int n = 0; n < 3; n++) push_observable_change();
      wait_engine_idle();
      wait_cycles(100);
    endtask

    // R2, R3 and R4
    task automatic run_review_actions();
      int          buckets [3];
      logic [56:0] entry;
      int          bank;

      watchdog_cycles = 30000;
      axi_shuffle_percent = 20;
      program_retire(48);
      start_traffic(100, 0);
      bank = 3;
      buckets = '{17, 40, 99};
      for (int i = 0; i < 3; i++) in_use[bank][buckets[i]] = 1;
      setup_tables(2);

      // words 17, 40 and 99
      for (int i = 0; i < 3; i++) begin
        plan_keys(bank, buckets[i], 0);
        for (int w = 0; w < WAYS; w += 2) begin
          entry = make_entry(1'b1, 2'b11, table_tag(w + i, slot_of(bank, w + i)), 48'd0);
          entry[47:0] = key_for(entry[53:48], buckets[i]);
          plan_entry[w] = entry;
        end
        write_bucket(bank, buckets[i]);
        for (int w = 0; w < WAYS; w += 2) focus_probes[plan_entry[w][53:48]].push_back(plan_entry[w][47:0]);
      end
      wait_engine_idle();
      focus_percent = 70;

      // R3 three writes, one read
      freeze_engine();
      for (int i = 0; i < 3; i++) push_action_write(bank, buckets[i], 1, random64());
      push_read(OP_ACTION_READ, bank, buckets[0], 0);
      wait_cycles(30);
      resume_frames();
      check_read_back("action word 17 after three back-to-back writes");
      push_read(OP_ACTION_READ, bank, buckets[1], 0);
      check_read_back("action word 40");
      push_read(OP_ACTION_READ, bank, buckets[2], 0);
      check_read_back("action word 99");

      // written ways go live
      for (int i = 0; i < 3; i++) begin
        entry = make_entry(1'b1, 2'b11, table_tag(4 + i, slot_of(bank, 4 + i)), 48'd0);
        entry[47:0] = key_for(entry[53:48], buckets[i]);
        push_entry_write(bank, buckets[i], 0, last_entry(bank, buckets[i], 0), entry);
        focus_probes[entry[53:48]].push_back(entry[47:0]);
      end
      wait_engine_idle();
      wait_cycles(200);

      // other halves under load
      for (int round = 0; round < 4; round++)
        for (int i = 0; i < 3; i++) push_action_write(bank, buckets[i], 3, random64());
      push_read(OP_ACTION_READ, bank, buckets[0], 1);
      check_read_back("action word 17, ways 2 and 3");
      push_read(OP_ACTION_READ, bank, buckets[2], 1);
      check_read_back("action word 99, ways 2 and 3");

      // free-way writes under load
      for (int n = 0; n < 24; n++) write_random_free_action();
      wait_engine_idle();
      valid_percent = 55;
      for (int n = 0; n < 8; n++) write_random_free_action();
      wait_engine_idle();
      wait_cycles(200);
    endtask

    function automatic logic [56:0] last_entry(int bank, int bucket, int way);
      logic [56:0] data;
      void'(decode_word(last_state(bank, bucket).word[way], data));
      return data;
    endfunction

    // ==========================================================================
    // Second design review run
    // ==========================================================================

    task automatic run_second_review();
      logic [31:0]  status;
      logic [31:0]  data;
      logic [1:0]   reply;
      logic         version;
      int           bucket;
      int           other;
      int           read_edge;
      int           push_edge;

      watchdog_cycles = 40000;

      // (2) ctl_rst_n released first
      wait_cycles(12);
      expect_status(32'h0000_0001, 32'h1, "CORE_RESET with ctl_rst_n released first");
      write_register(ADDR_STATUS, 32'h1);
      wait_cycles(12);
      expect_status(32'h0000_0001, 32'h1, "W1C of CORE_RESET while rst_n is low");
      release_core_reset();
      clear_core_reset();

      program_retire(48);
      start_traffic(100, 0);
      prepare_watch();
      setup_tables(1);
      wait_engine_idle();

      // (1) ctl_rst_n at version 1
      push_commit();
      wait_commit_done();
      version = version_model;
      if (version !== 1'b1) fail("active_version is not 1 after the first COMMIT");
      control_reset_pulse(16);
      wait_cycles(12);
      if (active_version !== version) fail("ctl_rst_n alone changed active_version from 1");
      expect_status(32'h0000_0041, 32'h0000_0040, "STATUS after ctl_rst_n with active_version 1");
      program_retire(48);

      // (3) rst_n in a hold
      program_retire(300);
      push_commit();
      wait_flips();
      wait_cycles(100);
      core_reset_pulse(16);
      arm_watch();
      clear_core_reset();
      push_watch_hit();
      check_issue("write after rst_n in a retire hold", core_rise_edge, 300, 1'b1);
      program_retire(48);
      wait_engine_idle();

      // (5) armed mask
      bucket = free_bucket(0);
      plan_keys(0, bucket, 2);
      push_plan_actions(0, bucket);
      arm_mask(bits_mask(33, -1));
      push_read(OP_ENTRY_READ, 0, watch_bucket, 0);
      check_read_back("entry read while the mask is armed");
      push_action_write(0, bucket, 3, random64());
      push_commit();
      write_register(ADDR_CMD_DATA0 + 12'd4, 32'h0200_0000);
      push_raw(command_word(OP_ENTRY_WRITE, 0, 0, bucket), '0, EXPECT_SLVERR, reply);
      clear_status(32'h2);
      expect_register(ADDR_ERR_ARM, 32'd1);
      push_entry_write(0, bucket, 1, plan_entry[2], plan_entry[3]);
      expect_register(ADDR_ERR_ARM, 32'd0);
      expect_register(ADDR_ERR_MASK0 + 12'd4, 32'h2);
      push_entry_write(0, bucket, 0, plan_entry[0], plan_entry[1]);
      add_probes(0, bucket);
      push_read(OP_ENTRY_READ, 0, bucket, 1);
      check_read_back("word written while armed");
      push_read(OP_ENTRY_READ, 0, bucket, 0);
      check_read_back("word written after the armed one");
      wait_engine_idle();

      // (6) second read push
      other = random_known_bucket(7);
      freeze_engine();
      push_read(OP_ENTRY_READ, 7, other, 0);
      push_read(OP_ACTION_READ, 7, other, 0, EXPECT_SLVERR);
      for (int i = 0; i < 4; i++) expect_register(ADDR_READ_DATA0 + 12'(4 * i), 32'd0);
      expect_status(32'h0000_0018, 32'h0000_0010, "read pending while no idle cycle comes");
      resume_frames();
      do begin
        read_status(status);
        if (!status[BIT_READ_VALID]) wait_cycles(4);
      end while (!status[BIT_READ_VALID]);
      push_read(OP_ENTRY_READ, 7, other, 0, EXPECT_SLVERR);
      for (int i = 0; i < 3; i++) read_register(ADDR_READ_DATA0 + 12'(4 * i), data);
      push_read(OP_ENTRY_READ, 7, other, 0, EXPECT_SLVERR);
      expect_status(32'h0000_000A, 32'h0000_000A, "result still unread");
      read_register(ADDR_READ_DATA3, data);
      read_active = 0;
      clear_status(32'h2);
      wait_cycles(12);
      expect_status(32'h0000_0018, 32'h0000_0000, "read-back state ended by READ_DATA3");
      push_read(OP_ACTION_READ, 7, other, 0);
      check_read_back("read after the state ended");

      // READ_DATA3 with a push
      push_read(OP_ENTRY_READ, 7, other, 1);
      do begin
        read_status(status);
        if (!status[BIT_READ_VALID]) wait_cycles(4);
      end while (!status[BIT_READ_VALID]);
      for (int i = 0; i < 3; i++) read_register(ADDR_READ_DATA0 + 12'(4 * i), data);
      read_active = 0;
      fork
        begin
          read_register(ADDR_READ_DATA3, data);
          read_edge = last_read_accept_edge;
        end
        begin
          push_read(OP_ENTRY_READ, 7, other, 0, EXPECT_EITHER);
          push_edge = last_write_accept_edge;
        end
      join
      note($sformatf("READ_DATA3 taken at edge %0d, read push at edge %0d, push %s", read_edge, push_edge,
                     read_active ? "accepted" : "refused"));
      if (push_edge >= read_edge && !read_active) fail("a read push with or after READ_DATA3 was refused");
      if (push_edge < read_edge && read_active) fail("a read push before READ_DATA3 was accepted");
      if (read_active) check_read_back("read pushed with READ_DATA3");
      clear_status(32'h2);

      // (2) rst_n released first
      wait_engine_idle();
      while (ctl_clk !== 1'b1) @(tick);
      assert_core_reset();
      assert_control_reset();
      wait_cycles(16);
      release_core_reset();
      wait_cycles(32);
      release_control_reset();
      wait_cycles(24);
      expect_status(32'h0000_0041, 32'h0, "CORE_RESET with rst_n released first");
      wait_cycles(100);
    endtask

    // ==========================================================================
    // Merged action write run
    // ==========================================================================

    task automatic run_rmw_merge();
      int          bank;
      int          bucket;
      logic [56:0] entry_low;
      logic [56:0] entry_high;

      watchdog_cycles = 20000;
      program_retire(48);
      start_traffic(100, 0);
      setup_tables(1);
      bank = 2;
      bucket = free_bucket(bank);
      plan_keys(bank, bucket, 0);
      for (int w = 2; w < WAYS; w++) begin
        plan_entry[w] = make_entry(1'b1, 2'b11, table_tag(w, slot_of(bank, w)), 48'd0);
        plan_entry[w][47:0] = key_for(plan_entry[w][53:48], bucket);
      end
      write_bucket(bank, bucket);
      wait_engine_idle();

      // adjacent writes to one word
      // This run fails on the frozen design, which loses the first write.
      freeze_engine();
      allow_hazard = 1;
      push_action_write(bank, bucket, 0, random64());
      push_action_write(bank, bucket, 1, random64());
      allow_hazard = 0;
      push_filler();
      push_read(OP_ACTION_READ, bank, bucket, 0);
      wait_cycles(20);
      resume_frames();
      check_read_back("both halves of one action word written back to back");

      // both ways go live
      entry_low = make_entry(1'b1, 2'b11, table_tag(0, slot_of(bank, 0)), 48'd0);
      entry_low[47:0] = key_for(entry_low[53:48], bucket);
      entry_high = make_entry(1'b1, 2'b11, table_tag(1, slot_of(bank, 1)), 48'd0);
      entry_high[47:0] = key_for(entry_high[53:48], bucket);
      push_entry_write(bank, bucket, 0, entry_low, entry_high);
      focus_probes[entry_low[53:48]].push_back(entry_low[47:0]);
      focus_probes[entry_high[53:48]].push_back(entry_high[47:0]);
      focus_percent = 80;
      wait_engine_idle();
      wait_cycles(200);
    endtask

  endclass

  Software software;

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    software = new();
    seed = int'($urandom) ^ 32'h5eed_1234;
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 32'h1 : 32'(seed);
    note($sformatf("test %s %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns));

    software.clear_model();
    for (int t = 0; t < TABLES; t++) begin
      hit_probes[t].delete();
      sure_probes[t].delete();
      miss_probes[t].delete();
      focus_probes[t].delete();
      version_turn[t] = 1'b0;
    end
    for (int i = 0; i < 64; i++) version_history[i] = 1'b0;
    for (int i = 0; i < RING; i++) for (int lane = 0; lane < LANES; lane++) ring[i][lane] = '0;
    in_use[7][255] = 1;

    build_code();
    build_key_bit_hash();
    software.check_reference();
    software.check_model_vectors();

    if (test_name == "second_review") software.power_up(POWER_CONTROL_FIRST);
    else if (test_name == "resets" && case_name == "both") software.power_up(POWER_MINIMUM);
    else software.power_up(POWER_CORE_FIRST);

    case ({test_name, "/", case_name})
      "workload/":         software.run_workload();
      "updates/":          software.run_updates();
      "updates/queue":     software.run_queue();
      "ecc/":              software.run_ecc();
      "ecc/tree":          software.run_tree();
      "resets/core":       software.run_resets_core();
      "resets/control":    software.run_resets_control();
      "resets/both":       software.run_resets_both();
      "resets/sweep":      software.run_resets_sweep();
      "review/slots":      software.run_review_slots();
      "review/actions":    software.run_review_actions();
      "second_review/":    software.run_second_review();
      "rmw_merge/":        software.run_rmw_merge();
      default:             fail($sformatf("unknown run %s %s", test_name, case_name));
    endcase

    traffic_on = 0;
    wait_cycles(2 * LATENCY);
    note($sformatf("lookups checked %0d (hit %0d, miss %0d), unchecked %0d, not looked up %0d, tolerated zero %0d, empty slots %0d",
                   lookups_checked, lookups_hit, lookups_miss, lookups_unknown, answers_nlu, answers_zero, slots_empty));
    if (lookups_checked == 0) fail("no lookup was checked");
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
