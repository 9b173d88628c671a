// Size class of a length in granules, rounded down and rounded up.
module hae_size_map #(
  parameter int CLASS_COUNT = 56
) (
  input  logic [15:0] size,          // granules, 1 to 32,768
  output logic [6:0]  floor_class,
  output logic [6:0]  up_class
);

  // Sizes below 2**LINEAR_BITS have a class each, larger ones four classes an octave.
  localparam int LINEAR_BITS = (CLASS_COUNT == 72) ? 5 : ((CLASS_COUNT == 60) ? 4 : 2);

  // PARAMETER CHECK
  if (CLASS_COUNT != 56 && CLASS_COUNT != 60 && CLASS_COUNT != 72) begin : g_illegal_class_count
    $error("hae_size_map: CLASS_COUNT must be 56, 60 or 72");
  end

  logic [15:0] leading_one;
  logic        linear;

  // LEADING ONE
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      leading_one[bit_index] = size[bit_index] & ~|(size >> (bit_index + 1));
    end
  end

  assign linear = ~|size[15:LINEAR_BITS];

  // CLASS SELECT
  // The leading one is one-hot, so each octave's class is ORed in under its own select.
  always_comb begin
    floor_class = '0;
    up_class = '0;
    if (linear) begin
      floor_class = 7'(size[LINEAR_BITS-1:0]) - 7'd1;
      up_class = 7'(size[LINEAR_BITS-1:0]) - 7'd1;
    end
    for (int exponent = LINEAR_BITS; exponent < 16; exponent++) begin
      if (leading_one[exponent]) begin
        floor_class = floor_class
                    | (7'((1 << LINEAR_BITS) - 1 + (exponent - LINEAR_BITS) * 4) + 7'(size[exponent-1 -: 2]));
        up_class = up_class
                 | (7'((1 << LINEAR_BITS) - 1 + (exponent - LINEAR_BITS) * 4) + 7'(size[exponent-1 -: 2])
                    + 7'(|(size & 16'((1 << (exponent - 2)) - 1))));
      end
    end
  end

endmodule
