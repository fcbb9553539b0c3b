// Sticky status flags for the TAP's STATUS register
module tnr_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       overflow_set,
  input  logic       format_set,
  input  logic       cfg_set,
  input  logic       qovf_set,
  input  logic       weights_valid,
  input  logic       state_valid,
  output logic [7:0] status
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 8'd0;
    end else begin
      status[0] <= status[0] | overflow_set;
      status[1] <= status[1] | format_set;
      status[2] <= status[2] | cfg_set;
      status[3] <= status[3] | qovf_set;
      status[4] <= 1'b0;
      status[5] <= weights_valid;
      status[6] <= state_valid;
      status[7] <= 1'b0;
    end
  end

endmodule
