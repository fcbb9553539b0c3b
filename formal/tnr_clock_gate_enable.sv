// The clock gate model of tnr_offset_queue_stubs.sv against a register with
// a clock enable, on a free clock with free inputs between its edges
module tnr_clock_gate_enable (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       test_enable,
  input  logic [3:0] data
);

  logic       gated_clk;
  logic [3:0] gated_sum;
  logic [3:0] enabled_sum;

  tnr_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gated_sum <= 4'd0;
    end else begin
      gated_sum <= gated_sum + data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_sum <= 4'd0;
    end else if (enable || test_enable) begin
      enabled_sum <= enabled_sum + data;
    end
  end

  // reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (gated_sum == enabled_sum);
  end

endmodule
