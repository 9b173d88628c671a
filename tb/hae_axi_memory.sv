`timescale 1ns/1ps

module hae_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awuser,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [1:0]   ruser
);

  localparam int WORDS = 32768;

  // CONTENTS
  logic [63:0] data [WORDS];
  logic        tag  [WORDS];

  // SETTINGS
  logic [31:0] heap_base;
  int          read_latency;        // cycles from the AR handshake to the first beat on RVALID
  int          max_bursts;          // read bursts accepted and not finished
  int          gap_percent;         // chance of an idle cycle before a beat
  int          aw_delay;
  int          w_delay;
  int          b_delay;
  int          random_delays;       // delays drawn from 0 to the setting
  int          read_error_beat;     // beat number of the run that returns SLVERR, -1 for none
  int          write_errors;        // B responses still to be answered with SLVERR
  int          max_clears;          // outstanding tag clears allowed by the interface

  // STATUS FOR THE TESTBENCH
  int          errors;
  longint      cycle;
  longint      beats;
  int          clears_done;
  int          clears_kept;
  int          outstanding_writes;
  longint      idle_cycles;         // no burst to answer
  longint      held_cycles;         // RVALID high and RREADY low
  logic [31:0] beat_address;        // address of the beat on the R channel

  typedef struct {
    logic [31:0] address;
    longint      due;
  } burst_t;

  typedef struct {
    logic [31:0] address;
  } write_address_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } write_data_t;

  typedef struct {
    longint     due;
    logic [1:0] response;
  } write_response_t;

  burst_t          bursts[$];
  int              beat_index;
  write_address_t  write_addresses[$];
  write_data_t     write_beats[$];
  write_response_t responses[$];
  int              aw_wait;
  int              w_wait;
  int              aw_target;
  int              w_target;
  int unsigned     random_state;

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      data[i] = 64'd0;
      tag[i]  = 1'b0;
    end
    heap_base       = 32'h2004_0000;
    read_latency    = 2;
    max_bursts      = 4;
    gap_percent     = 0;
    aw_delay        = 0;
    w_delay         = 0;
    b_delay         = 0;
    random_delays   = 0;
    read_error_beat = -1;
    write_errors    = 0;
    max_clears      = 4;
    errors          = 0;
    cycle           = 0;
    beats           = 0;
    idle_cycles     = 0;
    held_cycles     = 0;
    clears_done     = 0;
    clears_kept     = 0;
    random_state    = 32'h1234_5678;
    drop_transactions();
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL memory: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_delay(int setting);
    if (random_delays == 0 || setting == 0) return setting;
    return int'(next_random() % (setting + 1));
  endfunction

  function automatic bit in_heap(logic [31:0] address);
    return address >= heap_base && address - heap_base < 32'(WORDS * 8);
  endfunction

  function automatic int word_of(logic [31:0] address);
    return int'((address - heap_base) >> 3);
  endfunction

  // CPU PORT
  function automatic void store(int word, logic [63:0] value, logic value_tag);
    data[word] = value;
    tag[word]  = value_tag;
  endfunction

  function automatic void drop_transactions();
    bursts          = {};
    write_addresses = {};
    write_beats     = {};
    responses       = {};
    beat_index      = 0;
    aw_wait         = 0;
    w_wait          = 0;
    aw_target       = 0;
    w_target        = 0;
    outstanding_writes = 0;
    beat_address    = 32'd0;
  endfunction

  // TAG CLEAR
  // The stored word is compared with the lane that the engine read; only the tag changes.
  function automatic void perform_clear(write_address_t address, write_data_t beat);
    logic [63:0] lane;
    int          word;
    if (!in_heap(address.address)) begin
      fail($sformatf("tag clear outside the heap at %h", address.address));
      return;
    end
    if (beat.strobe != (address.address[3] ? 16'hFF00 : 16'h00FF)) begin
      fail($sformatf("tag clear at %h has WSTRB %h", address.address, beat.strobe));
    end
    if (!beat.last) fail("tag clear without WLAST");
    lane = address.address[3] ? beat.data[127:64] : beat.data[63:0];
    if ((address.address[3] ? beat.data[63:0] : beat.data[127:64]) != 64'd0) begin
      fail($sformatf("tag clear at %h drives the other lane", address.address));
    end
    word = word_of(address.address);
    if (data[word] == lane) begin
      tag[word] = 1'b0;
      clears_done++;
    end else begin
      clears_kept++;
    end
  endfunction

  // CHANNELS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      rdata   <= '0;
      rresp   <= 2'd0;
      ruser   <= 2'd0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      bresp   <= 2'd0;
      drop_transactions();
    end else begin
      cycle++;
      step_read();
      step_write();
    end
  end

  task automatic step_read();
    burst_t      burst;
    logic [31:0] address;
    int          word;
    bit          gap;
    if (arvalid && arready) begin
      if (arlen != 8'd255 || arsize != 3'd4 || arburst != 2'd1) begin
        fail($sformatf("read burst with ARLEN %0d ARSIZE %0d ARBURST %0d", arlen, arsize, arburst));
      end
      if (!in_heap(araddr) || araddr[11:0] != 12'd0) fail($sformatf("read burst at %h", araddr));
      burst.address = araddr;
      burst.due     = cycle + longint'(read_latency) - 1;
      bursts.push_back(burst);
    end

    if (rvalid && !rready) held_cycles++;
    if (!rvalid && bursts.size() == 0) idle_cycles++;
    if (rvalid && rready) begin
      beats++;
      beat_index++;
      if (beat_index == 256) begin
        void'(bursts.pop_front());
        beat_index = 0;
      end
    end

    if (!rvalid || rready) begin
      gap = gap_percent > 0 && int'(next_random() % 100) < gap_percent;
      if (bursts.size() != 0 && bursts[0].due <= cycle && !gap) begin
        address      = bursts[0].address + 32'(beat_index * 16);
        word         = word_of(address);
        beat_address = address;
        rvalid <= 1'b1;
        rdata  <= in_heap(address) ? {data[word + 1], data[word]} : 128'd0;
        ruser  <= in_heap(address) ? {tag[word + 1], tag[word]} : 2'd0;
        rlast  <= (beat_index == 255);
        rresp  <= (read_error_beat >= 0 && beats == longint'(read_error_beat)) ? 2'd2 : 2'd0;
      end else begin
        rvalid <= 1'b0;
        rlast  <= 1'b0;
      end
    end

    arready <= bursts.size() < max_bursts;
  endtask

  task automatic step_write();
    write_address_t  address;
    write_data_t     beat;
    write_response_t response;
    if (awvalid && awready) begin
      if (awlen != 8'd0 || awsize != 3'd3 || awburst != 2'd1 || awuser != 1'b1) begin
        fail($sformatf("write with AWLEN %0d AWSIZE %0d AWBURST %0d AWUSER %0d", awlen, awsize, awburst, awuser));
      end
      if (awaddr[2:0] != 3'd0) fail($sformatf("tag clear address %h not 8-byte aligned", awaddr));
      address.address = awaddr;
      write_addresses.push_back(address);
      outstanding_writes++;
      if (outstanding_writes > max_clears) fail($sformatf("%0d tag clears outstanding", outstanding_writes));
      aw_wait = 0;
    end else if (awvalid) begin
      if (aw_wait == 0) aw_target = draw_delay(aw_delay);
      aw_wait++;
    end
    awready <= (aw_delay == 0) || (awvalid && !(awvalid && awready) && aw_wait >= aw_target);

    if (wvalid && wready) begin
      beat.data   = wdata;
      beat.strobe = wstrb;
      beat.last   = wlast;
      write_beats.push_back(beat);
      w_wait = 0;
    end else if (wvalid) begin
      if (w_wait == 0) w_target = draw_delay(w_delay);
      w_wait++;
    end
    wready <= (w_delay == 0) || (wvalid && !(wvalid && wready) && w_wait >= w_target);

    while (write_addresses.size() != 0 && write_beats.size() != 0) begin
      perform_clear(write_addresses.pop_front(), write_beats.pop_front());
      response.due      = cycle + longint'(draw_delay(b_delay));
      response.response = 2'd0;
      if (write_errors > 0) begin
        response.response = 2'd2;
        write_errors--;
      end
      responses.push_back(response);
    end

    if (bvalid && bready) begin
      void'(responses.pop_front());
      outstanding_writes--;
    end
    if (responses.size() != 0 && responses[0].due <= cycle) begin
      bvalid <= 1'b1;
      bresp  <= responses[0].response;
    end else begin
      bvalid <= 1'b0;
    end
  endtask

endmodule
