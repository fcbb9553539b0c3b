// Output gather and FIFO. The four stripes' results are registered together,
// packed into one word and queued in 16 entries ahead of a two-word output
// stage. The sequencer pushes a tag
// for each row it starts, and the row's first result (column 2) takes it to
// mark the first word of a frame.
module tnr_output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        res_valid,
  input  logic [6:0]  res_col,
  input  logic [15:0] res_pixel [4],
  input  logic [15:0] res_residual [4],

  // to the residual queue and the sequencer
  output logic        r1_valid,
  output logic [6:0]  r1_col,
  output logic [63:0] r1_residual,

  input  logic        tag_push,
  input  logic        tag_sof,
  input  logic        tag_prev_bad,
  input  logic        flush,

  input  logic        out_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_sof,
  output logic        out_prev_bad,
  output logic [4:0]  fifo_count
);

  // gather, same stage for every stripe
  logic [63:0] r1_pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_col <= 7'd0;
      r1_pixels <= 64'd0;
      r1_residual <= 64'd0;
    end else begin
      r1_valid <= res_valid;
      r1_col <= res_col;
      for (int s = 0; s < 4; s++) begin
        r1_pixels[16*s +: 16] <= {2'b00, res_pixel[s][13:0]};
        r1_residual[16*s +: 16] <= res_residual[s];
      end
    end
  end

  // row tags
  logic [1:0] tag_sof_q [4];
  logic [1:0] tag_head;
  logic [1:0] tag_tail;
  logic [2:0] tag_count;
  logic       tag_pop;
  logic       word_sof;
  logic       word_prev_bad;

  assign tag_pop = r1_valid && (r1_col == 7'd2) && (tag_count != 3'd0);
  assign word_sof = tag_pop && tag_sof_q[tag_head][0];
  assign word_prev_bad = tag_pop && tag_sof_q[tag_head][1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_head <= 2'd0;
      tag_tail <= 2'd0;
      tag_count <= 3'd0;
      for (int n = 0; n < 4; n++) begin
        tag_sof_q[n] <= 2'd0;
      end
    end else if (flush) begin
      tag_head <= 2'd0;
      tag_tail <= 2'd0;
      tag_count <= 3'd0;
    end else begin
      if (tag_push) begin
        tag_sof_q[tag_tail] <= {tag_prev_bad, tag_sof};
        tag_tail <= tag_tail + 2'd1;
      end
      if (tag_pop) begin
        tag_head <= tag_head + 2'd1;
      end
      tag_count <= tag_count + {2'd0, tag_push} - {2'd0, tag_pop};
    end
  end

  // Word queue and a two-word output stage. The stage's words are filled
  // from the queue in turn and offered in turn, and a fill depends only on
  // registered state. So out_ready, which comes 4.2 ns into the cycle,
  // reaches just the two valid bits and the offer pointer, and the port is
  // a two-way mux behind registers.
  logic [65:0] store [16];
  logic [3:0]  rd_ptr;
  logic [3:0]  wr_ptr;
  logic [4:0]  store_count;
  logic [65:0] word_in;
  logic [65:0] stage_word [2];
  logic [1:0]  stage_valid;
  logic        offer_sel;
  logic        fill_sel;
  logic        fill;
  logic        pop;

  assign word_in = {word_prev_bad, word_sof, r1_pixels};
  assign fill = !stage_valid[fill_sel] && (store_count != 5'd0);
  assign out_valid = stage_valid[offer_sel];
  assign {out_prev_bad, out_sof, out_data} = stage_word[offer_sel];
  assign pop = out_valid && out_ready;

  // Each store entry and each stage word loads on a clock gated by its write.
  for (genvar n = 0; n < 16; n++) begin : g_store
    logic        entry_clk;
    logic [65:0] entry;

    tnr_clock_gate u_gate (
      .clk(clk),
      .enable(r1_valid && (wr_ptr == 4'(n))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= word_in;
    end

    assign store[n] = entry;
  end

  for (genvar k = 0; k < 2; k++) begin : g_stage
    logic        word_clk;
    logic [65:0] word;

    tnr_clock_gate u_gate (
      .clk(clk),
      .enable((fill && (fill_sel == 1'(k))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 66'd0;
      end else begin
        word <= store[rd_ptr];
      end
    end

    assign stage_word[k] = word;
  end

  // pointers
  logic write_clk;
  logic read_clk;

  tnr_clock_gate u_write_gate (
    .clk(clk),
    .enable(r1_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  tnr_clock_gate u_read_gate (
    .clk(clk),
    .enable(fill || !rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 4'd0;
    end else begin
      wr_ptr <= wr_ptr + 4'd1;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= 4'd0;
    end else begin
      rd_ptr <= rd_ptr + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= 5'd0;
      stage_valid <= 2'b00;
      offer_sel <= 1'b0;
      fill_sel <= 1'b0;
    end else begin
      if (fill) begin
        stage_valid[fill_sel] <= 1'b1;
        fill_sel <= !fill_sel;
      end
      if (pop) begin
        stage_valid[offer_sel] <= 1'b0;
        offer_sel <= !offer_sel;
      end
      store_count <= store_count + {4'd0, r1_valid} - {4'd0, fill};
    end
  end

  assign fifo_count = store_count + {4'd0, stage_valid[0]} + {4'd0, stage_valid[1]};

  // the sequencer's credit keeps the queue from filling
  // Every flop starts unknown, so the rules are checked only once reset has
  // been seen; this flag exists for the assertions alone.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(r1_valid && (store_count == 5'd16)))
        else $error("tnr_output_fifo: write into a full queue");
    end
  end

endmodule
