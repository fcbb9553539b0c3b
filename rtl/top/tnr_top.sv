// Huai-TNR top level. The input path (parser, offset unit, write pipeline)
// feeds the four stripes' raw line buffers, the sequencer drives their common
// command stream, and the output FIFO gathers their results. The top's own
// logic runs on group clock 0 and stripe s on group clock s+1.
module tnr_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sclk,

  input  logic        in_valid,
  input  logic [15:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_sof,
  output logic        out_prev_bad,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic        scan_phase,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n
);

  // clocks
  logic [4:0] group_clk;
  logic       tap_clk;
  logic       core_clk;

  tnr_scan_clocks u_scan_clocks (
    .sclk(sclk),
    .clk(clk),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .group_clk(group_clk),
    .tap_clk(tap_clk),
    .scan_phase(scan_phase)
  );

  assign core_clk = group_clk[0];

  // port synchronizer, then the top group's own retiming
  logic rst_sync_n;
  logic rst_core_n;

  tnr_reset_sync u_rst_port (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_sync_n)
  );

  tnr_reset_sync u_rst_top (
    .clk(core_clk),
    .rst_n_in(rst_sync_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  // The top's chains are stitched after synthesis, so its scan pins are
  // only placeholders here.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[3:0];
  assign scan_out[3:0] = 4'd0;

  // test access and memory test control
  logic        tap_bist_start;
  logic [5:0]  tap_bist_last;
  logic [7:0]  status;
  logic        bist_request;
  logic        bist_drained;
  logic        bist_en;
  logic        bist_valid;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic [5:0]  bist_bg;
  logic        bist_inv;
  logic        bist_clear;
  logic [17:0] bist_fail_in;
  logic        bist_done;
  logic        bist_busy;
  logic [17:0] bist_fail_map;
  logic        run_end;

  tnr_tap u_tap (
    .tap_clk(tap_clk),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start(tap_bist_start),
    .bist_last(tap_bist_last),
    .bist_done(bist_done),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail_map),
    .status(status)
  );

  tnr_bist_ctrl u_bist_ctrl (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .start_tck(tap_bist_start),
    .last_tck(tap_bist_last),
    .request(bist_request),
    .drained(bist_drained),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .bist_clear(bist_clear),
    .fail_in(bist_fail_in),
    .done(bist_done),
    .busy(bist_busy),
    .fail_map(bist_fail_map),
    .run_end(run_end)
  );

  logic        stripe_bist_en;
  logic        stripe_bist_valid;
  logic        stripe_bist_write;
  logic [8:0]  stripe_bist_addr;
  logic [5:0]  stripe_bist_bg;
  logic        stripe_bist_inv;
  logic        stripe_bist_clear;
  logic        top_bist_en;
  logic        top_bist_valid;
  logic        top_bist_write;
  logic [8:0]  top_bist_addr;
  logic [5:0]  top_bist_bg;
  logic        top_bist_inv;
  logic        top_bist_clear;
  logic [63:0] top_bist_wdata;

  tnr_bist_fanout u_bist_fanout (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_inv(bist_inv),
    .bist_clear(bist_clear),
    .stripe_en(stripe_bist_en),
    .stripe_valid(stripe_bist_valid),
    .stripe_write(stripe_bist_write),
    .stripe_addr(stripe_bist_addr),
    .stripe_bg(stripe_bist_bg),
    .stripe_inv(stripe_bist_inv),
    .stripe_clear(stripe_bist_clear),
    .top_en(top_bist_en),
    .top_valid(top_bist_valid),
    .top_write(top_bist_write),
    .top_addr(top_bist_addr),
    .top_bg(top_bist_bg),
    .top_inv(top_bist_inv),
    .top_clear(top_bist_clear),
    .top_wdata(top_bist_wdata)
  );

  // input parser
  logic        clear_busy;
  logic        weights_pending;
  logic        weights_valid;
  logic [5:0]  free_mask;
  logic        free_tag_valid;
  logic [1:0]  free_tag;
  logic        pix_valid;
  logic [8:0]  pix_col;
  logic [13:0] pix_data;
  logic [2:0]  pix_slot;
  logic        pix_last;
  logic [1:0]  pix_id;
  logic        conv_load;
  logic [13:0] act_black;
  logic [2:0]  act_shift;
  logic        fs_valid;
  logic [1:0]  fs_id;
  logic [2:0]  fs_base;
  logic [4:0]  fs_height8;
  logic [13:0] fs_black;
  logic [2:0]  fs_shift;
  logic [3:0]  fs_rate;
  logic        fs_learn;
  logic        fs_swap;
  logic        fs_abandon;
  logic        ab_valid;
  logic [1:0]  ab_id;
  logic        ww_valid;
  logic [6:0]  ww_addr;
  logic [63:0] ww_data;
  logic        wp_pass;
  logic        wp_drop;
  logic        packet_busy;
  logic        overflow_set;
  logic        format_set;
  logic        cfg_set;
  logic        parser_idle;

  tnr_input_parser u_parser (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .clear_busy(clear_busy),
    .block(bist_request),
    .weight_pending(weights_pending),
    .free_mask(free_mask),
    .free_tag_valid(free_tag_valid),
    .free_tag(free_tag),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_data(pix_data),
    .pix_slot(pix_slot),
    .pix_last(pix_last),
    .pix_id(pix_id),
    .conv_load(conv_load),
    .act_black(act_black),
    .act_shift(act_shift),
    .fs_valid(fs_valid),
    .fs_id(fs_id),
    .fs_base(fs_base),
    .fs_height8(fs_height8),
    .fs_black(fs_black),
    .fs_shift(fs_shift),
    .fs_rate(fs_rate),
    .fs_learn(fs_learn),
    .fs_swap(fs_swap),
    .fs_abandon(fs_abandon),
    .ab_valid(ab_valid),
    .ab_id(ab_id),
    .ww_valid(ww_valid),
    .ww_addr(ww_addr),
    .ww_data(ww_data),
    .wp_pass(wp_pass),
    .wp_drop(wp_drop),
    .packet_busy(packet_busy),
    .overflow_set(overflow_set),
    .format_set(format_set),
    .cfg_set(cfg_set),
    .idle(parser_idle)
  );

  // frame records
  logic        offset_field;
  logic        line_valid;
  logic [1:0]  line_id;
  logic [1:0]  in_id;
  logic [1:0]  read_id;
  logic [2:0]  rec_base;
  logic [4:0]  rec_height8;
  logic [13:0] rec_black;
  logic [2:0]  rec_shift;
  logic [3:0]  rec_rate;
  logic        rec_learn;
  logic        rec_field;
  logic        rec_swap;
  logic        rec_abandon;
  logic [7:0]  rec_lines;

  tnr_frame_table u_frame_table (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .fs_valid(fs_valid),
    .fs_id(fs_id),
    .fs_base(fs_base),
    .fs_height8(fs_height8),
    .fs_black(fs_black),
    .fs_shift(fs_shift),
    .fs_rate(fs_rate),
    .fs_learn(fs_learn),
    .fs_field(offset_field),
    .fs_swap(fs_swap),
    .fs_abandon(fs_abandon),
    .ab_valid(ab_valid),
    .ab_id(ab_id),
    .line_valid(line_valid),
    .line_id(line_id),
    .in_id(in_id),
    .read_id(read_id),
    .rd_base(rec_base),
    .rd_height8(rec_height8),
    .rd_black(rec_black),
    .rd_shift(rec_shift),
    .rd_rate(rec_rate),
    .rd_learn(rec_learn),
    .rd_field(rec_field),
    .rd_swap(rec_swap),
    .rd_abandon(rec_abandon),
    .rd_lines(rec_lines)
  );

  // offset unit
  logic [11:0] offset_whole;
  logic        r1_valid;
  logic [6:0]  r1_col;
  logic [63:0] r1_residual;
  logic        fe_valid;
  logic        fe_apply;
  logic        fe_field;
  logic [3:0]  fe_rate;
  logic        qovf_frame;
  logic        qovf_set;
  logic        offset_idle;
  logic        offset_fail;

  tnr_offset_unit u_offset (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .offset_whole(offset_whole),
    .res_valid(r1_valid),
    .res_col(r1_col),
    .res_residual(r1_residual),
    .frame_start(fs_valid),
    .latest(offset_field),
    .fe_valid(fe_valid),
    .fe_apply(fe_apply),
    .fe_field(fe_field),
    .fe_rate(fe_rate),
    .clear_start(run_end),
    .qovf_frame(qovf_frame),
    .qovf_set(qovf_set),
    .clear_busy(clear_busy),
    .idle(offset_idle),
    .bist_en(top_bist_en),
    .bist_valid(top_bist_valid),
    .bist_write(top_bist_write),
    .bist_addr(top_bist_addr),
    .bist_wdata(top_bist_wdata),
    .bist_bg(top_bist_bg),
    .bist_inv(top_bist_inv),
    .bist_clear(top_bist_clear),
    .bist_fail(offset_fail)
  );

  // stripe write pipeline
  logic [3:0]  pw_valid;
  logic [2:0]  pw_slot;
  logic [6:0]  pw_col [4];
  logic [7:0]  pw_data;
  logic [13:0] pw_full;
  logic        write_idle;

  tnr_write_pipe u_write_pipe (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_data(pix_data),
    .pix_slot(pix_slot),
    .pix_last(pix_last),
    .pix_id(pix_id),
    .conv_load(conv_load),
    .act_black(act_black),
    .act_shift(act_shift),
    .offset_whole(offset_whole),
    .pw_valid(pw_valid),
    .pw_slot(pw_slot),
    .pw_col(pw_col),
    .pw_data(pw_data),
    .pw_full(pw_full),
    .line_valid(line_valid),
    .line_id(line_id),
    .idle(write_idle)
  );

  // weights
  logic        rd_valid;
  logic [6:0]  rd_word;
  logic [63:0] weight;
  logic        swap;
  logic        weight_idle;
  logic        weight_fail;

  tnr_weight_unit u_weight (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rd_valid(rd_valid),
    .rd_word(rd_word),
    .weight(weight),
    .ww_valid(ww_valid),
    .ww_addr(ww_addr),
    .ww_data(ww_data),
    .wp_pass(wp_pass),
    .wp_drop(wp_drop),
    .swap(swap),
    .invalidate(run_end),
    .pending(weights_pending),
    .weights_valid(weights_valid),
    .idle(weight_idle),
    .bist_en(top_bist_en),
    .bist_valid(top_bist_valid),
    .bist_write(top_bist_write),
    .bist_addr(top_bist_addr),
    .bist_wdata(top_bist_wdata),
    .bist_bg(top_bist_bg),
    .bist_inv(top_bist_inv),
    .bist_clear(top_bist_clear),
    .bist_fail(weight_fail)
  );

  // sequencer
  logic [4:0]  fifo_count;
  logic        tag_push;
  logic        tag_sof;
  logic        tag_prev_bad;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [6:0]  cmd_step;
  logic [6:0]  cmd_col;
  logic [63:0] cmd_weight;
  logic [2:0]  cmd_raw_slot0;
  logic [2:0]  cmd_raw_slot1;
  logic [2:0]  cmd_raw_slot2;
  logic        cmd_raw_pad0;
  logic        cmd_raw_pad2;
  logic        cmd_c1_pad;
  logic [1:0]  cmd_feat_slot;
  logic        cmd_feat_pad0;
  logic [5:0]  cmd_block_row;
  logic [1:0]  cmd_row_phase;
  logic        cmd_wb_en;
  logic [5:0]  cmd_wb_block_row;
  logic        cmd_state_valid;
  logic        state_valid;
  logic        sequencer_idle;

  tnr_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .in_id(in_id),
    .read_id(read_id),
    .rec_base(rec_base),
    .rec_height8(rec_height8),
    .rec_black(rec_black),
    .rec_shift(rec_shift),
    .rec_rate(rec_rate),
    .rec_learn(rec_learn),
    .rec_field(rec_field),
    .rec_swap(rec_swap),
    .rec_abandon(rec_abandon),
    .rec_lines(rec_lines),
    .ww_stall(ww_valid),
    .packet_busy(packet_busy),
    .weights_pending(weights_pending),
    .weights_valid(weights_valid),
    .swap(swap),
    .rd_valid(rd_valid),
    .rd_word(rd_word),
    .weight(weight),
    .fifo_count(fifo_count),
    .res_push(r1_valid),
    .tag_push(tag_push),
    .tag_sof(tag_sof),
    .tag_prev_bad(tag_prev_bad),
    .fe_valid(fe_valid),
    .fe_apply(fe_apply),
    .fe_field(fe_field),
    .fe_rate(fe_rate),
    .qovf_frame(qovf_frame),
    .free_mask(free_mask),
    .free_tag_valid(free_tag_valid),
    .free_tag(free_tag),
    .bist_request(bist_request),
    .run_end(run_end),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_step(cmd_step),
    .cmd_col(cmd_col),
    .cmd_weight(cmd_weight),
    .cmd_raw_slot0(cmd_raw_slot0),
    .cmd_raw_slot1(cmd_raw_slot1),
    .cmd_raw_slot2(cmd_raw_slot2),
    .cmd_raw_pad0(cmd_raw_pad0),
    .cmd_raw_pad2(cmd_raw_pad2),
    .cmd_c1_pad(cmd_c1_pad),
    .cmd_feat_slot(cmd_feat_slot),
    .cmd_feat_pad0(cmd_feat_pad0),
    .cmd_block_row(cmd_block_row),
    .cmd_row_phase(cmd_row_phase),
    .cmd_wb_en(cmd_wb_en),
    .cmd_wb_block_row(cmd_wb_block_row),
    .cmd_state_valid(cmd_state_valid),
    .state_valid(state_valid),
    .idle(sequencer_idle)
  );

  // stripes
  logic        res_valid [4];
  logic [6:0]  res_col [4];
  logic [15:0] res_pixel [4];
  logic [15:0] res_residual [4];
  logic [3:0]  stripe_fail [4];

  tnr_stripe u_stripe0 (
    .clk(group_clk[1]),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .edge_west(1'b1),
    .edge_east(1'b0),
    .pw_valid(pw_valid[0]),
    .pw_slot(pw_slot),
    .pw_col(pw_col[0]),
    .pw_data(pw_data),
    .pw_full(pw_full),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_step(cmd_step),
    .cmd_col(cmd_col),
    .cmd_weight(cmd_weight),
    .cmd_raw_slot0(cmd_raw_slot0),
    .cmd_raw_slot1(cmd_raw_slot1),
    .cmd_raw_slot2(cmd_raw_slot2),
    .cmd_raw_pad0(cmd_raw_pad0),
    .cmd_raw_pad2(cmd_raw_pad2),
    .cmd_c1_pad(cmd_c1_pad),
    .cmd_feat_slot(cmd_feat_slot),
    .cmd_feat_pad0(cmd_feat_pad0),
    .cmd_block_row(cmd_block_row),
    .cmd_row_phase(cmd_row_phase),
    .cmd_wb_en(cmd_wb_en),
    .cmd_wb_block_row(cmd_wb_block_row),
    .cmd_state_valid(cmd_state_valid),
    .bist_en(stripe_bist_en),
    .bist_valid(stripe_bist_valid),
    .bist_write(stripe_bist_write),
    .bist_addr(stripe_bist_addr),
    .bist_bg(stripe_bist_bg),
    .bist_inv(stripe_bist_inv),
    .bist_clear(stripe_bist_clear),
    .res_valid(res_valid[0]),
    .res_col(res_col[0]),
    .res_pixel(res_pixel[0]),
    .res_residual(res_residual[0]),
    .bist_fail(stripe_fail[0])
  );

  tnr_stripe u_stripe1 (
    .clk(group_clk[2]),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .edge_west(1'b0),
    .edge_east(1'b0),
    .pw_valid(pw_valid[1]),
    .pw_slot(pw_slot),
    .pw_col(pw_col[1]),
    .pw_data(pw_data),
    .pw_full(pw_full),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_step(cmd_step),
    .cmd_col(cmd_col),
    .cmd_weight(cmd_weight),
    .cmd_raw_slot0(cmd_raw_slot0),
    .cmd_raw_slot1(cmd_raw_slot1),
    .cmd_raw_slot2(cmd_raw_slot2),
    .cmd_raw_pad0(cmd_raw_pad0),
    .cmd_raw_pad2(cmd_raw_pad2),
    .cmd_c1_pad(cmd_c1_pad),
    .cmd_feat_slot(cmd_feat_slot),
    .cmd_feat_pad0(cmd_feat_pad0),
    .cmd_block_row(cmd_block_row),
    .cmd_row_phase(cmd_row_phase),
    .cmd_wb_en(cmd_wb_en),
    .cmd_wb_block_row(cmd_wb_block_row),
    .cmd_state_valid(cmd_state_valid),
    .bist_en(stripe_bist_en),
    .bist_valid(stripe_bist_valid),
    .bist_write(stripe_bist_write),
    .bist_addr(stripe_bist_addr),
    .bist_bg(stripe_bist_bg),
    .bist_inv(stripe_bist_inv),
    .bist_clear(stripe_bist_clear),
    .res_valid(res_valid[1]),
    .res_col(res_col[1]),
    .res_pixel(res_pixel[1]),
    .res_residual(res_residual[1]),
    .bist_fail(stripe_fail[1])
  );

  tnr_stripe u_stripe2 (
    .clk(group_clk[3]),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .edge_west(1'b0),
    .edge_east(1'b0),
    .pw_valid(pw_valid[2]),
    .pw_slot(pw_slot),
    .pw_col(pw_col[2]),
    .pw_data(pw_data),
    .pw_full(pw_full),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_step(cmd_step),
    .cmd_col(cmd_col),
    .cmd_weight(cmd_weight),
    .cmd_raw_slot0(cmd_raw_slot0),
    .cmd_raw_slot1(cmd_raw_slot1),
    .cmd_raw_slot2(cmd_raw_slot2),
    .cmd_raw_pad0(cmd_raw_pad0),
    .cmd_raw_pad2(cmd_raw_pad2),
    .cmd_c1_pad(cmd_c1_pad),
    .cmd_feat_slot(cmd_feat_slot),
    .cmd_feat_pad0(cmd_feat_pad0),
    .cmd_block_row(cmd_block_row),
    .cmd_row_phase(cmd_row_phase),
    .cmd_wb_en(cmd_wb_en),
    .cmd_wb_block_row(cmd_wb_block_row),
    .cmd_state_valid(cmd_state_valid),
    .bist_en(stripe_bist_en),
    .bist_valid(stripe_bist_valid),
    .bist_write(stripe_bist_write),
    .bist_addr(stripe_bist_addr),
    .bist_bg(stripe_bist_bg),
    .bist_inv(stripe_bist_inv),
    .bist_clear(stripe_bist_clear),
    .res_valid(res_valid[2]),
    .res_col(res_col[2]),
    .res_pixel(res_pixel[2]),
    .res_residual(res_residual[2]),
    .bist_fail(stripe_fail[2])
  );

  tnr_stripe u_stripe3 (
    .clk(group_clk[4]),
    .rst_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .edge_west(1'b0),
    .edge_east(1'b1),
    .pw_valid(pw_valid[3]),
    .pw_slot(pw_slot),
    .pw_col(pw_col[3]),
    .pw_data(pw_data),
    .pw_full(pw_full),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_step(cmd_step),
    .cmd_col(cmd_col),
    .cmd_weight(cmd_weight),
    .cmd_raw_slot0(cmd_raw_slot0),
    .cmd_raw_slot1(cmd_raw_slot1),
    .cmd_raw_slot2(cmd_raw_slot2),
    .cmd_raw_pad0(cmd_raw_pad0),
    .cmd_raw_pad2(cmd_raw_pad2),
    .cmd_c1_pad(cmd_c1_pad),
    .cmd_feat_slot(cmd_feat_slot),
    .cmd_feat_pad0(cmd_feat_pad0),
    .cmd_block_row(cmd_block_row),
    .cmd_row_phase(cmd_row_phase),
    .cmd_wb_en(cmd_wb_en),
    .cmd_wb_block_row(cmd_wb_block_row),
    .cmd_state_valid(cmd_state_valid),
    .bist_en(stripe_bist_en),
    .bist_valid(stripe_bist_valid),
    .bist_write(stripe_bist_write),
    .bist_addr(stripe_bist_addr),
    .bist_bg(stripe_bist_bg),
    .bist_inv(stripe_bist_inv),
    .bist_clear(stripe_bist_clear),
    .res_valid(res_valid[3]),
    .res_col(res_col[3]),
    .res_pixel(res_pixel[3]),
    .res_residual(res_residual[3]),
    .bist_fail(stripe_fail[3])
  );

  assign bist_fail_in = {stripe_fail[3], stripe_fail[2], stripe_fail[1], stripe_fail[0], weight_fail, offset_fail};

  // output
  tnr_output_fifo u_output (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .res_valid(res_valid[0]),
    .res_col(res_col[0]),
    .res_pixel(res_pixel),
    .res_residual(res_residual),
    .r1_valid(r1_valid),
    .r1_col(r1_col),
    .r1_residual(r1_residual),
    .tag_push(tag_push),
    .tag_sof(tag_sof),
    .tag_prev_bad(tag_prev_bad),
    .flush(run_end),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_sof(out_sof),
    .out_prev_bad(out_prev_bad),
    .fifo_count(fifo_count)
  );

  // drain for the memory test
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_drained <= 1'b0;
    end else begin
      bist_drained <= bist_request && parser_idle && write_idle && sequencer_idle && offset_idle && weight_idle;
    end
  end

  // status
  tnr_status u_status (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .overflow_set(overflow_set),
    .format_set(format_set),
    .cfg_set(cfg_set),
    .qovf_set(qovf_set),
    .weights_valid(weights_valid),
    .state_valid(state_valid),
    .status(status)
  );

endmodule
