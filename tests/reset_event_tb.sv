`timescale 1ns/1ps

// A core reset in each cycle of a double free's handling, from the second free's acceptance until a
// register read has seen the free counted, must leave EVENTS and DOUBLE_FREES at their reset value 0
// (the interface description, register map and race table). The DOUBLE_FREE event is a one-cycle
// pulse into the sticky EVENTS register, so a reset that arrives in that cycle and does not clear
// the pulse sets EVENTS.DOUBLE_FREE at the first edge after the release. The bench drives the ports
// only and uses the main bench's memory and APB models unchanged.
module hae_reset_event_tb;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h008;
  localparam logic [11:0] REG_EVENTS       = 12'h014;
  localparam logic [11:0] REG_DOUBLE_FREES = 12'h024;
  localparam logic [31:0] ID_VALUE         = 32'h4841_4501;
  localparam logic [31:0] HEAP_BASE        = 32'h2004_0000;
  localparam int          CHUNK_GRANULES   = 8;
  localparam int          MAX_WINDOW       = 200;       // core_clk cycles from acceptance to a counted free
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
  longint cycle;
  int     errors;
  int     window;                 // cycles from the second free's acceptance to a read that counted it
  int     resets;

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
    core_rst_n = 1'b1;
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

  task automatic receive(output logic [31:0] data);
    longint start = cycle;
    do begin
      @(posedge core_clk);
      if (cycle - start > 1000) begin
        fail("no response within 1,000 cycles");
        data = 32'hFFFF_FFFF;
        return;
      end
    end while (alloc_rsp_valid !== 1'b1);
    data = alloc_rsp_data;
  endtask

  // One chunk at the heap base, freed twice: the second free is the double free. Returns the time of
  // the second free's acceptance, at the falling edge after it.
  task automatic double_free(output realtime accepted_at);
    logic [31:0] response;
    realtime     first;
    send({2'b00, 14'd0, 32'(8 * CHUNK_GRANULES)}, first);
    receive(response);
    if (response != {2'b00, 1'b0, HEAP_BASE[31:3]}) fail($sformatf("ALLOC response %h", response));
    send({2'b01, 1'b0, 16'(CHUNK_GRANULES), HEAP_BASE[31:3]}, first);
    receive(response);
    if (response != {2'b00, 1'b1, 29'd0}) fail($sformatf("first FREE response %h", response));
    send({2'b01, 1'b0, 16'(CHUNK_GRANULES), HEAP_BASE[31:3]}, accepted_at);
  endtask

  // Read after the synchronised core release has reached the APB side (the interface description, the
  // PSLVERR table), well before initialisation ends.
  task automatic check_reset_value(string when);
    repeat (8) @(posedge pclk);
    expect_reg(REG_EVENTS, 32'hF, 32'd0, {"EVENTS ", when});
    expect_reg(REG_DOUBLE_FREES, 32'hFFFF, 32'd0, {"DOUBLE_FREES ", when});
  endtask

  // SEQUENCE
  initial begin
    realtime     accepted_at;
    logic [31:0] value;

    cycle           = 0;
    errors          = 0;
    resets          = 0;
    core_period     = 12.5;
    pclk_period     = 20.0;
    void'($value$plusargs("period_ns=%f", core_period));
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
    wait_ready();

    // The double free without a reset: the second free is counted and raises the event. The core_clk
    // cycles from its acceptance to the end of the first register read that sees it counted bound
    // the window of the reset sweep.
    double_free(accepted_at);
    window = -1;
    while (window < 0 && $realtime - accepted_at <= MAX_WINDOW * core_period) begin
      reg_read(REG_DOUBLE_FREES, value);
      if (value[15:0] == 16'd1) window = int'(($realtime - accepted_at) / core_period) + 1;
    end
    if (window < 0) begin
      fail($sformatf("DOUBLE_FREES not 1 within %0d cycles of the second free", MAX_WINDOW));
      window = MAX_WINDOW;
    end
    expect_reg(REG_EVENTS, 32'hF, 32'h8, "EVENTS after a double free");
    $display("double free seen counted %0d core_clk cycles after its acceptance", window);
    reset_core(4);
    resets++;

    // A core reset asserted between the rising edges offset and offset + 1 after the second free's
    // acceptance (edge 0), for each offset in the window.
    for (int offset = 0; offset <= window; offset++) begin
      wait_ready();
      double_free(accepted_at);
      repeat (offset) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (4) @(negedge core_clk);
      core_rst_n = 1'b1;
      resets++;
      check_reset_value($sformatf("after a core reset at offset %0d of a double free", offset));
    end
    wait_ready();
    check_reset_value("at the end");

    $display("%0d cycles, %0d core resets, window %0d cycles", cycle, resets, window);
    errors += u_memory.errors + u_apb.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
