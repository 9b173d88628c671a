`timescale 1ns/1ps

package hae_bench_pkg;
  import hae_ref_pkg::*;

  typedef struct {
    logic [47:0] data;
    longint      earliest;
    longint      accepted;
    longint      answered;
    logic [31:0] response;
    int          status;
    int          granule;
    bit          done;
    bit          lost;
    bit          void_entry;
  } request_t;

  // Request book, random numbers and encodings used all over the testbench. They live in a
  // class because Verilator expands a module's functions at every call.
  class hae_bench;
    string       test_name;
    int          errors;
    longint      cycle;
    int unsigned random_state;
    logic [31:0] heap_base;
    request_t    requests[$];
    int          send_queue[$];
    int          inflight[$];

    function new();
      errors       = 0;
      cycle        = 0;
      random_state = 32'h9E37_79B9;
      heap_base    = 32'h2004_0000;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 4000) $display("BENCH FAIL %s (cycle %0d, %s)", message, cycle, test_name);
      if (errors == 41) $display("BENCH FAIL further failures not shown");
    endfunction

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % 32'(high - low + 1));
    endfunction

    function bit address_in_heap(logic [31:0] address);
      return address >= heap_base && address - heap_base < 32'(HEAP_BYTES);
    endfunction

    function int granule_of(logic [31:0] address);
      return address_in_heap(address) ? int'((address - heap_base) >> 3) : -1;
    endfunction

    function logic [31:0] granule_address(int granule);
      return heap_base + 32'(granule * 8);
    endfunction

    function logic [47:0] alloc_request(longint bytes);
      logic [47:0] data;
      data        = 48'd0;
      data[47:46] = 2'b00;
      data[45:32] = 14'(next_random());
      data[31:0]  = 32'(bytes);
      return data;
    endfunction

    function logic [47:0] free_request_address(logic [31:0] address, int length);
      logic [47:0] data;
      data        = 48'd0;
      data[47:46] = 2'b01;
      data[45]    = next_random() % 2;
      data[44:29] = 16'(length);
      data[28:0]  = address[31:3];
      return data;
    endfunction

    function logic [47:0] free_request(int granule, int length);
      return free_request_address(granule_address(granule), length);
    endfunction

    function int send(logic [47:0] data, longint earliest = 0);
      request_t request;
      request.data       = data;
      request.earliest   = earliest;
      request.accepted   = -1;
      request.answered   = -1;
      request.response   = 32'd0;
      request.status     = -1;
      request.granule    = -1;
      request.done       = 0;
      request.lost       = 0;
      request.void_entry = 0;
      requests.push_back(request);
      send_queue.push_back(requests.size() - 1);
      return requests.size() - 1;
    endfunction

    function int send_alloc_granules(int granules);
      return send(alloc_request(longint'(granules) * 8 - longint'(next_random() % 8)));
    endfunction

    function int send_free(int granule, int length);
      return send(free_request(granule, length));
    endfunction

    function logic [63:0] make_capability(logic [31:0] base);
      int          choices[$];
      int          exponent_field;
      int          e;
      logic [31:0] span;
      logic [63:0] capability;
      for (int field = 0; field < 15; field++) begin
        if ((base & ((32'd1 << field) - 32'd1)) == 32'd0) choices.push_back(field);
      end
      if (base[23:0] == 24'd0) choices.push_back(15);
      exponent_field = choices[next_random() % choices.size()];
      e    = (exponent_field == 15) ? 24 : exponent_field;
      span = (e + 9 >= 20) ? 32'h000F_FFFF : (32'd1 << (e + 9)) - 32'd1;
      capability = capability_encode(base, exponent_field, next_random() & span, next_random());
      if (capability_base(capability) != base) begin
        fail($sformatf("capability encoder: base %h decodes to %h", base, capability_base(capability)));
      end
      return capability;
    endfunction

  endclass

endpackage
