// One image stripe of the network. The stripe follows the sequencer's
// commands step by step: conv1 and conv2 run on eight MAC lanes with their
// operands read from the line buffers at the step that needs them, and the
// gate, blend and output layer of earlier pixels use the same lanes at steps
// 81 to 83. Every port is registered at the edge, so a command is in stage 1
// one cycle after it is on the port.
module tnr_stripe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        edge_west,
  input  logic        edge_east,

  // raw pixel writes
  input  logic        pw_valid,
  input  logic [2:0]  pw_slot,
  input  logic [6:0]  pw_col,
  input  logic [7:0]  pw_data,
  input  logic [13:0] pw_full,

  // sequencer command
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [6:0]  cmd_step,
  input  logic [6:0]  cmd_col,
  input  logic [63:0] cmd_weight,
  input  logic [2:0]  cmd_raw_slot0,
  input  logic [2:0]  cmd_raw_slot1,
  input  logic [2:0]  cmd_raw_slot2,
  input  logic        cmd_raw_pad0,
  input  logic        cmd_raw_pad2,
  input  logic        cmd_c1_pad,
  input  logic [1:0]  cmd_feat_slot,
  input  logic        cmd_feat_pad0,
  input  logic [5:0]  cmd_block_row,
  input  logic [1:0]  cmd_row_phase,
  input  logic        cmd_wb_en,
  input  logic [5:0]  cmd_wb_block_row,
  input  logic        cmd_state_valid,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [5:0]  bist_bg,
  input  logic        bist_inv,
  input  logic        bist_clear,

  // results
  output logic        res_valid,
  output logic [6:0]  res_col,
  output logic [15:0] res_pixel,
  output logic [15:0] res_residual,
  output logic [3:0]  bist_fail
);

  localparam logic [1:0] OP_PIXEL = 2'd0;
  localparam logic [1:0] OP_CONV1 = 2'd1;
  localparam logic [1:0] OP_TAIL = 2'd2;
  localparam logic [1:0] OP_PARAM = 2'd3;

  // Reset retiming. The assertions in the sub-modules sample the reset too.
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  /* verilator lint_on SYNCASYNCNET */

  tnr_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // input registers
  logic        west_q;
  logic        east_q;
  logic        pw_valid_q;
  logic [2:0]  pw_slot_q;
  logic [6:0]  pw_col_q;
  logic [7:0]  pw_data_q;
  logic [13:0] pw_full_q;
  logic        c_valid;
  logic [1:0]  c_op;
  logic [6:0]  c_step;
  logic [6:0]  c_col;
  logic [63:0] c_weight;
  logic [2:0]  c_slot0;
  logic [2:0]  c_slot1;
  logic [2:0]  c_slot2;
  logic        c_pad0;
  logic        c_pad2;
  logic        c_c1_pad;
  logic [1:0]  c_feat_slot;
  logic        c_feat_pad0;
  logic [5:0]  c_block_row;
  logic [1:0]  c_row_phase;
  logic        c_wb_en;
  logic [5:0]  c_wb_block_row;
  logic        c_state_valid;
  logic        b_en;
  logic        b_valid;
  logic        b_write;
  logic [8:0]  b_addr;
  logic [5:0]  b_bg;
  logic        b_inv;
  logic        b_clear;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      west_q <= 1'b0;
      east_q <= 1'b0;
      pw_valid_q <= 1'b0;
      pw_slot_q <= 3'd0;
      pw_col_q <= 7'd0;
      c_valid <= 1'b0;
      c_op <= 2'd0;
      c_step <= 7'd0;
      c_col <= 7'd0;
      c_slot0 <= 3'd0;
      c_slot1 <= 3'd0;
      c_slot2 <= 3'd0;
      c_pad0 <= 1'b0;
      c_pad2 <= 1'b0;
      c_c1_pad <= 1'b0;
      c_feat_slot <= 2'd0;
      c_feat_pad0 <= 1'b0;
      c_block_row <= 6'd0;
      c_row_phase <= 2'd0;
      c_wb_en <= 1'b0;
      c_wb_block_row <= 6'd0;
      c_state_valid <= 1'b0;
      b_en <= 1'b0;
      b_valid <= 1'b0;
      b_write <= 1'b0;
      b_addr <= 9'd0;
      b_bg <= 6'd0;
      b_inv <= 1'b0;
      b_clear <= 1'b0;
    end else begin
      west_q <= edge_west;
      east_q <= edge_east;
      pw_valid_q <= pw_valid;
      pw_slot_q <= pw_slot;
      pw_col_q <= pw_col;
      c_valid <= cmd_valid;
      c_op <= cmd_op;
      c_step <= cmd_step;
      c_col <= cmd_col;
      c_slot0 <= cmd_raw_slot0;
      c_slot1 <= cmd_raw_slot1;
      c_slot2 <= cmd_raw_slot2;
      c_pad0 <= cmd_raw_pad0;
      c_pad2 <= cmd_raw_pad2;
      c_c1_pad <= cmd_c1_pad;
      c_feat_slot <= cmd_feat_slot;
      c_feat_pad0 <= cmd_feat_pad0;
      c_block_row <= cmd_block_row;
      c_row_phase <= cmd_row_phase;
      c_wb_en <= cmd_wb_en;
      c_wb_block_row <= cmd_wb_block_row;
      c_state_valid <= cmd_state_valid;
      b_en <= bist_en;
      b_valid <= bist_valid;
      b_write <= bist_write;
      b_addr <= bist_addr;
      b_bg <= bist_bg;
      b_inv <= bist_inv;
      b_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    pw_data_q <= pw_data;
    pw_full_q <= pw_full;
    c_weight <= cmd_weight;
  end

  // stage 1 decode
  logic       pixel;
  logic       conv1_op;
  logic       tail;
  logic       param;
  logic       conv1;
  logic       conv2;
  logic       gate;
  logic       blend;
  logic       output_step;
  logic       first;
  logic       final_step;
  logic [6:0] conv1_column;
  logic       conv1_zero;

  assign pixel = c_valid && (c_op == OP_PIXEL);
  assign conv1_op = c_valid && (c_op == OP_CONV1);
  assign tail = c_valid && (c_op == OP_TAIL);
  assign param = c_valid && (c_op == OP_PARAM);
  assign conv1 = (pixel || conv1_op) && (c_step <= 7'd8);
  assign conv2 = pixel && (c_step >= 7'd9) && (c_step <= 7'd80);
  assign gate = (pixel || tail) && (c_step == 7'd81);
  assign blend = (pixel || tail) && (c_step == 7'd82);
  assign output_step = (pixel || tail) && (c_step == 7'd83);
  assign first = (conv1 && (c_step == 7'd0)) || (conv2 && (c_step == 7'd9));
  assign final_step = (conv1 && (c_step == 7'd8)) || (conv2 && (c_step == 7'd80));
  assign conv1_column = pixel ? c_col + 7'd1 : c_col;

  // Columns 1 and 82 of an edge stripe lie outside the image, so their
  // conv1 results are forced to 0 as for a padded row.
  assign conv1_zero = c_c1_pad || (west_q && (conv1_column == 7'd1)) || (east_q && (conv1_column == 7'd82));

  // parameters
  logic [15:0] bias1 [8];
  logic [15:0] bias2 [8];
  logic [3:0]  shift1 [8];
  logic [3:0]  shift2 [8];
  logic [56:0] tail_staged;
  logic [56:0] tail_active;
  logic [3:0]  commit_count;
  logic        commit_pending;

  // Each PARAM word loads its registers on a clock gated by its step.
  logic [6:0] param_clk;

  for (genvar w = 0; w < 7; w++) begin : g_param_gate
    tnr_clock_gate u_gate (
      .clk(clk),
      .enable(param && (c_step == 7'(w))),
      .test_enable(scan_en),
      .gated_clk(param_clk[w])
    );
  end

  for (genvar k = 0; k < 8; k++) begin : g_bias
    logic [15:0] bias1_q;
    logic [15:0] bias2_q;

    always_ff @(posedge param_clk[k/4] or negedge reset_n) begin
      if (!reset_n) begin
        bias1_q <= 16'd0;
      end else begin
        bias1_q <= c_weight[16*(k%4) +: 16];
      end
    end

    always_ff @(posedge param_clk[2 + k/4] or negedge reset_n) begin
      if (!reset_n) begin
        bias2_q <= 16'd0;
      end else begin
        bias2_q <= c_weight[16*(k%4) +: 16];
      end
    end

    assign bias1[k] = bias1_q;
    assign bias2[k] = bias2_q;
  end

  always_ff @(posedge param_clk[4] or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 8; k++) begin
        shift1[k] <= 4'd0;
        shift2[k] <= 4'd0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        shift1[k] <= c_weight[4*k +: 4];
        shift2[k] <= c_weight[32 + 4*k +: 4];
      end
    end
  end

  logic [39:0] tail_staged_low;
  logic [16:0] tail_staged_high;

  always_ff @(posedge param_clk[5] or negedge reset_n) begin
    if (!reset_n) begin
      tail_staged_low <= '0;
    end else begin
      tail_staged_low <= c_weight[39:0];
    end
  end

  always_ff @(posedge param_clk[6] or negedge reset_n) begin
    if (!reset_n) begin
      tail_staged_high <= '0;
    end else begin
      tail_staged_high <= {c_weight[18:16], c_weight[13:0]};
    end
  end

  assign tail_staged = {tail_staged_high, tail_staged_low};

  // The gate and output parameters take effect 16 cycles after the last
  // PARAM word, so that the previous frame's last outputs, still in the
  // pipeline when the next frame's PARAM words arrive, use the old values.
  logic commit;
  logic commit_clk;

  assign commit = !param && (commit_count == 4'd0) && commit_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_count <= 4'd0;
      commit_pending <= 1'b0;
    end else if (param) begin
      commit_count <= 4'd15;
      commit_pending <= 1'b1;
    end else if (commit_count != 4'd0) begin
      commit_count <= commit_count - 4'd1;
    end else if (commit_pending) begin
      commit_pending <= 1'b0;
    end
  end

  tnr_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk or negedge reset_n) begin
    if (!reset_n) begin
      tail_active <= '0;
    end else begin
      tail_active <= tail_staged;
    end
  end

  // lane control pipeline
  logic [8:2]  conv1_q;
  logic [4:2]  conv2_q;
  logic [5:2]  accumulate_q;
  logic [5:2]  first_q;
  logic [8:2]  final_q;
  logic [63:0] weight_q [4:2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      conv1_q <= '0;
      conv2_q <= '0;
      accumulate_q <= '0;
      first_q <= '0;
      final_q <= '0;
    end else begin
      conv1_q <= {conv1_q[7:2], conv1};
      conv2_q <= {conv2_q[3:2], conv2};
      accumulate_q <= {accumulate_q[4:2], conv1 || conv2};
      first_q <= {first_q[4:2], first};
      final_q <= {final_q[7:2], final_step};
    end
  end

  always_ff @(posedge clk) begin
    weight_q[2] <= c_weight;
    weight_q[3] <= weight_q[2];
    weight_q[4] <= weight_q[3];
  end

  // line buffers
  logic [7:0] raw_operand;
  logic [7:0] raw_centre;
  logic [7:0] feat_operand;
  logic       raw_fail;
  logic       feat_fail;

  tnr_stripe_raw u_raw (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pw_valid(pw_valid_q),
    .pw_slot(pw_slot_q),
    .pw_col(pw_col_q),
    .pw_data(pw_data_q),
    .conv1(conv1),
    .tap(c_step[3:0]),
    .column(conv1_column),
    .slot0(c_slot0),
    .slot1(c_slot1),
    .slot2(c_slot2),
    .pad0(c_pad0),
    .pad2(c_pad2),
    .edge_west(west_q),
    .edge_east(east_q),
    .operand(raw_operand),
    .centre(raw_centre),
    .bist_en(b_en),
    .bist_valid(b_valid),
    .bist_write(b_write),
    .bist_addr(b_addr),
    .bist_bg(b_bg),
    .bist_inv(b_inv),
    .bist_clear(b_clear),
    .bist_fail(raw_fail)
  );

  logic [55:0] lane_result;

  tnr_stripe_feature u_feature (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .conv2(conv2),
    .step(c_step),
    .column(c_col),
    .feat_slot(c_feat_slot),
    .feat_pad0(c_feat_pad0),
    .write_slot(((pixel || conv1_op) && (c_step == 7'd7)) || (pixel && (c_step == 7'd16))),
    .conv1_last(conv1 && (c_step == 7'd8)),
    .conv1_column(conv1_column),
    .conv1_zero(conv1_zero),
    .clear(param),
    .conv1_done(final_q[8] && conv1_q[8]),
    .conv1_result(lane_result),
    .operand(feat_operand),
    .bist_en(b_en),
    .bist_valid(b_valid),
    .bist_write(b_write),
    .bist_addr(b_addr),
    .bist_bg(b_bg),
    .bist_inv(b_inv),
    .bist_clear(b_clear),
    .bist_fail(feat_fail)
  );

  // state banks
  logic        out_valid;
  logic [6:0]  out_col;
  logic [27:0] out_b;
  logic [27:0] block_state;
  logic [13:0] full_pixel;
  logic [1:0]  bank_fail;

  tnr_stripe_state u_state (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pixel(pixel),
    .output_step(output_step),
    .step(c_step),
    .column(c_col),
    .slot(c_slot0),
    .block_row(c_block_row),
    .row_phase(c_row_phase),
    .wb_en(c_wb_en),
    .wb_block_row(c_wb_block_row),
    .pw_valid(pw_valid_q),
    .pw_slot(pw_slot_q),
    .pw_col(pw_col_q),
    .pw_full(pw_full_q),
    .out_valid(out_valid),
    .out_col(out_col),
    .out_b(out_b),
    .state(block_state),
    .full(full_pixel),
    .bist_en(b_en),
    .bist_valid(b_valid),
    .bist_write(b_write),
    .bist_addr(b_addr),
    .bist_bg(b_bg),
    .bist_inv(b_inv),
    .bist_clear(b_clear),
    .bist_fail(bank_fail)
  );

  // gate, blend and output
  logic [71:0]  tail_operand;
  logic         use_g;
  logic [8:0]   g_operand;
  logic [143:0] lane_product;

  tnr_stripe_tail u_tail (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pixel_start(pixel && (c_step == 7'd0)),
    .pixel_state(pixel && (c_step == 7'd10)),
    .pixel_full(pixel && (c_step == 7'd40)),
    .pixel_h(pixel && (c_step == 7'd80)),
    .tail_start(tail && (c_step == 7'd81)),
    .gate(gate),
    .blend(blend),
    .output_step(output_step),
    .column(c_col),
    .state_valid(c_state_valid),
    .bist_clear(b_clear),
    .centre(raw_centre),
    .state(block_state),
    .full(full_pixel),
    .h_result(lane_result),
    .gbias(tail_active[15:0]),
    .gshift(tail_active[19:16]),
    .obias(tail_active[35:20]),
    .oshift(tail_active[39:36]),
    .black(tail_active[53:40]),
    .shift(tail_active[56:54]),
    .operand_b(tail_operand),
    .use_g(use_g),
    .g_operand(g_operand),
    .product(lane_product),
    .out_valid(out_valid),
    .out_col(out_col),
    .out_b(out_b),
    .res_valid(res_valid),
    .res_col(res_col),
    .res_pixel(res_pixel),
    .res_residual(res_residual)
  );

  // MAC lanes
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic signed [8:0] operand_a;
    logic signed [8:0] operand_b;

    always_comb begin
      if (use_g) begin
        operand_a = g_operand;
      end else begin
        operand_a = {weight_q[4][8*k + 7], weight_q[4][8*k +: 8]};
      end
      if (conv1_q[4]) begin
        operand_b = {raw_operand[7], raw_operand};
      end else if (conv2_q[4]) begin
        operand_b = {1'b0, feat_operand};
      end else begin
        operand_b = tail_operand[9*k +: 9];
      end
    end

    tnr_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .operand_a(operand_a),
      .operand_b(operand_b),
      .accumulate(accumulate_q[5]),
      .first(first_q[5]),
      .conv1_acc(conv1_q[5]),
      .bias1(bias1[k]),
      .bias2(bias2[k]),
      .final_step(final_q[6]),
      .conv1_final(conv1_q[6]),
      .shift1(shift1[k]),
      .shift2(shift2[k]),
      .product(lane_product[18*k +: 18]),
      .result(lane_result[7*k +: 7])
    );
  end

  // BIST fail bits
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= 4'd0;
    end else begin
      bist_fail <= {bank_fail, feat_fail, raw_fail};
    end
  end

endmodule
