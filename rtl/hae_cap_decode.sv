// Base decode of a 64-bit CHERIoT capability, reduced to its heap granule.
module hae_cap_decode #(
  parameter logic [31:0] HEAP_BASE = 32'h2004_0000
) (
  input  logic [31:0] address,
  input  logic [3:0]  exponent_code,
  input  logic [8:0]  base_field,
  output logic        in_heap,
  output logic [14:0] granule
);

  logic [4:0]  exponent;
  logic [8:0]  address_middle;
  logic [28:0] top_mask;
  logic [28:0] top_step;
  logic [28:0] address_top;
  logic [28:0] base_top;
  logic [28:0] base_middle;
  logic [31:3] base;

  // EXPONENT
  // Code 15 stands for an exponent of 24.
  assign exponent = (exponent_code == 4'd15) ? 5'd24 : {1'b0, exponent_code};

  // TOP BITS WITH CORRECTION
  // Bits at and above exponent + 9 come from the address, one lower when the middle bits fall below B.
  // Masks are kept from bit 3 up because the granule needs no lower bit.
  assign address_middle = 9'(address >> exponent);
  assign top_mask = {29{1'b1}} << (exponent + 5'd6);
  assign top_step = 29'd1 << (exponent + 5'd6);
  assign address_top = address[31:3] & top_mask;
  assign base_top = (address_middle < base_field) ? address_top - top_step : address_top;

  // BASE
  assign base_middle = 29'(({23'd0, base_field} << exponent) >> 3);
  assign base = base_top | base_middle;

  // HEAP RANGE
  assign in_heap = base[31:18] == HEAP_BASE[31:18];
  assign granule = base[17:3];

endmodule
