// ==========================================================================
// reset_sim_tb.sv  four-state reset testbench of bressay_ste
// ==========================================================================
`timescale 1ns/10ps

module reset_sim_tb;

  localparam integer CORE_RESET_CYCLES    = 16;
  localparam integer CONTROL_RESET_CYCLES = 8;
  localparam integer SETTLE_CYCLES        = 40;

  localparam [11:0] ADDRESS_ID     = 12'h000;
  localparam [11:0] ADDRESS_STATUS = 12'h004;
  localparam [11:0] ADDRESS_RETIRE = 12'h008;
  localparam [11:0] ADDRESS_CMD    = 12'h030;

  // ========================================================================
  // Clocks
  // ========================================================================

  // ctl_clk rises with every other rising edge of clk.
  reg clk     = 1'b0;
  reg ctl_clk = 1'b0;

  initial forever begin
    #0.5;
    clk = 1'b1;
    ctl_clk = ~ctl_clk;
    #0.5;
    clk = 1'b0;
  end

  // ========================================================================
  // Ports
  // ========================================================================

  reg         rst_n     = 1'b1;
  reg         ctl_rst_n = 1'b1;
  reg  [55:0] request [0:7];
  reg         idle_slot = 1'b0;
  wire [67:0] response [0:7];
  wire        active_version;
  wire [11:0] scan_out;

  reg  [11:0] s_axi_awaddr  = '0;
  reg         s_axi_awvalid = 1'b0;
  wire        s_axi_awready;
  reg  [31:0] s_axi_wdata   = '0;
  reg  [3:0]  s_axi_wstrb   = '0;
  reg         s_axi_wvalid  = 1'b0;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  reg         s_axi_bready  = 1'b0;
  reg  [11:0] s_axi_araddr  = '0;
  reg         s_axi_arvalid = 1'b0;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  reg         s_axi_rready  = 1'b0;

  bressay_ste dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .scan_en        (1'b0),
    .scan_in        (12'h000),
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
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready)
  );

  // ========================================================================
  // Output monitor
  // ========================================================================

  // Counted outputs: the AXI handshake and response signals, every
  // response port and active_version. Read data counts only while rvalid
  // is 1, and scan_out is undefined in functional mode.
  reg     check_known   = 1'b0;
  reg     check_quiet   = 1'b0;
  integer violations    = 0;
  integer reported      = 0;
  integer samples       = 0;

  task automatic violation(input string text);
    begin
      violations = violations + 1;
      if (reported < 12) begin
        $display("%0.1f ns: violation: %0s", $realtime, text);
        reported = reported + 1;
      end
    end
  endtask

  task automatic report(input string what, input string value);
    violation({what, " is ", value});
  endtask

  function automatic unknown(input [127:0] value, input integer width);
    integer bit_index;
    begin
      unknown = 1'b0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] === 1'bx || value[bit_index] === 1'bz)
          unknown = 1'b1;
    end
  endfunction

  // Samples are taken mid-cycle, while every output is settled.
  always @(negedge clk) begin : monitor
    integer port;
    if (check_known) begin
      samples = samples + 1;
      for (port = 0; port < 8; port = port + 1)
        if (unknown(response[port], 68))
          report(port < 4 ? "ing_rsp" : "egr_rsp", $sformatf("%0d = %h", port % 4, response[port]));
      if (unknown(active_version, 1))
        report("active_version", $sformatf("%b", active_version));
      if (unknown({s_axi_awready, s_axi_wready, s_axi_arready}, 3))
        report("AXI ready", $sformatf("aw %b w %b ar %b", s_axi_awready, s_axi_wready, s_axi_arready));
      if (unknown({s_axi_bvalid, s_axi_rvalid}, 2))
        report("AXI valid", $sformatf("b %b r %b", s_axi_bvalid, s_axi_rvalid));
      if (unknown({s_axi_bresp, s_axi_rresp}, 4))
        report("AXI response", $sformatf("bresp %b rresp %b", s_axi_bresp, s_axi_rresp));
      if (s_axi_rvalid === 1'b1 && unknown(s_axi_rdata, 32))
        report("s_axi_rdata", $sformatf("%h", s_axi_rdata));
    end

    // While the control domain is in reset the slave must stay silent.
    if (check_quiet && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      report("AXI ready and valid in reset",
             $sformatf("aw %b w %b ar %b b %b r %b", s_axi_awready, s_axi_wready, s_axi_arready,
                       s_axi_bvalid, s_axi_rvalid));
  end

  // ========================================================================
  // Stimulus
  // ========================================================================

  task automatic clk_cycles(input integer count);
    begin
      repeat (count) @(posedge clk);
      #0.1;
    end
  endtask

  task automatic ctl_cycles(input integer count);
    begin
      repeat (count) @(posedge ctl_clk);
      #0.1;
    end
  endtask

  // Requests that are not looked up answer with the not-looked-up code,
  // which is known whatever the tables hold.
  task automatic drive_requests(input valid, input integer salt);
    integer port;
    begin
      for (port = 0; port < 8; port = port + 1)
        request[port] = {valid, 1'b0, 6'(port), 16'(salt), 32'(salt * 8 + port)};
    end
  endtask

  task automatic axi_write(input [11:0] address, input [31:0] data, output [1:0] reply);
    integer waited;
    reg     address_done;
    reg     data_done;
    begin
      ctl_cycles(1);
      s_axi_awaddr  = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hf;
      s_axi_wvalid  = 1'b1;
      address_done  = 1'b0;
      data_done     = 1'b0;
      waited        = 0;
      reply         = 2'bxx;
      while (!(address_done && data_done) && waited < 32) begin
        @(negedge ctl_clk);
        if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
        ctl_cycles(1);
        if (address_done) s_axi_awvalid = 1'b0;
        if (data_done) s_axi_wvalid = 1'b0;
        waited = waited + 1;
      end
      s_axi_bready = 1'b1;
      while (waited < 32 && reply === 2'bxx) begin
        @(negedge ctl_clk);
        if (s_axi_bvalid === 1'b1) reply = s_axi_bresp;
        ctl_cycles(1);
        waited = waited + 1;
      end
      s_axi_bready  = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      if (waited >= 32) begin
        violation($sformatf("write of %h not answered", address));
      end
    end
  endtask

  // ctl_clk edges from raising arvalid to the address handshake
  integer accept_wait = 0;

  task automatic first_read_accepted;
    if (accept_wait > CONTROL_RESET_CYCLES)
      violation($sformatf("first read after the reset accepted at ctl_clk edge %0d", accept_wait));
  endtask

  task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] reply);
    integer waited;
    reg     address_done;
    begin
      ctl_cycles(1);
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
      address_done  = 1'b0;
      waited        = 0;
      reply         = 2'bxx;
      data          = 'x;
      while (!address_done && waited < 32) begin
        @(negedge ctl_clk);
        if (s_axi_arready === 1'b1) address_done = 1'b1;
        ctl_cycles(1);
        accept_wait = waited + 1;
        if (address_done) s_axi_arvalid = 1'b0;
        waited = waited + 1;
      end
      s_axi_rready = 1'b1;
      while (waited < 32 && reply === 2'bxx) begin
        @(negedge ctl_clk);
        if (s_axi_rvalid === 1'b1) begin
          reply = s_axi_rresp;
          data  = s_axi_rdata;
        end
        ctl_cycles(1);
        waited = waited + 1;
      end
      s_axi_rready  = 1'b0;
      s_axi_arvalid = 1'b0;
      if (waited >= 32) begin
        violation($sformatf("read of %h not answered", address));
      end
    end
  endtask

  task automatic expect_read(input [11:0] address, input [31:0] mask, input [31:0] value,
                             input string name);
    reg [31:0] data;
    reg [1:0]  reply;
    begin
      axi_read(address, data, reply);
      $display("%0.1f ns: read %0s = %h, response %b, address taken at ctl_clk edge %0d",
               $realtime, name, data, reply, accept_wait);
      if (reply !== 2'b00 || unknown(data, 32) || (data & mask) !== value) begin
        violation($sformatf("%0s read %h response %b, expected %h under mask %h",
                            name, data, reply, value, mask));
      end
    end
  endtask

  // Both resets together for their minimum lengths, from the first edge
  task automatic power_up;
    begin
      rst_n     = 1'b0;
      ctl_rst_n = 1'b0;
      check_quiet = 1'b0;
      fork
        begin
          ctl_cycles(3);
          check_quiet = 1'b1;
          ctl_cycles(CONTROL_RESET_CYCLES - 3);
          check_quiet = 1'b0;
          ctl_rst_n = 1'b1;
        end
        begin
          clk_cycles(CORE_RESET_CYCLES);
          rst_n = 1'b1;
        end
      join
    end
  endtask

  // Lookups in mid-traffic read tables that were never written, so their
  // responses are unknown until a reset clears the pipeline.
  task automatic traffic(input integer cycles);
    integer cycle;
    begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        idle_slot = (cycle % 16 == 15);
        drive_requests(1'b1, cycle);
        clk_cycles(1);
      end
    end
  endtask

  // Requests from the fifth edge after rst_n rises, before the first idle
  // cycle, are answered with the not-looked-up code.
  task automatic first_requests;
    begin
      clk_cycles(4);
      drive_requests(1'b1, 7);
      clk_cycles(4);
      drive_requests(1'b0, 0);
      clk_cycles(2);
      idle_slot = 1'b1;
      clk_cycles(1);
      idle_slot = 1'b0;
    end
  endtask

  integer    port;
  integer    cycle;
  reg [8*16-1:0] run;
  reg [31:0] data;
  reg [1:0]  reply;
  reg        version_before;
  reg [67:0] code_seen [0:7];

  // Responses to the first requests after the reset
  always @(negedge clk) begin : code_watch
    integer lane;
    for (lane = 0; lane < 8; lane = lane + 1)
      if (check_known && response[lane] !== 68'h0 && response[lane] !== {3'b111, 65'h0})
        code_seen[lane] = response[lane];
  end

  initial begin
    for (port = 0; port < 8; port = port + 1) begin
      request[port] = '0;
      code_seen[port] = '0;
    end
    if (!$value$plusargs("run=%s", run))
      run = "both";
    $display("run %0s", run);

    // ======================================================================
    // Both resets from an unknown state
    // ======================================================================

    clk_cycles(3);
    power_up;
    check_known = 1'b1;
    if (run == "both") begin
      fork
        first_requests;
        begin
          expect_read(ADDRESS_ID, 32'hffffffff, 32'h53540104, "ID");
          first_read_accepted;
        end
      join
      clk_cycles(SETTLE_CYCLES);
      expect_read(ADDRESS_STATUS, 32'h01ff007e, 32'h00000000, "STATUS");
      if (active_version !== 1'b0) begin
        violation($sformatf("active_version is %b after both resets, expected 0", active_version));
      end
    end else begin

      // ====================================================================
      // One reset in mid-traffic, after a COMMIT
      // ====================================================================

      clk_cycles(8);
      axi_write(ADDRESS_STATUS, 32'h1, reply);
      axi_write(ADDRESS_RETIRE, 32'd4, reply);
      axi_write(ADDRESS_CMD, 32'h5, reply);
      if (reply !== 2'b00) begin
        violation($sformatf("COMMIT push answered %b", reply));
      end
      cycle = 0;
      while (active_version !== 1'b1 && cycle < 1500) begin
        idle_slot = (cycle % 16 == 15);
        clk_cycles(1);
        cycle = cycle + 1;
      end
      idle_slot = 1'b0;
      version_before = active_version;
      if (active_version !== 1'b1) begin
        violation($sformatf("COMMIT did not invert active_version within %0d cycles", cycle));
      end
      $display("%0.1f ns: active_version %b before the reset", $realtime, version_before);
      check_known = 1'b0;
      traffic(40);

      if (run == "core") begin
        fork
          begin
            drive_requests(1'b0, 0);
            idle_slot = 1'b0;
            rst_n = 1'b0;
            clk_cycles(CORE_RESET_CYCLES);
            rst_n = 1'b1;
          end
          begin
            axi_read(ADDRESS_STATUS, data, reply);
            if (reply !== 2'b00 || unknown(data, 32))
              violation($sformatf("STATUS read across the reset gave %h, response %b", data, reply));
          end
        join
        check_known = 1'b1;
        first_requests;
        clk_cycles(SETTLE_CYCLES);
        expect_read(ADDRESS_STATUS, 32'h00000001, 32'h00000001, "STATUS CORE_RESET");
      end else begin
        drive_requests(1'b0, 0);
        idle_slot = 1'b0;
        clk_cycles(16);
        check_known = 1'b1;
        s_axi_awaddr  = ADDRESS_RETIRE;
        s_axi_awvalid = 1'b1;
        ctl_rst_n = 1'b0;
        ctl_cycles(1);
        s_axi_awvalid = 1'b0;
        ctl_cycles(2);
        check_quiet = 1'b1;
        ctl_cycles(CONTROL_RESET_CYCLES - 3);
        check_quiet = 1'b0;
        ctl_rst_n = 1'b1;
        expect_read(ADDRESS_RETIRE, 32'hffffffff, 32'd1024, "RETIRE_CYCLES");
        first_read_accepted;
        clk_cycles(SETTLE_CYCLES);
        expect_read(ADDRESS_ID, 32'hffffffff, 32'h53540104, "ID");
      end
      if (active_version !== version_before) begin
        violation($sformatf("active_version is %b after the reset, was %b", active_version, version_before));
      end
    end

    for (port = 0; port < 8; port = port + 1)
      if (code_seen[port] !== '0) begin
        violation($sformatf("port %0d answered %h, neither zero nor the not-looked-up code",
                            port, code_seen[port]));
      end

    $display("%0d samples, %0d violations", samples, violations);
    if (violations == 0)
      $display("RESET PASS %0s", run);
    else
      $display("RESET FAIL %0s", run);
    $finish;
  end

endmodule
