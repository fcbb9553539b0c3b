// March data background
module tnr_background #(
  parameter int BITS = 64,
  localparam int K = $clog2(BITS) - 1
) (
  input  logic [5:0]      index,
  input  logic            invert,
  output logic [BITS-1:0] pattern
);

  // Bit j from the left sits at BITS-1-j. Each bit is a fixed XOR of
  // index bits, so the loop only selects wires.
  always_comb begin
    for (int j = 0; j < BITS; j++) begin
      logic bit_value;
      bit_value = (j % 2 == 1) | ~index[0];
      for (int i = 1; i <= K; i++) begin
        bit_value = bit_value ^ (index[i] & ((j >> i) % 2 == 1));
      end
      pattern[BITS-1-j] = bit_value ^ invert;
    end
  end

endmodule
