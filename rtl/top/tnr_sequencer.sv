// Command sequencer. Frames are taken in order from the frame records, and
// for each one we load the parameters, run the conv1 pass over row 0 and then
// every output row as two priming conv1 computations, 80 pixels and three
// tail groups, one step or a bubble per cycle. Commands leave through three
// register stages so that the weight word read for a step travels with it.
module tnr_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frame records
  input  logic [1:0]  in_id,
  output logic [1:0]  read_id,
  input  logic [2:0]  rec_base,
  input  logic [4:0]  rec_height8,
  input  logic [13:0] rec_black,
  input  logic [2:0]  rec_shift,
  input  logic [3:0]  rec_rate,
  input  logic        rec_learn,
  input  logic        rec_field,
  input  logic        rec_swap,
  input  logic        rec_abandon,
  input  logic [7:0]  rec_lines,

  // weights
  input  logic        ww_stall,
  input  logic        packet_busy,
  input  logic        weights_pending,
  input  logic        weights_valid,
  output logic        swap,
  output logic        rd_valid,
  output logic [6:0]  rd_word,
  input  logic [63:0] weight,

  // output credit
  input  logic [4:0]  fifo_count,
  input  logic        res_push,
  output logic        tag_push,
  output logic        tag_sof,
  output logic        tag_prev_bad,

  // offset learning
  output logic        fe_valid,
  output logic        fe_apply,
  output logic        fe_field,
  output logic [3:0]  fe_rate,
  input  logic        qovf_frame,

  // raw row release
  output logic [5:0]  free_mask,
  output logic        free_tag_valid,
  output logic [1:0]  free_tag,

  // memory test
  input  logic        bist_request,
  input  logic        run_end,

  // stripe commands
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [6:0]  cmd_step,
  output logic [6:0]  cmd_col,
  output logic [63:0] cmd_weight,
  output logic [2:0]  cmd_raw_slot0,
  output logic [2:0]  cmd_raw_slot1,
  output logic [2:0]  cmd_raw_slot2,
  output logic        cmd_raw_pad0,
  output logic        cmd_raw_pad2,
  output logic        cmd_c1_pad,
  output logic [1:0]  cmd_feat_slot,
  output logic        cmd_feat_pad0,
  output logic [5:0]  cmd_block_row,
  output logic [1:0]  cmd_row_phase,
  output logic        cmd_wb_en,
  output logic [5:0]  cmd_wb_block_row,
  output logic        cmd_state_valid,

  output logic        state_valid,
  output logic        idle
);

  localparam logic [1:0] OP_PIXEL = 2'd0;
  localparam logic [1:0] OP_CONV1 = 2'd1;
  localparam logic [1:0] OP_TAIL = 2'd2;
  localparam logic [1:0] OP_PARAM = 2'd3;

  localparam logic [3:0] ST_IDLE = 4'd0;
  localparam logic [3:0] ST_SKIP = 4'd1;
  localparam logic [3:0] ST_PARAM = 4'd2;
  localparam logic [3:0] ST_WAIT0 = 4'd3;
  localparam logic [3:0] ST_PASS0 = 4'd4;
  localparam logic [3:0] ST_WAITR = 4'd5;
  localparam logic [3:0] ST_PRIME = 4'd6;
  localparam logic [3:0] ST_PIXEL = 4'd7;
  localparam logic [3:0] ST_TAIL = 4'd8;
  localparam logic [3:0] ST_DRAIN = 4'd9;

  // the last command reaches the stripes three cycles after it is issued
  localparam logic [4:0] FREE_DELAY = 5'd19;
  localparam logic [5:0] DRAIN_DELAY = 6'd51;

  logic [3:0]  st;
  logic [1:0]  done_id;
  logic [1:0]  cur_id;

  // frame registers
  logic [2:0]  f_base;
  logic [7:0]  f_last_row;
  logic [13:0] f_black;
  logic [2:0]  f_shift;
  logic [3:0]  f_rate;
  logic        f_learn;
  logic        f_field;
  logic        f_state_valid;
  logic        f_prev_bad;
  logic        f_abandon;
  logic        f_bist;

  // position
  logic [7:0]  row;
  logic [2:0]  row_slot;
  logic [1:0]  feat;
  logic [6:0]  col;
  logic [6:0]  step;
  logic        pass_gap;
  logic [1:0]  group;
  logic [5:0]  drain;

  // history
  logic        state_ok;
  logic [4:0]  last_height8;
  logic        prev_bad;
  logic [5:0]  prev_last_br;
  logic [4:0]  inflight;
  logic [4:0]  free_count;
  logic [5:0]  free_pending;

  // issue stage
  logic        s0_valid;
  logic [1:0]  s0_op;
  logic [6:0]  s0_step;
  logic [6:0]  s0_col;
  logic        s0_param6;

  // context of the row, same stage as s0
  logic [2:0]  ctx_slot0;
  logic [2:0]  ctx_slot1;
  logic [2:0]  ctx_slot2;
  logic        ctx_pad0;
  logic        ctx_pad2;
  logic        ctx_c1_pad;
  logic [1:0]  ctx_feat;
  logic        ctx_feat_pad0;
  logic [5:0]  ctx_br;
  logic [1:0]  ctx_phase;
  logic        ctx_wb_en;
  logic [5:0]  ctx_wb_br;
  logic        ctx_state_valid;

  assign cur_id = done_id + 2'd1;
  assign read_id = cur_id;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    next_slot = (slot == 3'd5) ? 3'd0 : slot + 3'd1;
  endfunction

  // decisions
  logic       alias_near;
  logic       abandon_now;
  logic [7:0] need_line;
  logic [7:0] row_plus2;
  logic       credit;
  logic       new_frame;
  logic       can_start;
  logic [7:0] rec_height;

  // Records are numbered modulo 4. When the input is three frames ahead, its
  // next frame start would reuse our record, so we abandon our frame first.
  assign alias_near = ((in_id - cur_id) == 2'd3);
  assign abandon_now = rec_abandon || alias_near;
  assign row_plus2 = row + 8'd2;
  assign need_line = (row_plus2 > f_last_row) ? f_last_row : row_plus2;
  assign credit = ({1'b0, fifo_count} + {1'b0, inflight}) < 6'd16;
  assign new_frame = !bist_request && (in_id != done_id) && !packet_busy;
  assign can_start = (rec_swap && weights_pending) || weights_valid;
  assign rec_height = {rec_height8, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st <= ST_IDLE;
      done_id <= 2'd0;
      f_abandon <= 1'b0;
      f_bist <= 1'b0;
      col <= 7'd0;
      step <= 7'd0;
      group <= 2'd0;
      drain <= 6'd0;
      state_ok <= 1'b0;
      prev_bad <= 1'b0;
      free_mask <= 6'd0;
      free_tag_valid <= 1'b0;
      free_tag <= 2'd0;
      swap <= 1'b0;
      fe_valid <= 1'b0;
      tag_push <= 1'b0;
      tag_sof <= 1'b0;
      tag_prev_bad <= 1'b0;
      pass_gap <= 1'b0;
      s0_valid <= 1'b0;
      s0_op <= OP_PIXEL;
      s0_step <= 7'd0;
      s0_col <= 7'd0;
      s0_param6 <= 1'b0;
    end else begin
      s0_valid <= 1'b0;
      s0_param6 <= 1'b0;
      swap <= 1'b0;
      fe_valid <= 1'b0;
      tag_push <= 1'b0;
      free_tag_valid <= 1'b0;
      free_mask <= 6'd0;

      // delayed release of finished rows
      if (free_count == 5'd1) begin
        free_mask <= free_pending;
      end

      // abandon seen during the frame
      if ((st != ST_IDLE) && (st != ST_SKIP) && abandon_now) begin
        f_abandon <= 1'b1;
      end

      case (st)
        ST_IDLE: begin
          if (new_frame) begin
            if (abandon_now) begin
              free_tag_valid <= 1'b1;
              free_tag <= cur_id;
              done_id <= cur_id;
              state_ok <= 1'b0;
              if (weights_valid) begin
                prev_bad <= 1'b1;
              end
            end else if (can_start) begin
              swap <= rec_swap && weights_pending;
              prev_bad <= 1'b0;
              f_abandon <= 1'b0;
              f_bist <= 1'b0;
              step <= 7'd0;
              st <= ST_PARAM;
            end else begin
              st <= ST_SKIP;
            end
          end
        end

        ST_SKIP: begin
          free_tag_valid <= 1'b1;
          free_tag <= cur_id;
          if (abandon_now || bist_request || (in_id != cur_id) || (rec_lines == rec_height)) begin
            done_id <= cur_id;
            state_ok <= 1'b0;
            st <= ST_IDLE;
          end
        end

        ST_PARAM: begin
          if (!ww_stall) begin
            s0_valid <= 1'b1;
            s0_op <= OP_PARAM;
            s0_step <= step;
            s0_col <= 7'd0;
            s0_param6 <= (step == 7'd6);
            step <= step + 7'd1;
            if (step == 7'd6) begin
              st <= ST_WAIT0;
            end
          end
        end

        ST_WAIT0: begin
          if (bist_request) begin
            f_bist <= 1'b1;
            drain <= DRAIN_DELAY;
            st <= ST_DRAIN;
          end else if (abandon_now) begin
            drain <= DRAIN_DELAY;
            st <= ST_DRAIN;
          end else if (rec_lines >= 8'd2) begin
            col <= 7'd1;
            step <= 7'd0;
            pass_gap <= 1'b0;
            st <= ST_PASS0;
          end
        end

        // A step every second cycle: back-to-back conv1-only computations
        // would read the raw buffer on two cycles in three, and its write
        // queue could not keep up with a line arriving at full rate.
        ST_PASS0: begin
          if (!ww_stall && pass_gap) begin
            pass_gap <= 1'b0;
          end else if (!ww_stall) begin
            pass_gap <= 1'b1;
            if ((step == 7'd0) && bist_request) begin
              f_bist <= 1'b1;
              drain <= DRAIN_DELAY;
              st <= ST_DRAIN;
            end else begin
              s0_valid <= 1'b1;
              s0_op <= OP_CONV1;
              s0_step <= step;
              s0_col <= col;
              if (step == 7'd8) begin
                step <= 7'd0;
                col <= col + 7'd1;
                if (col == 7'd82) begin
                  st <= ST_WAITR;
                end
              end else begin
                step <= step + 7'd1;
              end
            end
          end
        end

        ST_WAITR: begin
          if (bist_request) begin
            f_bist <= 1'b1;
            drain <= DRAIN_DELAY;
            st <= ST_DRAIN;
          end else if (abandon_now) begin
            drain <= DRAIN_DELAY;
            st <= ST_DRAIN;
          end else if (rec_lines > need_line) begin
            col <= 7'd1;
            step <= 7'd0;
            st <= ST_PRIME;
          end
        end

        ST_PRIME: begin
          if (!ww_stall) begin
            if ((step == 7'd0) && bist_request) begin
              f_bist <= 1'b1;
              drain <= DRAIN_DELAY;
              st <= ST_DRAIN;
            end else begin
              s0_valid <= 1'b1;
              s0_op <= OP_CONV1;
              s0_step <= step;
              s0_col <= col;
              if (step == 7'd8) begin
                step <= 7'd0;
                col <= col + 7'd1;
                if (col == 7'd2) begin
                  col <= 7'd2;
                  st <= ST_PIXEL;
                end
              end else begin
                step <= step + 7'd1;
              end
            end
          end
        end

        ST_PIXEL: begin
          if (!ww_stall) begin
            if ((step == 7'd0) && bist_request) begin
              f_bist <= 1'b1;
              drain <= DRAIN_DELAY;
              st <= ST_DRAIN;
            end else if ((step != 7'd0) || credit) begin
              s0_valid <= 1'b1;
              s0_op <= OP_PIXEL;
              s0_step <= step;
              s0_col <= col;
              if (step == 7'd0) begin
                if (col == 7'd2) begin
                  tag_push <= 1'b1;
                  tag_sof <= (row == 8'd0);
                  tag_prev_bad <= (row == 8'd0) && f_prev_bad;
                end
              end
              if (step == 7'd83) begin
                step <= 7'd0;
                if (col == 7'd81) begin
                  group <= 2'd0;
                  step <= 7'd81;
                  st <= ST_TAIL;
                end else begin
                  col <= col + 7'd1;
                end
              end else begin
                step <= step + 7'd1;
              end
            end
          end
        end

        ST_TAIL: begin
          if (!ww_stall) begin
            if ((step == 7'd81) && bist_request) begin
              f_bist <= 1'b1;
              drain <= DRAIN_DELAY;
              st <= ST_DRAIN;
            end else begin
              s0_valid <= 1'b1;
              s0_op <= OP_TAIL;
              s0_step <= step;
              s0_col <= 7'd82 + {5'd0, group};
              if (step == 7'd83) begin
                step <= 7'd81;
                group <= group + 2'd1;
                if (group == 2'd2) begin
                  if (row == f_last_row) begin
                    drain <= DRAIN_DELAY;
                    st <= ST_DRAIN;
                  end else begin
                    st <= ST_WAITR;
                  end
                end
              end else begin
                step <= step + 7'd1;
              end
            end
          end
        end

        ST_DRAIN: begin
          drain <= drain - 6'd1;
          if (drain == 6'd0) begin
            free_tag_valid <= 1'b1;
            free_tag <= cur_id;
            done_id <= cur_id;
            st <= ST_IDLE;
            if (f_bist) begin
              state_ok <= 1'b0;
            end else begin
              fe_valid <= 1'b1;
              state_ok <= !(f_abandon || abandon_now || qovf_frame);
              prev_bad <= f_abandon || abandon_now || qovf_frame;
            end
          end
        end

        default: begin
          st <= ST_IDLE;
        end
      endcase

      // end of a memory test run
      if (run_end) begin
        state_ok <= 1'b0;
        prev_bad <= 1'b0;
      end
    end
  end

  // enables of the gated registers
  logic frame_take;
  logic row_start;
  logic pass_end;
  logic tail_row_end;
  logic row_next;
  logic pixel_first;
  logic frame_done;

  assign frame_take = (st == ST_IDLE) && new_frame && !abandon_now && can_start;
  assign row_start = !bist_request && !abandon_now
                     && (((st == ST_WAIT0) && (rec_lines >= 8'd2)) || ((st == ST_WAITR) && (rec_lines > need_line)));
  assign pass_end = (st == ST_PASS0) && !ww_stall && !pass_gap && (step == 7'd8) && (col == 7'd82);
  assign tail_row_end = (st == ST_TAIL) && !ww_stall && !((step == 7'd81) && bist_request) && (step == 7'd83)
                        && (group == 2'd2);
  assign row_next = tail_row_end && (row != f_last_row);
  // the credit compare stays out of the gate's enable, it reaches only the count
  assign pixel_first = (st == ST_PIXEL) && !ww_stall && (step == 7'd0) && !bist_request;
  assign frame_done = (st == ST_DRAIN) && (drain == 6'd0) && !f_bist;

  // frame registers, loaded when a frame is taken
  logic frame_clk;

  tnr_clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_base <= 3'd0;
      f_last_row <= 8'd239;
      f_black <= 14'd0;
      f_shift <= 3'd6;
      f_rate <= 4'd8;
      f_learn <= 1'b1;
      f_field <= 1'b0;
      f_state_valid <= 1'b0;
      f_prev_bad <= 1'b0;
      last_height8 <= 5'd0;
    end else begin
      f_base <= rec_base;
      f_last_row <= {rec_height8 - 5'd1, 3'b111};
      f_black <= rec_black;
      f_shift <= rec_shift;
      f_rate <= rec_rate;
      f_learn <= rec_learn;
      f_field <= rec_field;
      // a frame of another height would read block rows never written
      f_state_valid <= state_ok && (rec_height8 == last_height8);
      f_prev_bad <= prev_bad;
      last_height8 <= rec_height8;
    end
  end

  // row context, loaded at the conv1 pass and at each row start
  logic context_clk;

  tnr_clock_gate u_context_gate (
    .clk(clk),
    .enable(row_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_slot0 <= 3'd0;
      ctx_slot1 <= 3'd0;
      ctx_slot2 <= 3'd0;
      ctx_pad0 <= 1'b0;
      ctx_pad2 <= 1'b0;
      ctx_c1_pad <= 1'b0;
      ctx_feat <= 2'd0;
      ctx_feat_pad0 <= 1'b0;
      ctx_br <= 6'd0;
      ctx_phase <= 2'd0;
      ctx_wb_en <= 1'b0;
      ctx_wb_br <= 6'd0;
      ctx_state_valid <= 1'b0;
    end else if (st == ST_WAIT0) begin
      ctx_slot0 <= f_base;
      ctx_slot1 <= f_base;
      ctx_slot2 <= next_slot(f_base);
      ctx_pad0 <= 1'b1;
      ctx_pad2 <= 1'b0;
      ctx_c1_pad <= 1'b0;
      ctx_feat <= 2'd0;
      ctx_feat_pad0 <= 1'b1;
      ctx_br <= 6'd0;
      ctx_phase <= 2'd0;
      ctx_wb_en <= 1'b0;
      ctx_wb_br <= 6'd0;
      ctx_state_valid <= f_state_valid;
    end else begin
      ctx_slot0 <= row_slot;
      ctx_slot1 <= next_slot(row_slot);
      ctx_slot2 <= next_slot(next_slot(row_slot));
      ctx_pad0 <= 1'b0;
      ctx_pad2 <= (row_plus2 > f_last_row);
      ctx_c1_pad <= (row == f_last_row);
      ctx_feat <= feat;
      ctx_feat_pad0 <= (row == 8'd0);
      ctx_br <= row[7:2];
      ctx_phase <= row[1:0];
      ctx_wb_en <= (row[1:0] == 2'd0) && ((row != 8'd0) || f_state_valid);
      ctx_wb_br <= (row == 8'd0) ? prev_last_br : row[7:2] - 6'd1;
      ctx_state_valid <= f_state_valid;
    end
  end

  // row position, set by the end of the conv1 pass and stepped by each row end
  logic row_clk;

  tnr_clock_gate u_row_gate (
    .clk(clk),
    .enable(pass_end || row_next || !rst_n),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 8'd0;
      row_slot <= 3'd0;
      feat <= 2'd0;
    end else if (pass_end) begin
      row <= 8'd0;
      row_slot <= f_base;
      feat <= 2'd1;
    end else begin
      row <= row + 8'd1;
      row_slot <= next_slot(row_slot);
      feat <= (feat == 2'd2) ? 2'd0 : feat + 2'd1;
    end
  end

  // frame end, for the offset update and the next frame
  logic done_clk;

  tnr_clock_gate u_done_gate (
    .clk(clk),
    .enable(frame_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_apply <= 1'b0;
      fe_field <= 1'b0;
      fe_rate <= 4'd0;
      prev_last_br <= 6'd0;
    end else begin
      fe_apply <= f_learn && !f_abandon && !abandon_now;
      fe_field <= f_field;
      fe_rate <= f_rate;
      prev_last_br <= f_last_row[7:2];
    end
  end

  // delayed release of finished rows
  logic release_clk;

  tnr_clock_gate u_release_gate (
    .clk(clk),
    .enable((free_count != 5'd0) || tail_row_end || !rst_n),
    .test_enable(scan_en),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 5'd0;
      free_pending <= 6'd0;
    end else begin
      if (free_count != 5'd0) begin
        free_count <= free_count - 5'd1;
      end
      if (free_count == 5'd1) begin
        free_pending <= 6'd0;
      end
      if (tail_row_end) begin
        free_pending <= free_pending | (6'd1 << row_slot);
        free_count <= FREE_DELAY;
      end
    end
  end

  // pixels in flight
  logic flight_clk;

  tnr_clock_gate u_flight_gate (
    .clk(clk),
    .enable(res_push || pixel_first || run_end || !rst_n),
    .test_enable(scan_en),
    .gated_clk(flight_clk)
  );

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= 5'd0;
    end else if (run_end) begin
      inflight <= 5'd0;
    end else if (pixel_first && credit) begin
      inflight <= inflight + 5'd1 - {4'd0, res_push && (inflight != 5'd0)};
    end else if (res_push && (inflight != 5'd0)) begin
      inflight <= inflight - 5'd1;
    end
  end

  assign rd_valid = s0_valid && !s0_param6;
  assign rd_word = (s0_op == OP_PARAM) ? 7'd84 + s0_step : s0_step;

  // weight read in flight
  logic        s1_valid;
  logic [1:0]  s1_op;
  logic [6:0]  s1_step;
  logic [6:0]  s1_col;
  logic        s1_param6;
  logic [30:0] s1_ctx;
  logic        s2_valid;
  logic [1:0]  s2_op;
  logic [6:0]  s2_step;
  logic [6:0]  s2_col;
  logic        s2_param6;
  logic [30:0] s2_ctx;
  logic [30:0] ctx;
  logic [63:0] param_word;

  assign ctx = {ctx_slot0, ctx_slot1, ctx_slot2, ctx_pad0, ctx_pad2, ctx_c1_pad, ctx_feat, ctx_feat_pad0,
                ctx_br, ctx_phase, ctx_wb_en, ctx_wb_br, ctx_state_valid};
  assign param_word = {45'd0, f_shift, 2'b00, f_black};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_op <= OP_PIXEL;
      s1_step <= 7'd0;
      s1_col <= 7'd0;
      s1_param6 <= 1'b0;
      s1_ctx <= 31'd0;
      s2_valid <= 1'b0;
      s2_op <= OP_PIXEL;
      s2_step <= 7'd0;
      s2_col <= 7'd0;
      s2_param6 <= 1'b0;
      s2_ctx <= 31'd0;
      cmd_valid <= 1'b0;
      cmd_op <= OP_PIXEL;
      cmd_step <= 7'd0;
      cmd_col <= 7'd0;
      cmd_weight <= 64'd0;
      {cmd_raw_slot0, cmd_raw_slot1, cmd_raw_slot2, cmd_raw_pad0, cmd_raw_pad2, cmd_c1_pad, cmd_feat_slot,
       cmd_feat_pad0, cmd_block_row, cmd_row_phase, cmd_wb_en, cmd_wb_block_row, cmd_state_valid} <= 31'd0;
    end else begin
      s1_valid <= s0_valid;
      s1_op <= s0_op;
      s1_step <= s0_step;
      s1_col <= s0_col;
      s1_param6 <= s0_param6;
      s1_ctx <= ctx;
      s2_valid <= s1_valid;
      s2_op <= s1_op;
      s2_step <= s1_step;
      s2_col <= s1_col;
      s2_param6 <= s1_param6;
      s2_ctx <= s1_ctx;
      cmd_valid <= s2_valid;
      cmd_op <= s2_op;
      cmd_step <= s2_step;
      cmd_col <= s2_col;
      if (!s2_valid) begin
        cmd_weight <= 64'd0;
      end else if (s2_param6) begin
        cmd_weight <= param_word;
      end else begin
        cmd_weight <= weight;
      end
      {cmd_raw_slot0, cmd_raw_slot1, cmd_raw_slot2, cmd_raw_pad0, cmd_raw_pad2, cmd_c1_pad, cmd_feat_slot,
       cmd_feat_pad0, cmd_block_row, cmd_row_phase, cmd_wb_en, cmd_wb_block_row, cmd_state_valid} <= s2_ctx;
    end
  end

  assign state_valid = state_ok;
  assign idle = (st == ST_IDLE);

endmodule
