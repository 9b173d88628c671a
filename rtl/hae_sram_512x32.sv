// Single-port view of a 512x32 SRAM macro with its read data register.
module hae_sram_512x32 (
  input  logic        clk,
  input  logic        enable,      // access captured at the next rising edge
  input  logic        write,
  input  logic [3:0]  byte_mask,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data    // valid two edges after the request, held until the next read
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read_pending;

  // MACRO
  // Port 1 is unused. Its clock and select are tied off so that it never toggles.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (byte_mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (macro_dout1)
  );

  // READ DATA REGISTER
  // The macro drives dout0 after the falling edge, so the data is taken at the next rising edge.
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout0;
    end
  end

endmodule
