// Request register, ready control and response buffer of the allocation port.
module hae_alloc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        alloc_req_valid,
  output logic        alloc_req_ready,
  input  logic [47:0] alloc_req_data,
  output logic        alloc_rsp_valid,
  input  logic        alloc_rsp_ready,
  output logic [31:0] alloc_rsp_data,
  input  logic        engine_ready,
  input  logic        release_hold,
  output logic        request_valid,     // A0 register
  output logic [47:0] request_data,
  input  logic        response_valid,    // A3 result
  input  logic [31:0] response_data
);

  logic        accept;
  logic        request_clk;
  logic        response_taken;
  logic [2:0]  outstanding;
  logic        room;
  logic        head_load;
  logic        head_clk;
  logic        fifo_nonempty;
  logic        fifo_read;
  logic        fifo_write;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [1:0]  fifo_count;
  logic [2:0]  entry_clk;
  logic [31:0] entry [3];

  // A0 REQUEST REGISTER
  assign accept = alloc_req_valid & alloc_req_ready;

  hae_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_data <= alloc_req_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  // READY
  // Both count updates come from registers, one cycle late, so the count never falls short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_taken <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      response_taken <= alloc_rsp_valid & alloc_rsp_ready;
      outstanding <= outstanding + 3'(request_valid) - 3'(response_taken);
    end
  end

  assign room = (outstanding + 3'(request_valid)) <= 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_req_ready <= 1'b0;
    end else begin
      alloc_req_ready <= engine_ready & ~release_hold & room & ~accept;
    end
  end

  // RESPONSE HEAD
  // The head register takes the oldest buffered response, or the new one when none is buffered.
  assign head_load = ~alloc_rsp_valid | alloc_rsp_ready;
  assign fifo_nonempty = fifo_count != 2'd0;
  assign fifo_read = head_load & fifo_nonempty;
  assign fifo_write = response_valid & (fifo_nonempty | ~head_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_rsp_valid <= 1'b0;
    end else if (head_load) begin
      alloc_rsp_valid <= fifo_nonempty | response_valid;
    end
  end

  hae_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load & (fifo_nonempty | response_valid)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    alloc_rsp_data <= fifo_nonempty ? entry[read_pointer] : response_data;
  end

  // RESPONSE FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (fifo_read) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (fifo_write) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 2'(fifo_write) - 2'(fifo_read);
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_entry
    hae_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_write & (write_pointer == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [31:0] slot_data;

    always_ff @(posedge entry_clk[slot]) begin
      slot_data <= response_data;
    end

    assign entry[slot] = slot_data;
  end

endmodule
