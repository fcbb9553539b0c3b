// Offset reads and residuals that reach the offset unit over one computed
// frame, as the specification bounds them, and the port debt that they leave.
// The debt grows by 9 for each residual and falls by 1 in each cycle without
// an offset read. tnr_offset_queue_props.sv shows that the queue stays below
// 16 entries while the debt is at most 143, and this file shows that it is.
module tnr_offset_queue_stream (
  input  logic clk,

  // offset unit inputs
  input  logic pix_valid,
  input  logic res_valid,

  // events of the input side and the sequencer
  input  logic frame_start,
  input  logic line_start,
  input  logic row_start,
  input  logic lines_end
);

  // figures of the specification
  localparam int LINE_PIXELS = 320;
  localparam int RAW_SLOTS = 6;
  localparam int ROW_LEAD = 18 + 3 * 84 + 83;
  localparam int PIXEL_STEPS = 84;
  localparam int TAIL_STEPS = 3;
  localparam int ROW_RESIDUALS = 80;

  // debt
  localparam int ENTRY = 9;
  localparam int DEBT_LIMIT = 143;
  localparam int IDLE_LIMIT = 140;

  logic       in_frame = 1'b0;
  logic       in_row = 1'b0;
  logic       row_ended = 1'b0;
  logic [8:0] gap = '0;
  logic [6:0] residuals = '0;
  logic [2:0] held = '0;
  logic [2:0] complete = '0;
  logic [8:0] line_left = '0;
  logic       closed = 1'b0;
  logic [7:0] debt = '0;

  logic line_ok;
  logic line_open;
  logic line_done;
  logic row_ok;
  logic residual_ok;
  logic row_end;

  // Input stream: a line has 320 pixels, each read from the offset SRAM, and
  // a line start before the last pixel abandons the frame (lines_end).
  // Sequencer and schedule: a line is written only into a free raw row slot
  // of the six.
  assign line_ok = in_frame && !closed && (line_left == 9'd0) && (held < 3'(RAW_SLOTS));
  assign line_open = (line_left != 9'd0) || line_start || frame_start;
  assign line_done = pix_valid && (line_left == 9'd1) && !line_start && !frame_start;

  // Sequencer and schedule: output row r starts when raw lines r to r+2 are
  // in, and raw row r is freed when the row ends, so a row keeps three slots.
  // Once the frame has all its lines (or is abandoned) rows need none. After
  // the last tail group the sequencer spends a cycle before the next row.
  assign row_ok = in_frame && !in_row && !row_ended && (closed || (complete >= 3'd3));

  // Sequencer and schedule: one residual per output step, the output of pixel
  // p coming at step 83 of pixel p+3, 84 steps a pixel, so the first of a row
  // comes 353 steps after its two 9-step conv1 computations begin. The last
  // three come from the tail groups, 3 steps apart. Bubbles only delay steps.
  always_comb begin
    residual_ok = 1'b0;
    if (in_row) begin
      if (residuals == 7'd0) begin
        residual_ok = (gap >= 9'(ROW_LEAD));
      end else if (residuals < 7'(ROW_RESIDUALS - 3)) begin
        residual_ok = (gap >= 9'(PIXEL_STEPS));
      end else begin
        residual_ok = (gap >= 9'(TAIL_STEPS));
      end
    end
  end

  assign row_end = res_valid && (residuals == 7'(ROW_RESIDUALS - 1));

  always_comb begin
    assume (!frame_start || !in_frame);
    assume (!line_start || line_ok);
    assume (!row_start || row_ok);
    assume (!res_valid || residual_ok);
    assume (!lines_end || in_frame);
    assume (!pix_valid || (in_frame && line_open) || frame_start);
  end

  always_ff @(posedge clk) begin
    row_ended <= row_end;
    if (gap != '1) begin
      gap <= gap + 9'd1;
    end

    // lines, slots freed at the end of each row
    if (frame_start || line_start) begin
      line_left <= 9'(LINE_PIXELS) - {8'd0, pix_valid};
    end else if (pix_valid && (line_left != 9'd0)) begin
      line_left <= line_left - 9'd1;
    end
    held <= held + {2'd0, line_start} - {2'd0, row_end && (complete != 3'd0)};
    complete <= complete + {2'd0, line_done} - {2'd0, row_end && (complete != 3'd0)};
    if (frame_start) begin
      in_frame <= 1'b1;
      held <= 3'd1;
      complete <= 3'd0;
    end
    if (lines_end) begin
      closed <= 1'b1;
    end

    // rows
    if (row_start) begin
      in_row <= 1'b1;
      residuals <= '0;
      gap <= 9'd1;
    end else if (res_valid) begin
      residuals <= residuals + 7'd1;
      gap <= 9'd1;
      if (row_end) begin
        in_row <= 1'b0;
      end
    end

    debt <= debt + (res_valid ? 8'(ENTRY) : 8'd0) - ((!pix_valid && (debt != 8'd0)) ? 8'd1 : 8'd0);
  end

  // Bound on the debt still to come. From the residuals that the schedule
  // still allows, at their earliest times, and the pixels that the free and
  // partly written slots still allow, term j is the debt just after the j-th
  // of them if every pixel comes before it: 9j less the cycles left free.
  typedef logic signed [15:0] num_t;

  function automatic num_t positive(input num_t value);
    positive = (value > 0) ? value : num_t'(0);
  endfunction

  function automatic num_t larger(input num_t a, input num_t b);
    larger = (a > b) ? a : b;
  endfunction

  function automatic num_t term(input num_t count, input num_t time_of, input num_t pixels);
    term = num_t'(ENTRY) * count - positive(time_of + num_t'(1) - pixels);
  endfunction

  // The terms of residuals 84 cycles apart rise while the pixels cover them
  // and fall after, so the largest is at the last one covered or the next.
  function automatic num_t run_best(input num_t earlier, input num_t first, input num_t count, input num_t pixels);
    num_t covered = 0;
    num_t best = 0;
    covered = pixels - num_t'(1) - first;
    covered = (covered >= 0) ? covered / num_t'(PIXEL_STEPS) : num_t'(0);
    if (covered > count - num_t'(1)) begin
      covered = count - num_t'(1);
    end
    best = term(earlier + covered + num_t'(1), first + num_t'(PIXEL_STEPS) * covered, pixels);
    if (covered + num_t'(1) <= count - num_t'(1)) begin
      best = larger(best, term(earlier + covered + num_t'(2), first + num_t'(PIXEL_STEPS) * (covered + num_t'(1)), pixels));
    end
    run_best = best;
  endfunction

  // pixels still needed before n lines are complete
  function automatic num_t lines_needed(input num_t lines);
    num_t done = 0;
    num_t left = 0;
    done = num_t'(complete);
    left = num_t'(line_left);
    lines_needed = 0;
    if (!closed && (done < lines)) begin
      lines_needed = (left > 0) ? left + num_t'(LINE_PIXELS) * (lines - done - num_t'(1)) : num_t'(LINE_PIXELS) * (lines - done);
    end
  endfunction

  // at_once: the next residual of the row may come now
  function automatic num_t future_debt(input logic at_once);
    num_t done = 0;
    num_t pixels = 0;
    num_t due = 0;
    num_t count = 0;
    num_t start = 0;
    num_t best = 0;
    num_t run = 0;
    done = num_t'(residuals);
    pixels = closed ? num_t'(line_left) : num_t'(line_left) + num_t'(LINE_PIXELS) * (num_t'(RAW_SLOTS) - num_t'(held));
    if (in_row) begin
      if (done == 0) begin
        due = positive(num_t'(ROW_LEAD) - num_t'(gap));
      end else if (done < num_t'(ROW_RESIDUALS - 3)) begin
        due = positive(num_t'(PIXEL_STEPS) - num_t'(gap));
      end else begin
        due = positive(num_t'(TAIL_STEPS) - num_t'(gap));
      end
      if (at_once) begin
        due = 0;
      end
      if (done <= num_t'(ROW_RESIDUALS - 4)) begin
        run = num_t'(ROW_RESIDUALS - 3) - done;
        best = larger(best, run_best(0, due, run, pixels));
        due = due + num_t'(PIXEL_STEPS) * (run - num_t'(1));
        count = run;
        for (int k = 0; k < 3; k++) begin
          due = due + num_t'(TAIL_STEPS);
          count = count + num_t'(1);
          best = larger(best, term(count, due, pixels));
        end
      end else begin
        count = 1;
        best = larger(best, term(count, due, pixels));
        for (int k = 0; k < 2; k++) begin
          if (done + num_t'(k + 1) <= num_t'(ROW_RESIDUALS - 1)) begin
            due = due + num_t'(TAIL_STEPS);
            count = count + num_t'(1);
            best = larger(best, term(count, due, pixels));
          end
        end
      end
      // the next row, with the slot that this one frees
      start = larger(due + num_t'(2), lines_needed(4));
      best = larger(best, run_best(count, start + num_t'(ROW_LEAD), num_t'(ROW_RESIDUALS - 3),
                                   closed ? pixels : pixels + num_t'(LINE_PIXELS)));
    end else begin
      start = larger((row_ended && !at_once) ? num_t'(1) : num_t'(0), lines_needed(3));
      due = start + num_t'(ROW_LEAD);
      run = num_t'(ROW_RESIDUALS - 3);
      best = larger(best, run_best(0, due, run, pixels));
      due = due + num_t'(PIXEL_STEPS) * (run - num_t'(1));
      count = run;
      for (int k = 0; k < 3; k++) begin
        due = due + num_t'(TAIL_STEPS);
        count = count + num_t'(1);
        best = larger(best, term(count, due, pixels));
      end
    end
    future_debt = best;
  endfunction

  num_t debt_to_come;
  num_t debt_when_idle;

  assign debt_to_come = future_debt(1'b0);
  assign debt_when_idle = future_debt(1'b1);

  // model invariants
  always_comb begin
    assert (held <= 3'(RAW_SLOTS));
    assert (complete <= held);
    assert (line_left <= 9'(LINE_PIXELS));
    assert ((line_left == 9'd0) ? (complete == held) : ((held == complete + 3'd1) || !in_frame));
    assert (!in_row || closed || (complete >= 3'd3));
    assert (!in_row || (residuals <= 7'(ROW_RESIDUALS - 1)));
    assert (!in_row || (gap >= 9'd1));
    assert (!(in_row && row_ended));
    assert (in_frame || (!in_row && (held == 3'd0) && (complete == 3'd0) && (line_left == 9'd0)
                         && (debt == 8'd0) && !closed && !row_ended));
  end

  // the debt, now and to come
  always_comb begin
    assert (num_t'(debt) + debt_to_come <= num_t'(DEBT_LIMIT));
    assert (debt_when_idle <= num_t'(IDLE_LIMIT));
    assert (debt <= 8'(DEBT_LIMIT));
  end

endmodule
