// The offset unit's residual queue against its port debt. The debt grows by
// 9 for each residual and falls by 1 in each cycle without an offset read,
// and the unit never falls further behind it than one entry's worth. So while
// the debt stays at most 143, which tnr_offset_queue_stream.sv proves of every
// frame within the input contract, the queue never holds 16 entries when a
// residual arrives, and the overflow flag stays low.
module tnr_offset_queue_props #(
  parameter int DEBT_LIMIT = 143
) (
  input  logic        clk,

  input  logic        pix_valid,
  input  logic [8:0]  pix_col,
  input  logic        res_valid,
  input  logic [6:0]  res_col,
  input  logic [63:0] res_residual,
  input  logic        frame_start,
  input  logic        fe_valid,
  input  logic        fe_apply,
  input  logic        fe_field,
  input  logic [3:0]  fe_rate,
  input  logic        clear_start,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [5:0]  bist_bg,
  input  logic        bist_inv,
  input  logic        bist_clear
);

  localparam int ENTRY = 9;
  localparam logic [1:0] P_IDLE = 2'd0;

  // reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic        qovf_frame;
  logic        qovf_set;
  logic        clear_busy;
  logic        latest;
  logic        idle;
  logic [11:0] offset_whole;
  logic        bist_fail;

  tnr_offset_unit dut (
    .clk(clk),
    .rst_n(started),
    .test_mode(test_mode),
    // Scan shift opens every clock gate and is no operating mode, so
    // scan_en stays low as in func, bist and capture.
    .scan_en(1'b0),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .offset_whole(offset_whole),
    .res_valid(res_valid),
    .res_col(res_col),
    .res_residual(res_residual),
    .frame_start(frame_start),
    .latest(latest),
    .fe_valid(fe_valid),
    .fe_apply(fe_apply),
    .fe_field(fe_field),
    .fe_rate(fe_rate),
    .clear_start(clear_start),
    .qovf_frame(qovf_frame),
    .qovf_set(qovf_set),
    .clear_busy(clear_busy),
    .idle(idle),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // port debt, as in the stream model, held at 255
  logic [7:0] debt = '0;
  logic [8:0] debt_next;

  always_comb begin
    debt_next = {1'b0, debt} + (res_valid ? 9'(ENTRY) : 9'd0) - ((!pix_valid && (debt != 8'd0)) ? 9'd1 : 9'd0);
    if (debt_next > 9'd255) begin
      debt_next = 9'd255;
    end
  end

  always_ff @(posedge clk) begin
    debt <= debt_next[7:0];
  end

  always_comb begin
    if (!started) begin
      assume (!res_valid && !fe_valid && !clear_start && !frame_start);
    end else begin
      // Input contract: a frame starts only when no offset pass is owed, and
      // Configuration packets: after reset or a test run its weights come
      // only after a whole frame and its blanking, so its residuals find the
      // queue open, with the clear pass over.
      assume (!res_valid || ((dut.phase == P_IDLE) && !clear_busy));
      // A frame ends after its last residual, with no pass running (the
      // rule that the unit's own assertion checks in simulation).
      assume (!fe_valid || (dut.phase == P_IDLE));
      // Memory BIST: the residual queue is drained before a test run, and
      // the clear pass starts when the run ends.
      assume (!clear_start || idle);
      // tnr_offset_queue_stream.sv
      assume (debt <= 8'(DEBT_LIMIT));
    end
  end

  // the queue keeps up with the debt
  logic [4:0] waiting;
  logic [5:0] behind;

  assign waiting = dut.q_count;
  assign behind = {1'b0, waiting} + {5'd0, dut.w_valid};

  always_comb begin
    if (started) begin
      assert (11'(ENTRY) * {5'd0, behind} <= {3'd0, debt} + 11'(ENTRY - 1));
      assert (dut.w_valid || (11'(ENTRY) * {6'd0, waiting} <= {3'd0, debt}));
      // Input contract, effects: the queue is never full when a residual comes.
      assert (!qovf_set);
    end
  end

endmodule
