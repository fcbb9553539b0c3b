// Test access port with BIST and status registers. The state machine runs
// on the rising edge of tap_clk and TDO leaves a falling-edge flop. Every
// CLK-domain input is synchronized here, and the fail map, which only
// changes while done is low, is sampled only once the synchronized done is
// high.
module tnr_tap (
  input  logic        tap_clk,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_start,
  output logic [5:0]  bist_last,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic [17:0] bist_fail,
  input  logic [7:0]  status
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_STATUS = 4'b0100;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h1A317001;
  localparam logic [6:0] BIST_CTRL_RESET = {6'd63, 1'b0};

  logic reset_state;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;
  logic capture_dr;
  logic shift_dr;
  logic update_dr;

  tnr_tap_fsm u_fsm (
    .tap_clk(tap_clk),
    .trst_n(trst_n),
    .tms(tms),
    .reset_state(reset_state),
    .capture_ir(capture_ir),
    .shift_ir(shift_ir),
    .update_ir(update_ir),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr)
  );

  // CLK-domain inputs
  logic       done_sync;
  logic       busy_sync;
  logic [7:0] status_sync;

  tnr_sync #(
    .WIDTH(1)
  ) u_sync_done (
    .clk(tap_clk),
    .rst_n(trst_n),
    .d(bist_done),
    .q(done_sync)
  );

  tnr_sync #(
    .WIDTH(1)
  ) u_sync_busy (
    .clk(tap_clk),
    .rst_n(trst_n),
    .d(bist_busy),
    .q(busy_sync)
  );

  tnr_sync #(
    .WIDTH(8)
  ) u_sync_status (
    .clk(tap_clk),
    .rst_n(trst_n),
    .d(status),
    .q(status_sync)
  );

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic       ir_clk;

  tnr_clock_gate u_ir_gate (
    .clk(tap_clk),
    .enable(reset_state || capture_ir || shift_ir || update_ir || !trst_n),
    .test_enable(scan_en),
    .gated_clk(ir_clk)
  );

  always_ff @(posedge ir_clk or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      ir <= IR_IDCODE;
    end else if (reset_state) begin
      ir_shift <= IR_CAPTURE;
      ir <= IR_IDCODE;
    end else begin
      if (capture_ir) begin
        ir_shift <= IR_CAPTURE;
      end
      if (shift_ir) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (update_ir) begin
        ir <= ir_shift;
      end
    end
  end

  // data registers
  logic [31:0] dr_shift;
  logic [31:0] capture_value;
  logic [6:0]  bist_ctrl;
  logic [17:0] fail_qualified;

  assign fail_qualified = done_sync ? bist_fail : 18'd0;

  always_comb begin
    case (ir)
      IR_IDCODE: capture_value = IDCODE;
      IR_BIST_CTRL: capture_value = {25'd0, bist_ctrl};
      IR_BIST_STATUS: capture_value = {12'd0, fail_qualified, busy_sync, done_sync};
      IR_STATUS: capture_value = {24'd0, status_sync};
      default: capture_value = 32'd0;
    endcase
  end

  logic dr_clk;
  logic control_clk;

  tnr_clock_gate u_dr_gate (
    .clk(tap_clk),
    .enable(capture_dr || shift_dr || !trst_n),
    .test_enable(scan_en),
    .gated_clk(dr_clk)
  );

  always_ff @(posedge dr_clk or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (capture_dr) begin
      dr_shift <= capture_value;
    end else if (shift_dr) begin
      case (ir)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_CTRL: dr_shift[6:0] <= {tdi, dr_shift[6:1]};
        IR_BIST_STATUS: dr_shift[19:0] <= {tdi, dr_shift[19:1]};
        IR_STATUS: dr_shift[7:0] <= {tdi, dr_shift[7:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  tnr_clock_gate u_control_gate (
    .clk(tap_clk),
    .enable(reset_state || (update_dr && (ir == IR_BIST_CTRL)) || !trst_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge trst_n) begin
    if (!trst_n) begin
      bist_ctrl <= BIST_CTRL_RESET;
    end else if (reset_state) begin
      bist_ctrl <= BIST_CTRL_RESET;
    end else if (update_dr && ir == IR_BIST_CTRL) begin
      bist_ctrl <= dr_shift[6:0];
    end
  end

  assign bist_start = bist_ctrl[0];
  assign bist_last = bist_ctrl[6:1];

  // TDO on the falling edge
  always_ff @(negedge tap_clk or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (shift_ir) begin
      tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
