// Offset SRAM and offset learning. Every input pixel reads its column's word,
// and that read always gets the port. In the other cycles we clear the
// memory, write back computed words and issue the reads of the residual
// read-modify-write and the frame-end update, so a write is never starved by
// new reads. Residuals that arrive after a frame end wait behind the update.
// The update moves each column by its sum less the frame's mean column sum,
// so learning never shifts the whole image. Each word holds two offset
// fields, and a learning update writes the new offsets into the field that
// input frames do not read, so a frame keeps the offsets it started with.
module tnr_offset_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // pixel read
  input  logic        pix_valid,
  input  logic [8:0]  pix_col,
  output logic [11:0] offset_whole,

  // residuals of the four stripes
  input  logic        res_valid,
  input  logic [6:0]  res_col,
  input  logic [63:0] res_residual,

  // frame control
  input  logic        frame_start,
  output logic        latest,
  input  logic        fe_valid,
  input  logic        fe_apply,
  input  logic        fe_field,
  input  logic [3:0]  fe_rate,
  input  logic        clear_start,
  output logic        qovf_frame,
  output logic        qovf_set,
  output logic        clear_busy,
  output logic        idle,

  // memory test
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [5:0]  bist_bg,
  input  logic        bist_inv,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam logic [1:0] P_IDLE = 2'd0;
  localparam logic [1:0] P_WAIT = 2'd1;
  localparam logic [1:0] P_READ = 2'd2;
  localparam logic [1:0] P_DRAIN = 2'd3;

  // memory
  logic        mem_req;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic [63:0] mem_rdata;
  logic [63:0] rdata_q;
  logic        bist_on;
  logic        blocked;

  tnr_sram #(.WORDS(512), .BITS(64)) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(mem_req),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .wmask(mem_wmask),
    .rdata(mem_rdata),
    .bist_en_req(bist_en),
    .bist_req(bist_valid),
    .bist_we(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_on(bist_on),
    .blocked(blocked)
  );

  // read data capture, nothing in front of it
  always_ff @(posedge clk) begin
    rdata_q <= mem_rdata;
  end

  // Offset fields. `latest` names the field of the last learning update and
  // `select` the field of the frame at the input, taken at its frame start.
  // The frame start comes with the first pixel's read, so `read_field`
  // follows `select` one cycle later, together with rdata_q.
  logic select;
  logic read_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_field <= 1'b0;
    end else begin
      read_field <= select;
    end
  end

  assign offset_whole = read_field ? rdata_q[63:52] : rdata_q[15:4];

  // residual queue
  logic [6:0]  q_col [16];
  logic [63:0] q_res [16];
  logic [3:0]  q_head;
  logic [3:0]  q_tail;
  logic [4:0]  q_count;
  logic        q_push;
  logic        q_pop;

  assign q_push = res_valid && (q_count != 5'd16);

  // Each queue entry loads on a clock gated by its push.
  for (genvar n = 0; n < 16; n++) begin : g_queue
    logic        entry_clk;
    logic [6:0]  entry_col;
    logic [63:0] entry_res;

    tnr_clock_gate u_gate (
      .clk(clk),
      .enable(q_push && (q_tail == 4'(n))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_col <= res_col;
      entry_res <= res_residual;
    end

    assign q_col[n] = entry_col;
    assign q_res[n] = entry_res;
  end

  // engine state
  logic        clear_active;
  logic [8:0]  clear_addr;
  logic [1:0]  phase;
  logic [4:0]  marker;
  logic [8:0]  pass_addr;
  logic        pass_apply;
  logic [3:0]  pass_rate;
  logic signed [23:0] pass_mean;
  logic signed [32:0] frame_total;

  logic        w_valid;
  logic [1:0]  w_k;
  logic [8:0]  w_addr;
  logic [63:0] w_res;

  logic        r1_valid;
  logic        r1_update;
  logic [8:0]  r1_addr;
  logic [15:0] r1_res;
  logic        r2_valid;
  logic        r2_update;
  logic [8:0]  r2_addr;
  logic [15:0] r2_res;

  // write queue
  logic [8:0]  wq_addr [4];
  logic [47:0] wq_data [4];
  logic        wq_low [4];
  logic        wq_high [4];
  logic [1:0]  wq_head;
  logic [1:0]  wq_tail;
  logic [2:0]  wq_count;

  // port arbitration, a read only when no write waits, so at most three
  // computed words are ever queued
  logic        port_free;
  logic        pipe_empty;
  logic        read_want;
  logic        grant_clear;
  logic        grant_write;
  logic        grant_read;
  logic        residual_open;
  logic        work_load;

  assign port_free = !pix_valid;
  assign pipe_empty = !r1_valid && !r2_valid && (wq_count == 3'd0);
  assign read_want = (phase == P_READ) || w_valid;
  assign grant_clear = port_free && clear_active;
  assign grant_write = port_free && !clear_active && (wq_count != 3'd0);
  assign grant_read = port_free && !clear_active && (wq_count == 3'd0) && read_want;

  assign residual_open = (phase == P_IDLE) || ((phase == P_WAIT) && (marker != 5'd0));
  assign work_load = !w_valid && (q_count != 5'd0) && residual_open && !clear_active;
  assign q_pop = work_load;

  // enables of the gated engine registers
  logic work_step;
  logic pass_start;
  logic update_take;

  assign work_step = !work_load && grant_read && (phase != P_READ);
  assign pass_start = (phase == P_WAIT) && (marker == 5'd0) && !w_valid && pipe_empty;
  assign update_take = (phase == P_IDLE) && fe_valid;

  // memory inputs
  logic [8:0] read_addr;

  assign read_addr = (phase == P_READ) ? pass_addr : w_addr;

  always_comb begin
    mem_req = 1'b0;
    mem_we = 1'b0;
    mem_addr = read_addr;
    mem_wdata = 64'd0;
    mem_wmask = 64'd0;
    if (pix_valid) begin
      mem_req = 1'b1;
      mem_addr = pix_col;
    end else if (grant_clear) begin
      mem_req = 1'b1;
      mem_we = 1'b1;
      mem_addr = clear_addr;
      mem_wmask = {64{1'b1}};
    end else if (grant_write) begin
      mem_req = 1'b1;
      mem_we = 1'b1;
      mem_addr = wq_addr[wq_head];
      mem_wdata = {wq_data[wq_head][15:0], wq_data[wq_head]};
      mem_wmask = {{16{wq_high[wq_head]}}, {32{1'b1}}, {16{wq_low[wq_head]}}};
    end else if (grant_read) begin
      mem_req = 1'b1;
    end
  end

  // word computation
  logic signed [31:0] sum_old;
  logic signed [15:0] offset_old;
  logic signed [31:0] sum_new;
  logic signed [31:0] delta;
  logic signed [32:0] total;
  logic [15:0]        offset_new;
  logic [47:0]        computed;
  logic               write_low;
  logic               write_high;

  assign sum_old = $signed(rdata_q[47:16]);
  assign offset_old = latest ? $signed(rdata_q[63:48]) : $signed(rdata_q[15:0]);
  assign sum_new = sum_old + 32'(signed'(r2_res));
  // to the nearest step, so an unbiased column does not creep
  logic signed [32:0] rounding;

  assign rounding = (pass_rate == 4'd0) ? 33'sd0 : (33'sd1 <<< (pass_rate - 4'd1));
  assign delta = 32'((33'(sum_old) - 33'(pass_mean) + rounding) >>> pass_rate);
  assign total = 33'(offset_old) + 33'(delta);

  always_comb begin
    if (total > 33'sd32767) begin
      offset_new = 16'h7fff;
    end else if (total < -33'sd32768) begin
      offset_new = 16'h8000;
    end else begin
      offset_new = total[15:0];
    end
  end

  // an update clears the sum and writes the new offsets into the other field
  assign computed = r2_update ? {32'd0, offset_new} : {sum_new, 16'd0};
  assign write_low = r2_update && pass_apply && latest;
  assign write_high = r2_update && pass_apply && !latest;

  // Mean column sum, the frame's total times 205 / 2^16 (1 / 319.7)
  logic signed [40:0] total_scaled;
  logic signed [40:0] mean_wide;

  assign total_scaled = (41'(frame_total) <<< 7) + (41'(frame_total) <<< 6) + (41'(frame_total) <<< 3)
                        + (41'(frame_total) <<< 2) + 41'(frame_total);
  assign mean_wide = total_scaled >>> 16;

  // queue bookkeeping
  logic [4:0] q_count_next;

  assign q_count_next = q_count + {4'd0, q_push} - {4'd0, q_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_count <= 5'd0;
      clear_active <= 1'b1;
      phase <= P_IDLE;
      latest <= 1'b0;
      select <= 1'b0;
      w_valid <= 1'b0;
      r1_valid <= 1'b0;
      r1_update <= 1'b0;
      r1_addr <= 9'd0;
      r1_res <= 16'd0;
      r2_valid <= 1'b0;
      r2_update <= 1'b0;
      r2_addr <= 9'd0;
      r2_res <= 16'd0;
      wq_head <= 2'd0;
      wq_tail <= 2'd0;
      wq_count <= 3'd0;
      qovf_frame <= 1'b0;
      qovf_set <= 1'b0;
    end else begin
      qovf_set <= 1'b0;

      // queue
      q_count <= q_count_next;
      if (res_valid && (q_count == 5'd16)) begin
        qovf_set <= 1'b1;
        qovf_frame <= 1'b1;
      end

      // residual work entry
      if (work_load) begin
        w_valid <= 1'b1;
      end else if (work_step && (w_k == 2'd3)) begin
        w_valid <= 1'b0;
      end

      // read pipeline
      r1_valid <= grant_read;
      r1_update <= (phase == P_READ);
      r1_addr <= read_addr;
      r1_res <= w_res[15:0];
      r2_valid <= r1_valid;
      r2_update <= r1_update;
      r2_addr <= r1_addr;
      r2_res <= r1_res;

      // write queue
      if (r2_valid) begin
        wq_tail <= wq_tail + 2'd1;
      end
      if (grant_write) begin
        wq_head <= wq_head + 2'd1;
      end
      wq_count <= wq_count + {2'd0, r2_valid} - {2'd0, grant_write};

      // frame-end update
      case (phase)
        P_IDLE: begin
          if (fe_valid) begin
            phase <= P_WAIT;
            qovf_frame <= 1'b0;
          end
        end
        P_WAIT: begin
          if (pass_start) begin
            phase <= P_READ;
          end
        end
        P_READ: begin
          if (grant_read) begin
            if (pass_addr == 9'd319) begin
              phase <= P_DRAIN;
            end
          end
        end
        default: begin
          if (pipe_empty) begin
            phase <= P_IDLE;
            if (pass_apply) begin
              latest <= !latest;
            end
          end
        end
      endcase

      // a frame reads the field of the last update written before its start
      if (frame_start) begin
        select <= latest;
      end

      // clear pass
      if (grant_clear) begin
        if (clear_addr == 9'd319) begin
          clear_active <= 1'b0;
        end
      end
      if (clear_start) begin
        clear_active <= 1'b1;
        phase <= P_IDLE;
        q_count <= 5'd0;
        w_valid <= 1'b0;
        qovf_frame <= 1'b0;
        latest <= 1'b0;
        select <= 1'b0;
      end
    end
  end

  // gated registers of the engine
  logic head_clk;
  logic tail_clk;
  logic work_clk;
  logic total_clk;
  logic mean_clk;
  logic pass_clk;
  logic setup_clk;
  logic marker_clk;
  logic clear_clk;

  tnr_clock_gate u_head_gate (
    .clk(clk),
    .enable(q_pop || clear_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_head <= 4'd0;
    end else if (clear_start) begin
      q_head <= 4'd0;
    end else begin
      q_head <= q_head + 4'd1;
    end
  end

  tnr_clock_gate u_tail_gate (
    .clk(clk),
    .enable(q_push || clear_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_tail <= 4'd0;
    end else if (clear_start) begin
      q_tail <= 4'd0;
    end else begin
      q_tail <= q_tail + 4'd1;
    end
  end

  // work entry, loaded from the queue head and stepped by its reads
  tnr_clock_gate u_work_gate (
    .clk(clk),
    .enable(work_load || work_step || !rst_n),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_k <= 2'd0;
      w_addr <= 9'd0;
      w_res <= 64'd0;
    end else if (work_load) begin
      w_k <= 2'd0;
      w_addr <= {2'b00, q_col[q_head]} - 9'd2;
      w_res <= q_res[q_head];
    end else begin
      w_k <= w_k + 2'd1;
      w_addr <= w_addr + 9'd80;
      w_res <= {16'd0, w_res[63:16]};
    end
  end

  // write queue entries
  for (genvar n = 0; n < 4; n++) begin : g_write_queue
    logic        entry_clk;
    logic [8:0]  entry_addr;
    logic [47:0] entry_data;
    logic        entry_low;
    logic        entry_high;

    tnr_clock_gate u_gate (
      .clk(clk),
      .enable((r2_valid && (wq_tail == 2'(n))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_addr <= 9'd0;
        entry_data <= 48'd0;
        entry_low <= 1'b0;
        entry_high <= 1'b0;
      end else begin
        entry_addr <= r2_addr;
        entry_data <= computed;
        entry_low <= write_low;
        entry_high <= write_high;
      end
    end

    assign wq_addr[n] = entry_addr;
    assign wq_data[n] = entry_data;
    assign wq_low[n] = entry_low;
    assign wq_high[n] = entry_high;
  end

  // the frame's residual total, restarted by each update pass
  tnr_clock_gate u_total_gate (
    .clk(clk),
    .enable(pass_start || (r2_valid && !r2_update) || clear_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_total <= 33'sd0;
    end else if (pass_start || clear_start) begin
      frame_total <= 33'sd0;
    end else begin
      frame_total <= frame_total + 33'(signed'(r2_res));
    end
  end

  // update pass
  tnr_clock_gate u_mean_gate (
    .clk(clk),
    .enable(pass_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(mean_clk)
  );

  always_ff @(posedge mean_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_mean <= 24'sd0;
    end else begin
      pass_mean <= 24'(mean_wide);
    end
  end

  tnr_clock_gate u_pass_gate (
    .clk(clk),
    .enable(pass_start || ((phase == P_READ) && grant_read) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_addr <= 9'd0;
    end else if (phase == P_READ) begin
      pass_addr <= pass_addr + 9'd1;
    end else begin
      pass_addr <= 9'd0;
    end
  end

  tnr_clock_gate u_setup_gate (
    .clk(clk),
    .enable(update_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  // A frame whose field is no longer the latest started while the update
  // before it was owed, so its pass only clears the sums. One bit is exact
  // because passes run in frame order: a second update between a frame's
  // start and its pass would come from a frame that started before the first
  // update was written, and that frame's pass does not learn.
  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_apply <= 1'b0;
      pass_rate <= 4'd0;
    end else begin
      pass_apply <= fe_apply && !qovf_frame && (fe_field == latest);
      pass_rate <= fe_rate;
    end
  end

  tnr_clock_gate u_marker_gate (
    .clk(clk),
    .enable(update_take || (work_load && (phase == P_WAIT)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= 5'd0;
    end else if (phase == P_IDLE) begin
      marker <= q_count_next;
    end else begin
      marker <= marker - 5'd1;
    end
  end

  // clear pass address
  tnr_clock_gate u_clear_gate (
    .clk(clk),
    .enable(grant_clear || clear_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 9'd0;
    end else if (clear_start) begin
      clear_addr <= 9'd0;
    end else begin
      clear_addr <= clear_addr + 9'd1;
    end
  end

  assign clear_busy = clear_active;
  assign idle = !clear_active && (q_count == 5'd0) && !w_valid && pipe_empty && (phase == P_IDLE);

  // memory test compare
  logic       check_1;
  logic       check_2;
  logic [5:0] bg_1;
  logic [5:0] bg_2;
  logic       inv_1;
  logic       inv_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      bg_1 <= 6'd0;
      bg_2 <= 6'd0;
      inv_1 <= 1'b0;
      inv_2 <= 1'b0;
    end else begin
      check_1 <= bist_valid && !bist_write && bist_on && !blocked;
      check_2 <= check_1;
      bg_1 <= bist_bg;
      bg_2 <= bg_1;
      inv_1 <= bist_inv;
      inv_2 <= inv_1;
    end
  end

  tnr_bist_compare #(.BITS(64)) u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .clear(bist_clear),
    .check(check_2),
    .index(bg_2),
    .invert(inv_2),
    .rdata_q(rdata_q),
    .fail(bist_fail)
  );

  // access rules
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
      assert (!(fe_valid && (phase != P_IDLE)))
        else $error("tnr_offset_unit: frame end while an update is running");
    end
  end

endmodule
