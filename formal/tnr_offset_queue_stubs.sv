// Free models of the offset unit's memory and its BIST compare, whose
// outputs carry data or test status only, and a model of the clock gate
module tnr_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            req,
  input  logic            we,
  input  logic [AW-1:0]   addr,
  input  logic [BITS-1:0] wdata,
  input  logic [BITS-1:0] wmask,
  output logic [BITS-1:0] rdata,
  input  logic            bist_en_req,
  input  logic            bist_req,
  input  logic            bist_we,
  input  logic [AW-1:0]   bist_addr,
  input  logic [BITS-1:0] bist_wdata,
  output logic            bist_on,
  output logic            blocked
);

  (* anyseq *) logic [BITS-1:0] any_rdata;
  (* anyseq *) logic            any_bist_on;
  (* anyseq *) logic            any_blocked;

  assign rdata = any_rdata;
  assign bist_on = any_bist_on;
  assign blocked = any_blocked;

endmodule

module tnr_bist_compare #(
  parameter int BITS = 64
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

  (* anyseq *) logic any_fail;

  assign fail = any_fail;

endmodule

// Latch-based gate as in the kit cell, so the proof needs multiclock. The
// enable is taken while clk is low and holds through the high phase.
module tnr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
