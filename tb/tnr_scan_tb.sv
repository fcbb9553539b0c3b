// Shift-slot phase at the scan ports: the ring restarts at slot 0 after every capture
`timescale 1ns/1ps

module tnr_scan_tb;

  localparam realtime SCLK_HALF = 10.0;
  localparam int SLOTS = 5;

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

  // watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    errors = 0;
    clk = 1'b0;
    sclk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 16'd0;
    out_ready = 1'b1;
    scan_in = 20'd0;

    // test_mode and scan_en change with every clock stopped
    test_mode = 1'b1;
    scan_en = 1'b0;
    #100;

    // the first capture loads slot 0; loads of every length mod 5, each after one capture
    capture(1);
    shift_load(7);
    capture(1);
    shift_load(12);
    capture(2);
    shift_load(5);
    capture(1);
    shift_load(9);
    capture(3);
    shift_load(11);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
