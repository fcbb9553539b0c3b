// BIST read compare with a sticky fail bit
module tnr_bist_compare #(
  parameter int BITS = 64,
  localparam int GROUPS = BITS / 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            check,
  input  logic [5:0]      index,
  input  logic            invert,
  input  logic [BITS-1:0] rdata_q,
  output logic            fail
);

  logic [BITS-1:0]   expected;
  logic [BITS-1:0]   mismatch;
  logic [GROUPS-1:0] group_fail;
  logic [GROUPS-1:0] group_fail_q;

  tnr_background #(
    .BITS(BITS)
  ) u_background (
    .index(index),
    .invert(invert),
    .pattern(expected)
  );

  assign mismatch = rdata_q ^ expected;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_fail[g] = check & (|mismatch[8*g +: 8]);
    end
  end

  // byte stage, then the sticky bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_fail_q <= '0;
      fail <= 1'b0;
    end else if (clear) begin
      group_fail_q <= '0;
      fail <= 1'b0;
    end else begin
      group_fail_q <= group_fail;
      fail <= fail | (|group_fail_q);
    end
  end

endmodule
