// Feature line buffer. A finished conv1 result waits in a pending register
// and is written at step 7 of the next computation or at step 16 of its own
// pixel, both steps without a conv2 read. Conv2 reads one word per tap and
// the capture register holds it while the eight channels are taken.
module tnr_stripe_feature (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // stage 1 command
  input  logic        conv2,
  input  logic [6:0]  step,
  input  logic [6:0]  column,
  input  logic [1:0]  feat_slot,
  input  logic        feat_pad0,
  input  logic        write_slot,
  input  logic        conv1_last,
  input  logic [6:0]  conv1_column,
  input  logic        conv1_zero,
  input  logic        clear,

  // stage 8 conv1 result
  input  logic        conv1_done,
  input  logic [55:0] conv1_result,

  // stage 4 data
  output logic [7:0]  operand,

  // BIST, registered at the stripe edge
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [5:0]  bist_bg,
  input  logic        bist_inv,
  input  logic        bist_clear,
  output logic        bist_fail
);

  function automatic logic [7:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd1: slot_base = 8'd82;
      2'd2: slot_base = 8'd164;
      default: slot_base = 8'd0;
    endcase
  endfunction

  function automatic logic [1:0] slot_add(input logic [1:0] slot, input logic [1:0] offset);
    logic [2:0] sum;
    sum = 3'(slot) + 3'(offset);
    slot_add = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // tap decode
  logic [6:0] offset;
  logic [3:0] tap;
  logic [2:0] channel;
  logic [1:0] row;
  logic [1:0] dx;
  logic [1:0] tap_slot;
  logic       row_pad;

  assign offset = step - 7'd9;
  assign tap = offset[6:3];
  assign channel = offset[2:0];

  always_comb begin
    case (tap)
      4'd0: begin row = 2'd0; dx = 2'd0; end
      4'd1: begin row = 2'd0; dx = 2'd1; end
      4'd2: begin row = 2'd0; dx = 2'd2; end
      4'd3: begin row = 2'd1; dx = 2'd0; end
      4'd4: begin row = 2'd1; dx = 2'd1; end
      4'd5: begin row = 2'd1; dx = 2'd2; end
      4'd6: begin row = 2'd2; dx = 2'd0; end
      4'd7: begin row = 2'd2; dx = 2'd1; end
      default: begin row = 2'd2; dx = 2'd2; end
    endcase
  end

  // rows r-1, r, r+1 sit in slots +1, +2, +0
  assign tap_slot = (row == 2'd0) ? slot_add(feat_slot, 2'd1) : (row == 2'd1) ? slot_add(feat_slot, 2'd2) : feat_slot;
  assign row_pad = (row == 2'd0) && feat_pad0;

  // stage 2 read request
  logic       read_req;
  logic [7:0] read_addr;
  logic [2:0] channel2;
  logic       zero2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= 1'b0;
    end else begin
      read_req <= conv2 && (channel == 3'd0) && !row_pad;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= slot_base(tap_slot) + 8'(column) + 8'(dx) - 8'd2;
    channel2 <= channel;
    zero2 <= row_pad;
  end

  // conv1 result address, latched at step 8
  logic [7:0] result_addr;
  logic       result_zero;

  always_ff @(posedge clk) begin
    if (conv1_last) begin
      result_addr <= slot_base(feat_slot) + 8'(conv1_column) - 8'd1;
      result_zero <= conv1_zero;
    end
  end

  // pending conv1 result
  logic        pending;
  logic [7:0]  pending_addr;
  logic [55:0] pending_data;
  logic [63:0] write_data;
  logic        write_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      write_req <= 1'b0;
    end else begin
      write_req <= write_slot && pending && !clear;
      if (conv1_done) begin
        pending <= 1'b1;
      end else if (clear || write_slot) begin
        pending <= 1'b0;
      end
    end
  end

  logic pending_clk;

  tnr_clock_gate u_pending_gate (
    .clk(clk),
    .enable(conv1_done),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_addr <= result_addr;
    pending_data <= result_zero ? 56'd0 : conv1_result;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_data[8*k +: 8] = {1'b0, pending_data[7*k +: 7]};
    end
  end

  // BIST access
  logic        bist_take;
  logic [63:0] bist_pattern;

  assign bist_take = bist_valid && !bist_addr[8];

  tnr_background #(
    .BITS(64)
  ) u_background (
    .index(bist_bg),
    .invert(bist_inv),
    .pattern(bist_pattern)
  );

  // memory
  logic [63:0] rdata;
  logic        blocked;
  logic        bist_on;

  tnr_sram #(
    .WORDS(256),
    .BITS(64)
  ) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(read_req || write_req),
    .we(write_req),
    .addr(write_req ? pending_addr : read_addr),
    .wdata(write_data),
    .wmask({64{1'b1}}),
    .rdata(rdata),
    .bist_en_req(bist_en),
    .bist_req(bist_take),
    .bist_we(bist_write),
    .bist_addr(bist_addr[7:0]),
    .bist_wdata(bist_pattern),
    .bist_on(bist_on),
    .blocked(blocked)
  );

  // Capture, straight from the macro pins. The macro's output holds a tap's
  // word through the pending write and the following seven channel steps.
  logic        bist_issued;
  logic [63:0] captured;
  logic [2:0]  channel3;
  logic        zero3;
  logic [2:0]  channel4;
  logic        zero4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_issued <= 1'b0;
    end else begin
      bist_issued <= bist_take && !bist_write && bist_on;
    end
  end

  always_ff @(posedge clk) begin
    captured <= rdata;
    channel3 <= channel2;
    zero3 <= zero2;
    channel4 <= channel3;
    zero4 <= zero3;
  end

  assign operand = zero4 ? 8'd0 : captured[8*channel4 +: 8];

  // BIST compare, aligned with the capture register
  logic       check;
  logic [5:0] bg1;
  logic [5:0] bg2;
  logic       inv1;
  logic       inv2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 1'b0;
      bg1 <= 6'd0;
      bg2 <= 6'd0;
      inv1 <= 1'b0;
      inv2 <= 1'b0;
    end else begin
      check <= bist_issued;
      bg1 <= bist_bg;
      bg2 <= bg1;
      inv1 <= bist_inv;
      inv2 <= inv1;
    end
  end

  tnr_bist_compare #(
    .BITS(64)
  ) u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .clear(bist_clear),
    .check(check),
    .index(bg2),
    .invert(inv2),
    .rdata_q(captured),
    .fail(bist_fail)
  );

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
      assert (!(read_req && write_req))
        else $error("tnr_stripe_feature: read and write in one cycle");
      assert (!((read_req || write_req) && (blocked || bist_on)))
        else $error("tnr_stripe_feature: access during BIST");
    end
  end

endmodule
