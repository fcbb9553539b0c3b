// Frame records. The parser opens a record at every frame start and the
// sequencer reads the record of the frame it works on, so a frame keeps its
// own registers, raw slot base and progress even after the input has moved
// on to the next frame. Records are indexed by a two-bit frame number.
module tnr_frame_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fs_valid,
  input  logic [1:0]  fs_id,
  input  logic [2:0]  fs_base,
  input  logic [4:0]  fs_height8,
  input  logic [13:0] fs_black,
  input  logic [2:0]  fs_shift,
  input  logic [3:0]  fs_rate,
  input  logic        fs_learn,
  input  logic        fs_early,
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
  output logic        rd_early,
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
  logic        early [4];
  logic        swap [4];
  logic        abandon [4];
  logic [7:0]  lines [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_id <= 2'd0;
      for (int n = 0; n < 4; n++) begin
        base[n] <= 3'd0;
        height8[n] <= 5'd30;
        black[n] <= 14'd0;
        shift[n] <= 3'd6;
        rate[n] <= 4'd8;
        learn[n] <= 1'b1;
        early[n] <= 1'b0;
        swap[n] <= 1'b0;
        abandon[n] <= 1'b0;
        lines[n] <= 8'd0;
      end
    end else begin
      // progress of older frames
      if (ab_valid) begin
        abandon[ab_id] <= 1'b1;
      end
      if (line_valid && (lines[line_id] != 8'hff)) begin
        lines[line_id] <= lines[line_id] + 8'd1;
      end

      // new record
      if (fs_valid) begin
        in_id <= fs_id;
        base[fs_id] <= fs_base;
        height8[fs_id] <= fs_height8;
        black[fs_id] <= fs_black;
        shift[fs_id] <= fs_shift;
        rate[fs_id] <= fs_rate;
        learn[fs_id] <= fs_learn;
        early[fs_id] <= fs_early;
        swap[fs_id] <= fs_swap;
        abandon[fs_id] <= fs_abandon;
        lines[fs_id] <= 8'd0;
      end
    end
  end

  assign rd_base = base[read_id];
  assign rd_height8 = height8[read_id];
  assign rd_black = black[read_id];
  assign rd_shift = shift[read_id];
  assign rd_rate = rate[read_id];
  assign rd_learn = learn[read_id];
  assign rd_early = early[read_id];
  assign rd_swap = swap[read_id];
  assign rd_abandon = abandon[read_id];
  assign rd_lines = lines[read_id];

endmodule
