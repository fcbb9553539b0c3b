// Self-checking testbench of tnr_top, driven by the case files in tests/cases
`timescale 1ns/1ps

module tnr_tb;

  localparam int STIM_SIZE = 1 << 15;
  localparam int PIXEL_SIZE = 1 << 16;
  localparam int EXPECT_SIZE = 1 << 15;
  localparam int ROW_WORDS = 80;
  localparam realtime TCK_HALF = 20.0;
  localparam realtime SCLK_HALF = 10.0;

  localparam logic [3:0] OP_WORD = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_LINE = 4'd2;
  localparam logic [3:0] OP_MARK = 4'd3;
  localparam logic [3:0] OP_HOLD = 4'd4;
  localparam logic [3:0] OP_INFO = 4'd14;
  localparam logic [3:0] OP_END = 4'd15;

  localparam logic [3:0] KIND_WORD = 4'd0;
  localparam logic [3:0] KIND_FRAME = 4'd1;
  localparam logic [3:0] KIND_CUT = 4'd2;
  localparam logic [3:0] KIND_PROBE = 4'd3;
  localparam logic [3:0] KIND_END = 4'd15;

  localparam int EXACT = 0;
  localparam int WHOLE_ROWS = 1;
  localparam int ANY_WORDS = 2;

  // Offset learning in the paced run (H = 16, rate 0, shift 6, 24 counts of
  // noise, a 1-2-1 smoothing across columns so w = 1/2). An off column's
  // residual exceeds its neighbours' by (1 - w) e, and the per-frame gain
  // H (1 - w) / (16 * 2^rate) is 1/2, so the column's offset takes 10 of its
  // 20 counts in one frame while each neighbour takes -5. Its excess over the
  // neighbours drops to 5 counts, then to about 2.5. The noise step
  // sigma_r sqrt(H) / (16 * 2^rate), with sigma_r = 21 counts from the model,
  // is 5.3 counts a column and frame, 6.5 in an excess over two neighbours
  // and 1.2 on the mean of the 31 off columns. An 8-row pass-through frame
  // measures that mean with 24 sqrt(1.5) / sqrt(8 * 31) = 1.9 counts rms.
  // The bounds are three standard deviations: 20 +- 5.7 before learning,
  // 5 + 3 * 2.25 after one frame, and 2.5 + 3 * 1.9 over the six
  // pass-through frames after the second.
  localparam real LEARN_START_LOW = 14.3;
  localparam real LEARN_START_HIGH = 25.7;
  localparam real LEARN_ONE_MAX = 11.7;
  localparam real LEARN_TWO_MAX = 8.2;

  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE = 32'h1A31_7001;
  // TMS from Test-Logic-Reset to Shift-DR
  localparam bit IDCODE_WALK [4] = '{1'b0, 1'b1, 1'b0, 1'b0};
  localparam int BACKGROUND_CYCLES = 5120;
  localparam int BIST_OVERHEAD_MAX = 900;
  // A BIST run in capture starts after the clear pass that the reset begins.
  // Its done then rises 595 SCLK cycles after the march's 5,120 (synchronizer
  // 2, acceptance 1, drain 16, entry 16, tail 32, exit 16, clear wait 512).
  // The limit lets the polls, 25 cycles apart, go on until done may have
  // come 25 cycles later than that.
  localparam int CLEAR_PASS_CYCLES = 320;
  localparam int CAPTURE_BIST_LIMIT = 650;
  // capture at a row's end: the three tail groups' words, and the SCLK cycles allowed for them
  localparam int CAPTURE_WORDS = 3;
  localparam int CAPTURE_PULSES = 40;

  // ports
  logic        clk;
  logic        rst_n;
  logic        sclk;
  logic        in_valid;
  logic [15:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_sof;
  logic        out_prev_bad;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        scan_phase;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;

  tnr_top dut (
    .clk(clk), .rst_n(rst_n), .sclk(sclk),
    .in_valid(in_valid), .in_data(in_data),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
    .out_sof(out_sof), .out_prev_bad(out_prev_bad),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .scan_phase(scan_phase),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n)
  );

  // case files
  logic [39:0] stim_mem [STIM_SIZE];
  logic [13:0] pixel_mem [PIXEL_SIZE];
  logic [71:0] expect_mem [EXPECT_SIZE];

  string   test_name;
  real     period_ns;
  longint  cycle;
  longint  budget;
  int      errors;
  int      error_limit;
  bit      run_sclk;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit) $display("BENCH ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // clocks
  // Every delay in the bench is a constant. Once any delay is computed at run
  // time, the simulator samples every flop again in each time step, which
  // costs about a sixth of the run. CLK therefore takes constant half periods
  // at 8.333 ns and builds any other period from constant steps.
  int clk_high_ps;
  int clk_low_ps;

  task automatic wait_ps(input int ps);
    repeat (ps / 1000) #1;
    repeat (ps / 100 % 10) #0.1;
    repeat (ps / 10 % 10) #0.01;
    repeat (ps % 10) #0.001;
  endtask

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    clk_high_ps = int'($floor(period_ns * 500.0 + 0.5));
    clk_low_ps = int'($floor(period_ns * 1000.0 + 0.5)) - clk_high_ps;
    if (clk_low_ps == 4166 && clk_high_ps == 4167)
      forever begin
        #4.166 clk = 1'b1;
        #4.167 clk = 1'b0;
      end
    forever begin
      wait_ps(clk_low_ps);
      clk = 1'b1;
      wait_ps(clk_high_ps);
      clk = 1'b0;
    end
  end

  // TCK is not a multiple of CLK and starts at an odd phase. Except in the
  // runs that keep it free, TCK stops high once the TAP has been idle for
  // TCK_IDLE_CYCLES, and falls again on its own grid when the TAP is wanted,
  // so every access sees the edges of a free-running TCK.
  localparam int TCK_IDLE_CYCLES = 8;
  localparam longint TCK_FALL_PS = 3700;
  localparam longint TCK_PERIOD_PS = 40000;

  bit tck_free;
  int tck_idle;

  initial begin
    string name;
    realtime now;
    longint now_ps;
    tck = 1'b0;
    tck_idle = 0;
    void'($value$plusargs("test=%s", name));
    tck_free = name inside {"workload", "tap"};
    #3.7;
    forever begin
      #(TCK_HALF) tck = 1'b1;
      #(TCK_HALF);
      if (!tck_free && tap_checked && !tap_busy && tck_idle >= TCK_IDLE_CYCLES) begin
        // A free-running TCK falls before a process that CLK wakes in the
        // same time step, so that process waits a whole period too.
        wait (tap_busy);
        // $realtime is read into a variable first, because the simulator
        // rounds it to whole ns inside the conversion below.
        now = $realtime;
        now_ps = longint'($floor(now * 1000.0 + 0.5));
        wait_ps(int'(TCK_PERIOD_PS - (now_ps - TCK_FALL_PS) % TCK_PERIOD_PS));
      end
      tck = 1'b0;
      tck_idle = (tap_busy || !tap_checked) ? 0 : tck_idle + 1;
    end
  end

  // The tap run lets SCLK run free, then stops it low for its test-mode part.
  // The generator sleeps while SCLK is stopped.
  bit sclk_free;

  initial begin
    sclk = 1'b0;
    run_sclk = $test$plusargs("test=tap");
    sclk_free = run_sclk;
    forever begin
      wait (sclk_free);
      #(SCLK_HALF);
      if (sclk_free) sclk = ~sclk;
    end
  end

  // cycle count, and one wake-up for every wait on it
  // Each waiter sleeps on cycle_reached and leaves its target in wake_cycle.
  // A `wait` on the count at each call site would add a trigger of its own,
  // and a process woken by every change of the count would add a pass to
  // every time step. The simulator evaluates all of the design's clock
  // triggers in each pass.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  longint wake_cycle = NEVER;
  event   cycle_reached;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle + 1 >= wake_cycle) begin
      wake_cycle = NEVER;
      -> cycle_reached;
    end
  end

  // as `wait (cycle >= last)`
  task automatic wait_count(input longint last);
    while (cycle < last) begin
      if (last < wake_cycle) wake_cycle = last;
      @(cycle_reached);
    end
  endtask

  // as `while (cycle < last) @(negedge clk)`, with one wake-up
  task automatic wait_cycle(input longint last);
    if (cycle < last) begin
      wait_count(last);
      @(negedge clk);
    end
  endtask

  // markers between the input stream and the scenario
  bit          mark_hit [256];
  logic [15:0] mark_argument [256];
  bit          hold_hit [256];
  bit          hold_release [256];
  logic [23:0] hold_argument [256];
  bit          stream_done;
  int          status_checks_open;

  // input stream
  task automatic run_stream();
    int pc;
    logic [39:0] entry;
    logic [35:0] argument;
    pc = 0;
    forever begin
      entry = stim_mem[pc];
      pc++;
      argument = entry[35:0];
      case (entry[39:36])
        OP_WORD: begin
          in_valid = 1'b1;
          in_data = argument[15:0];
          @(negedge clk);
        end
        OP_IDLE: begin
          in_valid = 1'b0;
          wait_cycle(cycle + longint'(argument));
        end
        OP_LINE: begin
          int count;
          int pace;
          int index;
          count = int'(argument[27:19]);
          pace = int'(argument[33:28]) + 1;
          index = int'(argument[18:0]);
          for (int n = 0; n < count; n++) begin
            in_valid = 1'b1;
            in_data = {n == 0 ? argument[35:34] : 2'b00, pixel_mem[index + n]};
            @(negedge clk);
            if (pace > 1) begin
              in_valid = 1'b0;
              repeat (pace - 1) @(negedge clk);
            end
          end
        end
        OP_MARK: begin
          mark_argument[argument[7:0]] = argument[23:8];
          mark_hit[argument[7:0]] = 1'b1;
          if (argument[24]) begin
            status_checks_open++;
            fork
              check_status_at(argument[7:0], argument[15:8], argument[23:16]);
            join_none
          end
        end
        OP_HOLD: begin
          in_valid = 1'b0;
          hold_argument[argument[7:0]] = argument[31:8];
          hold_hit[argument[7:0]] = 1'b1;
          wait (hold_release[argument[7:0]]);
          @(negedge clk);
        end
        OP_INFO: budget = longint'(argument);
        OP_END: begin
          in_valid = 1'b0;
          stream_done = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("bad stimulus entry %0d: %h", pc - 1, entry));
          stream_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  task automatic release_hold(input int ident);
    hold_release[ident] = 1'b1;
  endtask

  // output side: out_ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SET = 2;

  int ready_mode;
  bit ready_set;

  // a transfer seen at the falling edge counts at the next rising edge if no reset came between
  bit          seen_transfer;
  logic [63:0] seen_data;
  logic        seen_sof;
  logic        seen_prev_bad;
  bit          stall_pending;
  logic [65:0] stall_word;
  bit          rst_low_before;
  bit          reset_seen;
  longint      reset_release_cycle;
  bit          in_clear_pass;

  always @(negedge clk) begin
    case (ready_mode)
      READY_RANDOM: out_ready = 1'($urandom);
      READY_SET: out_ready = ready_set;
      default: out_ready = 1'b1;
    endcase

    // no output in reset or in the clear pass
    if (!rst_n && rst_low_before && out_valid)
      fail("out_valid high while rst_n is low");
    if (rst_n && in_clear_pass && cycle - reset_release_cycle < 320 && out_valid)
      fail("out_valid high in the clear pass after reset");
    rst_low_before = !rst_n;

    // out_valid known once reset has acted (four-state runs)
    if (rst_n && reset_seen && $isunknown(out_valid))
      fail("out_valid unknown after reset");
    if (!rst_n) reset_seen = 1'b1;

    // a word on offer stays until it is taken
    if (stall_pending && rst_n) begin
      if (!out_valid)
        fail("out_valid fell before the word was taken");
      else if ({out_prev_bad, out_sof, out_data} !== stall_word)
        fail($sformatf("word changed while waiting: %h, then %h", stall_word, {out_prev_bad, out_sof, out_data}));
    end

    seen_transfer = rst_n && !test_mode && out_valid && out_ready;
    seen_data = out_data;
    seen_sof = out_sof;
    seen_prev_bad = out_prev_bad;
    stall_pending = rst_n && !test_mode && out_valid && !out_ready;
    stall_word = {out_prev_bad, out_sof, out_data};
  end

  always @(posedge clk) begin
    if (!rst_n) stall_pending = 1'b0;
    if (seen_transfer && rst_n) take_word(seen_data, seen_sof, seen_prev_bad);
    seen_transfer = 1'b0;
  end

  // checker
  int     expect_pc;
  int     frame_left;
  int     frame_pos;
  int     frame_policy;
  int     frame_label;
  bit     frame_steady;
  int     frame_first;
  longint words_taken;
  longint segment_words;
  bit     checker_done;
  int     frames_checked;
  longint steady_pixels;
  realtime steady_start;
  realtime steady_end;
  realtime last_frame_end;
  bit     steady_open;

  // column statistics of flagged frames
  int          probe_columns[$];
  bit          frame_probe;
  int          frame_step;
  int          frame_rows;
  logic [13:0] row_pixels [320];
  logic [13:0] last_row_pixels [320];
  real         probe_sum;
  int          probe_count;
  real         probe_excess[$];
  int          step_pixels;

  function automatic void end_frame(input bit complete);
    if (complete) begin
      if (frame_steady) begin
        if (!steady_open) begin
          steady_start = last_frame_end;
          steady_open = 1'b1;
        end
        steady_pixels += 4 * frame_pos;
        steady_end = $realtime;
      end
      frames_checked++;
      last_frame_end = $realtime;
      if (frame_probe && probe_count != 0) begin
        probe_excess.push_back(probe_sum / real'(probe_count));
        $display("FIGURE learning_excess_%0d %0.2f", probe_excess.size() - 1, probe_excess[$]);
        $display("frame %0d.%0d: the off columns stand %0.2f counts above their neighbours",
                 frame_label >> 8, frame_label & 255, probe_excess[$]);
      end
    end else begin
      $display("frame %0d.%0d stopped after %0d of %0d words (%0d whole rows)", frame_label >> 8,
               frame_label & 255, frame_pos, frame_pos + frame_left, frame_pos / ROW_WORDS);
      expect_pc += frame_left;
    end
    frame_left = 0;
  endfunction

  function automatic bit open_frame();
    logic [71:0] entry;
    entry = expect_mem[expect_pc];
    if (entry[71:68] != KIND_FRAME) return 1'b0;
    frame_left = int'(entry[15:0]);
    frame_policy = int'(entry[19:16]);
    frame_steady = entry[20];
    frame_label = int'(entry[43:32]);
    frame_probe = entry[21];
    frame_step = int'(entry[31:24]);
    frame_rows = frame_left / ROW_WORDS;
    probe_sum = 0.0;
    probe_count = 0;
    frame_pos = 0;
    frame_first = expect_pc + 1;
    expect_pc++;
    return 1'b1;
  endfunction

  // The bench's own view of the rows: the off columns' excess over their
  // neighbours, and the last two rows of a step frame, which must stand
  // exactly `frame_step` counts apart at every column.
  function automatic void row_done();
    int row;
    row = frame_pos / ROW_WORDS;
    if (frame_probe)
      foreach (probe_columns[n]) begin
        int c;
        c = probe_columns[n];
        probe_sum += real'(row_pixels[c]) - (real'(row_pixels[c - 1]) + real'(row_pixels[c + 1])) / 2.0;
        probe_count++;
      end
    if (frame_step != 0 && row == frame_rows - 1)
      for (int c = 0; c < 320; c++) begin
        step_pixels++;
        if (int'(row_pixels[c]) - int'(last_row_pixels[c]) != frame_step)
          fail($sformatf("frame %0d.%0d column %0d: last rows give %0d and %0d, expected %0d apart",
                         frame_label >> 8, frame_label & 255, c, last_row_pixels[c], row_pixels[c], frame_step));
      end
    last_row_pixels = row_pixels;
  endfunction

  function automatic void update_done();
    checker_done = frame_left == 0 && expect_mem[expect_pc][71:68] == KIND_END;
  endfunction

  function automatic void take_word(input logic [63:0] data, input logic sof, input logic prev_bad);
    logic [71:0] entry;
    words_taken++;
    segment_words++;
    for (int guard = 0; guard < 64; guard++) begin
      if (frame_left == 0) begin
        if (!open_frame()) begin
          fail($sformatf("unexpected output word %h (sof %0d, prev_bad %0d): no frame expected here",
                         data, sof, prev_bad));
          return;
        end
      end
      entry = expect_mem[expect_pc];
      // a frame that may stop early is left when the next frame's first word comes
      if ((frame_policy == WHOLE_ROWS || frame_policy == ANY_WORDS) && sof && entry[64] == 1'b0 &&
          (frame_policy == ANY_WORDS || frame_pos % ROW_WORDS == 0)) begin
        end_frame(1'b0);
        continue;
      end
      if ((frame_policy == WHOLE_ROWS || frame_policy == ANY_WORDS) && frame_pos == 0 &&
          {entry[65:64], entry[63:0]} !== {prev_bad, sof, data}) begin
        end_frame(1'b0);
        continue;
      end
      for (int s = 0; s < 4; s++)
        if (data[16 * s + 14 +: 2] !== 2'b00)
          fail($sformatf("frame %0d.%0d word %0d: stripe %0d pixel %h has bits 15:14 set", frame_label >> 8,
                         frame_label & 255, frame_pos, s, data[16 * s +: 16]));
      if (entry[63:0] !== data || entry[64] !== sof || entry[65] !== prev_bad) begin
        fail($sformatf("frame %0d.%0d row %0d word %0d: got %h sof %0d prev_bad %0d, expected %h sof %0d prev_bad %0d",
                       frame_label >> 8, frame_label & 255, frame_pos / ROW_WORDS, frame_pos % ROW_WORDS,
                       data, sof, prev_bad, entry[63:0], entry[64], entry[65]));
      end
      if (frame_probe || frame_step != 0) begin
        for (int s = 0; s < 4; s++) row_pixels[80 * s + frame_pos % ROW_WORDS] = data[16 * s +: 14];
        if (frame_pos % ROW_WORDS == ROW_WORDS - 1) row_done();
      end
      expect_pc++;
      frame_pos++;
      frame_left--;
      if (frame_left == 0) end_frame(1'b1);
      update_done();
      return;
    end
    fail("checker lost its place");
  endfunction

  // after rst_n the rest of the segment is never sent
  function automatic void cut_segment();
    if (frame_left != 0) begin
      if (frame_policy != ANY_WORDS) fail("reset came in a frame that had to be sent whole");
      end_frame(1'b0);
    end
    while (expect_mem[expect_pc][71:68] != KIND_CUT) begin
      if (expect_mem[expect_pc][71:68] == KIND_END) begin
        fail("no segment boundary in the expected outputs at this reset");
        return;
      end
      expect_pc++;
    end
    expect_pc++;
    segment_words = 0;
    update_done();
  endfunction

  // resets
  // rst_n falls now, or at the next falling CLK edge unless `aligned`, and rises on a falling edge
  task automatic pulse_rst_n(input int cycles, input bit aligned = 1'b0);
    if (!aligned) @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    in_clear_pass = 1'b1;
  endtask

  // TAP
  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms_value);
    case (state)
      TLR: return tms_value ? TLR : RTI;
      RTI: return tms_value ? SEL_DR : RTI;
      SEL_DR: return tms_value ? SEL_IR : CAP_DR;
      CAP_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms_value ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms_value ? UPD_DR : SHIFT_DR;
      UPD_DR: return tms_value ? SEL_DR : RTI;
      SEL_IR: return tms_value ? TLR : CAP_IR;
      CAP_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms_value ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms_value ? UPD_IR : SHIFT_IR;
      default: return tms_value ? SEL_DR : RTI;
    endcase
  endfunction

  // our own copy of the TAP state, for the rule that tdo is 0 outside the shift states
  tap_state_t tap_state;
  bit         tap_checked;
  bit         tdo_checked;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tdo_checked && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  bit     tap_busy;
  longint capture_cycle;
  longint update_cycle;
  event   exit1_event;
  event   update_event;

  task automatic tap_acquire();
    wait (tap_checked);
    while (tap_busy) @(negedge tck);
    tap_busy = 1'b1;
    @(negedge tck);
  endtask

  task automatic tap_release();
    tap_busy = 1'b0;
  endtask

  // TMS and TDI change on the falling edge, TDO is read on the rising edge
  task automatic tck_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  // scans start from Run-Test/Idle
  task automatic tap_to_idle();
    bit unused;
    if (tap_state == TLR) tck_step(1'b0, 1'b0, unused);
  endtask

  // TMS high for a few cycles after trst_n, so that a synchronized release loses nothing
  task automatic tap_after_trst();
    bit unused;
    repeat (3) tck_step(1'b1, 1'b0, unused);
  endtask

  // trst_n for exactly two TCK cycles, from a falling edge
  task automatic pulse_trst_n();
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic tap_reset_tms();
    bit unused;
    repeat (5) tck_step(1'b1, 1'b0, unused);
    tck_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit b;
    logic [3:0] captured;
    tap_to_idle();
    tck_step(1'b1, 1'b0, b);
    tck_step(1'b1, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    for (int i = 0; i < 4; i++) begin
      tck_step(i == 3, code[i], b);
      captured[i] = b;
    end
    tck_step(1'b1, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    if (captured != 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  // from Run-Test/Idle, or from Test-Logic-Reset when `from_reset` is set
  task automatic tap_dr(input int width, input logic [31:0] write_value, output logic [31:0] read_value,
                        input bit from_reset = 1'b0);
    bit b;
    read_value = '0;
    if (from_reset) tck_step(1'b0, 1'b0, b);
    else tap_to_idle();
    tck_step(1'b1, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    capture_cycle = cycle;
    for (int i = 0; i < width; i++) begin
      tck_step(i == width - 1, write_value[i], b);
      read_value[i] = b;
    end
    -> exit1_event;
    tck_step(1'b1, 1'b0, b);
    update_cycle = cycle;
    -> update_event;
    tck_step(1'b0, 1'b0, b);
  endtask

  task automatic read_register(input logic [3:0] code, input int width, output logic [31:0] value);
    tap_ir(code);
    tap_dr(width, 32'd0, value);
  endtask

  task automatic check_status(input logic [7:0] expected, input logic [7:0] mask, input string where);
    logic [31:0] value;
    tap_acquire();
    read_register(IR_STATUS, 8, value);
    tap_release();
    if ((value[7:0] & mask) != (expected & mask))
      fail($sformatf("%s: STATUS %b, expected %b (mask %b)", where, value[7:0], expected, mask));
    else
      $display("STATUS %b at %s", value[7:0], where);
  endtask

  task automatic check_status_at(input logic [7:0] ident, input logic [7:0] expected, input logic [7:0] mask);
    check_status(expected, mask, $sformatf("marker %0d", ident));
    status_checks_open--;
  endtask

  task automatic check_idcode(input string where, input bit from_reset);
    logic [31:0] value;
    tap_dr(32, 32'd0, value, from_reset);
    if (value != IDCODE) fail($sformatf("%s: IDCODE %h, expected %h", where, value, IDCODE));
  endtask

  // BIST through the TAP
  task automatic bist_write(input int last, input bit start);
    logic [31:0] unused;
    tap_ir(IR_BIST_CTRL);
    tap_dr(7, {25'd0, 6'(last), start}, unused);
  endtask

  task automatic bist_status(output logic [19:0] value);
    logic [31:0] raw;
    tap_dr(20, 32'd0, raw);
    value = raw[19:0];
  endtask

  // waits for done after a start whose Update-DR was at `start_cycle`, and checks the run
  task automatic bist_finish(input int last, input longint start_cycle, input bit trst_in_run,
                             input logic [17:0] fail_map = '0);
    logic [19:0] value;
    longint expected;
    longint length;
    expected = longint'(BACKGROUND_CYCLES) * longint'(last) + longint'(BACKGROUND_CYCLES);

    wait_cycle(start_cycle + 2000);
    tap_acquire();
    tap_ir(IR_BIST_STATUS);
    bist_status(value);
    tap_release();
    if (value[1:0] != 2'b10 || value[19:2] != 0)
      fail($sformatf("BIST_STATUS %h 2000 cycles into the run, expected busy", value));

    if (trst_in_run) begin
      wait_cycle(start_cycle + expected / 2);
      tap_acquire();
      pulse_trst_n();
      tap_after_trst();
      check_idcode("IDCODE after trst_n in a BIST run", 1'b0);
      tap_ir(IR_BIST_CTRL);
      begin
        logic [31:0] control;
        tap_dr(7, 32'h7E, control);
        if (control[6:0] != 7'h7E) fail($sformatf("BIST_CTRL %h after trst_n, expected 7e", control[6:0]));
      end
      tap_release();
    end

    wait_cycle(start_cycle + expected - 200);
    tap_acquire();
    tap_ir(IR_BIST_STATUS);
    value = '0;
    while (!value[0] && cycle < start_cycle + expected + 20000) bist_status(value);
    tap_release();
    length = capture_cycle - start_cycle;
    if (!value[0]) begin
      fail($sformatf("BIST of %0d backgrounds not done after %0d cycles", last + 1, length));
      return;
    end
    $display("BIST of %0d backgrounds done after %0d cycles (%0d for the march, overhead %0d), fail map %h",
             last + 1, length, expected, length - expected, value[19:2]);
    if (value[1]) fail("BIST_STATUS busy together with done");
    if (value[19:2] != fail_map) fail($sformatf("BIST fail map %h, expected %h", value[19:2], fail_map));
    if (length < expected || length > expected + longint'(BIST_OVERHEAD_MAX))
      fail($sformatf("BIST run took %0d cycles, expected %0d plus at most %0d", length, expected,
                     BIST_OVERHEAD_MAX));
  endtask

  task automatic bist_run(input int last, input bit trst_in_run);
    longint start_cycle;
    tap_acquire();
    bist_write(last, 1'b0);
    bist_write(last, 1'b1);
    start_cycle = update_cycle;
    tap_release();
    bist_finish(last, start_cycle, trst_in_run);
  endtask

  // scenarios, one per run

  // R1 at minimum spacing, R2 (frames with very different first and last rows), R4 and R9
  // (raw buffer assertion in the RTL), S6 with 960-word bursts, and the activity for power
  task automatic scenario_workload();
    real rate;
    wait (stream_done && checker_done);
    if (steady_pixels == 0 || steady_end <= steady_start) begin
      fail("no steady frames to measure");
      return;
    end
    rate = real'(steady_pixels) * 1.0e3 / (steady_end - steady_start);
    $display("FIGURE mpix_per_s %0.3f", rate);
    $display("FIGURE steady_start_ns %0.1f", steady_start);
    $display("FIGURE steady_end_ns %0.1f", steady_end);
    if (rate < 4.608) fail($sformatf("%0.3f Mpix/s is below 4.608", rate));
  endtask

  // Pass-through weights at every shift, two flat scenes 20 counts apart, offset
  // learning from the full-precision pixel, then R1 with evenly paced lines
  task automatic scenario_paced();
    real later;
    wait (stream_done && checker_done);
    if (step_pixels != 320) fail($sformatf("%0d pixels of the step rows checked, expected 320", step_pixels));
    if (probe_excess.size() != 8) begin
      fail($sformatf("%0d pass-through frames measured, expected 8", probe_excess.size()));
      return;
    end
    later = 0.0;
    for (int n = 2; n < 8; n++) later += probe_excess[n] / 6.0;
    $display("off-column excess %0.2f counts before learning, %0.2f after one frame, %0.2f after two",
             probe_excess[0], probe_excess[1], later);
    if (probe_excess[0] < LEARN_START_LOW || probe_excess[0] > LEARN_START_HIGH)
      fail($sformatf("excess %0.2f before learning, expected %0.1f to %0.1f", probe_excess[0],
                     LEARN_START_LOW, LEARN_START_HIGH));
    if (probe_excess[1] > LEARN_ONE_MAX)
      fail($sformatf("excess %0.2f after one learning frame, expected at most %0.1f", probe_excess[1],
                     LEARN_ONE_MAX));
    if (later > LEARN_TWO_MAX)
      fail($sformatf("excess %0.2f after two learning frames, expected at most %0.1f", later, LEARN_TWO_MAX));
  endtask

  // R3 and S2, a full weight set right after the last pixel
  task automatic scenario_blank_packet();
  endtask

  // S1 under stalls: random out_ready with long low stretches, the first one over the frame's first word
  task automatic scenario_backpressure();
    int low_total;
    longint start;
    wait (mark_hit[1]);
    start = cycle;
    ready_mode = READY_RANDOM;
    wait_cycle(start + 13000);
    ready_mode = READY_SET;
    low_total = 0;
    while (!mark_hit[2] && low_total < 12000) begin
      int low;
      low = 2000 + int'($urandom_range(2000));
      if (low_total + low > 12000) low = 12000 - low_total;
      low_total += low;
      ready_set = 1'b0;
      repeat (low) @(negedge clk);
      ready_mode = READY_RANDOM;
      repeat (3000 + int'($urandom_range(3000))) @(negedge clk);
      ready_mode = READY_SET;
    end
    $display("out_ready low for %0d cycles in long stretches", low_total);
    ready_mode = READY_RANDOM;
    wait (stream_done && checker_done);
    ready_mode = READY_HIGH;
  endtask

  // R2, R8 and S1: rst_n alone in mid-frame with a TAP access under way, S5 for the words after it
  task automatic scenario_reset_clk();
    longint words_before;
    fork
      begin
        wait (mark_hit[2]);
        tap_acquire();
        begin
          logic [31:0] value;
          tap_ir(IR_BIST_CTRL);
          tap_dr(7, 32'h0A, value);
          tap_dr(7, 32'h0A, value);
          if (value[6:0] != 7'h0A) fail($sformatf("BIST_CTRL %h across rst_n, expected 0a", value[6:0]));
          tap_ir(IR_IDCODE);
          check_idcode("IDCODE across rst_n", 1'b0);
        end
        tap_release();
      end
    join_none
    wait (mark_hit[1]);
    words_before = segment_words;
    if (tap_busy == 1'b0) fail("the TAP access had not started when rst_n fell");
    cut_segment();
    pulse_rst_n(8, 1'b1);
    if (words_before == 0) fail("no output before rst_n, so the reset was not in mid-traffic");
    $display("%0d words sent before rst_n", words_before);
    capture_row_end();
  endtask

  // The run's last row ends in capture. Its last words have left the stripes'
  // memory stages by then, so with every group on SCLK they must come out as
  // in func, one SCLK cycle for each CLK cycle, and a stripe whose clock is
  // missing leaves its old pixel in them. Both resets end test mode.
  // Scan leaves test data in every flop, so both resets are applied
  // before test_mode falls and held for their minimum lengths after it.
  task automatic leave_test_mode();
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(4 * SCLK_HALF);
    test_mode = 1'b0;
    fork
      pulse_rst_n(8);
      begin
        pulse_trst_n();
        tap_after_trst();
      end
    join
    tdo_checked = 1'b1;
  endtask

  task automatic capture_row_end();
    int left;
    int pulses;
    logic phase;
    wait (stream_done && status_checks_open == 0);
    tap_acquire();
    while (!(frame_left != 0 && frame_left <= CAPTURE_WORDS &&
             expect_mem[expect_pc + frame_left][71:68] == KIND_END)) @(negedge clk);

    // CLK, SCLK and TCK low when test_mode rises
    while (tck) @(negedge clk);
    test_mode = 1'b1;
    seen_transfer = 1'b0;
    stall_pending = 1'b0;
    tdo_checked = 1'b0;
    left = frame_left;
    pulses = 0;
    while (pulses < CAPTURE_PULSES) begin
      if (out_valid && out_ready) take_word(out_data, out_sof, out_prev_bad);
      sclk_pulse(phase);
      pulses++;
    end
    if (frame_left != 0)
      fail($sformatf("%0d of the row's last %0d words did not come in %0d capture cycles", frame_left, left,
                     CAPTURE_PULSES));
    else
      $display("%0d words of the row's end came in capture", left);

    leave_test_mode();
    tap_release();
  endtask

  // R8: trst_n alone during a BIST run and during a frame
  task automatic scenario_reset_tap();
    wait (hold_hit[1]);
    bist_run(int'(hold_argument[1][7:0]), 1'b1);
    release_hold(1);
    wait (mark_hit[2]);
    tap_acquire();
    tdo_checked = 1'b0;
    pulse_trst_n();
    check_idcode("IDCODE in the first TCK cycle after trst_n", 1'b1);
    // five TMS-high clocks bring the TAP and our copy of its state together again
    tap_reset_tms();
    tdo_checked = 1'b1;
    check_idcode("IDCODE after trst_n and five TMS-high clocks", 1'b0);
    tap_release();
  endtask

  // rst_n pulse a set number of CLK cycles after Exit1-DR
  bit sweep_armed;
  int sweep_offset;

  initial begin
    sweep_armed = 1'b0;
    sweep_offset = 0;
    forever begin
      @(exit1_event);
      if (sweep_armed) begin
        repeat (sweep_offset + 1) @(negedge clk);
        pulse_rst_n(8, 1'b1);
        sweep_armed = 1'b0;
      end
    end
  end

  // R8: both resets at minimum length, then rst_n across the BIST start transfer and a
  // full-length run
  task automatic scenario_reset_both();
    logic [31:0] value;
    logic [19:0] state;
    int last;
    wait (hold_hit[1]);
    last = int'(hold_argument[1][7:0]);

    tap_acquire();
    bist_write(5, 1'b0);
    @(negedge clk);
    trst_n = 1'b0;
    fork
      #(4.0 * TCK_HALF) trst_n = 1'b1;
      pulse_rst_n(8, 1'b1);
    join
    tap_after_trst();
    check_idcode("IDCODE after both resets", 1'b0);
    tap_ir(IR_BIST_CTRL);
    tap_dr(7, 32'h7E, value);
    if (value[6:0] != 7'h7E) fail($sformatf("BIST_CTRL %h after both resets, expected 7e", value[6:0]));
    tap_release();
    check_status(8'h00, 8'hFF, "after both resets");

    // rst_n at each CLK offset from one TCK cycle before Update-DR to seven cycles after it
    for (int offset = 0; offset < 13; offset++) begin
      tap_acquire();
      bist_write(0, 1'b0);
      tap_ir(IR_BIST_CTRL);
      sweep_offset = offset;
      sweep_armed = 1'b1;
      tap_dr(7, 32'h01, value);
      wait (!sweep_armed);
      wait_cycle(reset_release_cycle + 1000);
      tap_ir(IR_BIST_STATUS);
      bist_status(state);
      if (state != 0)
        fail($sformatf("rst_n %0d CLK cycles after Exit1-DR: BIST_STATUS %h, expected no run", offset, state));
      tap_release();
    end
    // start is still high, and a one-background run would be over by now
    wait_cycle(reset_release_cycle + 7000);
    tap_acquire();
    tap_ir(IR_BIST_STATUS);
    bist_status(state);
    if (state != 0) fail($sformatf("BIST_STATUS %h long after the sweep, expected no run", state));
    tap_release();

    bist_run(last, 1'b0);
    release_hold(1);
  endtask

  // Fail map bit of the memory that a +stuck entry (INSTANCE:...) names,
  // from the instance names of the top and the stripe; -1 when it names none
  // or more than one
  function automatic int stuck_fail_bit(input string request);
    string path;
    int    stripe;
    int    found;
    int    index;
    path = "";
    for (int i = 0; i < request.len() && request[i] != ":"; i++) path = {path, request.substr(i, i)};
    stripe = -1;
    found = 0;
    index = -1;
    for (int s = 0; s < 4; s++) begin
      if (has_text(path, $sformatf("u_stripe%0d.", s))) begin
        stripe = s;
        found++;
      end
    end
    if (found > 1) return -1;
    found = 0;
    if (has_text(path, "u_offset")) begin index = 0; found++; end
    if (has_text(path, "u_weight")) begin index = 1; found++; end
    if (has_text(path, "u_raw")) begin index = 2; found++; end
    if (has_text(path, "u_feature")) begin index = 3; found++; end
    if (has_text(path, "g_bank[0]")) begin index = 4; found++; end
    if (has_text(path, "g_bank[1]")) begin index = 5; found++; end
    if (found != 1) return -1;
    if (index >= 2 && stripe < 0) return -1;
    if (index < 2 && stripe >= 0) return -1;
    return index >= 2 ? index + 4 * stripe : index;
  endfunction

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Fail map that a +stuck list must give, or -1 when an entry names no
  // single memory
  function automatic longint stuck_fail_map(input string request);
    string entry;
    longint map;
    int fail_bit;
    entry = "";
    map = 0;
    for (int i = 0; i <= request.len(); i++) begin
      if (i < request.len() && request[i] != ",") begin
        entry = {entry, request.substr(i, i)};
        continue;
      end
      fail_bit = stuck_fail_bit(entry);
      if (fail_bit < 0) return -1;
      map |= longint'(1) << fail_bit;
      entry = "";
    end
    return map;
  endfunction

  // Waits for done after a start at `start_cycle` and expects exactly the
  // stuck memories' fail map bits; the timing is that of a clean run.
  task automatic bist_finish_stuck(input int last, input longint start_cycle, input logic [17:0] fail_map);
    logic [19:0] value;
    longint expected;
    longint length;
    expected = longint'(BACKGROUND_CYCLES) * longint'(last) + longint'(BACKGROUND_CYCLES);

    wait_cycle(start_cycle + expected - 200);
    tap_acquire();
    tap_ir(IR_BIST_STATUS);
    value = '0;
    while (!value[0] && cycle < start_cycle + expected + 20000) bist_status(value);
    tap_release();
    length = capture_cycle - start_cycle;
    if (!value[0]) begin
      fail($sformatf("BIST with a stuck bit not done after %0d cycles", length));
      return;
    end
    $display("BIST of %0d backgrounds with a stuck bit done after %0d cycles, fail map %h", last + 1, length,
             value[19:2]);
    if (value[1]) fail("BIST_STATUS busy together with done");
    if (value[19:2] != fail_map)
      fail($sformatf("BIST fail map %h with a stuck bit, expected %h", value[19:2], fail_map));
    if (length < expected || length > expected + longint'(BIST_OVERHEAD_MAX))
      fail($sformatf("BIST run took %0d cycles, expected %0d plus at most %0d", length, expected,
                     BIST_OVERHEAD_MAX));
  endtask

  // rst_n falls a set time before the TCK rising edge that leaves Capture-DR
  // of a BIST_STATUS read, each time after a one-background run with the
  // stuck cells. TCK rises 100 ns after the falling edge at which the read
  // starts from Run-Test/Idle. Below 80 ns the synchronized done is still
  // high at that edge, and at 90 ns it is low. The read gives done with the
  // whole fail map or nothing at all.
  localparam int STATUS_RESET_NS [5] = '{1, 39, 41, 79, 90};

  task automatic status_reset_sweep(input logic [17:0] fail_map);
    logic [31:0] value;
    longint start_cycle;
    int done_reads;
    done_reads = 0;
    foreach (STATUS_RESET_NS[n]) begin
      wait_cycle(reset_release_cycle + 600);
      tap_acquire();
      bist_write(0, 1'b0);
      bist_write(0, 1'b1);
      start_cycle = update_cycle;
      tap_release();
      bist_finish_stuck(0, start_cycle, fail_map);

      tap_acquire();
      fork
        begin
          wait_ps((100 - STATUS_RESET_NS[n]) * 1000);
          pulse_rst_n(8, 1'b1);
        end
      join_none
      tap_dr(20, 32'd0, value);
      tap_release();
      $display("rst_n %0d ns before the BIST_STATUS capture: %h", STATUS_RESET_NS[n], value[19:0]);
      if (value[0]) done_reads++;
      if (value[19:0] != {fail_map, 2'b01} && value[19:0] != 20'd0)
        fail($sformatf("rst_n %0d ns before the BIST_STATUS capture: %h, expected %h or 0", STATUS_RESET_NS[n],
                       value[19:0], {fail_map, 2'b01}));
    end
    if (done_reads == 0) fail("no BIST_STATUS read across rst_n saw done, so none was in the window");
    wait_cycle(reset_release_cycle + 600);
  endtask

  // R5: BIST started in mid-burst of a frame
  // With +stuck the memory models hold a cell stuck in each listed memory
  // for the whole run. The rst_n sweep comes before any frame. Then a
  // one-background run started in mid-burst must fail in those memories
  // alone, and the run with the case's backgrounds follows at once with the
  // same fail map.
  task automatic scenario_bist();
    longint start_cycle;
    int last;
    string request;
    longint fail_map;
    bit stuck;
    stuck = $value$plusargs("stuck=%s", request);
    fail_map = stuck ? stuck_fail_map(request) : -1;
    if (stuck && fail_map < 0) fail({"+stuck=", request, " names no single memory"});
    wait (hold_hit[1]);
    if (stuck) status_reset_sweep(18'(fail_map));
    release_hold(1);
    wait (mark_hit[9]);
    last = int'(mark_argument[9][7:0]);
    tap_acquire();
    bist_write(stuck ? 0 : last, 1'b0);
    tap_release();

    wait (mark_hit[1]);
    tap_acquire();
    bist_write(stuck ? 0 : last, 1'b1);
    start_cycle = update_cycle;
    if (!in_valid) fail("the BIST start did not come in mid-burst");
    tap_release();
    if (stuck) begin
      bist_finish_stuck(0, start_cycle, 18'(fail_map));
      tap_acquire();
      bist_write(last, 1'b0);
      bist_write(last, 1'b1);
      start_cycle = update_cycle;
      tap_release();
    end
    bist_finish(last, start_cycle, 1'b0, stuck ? 18'(fail_map) : '0);
    wait (hold_hit[2]);
    release_hold(2);
  endtask

  // A one-background run at hold `ident`, which stops the input in a
  // computed frame. The marker of the same number gives the words that the
  // frame may have sent by then (low in [9:0], high - low in [15:10]). The
  // frame is closed once the run is done, so every later word must belong
  // to the frames after it.
  task automatic bist_cut(input int ident);
    int low;
    int high;
    wait (hold_hit[ident]);
    low = int'(mark_argument[ident][9:0]);
    high = low + int'(mark_argument[ident][15:10]);
    bist_run(0, 1'b0);
    if (frame_left == 0 || frame_pos < low || frame_pos > high)
      fail($sformatf("BIST start at hold %0d: frame %0d.%0d sent %0d words, expected %0d to %0d", ident,
                     frame_label >> 8, frame_label & 255, frame_pos, low, high));
    if (frame_left != 0) end_frame(1'b0);
    update_done();
    release_hold(ident);
  endtask

  // R5 and R8: BIST, then frames with no reset
  task automatic scenario_bist_frames();
    longint base;
    int burst;
    wait (hold_hit[1]);
    bist_run(int'(hold_argument[1][7:0]), 1'b0);
    check_status(8'h00, 8'h7F, "after the BIST run");
    release_hold(1);

    // The FIFO holds 16 words less the at most three pixels that wait in the
    // gate, blend and output stages, so a long stall mid-row leaves at least
    // 13 words to come back to back.
    wait (words_taken > 0);
    base = words_taken;
    wait (words_taken >= base + 200);
    @(negedge clk);
    ready_set = 1'b0;
    ready_mode = READY_SET;
    repeat (2000) @(negedge clk);
    ready_set = 1'b1;
    burst = 0;
    @(posedge clk);
    while (!(out_valid && out_ready)) @(posedge clk);
    while (out_valid && out_ready) begin
      burst++;
      @(posedge clk);
    end
    $display("%0d words back to back after a stall of 2000 cycles", burst);
    if (burst < 13 || burst > 16)
      fail($sformatf("%0d words came back to back after a long stall, expected 13 to 16", burst));
    ready_mode = READY_HIGH;

    bist_cut(4);
  endtask

  // BIST starts as a row begins and during its last pixel
  task automatic scenario_bist_rows();
    bist_cut(4);
    bist_cut(5);
  endtask

  // S1 and S2: overflow, cut frame, short line and a frame that starts before the update
  task automatic scenario_overflow();
  endtask

  // frames that start while the learning update is owed, after a slow line or line bursts
  task automatic scenario_late_lines();
  endtask

  // the same after weight sets in the blanking, after an AGC stall and after a cut frame
  task automatic scenario_late_blanking();
    wait (mark_hit[2]);
    ready_set = 1'b0;
    ready_mode = READY_SET;
    repeat (3000) @(negedge clk);
    ready_mode = READY_HIGH;
  endtask

  // S5: broken packets, new registers, words between lines
  task automatic scenario_config();
  endtask

  // R7: IR capture, IDCODE, BYPASS and BIST_CTRL
  // test mode: one SCLK period, scan_phase read before the next rising edge
  task automatic sclk_pulse(output logic phase);
    #(SCLK_HALF) sclk = 1'b1;
    #(SCLK_HALF) sclk = 1'b0;
    phase = scan_phase;
  endtask

  // capture pulses keep scan_phase low; a load marks slot 0 first, then every fifth cycle
  task automatic scan_phase_load(input int captures, input int shifts);
    logic phase;
    scan_en = 1'b0;
    for (int n = 0; n < captures; n++) begin
      sclk_pulse(phase);
      if (phase !== 1'b0) fail($sformatf("capture pulse %0d: scan_phase %b, expected 0", n, phase));
    end
    scan_en = 1'b1;
    for (int n = 0; n < shifts; n++) begin
      sclk_pulse(phase);
      if (phase !== ((n % 5) == 0))
        fail($sformatf("shift cycle %0d after %0d captures: scan_phase %b, expected %b", n, captures, phase, (n % 5) == 0));
    end
    scan_en = 1'b0;
  endtask

  // TAP on group 0's test clock in capture: one SCLK pulse per TAP clock
  task automatic test_idcode(input string where);
    logic [31:0] value;
    logic phase;
    foreach (IDCODE_WALK[n]) begin
      tms = IDCODE_WALK[n];
      sclk_pulse(phase);
    end
    for (int n = 0; n < 32; n++) begin
      tms = 1'b0;
      #1 value[n] = tdo;
      sclk_pulse(phase);
    end
    tms = 1'b1;
    repeat (6) sclk_pulse(phase);
    if (value !== IDCODE) fail($sformatf("IDCODE on group 0's test clock in %s: %h, expected %h", where, value, IDCODE));
  endtask

  // In shift the TAP's flops sit in a scan chain of the netlist, so only tdo's
  // timing is checked: it changes in slot 0 alone. TMS at slot 0 walks the
  // TAP into Shift-DR. The TMS values at slots 1 to 4 would walk a TAP that is
  // clocked in those slots there too, so that a wrong slot moves tdo.
  task automatic shift_tdo_slots();
    logic phase;
    logic held;
    for (int group = 0; group < 36; group++) begin
      tms = group < 4 ? IDCODE_WALK[group] : 1'b0;
      sclk_pulse(phase);
      #1 held = tdo;
      for (int slot = 1; slot < 5; slot++) begin
        tms = group == 0 && slot == 2;
        sclk_pulse(phase);
        if (tdo !== held)
          fail($sformatf("shift group %0d: tdo moved from %b to %b in slot %0d", group, held, tdo, slot));
      end
    end
    tms = 1'b1;
  endtask

  // TAP scans on SCLK in capture, with a count of SCLK cycles
  int sclk_cycles;
  int sclk_capture;
  int sclk_update;

  task automatic sclk_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    logic phase;
    tms = tms_value;
    tdi = tdi_value;
    #1 tdo_value = tdo;
    sclk_pulse(phase);
    sclk_cycles++;
  endtask

  task automatic sclk_ir(input logic [3:0] code);
    bit b;
    logic [3:0] captured;
    sclk_step(1'b0, 1'b0, b);
    sclk_step(1'b1, 1'b0, b);
    sclk_step(1'b1, 1'b0, b);
    sclk_step(1'b0, 1'b0, b);
    sclk_step(1'b0, 1'b0, b);
    for (int i = 0; i < 4; i++) begin
      sclk_step(i == 3, code[i], b);
      captured[i] = b;
    end
    sclk_step(1'b1, 1'b0, b);
    sclk_step(1'b0, 1'b0, b);
    if (captured != 4'b0001) fail($sformatf("IR captured %b on SCLK, expected 0001", captured));
  endtask

  // from Run-Test/Idle, back to it
  task automatic sclk_dr(input int width, input logic [31:0] write_value, output logic [31:0] read_value);
    bit b;
    read_value = '0;
    sclk_step(1'b1, 1'b0, b);
    sclk_step(1'b0, 1'b0, b);
    sclk_capture = sclk_cycles;
    sclk_step(1'b0, 1'b0, b);
    for (int i = 0; i < width; i++) begin
      sclk_step(i == width - 1, write_value[i], b);
      read_value[i] = b;
    end
    sclk_step(1'b1, 1'b0, b);
    sclk_update = sclk_cycles;
    sclk_step(1'b0, 1'b0, b);
  endtask

  task automatic sclk_idle(input int last_cycle);
    bit b;
    while (sclk_cycles < last_cycle) sclk_step(1'b0, 1'b0, b);
  endtask

  // A one-background BIST run in capture goes through its whole sequence on
  // SCLK, but the wrappers keep A_BIST_EN at 0, so no read reaches a memory
  // or a compare and the fail map stays empty.
  task automatic capture_bist();
    logic [31:0] value;
    int start;
    int length;
    sclk_ir(IR_BIST_CTRL);
    sclk_dr(7, 32'h00, value);
    sclk_idle(CLEAR_PASS_CYCLES);
    sclk_dr(7, 32'h01, value);
    start = sclk_update;
    sclk_ir(IR_BIST_STATUS);

    sclk_idle(start + 2000);
    sclk_dr(20, 32'd0, value);
    if (value[19:0] != 20'h2)
      fail($sformatf("BIST_STATUS %h 2000 SCLK cycles into a run in capture, expected busy", value[19:0]));

    sclk_idle(start + BACKGROUND_CYCLES - 200);
    value = '0;
    while (!value[0] && sclk_cycles < start + BACKGROUND_CYCLES + CAPTURE_BIST_LIMIT) sclk_dr(20, 32'd0, value);
    length = sclk_capture - start;
    if (!value[0]) begin
      fail($sformatf("BIST in capture not done after %0d SCLK cycles", length));
      return;
    end
    $display("BIST of 1 background in capture done after %0d SCLK cycles, fail map %h", length, value[19:2]);
    if (value[1]) fail("BIST_STATUS busy together with done in capture");
    if (value[19:2] != 0) fail($sformatf("BIST fail map %h in capture, expected 0", value[19:2]));
    // A controller held in its drain, as by a clear pass that a load left
    // running, shows here.
    if (length < BACKGROUND_CYCLES || length > BACKGROUND_CYCLES + CAPTURE_BIST_LIMIT)
      fail($sformatf("BIST run in capture took %0d SCLK cycles, expected %0d plus at most %0d", length,
                     BACKGROUND_CYCLES, CAPTURE_BIST_LIMIT));
    repeat (6) sclk_step(1'b1, 1'b0, value[0]);
  endtask

  task automatic scenario_tap();
    logic [31:0] value;
    logic [31:0] pattern;
    wait (hold_hit[1]);
    tap_acquire();
    check_idcode("IDCODE after trst_n", 1'b1);

    tap_ir(IR_BYPASS);
    pattern = 32'hB5C3_9E61;
    tap_dr(32, pattern, value);
    if (value != {pattern[30:0], 1'b0}) fail($sformatf("BYPASS gave %h for %h", value, pattern));
    tap_ir(4'b1010);
    tap_dr(16, 32'h0000_C3A5, value);
    if (value[15:0] != 16'h874A) fail($sformatf("unlisted code 1010: %h, expected BYPASS 874a", value[15:0]));

    tap_reset_tms();
    check_idcode("IDCODE after five TMS-high clocks", 1'b0);

    tap_ir(IR_BIST_CTRL);
    tap_dr(7, 32'h7E, value);
    if (value[6:0] != 7'h7E) fail($sformatf("BIST_CTRL %h after trst_n, expected 7e", value[6:0]));
    tap_dr(7, 32'h2A, value);
    tap_dr(7, 32'h2A, value);
    if (value[6:0] != 7'h2A) fail($sformatf("BIST_CTRL read back %h, expected 2a", value[6:0]));
    tap_dr(7, 32'h54, value);
    if (value[6:0] != 7'h2A) fail($sformatf("BIST_CTRL read back %h, expected 2a", value[6:0]));

    tap_ir(IR_IDCODE);
    check_idcode("IDCODE selected by IR", 1'b0);
    tap_ir(IR_BIST_STATUS);
    tap_dr(20, 32'd0, value);
    if (value[19:0] != 0) fail($sformatf("BIST_STATUS %h before any run", value[19:0]));
    tap_release();
    check_status(8'h00, 8'hFF, "after reset");

    tap_acquire();
    pulse_trst_n();
    tap_after_trst();
    tap_ir(IR_BIST_CTRL);
    tap_dr(7, 32'h7E, value);
    if (value[6:0] != 7'h7E) fail($sformatf("BIST_CTRL %h after a second trst_n, expected 7e", value[6:0]));
    tap_release();

    // Test mode at the ports. SCLK stops low before test_mode changes. CLK
    // keeps running, and the output port is not read while test_mode is high.
    @(negedge sclk);
    sclk_free = 1'b0;
    tdo_checked = 1'b0;
    #(4 * SCLK_HALF);
    test_mode = 1'b1;
    #(4 * SCLK_HALF);
    scan_phase_load(1, 7);
    scan_phase_load(1, 12);
    scan_phase_load(2, 5);
    scan_phase_load(3, 11);

    // Both resets after the partial load. In test mode they reach every flop
    // directly, so the design leaves the load in its reset state whatever the
    // chain order. SCLK stays low across the release.
    tms = 1'b1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(4 * SCLK_HALF);
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(4 * SCLK_HALF);
    scan_en = 1'b0;
    test_idcode("capture");
    sclk_cycles = 0;
    capture_bist();
    scan_en = 1'b1;
    shift_tdo_slots();
    scan_en = 1'b0;

    #(4 * SCLK_HALF);
    leave_test_mode();
    release_hold(1);
  endtask

  // top
  initial begin
    rst_n = 1'b1;
    trst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
    cycle = 0;
    budget = 0;
    errors = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 30;
    stream_done = 1'b0;
    status_checks_open = 0;
    ready_mode = READY_HIGH;
    ready_set = 1'b1;
    seen_transfer = 1'b0;
    stall_pending = 1'b0;
    rst_low_before = 1'b0;
    reset_release_cycle = 0;
    in_clear_pass = 1'b0;
    expect_pc = 0;
    frame_left = 0;
    frame_pos = 0;
    frame_policy = EXACT;
    frame_label = 0;
    frame_steady = 1'b0;
    words_taken = 0;
    segment_words = 0;
    checker_done = 1'b0;
    frames_checked = 0;
    steady_pixels = 0;
    steady_start = 0.0;
    steady_end = 0.0;
    last_frame_end = 0.0;
    steady_open = 1'b0;
    frame_probe = 1'b0;
    frame_step = 0;
    frame_rows = 0;
    probe_sum = 0.0;
    probe_count = 0;
    step_pixels = 0;
    tap_busy = 1'b0;
    tap_checked = 1'b0;
    tdo_checked = 1'b0;
    tap_state = TLR;
    capture_cycle = 0;
    update_cycle = 0;
    for (int i = 0; i < 256; i++) begin
      mark_hit[i] = 1'b0;
      mark_argument[i] = '0;
      hold_hit[i] = 1'b0;
      hold_release[i] = 1'b0;
      hold_argument[i] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $fatal(1, "no test");
    end
    $readmemh({"tests/cases/", test_name, ".stim"}, stim_mem);
    $readmemh({"tests/cases/", test_name, ".pix"}, pixel_mem);
    $readmemh({"tests/cases/", test_name, ".exp"}, expect_mem);
    if (stim_mem[0][39:36] != OP_INFO) begin
      $display("BENCH FAIL: no case files for test %s", test_name);
      $fatal(1, "no case files");
    end
    while (expect_mem[expect_pc][71:68] == KIND_PROBE) begin
      probe_columns.push_back(int'(expect_mem[expect_pc][8:0]));
      expect_pc++;
    end
    update_done();

    // power-up reset
    // The simulator acts on an asynchronous reset only at its falling edge,
    // so a block whose reset starts low would keep its random start until
    // its first clock edge. The reset synchronizers pass rst_n straight
    // through in test mode, so both resets fall there and reach every flop
    // at once, the stripes' RTL in the top's gate-level runs included.
    // test_mode then falls with the resets held, all before the first
    // clock edge.
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    repeat (10) @(negedge clk);
    fork
      begin
        repeat (3) @(negedge tck);
        trst_n = 1'b1;
        repeat (3) @(negedge tck);
        tap_checked = 1'b1;
        tdo_checked = 1'b1;
      end
    join_none
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    in_clear_pass = 1'b1;

    fork
      run_stream();
    join_none
    run_scenario();
    wait (stream_done);

    // every expected word, then a quiet stretch for words that should not come
    wait (checker_done);
    while (status_checks_open != 0 || tap_busy) @(negedge clk);
    repeat (3000) @(negedge clk);
    finish_run();
  end

  task automatic run_scenario();
    case (test_name)
        "workload": scenario_workload();
        "paced": scenario_paced();
        "blank_packet": scenario_blank_packet();
        "backpressure": scenario_backpressure();
        "reset_clk": scenario_reset_clk();
        "reset_tap": scenario_reset_tap();
        "reset_both": scenario_reset_both();
        "bist": scenario_bist();
        "bist_frames": scenario_bist_frames();
        "bist_rows": scenario_bist_rows();
        "overflow": scenario_overflow();
        "config": scenario_config();
        "tap": scenario_tap();
        "late_lines": scenario_late_lines();
        "late_blanking": scenario_late_blanking();
        default: fail({"unknown test ", test_name});
      endcase
  endtask

  // Both simulators exit 0 after $finish whatever its argument, so a failing
  // run ends in $fatal, which gives a non-zero exit status.
  task automatic finish_run();
    $display("%0d output words in %0d frames checked, %0d CLK cycles", words_taken, frames_checked, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // watchdog
  initial begin
    wait (budget != 0);
    wait_count(budget + budget / 4 + 20000);
    fail($sformatf("watchdog after %0d cycles: stream %s, %0d words taken, next expected entry %0d (%0d words left in frame %0d.%0d)",
                   cycle, stream_done ? "done" : "running", words_taken, expect_pc, frame_left,
                   frame_label >> 8, frame_label & 255));
    finish_run();
  end

endmodule
