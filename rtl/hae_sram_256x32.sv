// Dual-port view of a 256x32 bitmap bank macro with both read data registers.
module hae_sram_256x32 (
  input  logic        clk,
  input  logic        enable0,      // port 0: read or write
  input  logic        write0,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        enable1,      // port 1: read only
  input  logic [7:0]  address1,
  output logic [31:0] read_data1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read_pending0;
  logic        read_pending1;

  // MACRO
  // Port 0 always writes whole words, so the byte mask is tied high.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable0),
    .web0   (~write0),
    .wmask0 (4'hf),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~enable1),
    .addr1  (address1),
    .dout1  (macro_dout1)
  );

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    read_pending0 <= enable0 & ~write0;
    read_pending1 <= enable1;
  end

  always_ff @(posedge clk) begin
    if (read_pending0) begin
      read_data0 <= macro_dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending1) begin
      read_data1 <= macro_dout1;
    end
  end

endmodule
