`timescale 1ns/1ps

module four_state_tb;

  localparam real         CORE_PERIOD = 12.5;
  localparam real         PCLK_PERIOD = 20.0;
  localparam real         PCLK_PHASE  = 3.0;          // never meets a core_clk edge
  localparam logic [31:0] HEAP_BASE   = 32'h2004_0000;
  localparam logic [31:0] ID_VALUE    = 32'h4841_4501;
  localparam int          IDLE_CYCLES = 300;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h010;
  localparam logic [11:0] REG_EVENTS       = 12'h014;
  localparam logic [11:0] REG_DOUBLE_FREES = 12'h024;
  localparam logic [11:0] REG_PASS_CLEARS  = 12'h02C;
  localparam logic [11:0] REG_RING_COUNT   = 12'h01C;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'bx;
  logic presetn = 1'bx;

  // ALLOCATION PORT
  logic        alloc_req_valid = 1'b0;
  wire         alloc_req_ready;
  logic [47:0] alloc_req_data = 48'd0;
  wire         alloc_rsp_valid;
  logic        alloc_rsp_ready = 1'b1;
  wire  [31:0] alloc_rsp_data;

  // AXI
  wire          m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  wire  [31:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire          m_axi_awuser;
  wire          m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  wire  [127:0] m_axi_wdata;
  wire  [15:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_bvalid;
  wire          m_axi_bready;
  wire  [1:0]   m_axi_bresp;
  wire          m_axi_arvalid;
  wire          m_axi_arready;
  wire  [31:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire          m_axi_rvalid;
  wire          m_axi_rready;
  wire  [127:0] m_axi_rdata;
  wire  [1:0]   m_axi_rresp;
  wire          m_axi_rlast;
  wire  [1:0]   m_axi_ruser;

  // APB
  logic        apb_psel = 1'b0;
  wire         apb_psel_pin;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // SCAN
  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  // CHECK WINDOWS
  logic core_armed = 1'b0;                  // from the first core_clk edge after the release
  logic apb_armed = 1'b0;
  int   core_cycles = 0;
  int   pclk_cycles = 0;
  int   reset_edges = 0;
  int   preset_edges = 0;
  int   failures = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (!core_rst_n) reset_edges <= reset_edges + 1;
    if (core_rst_n) core_armed <= 1'b1;
  end

  always @(posedge pclk) begin
    pclk_cycles <= pclk_cycles + 1;
    if (!presetn) preset_edges <= preset_edges + 1;
    if (presetn) apb_armed <= 1'b1;
  end

  // Both resets fall from unknown at 1 ps, so that every flop with an asynchronous reset takes it
  // before the first clock edge, as at power-up. Held low from time 0, they would reach the flops
  // only through the reset synchronisers at that edge, and a flop clocked there with its reset input
  // still unknown runs its clocked branch in Icarus, which hides a flop whose reset is missing but
  // whose clocked branch assigns a constant. They are released after exactly their minimum length,
  // measured from time 0.
  initial begin
    #(0.001);
    core_rst_n = 1'b0;
    #(4 * CORE_PERIOD - 0.001);
    core_rst_n = 1'b1;
  end

  initial begin
    #(0.001);
    presetn = 1'b0;
    #(4 * PCLK_PERIOD - 0.001);
    presetn = 1'b1;
  end

  // The bad-case run leaves the APB select undriven.
`ifndef UNDRIVEN_PSEL
  assign apb_psel_pin = apb_psel;
