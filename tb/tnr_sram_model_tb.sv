// Our SRAM model against the kit's behavioural core, in lock-step on random access
`timescale 1ns/1ps

module tnr_sram_model_pair #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter int SEED = 1,
  localparam int AW = $clog2(WORDS)
) (
  input  logic clk,
  input  logic bist_clk,
  output int   mismatches,
  output int   accesses
);

  logic            men, wen, ren;
  logic [AW-1:0]   addr;
  logic [BITS-1:0] din, bm;
  logic            bist_en, bist_men, bist_wen, bist_ren;
  logic [AW-1:0]   bist_addr;
  logic [BITS-1:0] bist_din, bist_bm;
  logic [BITS-1:0] kit_dout, own_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(BITS),
    .P_ADDR_WIDTH(AW)
  ) u_kit (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
    .A_DOUT(kit_dout), .A_BM(bm), .A_BIST_CLK(bist_clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  tnr_sram_model #(
    .WORDS(WORDS),
    .BITS(BITS)
  ) u_own (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
    .A_DOUT(own_dout), .A_BM(bm), .A_BIST_CLK(bist_clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int i = 0; i < BITS; i += 32) word[i +: 32] = $urandom;
    return word;
  endfunction

  // mostly full masks, as the design drives them
  function automatic logic [BITS-1:0] random_mask();
    return ($urandom % 4 == 0) ? random_word() : '1;
  endfunction

  // fill both arrays through the functional port
  initial begin
    void'($urandom(SEED));
    mismatches = 0;
    accesses = 0;
    {men, wen, ren, bist_en, bist_men, bist_wen, bist_ren} = '0;
    {addr, din, bm, bist_addr, bist_din, bist_bm} = '0;
    for (int a = 0; a < WORDS; a++) begin
      @(negedge clk);
      {men, wen, ren} = 3'b110;
      addr = AW'(a);
      din = random_word();
      bm = '1;
    end
    @(negedge clk);
    men = 1'b0;
    forever begin
      @(negedge clk);
      {men, wen, ren} = 3'($urandom);
      addr = AW'($urandom);
      din = random_word();
      bm = random_mask();
      accesses++;
    end
  end

  initial begin
    @(negedge bist_clk);
    wait (accesses > 0);
    forever begin
      @(negedge bist_clk);
      {bist_men, bist_wen, bist_ren} = 3'($urandom);
      bist_addr = AW'($urandom);
      bist_din = random_word();
      bist_bm = random_mask();
    end
  end

  // The enable moves at random times, also while a clock is high, so the
  // clock select makes edges of its own in both models. Its times end in
  // 0.05 ns and the samples in 0.27 ns, so neither meets a clock edge.
  initial begin
    wait (accesses > 0);
    #0.05ns;
    forever begin
      #($urandom_range(1, 400) * 0.1ns);
      bist_en = ($urandom % 3 == 0) ? ~bist_en : bist_en;
    end
  end

  initial begin
    #0.27ns;
    forever begin
      #0.5ns;
      if (accesses > 0 && kit_dout !== own_dout) begin
        mismatches++;
        if (mismatches <= 5) $display("%m: A_DOUT %h from the kit, %h from ours at %0t", kit_dout, own_dout, $time);
      end
    end
  end

endmodule

module tnr_sram_model_tb;

  localparam int CYCLES = 200000;

  logic clk = 1'b0;
  logic bist_clk = 1'b0;
  int   mismatches [3];
  int   accesses [3];

  // unrelated clocks
  always #5ns clk = ~clk;
  always #3.7ns bist_clk = ~bist_clk;

  tnr_sram_model_pair #(.WORDS(512), .BITS(64), .SEED(1)) u_pair_512x64 (
    .clk(clk), .bist_clk(bist_clk), .mismatches(mismatches[0]), .accesses(accesses[0]));
  tnr_sram_model_pair #(.WORDS(256), .BITS(64), .SEED(2)) u_pair_256x64 (
    .clk(clk), .bist_clk(bist_clk), .mismatches(mismatches[1]), .accesses(accesses[1]));
  tnr_sram_model_pair #(.WORDS(256), .BITS(16), .SEED(3)) u_pair_256x16 (
    .clk(clk), .bist_clk(bist_clk), .mismatches(mismatches[2]), .accesses(accesses[2]));

  initial begin
    wait (accesses[0] >= CYCLES && accesses[1] >= CYCLES && accesses[2] >= CYCLES);
    foreach (mismatches[i]) $display("pair %0d: %0d cycles, %0d samples differ", i, accesses[i], mismatches[i]);
    if (mismatches[0] + mismatches[1] + mismatches[2] == 0) begin
      $display("PASS  sram-model");
      $finish;
    end else begin
      $display("FAIL  sram-model A_DOUT differs from the kit's model");
      $fatal(1, "A_DOUT differs");
    end
  end

endmodule
