// March C- controller for every memory of the block. A rising edge of the
// TAP's start bit asks the datapath to drain, then we raise the BIST enable,
// run up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over
// 512 addresses for backgrounds 0 to last, one access per cycle, and drop
// the enable again. Reads are broadcast as compares with the expected
// polarity, and the memories' sticky fail bits become the fail map.
module tnr_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_tck,
  input  logic [5:0]  last_tck,
  output logic        request,
  input  logic        drained,
  output logic        bist_en,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [8:0]  bist_addr,
  output logic [5:0]  bist_bg,
  output logic        bist_inv,
  output logic        bist_clear,
  input  logic [17:0] fail_in,
  output logic        done,
  output logic        busy,
  output logic [17:0] fail_map,
  output logic        run_end
);

  localparam logic [8:0] DRAIN_MIN = 9'd15;
  localparam logic [8:0] ENTER_WAIT = 9'd15;
  localparam logic [8:0] TAIL_WAIT = 9'd31;
  localparam logic [8:0] EXIT_WAIT = 9'd15;
  localparam logic [8:0] CLEAR_WAIT = 9'd511;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    TAIL,
    EXIT,
    CLEAR
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       armed;
  logic       start_sync;
  logic       accept;
  logic       drained_q;
  logic [5:0] last_q;
  logic [8:0] count;
  logic [2:0] element;
  logic       second;
  logic [5:0] bg;

  // start request from TCK
  tnr_sync #(
    .WIDTH(1)
  ) u_sync_start (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_tck),
    .q(start_sync)
  );

  // The synchronizer reads 0 for two cycles after reset whatever the TAP
  // holds, so arming waits until it carries real samples. Otherwise a start
  // bit left high would look like a new edge and restart the run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
      armed <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (start_sync) begin
        armed <= 1'b0;
      end else if (settle == 2'd3) begin
        armed <= 1'b1;
      end
    end
  end

  assign accept = (state == IDLE) && armed && start_sync;

  // march position
  logic single;
  logic op_done;
  logic element_end;
  logic background_end;
  logic run_done;
  logic down;
  logic inv_value;

  assign single = (element == 3'd0) || (element == 3'd5);
  assign op_done = single || second;
  assign element_end = op_done && (count == 9'd511);
  assign background_end = element_end && (element == 3'd5);
  assign run_done = background_end && (bg == last_q);
  assign down = (element == 3'd3) || (element == 3'd4);

  always_comb begin
    case (element)
      3'd1: inv_value = second;
      3'd2: inv_value = ~second;
      3'd3: inv_value = second;
      3'd4: inv_value = ~second;
      default: inv_value = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      drained_q <= 1'b0;
      request <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      run_end <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      drained_q <= drained;
      bist_clear <= 1'b0;
      run_end <= 1'b0;

      case (state)
        IDLE: begin
          if (accept) begin
            state <= DRAIN;
            request <= 1'b1;
            done <= 1'b0;
            busy <= 1'b1;
          end
        end

        // The datapath gets a few cycles to see the request before its
        // drained flag is believed.
        DRAIN: begin
          if ((count == DRAIN_MIN) && drained_q) begin
            state <= ENTER;
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        ENTER: begin
          if (count == ENTER_WAIT) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (run_done) begin
            state <= TAIL;
          end
        end

        // late compares settle into the fail bits
        TAIL: begin
          if (count == TAIL_WAIT) begin
            state <= EXIT;
            bist_en <= 1'b0;
          end
        end

        EXIT: begin
          if (count == EXIT_WAIT) begin
            state <= CLEAR;
            request <= 1'b0;
            run_end <= 1'b1;
          end
        end

        // the datapath's clear pass (320 cycles) ends before done
        CLEAR: begin
          if (count == CLEAR_WAIT) begin
            state <= IDLE;
            done <= 1'b1;
            busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // March position, on a clock that stops while the controller is idle
  logic run_clk;

  tnr_clock_gate u_run_gate (
    .clk(clk),
    .enable((state != IDLE) || accept || !rst_n),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 6'd0;
      count <= 9'd0;
      element <= 3'd0;
      second <= 1'b0;
      bg <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            last_q <= last_tck;
            count <= 9'd0;
          end
        end

        DRAIN: begin
          if (count != DRAIN_MIN) begin
            count <= count + 9'd1;
          end else if (drained_q) begin
            count <= 9'd0;
          end
        end

        ENTER: begin
          count <= count + 9'd1;
          if (count == ENTER_WAIT) begin
            count <= 9'd0;
            element <= 3'd0;
            second <= 1'b0;
            bg <= 6'd0;
          end
        end

        MARCH: begin
          second <= ~op_done;
          if (op_done) begin
            count <= count + 9'd1;
          end
          if (element_end) begin
            element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
          end
          if (background_end && !run_done) begin
            bg <= bg + 6'd1;
          end
          if (run_done) begin
            count <= 9'd0;
          end
        end

        TAIL, EXIT, CLEAR: begin
          count <= count + 9'd1;
          if (((state == TAIL) && (count == TAIL_WAIT)) || ((state == EXIT) && (count == EXIT_WAIT))
              || ((state == CLEAR) && (count == CLEAR_WAIT))) begin
            count <= 9'd0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Fail map, taken once the tail wait is over. It has no reset, so it
  // changes only in a run's tail, while done is low. A reset that clears done
  // leaves the map, and a TAP capture that still sees the synchronized done
  // high reads the run's map with it, never a cleared one.
  logic map_clk;

  tnr_clock_gate u_map_gate (
    .clk(clk),
    .enable((state == TAIL) && (count == TAIL_WAIT)),
    .test_enable(scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    fail_map <= fail_in;
  end

  // access outputs
  logic in_march;

  assign in_march = (state == MARCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 9'd0;
      bist_bg <= 6'd0;
      bist_inv <= 1'b0;
    end else begin
      bist_valid <= in_march;
      bist_write <= in_march && ((element == 3'd0) || second);
      bist_addr <= in_march ? (down ? ~count : count) : 9'd0;
      bist_bg <= bg;
      bist_inv <= in_march && inv_value;
    end
  end

  // enable age check
  logic [4:0] enable_age;

  // Every flop starts unknown, so the rules are checked only once reset has
  // been seen; this flag exists for the assertions alone.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_age <= 5'd0;
    end else begin
      if (!bist_en) begin
        enable_age <= 5'd0;
      end else if (enable_age != 5'd31) begin
        enable_age <= enable_age + 5'd1;
      end
      assert (!reset_seen || !bist_valid || (bist_en && enable_age >= 5'd16))
        else $error("tnr_bist_ctrl: access before the enable has settled");
    end
  end

endmodule
