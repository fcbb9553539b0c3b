// Frame records. The parser opens a record at every frame start and the
// sequencer reads the record of the frame it works on, so a frame keeps its
// own registers, raw slot base, offset field and progress even after the
// input has moved on to the next frame. Records are indexed by a two-bit
// frame number.
module tnr_frame_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fs_valid,
  input  logic [1:0]  fs_id,
  input  logic [2:0]  fs_base,
  input  logic [4:0]  fs_height8,
  input  logic [13:0] fs_black,
  input  logic [2:0]  fs_shift,
  input  logic [3:0]  fs_rate,
  input  logic        fs_learn,
  input  logic        fs_field,
  input  logic        fs_swap,
  input  logic        fs_abandon,

  input  logic        ab_valid,
  input  logic [1:0]  ab_id,

  input  logic        line_valid,
  input  logic [1:0]  line_id,

  output logic [1:0]  in_id,

  input  logic [1:0]  read_id,
  output logic [2:0]  rd_base,
  output logic [4:0]  rd_height8,
  output logic [13:0] rd_black,
  output logic [2:0]  rd_shift,
  output logic [3:0]  rd_rate,
  output logic        rd_learn,
  output logic        rd_field,
  output logic        rd_swap,
  output logic        rd_abandon,
  output logic [7:0]  rd_lines
);

  logic [2:0]  base [4];
  logic [4:0]  height8 [4];
  logic [13:0] black [4];
  logic [2:0]  shift [4];
  logic [3:0]  rate [4];
  logic        learn [4];
  logic        field [4];
  logic        swap [4];
  logic        abandon [4];
  logic [7:0]  lines [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_id <= 2'd0;
      for (int n = 0; n < 4; n++) begin
        abandon[n] <= 1'b0;
      end
    end else begin
      if (ab_valid) begin
        abandon[ab_id] <= 1'b1;
      end
      if (fs_valid) begin
        in_id <= fs_id;
        abandon[fs_id] <= fs_abandon;
      end
    end
  end

  // Each record loads on a clock gated by its frame start, and its line
  // count on one gated by a frame start or a line of that record.
  for (genvar n = 0; n < 4; n++) begin : g_record
    logic        open_clk;
    logic        count_clk;
    logic        opened;
    logic        counted;
    logic [2:0]  rec_base;
    logic [4:0]  rec_height8;
    logic [13:0] rec_black;
    logic [2:0]  rec_shift;
    logic [3:0]  rec_rate;
    logic        rec_learn;
    logic        rec_field;
    logic        rec_swap;
    logic [7:0]  rec_lines;

    assign opened = fs_valid && (fs_id == 2'(n));
    assign counted = line_valid && (line_id == 2'(n)) && (rec_lines != 8'hff);

    tnr_clock_gate u_open_gate (
      .clk(clk),
      .enable(opened || !rst_n),
      .test_enable(scan_en),
      .gated_clk(open_clk)
    );

    always_ff @(posedge open_clk or negedge rst_n) begin
      if (!rst_n) begin
        rec_base <= 3'd0;
        rec_height8 <= 5'd30;
        rec_black <= 14'd0;
        rec_shift <= 3'd6;
        rec_rate <= 4'd8;
        rec_learn <= 1'b1;
        rec_field <= 1'b0;
        rec_swap <= 1'b0;
      end else begin
        rec_base <= fs_base;
        rec_height8 <= fs_height8;
        rec_black <= fs_black;
        rec_shift <= fs_shift;
        rec_rate <= fs_rate;
        rec_learn <= fs_learn;
        rec_field <= fs_field;
        rec_swap <= fs_swap;
      end
    end

    tnr_clock_gate u_count_gate (
      .clk(clk),
      .enable(opened || counted || !rst_n),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        rec_lines <= 8'd0;
      end else if (opened) begin
        rec_lines <= 8'd0;
      end else begin
        rec_lines <= rec_lines + 8'd1;
      end
    end

    assign base[n] = rec_base;
    assign height8[n] = rec_height8;
    assign black[n] = rec_black;
    assign shift[n] = rec_shift;
    assign rate[n] = rec_rate;
    assign learn[n] = rec_learn;
    assign field[n] = rec_field;
    assign swap[n] = rec_swap;
    assign lines[n] = rec_lines;
  end

  assign rd_base = base[read_id];
  assign rd_height8 = height8[read_id];
  assign rd_black = black[read_id];
  assign rd_shift = shift[read_id];
  assign rd_rate = rate[read_id];
  assign rd_learn = learn[read_id];
  assign rd_field = field[read_id];
  assign rd_swap = swap[read_id];
  assign rd_abandon = abandon[read_id];
  assign rd_lines = lines[read_id];

endmodule
