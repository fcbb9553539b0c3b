// Memory BIST of the final netlist, started and read through the TAP
`timescale 1ns/1ps

package tnr_bist_netlist_pkg;

  // Data background from the specification's formula: bit j from the left
  // is (j[0] | ~w[0]) ^ (w[1] & j[1]) ^ ... ^ (w[k] & j[k])
  function automatic logic [63:0] background(input int bits, input int index, input bit invert);
    logic [63:0] pattern;
    int steps;
    bit value;
    pattern = '0;
    steps = (bits == 16) ? 3 : 5;
    for (int j = 0; j < bits; j++) begin
      value = j[0] | ~index[0];
      for (int i = 1; i <= steps; i++) value ^= index[i] & j[i];
      pattern[bits - 1 - j] = value ^ invert;
    end
    return pattern;
  endfunction

endpackage

// Watches one macro at its pins and follows the March C- access by access:
// operation, address, write data and mask, and the word read one cycle
// later. The model's own rule picks the port: A_BIST_* while A_BIST_EN is
// high, the functional pins otherwise.
module tnr_bist_netlist_probe #(
  parameter int WORDS = 512,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input logic            clk,
  input logic            men,
  input logic            bist_clk,
  input logic            bist_en,
  input logic            bist_men,
  input logic            bist_wen,
  input logic            bist_ren,
  input logic [AW-1:0]   bist_addr,
  input logic [BITS-1:0] bist_din,
  input logic [BITS-1:0] bist_bm,
  input logic [BITS-1:0] dout
);

  import tnr_bist_netlist_pkg::*;

  localparam int REPORT_LIMIT = 3;

  string  name;
  int     background_done;
  int     element;
  int     index;
  bit     second;
  bit     down;
  longint writes;
  longint reads;
  longint errors;
  longint functional;
  longint functional_in_bist;
  longint first_cycle;
  longint last_cycle;
  bit              read_pending;
  logic [BITS-1:0] read_expected;
  int              read_address;

  function automatic void error(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BENCH ERROR %s at CLK cycle %0d: %s", name, tnr_bist_netlist_tb.cycle, message);
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    // keep the part between the bench's instance and the macro's
    name = path;
    for (int n = 0; n + 4 <= path.len(); n++) begin
      if (path.substr(n, n + 3) == "dut.") begin
        name = path.substr(n + 4, path.len() - 1);
        break;
      end
    end
    for (int n = 0; n + 6 <= name.len(); n++) begin
      if (name.substr(n, n + 5) == ".u_sra") begin
        name = name.substr(0, n - 1);
        break;
      end
    end
    background_done = 0;
    element = 0;
    index = 0;
    second = 1'b0;
    down = 1'b0;
    writes = 0;
    reads = 0;
    errors = 0;
    functional = 0;
    functional_in_bist = 0;
    first_cycle = -1;
    last_cycle = -1;
    read_pending = 1'b0;
    tnr_bist_netlist_tb.probes++;
  end

  // BIST port
  always @(posedge bist_clk) begin
    if (tnr_bist_netlist_tb.watching) begin
      if ($isunknown(bist_en)) begin
        error("A_BIST_EN unknown");
      end else if (bist_en && $isunknown(bist_men)) begin
        error("A_BIST_MEN unknown");
      end else if (bist_en && bist_men) begin
        access();
      end
      if (bist_en === 1'b1 && men !== 1'b0) functional_in_bist++;
    end
  end

  // functional port, counted only
  always @(posedge clk) begin
    if (tnr_bist_netlist_tb.watching && bist_en === 1'b0 && men !== 1'b0) functional++;
  end

  // read word, one cycle after its read
  always @(negedge bist_clk) begin
    if (read_pending) begin
      if (dout !== read_expected)
        error($sformatf("read of word %0d gave %h, expected %h", read_address, dout, read_expected));
      read_pending = 1'b0;
    end
  end

  task automatic access();
    bit              write_expected;
    bit              invert;
    int              address;
    logic [BITS-1:0] pattern;

    if ($isunknown({bist_wen, bist_ren, bist_addr})) begin
      error($sformatf("unknown control: A_BIST_WEN %b A_BIST_REN %b A_BIST_ADDR %b", bist_wen, bist_ren, bist_addr));
      return;
    end
    if (bist_wen == bist_ren) begin
      error($sformatf("A_BIST_WEN and A_BIST_REN both %b", bist_wen));
      return;
    end
    if (first_cycle < 0) first_cycle = tnr_bist_netlist_tb.cycle;
    last_cycle = tnr_bist_netlist_tb.cycle;

    // expected step
    if (index == 0 && !second) begin
      if (element == 0 || element == 5) down = (int'(bist_addr) == WORDS - 1);
      else down = (element == 3 || element == 4);
    end
    write_expected = (element == 0) || second;
    case (element)
      1, 3: invert = second;
      2, 4: invert = ~second;
      default: invert = 1'b0;
    endcase
    address = down ? WORDS - 1 - index : index;
    pattern = BITS'(background(BITS, background_done, invert));

    if (background_done >= tnr_bist_netlist_tb.last + 1 || (BITS == 16 && background_done >= 16)) begin
      error($sformatf("access after the last background (%s of word %0d)", bist_wen ? "write" : "read", bist_addr));
    end else if (bist_wen != write_expected || int'(bist_addr) != address) begin
      error($sformatf("%s of word %0d, expected %s of word %0d (background %0d, element %0d)",
                      bist_wen ? "write" : "read", bist_addr, write_expected ? "write" : "read", address,
                      background_done, element));
    end else if (bist_wen && (bist_din !== pattern || bist_bm !== '1)) begin
      error($sformatf("write of word %0d: data %h mask %h, expected data %h (background %0d, element %0d)",
                      address, bist_din, bist_bm, pattern, background_done, element));
    end

    if (bist_wen) begin
      writes++;
    end else begin
      reads++;
      read_pending = 1'b1;
      read_expected = pattern;
      read_address = address;
    end

    // next step
    if ((element >= 1 && element <= 4) && !second) begin
      second = 1'b1;
    end else begin
      second = 1'b0;
      index++;
      if (index == WORDS) begin
        index = 0;
        element++;
        if (element == 6) begin
          element = 0;
          background_done++;
        end
      end
    end
  endtask

  // summary, once the bench has read the result
  always @(tnr_bist_netlist_tb.report) begin
    int     expected_backgrounds;
    longint expected_accesses;
    bit     good;
    expected_backgrounds = tnr_bist_netlist_tb.last + 1;
    if (BITS == 16 && expected_backgrounds > 16) expected_backgrounds = 16;
    expected_accesses = 5 * longint'(expected_backgrounds) * WORDS;
    if (background_done != expected_backgrounds || element != 0 || index != 0 || second)
      error($sformatf("march stopped in background %0d, element %0d, word %0d", background_done, element, index));
    if (writes != expected_accesses || reads != expected_accesses)
      error($sformatf("%0d writes and %0d reads, expected %0d each", writes, reads, expected_accesses));
    if (functional_in_bist != 0)
      error($sformatf("A_MEN high in %0d cycles with A_BIST_EN high", functional_in_bist));
    good = (errors == 0);
    $display("  %s %0dx%0d  %0d backgrounds, %0d writes, %0d reads, BIST accesses in CLK cycles %0d to %0d, %0d functional accesses, %0d errors",
             name, WORDS, BITS, background_done, writes, reads, first_cycle, last_cycle, functional, errors);
    tnr_bist_netlist_tb.note_memory(name, good, WORDS, first_cycle, last_cycle);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist tnr_bist_netlist_probe #(.WORDS(512), .BITS(64)) u_probe (
  .clk(A_CLK), .men(A_MEN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN),
  .bist_bm(A_BIST_BM), .dout(A_DOUT)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist tnr_bist_netlist_probe #(.WORDS(256), .BITS(64)) u_probe (
  .clk(A_CLK), .men(A_MEN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN),
  .bist_bm(A_BIST_BM), .dout(A_DOUT)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist tnr_bist_netlist_probe #(.WORDS(256), .BITS(16)) u_probe (
  .clk(A_CLK), .men(A_MEN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN),
  .bist_bm(A_BIST_BM), .dout(A_DOUT)
);

module tnr_bist_netlist_tb;

  import tnr_bist_netlist_pkg::*;

  localparam realtime CLK_HALF = 4.1665;
  localparam realtime TCK_HALF = 20.0;
  localparam int MEMORIES = 18;
  localparam int RST_CYCLES = 8;
  localparam int TRST_CYCLES = 2;
  localparam int SETTLE_CYCLES = 600;
  localparam int BACKGROUND_CYCLES = 5120;
  localparam int OVERHEAD_MAX = 900;
  localparam int TIMEOUT_MARGIN = 20000;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE = 32'h1A31_7001;

  // fail map bits
  string map_names [MEMORIES] = '{
    "u_offset", "u_weight",
    "u_stripe0.u_raw", "u_stripe0.u_feature", "u_stripe0.u_state.g_bank[0]", "u_stripe0.u_state.g_bank[1]",
    "u_stripe1.u_raw", "u_stripe1.u_feature", "u_stripe1.u_state.g_bank[0]", "u_stripe1.u_state.g_bank[1]",
    "u_stripe2.u_raw", "u_stripe2.u_feature", "u_stripe2.u_state.g_bank[0]", "u_stripe2.u_state.g_bank[1]",
    "u_stripe3.u_raw", "u_stripe3.u_feature", "u_stripe3.u_state.g_bank[0]", "u_stripe3.u_state.g_bank[1]"
  };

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

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  // TCK is not a multiple of CLK and starts at an odd phase
  initial begin
    tck = 1'b0;
    #3.7;
    forever #(TCK_HALF) tck = ~tck;
  end

  longint cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // results of the probes
  string  label;
  int     last;
  bit     watching;
  int     probes;
  int     memories_good;
  int     memories_noted;
  longint first_access;
  bit     first_access_equal;
  longint march_span;
  bit     march_span_equal;
  event   report;

  function automatic void note_memory(input string name, input bit good, input int words, input longint first,
                                      input longint last_access);
    memories_noted++;
    if (good) memories_good++;
    if (memories_noted == 1) first_access = first;
    else if (first != first_access) first_access_equal = 1'b0;
    if (words == 512) begin
      if (march_span < 0) march_span = last_access - first + 1;
      else if (last_access - first + 1 != march_span) march_span_equal = 1'b0;
    end
  endfunction

  // TAP, TMS and TDI change on the falling edge and TDO is read on the rising edge
  task automatic tck_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic b;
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
  endtask

  longint capture_cycle;
  longint update_cycle;

  task automatic tap_dr(input int width, input logic [31:0] write_value, output logic [31:0] read_value);
    logic b;
    read_value = '0;
    tck_step(1'b1, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    tck_step(1'b0, 1'b0, b);
    capture_cycle = cycle;
    for (int i = 0; i < width; i++) begin
      tck_step(i == width - 1, write_value[i], b);
      read_value[i] = b;
    end
    tck_step(1'b1, 1'b0, b);
    update_cycle = cycle;
    tck_step(1'b0, 1'b0, b);
  endtask

  // checks
  int fails;

  function automatic void fail(input string message);
    fails++;
    $display("FAIL  bist-netlist %s %s", label, message);
  endfunction

  function automatic string map_text(input logic [17:0] map);
    string text;
    text = "";
    for (int n = 0; n < MEMORIES; n++)
      if (map[n] !== 1'b0) text = {text, (text == "") ? "" : " ", map_names[n]};
    return text;
  endfunction

  // the specification's examples of the backgrounds
  task automatic check_backgrounds();
    struct { int bits; int index; logic [63:0] pattern; } table_rows [] = '{
      '{16, 0, 64'hFFFF}, '{16, 1, 64'h5555}, '{16, 2, 64'hCCCC}, '{16, 3, 64'h6666},
      '{16, 4, 64'hF0F0}, '{16, 15, 64'h6996},
      '{64, 0, 64'hFFFFFFFFFFFFFFFF}, '{64, 1, 64'h5555555555555555}, '{64, 2, 64'hCCCCCCCCCCCCCCCC},
      '{64, 3, 64'h6666666666666666}, '{64, 4, 64'hF0F0F0F0F0F0F0F0}, '{64, 15, 64'h6996699669966996},
      '{64, 16, 64'hFFFF0000FFFF0000}, '{64, 63, 64'h6996966996696996}
    };
    foreach (table_rows[n])
      if (background(table_rows[n].bits, table_rows[n].index, 1'b0) != table_rows[n].pattern)
        fail($sformatf("bench background %0d of %0d bits is %h, the specification has %h", table_rows[n].index,
                       table_rows[n].bits, background(table_rows[n].bits, table_rows[n].index, 1'b0),
                       table_rows[n].pattern));
  endtask

  // hard limit in simulated time, in case the TAP itself hangs
  longint limit_cycles;

  initial begin
    wait (limit_cycles > 0);
    wait (cycle >= limit_cycles);
    fail($sformatf("time-out at CLK cycle %0d", cycle));
    $fatal(1, "BIST of the netlist timed out");
  end

  initial begin
    logic [3:0]  captured;
    logic [31:0] value;
    logic [19:0] status;
    longint      start_cycle;
    longint      march;
    longint      length;
    longint      deadline;
    bit          done;

    rst_n = 1'b1;
    trst_n = 1'b1;
    sclk = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
    watching = 1'b0;
    probes = 0;
    memories_good = 0;
    memories_noted = 0;
    first_access = -1;
    first_access_equal = 1'b1;
    march_span = -1;
    march_span_equal = 1'b1;
    fails = 0;
    limit_cycles = 0;
    if (!$value$plusargs("label=%s", label)) label = "netlist";
    if (!$value$plusargs("last=%d", last)) last = 63;
    if (last < 0 || last > 63) begin
      fail($sformatf("+last=%0d out of range", last));
      $fatal(1, "bad plusarg");
    end
    march = longint'(BACKGROUND_CYCLES) * longint'(last + 1);
    limit_cycles = SETTLE_CYCLES + march + TIMEOUT_MARGIN + 5000;
    check_backgrounds();

    // Both resets fall from high in test mode, where rst_n passes the
    // synchronizers unchanged, so every flop sees a falling edge before the
    // first clock edge. test_mode falls with the resets held.
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #1;
    test_mode = 1'b0;

    // Both resets for their shortest legal length: rst_n for 8 CLK cycles,
    // trst_n for 2 TCK cycles with TMS high, both released on falling edges.
    fork
      begin
        @(negedge tck);
        repeat (TRST_CYCLES) @(negedge tck);
        trst_n = 1'b1;
      end
      begin
        repeat (RST_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(negedge clk);
    watching = 1'b1;

    // IDCODE from Test-Logic-Reset, then BIST_CTRL with start low and high
    @(negedge tck);
    tck_step(1'b0, 1'b0, value[0]);
    tap_dr(32, 32'd0, value);
    if (value !== IDCODE) fail($sformatf("IDCODE %h, expected %h", value, IDCODE));
    tap_ir(IR_BIST_CTRL, captured);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
    tap_dr(7, {25'd0, 6'(last), 1'b0}, value);
    if (value[6:0] !== 7'h7E) fail($sformatf("BIST_CTRL %h after trst_n, expected 7e", value[6:0]));
    tap_dr(7, {25'd0, 6'(last), 1'b1}, value);
    start_cycle = update_cycle;
    $display("BIST of %0d backgrounds started at CLK cycle %0d", last + 1, start_cycle);

    // poll BIST_STATUS back to back
    tap_ir(IR_BIST_STATUS, captured);
    deadline = start_cycle + march + TIMEOUT_MARGIN;
    done = 1'b0;
    status = '0;
    while (!done && cycle < deadline) begin
      tap_dr(20, 32'd0, value);
      status = value[19:0];
      if ($isunknown(status)) begin
        fail($sformatf("BIST_STATUS %b unknown at CLK cycle %0d", status, capture_cycle));
        break;
      end
      done = status[0];
      if (!done && capture_cycle >= start_cycle + 2000 && status[1] !== 1'b1) begin
        fail($sformatf("BIST_STATUS %h at CLK cycle %0d, %0d cycles into the run, not busy", status,
                       capture_cycle, capture_cycle - start_cycle));
        break;
      end
    end
    length = capture_cycle - start_cycle;

    // result
    repeat (4) @(negedge clk);
    -> report;
    #1;
    if (probes != MEMORIES || memories_noted != MEMORIES)
      fail($sformatf("%0d macro models found and %0d reported, expected %0d", probes, memories_noted, MEMORIES));
    if (memories_good != memories_noted)
      fail($sformatf("march wrong at the pins of %0d of %0d memories", memories_noted - memories_good, memories_noted));
    if (!first_access_equal)
      fail("the memories did not start the march in the same CLK cycle");
    if (!march_span_equal || march_span != march)
      fail($sformatf("march of the 512-word memories took %0d cycles at their pins, expected %0d", march_span, march));
    if (!done) begin
      if (!$isunknown(status))
        fail($sformatf("not done after %0d cycles, BIST_STATUS %h", length, status));
    end else begin
      if (status[1] !== 1'b0) fail($sformatf("busy together with done, BIST_STATUS %h", status));
      if (status[19:2] !== 18'd0)
        fail($sformatf("fail map %05h (%s)", status[19:2], map_text(status[19:2])));
      if (length < march || length > march + OVERHEAD_MAX)
        fail($sformatf("done after %0d cycles, expected %0d plus at most %0d", length, march, OVERHEAD_MAX));
    end

    if (fails == 0) begin
      $display("PASS  bist-netlist %s %0d backgrounds, done after %0d CLK cycles (march %0d at the pins), fail map %05h, %0d memories reached",
               label, last + 1, length, march_span, status[19:2], memories_good);
      $finish;
    end else begin
      $display("BIST_STATUS %h after %0d CLK cycles", status, length);
      $fatal(1, "BIST of the netlist failed");
    end
  end

endmodule
