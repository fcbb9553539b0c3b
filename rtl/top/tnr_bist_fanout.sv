// Memory test broadcast. The stripes register these at their edge, so the
// top's own wrappers get one more stage and every memory sees an access in
// the same cycle.
module tnr_bist_fanout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [5:0]  bist_bg,
  input  logic        bist_inv,
  input  logic        bist_clear,

  // to the stripes
  output logic        stripe_en,
  output logic        stripe_valid,
  output logic        stripe_write,
  output logic [8:0]  stripe_addr,
  output logic [5:0]  stripe_bg,
  output logic        stripe_inv,
  output logic        stripe_clear,

  // to the top's wrappers
  output logic        top_en,
  output logic        top_valid,
  output logic        top_write,
  output logic [8:0]  top_addr,
  output logic [5:0]  top_bg,
  output logic        top_inv,
  output logic        top_clear,
  output logic [63:0] top_wdata
);

  logic [63:0] pattern;

  tnr_background #(.BITS(64)) u_background (
    .index(stripe_bg),
    .invert(stripe_inv),
    .pattern(pattern)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_en <= 1'b0;
      stripe_valid <= 1'b0;
      stripe_write <= 1'b0;
      stripe_addr <= 9'd0;
      stripe_bg <= 6'd0;
      stripe_inv <= 1'b0;
      stripe_clear <= 1'b0;
      top_en <= 1'b0;
      top_valid <= 1'b0;
      top_write <= 1'b0;
      top_addr <= 9'd0;
      top_bg <= 6'd0;
      top_inv <= 1'b0;
      top_clear <= 1'b0;
      top_wdata <= 64'd0;
    end else begin
      stripe_en <= bist_en;
      stripe_valid <= bist_valid;
      stripe_write <= bist_write;
      stripe_addr <= bist_addr;
      stripe_bg <= bist_bg;
      stripe_inv <= bist_inv;
      stripe_clear <= bist_clear;
      top_en <= stripe_en;
      top_valid <= stripe_valid;
      top_write <= stripe_write;
      top_addr <= stripe_addr;
      top_bg <= stripe_bg;
      top_inv <= stripe_inv;
      top_clear <= stripe_clear;
      top_wdata <= pattern;
    end
  end

endmodule
