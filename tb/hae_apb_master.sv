`timescale 1ns/1ps

module hae_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int      errors;
  int      timeout_cycles;
  bit      busy;
  longint  setup_time;              // time of the setup phase of the latest access
  longint  finish_time;             // time of the edge that completed it

  initial begin
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    paddr          = 12'd0;
    pwdata         = 32'd0;
    errors         = 0;
    timeout_cycles = 2000;
    busy           = 0;
    setup_time     = 0;
    finish_time    = 0;
  end

  // ACCESS SERVER
  // Callers hand their access to one process, so that the access sequence exists once in the
  // simulation model instead of once for every call.
  bit          request_pending;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] result_data;
  bit          result_error;
  bit          result_aborted;

  initial begin
    request_pending = 0;
    forever begin
      wait (request_pending);
      perform(request_write, request_address, request_data, result_data, result_error, result_aborted);
      request_pending = 0;
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    wait (!request_pending);
    request_write   = write;
    request_address = address;
    request_data    = write_data;
    request_pending = 1;
    wait (!request_pending);
    read_data = result_data;
    error     = result_error;
    aborted   = result_aborted;
  endtask

  task automatic perform(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                         output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    read_data = 32'd0;
    error     = 0;
    aborted   = 0;
    waited    = 0;
    busy      = 1;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
      busy    = 0;
      return;
    end
    psel       <= 1'b1;
    penable    <= 1'b0;
    pwrite     <= write;
    paddr      <= address;
    pwdata     <= write ? write_data : 32'd0;
    setup_time = longint'($time);
    // The master is reset with presetn, so an access in progress is abandoned.
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      aborted = 1;
    end else begin
      penable <= 1'b1;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (pready) begin
          read_data = prdata;
          error     = pslverr;
          break;
        end
        waited++;
        if (waited > timeout_cycles) begin
          errors++;
          $display("BENCH FAIL apb: no PREADY within %0d cycles at offset %h", timeout_cycles, address);
          aborted = 1;
          break;
        end
      end
    end
    finish_time = longint'($time);
    psel    <= 1'b0;
    penable <= 1'b0;
    busy    = 0;
  endtask

endmodule
