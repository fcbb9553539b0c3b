// Offset correction and INT8 conversion, two register stages. The corrected
// pixel comes out beside x, in the same stage.
module tnr_int8 (
  input  logic              clk,
  input  logic [13:0]       pixel,
  input  logic [11:0]       offset_whole,
  input  logic [13:0]       black,
  input  logic [2:0]        shift,
  output logic signed [7:0] x,
  output logic [13:0]       full
);

  // corrected = sat(p - (offset >>> 4), 0, 16383)
  logic signed [16:0] difference;
  logic [13:0]        corrected;

  assign difference = $signed({3'b000, pixel}) - $signed({{5{offset_whole[11]}}, offset_whole});

  always_ff @(posedge clk) begin
    if (difference < 0) begin
      corrected <= 14'd0;
    end else if (difference > 17'sd16383) begin
      corrected <= 14'd16383;
    end else begin
      corrected <= difference[13:0];
    end
  end

  // x = sat((corrected - black) >>> shift, -128, 127)
  logic signed [14:0] level;
  logic signed [14:0] scaled;

  assign level = $signed({1'b0, corrected}) - $signed({1'b0, black});
  assign scaled = level >>> shift;

  always_ff @(posedge clk) begin
    full <= corrected;
    if (scaled < -15'sd128) begin
      x <= -8'sd128;
    end else if (scaled > 15'sd127) begin
      x <= 8'sd127;
    end else begin
      x <= scaled[7:0];
    end
  end

endmodule
