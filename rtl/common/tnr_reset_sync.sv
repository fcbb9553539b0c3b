// Reset synchronizer: asynchronous assertion, release on the second edge
module tnr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset directly. The bypass is a kit mux, so that
  // synthesis cannot fold it into the logic behind it: folded, the port's
  // reset reached clock-gate enables past the synchronizer in structure,
  // blocked there by stage2 instead of test_mode.
  sg13g2_mux2_2 u_bypass (
    .A0(stage2),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
