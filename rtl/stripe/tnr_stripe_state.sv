// Block state banks, which also keep the corrected 14-bit pixels of the
// stripe's own columns. Every other access has a fixed place in the
// schedule: the state read at step 10, the write-back read and write at
// steps 20 and 30 and the full-precision read at step 40 of a pixel, and the
// block-sum update in stages 5 and 8 of the output step of a block's last
// pixel, so no two of them meet in one bank. A block's sum over its four
// pixels of a row is kept in registers until then. Pixel pairs come with the
// input and take the first free cycle of bank 0.
module tnr_stripe_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // stage 1 command
  input  logic        pixel,
  input  logic        output_step,
  input  logic [6:0]  step,
  input  logic [6:0]  column,
  input  logic [2:0]  slot,
  input  logic [5:0]  block_row,
  input  logic [1:0]  row_phase,
  input  logic        wb_en,
  input  logic [5:0]  wb_block_row,

  // pixel writes, registered at the stripe edge
  input  logic        pw_valid,
  input  logic [2:0]  pw_slot,
  input  logic [6:0]  pw_col,
  input  logic [13:0] pw_full,

  // stage 4 output pixel
  input  logic        out_valid,
  input  logic [6:0]  out_col,
  input  logic [27:0] out_b,

  // stage 4 state of the pixel's block, and the pixel's corrected value
  output logic [27:0] state,
  output logic [13:0] full,

  // BIST, registered at the stripe edge
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [5:0]  bist_bg,
  input  logic        bist_inv,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  // stage 1 decode
  logic [4:0] block;
  logic [8:0] state_addr;
  logic [8:0] wb_state_addr;
  logic       state_read1;
  logic       wb_read1;
  logic       wb_write1;

  assign block = 5'((column - 7'd2) >> 2);
  assign state_addr = 9'(block_row[5:1]) * 9'd10 + 9'(block[4:1]);
  assign wb_state_addr = 9'(wb_block_row[5:1]) * 9'd10 + 9'(block[4:1]);
  assign state_read1 = pixel && (step == 7'd10);
  assign wb_read1 = pixel && (step == 7'd20) && wb_en && (column[1:0] == 2'd2);
  assign wb_write1 = pixel && (step == 7'd30) && wb_en && (column[1:0] == 2'd2);

  logic [6:0] full_index;
  logic       full_read1;

  assign full_index = column - 7'd2;
  assign full_read1 = pixel && (step == 7'd40);

  // stage 2 requests
  logic       state_read;
  logic       state_bank;
  logic [8:0] state_read_addr;
  logic       wb_read;
  logic       wb_write;
  logic       wb_bank;
  logic [4:0] wb_read_block;
  logic [8:0] wb_write_addr;
  logic       wb_half;
  logic       full_read;
  logic [8:0] full_read_addr;
  logic [1:0] full_lane2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read <= 1'b0;
      wb_read <= 1'b0;
      wb_write <= 1'b0;
      full_read <= 1'b0;
    end else begin
      state_read <= state_read1;
      wb_read <= wb_read1;
      wb_write <= wb_write1;
      full_read <= full_read1;
    end
  end

  always_ff @(posedge clk) begin
    full_read_addr <= 9'd320 + 9'(slot) * 9'd20 + 9'(full_index[6:2]);
    full_lane2 <= full_index[1:0];
  end

  // full-precision pixel pairs of the stripe's own columns
  logic [6:0]  pair_index;
  logic        own_column;
  logic        pair_done;
  logic [13:0] even_pixel;
  logic        pair_waiting;
  logic        pair_issue;
  logic [8:0]  pair_addr;
  logic        pair_high;
  logic [31:0] pair_data;

  assign pair_index = pw_col - 7'd2;
  assign own_column = pw_valid && (pw_col >= 7'd2) && (pw_col <= 7'd81);
  assign pair_done = own_column && pw_col[0];

  logic even_clk;
  logic pair_clk;

  tnr_clock_gate u_even_gate (
    .clk(clk),
    .enable(own_column && !pw_col[0]),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  tnr_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_done),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pixel <= pw_full;
  end

  always_ff @(posedge pair_clk) begin
    pair_addr <= 9'd320 + 9'(pw_slot) * 9'd20 + 9'(pair_index[6:2]);
    pair_high <= pair_index[1];
    pair_data <= {2'b00, pw_full, 2'b00, even_pixel};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_waiting <= 1'b0;
    end else if (pair_done) begin
      pair_waiting <= 1'b1;
    end else if (pair_issue) begin
      pair_waiting <= 1'b0;
    end
  end

  logic state_half2;

  always_ff @(posedge clk) begin
    state_bank <= block_row[0];
    state_read_addr <= state_addr;
    state_half2 <= block[0];
    wb_bank <= wb_block_row[0];
    wb_read_block <= block;
    wb_write_addr <= wb_state_addr;
    wb_half <= block[0];
  end

  // bank and phase of the output step, carried to stage 5
  logic       out_bank2;
  logic       out_bank3;
  logic       out_bank4;
  logic       out_phase0_2;
  logic       out_phase0_3;
  logic       out_phase0_4;

  always_ff @(posedge clk) begin
    out_bank2 <= block_row[0];
    out_phase0_2 <= (row_phase == 2'd0);
    out_bank3 <= out_bank2;
    out_phase0_3 <= out_phase0_2;
    out_bank4 <= out_bank3;
    out_phase0_4 <= out_phase0_3;
  end

  // block sums of the current row, stage 5
  logic        flush5_valid;
  logic        flush5_first;
  logic        flush5_last;
  logic [27:0] flush5_b;
  logic [4:0]  flush5_block;
  logic        flush5_bank;
  logic        flush5_phase0;
  logic [35:0] block_acc;
  logic        output_step2;
  logic        output_step3;
  logic        output_step4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_step2 <= 1'b0;
      output_step3 <= 1'b0;
      output_step4 <= 1'b0;
      flush5_valid <= 1'b0;
    end else begin
      output_step2 <= output_step;
      output_step3 <= output_step2;
      output_step4 <= output_step3;
      flush5_valid <= output_step4 && out_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush5_first <= (out_col[1:0] == 2'd2);
    flush5_last <= (out_col[1:0] == 2'd1);
    flush5_b <= out_b;
    flush5_block <= 5'((out_col - 7'd2) >> 2);
    flush5_bank <= out_bank4;
    flush5_phase0 <= out_phase0_4;
  end

  logic acc_clk;

  tnr_clock_gate u_acc_gate (
    .clk(clk),
    .enable(flush5_valid),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (flush5_first) begin
        block_acc[9*n +: 9] <= 9'(flush5_b[7*n +: 7]);
      end else begin
        block_acc[9*n +: 9] <= block_acc[9*n +: 9] + 9'(flush5_b[7*n +: 7]);
      end
    end
  end

  // block-sum update, read in stage 5 and write in stage 8
  logic       sum_read;
  logic       flush6;
  logic       flush7;
  logic       flush8;
  logic       flush6_bank;
  logic       flush7_bank;
  logic       flush8_bank;
  logic [4:0] flush6_block;
  logic [4:0] flush7_block;
  logic [4:0] flush8_block;
  logic       flush6_phase0;
  logic       flush7_phase0;
  logic [63:0] sum_data;
  logic [63:0] old_sum;

  assign sum_read = flush5_valid && flush5_last && !flush5_phase0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush6 <= 1'b0;
      flush7 <= 1'b0;
      flush8 <= 1'b0;
    end else begin
      flush6 <= flush5_valid && flush5_last;
      flush7 <= flush6;
      flush8 <= flush7;
    end
  end

  always_ff @(posedge clk) begin
    flush6_bank <= flush5_bank;
    flush6_block <= flush5_block;
    flush6_phase0 <= flush5_phase0;
    flush7_bank <= flush6_bank;
    flush7_block <= flush6_block;
    flush7_phase0 <= flush6_phase0;
    flush8_bank <= flush7_bank;
    flush8_block <= flush7_block;
  end

  // The first row of a block row writes its sums without reading the old
  // word, which is never initialized.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      sum_data[16*n +: 16] <= (flush7_phase0 ? 16'd0 : old_sum[16*n +: 16]) + 16'(block_acc[9*n +: 9]);
    end
  end

  // write-back means, taken from the read at step 20
  logic [31:0] wb_mean;
  logic [63:0] wb_sum;

  // bank ports
  logic [63:0] rdata [2];
  logic [63:0] captured [2];
  logic [1:0]  blocked;
  logic [1:0]  bist_on;
  logic [1:0]  scheduled;
  logic [1:0]  mem_req;
  logic [1:0]  mem_we;
  logic [8:0]  mem_addr [2];
  logic [63:0] mem_wdata [2];
  logic [63:0] mem_wmask [2];
  logic [2:0]  request_count [2];
  logic        bist_take;
  logic        bist_read;
  logic [63:0] bist_pattern;

  assign bist_take = bist_valid;

  tnr_background #(
    .BITS(64)
  ) u_background (
    .index(bist_bg),
    .invert(bist_inv),
    .pattern(bist_pattern)
  );

  // A waiting pair takes bank 0 in the first cycle with no scheduled access.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      scheduled[b] = (state_read && (state_bank == b[0])) || (wb_read && (wb_bank == b[0]))
                     || (wb_write && (wb_bank == b[0])) || (sum_read && (flush5_bank == b[0]))
                     || (flush8 && (flush8_bank == b[0])) || (full_read && (b == 0));
    end
  end

  assign pair_issue = pair_waiting && !scheduled[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic sr;
      logic wr;
      logic ww;
      logic fr;
      logic fw;
      sr = state_read && (state_bank == b[0]);
      wr = wb_read && (wb_bank == b[0]);
      ww = wb_write && (wb_bank == b[0]);
      fr = sum_read && (flush5_bank == b[0]);
      fw = flush8 && (flush8_bank == b[0]);
      request_count[b] = 3'(sr) + 3'(wr) + 3'(ww) + 3'(fr) + 3'(fw) + 3'(full_read && (b == 0));
      mem_req[b] = scheduled[b] || ((b == 0) && pair_issue);
      mem_we[b] = ww || fw || ((b == 0) && pair_issue);
      if ((b == 0) && full_read) begin
        mem_addr[b] = full_read_addr;
        mem_wdata[b] = sum_data;
        mem_wmask[b] = {64{1'b1}};
      end else if ((b == 0) && pair_issue) begin
        mem_addr[b] = pair_addr;
        mem_wdata[b] = {pair_data, pair_data};
        mem_wmask[b] = pair_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else if (fw) begin
        mem_addr[b] = 9'd300 + 9'(flush8_block);
        mem_wdata[b] = sum_data;
        mem_wmask[b] = {64{1'b1}};
      end else if (ww) begin
        mem_addr[b] = wb_write_addr;
        mem_wdata[b] = {wb_mean, wb_mean};
        mem_wmask[b] = wb_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else if (fr) begin
        mem_addr[b] = 9'd300 + 9'(flush5_block);
        mem_wdata[b] = sum_data;
        mem_wmask[b] = {64{1'b1}};
      end else if (wr) begin
        mem_addr[b] = 9'd300 + 9'(wb_read_block);
        mem_wdata[b] = sum_data;
        mem_wmask[b] = {64{1'b1}};
      end else begin
        mem_addr[b] = state_read_addr;
        mem_wdata[b] = sum_data;
        mem_wmask[b] = {64{1'b1}};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tnr_sram #(
      .WORDS(512),
      .BITS(64)
    ) u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .req(mem_req[b]),
      .we(mem_we[b]),
      .addr(mem_addr[b]),
      .wdata(mem_wdata[b]),
      .wmask(mem_wmask[b]),
      .rdata(rdata[b]),
      .bist_en_req(bist_en),
      .bist_req(bist_take),
      .bist_we(bist_write),
      .bist_addr(bist_addr),
      .bist_wdata(bist_pattern),
      .bist_on(bist_on[b]),
      .blocked(blocked[b])
    );
  end

  // capture, straight from the macro pins
  logic       bist_issued;

  assign bist_read = bist_take && !bist_write && (bist_on == 2'b11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_issued <= 1'b0;
    end else begin
      bist_issued <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      captured[b] <= rdata[b];
    end
  end

  // consumers of the captured words
  logic state_bank3;
  logic state_bank4;
  logic state_half3;
  logic state_half4;
  logic wb_read3;
  logic wb_read4;
  logic wb_bank3;
  logic wb_bank4;
  logic [31:0] state_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_read3 <= 1'b0;
      wb_read4 <= 1'b0;
    end else begin
      wb_read3 <= wb_read;
      wb_read4 <= wb_read3;
    end
  end

  always_ff @(posedge clk) begin
    state_bank3 <= state_bank;
    state_bank4 <= state_bank3;
    state_half3 <= state_half2;
    state_half4 <= state_half3;
    wb_bank3 <= wb_bank;
    wb_bank4 <= wb_bank3;
  end

  assign state_word = state_half4 ? captured[state_bank4][63:32] : captured[state_bank4][31:0];

  logic [1:0] full_lane3;
  logic [1:0] full_lane4;

  always_ff @(posedge clk) begin
    full_lane3 <= full_lane2;
    full_lane4 <= full_lane3;
  end

  assign full = captured[0][16*full_lane4 +: 14];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      state[7*n +: 7] = state_word[8*n +: 7];
    end
  end

  assign wb_sum = captured[wb_bank4];
  assign old_sum = captured[flush7_bank];

  // mean of 16 pixels
  logic mean_clk;

  tnr_clock_gate u_mean_gate (
    .clk(clk),
    .enable(wb_read4),
    .test_enable(scan_en),
    .gated_clk(mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    for (int n = 0; n < 4; n++) begin
      wb_mean[8*n +: 8] <= wb_sum[16*n + 4 +: 8];
    end
  end

  // BIST compare, aligned with the capture registers
  logic       check;
  logic [5:0] bg1;
  logic [5:0] bg2;
  logic       inv1;
  logic       inv2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 1'b0;
      bg1 <= 6'd0;
      bg2 <= 6'd0;
      inv1 <= 1'b0;
      inv2 <= 1'b0;
    end else begin
      check <= bist_issued;
      bg1 <= bist_bg;
      bg2 <= bg1;
      inv1 <= bist_inv;
      inv2 <= inv1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_compare
    tnr_bist_compare #(
      .BITS(64)
    ) u_compare (
      .clk(clk),
      .rst_n(rst_n),
      .clear(bist_clear),
      .check(check),
      .index(bg2),
      .invert(inv2),
      .rdata_q(captured[b]),
      .fail(bist_fail[b])
    );
  end

  // Every flop starts unknown, so the rules are checked only once reset has
  // been seen; this flag exists for the assertions alone.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !test_mode) begin
      for (int b = 0; b < 2; b++) begin
        assert (request_count[b] <= 3'd1)
          else $error("tnr_stripe_state: two accesses to bank %0d in one cycle", b);
        assert (!(mem_req[b] && (blocked[b] || bist_on[b])))
          else $error("tnr_stripe_state: access to bank %0d during BIST", b);
      end
      assert (!(pair_done && pair_waiting && !pair_issue))
        else $error("tnr_stripe_state: a pixel pair found the last pair still waiting");
    end
  end

endmodule
