`timescale 1ns/1ps

// Every event reaches the sticky EVENTS register as a one-cycle pulse from a register of its own, so a
// core reset that meets the pulse must clear that register too, or EVENTS sets the bit after the release.
module hae_reset_event_tb;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h008;
  localparam logic [11:0] REG_EVENTS       = 12'h014;
  localparam logic [11:0] REG_DOUBLE_FREES = 12'h024;
  localparam logic [31:0] ID_VALUE         = 32'h4841_4501;
  localparam logic [31:0] HEAP_BASE        = 32'h2004_0000;
  localparam logic [3:0]  EVENT_RING_FULL_RETRY  = 4'h1;
  localparam logic [3:0]  EVENT_POOL_EMPTY_RETRY = 4'h2;
  localparam logic [3:0]  EVENT_AXI_ERROR        = 4'h4;
  localparam logic [3:0]  EVENT_DOUBLE_FREE      = 4'h8;
  localparam logic [31:0] FREE_OK          = {2'b00, 1'b1, 29'd0};
  localparam logic [31:0] FREE_RETRY       = {2'b10, 1'b1, 29'd0};
  localparam int          CHUNK_GRANULES   = 8;
  localparam int          RING_ENTRIES     = 512;
  localparam int          MAX_WINDOW       = 200;       // core_clk cycles from the trigger to a read that sees it
  localparam longint      WATCHDOG_CYCLES  = 6000000;

  // CLOCKS AND RESETS
  real  core_period;
  real  pclk_period;
  logic core_clk;
  logic pclk;
  logic core_rst_n;
  logic presetn;

  // ALLOCATION PORT
  logic        alloc_req_valid;
  logic        alloc_req_ready;
  logic [47:0] alloc_req_data;
  logic        alloc_rsp_valid;
  logic        alloc_rsp_ready;
  logic [31:0] alloc_rsp_data;

  // AXI
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awuser;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic [1:0]   m_axi_ruser;

  // APB AND SCAN
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bintulu_hae dut (.*);

  hae_axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awuser  (m_axi_awuser),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .ruser   (m_axi_ruser)
  );

  hae_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // BENCH STATE
  typedef enum {DOUBLE_FREE, RING_FULL, AXI_ERROR} scenario_t;

  longint      cycle;
  int          errors;
  int          resets;
  logic [31:0] responses[$];

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    pclk = 1'b0;
    #(pclk_period / 4.0);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: %0d core_clk cycles", WATCHDOG_CYCLES);
      $finish;
    end
  end

  always @(posedge core_clk) begin
    if (alloc_rsp_valid === 1'b1 && alloc_rsp_ready) responses.push_back(alloc_rsp_data);
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %s (cycle %0d)", message, cycle);
  endfunction

  // REGISTER ACCESS
  task automatic reg_read(logic [11:0] offset, output logic [31:0] value);
    bit error;
    bit aborted;
    u_apb.access(0, offset, 32'd0, value, error, aborted);
    if (error || aborted) fail($sformatf("APB read of %h: PSLVERR %0d, abandoned %0d", offset, error, aborted));
  endtask

  task automatic expect_reg(logic [11:0] offset, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(offset, value);
    if ((value & mask) != expected) fail($sformatf("%s: read %h, expected %h under mask %h", what, value, expected, mask));
  endtask

  // RESET AND INITIALISATION
  task automatic reset_core(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    u_memory.read_error_beat = -1;
    core_rst_n = 1'b1;
    resets++;
  endtask

  task automatic wait_ready();
    longint start = cycle;
    do begin
      @(posedge core_clk);
      if (cycle - start > 100000) begin
        fail("alloc_req_ready not high within 100,000 cycles of a reset");
        return;
      end
    end while (alloc_req_ready !== 1'b1);
  endtask

  // Read after the synchronised core release has reached the APB side (the interface description, the
  // PSLVERR table), well before initialisation ends.
  task automatic check_reset_value(string when);
    repeat (8) @(posedge pclk);
    expect_reg(REG_EVENTS, 32'hF, 32'd0, {"EVENTS ", when});
    expect_reg(REG_DOUBLE_FREES, 32'hFFFF, 32'd0, {"DOUBLE_FREES ", when});
  endtask

  // REQUESTS
  // The request is driven at a falling edge and accepted at the rising edge where ready is high. The
  // task returns at the next falling edge, with the time of the accepting edge.
  task automatic send(logic [47:0] data, output realtime accepted_at);
    @(negedge core_clk);
    alloc_req_valid = 1'b1;
    alloc_req_data  = data;
    do @(posedge core_clk); while (alloc_req_ready !== 1'b1);
    accepted_at = $realtime;
    @(negedge core_clk);
    alloc_req_valid = 1'b0;
    alloc_req_data  = 48'd0;
  endtask

  task automatic wait_responses(int count);
    longint start = cycle;
    while (responses.size() < count) begin
      @(posedge core_clk);
      if (cycle - start > 10000) begin
        fail($sformatf("%0d of %0d responses within 10,000 cycles", responses.size(), count));
        return;
      end
    end
  endtask

  function automatic logic [47:0] alloc_request(int bytes);
    return {2'b00, 14'd0, 32'(bytes)};
  endfunction

  function automatic logic [47:0] free_request(logic [31:0] response, int granules);
    return {2'b01, 1'b0, 16'(granules), response[28:0]};
  endfunction

  // TRIGGERS
  // Each returns at the falling edge after its trigger edge, with the time of that edge.

  // One chunk at the heap base, freed twice: the second free's acceptance.
  task automatic double_free(output realtime trigger_at);
    realtime accepted_at;
    responses = {};
    send(alloc_request(8 * CHUNK_GRANULES), accepted_at);
    wait_responses(1);
    if (responses[0] != {2'b00, 1'b0, HEAP_BASE[31:3]}) fail($sformatf("ALLOC response %h", responses[0]));
    send(free_request(responses[0], CHUNK_GRANULES), accepted_at);
    wait_responses(2);
    if (responses[1] != FREE_OK) fail($sformatf("first FREE response %h", responses[1]));
    send(free_request(responses[0], CHUNK_GRANULES), trigger_at);
  endtask

  // 513 chunks of one granule, 512 of them freed, which fills the quarantine ring and takes every
  // descriptor: the acceptance of the last chunk's free, which is answered RETRY.
  task automatic ring_full_free(output realtime trigger_at);
    realtime     accepted_at;
    logic [31:0] chunks[$];
    responses = {};
    for (int i = 0; i <= RING_ENTRIES; i++) send(alloc_request(8), accepted_at);
    wait_responses(RING_ENTRIES + 1);
    chunks = responses;
    foreach (chunks[i]) begin
      if (chunks[i][31:29] != 3'b000) fail($sformatf("ALLOC %0d response %h", i, chunks[i]));
    end
    responses = {};
    for (int i = 0; i < RING_ENTRIES; i++) send(free_request(chunks[i], 1), accepted_at);
    wait_responses(RING_ENTRIES);
    foreach (responses[i]) begin
      if (responses[i] != FREE_OK) fail($sformatf("FREE %0d response %h", i, responses[i]));
    end
    responses = {};
    expect_reg(REG_EVENTS, 32'hF, 32'd0, "EVENTS with the ring full");
    send(free_request(chunks[RING_ENTRIES], 1), trigger_at);
  endtask

  // The fourth read beat of the initialisation pass after a core reset, answered with SLVERR: its
  // handshake.
  task automatic error_beat(output realtime trigger_at);
    longint start;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    u_memory.read_error_beat = int'(u_memory.beats) + 3;
    core_rst_n = 1'b1;
    resets++;
    start = cycle;
    do begin
      @(posedge core_clk);
      if (cycle - start > 100000) begin
        fail("no read beat with SLVERR within 100,000 cycles of a reset");
        break;
      end
    end while (!(m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rresp == 2'd2));
    trigger_at = $realtime;
    @(negedge core_clk);
  endtask

  task automatic trigger(scenario_t scenario, output realtime trigger_at);
    case (scenario)
      DOUBLE_FREE: double_free(trigger_at);
      RING_FULL:   ring_full_free(trigger_at);
      default:     error_beat(trigger_at);
    endcase
  endtask

  // SWEEP
  // The scenario runs once without a reset, to find the core_clk cycles from its trigger edge to the
  // end of the first EVENTS read that shows its events. It then runs again for each offset in that
  // window with a core reset asserted between the rising edges offset and offset + 1 after the trigger
  // edge (edge 0), and the registers must read their reset value after each.
  task automatic sweep(scenario_t scenario, logic [3:0] events, string name);
    realtime     trigger_at;
    logic [31:0] value;
    int          window;

    if (scenario != AXI_ERROR) wait_ready();
    trigger(scenario, trigger_at);
    window = -1;
    while (window < 0 && $realtime - trigger_at <= MAX_WINDOW * core_period) begin
      reg_read(REG_EVENTS, value);
      if ((value[3:0] & events) == events) window = int'(($realtime - trigger_at) / core_period) + 1;
    end
    if (window < 0) begin
      fail($sformatf("EVENTS %h not %h within %0d cycles of the %s", value[3:0], events, MAX_WINDOW, name));
      window = MAX_WINDOW;
    end else if (value[3:0] != events) begin
      fail($sformatf("EVENTS %h after the %s, expected %h", value[3:0], name, events));
    end
    if (scenario == DOUBLE_FREE) expect_reg(REG_DOUBLE_FREES, 32'hFFFF, 32'd1, "DOUBLE_FREES after a double free");
    if (scenario == RING_FULL) begin
      wait_responses(1);
      if (responses[0] != FREE_RETRY) fail($sformatf("FREE with the ring full answered %h", responses[0]));
    end
    $display("%s seen in EVENTS %0d core_clk cycles after its trigger edge", name, window);
    reset_core(4);

    for (int offset = 0; offset <= window; offset++) begin
      if (scenario != AXI_ERROR) wait_ready();
      trigger(scenario, trigger_at);
      repeat (offset) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (4) @(negedge core_clk);
      u_memory.read_error_beat = -1;
      core_rst_n = 1'b1;
      resets++;
      check_reset_value($sformatf("after a core reset at offset %0d of the %s", offset, name));
    end
    wait_ready();
    check_reset_value("at the end");
    $display("%0d cycles, %0d core resets, window %0d cycles", cycle, resets, window);
  endtask

  // SEQUENCE
  initial begin
    string test;

    cycle           = 0;
    errors          = 0;
    resets          = 0;
    core_period     = 12.5;
    pclk_period     = 20.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test)) test = "";
    core_rst_n      = 1'b0;
    presetn         = 1'b0;
    alloc_req_valid = 1'b0;
    alloc_req_data  = 48'd0;
    alloc_rsp_ready = 1'b1;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = 8'd0;

    fork
      begin
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (4) @(posedge pclk);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 32'h1, 32'd0, "CTRL after reset");
    check_reset_value("after the power-up reset");

    case (test)
      "reset_double_free": sweep(DOUBLE_FREE, EVENT_DOUBLE_FREE, "double free");
      "reset_ring_full":   sweep(RING_FULL, EVENT_RING_FULL_RETRY | EVENT_POOL_EMPTY_RETRY, "free with the ring full");
      "reset_axi_error":   sweep(AXI_ERROR, EVENT_AXI_ERROR, "read beat with SLVERR");
      default:             fail($sformatf("unknown test '%s'", test));
    endcase

    errors += u_memory.errors + u_apb.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
