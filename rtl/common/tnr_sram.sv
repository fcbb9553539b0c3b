// Single-port SRAM wrapper with a BIST port. A_BIST_EN is registered here
// and both enables are held low for a cycle on either side of its change,
// as the macro's datasheet requires; the Liberty has no arc on A_BIST_EN, so
// the rule is kept by this structure and checked by the assertions below.
// In test_mode both enables stay low and A_BIST_EN stays 0.
module tnr_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // functional port
  input  logic            req,
  input  logic            we,
  input  logic [AW-1:0]   addr,
  input  logic [BITS-1:0] wdata,
  input  logic [BITS-1:0] wmask,
  output logic [BITS-1:0] rdata,

  // BIST port
  input  logic            bist_en_req,
  input  logic            bist_req,
  input  logic            bist_we,
  input  logic [AW-1:0]   bist_addr,
  input  logic [BITS-1:0] bist_wdata,
  output logic            bist_on,
  output logic            blocked
);

  logic       bist_en_q;
  logic [1:0] guard;
  logic       target;

  assign target = bist_en_req & ~test_mode;

  // guard sequence around an A_BIST_EN change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      guard <= 2'd0;
    end else if (test_mode) begin
      bist_en_q <= 1'b0;
      guard <= 2'd0;
    end else begin
      if (guard != 2'd0) begin
        guard <= guard - 2'd1;
      end else if (target != bist_en_q) begin
        guard <= 2'd3;
      end
      if (guard == 2'd3) begin
        bist_en_q <= target;
      end
    end
  end

  assign blocked = (guard != 2'd0) || (target != bist_en_q) || test_mode;
  assign bist_on = bist_en_q;

  logic            a_men;
  logic            a_bist_men;
  logic [BITS-1:0] bist_mask;

  assign a_men = req & ~blocked & ~bist_en_q;
  assign a_bist_men = bist_req & ~blocked & bist_en_q;
  assign bist_mask = '1;

  // access rules
  // Every flop starts unknown, so the rules are checked only once reset has
  // been seen; this flag exists for the assertions alone.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !test_mode) begin
      assert (!(blocked && (req || bist_req)))
        else $error("tnr_sram: access while A_BIST_EN is changing");
      assert (!(req && bist_en_q))
        else $error("tnr_sram: functional access in BIST");
      assert (!(bist_req && !bist_en_q))
        else $error("tnr_sram: BIST access outside BIST");
    end
  end

  // macro
  generate
    if (WORDS == 512 && BITS == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(a_men), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
        .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(wmask),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en_q), .A_BIST_MEN(a_bist_men),
        .A_BIST_WEN(bist_we), .A_BIST_REN(~bist_we), .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_wdata), .A_BIST_BM(bist_mask)
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(a_men), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
        .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(wmask),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en_q), .A_BIST_MEN(a_bist_men),
        .A_BIST_WEN(bist_we), .A_BIST_REN(~bist_we), .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_wdata), .A_BIST_BM(bist_mask)
      );
    end else begin : g_256x16
      RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(a_men), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
        .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(wmask),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en_q), .A_BIST_MEN(a_bist_men),
        .A_BIST_WEN(bist_we), .A_BIST_REN(~bist_we), .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_wdata), .A_BIST_BM(bist_mask)
      );
    end
  endgenerate

endmodule
