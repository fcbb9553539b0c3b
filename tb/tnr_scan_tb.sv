// Test-mode clocking at the ports: the shift slot's phase from power-up and
// after every capture, and the TAP on TCK and on group 0's test clock
`timescale 1ns/1ps

module tnr_scan_tb;

  localparam realtime SCLK_HALF = 10.0;
  localparam realtime CLK_HALF = 4.1665;
  localparam realtime TCK_HALF = 20.0;
  localparam int SLOTS = 5;
  localparam int ON_TCK = 0;
  localparam int ON_CAPTURE = 1;
  localparam int ON_SHIFT = 2;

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

  int errors;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, text);
  endtask

  // CLK in functional operation, stopped low otherwise
  bit clk_run;

  initial begin
    clk = 1'b0;
    forever begin
      wait (clk_run);
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
    end
  end

  // one SCLK period, scan_phase read just before the next rising edge
  task automatic sclk_cycle(output logic phase);
    #(SCLK_HALF) sclk = 1'b1;
    #(SCLK_HALF) sclk = 1'b0;
    phase = scan_phase;
  endtask

  // a load of `cycles` shift cycles, checking that slot 0 comes first and then every fifth cycle
  task automatic shift_load(input int cycles);
    logic phase;
    scan_en = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      sclk_cycle(phase);
      if (phase !== ((n % SLOTS) == 0))
        fail($sformatf("shift cycle %0d of the load: scan_phase %b, expected %b", n, phase, (n % SLOTS) == 0));
    end
  endtask

  // capture pulses on SCLK with scan_en low; scan_phase stays low
  task automatic capture(input int pulses);
    logic phase;
    scan_en = 1'b0;
    for (int n = 0; n < pulses; n++) begin
      sclk_cycle(phase);
      if (phase !== 1'b0) fail($sformatf("capture pulse %0d: scan_phase %b, expected 0", n, phase));
    end
  endtask

  // One TAP clock: TCK in func, every SCLK cycle in capture, one SCLK cycle
  // in five in shift (slot 0 first). TDO is read once the clock has fallen.
  task automatic tap_clock(input int mode, input bit tms_value, output logic tdo_value);
    logic unused;
    tms = tms_value;
    case (mode)
      ON_TCK: begin
        #(TCK_HALF) tck = 1'b1;
        #(TCK_HALF) tck = 1'b0;
      end
      ON_SHIFT: for (int n = 0; n < SLOTS; n++) sclk_cycle(unused);
      default: sclk_cycle(unused);
    endcase
    #1 tdo_value = tdo;
  endtask

  // IDCODE read from Test-Logic-Reset, back to Test-Logic-Reset at the end
  task automatic read_idcode(input int mode, input string where);
    logic [31:0] value;
    logic bit_out;
    tap_clock(mode, 1'b0, bit_out);
    tap_clock(mode, 1'b1, bit_out);
    tap_clock(mode, 1'b0, bit_out);
    tap_clock(mode, 1'b0, bit_out);
    value[0] = bit_out;
    for (int n = 1; n < 32; n++) begin
      tap_clock(mode, 1'b0, bit_out);
      value[n] = bit_out;
    end
    repeat (6) tap_clock(mode, 1'b1, bit_out);
    if (value !== 32'h1A317001)
      fail($sformatf("IDCODE in %s: %h, expected 1a317001", where, value));
  endtask

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    errors = 0;
    clk_run = 1'b0;
    sclk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = 16'd0;
    out_ready = 1'b1;
    scan_in = 20'd0;

    // test_mode and scan_en change with every clock stopped
    test_mode = 1'b1;
    scan_en = 1'b1;

    // Power-up with SCLK stopped low, as in func. Both resets and scan_en
    // fall after time zero, so every flop sees the edge, and test_mode falls
    // with the resets held. SCLK gives no edge before the first load.
    #1;
    trst_n = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    #1;
    test_mode = 1'b0;

    // functional operation on CLK and TCK, through the clear pass
    clk_run = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    begin
      logic unused;
      repeat (5) tap_clock(ON_TCK, 1'b1, unused);
    end
    read_idcode(ON_TCK, "func");
    repeat (400) begin
      @(negedge clk);
      if (scan_phase !== 1'b0) begin
        fail($sformatf("scan_phase %b in func with SCLK stopped, expected 0", scan_phase));
        break;
      end
    end
    @(negedge clk);
    clk_run = 1'b0;
    #(4 * SCLK_HALF);

    // Scan test as the integration notes give it: test_mode and scan_en rise
    // with every clock stopped, and the first load follows with no capture
    // before it. Its first five scan_phase values read back every bit of the
    // ring, so 1 0 0 0 0 means that its first edge clocks group 0 alone.
    test_mode = 1'b1;
    #(4 * SCLK_HALF);
    shift_load(7);

    // loads of every length mod 5, each after one capture or more
    capture(1);
    shift_load(12);
    capture(2);
    shift_load(5);
    capture(1);
    shift_load(9);
    capture(3);
    shift_load(11);

    // the TAP follows group 0's test clock, SCLK in capture and slot 0 in shift
    scan_en = 1'b0;
    read_idcode(ON_CAPTURE, "capture");
    capture(1);
    scan_en = 1'b1;
    read_idcode(ON_SHIFT, "shift");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
