// Raw line buffer. Pixel pairs are packed into 16-bit words and wait in a
// eight-entry queue, because conv1 reads take the port whenever they need it.
// A conv1 tap whose column shares a word with the previous tap of the same
// row reuses the captured word, so a conv1 computation reads six words. Where
// two conv1-only computations meet, three reads come in a row; the row's two
// priming computations then leave the queue at most five deep under pixels
// at full rate, and the frame's conv1 pass is spread out by the sequencer.
module tnr_stripe_raw (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,

  // pixel writes, registered at the stripe edge
  input  logic       pw_valid,
  input  logic [2:0] pw_slot,
  input  logic [6:0] pw_col,
  input  logic [7:0] pw_data,

  // stage 1 conv1 tap
  input  logic       conv1,
  input  logic [3:0] tap,
  input  logic [6:0] column,
  input  logic [2:0] slot0,
  input  logic [2:0] slot1,
  input  logic [2:0] slot2,
  input  logic       pad0,
  input  logic       pad2,
  input  logic       edge_west,
  input  logic       edge_east,

  // stage 4 data
  output logic [7:0] operand,
  output logic [7:0] centre,

  // BIST, registered at the stripe edge
  input  logic       bist_en,
  input  logic       bist_valid,
  input  logic       bist_write,
  input  logic [8:0] bist_addr,
  input  logic [5:0] bist_bg,
  input  logic       bist_inv,
  input  logic       bist_clear,
  output logic       bist_fail
);

  // tap decode
  logic [1:0] row;
  logic [1:0] dx;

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

  logic [6:0] tap_col;
  logic [2:0] tap_slot;
  logic       row_pad;
  logic       col_pad;
  logic       reuse;
  logic [7:0] read_base;

  assign tap_col = column + 7'(dx) - 7'd1;
  assign tap_slot = (row == 2'd0) ? slot0 : (row == 2'd1) ? slot1 : slot2;
  assign row_pad = ((row == 2'd0) && pad0) || ((row == 2'd2) && pad2);
  assign col_pad = (edge_west && (tap_col < 7'd2)) || (edge_east && (tap_col > 7'd81));
  assign reuse = (dx != 2'd0) && tap_col[0];

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd1: slot_base = 8'd42;
      3'd2: slot_base = 8'd84;
      3'd3: slot_base = 8'd126;
      3'd4: slot_base = 8'd168;
      3'd5: slot_base = 8'd210;
      default: slot_base = 8'd0;
    endcase
  endfunction

  assign read_base = slot_base(tap_slot);

  // stage 2 read request
  logic       read_req;
  logic [7:0] read_addr;
  logic       byte_sel2;
  logic       zero2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= 1'b0;
    end else begin
      read_req <= conv1 && !row_pad && !reuse;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= read_base + 8'(tap_col[6:1]);
    byte_sel2 <= tap_col[0];
    zero2 <= row_pad || col_pad;
  end

  // pixel pairing
  logic [7:0]  even_pixel;
  logic        push;
  logic [7:0]  push_addr;
  logic [15:0] push_data;

  logic even_clk;

  tnr_clock_gate u_even_gate (
    .clk(clk),
    .enable(pw_valid && !pw_col[0]),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pixel <= pw_data;
  end

  assign push = pw_valid && pw_col[0];
  assign push_addr = slot_base(pw_slot) + 8'(pw_col[6:1]);
  assign push_data = {pw_data, even_pixel};

  // write queue
  logic [7:0]  queue_addr [8];
  logic [15:0] queue_data [8];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic        pop;
  logic        blocked;
  logic        bist_on;

  assign pop = !read_req && (count != 4'd0) && !blocked && !bist_on;

  // Each queue entry loads on a clock gated by its push.
  for (genvar e = 0; e < 8; e++) begin : g_queue
    logic        entry_clk;
    logic [7:0]  entry_addr;
    logic [15:0] entry_data;

    tnr_clock_gate u_gate (
      .clk(clk),
      .enable(push && (tail == 3'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= push_addr;
      entry_data <= push_data;
    end

    assign queue_addr[e] = entry_addr;
    assign queue_data[e] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  // BIST access
  logic        bist_take;
  logic [15:0] bist_pattern;

  assign bist_take = bist_valid && !bist_addr[8] && (bist_bg[5:4] == 2'd0);

  tnr_background #(
    .BITS(16)
  ) u_background (
    .index(bist_bg),
    .invert(bist_inv),
    .pattern(bist_pattern)
  );

  // memory
  logic [15:0] rdata;
  logic        mem_req;
  logic [7:0]  mem_addr;

  assign mem_req = read_req || pop;
  assign mem_addr = read_req ? read_addr : queue_addr[head];

  tnr_sram #(
    .WORDS(256),
    .BITS(16)
  ) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(mem_req),
    .we(!read_req),
    .addr(mem_addr),
    .wdata(queue_data[head]),
    .wmask(16'hFFFF),
    .rdata(rdata),
    .bist_en_req(bist_en),
    .bist_req(bist_take),
    .bist_we(bist_write),
    .bist_addr(bist_addr[7:0]),
    .bist_wdata(bist_pattern),
    .bist_on(bist_on),
    .blocked(blocked)
  );

  // Capture, straight from the macro pins. The macro's output only changes
  // on a read, so a reused word is still there a few cycles later.
  logic        bist_issued;
  logic [15:0] captured;
  logic        byte_sel3;
  logic        zero3;
  logic        byte_sel4;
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
    byte_sel3 <= byte_sel2;
    zero3 <= zero2;
    byte_sel4 <= byte_sel3;
    zero4 <= zero3;
  end

  assign centre = byte_sel4 ? captured[15:8] : captured[7:0];
  assign operand = zero4 ? 8'd0 : centre;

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
    .BITS(16)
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

  // Reads never wait: a deferred read would feed conv1 a stale word.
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
      assert (!(read_req && (blocked || bist_on)))
        else $error("tnr_stripe_raw: conv1 read deferred");
      assert (!(push && (count == 4'd8) && !pop))
        else $error("tnr_stripe_raw: write queue overflow");
    end
  end

endmodule
