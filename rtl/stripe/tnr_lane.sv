// MAC lane: operand register, 9x9 signed multiply, 24-bit accumulator and
// requantization. The accumulator starts from the bias on the first step of
// a convolution and the result register is loaded on its last step. The
// product register also feeds the gate and output adder trees.
module tnr_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // stage 4 operands
  input  logic signed [8:0]  operand_a,
  input  logic signed [8:0]  operand_b,

  // stage 5 accumulator control
  input  logic               accumulate,
  input  logic               first,
  input  logic               conv1_acc,
  input  logic signed [15:0] bias1,
  input  logic signed [15:0] bias2,

  // stage 6 requantization control
  input  logic               final_step,
  input  logic               conv1_final,
  input  logic [3:0]         shift1,
  input  logic [3:0]         shift2,

  output logic signed [17:0] product,
  output logic [6:0]         result
);

  logic signed [8:0]  a_q;
  logic signed [8:0]  b_q;
  logic signed [23:0] acc;
  logic signed [23:0] acc_base;
  logic               accumulate_q;
  logic               first_q;
  logic signed [15:0] bias_q;
  logic               final_q;
  logic               conv1_final_q;
  logic signed [23:0] shifted;
  logic [3:0]         shift;
  logic [6:0]         saturated;

  // operands and product
  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    product <= a_q * b_q;
  end

  // Accumulator. The controls and the bias are registered here, a stage
  // early, to keep their fan-out off the adder path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      accumulate_q <= accumulate;
      final_q <= final_step;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= first;
    bias_q <= conv1_acc ? bias1 : bias2;
    conv1_final_q <= conv1_final;
  end

  assign acc_base = first_q ? 24'(bias_q) : acc;

  // load enables as gated clocks
  logic acc_clk;
  logic result_clk;

  tnr_clock_gate u_acc_gate (
    .clk(clk),
    .enable(accumulate_q),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  tnr_clock_gate u_result_gate (
    .clk(clk),
    .enable(final_q),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= acc_base + 24'(product);
  end

  // requantization
  assign shift = conv1_final_q ? shift1 : shift2;
  assign shifted = acc >>> shift;

  always_comb begin
    if (shifted < 0) begin
      saturated = 7'd0;
    end else if (shifted > 24'sd127) begin
      saturated = 7'd127;
    end else begin
      saturated = shifted[6:0];
    end
  end

  always_ff @(posedge result_clk) begin
    result <= saturated;
  end

endmodule
