// Full-frame throughput bench of tnr_top, with out_ready held high
`timescale 1ns/1ps

module tnr_frame_tb;

  localparam int STIM_SIZE = 1 << 13;
  localparam int PIXEL_SIZE = 1 << 13;
  localparam int EXPECT_SIZE = 64;
  localparam int MAX_FRAMES = 32;
  localparam real CLK_MHZ = 120.0;
  localparam real LIMIT_MPIX = 4.608;
  localparam int QUIET_CYCLES = 3000;

  localparam logic [3:0] OP_WORD = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_LINE = 4'd2;
  localparam logic [3:0] OP_INFO = 4'd14;
  localparam logic [3:0] OP_END = 4'd15;
  localparam logic [3:0] KIND_FRAME = 4'd1;
  localparam logic [3:0] KIND_END = 4'd15;

  localparam logic [3:0] IR_STATUS = 4'b0100;
  localparam logic [7:0] STATUS_EXPECTED = 8'h20;
  localparam logic [7:0] STATUS_MASK = 8'hBF;

  // ports
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [15:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_sof;
  logic        out_prev_bad;
  logic        test_mode;
  logic [19:0] scan_out;
  logic        scan_phase;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;

  tnr_top dut (
    .clk(clk), .rst_n(rst_n), .sclk(1'b0),
    .in_valid(in_valid), .in_data(in_data),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
    .out_sof(out_sof), .out_prev_bad(out_prev_bad),
    .test_mode(test_mode), .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out),
    .scan_phase(scan_phase),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n)
  );

  // case files
  logic [39:0] stim_mem [STIM_SIZE];
  logic [13:0] pixel_mem [PIXEL_SIZE];
  logic [71:0] expect_mem [EXPECT_SIZE];

  string  case_path;
  string  label;
  longint cycle;
  longint budget;
  int     errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("FAIL  throughput %s %s (cycle %0d)", label, message, cycle);
  endfunction

  // clocks: CLK at 120 MHz, TCK only for the STATUS read at the end
  initial begin
    clk = 1'b0;
    forever begin
      #4.167 clk = 1'b1;
      #4.166 clk = 1'b0;
    end
  end

  bit run_tck;

  initial begin
    tck = 1'b0;
    wait (run_tck);
    #3.7;
    forever #20.0 tck = ~tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // expected frames
  int expected_frames;
  int expected_words [MAX_FRAMES];
  bit steady [MAX_FRAMES];

  task automatic read_expected();
    logic [71:0] entry;
    expected_frames = 0;
    for (int i = 0; i < EXPECT_SIZE; i++) begin
      entry = expect_mem[i];
      if (entry[71:68] == KIND_END) return;
      if (entry[71:68] != KIND_FRAME || expected_frames == MAX_FRAMES) begin
        fail($sformatf("bad expected entry %0d: %h", i, entry));
        return;
      end
      expected_words[expected_frames] = int'(entry[15:0]);
      steady[expected_frames] = entry[20];
      expected_frames++;
    end
    fail("no end entry in the expected frames");
  endtask

  // input stream
  bit     stream_done;
  int     input_frames;
  longint input_start [MAX_FRAMES + 1];

  task automatic run_stream();
    int pc;
    logic [39:0] entry;
    logic [35:0] argument;
    pc = 1;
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
          repeat (int'(argument)) @(negedge clk);
        end
        OP_LINE: begin
          int count;
          int pace;
          int index;
          count = int'(argument[27:19]);
          pace = int'(argument[33:28]) + 1;
          index = int'(argument[18:0]);
          if (argument[35] && input_frames <= MAX_FRAMES) begin
            input_start[input_frames] = cycle;
            input_frames++;
          end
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
        OP_END: begin
          in_valid = 1'b0;
          stream_done = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("bad stimulus entry %0d: %h", pc - 1, entry));
          in_valid = 1'b0;
          stream_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  // output side
  int     frame;
  int     frame_words;
  int     frames_done;
  longint words_taken;
  longint stray_words;
  bit     whole [MAX_FRAMES];
  longint sof_cycle [MAX_FRAMES];
  longint end_cycle [MAX_FRAMES];

  // words past the expected frames, or before the first out_sof, are only counted
  task automatic take_word();
    words_taken++;
    if (out_sof) begin
      if (frame >= 0 && frame < expected_frames && frame_words != expected_words[frame])
        fail($sformatf("frame %0d ended after %0d of %0d words", frame + 1, frame_words, expected_words[frame]));
      frame++;
      frame_words = 0;
      if (frame == expected_frames) fail($sformatf("output frame %0d, only %0d expected", frame + 1, expected_frames));
      if (frame < expected_frames) begin
        sof_cycle[frame] = cycle;
        if (out_prev_bad) fail($sformatf("out_prev_bad with the first word of frame %0d", frame + 1));
      end
    end
    if (frame < 0 || frame >= expected_frames) begin
      stray_words++;
      return;
    end
    frame_words++;
    if (frame_words == expected_words[frame]) begin
      end_cycle[frame] = cycle;
      whole[frame] = 1'b1;
      frames_done++;
    end else if (frame_words == expected_words[frame] + 1) begin
      whole[frame] = 1'b0;
      frames_done--;
      fail($sformatf("frame %0d longer than %0d words", frame + 1, expected_words[frame]));
    end
  endtask

  // inputs change and outputs are read at the falling edge, between two rising edges
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (out_ready !== 1'b1) fail("out_ready not high");
      take_word();
    end
  end

  // STATUS through the TAP: TMS and TDI change on the falling edge of TCK, TDO is read on the rising edge
  task automatic tck_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic read_status(output logic [7:0] value);
    bit b;
    run_tck = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (3) tck_step(1'b1, 1'b0, b);

    // Run-Test/Idle, then Shift-IR
    tck_step(1'b0, 1'b0, b);
    tck_step(1'b1, 1'b0, b);
    tck_step(1'b1, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    for (int i = 0; i < 4; i++) tck_step(i == 3, IR_STATUS[i], b);
    tck_step(1'b1, 1'b0, b);
    tck_step(1'b0, 1'b0, b);

    // Shift-DR
    tck_step(1'b1, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    for (int i = 0; i < 8; i++) begin
      tck_step(i == 7, 1'b0, b);
      value[i] = b;
    end
    tck_step(1'b1, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
  endtask

  // figures over the steady frames, each measured from the last word of the frame before
  task automatic report();
    int     first;
    int     last;
    longint pixels;
    longint cycles;
    real    rate;
    real    period;

    for (int f = 0; f < expected_frames; f++) begin
      if (whole[f])
        $display("frame %0d: first word at cycle %0d, last at %0d%s", f + 1, sof_cycle[f], end_cycle[f],
                 f == 0 || !whole[f - 1] ? "" :
                 $sformatf(", %0d cycles after the frame before", end_cycle[f] - end_cycle[f - 1]));
    end
    for (int f = 1; f < input_frames; f++)
      $display("input frame %0d started %0d cycles after the one before", f, input_start[f] - input_start[f - 1]);

    first = -1;
    last = -1;
    pixels = 0;
    for (int f = 1; f < expected_frames; f++) begin
      if (steady[f]) begin
        if (first < 0) first = f;
        last = f;
      end
    end
    // A case without measured frames only has its words counted.
    if (first < 0) begin
      $display("no steady frame in the case, so no rate");
      return;
    end
    for (int f = first - 1; f <= last; f++) begin
      if (!whole[f]) begin
        fail($sformatf("frame %0d not whole, so no rate", f + 1));
        return;
      end
      if (f >= first) pixels += 4 * longint'(expected_words[f]);
    end
    $display("FIGURE steady_frames %0d", last - first + 1);
    cycles = end_cycle[last] - end_cycle[first - 1];
    rate = real'(pixels) * CLK_MHZ / real'(cycles);
    period = real'(cycles) / real'(last - first + 1);
    $display("FIGURE mpix_per_s %0.3f", rate);
    $display("FIGURE frame_period_cycles %0.0f", period);
    $display("FIGURE frame_period_ms %0.3f", period / CLK_MHZ / 1.0e3);
    $display("FIGURE frame_rate_hz %0.2f", CLK_MHZ * 1.0e6 / period);
    if (rate < LIMIT_MPIX) begin
      errors++;
      $display("FAIL  throughput %s %0.3f Mpix/s is below %0.3f", label, rate, LIMIT_MPIX);
    end else if (errors == 0) begin
      $display("PASS  throughput %s %0.3f Mpix/s, frame period %0.0f cycles over %0d steady frames",
                  label, rate, period, last - first + 1);
    end
  endtask

  // top
  initial begin
    logic [7:0] status;
    rst_n = 1'b1;
    trst_n = 1'b1;
    test_mode = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    run_tck = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    cycle = 0;
    budget = 0;
    errors = 0;
    stream_done = 1'b0;
    input_frames = 0;
    frame = -1;
    frame_words = 0;
    frames_done = 0;
    words_taken = 0;
    stray_words = 0;
    for (int f = 0; f < MAX_FRAMES; f++) whole[f] = 1'b0;

    if (!$value$plusargs("label=%s", label)) label = "run";
    if (!$value$plusargs("case=%s", case_path)) begin
      fail("no +case=PATH given");
      $fatal(1, "no case");
    end
    $readmemh({case_path, ".stim"}, stim_mem);
    $readmemh({case_path, ".pix"}, pixel_mem);
    $readmemh({case_path, ".exp"}, expect_mem);
    if (stim_mem[0][39:36] != OP_INFO) begin
      fail({"no case files at ", case_path});
      $fatal(1, "no case files");
    end
    budget = longint'(stim_mem[0][35:0]);
    read_expected();

    // Both resets fall in test mode, where the reset synchronizers pass
    // rst_n straight through, so every flop sees the edge before the first
    // clock edge. test_mode falls with the resets held.
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    fork
      run_stream();
    join_none

    // every frame and a quiet stretch, or the cycle budget
    fork
      begin
        wait (stream_done && frames_done == expected_frames);
        repeat (QUIET_CYCLES) @(negedge clk);
      end
      begin
        while (cycle < budget) @(negedge clk);
        fail($sformatf("timeout: stream %s, %0d of %0d frames whole, %0d words in frame %0d",
                       stream_done ? "done" : "running", frames_done, expected_frames, frame_words, frame + 1));
      end
    join_any
    disable fork;

    read_status(status);
    $display("STATUS %b", status);
    if ((status & STATUS_MASK) != STATUS_EXPECTED)
      fail($sformatf("STATUS %b, expected %b under mask %b", status, STATUS_EXPECTED, STATUS_MASK));

    if (stray_words != 0) fail($sformatf("%0d output words outside the expected frames", stray_words));
    $display("%0d output words, %0d of %0d frames whole, %0d CLK cycles", words_taken, frames_done,
             expected_frames, cycle);
    report();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
