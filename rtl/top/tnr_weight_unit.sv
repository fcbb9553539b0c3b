// Weight SRAM with two parameter sets. The sequencer reads the active set
// every cycle it sends a step, and configuration writes go to the other set
// in cycles the sequencer leaves empty. A set that has passed a packet is
// pending until the sequencer swaps it in at a frame start.
module tnr_weight_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // sequencer read
  input  logic        rd_valid,
  input  logic [6:0]  rd_word,
  output logic [63:0] weight,

  // configuration write
  input  logic        ww_valid,
  input  logic [6:0]  ww_addr,
  input  logic [63:0] ww_data,
  input  logic        wp_pass,
  input  logic        wp_drop,

  // set control
  input  logic        swap,
  input  logic        invalidate,
  output logic        pending,
  output logic        weights_valid,
  output logic        idle,

  // memory test
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [5:0]  bist_bg,
  input  logic        bist_inv,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        active_set;
  logic        wr_valid;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;

  // write stage, the sequencer has left this cycle empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_addr <= 7'd0;
      wr_data <= 64'd0;
    end else begin
      wr_valid <= ww_valid;
      wr_addr <= ww_addr;
      wr_data <= ww_data;
    end
  end

  // set state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      pending <= 1'b0;
      weights_valid <= 1'b0;
    end else if (invalidate) begin
      pending <= 1'b0;
      weights_valid <= 1'b0;
    end else begin
      if (wp_pass) begin
        pending <= 1'b1;
      end
      if (wp_drop) begin
        pending <= 1'b0;
      end
      if (swap) begin
        active_set <= !active_set;
        pending <= 1'b0;
        weights_valid <= 1'b1;
      end
    end
  end

  // memory
  logic        mem_req;
  logic [7:0]  mem_addr;
  logic [63:0] mem_rdata;
  logic        bist_req;
  logic        bist_on;
  logic        blocked;

  assign mem_req = wr_valid || rd_valid;
  assign mem_addr = wr_valid ? {!active_set, wr_addr} : {active_set, rd_word};
  assign bist_req = bist_valid && !bist_addr[8];

  tnr_sram #(.WORDS(256), .BITS(64)) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(mem_req),
    .we(wr_valid),
    .addr(mem_addr),
    .wdata(wr_data),
    .wmask({64{1'b1}}),
    .rdata(mem_rdata),
    .bist_en_req(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_write),
    .bist_addr(bist_addr[7:0]),
    .bist_wdata(bist_wdata),
    .bist_on(bist_on),
    .blocked(blocked)
  );

  // read data capture, nothing in front of it
  always_ff @(posedge clk) begin
    weight <= mem_rdata;
  end

  assign idle = !wr_valid && !ww_valid;

  // memory test compare
  logic       check_1;
  logic       check_2;
  logic [5:0] bg_1;
  logic [5:0] bg_2;
  logic       inv_1;
  logic       inv_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      bg_1 <= 6'd0;
      bg_2 <= 6'd0;
      inv_1 <= 1'b0;
      inv_2 <= 1'b0;
    end else begin
      check_1 <= bist_req && !bist_write && bist_on && !blocked;
      check_2 <= check_1;
      bg_1 <= bist_bg;
      bg_2 <= bg_1;
      inv_1 <= bist_inv;
      inv_2 <= inv_1;
    end
  end

  tnr_bist_compare #(.BITS(64)) u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .clear(bist_clear),
    .check(check_2),
    .index(bg_2),
    .invert(inv_2),
    .rdata_q(weight),
    .fail(bist_fail)
  );

  // port sharing
  // Every flop starts unknown, so the rules are checked only once reset has
  // been seen; this flag exists for the assertions alone.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(wr_valid && rd_valid))
        else $error("tnr_weight_unit: sequencer read in a write cycle");
    end
  end

endmodule
