// Group clocks for functional, capture and staggered shift modes
module tnr_scan_clocks (
  input  logic       sclk,
  input  logic       clk,
  input  logic       tck,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [4:0] group_clk,
  output logic       tap_clk,
  output logic       scan_phase
);

  // Shift slot ring and slot marker. scan_en low holds them at slot 0
  // asynchronously, because SCLK is stopped in func and bist and the first
  // load may follow with no SCLK edge before it. The gate passes the SCLK
  // edge that follows the cycle in which its ring bit is set, so slot 0 is
  // also the cycle that scan_phase marks.
  logic [4:0] ring;

  always_ff @(posedge sclk or negedge scan_en) begin
    if (!scan_en) begin
      ring <= 5'b00001;
      scan_phase <= 1'b0;
    end else begin
      ring <= {ring[3:0], ring[4]};
      scan_phase <= ring[0];
    end
  end

  // shift clock gates
  logic [4:0] shift_clk;

  tnr_clock_gate u_gate0 (
    .clk(sclk),
    .enable(ring[0]),
    .test_enable(1'b0),
    .gated_clk(shift_clk[0])
  );

  tnr_clock_gate u_gate1 (
    .clk(sclk),
    .enable(ring[1]),
    .test_enable(1'b0),
    .gated_clk(shift_clk[1])
  );

  tnr_clock_gate u_gate2 (
    .clk(sclk),
    .enable(ring[2]),
    .test_enable(1'b0),
    .gated_clk(shift_clk[2])
  );

  tnr_clock_gate u_gate3 (
    .clk(sclk),
    .enable(ring[3]),
    .test_enable(1'b0),
    .gated_clk(shift_clk[3])
  );

  tnr_clock_gate u_gate4 (
    .clk(sclk),
    .enable(ring[4]),
    .test_enable(1'b0),
    .gated_clk(shift_clk[4])
  );

  // shift or capture clock
  logic [4:0] test_clk;

  tnr_clock_mux u_mux_test0 (
    .clk0(sclk),
    .clk1(shift_clk[0]),
    .select(scan_en),
    .clk_out(test_clk[0])
  );

  tnr_clock_mux u_mux_test1 (
    .clk0(sclk),
    .clk1(shift_clk[1]),
    .select(scan_en),
    .clk_out(test_clk[1])
  );

  tnr_clock_mux u_mux_test2 (
    .clk0(sclk),
    .clk1(shift_clk[2]),
    .select(scan_en),
    .clk_out(test_clk[2])
  );

  tnr_clock_mux u_mux_test3 (
    .clk0(sclk),
    .clk1(shift_clk[3]),
    .select(scan_en),
    .clk_out(test_clk[3])
  );

  tnr_clock_mux u_mux_test4 (
    .clk0(sclk),
    .clk1(shift_clk[4]),
    .select(scan_en),
    .clk_out(test_clk[4])
  );

  // functional or test clock
  tnr_clock_mux u_mux_func0 (
    .clk0(clk),
    .clk1(test_clk[0]),
    .select(test_mode),
    .clk_out(group_clk[0])
  );

  tnr_clock_mux u_mux_func1 (
    .clk0(clk),
    .clk1(test_clk[1]),
    .select(test_mode),
    .clk_out(group_clk[1])
  );

  tnr_clock_mux u_mux_func2 (
    .clk0(clk),
    .clk1(test_clk[2]),
    .select(test_mode),
    .clk_out(group_clk[2])
  );

  tnr_clock_mux u_mux_func3 (
    .clk0(clk),
    .clk1(test_clk[3]),
    .select(test_mode),
    .clk_out(group_clk[3])
  );

  tnr_clock_mux u_mux_func4 (
    .clk0(clk),
    .clk1(test_clk[4]),
    .select(test_mode),
    .clk_out(group_clk[4])
  );

  // TAP clock
  tnr_clock_mux u_mux_tap (
    .clk0(tck),
    .clk1(test_clk[0]),
    .select(test_mode),
    .clk_out(tap_clk)
  );

endmodule
