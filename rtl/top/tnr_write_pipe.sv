// Stripe write pipeline. A pixel event waits two cycles for its offset word,
// goes through the INT8 conversion and is written to every stripe whose 84
// columns contain it, so a halo column reaches two stripes in the same cycle.
// Every stripe gets its write from the same stage. The last pixel of a line
// starts a 16-cycle margin count, after which the line counts as in.
module tnr_write_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pix_valid,
  input  logic [8:0]  pix_col,
  input  logic [13:0] pix_data,
  input  logic [2:0]  pix_slot,
  input  logic        pix_last,
  input  logic [1:0]  pix_id,
  input  logic        conv_load,
  input  logic [13:0] act_black,
  input  logic [2:0]  act_shift,
  input  logic [11:0] offset_whole,

  output logic [3:0]  pw_valid,
  output logic [2:0]  pw_slot,
  output logic [6:0]  pw_col [4],
  output logic [7:0]  pw_data,
  output logic [13:0] pw_full,

  output logic        line_valid,
  output logic [1:0]  line_id,
  output logic        idle
);

  // offset read in flight
  logic        s1_valid;
  logic [8:0]  s1_col;
  logic [13:0] s1_data;
  logic [2:0]  s1_slot;
  logic        s1_last;
  logic [1:0]  s1_id;
  logic        s1_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_col <= 9'd0;
      s1_data <= 14'd0;
      s1_slot <= 3'd0;
      s1_last <= 1'b0;
      s1_id <= 2'd0;
      s1_load <= 1'b0;
    end else begin
      s1_valid <= pix_valid;
      s1_col <= pix_col;
      s1_data <= pix_data;
      s1_slot <= pix_slot;
      s1_last <= pix_last;
      s1_id <= pix_id;
      s1_load <= conv_load;
    end
  end

  // stripe membership
  logic [3:0] hit;
  logic [6:0] local_col [4];
  logic [9:0] shifted [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shifted[k] = {1'b0, s1_col} + 10'd2 - 10'(80 * k);
      hit[k] = ({1'b0, s1_col} + 10'd2 >= 10'(80 * k)) && (shifted[k] <= 10'd83);
      local_col[k] = shifted[k][6:0];
    end
  end

  // offset word captured
  logic        s2_valid;
  logic [13:0] s2_data;
  logic [2:0]  s2_slot;
  logic        s2_last;
  logic [1:0]  s2_id;
  logic [3:0]  s2_hit;
  logic [6:0]  s2_col [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_data <= 14'd0;
      s2_slot <= 3'd0;
      s2_last <= 1'b0;
      s2_id <= 2'd0;
      s2_hit <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        s2_col[k] <= 7'd0;
      end
    end else begin
      s2_valid <= s1_valid;
      s2_data <= s1_data;
      s2_slot <= s1_slot;
      s2_last <= s1_last;
      s2_id <= s1_id;
      s2_hit <= hit;
      for (int k = 0; k < 4; k++) begin
        s2_col[k] <= local_col[k];
      end
    end
  end

  // conversion registers of the frame
  logic [13:0] conv_black;
  logic [2:0]  conv_shift;
  logic        s2_load;

  logic        conv_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_load <= 1'b0;
    end else begin
      s2_load <= s1_load;
    end
  end

  tnr_clock_gate u_conv_gate (
    .clk(clk),
    .enable(s2_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(conv_clk)
  );

  always_ff @(posedge conv_clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_black <= 14'd0;
      conv_shift <= 3'd6;
    end else begin
      conv_black <= act_black;
      conv_shift <= act_shift;
    end
  end

  logic signed [7:0] x;

  tnr_int8 u_int8 (
    .clk(clk),
    .pixel(s2_data),
    .offset_whole(offset_whole),
    .black(conv_black),
    .shift(conv_shift),
    .x(x),
    .full(pw_full)
  );

  // corrected value
  logic       s3_valid;
  logic [2:0] s3_slot;
  logic       s3_last;
  logic [1:0] s3_id;
  logic [3:0] s3_hit;
  logic [6:0] s3_col [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_slot <= 3'd0;
      s3_last <= 1'b0;
      s3_id <= 2'd0;
      s3_hit <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        s3_col[k] <= 7'd0;
      end
    end else begin
      s3_valid <= s2_valid;
      s3_slot <= s2_slot;
      s3_last <= s2_last;
      s3_id <= s2_id;
      s3_hit <= s2_hit;
      for (int k = 0; k < 4; k++) begin
        s3_col[k] <= s2_col[k];
      end
    end
  end

  // stripe writes
  logic       pw_last;
  logic [1:0] pw_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 4'd0;
      pw_slot <= 3'd0;
      pw_last <= 1'b0;
      pw_id <= 2'd0;
      for (int k = 0; k < 4; k++) begin
        pw_col[k] <= 7'd0;
      end
    end else begin
      pw_valid <= s3_hit & {4{s3_valid}};
      pw_slot <= s3_slot;
      pw_last <= s3_valid && s3_last;
      pw_id <= s3_id;
      for (int k = 0; k < 4; k++) begin
        pw_col[k] <= s3_col[k];
      end
    end
  end

  assign pw_data = x;

  // line margin
  logic [4:0] margin;
  logic       margin_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= (margin == 5'd1);
    end
  end

  tnr_clock_gate u_margin_gate (
    .clk(clk),
    .enable(pw_last || (margin != 5'd0) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(margin_clk)
  );

  always_ff @(posedge margin_clk or negedge rst_n) begin
    if (!rst_n) begin
      margin <= 5'd0;
      line_id <= 2'd0;
    end else if (pw_last) begin
      margin <= 5'd16;
      line_id <= pw_id;
    end else begin
      margin <= margin - 5'd1;
    end
  end

  assign idle = !s1_valid && !s2_valid && !s3_valid && (pw_valid == 4'd0);

endmodule
