// Four-state start of tnr_top from both resets with an idle input
`timescale 1ns/1ps

module tnr_reset_x_tb;

  localparam realtime CLK_HALF = 4.1665;
  localparam realtime TCK_HALF = 20.0;
  localparam int RESET_CYCLES = 24;
  localparam int RESET_LEAST = 8;
  localparam int OUTPUTS = 5;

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

  // CLK and TCK run through the reset, and SCLK stays low as in func
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_HALF) tck = ~tck;
  end

  // samples
  string   names [OUTPUTS] = '{"out_valid", "out_sof", "out_prev_bad", "tdo", "scan_phase"};
  int      unknown [OUTPUTS];
  int      cycle;
  int      window_start;
  int      release_cycle;
  int      samples;
  bit      checking;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    logic [OUTPUTS-1:0] value;
    value = {scan_phase, tdo, out_prev_bad, out_sof, out_valid};
    if (checking) begin
      samples++;
      for (int n = 0; n < OUTPUTS; n++) begin
        if ($isunknown(value[n])) begin
          if (unknown[n] == 0) begin
            if (rst_n)
              $display("%s is %b at %0.1f ns, CLK cycle %0d, %0d cycles after the release of rst_n",
                       names[n], value[n], $realtime, cycle, cycle - release_cycle);
            else
              $display("%s is %b at %0.1f ns, CLK cycle %0d, rst_n low", names[n], value[n], $realtime, cycle);
          end
          unknown[n]++;
        end
      end
    end
  end

  int cycles;
  int total;

  initial begin
    rst_n = 1'b1;
    trst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    sclk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
    cycle = 0;
    samples = 0;
    checking = 1'b0;
    for (int n = 0; n < OUTPUTS; n++) unknown[n] = 0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;

    // Both resets and scan_en fall from high in test mode, where rst_n
    // passes the synchronizers unchanged, so every flop sees a falling edge
    // before the first clock edge and none rests on how the simulator orders
    // time zero. test_mode falls with the resets held.
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    #1;
    test_mode = 1'b0;

    // The window opens once rst_n has been low for its shortest legal
    // length. Both resets clear their flops asynchronously and scan_en low
    // holds the shift ring, with no SCLK edge, so every later sample must be
    // known, the clear pass included.
    repeat (RESET_LEAST) @(posedge clk);
    checking = 1'b1;
    window_start = RESET_LEAST;
    repeat (RESET_CYCLES - RESET_LEAST) @(posedge clk);

    // trst_n with TMS high, then rst_n on a falling CLK edge
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;

    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #1;

    total = 0;
    for (int n = 0; n < OUTPUTS; n++) total += unknown[n];
    for (int n = 0; n < OUTPUTS; n++)
      $display("  %s: %0d unknown samples", names[n], unknown[n]);
    if (total == 0) begin
      $display("PASS  reset-x  0 of %0d samples unknown, CLK cycles %0d to %0d, rst_n released at %0d",
               samples * OUTPUTS, window_start, cycle, release_cycle);
      $finish;
    end else begin
      $display("FAIL  reset-x  %0d of %0d samples unknown, CLK cycles %0d to %0d, rst_n released at %0d",
               total, samples * OUTPUTS, window_start, cycle, release_cycle);
      $fatal(1, "control outputs unknown after reset");
    end
  end

endmodule
