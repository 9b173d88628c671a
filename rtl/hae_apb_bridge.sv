// APB slave that carries each register access into the core clock domain by a four-phase handshake.
module hae_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,          // synchronised presetn
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,              // synchronised core reset
  output logic        access_valid,       // one cycle, core_clk
  output logic        access_write,
  output logic [9:0]  access_address,     // word offset
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  // PCLK SIDE
  logic        idle_q;
  logic        pending_q;
  logic        request_q;
  logic        pready_q;
  logic [1:0]  apb_settle_q;
  logic        apb_settled;
  logic        ack_sync;
  logic        alive_sync;
  logic        access_capture;
  logic        raise_request;
  logic        reject;
  logic        answer;
  logic        complete;
  logic        held_write;                // held while request_q is high
  logic [9:0]  held_address;
  logic [31:0] held_write_data;

  // CORE SIDE
  logic [1:0]  core_settle_q;
  logic        core_alive;
  logic        request_sync;
  logic        request_low_q;
  logic        perform_q;
  logic        ack_q;
  logic        start;
  logic        command_write;
  logic [9:0]  command_address;
  logic [31:0] command_write_data;
  logic [31:0] response_data;             // held until the request falls
  logic        response_error;

  // SYNCHRONIZERS INTO PCLK
  hae_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  hae_sync #(.WIDTH(1)) u_alive_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (core_alive),
    .sync_out (alive_sync)
  );

  // PCLK SETTLE
  // The synchronizers restart from 0 with presetn, so no decision is taken until they hold a real sample.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_settle_q <= 2'b00;
    end else begin
      apb_settle_q <= {apb_settle_q[0], 1'b1};
    end
  end

  assign apb_settled = apb_settle_q[1];

  // APB STATE
  // Taking the access phase rather than the setup phase also catches a transfer that began while presetn was released.
  assign access_capture = psel & penable & idle_q;
  assign raise_request = pending_q & apb_settled & alive_sync & ~ack_sync;
  assign reject = pending_q & apb_settled & ~alive_sync;
  assign answer = request_q & alive_sync & ack_sync;
  assign complete = reject | (request_q & ~alive_sync) | answer;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      idle_q <= 1'b1;
      pending_q <= 1'b0;
      request_q <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      idle_q <= (idle_q & ~access_capture) | pready_q;
      pending_q <= access_capture | (pending_q & ~raise_request & ~reject);
      request_q <= raise_request | (request_q & alive_sync & ~ack_sync);
      pready_q <= complete;
    end
  end

  // HELD ACCESS
  // No reset, so that presetn never changes these while the core side may still be sampling them.
  always_ff @(posedge pclk) begin
    if (access_capture) begin
      held_write <= pwrite;
      held_address <= paddr;
      held_write_data <= pwdata;
    end
  end

  // APB RESPONSE
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else if (complete) begin
      prdata <= answer ? response_data : 32'd0;
      pslverr <= answer ? response_error : 1'b1;
    end
  end

  assign pready = pready_q;

  // CORE ALIVE
  // Low while the core reset is asserted and for two cycles after, which also lets u_request_sync refill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle_q <= 2'b00;
    end else begin
      core_settle_q <= {core_settle_q[0], 1'b1};
    end
  end

  assign core_alive = core_settle_q[1];

  // SYNCHRONIZER INTO CORE_CLK
  hae_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  // CORE HANDSHAKE
  // A request counts only on a rising edge seen after reset, so one left high across a core reset is not repeated.
  assign start = request_sync & request_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_low_q <= 1'b0;
      perform_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      request_low_q <= core_alive & ~request_sync;
      perform_q <= start;
      ack_q <= perform_q | (ack_q & request_sync);
    end
  end

  // COMMAND CAPTURE
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= held_write;
      command_address <= held_address;
      command_write_data <= held_write_data;
    end
  end

  assign access_valid = perform_q;
  assign access_write = command_write;
  assign access_address = command_address;
  assign access_write_data = command_write_data;

  // CORE RESPONSE
  // No reset, so that a core reset never changes the data while pclk may be capturing it.
  always_ff @(posedge clk) begin
    if (perform_q) begin
      response_data <= access_read_data;
      response_error <= access_error;
    end
  end

endmodule