`endif

  // DESIGN
  bintulu_hae u_dut (
    .apb_psel (apb_psel_pin),
    .*
  );

  // TAGGED-SRAM CONTROLLER
  four_state_memory #(
    .HEAP_BASE (HEAP_BASE)
  ) u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .ruser   (m_axi_ruser)
  );

  // CONTROL OUTPUTS
  four_state_control #(.NAME("alloc_req_ready")) u_alloc_req_ready (
    .clk (core_clk), .in_reset (!core_rst_n), .armed (core_armed), .value (alloc_req_ready));
  four_state_control #(.NAME("alloc_rsp_valid")) u_alloc_rsp_valid (
    .clk (core_clk), .in_reset (!core_rst_n), .armed (core_armed), .value (alloc_rsp_valid));
  four_state_control #(.NAME("m_axi_awvalid")) u_awvalid (
    .clk (core_clk), .in_reset (!core_rst_n), .armed (core_armed), .value (m_axi_awvalid));
  four_state_control #(.NAME("m_axi_wvalid")) u_wvalid (
    .clk (core_clk), .in_reset (!core_rst_n), .armed (core_armed), .value (m_axi_wvalid));
  four_state_control #(.NAME("m_axi_bready")) u_bready (
    .clk (core_clk), .in_reset (!core_rst_n), .armed (core_armed), .value (m_axi_bready));
  four_state_control #(.NAME("m_axi_arvalid")) u_arvalid (
    .clk (core_clk), .in_reset (!core_rst_n), .armed (core_armed), .value (m_axi_arvalid));
  four_state_control #(.NAME("m_axi_rready")) u_rready (
    .clk (core_clk), .in_reset (!core_rst_n), .armed (core_armed), .value (m_axi_rready));
  four_state_control #(.NAME("apb_pready")) u_pready (
    .clk (pclk), .in_reset (!presetn), .armed (apb_armed), .value (apb_pready));
  four_state_control #(.NAME("apb_pslverr")) u_pslverr (
    .clk (pclk), .in_reset (!presetn), .armed (apb_armed), .value (apb_pslverr));
  four_state_control #(.NAME("scan_out"), .WIDTH(8)) u_scan_out (
    .clk (core_clk), .in_reset (!core_rst_n), .armed (core_armed), .value (scan_out));

  // PAYLOADS
  four_state_payload #(.NAME("alloc_rsp_data"), .WIDTH(32)) u_alloc_rsp_data (
    .clk (core_clk), .armed (core_armed), .valid (alloc_rsp_valid), .value (alloc_rsp_data));
  four_state_payload #(.NAME("m_axi_awaddr"), .WIDTH(32)) u_awaddr (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_awvalid), .value (m_axi_awaddr));
  four_state_payload #(.NAME("m_axi_awlen"), .WIDTH(8)) u_awlen (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_awvalid), .value (m_axi_awlen));
  four_state_payload #(.NAME("m_axi_awsize"), .WIDTH(3)) u_awsize (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_awvalid), .value (m_axi_awsize));
  four_state_payload #(.NAME("m_axi_awburst"), .WIDTH(2)) u_awburst (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_awvalid), .value (m_axi_awburst));
  four_state_payload #(.NAME("m_axi_awuser"), .WIDTH(1)) u_awuser (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_awvalid), .value (m_axi_awuser));
  four_state_payload #(.NAME("m_axi_wdata"), .WIDTH(128)) u_wdata (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_wvalid), .value (m_axi_wdata));
  four_state_payload #(.NAME("m_axi_wstrb"), .WIDTH(16)) u_wstrb (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_wvalid), .value (m_axi_wstrb));
  four_state_payload #(.NAME("m_axi_wlast"), .WIDTH(1)) u_wlast (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_wvalid), .value (m_axi_wlast));
  four_state_payload #(.NAME("m_axi_araddr"), .WIDTH(32)) u_araddr (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_arvalid), .value (m_axi_araddr));
  four_state_payload #(.NAME("m_axi_arlen"), .WIDTH(8)) u_arlen (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_arvalid), .value (m_axi_arlen));
  four_state_payload #(.NAME("m_axi_arsize"), .WIDTH(3)) u_arsize (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_arvalid), .value (m_axi_arsize));
  four_state_payload #(.NAME("m_axi_arburst"), .WIDTH(2)) u_arburst (
    .clk (core_clk), .armed (core_armed), .valid (m_axi_arvalid), .value (m_axi_arburst));
  four_state_payload #(.NAME("apb_prdata"), .WIDTH(32)) u_prdata (
    .clk (pclk), .armed (apb_armed), .valid (apb_pready), .value (apb_prdata));

  // APB READ
  // Inputs change at falling edges and outputs are sampled there, so that zero-delay cells never race the bench.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                          output logic done);
    int wait_cycles;
    done = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (wait_cycles = 0; wait_cycles < 64 && !done; wait_cycles++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'd0;
  endtask

  task automatic check_read(input string name, input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    logic        done;
    data = 'x;
    error = 1'bx;
    apb_read(address, data, error, done);
    if (!done) begin
      $display("FAIL apb read %-16s no PREADY within 64 pclk cycles", name);
      failures++;
    end else if ($isunknown(data) || $isunknown(error)) begin
      $display("FAIL apb read %-16s prdata %h pslverr %b", name, data, error);
      failures++;
    end else if (error !== 1'b0 || (data & mask) !== expected) begin
      $display("FAIL apb read %-16s prdata %h pslverr %b, expected %h under mask %h", name, data, error,
               expected, mask);
      failures++;
    end else begin
      $display("PASS apb read %-16s prdata %h pslverr %b", name, data, error);
    end
  endtask

  // ALLOCATION REQUEST
  task automatic request(input string name, input logic [47:0] data, input logic [31:0] expected);
    int wait_cycles;
    logic accepted;
    logic answered;
    logic [31:0] response;
    accepted = 1'b0;
    answered = 1'b0;
    @(negedge core_clk);
    alloc_req_valid = 1'b1;
    alloc_req_data = data;
    for (wait_cycles = 0; wait_cycles < 16 && !accepted; wait_cycles++) begin
      if (alloc_req_ready === 1'b1) accepted = 1'b1;
      @(negedge core_clk);
    end
    alloc_req_valid = 1'b0;
    alloc_req_data = 48'd0;
    for (wait_cycles = 0; wait_cycles < 16 && !answered; wait_cycles++) begin
      if (alloc_rsp_valid === 1'b1) begin
        answered = 1'b1;
        response = alloc_rsp_data;
      end else begin
        @(negedge core_clk);
      end
    end
    if (!accepted || !answered) begin
      $display("FAIL request %-8s accepted %b answered %b", name, accepted, answered);
      failures++;
    end else if (response !== expected) begin
      $display("FAIL request %-8s response %h, expected %h", name, response, expected);
      failures++;
    end else begin
      $display("PASS request %-8s response %h", name, response);
    end
    @(negedge core_clk);
  endtask

  // SEQUENCE
  int     init_limit;
  int     ready_cycle;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("init_limit=%d", init_limit)) init_limit = 20000;
    wait (core_rst_n && presetn);
    $display("INFO core_rst_n released at %0.1f ns after %0d core_clk edges, presetn at %0.1f ns after %0d pclk edges",
             4 * CORE_PERIOD, reset_edges, 4 * PCLK_PERIOD, preset_edges);
    if (reset_edges < 4 || preset_edges < 4) begin
      $display("FAIL reset length below 4 edges of its clock");
      failures++;
    end

    // Reads during initialisation
    repeat (8) @(negedge core_clk);
    check_read("ID", REG_ID, 32'hffff_ffff, ID_VALUE);
    check_read("STATUS early", REG_STATUS, 32'h0000_0001, 32'd0);
    check_read("EVENTS", REG_EVENTS, 32'h0000_000f, 32'd0);
    check_read("DOUBLE_FREES", REG_DOUBLE_FREES, 32'h0000_ffff, 32'd0);

    ready_cycle = -1;
    while (ready_cycle < 0 && core_cycles < init_limit) begin
      @(negedge core_clk);
      if (alloc_req_ready === 1'b1) ready_cycle = core_cycles;
    end
    if (ready_cycle < 0) begin
      $display("FAIL initialisation alloc_req_ready not high after %0d core_clk cycles", core_cycles);
      failures++;
    end else begin
      $display("PASS initialisation alloc_req_ready high at core_clk cycle %0d", ready_cycle);
      check_read("STATUS ready", REG_STATUS, 32'h0000_001f, 32'h0000_0001);
      check_read("PASS_CLEARS", REG_PASS_CLEARS, 32'h0000_ffff, u_memory.capabilities);
      request("ALLOC", {2'b00, 14'd0, 32'd64}, {2'b00, 1'b0, HEAP_BASE[31:3]});
      request("FREE", {2'b01, 1'b0, 16'd8, HEAP_BASE[31:3]}, {2'b00, 1'b1, 29'd0});
      repeat (IDLE_CYCLES) @(negedge core_clk);
      check_read("RING_COUNT", REG_RING_COUNT, 32'h0000_03ff, 32'd1);
    end
    report();
  end

  // REPORT
  task automatic report();
    $display("INFO simulated %0d core_clk and %0d pclk cycles, %0d read beats, %0d tag clears",
             core_cycles, pclk_cycles, u_memory.beats, u_memory.clears);
    if (u_memory.address_errors != 0) begin
      $display("FAIL tag clears %0d to an address without a tagged capability", u_memory.address_errors);
      failures++;
    end
    u_alloc_req_ready.report(failures);
    u_alloc_rsp_valid.report(failures);
    u_awvalid.report(failures);
    u_wvalid.report(failures);
    u_bready.report(failures);
    u_arvalid.report(failures);
    u_rready.report(failures);
    u_pready.report(failures);
    u_pslverr.report(failures);
    u_scan_out.report(failures);
    u_alloc_rsp_data.report(failures);
    u_awaddr.report(failures);
    u_awlen.report(failures);
    u_awsize.report(failures);
    u_awburst.report(failures);
    u_awuser.report(failures);
    u_wdata.report(failures);
    u_wstrb.report(failures);
    u_wlast.report(failures);
    u_araddr.report(failures);
    u_arlen.report(failures);
    u_arsize.report(failures);
    u_arburst.report(failures);
    u_prdata.report(failures);
    if (failures == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d failures", failures);
    end
    $finish;
  endtask

endmodule

// A control output must be defined at every falling edge after the release and low at every one in reset.
module four_state_control #(
  parameter     NAME  = "signal",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             in_reset,
  input logic             armed,
  input logic [WIDTH-1:0] value
);

  int     samples = 0;
  int     unknown = 0;
  int     reset_samples = 0;
  int     reset_wrong = 0;
  realtime first_unknown = 0.0;

  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown == 0) first_unknown = $realtime;
        unknown++;
      end
    end else if (in_reset) begin
      reset_samples++;
      if (value !== '0) reset_wrong++;
    end
  end

  task automatic report(inout int failures);
    if (unknown != 0) begin
      failures++;
      $display("FAIL %-16s unknown in %0d of %0d samples, first at %0t", NAME, unknown, samples, first_unknown);
    end else if (samples == 0) begin
      failures++;
      $display("FAIL %-16s never sampled after the release", NAME);
    end else if (reset_wrong != 0) begin
      failures++;
      $display("FAIL %-16s not low in %0d of %0d samples in reset", NAME, reset_wrong, reset_samples);
    end else begin
      $display("PASS %-16s defined in %0d samples, low in %0d samples in reset", NAME, samples, reset_samples);
    end
  endtask

endmodule

// A payload must be defined whenever its valid is high. Unknown values while idle are only counted.
module four_state_payload #(
  parameter     NAME  = "signal",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             armed,
  input logic             valid,
  input logic [WIDTH-1:0] value
);

  int      valid_samples = 0;
  int      valid_unknown = 0;
  int      idle_samples = 0;
  int      idle_unknown = 0;
  realtime first_unknown = 0.0;
  realtime last_idle_unknown = 0.0;

  always @(negedge clk) begin
    if (armed && valid === 1'b1) begin
      valid_samples++;
      if ($isunknown(value)) begin
        if (valid_unknown == 0) first_unknown = $realtime;
        valid_unknown++;
      end
    end else if (armed) begin
      idle_samples++;
      if ($isunknown(value)) begin
        idle_unknown++;
        last_idle_unknown = $realtime;
      end
    end
  end

  task automatic report(inout int failures);
    if (valid_unknown != 0) begin
      failures++;
      $display("FAIL %-16s unknown in %0d of %0d samples with valid high, first at %0t",
               NAME, valid_unknown, valid_samples, first_unknown);
    end else if (valid_samples == 0) begin
      failures++;
      $display("FAIL %-16s valid never high, so never checked", NAME);
    end else begin
      $display("PASS %-16s defined in %0d samples with valid high", NAME, valid_samples);
    end
    if (idle_unknown != 0) begin
      $display("INFO %-16s unknown in %0d of %0d idle samples, last at %0t", NAME, idle_unknown, idle_samples,
               last_idle_unknown);
    end else begin
      $display("INFO %-16s defined in all %0d idle samples", NAME, idle_samples);
    end
  endtask

endmodule

// Heap read bursts of zero data with a few tagged capabilities, and a B response for every clear.
module four_state_memory #(
  parameter logic [31:0] HEAP_BASE = 32'h2004_0000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [31:0]  awaddr,
  input  logic         wvalid,
  input  logic         wready,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [1:0]   ruser
);

  // Exponent 0 and base field equal to address bits 8:0, so the base is the address itself.
  localparam logic [31:0] POINTER    = HEAP_BASE + 32'h100;
  localparam logic [63:0] CAPABILITY = {23'd0, POINTER[8:0], POINTER};

  int         open = 0;                     // bursts accepted and not finished
  int         number = 0;                   // beat on the R channel, counted over the pass
  logic [7:0] beat = 8'd0;
  int         beats = 0;
  int         capabilities = 0;
  int         clears = 0;
  int         writes = 0;
  int         responses = 0;
  int         address_errors = 0;

  // TAGS
  // Lane 0 of every 2048th beat from 100, both lanes of beat 5000 and lane 1 of beat 9000.
  function automatic logic [1:0] tag_of(input int index);
    if (index % 2048 == 100) return 2'b01;
    if (index == 5000) return 2'b11;
    if (index == 9000) return 2'b10;
    return 2'b00;
  endfunction

  initial begin
    for (int index = 0; index < 16384; index++) begin
      capabilities += tag_of(index) == 2'b11 ? 2 : (tag_of(index) != 2'b00 ? 1 : 0);
    end
  end

  // READ CHANNELS
  int         remaining;
  int         next_number;
  logic [7:0] next_beat;
  logic [1:0] next_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= #1 1'b0;
      rvalid <= #1 1'b0;
      rdata <= #1 128'd0;
      rresp <= #1 2'b00;
      rlast <= #1 1'b0;
      ruser <= #1 2'b00;
      open = 0;
      number = 0;
      beat = 8'd0;
    end else begin
      remaining = open + ((arvalid === 1'b1 && arready) ? 1 : 0);
      next_number = number;
      next_beat = beat;
      if (rvalid && rready === 1'b1) begin
        beats++;
        next_number = number + 1;
        next_beat = beat + 8'd1;
        if (rlast) remaining--;
      end
      open = remaining;
      number = next_number;
      beat = next_beat;
      arready <= #1 1'b1;
      if (!rvalid || rready === 1'b1) begin
        next_tag = tag_of(next_number % 16384);
        rvalid <= #1 remaining > 0;
        rlast <= #1 next_beat == 8'd255;
        ruser <= #1 next_tag;
        rdata <= #1 {next_tag[1] ? CAPABILITY : 64'd0, next_tag[0] ? CAPABILITY : 64'd0};
      end
    end
  end

  // WRITE CHANNELS
  int pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid <= #1 1'b0;
      bresp <= #1 2'b00;
      clears = 0;
      writes = 0;
      responses = 0;
    end else begin
      if (awvalid === 1'b1 && awready) begin
        clears++;
        if (tag_of(((awaddr - HEAP_BASE) >> 4) % 16384) != 2'b11
            && tag_of(((awaddr - HEAP_BASE) >> 4) % 16384) != (awaddr[3] ? 2'b10 : 2'b01)) begin
          address_errors++;
        end
      end
      if (wvalid === 1'b1 && wready) writes++;
      if (bvalid && bready === 1'b1) responses++;
      pending = ((clears < writes) ? clears : writes) - responses;
      bvalid <= #1 pending > 0;
    end
  end

endmodule
