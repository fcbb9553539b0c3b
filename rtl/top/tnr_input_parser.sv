// Input stream parser. Each registered input word is classified as a frame
// start, a line start, a pixel or a configuration word, and we track the line
// and column, the raw row slot of each line and which slots are still in use.
// Configuration packets are checked word by word, weight words are handed to
// the weight unit as soon as eight bytes are in, and a register packet is
// staged only once its checksum has passed.
module tnr_input_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_data,

  input  logic        clear_busy,
  input  logic        block,
  input  logic        weight_pending,

  // slot release from the sequencer
  input  logic [5:0]  free_mask,
  input  logic        free_tag_valid,
  input  logic [1:0]  free_tag,

  // pixel event, one cycle before the offset read
  output logic        pix_valid,
  output logic [8:0]  pix_col,
  output logic [13:0] pix_data,
  output logic [2:0]  pix_slot,
  output logic        pix_last,
  output logic [1:0]  pix_id,
  output logic        conv_load,
  output logic [13:0] act_black,
  output logic [2:0]  act_shift,

  // frame record
  output logic        fs_valid,
  output logic [1:0]  fs_id,
  output logic [2:0]  fs_base,
  output logic [4:0]  fs_height8,
  output logic [13:0] fs_black,
  output logic [2:0]  fs_shift,
  output logic [3:0]  fs_rate,
  output logic        fs_learn,
  output logic        fs_swap,
  output logic        fs_abandon,
  output logic        ab_valid,
  output logic [1:0]  ab_id,

  // weight packets
  output logic        ww_valid,
  output logic [6:0]  ww_addr,
  output logic [63:0] ww_data,
  output logic        wp_pass,
  output logic        wp_drop,
  output logic        packet_busy,

  // sticky flag events
  output logic        overflow_set,
  output logic        format_set,
  output logic        cfg_set,
  output logic        idle
);

  localparam logic [1:0] PK_HEADER = 2'd0;
  localparam logic [1:0] PK_ADDRESS = 2'd1;
  localparam logic [1:0] PK_DATA = 2'd2;
  localparam logic [1:0] PK_CHECKSUM = 2'd3;

  // port registers
  logic        word_valid;
  logic [15:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= 16'd0;
    end else begin
      word_valid <= in_valid;
      word <= in_data;
    end
  end

  // word classes
  logic accept;
  logic is_frame;
  logic is_line;
  logic is_plain;

  assign accept = word_valid && !clear_busy && !block;
  assign is_frame = accept && word[15];
  assign is_line = accept && (word[15:14] == 2'b01);
  assign is_plain = accept && (word[15:14] == 2'b00);

  // line and frame state
  logic       synced;
  logic       complete;
  logic [7:0] lines_seen;
  logic [8:0] column;
  logic       in_line;
  logic [8:0] extra_left;
  logic       abandoned;
  logic       line_write;
  logic [2:0] line_slot;
  logic [2:0] slot_next;
  logic [1:0] frame_id;
  logic       block_q;

  // active and staged registers
  logic [13:0] stage_black;
  logic [2:0]  stage_shift;
  logic [3:0]  stage_rate;
  logic        stage_learn;
  logic [4:0]  stage_height8;
  logic        reg_pending;
  logic [3:0]  act_rate;
  logic        act_learn;
  logic [4:0]  act_height8;
  logic [7:0]  height;

  assign in_line = (lines_seen != 8'd0) && (column != 9'd320) && !complete;
  assign height = {act_height8, 3'b000};

  // slot occupancy
  logic [5:0] busy;
  logic [1:0] owner [6];
  logic [5:0] release_mask;
  logic       slot_free;

  always_comb begin
    for (int n = 0; n < 6; n++) begin
      release_mask[n] = free_mask[n] || (free_tag_valid && (owner[n] == free_tag));
    end
  end

  assign slot_free = !busy[slot_next];

  // packet state
  logic [1:0]  pk_state;
  logic        pk_type;
  logic [7:0]  pk_count;
  logic [7:0]  pk_left;
  logic [7:0]  pk_addr;
  logic [2:0]  pk_byte;
  logic [7:0]  pk_sum;
  logic        pk_bad;
  logic [55:0] pk_word;

  logic        cfg_word;
  logic        byte_bad;
  logic [7:0]  sum_next;
  logic [8:0]  addr_end;
  logic        header_ok;
  logic [63:0] reg_word;
  logic        height_ok;

  assign cfg_word = is_plain && !in_line && synced && complete && (extra_left == 9'd0);
  assign byte_bad = (word[13:8] != 6'd0);
  assign sum_next = pk_sum + word[7:0];
  assign addr_end = {1'b0, word[7:0]} + {1'b0, pk_count} - 9'd1;
  assign header_ok = (word[13:10] == 4'b1011) && !word[9] && (word[7:0] != 8'd0);
  assign reg_word = {word[7:0], pk_word};
  assign height_ok = (reg_word[34:32] == 3'd0) && (reg_word[40:35] != 6'd0) && (reg_word[40:32] <= 9'd240);

  assign packet_busy = (pk_state != PK_HEADER);

  // new line decision
  logic start_line;
  logic cut_line;
  logic extra_line;
  logic new_write;

  assign cut_line = (is_frame || is_line) && in_line;
  assign extra_line = is_line && synced && (lines_seen == height);
  assign start_line = is_frame || (is_line && synced && (lines_seen != height) && !complete);

  always_comb begin
    if (is_frame) begin
      new_write = slot_free;
    end else begin
      new_write = slot_free && !abandoned && !cut_line;
    end
  end

  // enables of the gated registers
  logic block_rise;
  logic line_take;
  logic pixel_take;
  logic ww_take;
  logic stage_take;
  logic act_take;

  assign block_rise = block && !block_q;
  assign line_take = accept || block_rise;
  assign pixel_take = start_line || (is_plain && in_line);
  assign ww_take = cfg_word && (pk_state == PK_DATA) && (pk_byte == 3'd7) && !pk_type && !pk_bad && !byte_bad;
  assign stage_take = cfg_word && (pk_state == PK_CHECKSUM) && pk_type && !pk_bad && !byte_bad && (sum_next == 8'd0);
  assign act_take = is_frame && reg_pending;

  // events, flags and the packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_q <= 1'b0;
      busy <= 6'd0;
      reg_pending <= 1'b0;
      pk_state <= PK_HEADER;
      pix_valid <= 1'b0;
      pix_last <= 1'b0;
      conv_load <= 1'b0;
      fs_valid <= 1'b0;
      ab_valid <= 1'b0;
      ab_id <= 2'd0;
      ww_valid <= 1'b0;
      wp_pass <= 1'b0;
      wp_drop <= 1'b0;
      overflow_set <= 1'b0;
      format_set <= 1'b0;
      cfg_set <= 1'b0;
    end else begin
      pix_valid <= 1'b0;
      pix_last <= 1'b0;
      conv_load <= 1'b0;
      fs_valid <= 1'b0;
      ab_valid <= 1'b0;
      ww_valid <= 1'b0;
      wp_pass <= 1'b0;
      wp_drop <= 1'b0;
      overflow_set <= 1'b0;
      format_set <= 1'b0;
      cfg_set <= 1'b0;
      block_q <= block;

      // slot release, a new line's claim wins
      busy <= busy & ~release_mask;

      // memory test request, the frame is abandoned and we wait for a new frame start
      if (block_rise) begin
        if (synced && !abandoned) begin
          ab_valid <= 1'b1;
          ab_id <= frame_id;
        end
        if (packet_busy && !pk_type) begin
          wp_drop <= 1'b1;
        end
        pk_state <= PK_HEADER;
      end

      // cut line or cut frame
      if (cut_line) begin
        format_set <= 1'b1;
      end
      if ((cut_line || (is_frame && synced && !complete)) && !abandoned) begin
        ab_valid <= 1'b1;
        ab_id <= frame_id;
      end
      if (extra_line) begin
        format_set <= 1'b1;
      end

      // frame start, a weight packet that ended on the word before counts too
      if (is_frame) begin
        conv_load <= 1'b1;
        fs_valid <= 1'b1;
        if (reg_pending) begin
          reg_pending <= 1'b0;
        end
        if (packet_busy) begin
          cfg_set <= 1'b1;
          if (!pk_type) begin
            wp_drop <= 1'b1;
          end
          pk_state <= PK_HEADER;
        end
      end

      // a new line's slot
      if (start_line) begin
        if (!slot_free && (is_frame || (!abandoned && !cut_line))) begin
          overflow_set <= 1'b1;
          if (!is_frame) begin
            ab_valid <= 1'b1;
            ab_id <= frame_id;
          end
        end
        if (new_write) begin
          busy[slot_next] <= 1'b1;
        end
        pix_valid <= new_write;
      end

      // pixel within a line
      if (is_plain && in_line) begin
        pix_valid <= line_write;
        pix_last <= (column == 9'd319);
      end

      // stray word between lines
      if (is_plain && !in_line && synced && !complete) begin
        format_set <= 1'b1;
      end

      // configuration packet
      if (cfg_word) begin
        case (pk_state)
          PK_HEADER: begin
            if (header_ok) begin
              pk_state <= PK_ADDRESS;
            end else begin
              cfg_set <= 1'b1;
            end
          end
          PK_ADDRESS: begin
            pk_state <= PK_DATA;
          end
          PK_DATA: begin
            if ((pk_byte == 3'd7) && (pk_left == 8'd1)) begin
              pk_state <= PK_CHECKSUM;
            end
            if (ww_take) begin
              ww_valid <= 1'b1;
            end
          end
          default: begin
            pk_state <= PK_HEADER;
            if (pk_bad || byte_bad || (sum_next != 8'd0)) begin
              cfg_set <= 1'b1;
              if (!pk_type) begin
                wp_drop <= 1'b1;
              end
            end else if (!pk_type) begin
              wp_pass <= 1'b1;
            end else begin
              reg_pending <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Line and frame state. It changes only on an accepted word or when the
  // memory test block rises, so its clock is gated by those.
  logic line_clk;

  tnr_clock_gate u_line_gate (
    .clk(clk),
    .enable(line_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      complete <= 1'b0;
      lines_seen <= 8'd0;
      column <= 9'd0;
      abandoned <= 1'b0;
      line_write <= 1'b0;
      line_slot <= 3'd0;
      slot_next <= 3'd0;
      frame_id <= 2'd0;
      extra_left <= 9'd0;
      for (int n = 0; n < 6; n++) begin
        owner[n] <= 2'd0;
      end
    end else begin
      if (block_rise) begin
        synced <= 1'b0;
        complete <= 1'b0;
        lines_seen <= 8'd0;
        column <= 9'd0;
        abandoned <= 1'b1;
        line_write <= 1'b0;
      end

      if ((cut_line || (is_frame && synced && !complete)) && !abandoned) begin
        abandoned <= 1'b1;
        line_write <= 1'b0;
      end
      // the pixels of an extra line are skipped, not taken as configuration
      if (is_plain && (extra_left != 9'd0)) begin
        extra_left <= extra_left - 9'd1;
      end
      if (is_frame) begin
        extra_left <= 9'd0;
      end
      if (extra_line) begin
        extra_left <= 9'd319;
        if (in_line) begin
          complete <= 1'b1;
        end
      end

      if (is_frame) begin
        synced <= 1'b1;
        complete <= 1'b0;
        lines_seen <= 8'd1;
        frame_id <= frame_id + 2'd1;
        abandoned <= !slot_free;
      end else if (start_line) begin
        lines_seen <= lines_seen + 8'd1;
      end

      // Slot of a new line. A slot released in this same cycle still counts as
      // busy, which can only drop a line that breaks the input contract anyway.
      if (start_line) begin
        column <= 9'd1;
        line_write <= new_write;
        line_slot <= slot_next;
        if (!slot_free && !is_frame && !abandoned && !cut_line) begin
          abandoned <= 1'b1;
        end
        if (new_write) begin
          owner[slot_next] <= is_frame ? frame_id + 2'd1 : frame_id;
          slot_next <= (slot_next == 3'd5) ? 3'd0 : slot_next + 3'd1;
        end
      end

      if (is_plain && in_line) begin
        column <= column + 9'd1;
        if ((column == 9'd319) && (lines_seen == height)) begin
          complete <= 1'b1;
        end
      end
    end
  end

  // packet state, only configuration words change it
  logic packet_clk;

  tnr_clock_gate u_packet_gate (
    .clk(clk),
    .enable(cfg_word || !rst_n),
    .test_enable(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_type <= 1'b0;
      pk_count <= 8'd0;
      pk_left <= 8'd0;
      pk_addr <= 8'd0;
      pk_byte <= 3'd0;
      pk_sum <= 8'd0;
      pk_bad <= 1'b0;
    end else begin
      case (pk_state)
        PK_HEADER: begin
          if (header_ok) begin
            pk_type <= word[8];
            pk_count <= word[7:0];
          end
        end
        PK_ADDRESS: begin
          pk_addr <= word[7:0];
          pk_left <= pk_count;
          pk_byte <= 3'd0;
          pk_sum <= word[7:0];
          if (pk_type) begin
            pk_bad <= byte_bad || (word[7:0] != 8'd0) || (pk_count != 8'd1);
          end else begin
            pk_bad <= byte_bad || (addr_end > 9'd127);
          end
        end
        PK_DATA: begin
          pk_sum <= sum_next;
          pk_byte <= pk_byte + 3'd1;
          if (byte_bad) begin
            pk_bad <= 1'b1;
          end
          if (pk_byte == 3'd7) begin
            pk_addr <= pk_addr + 8'd1;
            pk_left <= pk_left - 8'd1;
          end
          if ((pk_byte == 3'd7) && pk_type && !height_ok) begin
            pk_bad <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Packet bytes 0 to 6, each on a clock gated by its byte position. The
  // byte positions are constant: one synthesis front end read a part-select
  // indexed by pk_byte wrongly.
  for (genvar k = 0; k < 7; k++) begin : g_byte
    logic       byte_clk;
    logic [7:0] value;

    tnr_clock_gate u_gate (
      .clk(clk),
      .enable((cfg_word && (pk_state == PK_DATA) && (pk_byte == 3'(k))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 8'd0;
      end else begin
        value <= word[7:0];
      end
    end

    assign pk_word[8*k +: 8] = value;
  end

  // weight word to the weight unit
  logic ww_clk;

  tnr_clock_gate u_ww_gate (
    .clk(clk),
    .enable(ww_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(ww_clk)
  );

  always_ff @(posedge ww_clk or negedge rst_n) begin
    if (!rst_n) begin
      ww_addr <= 7'd0;
      ww_data <= 64'd0;
    end else begin
      ww_addr <= pk_addr[6:0];
      ww_data <= reg_word;
    end
  end

  // staged registers of a good register packet
  logic stage_clk;

  tnr_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_black <= 14'd0;
      stage_shift <= 3'd6;
      stage_rate <= 4'd8;
      stage_learn <= 1'b1;
      stage_height8 <= 5'd30;
    end else begin
      stage_black <= pk_word[13:0];
      stage_shift <= pk_word[18:16];
      stage_rate <= pk_word[23:20];
      stage_learn <= pk_word[24];
      stage_height8 <= pk_word[39:35];
    end
  end

  // active registers, taken at the frame start after a staged packet
  logic act_clk;

  tnr_clock_gate u_act_gate (
    .clk(clk),
    .enable(act_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(act_clk)
  );

  always_ff @(posedge act_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_black <= 14'd0;
      act_shift <= 3'd6;
      act_rate <= 4'd8;
      act_learn <= 1'b1;
      act_height8 <= 5'd30;
    end else begin
      act_black <= stage_black;
      act_shift <= stage_shift;
      act_rate <= stage_rate;
      act_learn <= stage_learn;
      act_height8 <= stage_height8;
    end
  end

  // frame record
  logic record_clk;

  tnr_clock_gate u_record_gate (
    .clk(clk),
    .enable(is_frame || !rst_n),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_id <= 2'd0;
      fs_base <= 3'd0;
      fs_height8 <= 5'd30;
      fs_black <= 14'd0;
      fs_shift <= 3'd6;
      fs_rate <= 4'd8;
      fs_learn <= 1'b1;
      fs_swap <= 1'b0;
      fs_abandon <= 1'b0;
    end else begin
      fs_id <= frame_id + 2'd1;
      fs_base <= slot_next;
      fs_swap <= (weight_pending || wp_pass) && !wp_drop;
      fs_abandon <= !slot_free;
      if (reg_pending) begin
        fs_black <= stage_black;
        fs_shift <= stage_shift;
        fs_rate <= stage_rate;
        fs_learn <= stage_learn;
        fs_height8 <= stage_height8;
      end else begin
        fs_black <= act_black;
        fs_shift <= act_shift;
        fs_rate <= act_rate;
        fs_learn <= act_learn;
        fs_height8 <= act_height8;
      end
    end
  end

  // pixel event fields
  logic pixel_clk;

  tnr_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(pixel_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_col <= 9'd0;
      pix_data <= 14'd0;
      pix_slot <= 3'd0;
      pix_id <= 2'd0;
    end else if (is_plain && in_line) begin
      pix_col <= column;
      pix_data <= word[13:0];
      pix_slot <= line_slot;
      pix_id <= frame_id;
    end else begin
      pix_col <= 9'd0;
      pix_data <= word[13:0];
      pix_slot <= slot_next;
      pix_id <= is_frame ? frame_id + 2'd1 : frame_id;
    end
  end

  assign idle = !pix_valid && !ww_valid && !fs_valid;

endmodule
