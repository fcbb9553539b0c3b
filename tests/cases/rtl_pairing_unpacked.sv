// Valid pipeline whose stages are an unpacked array starting at 5, beside
// a registered product
module rtl_pairing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic [5:0]  factor_a,
  input  logic [5:0]  factor_b,
  output logic        valid_out,
  output logic [11:0] product
);

  logic valid_q [11:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 5; s <= 11; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[5] <= valid_in;
      for (int s = 6; s <= 11; s++) begin
        valid_q[s] <= valid_q[s-1];
      end
    end
  end

  assign valid_out = valid_q[11];

  always_ff @(posedge clk) begin
    product <= factor_a * factor_b;
  end

  // Yosys's own reader stops at an immediate assertion with an action
  // block, as at the stripe's SRAM wrapper, so the RTL is read by read_slang.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (valid_q[6] == $past(valid_q[5]))
        else $error("rtl_pairing: valid lost");
    end
  end

endmodule
