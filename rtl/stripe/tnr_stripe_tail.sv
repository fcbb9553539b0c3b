// Gate, blend and output layer over the pixels behind conv2. Each pixel
// owns one entry of a four-entry context ring, indexed by a group counter
// that steps at every step 83, so gate, blend and output find pixels p-1,
// p-2 and p-3 without moving data. The tail groups follow each other with
// no gap, so h and g reach their entries one cycle too late for the next
// gate and blend there, and both are forwarded to the operands.
module tnr_stripe_tail (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stage 1 command
  input  logic         pixel_start,
  input  logic         pixel_state,
  input  logic         pixel_full,
  input  logic         pixel_h,
  input  logic         tail_start,
  input  logic         gate,
  input  logic         blend,
  input  logic         output_step,
  input  logic [6:0]   column,
  input  logic         state_valid,

  // start of a memory test run
  input  logic         bist_clear,

  // stage 4 and 8 pixel data
  input  logic [7:0]   centre,
  input  logic [27:0]  state,
  input  logic [13:0]  full,
  input  logic [55:0]  h_result,

  // parameters
  input  logic [15:0]  gbias,
  input  logic [3:0]   gshift,
  input  logic [15:0]  obias,
  input  logic [3:0]   oshift,
  input  logic [13:0]  black,
  input  logic [2:0]   shift,

  // lanes: stage 4 operands, stage 6 products
  output logic [71:0]  operand_b,
  output logic         use_g,
  output logic [8:0]   g_operand,
  input  logic [143:0] product,

  // stage 4 output pixel for the block sums
  output logic         out_valid,
  output logic [6:0]   out_col,
  output logic [27:0]  out_b,

  // stage 12 results
  output logic         res_valid,
  output logic [6:0]   res_col,
  output logic [15:0]  res_pixel,
  output logic [15:0]  res_residual
);

  // group counter
  logic [1:0] group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 2'd0;
    end else if (output_step) begin
      group <= group + 2'd1;
    end
  end

  // step pipeline
  logic [8:2] gate_q;
  logic [6:2] blend_q;
  logic [4:2] out_q;
  logic [4:2] start_q;
  logic [4:2] state_q;
  logic [4:2] full_q;
  logic [8:2] h_q;
  logic [4:2] empty_q;
  logic [1:0]  gate_index [8:2];
  logic [1:0]  blend_index [6:2];
  logic [1:0]  out_index [4:2];
  logic [1:0]  pixel_index [8:2];
  logic [6:0]  column_q [4:2];
  logic [8:2]  state_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q <= '0;
      blend_q <= '0;
      out_q <= '0;
      start_q <= '0;
      state_q <= '0;
      full_q <= '0;
      h_q <= '0;
      empty_q <= '0;
    end else begin
      gate_q <= {gate_q[7:2], gate};
      blend_q <= {blend_q[5:2], blend};
      out_q <= {out_q[3:2], output_step};
      start_q <= {start_q[3:2], pixel_start};
      state_q <= {state_q[3:2], pixel_state};
      full_q <= {full_q[3:2], pixel_full};
      h_q <= {h_q[7:2], pixel_h};
      empty_q <= {empty_q[3:2], tail_start};
    end
  end

  always_ff @(posedge clk) begin
    gate_index[2] <= group - 2'd1;
    blend_index[2] <= group - 2'd2;
    out_index[2] <= group - 2'd3;
    pixel_index[2] <= group;
    column_q[2] <= column;
    state_valid_q <= {state_valid_q[7:2], state_valid};
    for (int s = 3; s <= 8; s++) begin
      gate_index[s] <= gate_index[s-1];
      pixel_index[s] <= pixel_index[s-1];
    end
    for (int s = 3; s <= 6; s++) begin
      blend_index[s] <= blend_index[s-1];
    end
    out_index[3] <= out_index[2];
    out_index[4] <= out_index[3];
    column_q[3] <= column_q[2];
    column_q[4] <= column_q[3];
  end

  // context ring
  logic        ctx_valid [4];
  logic [6:0]  ctx_col [4];
  logic [7:0]  ctx_x [4];
  logic [27:0] ctx_s [4];
  logic [13:0] ctx_full [4];
  logic [55:0] ctx_h [4];
  logic [7:0]  ctx_g [4];
  logic [27:0] ctx_b [4];
  logic [7:0]  g_value;
  logic [27:0] b_value;

  // A memory test run can cut a row before its tail groups have emptied the
  // ring, so the run's start drops every entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        ctx_valid[e] <= 1'b0;
      end
    end else if (bist_clear) begin
      for (int e = 0; e < 4; e++) begin
        ctx_valid[e] <= 1'b0;
      end
    end else if (start_q[4]) begin
      ctx_valid[pixel_index[4]] <= 1'b1;
    end else if (empty_q[4]) begin
      ctx_valid[pixel_index[4]] <= 1'b0;
    end
  end

  // Each entry's fields load on clocks gated by the step that writes them.
  for (genvar e = 0; e < 4; e++) begin : g_ctx
    logic [5:0]  load;
    logic [5:0]  load_clk;
    logic [6:0]  entry_col;
    logic [7:0]  entry_x;
    logic [27:0] entry_s;
    logic [13:0] entry_full;
    logic [55:0] entry_h;
    logic [7:0]  entry_g;
    logic [27:0] entry_b;

    assign load[0] = start_q[4] && (pixel_index[4] == 2'(e));
    assign load[1] = state_q[4] && (pixel_index[4] == 2'(e));
    assign load[2] = full_q[4] && (pixel_index[4] == 2'(e));
    assign load[3] = h_q[8] && (pixel_index[8] == 2'(e));
    assign load[4] = gate_q[8] && (gate_index[8] == 2'(e));
    assign load[5] = blend_q[6] && (blend_index[6] == 2'(e));

    for (genvar f = 0; f < 6; f++) begin : g_gate
      tnr_clock_gate u_gate (
        .clk(clk),
        .enable(load[f]),
        .test_enable(scan_en),
        .gated_clk(load_clk[f])
      );
    end

    always_ff @(posedge load_clk[0]) begin
      entry_col <= column_q[4];
      entry_x <= centre;
    end

    always_ff @(posedge load_clk[1]) begin
      entry_s <= state;
    end

    always_ff @(posedge load_clk[2]) begin
      entry_full <= full;
    end

    always_ff @(posedge load_clk[3]) begin
      entry_h <= h_result;
    end

    always_ff @(posedge load_clk[4]) begin
      entry_g <= g_value;
    end

    always_ff @(posedge load_clk[5]) begin
      entry_b <= b_value;
    end

    assign ctx_col[e] = entry_col;
    assign ctx_x[e] = entry_x;
    assign ctx_s[e] = entry_s;
    assign ctx_full[e] = entry_full;
    assign ctx_h[e] = entry_h;
    assign ctx_g[e] = entry_g;
    assign ctx_b[e] = entry_b;
  end

  // stage 4 operands
  logic [55:0] gate_h;
  logic [55:0] blend_h;
  logic [27:0] blend_s;
  logic [55:0] out_h;

  // The first tail group gates the last pixel in the cycle its h arrives.
  assign gate_h = (h_q[8] && (pixel_index[8] == gate_index[4])) ? h_result : ctx_h[gate_index[4]];
  assign blend_h = ctx_h[blend_index[4]];
  assign blend_s = ctx_s[blend_index[4]];
  assign out_h = ctx_h[out_index[4]];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      operand_b[9*k +: 9] = 9'd0;
      if (gate_q[4]) begin
        operand_b[9*k +: 9] = {2'b00, gate_h[7*k +: 7]};
      end else if (blend_q[4] && (k < 4)) begin
        operand_b[9*k +: 9] = {2'b00, blend_s[7*k +: 7]} - {2'b00, blend_h[7*k +: 7]};
      end else if (out_q[4]) begin
        if (k < 4) begin
          operand_b[9*k +: 9] = {2'b00, ctx_b[out_index[4]][7*k +: 7]};
        end else begin
          operand_b[9*k +: 9] = {2'b00, out_h[7*k +: 7]};
        end
      end
    end
  end

  assign use_g = blend_q[4];
  assign g_operand = (gate_q[8] && (gate_index[8] == blend_index[4])) ? {1'b0, g_value} : {1'b0, ctx_g[blend_index[4]]};

  assign out_valid = ctx_valid[out_index[4]];
  assign out_col = ctx_col[out_index[4]];
  assign out_b = ctx_b[out_index[4]];

  // Blend result, stage 6. The sum lies within 0 to 127, so its low seven
  // bits are those of h + (product >>> 7).
  logic [55:0] blend_h6;

  assign blend_h6 = ctx_h[blend_index[6]];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [6:0] step_value;
      logic [6:0] sum;
      step_value = product[18*n + 7 +: 7];
      sum = blend_h6[7*n +: 7] + step_value;
      b_value[7*n +: 7] = state_valid_q[6] ? sum : blend_h6[7*n +: 7];
    end
  end

  // adder tree, stages 7 and 8
  logic signed [19:0] sum_low;
  logic signed [19:0] sum_high;
  logic signed [15:0] tree_bias;
  logic signed [23:0] tree_sum;

  always_ff @(posedge clk) begin
    logic signed [19:0] low;
    logic signed [19:0] high;
    low = '0;
    high = '0;
    for (int k = 0; k < 4; k++) begin
      low = low + 20'(signed'(product[18*k +: 18]));
      high = high + 20'(signed'(product[18*(k+4) +: 18]));
    end
    sum_low <= low;
    sum_high <= high;
    tree_bias <= gate_q[6] ? gbias : obias;
    tree_sum <= 24'(sum_low) + 24'(sum_high) + 24'(tree_bias);
  end

  // gate value, stage 8
  logic signed [23:0] gate_shifted;
  logic signed [24:0] gate_offset;

  assign gate_shifted = tree_sum >>> gshift;
  assign gate_offset = 25'(gate_shifted) + 25'sd64;

  always_comb begin
    if (!state_valid_q[8]) begin
      g_value = 8'd0;
    end else if (gate_offset < 0) begin
      g_value = 8'd0;
    end else if (gate_offset > 25'sd128) begin
      g_value = 8'd128;
    end else begin
      g_value = gate_offset[7:0];
    end
  end

  // Output pixel and residual, stages 5 to 12. The network's change to the
  // INT8 pixel is scaled back and added to the kept 14-bit pixel, so the
  // bits below the INT8 step reach the output. The residual compares the
  // kept pixel with the network's estimate before it is cut to whole steps.
  logic [11:5] valid_q;
  logic [6:0]  col_q [11:5];
  logic signed [7:0]  x_q [10:5];
  logic [13:0] full_pixel [9:5];
  logic signed [23:0] y9;
  logic signed [31:0] estimate9;
  logic signed [31:0] level10;
  logic signed [31:0] gap10;
  logic [13:0] out11;
  logic [15:0] residual11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[10:5], out_q[4] && out_valid};
    end
  end

  always_ff @(posedge clk) begin
    col_q[5] <= out_col;
    x_q[5] <= signed'(ctx_x[out_index[4]]);
    full_pixel[5] <= ctx_full[out_index[4]];
    for (int s = 6; s <= 11; s++) begin
      col_q[s] <= col_q[s-1];
    end
    for (int s = 6; s <= 10; s++) begin
      x_q[s] <= x_q[s-1];
    end
    for (int s = 6; s <= 9; s++) begin
      full_pixel[s] <= full_pixel[s-1];
    end
    y9 <= tree_sum >>> oshift;
    // ao * 2^shift / 2^oshift plus half a step, to the nearest count
    estimate9 <= ((32'(tree_sum) <<< (4'(shift) + 4'd1)) + (32'sd1 <<< (5'(shift) + 5'(oshift)))) >>> (5'(oshift) + 5'd1);
    level10 <= 32'(signed'({18'd0, full_pixel[9]})) + ((32'(y9) - 32'(x_q[9])) <<< shift);
    gap10 <= 32'(signed'({18'd0, full_pixel[9]})) - 32'(signed'({18'd0, black})) - estimate9;
    if (level10 < 0) begin
      out11 <= 14'd0;
    end else if (level10 > 32'sd16383) begin
      out11 <= 14'd16383;
    end else begin
      out11 <= level10[13:0];
    end
    // A saturated x says nothing about where the pixel lies, so it adds nothing.
    if ((x_q[10] == -8'sd128) || (x_q[10] == 8'sd127)) begin
      residual11 <= 16'd0;
    end else if (gap10 < -32'sd32768) begin
      residual11 <= 16'h8000;
    end else if (gap10 > 32'sd32767) begin
      residual11 <= 16'h7fff;
    end else begin
      residual11 <= gap10[15:0];
    end
  end

  logic res_clk;

  tnr_clock_gate u_res_gate (
    .clk(clk),
    .enable(valid_q[11]),
    .test_enable(scan_en),
    .gated_clk(res_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_q[11];
    end
  end

  always_ff @(posedge res_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_col <= 7'd0;
      res_pixel <= 16'd0;
      res_residual <= 16'd0;
    end else begin
      res_col <= col_q[11];
      res_pixel <= {2'b00, out11};
      res_residual <= residual11;
    end
  end

endmodule
