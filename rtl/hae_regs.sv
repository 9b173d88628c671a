// Core-side register file behind the APB bridge.
module hae_regs #(
  parameter int          CLASS_COUNT = 56,
  parameter logic [31:0] HEAP_BASE   = 32'h2004_0000
) (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS FROM THE BRIDGE
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // CONTROL
  output logic        auto_sweep,
  output logic        start_pass,
  output logic [6:0]  bin_select,

  // STATUS
  input  logic        engine_ready,
  input  logic        pass_active,
  input  logic        painter_busy,
  input  logic        ring_full,
  input  logic        pool_empty,
  input  logic [31:0] epoch,
  input  logic [9:0]  ring_count,
  input  logic [9:0]  pool_count,
  input  logic [15:0] double_frees,
  input  logic [15:0] pass_conflicts,
  input  logic [15:0] pass_clears,
  input  logic [9:0]  bin_count,
  input  logic [8:0]  bin_head,
  input  logic [8:0]  bin_tail,
  input  logic [14:0] carve_base,
  input  logic [15:0] carve_len,

  // EVENT PULSES
  input  logic        event_ring_full_retry,
  input  logic        event_pool_empty_retry,
  input  logic        event_axi_error,
  input  logic        event_double_free
);

  localparam logic [9:0] ADDRESS_ID             = 10'd0;
  localparam logic [9:0] ADDRESS_CONFIG         = 10'd1;
  localparam logic [9:0] ADDRESS_CTRL           = 10'd2;
  localparam logic [9:0] ADDRESS_COMMAND        = 10'd3;
  localparam logic [9:0] ADDRESS_STATUS         = 10'd4;
  localparam logic [9:0] ADDRESS_EVENTS         = 10'd5;
  localparam logic [9:0] ADDRESS_EPOCH          = 10'd6;
  localparam logic [9:0] ADDRESS_RING_COUNT     = 10'd7;
  localparam logic [9:0] ADDRESS_POOL_COUNT     = 10'd8;
  localparam logic [9:0] ADDRESS_DOUBLE_FREES   = 10'd9;
  localparam logic [9:0] ADDRESS_PASS_CONFLICTS = 10'd10;
  localparam logic [9:0] ADDRESS_PASS_CLEARS    = 10'd11;
  localparam logic [9:0] ADDRESS_BIN_SELECT     = 10'd12;
  localparam logic [9:0] ADDRESS_BIN_INFO       = 10'd13;
  localparam logic [9:0] ADDRESS_CARVE          = 10'd14;

  localparam logic [31:0] ID_VALUE = 32'h4841_4501;
  localparam logic [6:0]  CLASS_COUNT_FIELD = 7'(CLASS_COUNT);

  logic       write_strobe;
  logic [3:0] events_q;
  logic [3:0] event_pulses;
  logic       bin_valid;

  assign write_strobe = access_valid & access_write;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_sweep <= 1'b0;
      bin_select <= 7'd0;
      start_pass <= 1'b0;
    end else begin
      if (write_strobe && access_address == ADDRESS_CTRL) begin
        auto_sweep <= access_write_data[0];
      end
      if (write_strobe && access_address == ADDRESS_BIN_SELECT) begin
        bin_select <= access_write_data[6:0];
      end
      start_pass <= write_strobe & (access_address == ADDRESS_COMMAND) & access_write_data[0];
    end
  end

  // EVENTS
  // A pulse in the cycle of a clearing write wins, so that no event is lost.
  assign event_pulses = {event_double_free, event_axi_error, event_pool_empty_retry, event_ring_full_retry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= 4'd0;
    end else if (write_strobe && access_address == ADDRESS_EVENTS) begin
      events_q <= (events_q & ~access_write_data[3:0]) | event_pulses;
    end else begin
      events_q <= events_q | event_pulses;
    end
  end

  // READ MUX
  assign bin_valid = (bin_select < CLASS_COUNT_FIELD) && (bin_count != 10'd0);

  always_comb begin
    access_read_data = 32'd0;
    access_error = 1'b0;
    case (access_address)
      ADDRESS_ID:             access_read_data = ID_VALUE;
      ADDRESS_CONFIG:         access_read_data = {HEAP_BASE[31:16], 9'd0, CLASS_COUNT_FIELD};
      ADDRESS_CTRL:           access_read_data = {31'd0, auto_sweep};
      ADDRESS_COMMAND:        access_read_data = 32'd0;
      ADDRESS_STATUS:         access_read_data = {27'd0, pool_empty, ring_full, painter_busy, pass_active, engine_ready};
      ADDRESS_EVENTS:         access_read_data = {28'd0, events_q};
      ADDRESS_EPOCH:          access_read_data = epoch;
      ADDRESS_RING_COUNT:     access_read_data = {22'd0, ring_count};
      ADDRESS_POOL_COUNT:     access_read_data = {22'd0, pool_count};
      ADDRESS_DOUBLE_FREES:   access_read_data = {16'd0, double_frees};
      ADDRESS_PASS_CONFLICTS: access_read_data = {16'd0, pass_conflicts};
      ADDRESS_PASS_CLEARS:    access_read_data = {16'd0, pass_clears};
      ADDRESS_BIN_SELECT:     access_read_data = {25'd0, bin_select};
      ADDRESS_BIN_INFO:       access_read_data = bin_valid ? {4'd0, bin_tail, bin_head, bin_count} : 32'd0;
      ADDRESS_CARVE:          access_read_data = {1'b0, carve_base, carve_len};
      default:                access_error = 1'b1;
    endcase
  end

endmodule
