// Shift through every scan chain of the routed netlists at the staggered group clocks
`timescale 1ns/1ps

module tnr_scan_shift_tb #(
  parameter bit STRIPE_ONLY = 1'b0
);

  localparam realtime STEP = 20.0;
  localparam realtime PULSE = 10.0;
  localparam realtime READ_AT = 89.0;
  // scan_phase has an output budget of 4.0 ns, so it is valid from 16 ns
  localparam realtime PHASE_VALID = STEP - 4.0;
  localparam int SLOTS = 5;
  localparam int CHAINS = STRIPE_ONLY ? 4 : 20;
  localparam int GROUPS = STRIPE_ONLY ? 1 : 5;
  localparam int PER_GROUP = 4;
  localparam int MAX_SHIFTS = 8192;
  localparam int WINDOW = 64;

  logic        clk;
  logic        rst_n;
  logic        sclk;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;
  wire         scan_phase;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;

  // design under test
  if (STRIPE_ONLY) begin : level
    tnr_stripe dut (
      .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
      .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]),
      .bist_clear(1'b0), .bist_en(1'b0), .bist_inv(1'b0), .bist_valid(1'b0), .bist_write(1'b0),
      .bist_addr(9'd0), .bist_bg(6'd0), .bist_fail(),
      .cmd_c1_pad(1'b0), .cmd_feat_pad0(1'b0), .cmd_raw_pad0(1'b0), .cmd_raw_pad2(1'b0),
      .cmd_state_valid(1'b0), .cmd_valid(1'b0), .cmd_wb_en(1'b0), .cmd_block_row(6'd0),
      .cmd_col(7'd0), .cmd_feat_slot(2'd0), .cmd_op(2'd0), .cmd_raw_slot0(3'd0),
      .cmd_raw_slot1(3'd0), .cmd_raw_slot2(3'd0), .cmd_row_phase(2'd0), .cmd_step(7'd0),
      .cmd_wb_block_row(6'd0), .cmd_weight(64'd0),
      .edge_east(1'b0), .edge_west(1'b0),
      .pw_valid(1'b0), .pw_col(7'd0), .pw_data(8'd0), .pw_slot(3'd0),
      .res_valid(), .res_col(), .res_pixel(), .res_residual()
    );
    assign scan_out[19:4] = '0;
    assign scan_phase = 1'b0;
  end else begin : level
    tnr_top dut (
      .clk(clk), .rst_n(rst_n), .sclk(sclk),
      .in_valid(1'b0), .in_data(16'd0),
      .out_valid(), .out_ready(1'b1), .out_data(), .out_sof(), .out_prev_bad(),
      .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
      .scan_phase(scan_phase),
      .tck(tck), .tms(tms), .tdi(tdi), .tdo(), .trst_n(trst_n)
    );
  end

  // run state
  int         step;
  int         slot;
  realtime    step_start;
  bit         shifting;
  int         shifts [GROUPS];
  int         reads [CHAINS];
  logic [MAX_SHIFTS-1:0] fed [CHAINS];
  logic [MAX_SHIFTS-1:0] seen [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int         length [CHAINS];
  int         errors;
  int         phase_samples;
  int         phase_errors;
  string      phase_first;
  int         slot_errors [CHAINS];
  realtime    latest [CHAINS];
  int         level_flops [2];
  int         level_problems [2];
  int         chain_shifts [2][PER_GROUP];
  int         chain_falling [2][PER_GROUP];
  string      slot_first [CHAINS];

  function automatic int group_of(input int chain);
    return STRIPE_ONLY ? 0 : chain / PER_GROUP;
  endfunction

  function automatic bit group_exists(input int group);
    return group < GROUPS;
  endfunction

  function automatic void report(input bit pass, input string text);
    $display("%s  scan-shift %s%s", pass ? "PASS" : "FAIL", STRIPE_ONLY ? "stripe " : "", text);
    if (!pass) errors++;
  endfunction

  // A different 32-bit Galois LFSR (taps 32, 22, 2, 1) for every chain
  function automatic logic next_bit(input int chain);
    logic value = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (value ? 32'h8020_0003 : 32'h0);
    return value;
  endfunction

  // Group g's chains get bit n for the 20 ns around the group's nth rising
  // edge and X for the other 80 ns. This is narrower than the tester's
  // window (one falling edge to the next), so that a chain clocked in any
  // other slot takes X.
  task automatic drive_bit(input int group);
    for (int c = 0; c < CHAINS; c++) begin
      if (group_of(c) == group) begin
        if (shifts[group] >= MAX_SHIFTS) begin
          scan_in[c] = 1'b0;
        end else begin
          fed[c][shifts[group]] = next_bit(c);
          scan_in[c] = fed[c][shifts[group]];
        end
      end
    end
  endtask

  task automatic drive_x(input int group);
    for (int c = 0; c < CHAINS; c++)
      if (group_of(c) == group) scan_in[c] = 1'bx;
  endtask

  // The smallest delay at which the last WINDOW outputs repeat the bits fed in
  function automatic int find_length(input int chain, input int last);
    if (last < WINDOW - 1 || $isunknown(seen[chain][last -: WINDOW])) return 0;
    for (int delay = 1; last - WINDOW + 1 - delay + 1 >= 0; delay++)
      if (seen[chain][last -: WINDOW] === fed[chain][last - delay + 1 -: WINDOW]) return delay;
    return 0;
  endfunction

  task automatic read_group(input int group);
    int n;
    if (!group_exists(group) || shifts[group] == 0) return;
    n = shifts[group] - 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (group_of(c) == group && n < MAX_SHIFTS) begin
        seen[c][n] = scan_out[c];
        reads[c] = n + 1;
        if (length[c] == 0) length[c] = find_length(c, n);
      end
    end
  endtask

  function automatic void check_phase(input string when);
    logic expected;
    if (STRIPE_ONLY) return;
    expected = shifting && slot == 0;
    phase_samples++;
    if (scan_phase !== expected) begin
      if (phase_errors == 0)
        phase_first = $sformatf("%s of shift step %0d: %b, expected %b", when, step, scan_phase, expected);
      phase_errors++;
    end
  endfunction

  // scan_out moves only in the SCLK cycle of its own group's rising edge
  for (genvar c = 0; c < CHAINS; c++) begin : out_slot
    always @(scan_out[c]) begin
      if (shifting && (slot != group_of(c) || $realtime - step_start >= STEP)) begin
        if (slot_errors[c] == 0)
          slot_first[c] = $sformatf("at %0.1f ns in slot %0d", $realtime, slot);
        slot_errors[c]++;
      end else if (shifting && $realtime - step_start > latest[c]) begin
        latest[c] = $realtime - step_start;
      end
    end
  end

  // Enough shifts to fill each chain and then check a chain length plus 100 bits
  function automatic bit chains_done();
    for (int c = 0; c < CHAINS; c++)
      if (length[c] == 0 || reads[c] - (length[c] - 1) < length[c] + 100) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_chain(input int chain);
    int wrong = 0;
    int unknown = 0;
    int first = -1;
    int checked = 0;
    int size = length[chain];
    int expected = chain_shifts[level_of(chain)][chain % PER_GROUP];
    bit pass = 1'b1;

    if (slot_errors[chain] != 0) begin
      report(1'b0, $sformatf("chain %0d scan_out changed %0d times outside group %0d's slot, first %s",
                             chain, slot_errors[chain], group_of(chain), slot_first[chain]));
      pass = 1'b0;
    end
    if (size == 0) begin
      report(1'b0, $sformatf("chain %0d no length found in %0d shifts", chain, reads[chain]));
      return;
    end

    checked = reads[chain] - (size - 1);
    for (int n = size - 1; n < reads[chain]; n++) begin
      if (seen[chain][n] !== fed[chain][n - size + 1]) begin
        if (first < 0) first = n;
        wrong++;
        if ($isunknown(seen[chain][n])) unknown++;
      end
    end
    if (wrong != 0) begin
      report(1'b0, $sformatf("chain %0d length %0d, %0d of %0d bits wrong (%0d unknown), first at shift %0d",
                             chain, size, wrong, checked, unknown, first));
      pass = 1'b0;
    end
    if (checked < size + 100) begin
      report(1'b0, $sformatf("chain %0d length %0d, only %0d bits checked", chain, size, checked));
      pass = 1'b0;
    end
    if (size != expected) begin
      report(1'b0, $sformatf("chain %0d length %0d, netlist gives %0d shifts", chain, size, expected));
      pass = 1'b0;
    end
    if (pass) begin
      report(1'b1, $sformatf("chain %0d length %0d", chain, size));
      $display("chain %0d: %0d bits checked from shift %0d, group %0d, %0d flops on the falling edge, scan_out settled %0.3f ns after the edge",
               chain, checked, size - 1, group_of(chain), chain_falling[level_of(chain)][chain % PER_GROUP], latest[chain]);
    end
  endfunction

  // Expected shifts of every chain and the scan flops of each level, as the
  // netlist script counts them
  function automatic bit netlist_counts();
    string level_name;
    int value;
    bit found = 1'b1;
    for (int level = 0; level < 2; level++) begin
      level_name = level == 0 ? "top" : "stripe";
      if (level == 0 && STRIPE_ONLY) continue;
      found &= $value$plusargs({level_name, "_flops=%d"}, value);
      level_flops[level] = value;
      found &= $value$plusargs({level_name, "_problems=%d"}, value);
      level_problems[level] = value;
      for (int c = 0; c < PER_GROUP; c++) begin
        found &= $value$plusargs({level_name, $sformatf("_chain%0d=%%d", c)}, value);
        chain_shifts[level][c] = value;
        found &= $value$plusargs({level_name, $sformatf("_falling%0d=%%d", c)}, value);
        chain_falling[level][c] = value;
      end
    end
    return found;
  endfunction

  function automatic int level_of(input int chain);
    return (STRIPE_ONLY || chain >= PER_GROUP) ? 1 : 0;
  endfunction

  // The chains of a group hold every scan flop of its netlist
  function automatic void check_flops(input int group, input string name);
    int total = 0;
    int level = STRIPE_ONLY ? 1 : (group == 0 ? 0 : 1);
    for (int c = 0; c < CHAINS; c++)
      if (group_of(c) == group) total += length[c] + chain_falling[level][c % PER_GROUP];
    if (total == level_flops[level])
      report(1'b1, {name, $sformatf("flops %0d", total)});
    else
      report(1'b0, {name, $sformatf("flops %0d in chains, netlist has %0d", total, level_flops[level])});
  endfunction

  initial begin
    int longest;
    int max_steps;

    errors = 0;
    if (!netlist_counts()) begin
      report(1'b0, "setup netlist counts missing from the plusargs");
      $fatal(1, "no netlist counts");
    end

    // Room for chains up to 1.5 times the balanced length before giving up
    longest = ((level_flops[0] > level_flops[1] ? level_flops[0] : level_flops[1]) + PER_GROUP - 1) / PER_GROUP;
    max_steps = SLOTS * (3 * longest + 100) + 2 * SLOTS;
    if (max_steps > SLOTS * (MAX_SHIFTS - 1)) max_steps = SLOTS * (MAX_SHIFTS - 1);

    step = 0;
    slot = 0;
    step_start = 0;
    shifting = 1'b0;
    phase_samples = 0;
    phase_errors = 0;
    for (int g = 0; g < GROUPS; g++) shifts[g] = 0;
    for (int c = 0; c < CHAINS; c++) begin
      reads[c] = 0;
      length[c] = 0;
      slot_errors[c] = 0;
      latest[c] = 0;
      fed[c] = 'x;
      seen[c] = 'x;
      lfsr[c] = 32'h1D87_2B41 ^ (32'(c + 1) * 32'h9E37_79B9);
    end

    // stopped clocks, both resets released, shift-mode selects off
    clk = 1'b0;
    sclk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    scan_in = 'x;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #100;

    // One capture cycle loads the ring with slot 0
    if (!STRIPE_ONLY) begin
      sclk = 1'b1;
      #(PULSE) sclk = 1'b0;
      #(STEP - PULSE);
      check_phase("capture");
    end

    // scan_en rises with SCLK stopped low, and the first bits are driven
    #(STEP) scan_en = 1'b1;
    #(STEP) drive_bit(0);
    #(STEP);

    shifting = 1'b1;
    for (step = 0; step < max_steps && !chains_done(); step++) begin
      slot = step % SLOTS;
      step_start = $realtime;
      if (STRIPE_ONLY) begin
        if (slot == 0) clk = 1'b1;
      end else begin
        sclk = 1'b1;
      end
      if (group_exists(slot)) shifts[slot]++;

      #(READ_AT - 4 * STEP) read_group((slot + 1) % SLOTS);
      #(PULSE - (READ_AT - 4 * STEP));
      clk = 1'b0;
      sclk = 1'b0;
      if (group_exists(slot)) drive_x(slot);
      if (group_exists((slot + 1) % SLOTS)) drive_bit((slot + 1) % SLOTS);
      #(PHASE_VALID - PULSE) check_phase("valid time");
      #(STEP - PHASE_VALID - 1) check_phase("end");
      #1;
    end
    shifting = 1'b0;

    // results
    $display("shift steps %0d (%0d SCLK cycles of 20 ns), %0d shifts of group 0", step, step, shifts[0]);
    for (int c = 0; c < CHAINS; c++) check_chain(c);
    for (int level = STRIPE_ONLY; level < 2; level++)
      if (level_problems[level] != 0)
        report(1'b0, $sformatf("%s netlist has %0d chain problems", level == 0 ? "top" : "stripe", level_problems[level]));
    if (STRIPE_ONLY) begin
      check_flops(0, "");
    end else begin
      check_flops(0, "top ");
      for (int g = 1; g < GROUPS; g++) check_flops(g, $sformatf("stripe%0d ", g - 1));
      if (phase_errors == 0)
        report(1'b1, $sformatf("scan_phase %0d samples", phase_samples));
      else
        report(1'b0, $sformatf("scan_phase %0d of %0d samples wrong, first %s", phase_errors, phase_samples, phase_first));
    end

    if (errors == 0) begin
      report(1'b1, $sformatf("all %0d chains", CHAINS));
      $finish;
    end else begin
      report(1'b0, $sformatf("%0d errors", errors));
      $fatal(1, "scan shift failed");
    end
  end

endmodule
