module xform_ctrl #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               px_valid,
  input  logic signed [11:0] px_data,
  input  logic               px_first,
  input  logic               px_last,
  input  logic               px_abort,
  input  logic [5:0]         px_budget,
  input  logic [3:0]         px_min_plane,
  input  logic [4:0]         px_seq,
  output logic               half_free,
  output logic [3:0]         tb_cs0,
  output logic [3:0]         tb_we0,
  output logic [15:0]        tb_wmask0,
  output logic [31:0]        tb_addr0,
  output logic [127:0]       tb_wdata0,
  input  logic [127:0]       tb_rdata0,
  output logic [3:0]         tb_cs1,
  output logic [31:0]        tb_addr1,
  input  logic [127:0]       tb_rdata1,
  output logic               py_cs0,
  output logic [9:0]         py_addr0,
  output logic [7:0]         py_wdata0,
  output logic               up_we,
  output logic               up_half,
  output logic [6:0]         up_node,
  output logic [3:0]         up_idx,
  output logic [1:0]         half_coder,
  input  logic [1:0]         tile_release,
  output logic [11:0]        half_budget,
  output logic [7:0]         half_min_plane,
  output logic [9:0]         half_seq
);

  typedef enum logic [2:0] {
    IDLE,
    COLS1,
    ROWS2,
    COLS2,
    ROWS3,
    GAP,
    COLS3
  } phase_t;

  // the level-3 columns wait until the last level-3 row is written
  localparam logic [4:0] GAP_CYCLES = 5'd6;
  localparam int         CHAIN      = 10;

  // The pyramid scan reads port 0, which the level-3 columns write until 17 cycles after their
  // last read. Its start is timed from that read so that its first read select comes in the
  // cycle after the last write select.
  localparam logic [4:0] SCAN_WAIT  = 5'd16;

  logic        gclk;
  logic        stream;
  logic        post;
  logic        post_busy;
  logic        tile_end;
  logic        chain_step;
  logic [4:0]  scan_wait;
  logic        pyr_start;
  logic        pyr_done;

  // tile in the stream and transform after it, on the ungated clock
  assign tile_end = px_valid & px_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= 1'b0;
      post   <= 1'b0;
    end else begin
      stream <= (stream | (px_valid & px_first)) & ~px_abort & ~tile_end;
      post   <= tile_end | (post & post_busy);
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (stream | post | px_valid | px_abort | pyr_done | (tile_release != 2'd0)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign chain_step = post | px_valid;

  // pass sequencer
  // the first column read follows the last pixel by two cycles, which keeps the column writes
  // in the same phase as the tail writes of the last row
  phase_t      phase;
  logic [4:0]  spos;
  logic [4:0]  sline;
  logic [1:0]  seq_level;
  logic        seq_col;
  logic        seq_pass;
  logic [4:0]  seq_mask;
  logic        last_pos;
  logic        last_line;
  logic        interleave;
  logic [5:0]  next_base;
  logic        base_wraps;
  logic        odd_round;
  logic [2:0]  row_drain;
  logic [2:0]  col_drain;
  logic [2:0]  l1_drain;
  logic        cols_due;

  always_comb begin
    seq_level = 2'd1;
    seq_col   = 1'b0;
    seq_pass  = 1'b1;
    case (phase)
      COLS1: begin
        seq_col = 1'b1;
      end
      ROWS2: begin
        seq_level = 2'd2;
      end
      COLS2: begin
        seq_level = 2'd2;
        seq_col   = 1'b1;
      end
      ROWS3: begin
        seq_level = 2'd3;
      end
      COLS3: begin
        seq_level = 2'd3;
        seq_col   = 1'b1;
      end
      default: begin
        seq_pass = 1'b0;
      end
    endcase
  end

  function automatic logic [4:0] level_mask(input logic [1:0] level);
    case (level)
      2'd1:    return 5'd31;
      2'd2:    return 5'd15;
      default: return 5'd7;
    endcase
  endfunction

  assign seq_mask  = level_mask(seq_level);
  assign last_pos  = (spos == seq_mask);
  // with an odd lane count neighbouring groups share words, and at level 2 a group's writes
  // would meet the next group's reads of a shared word, so the even groups go first there
  assign interleave = (LANES % 2 == 1) & (seq_level == 2'd2);
  assign next_base  = 6'(sline) + (interleave ? 6'(2 * LANES) : 6'(LANES));
  assign base_wraps = next_base > 6'(seq_mask);
  assign last_line  = seq_col ? (base_wraps & (~interleave | odd_round)) : (sline == seq_mask);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= IDLE;
      cols_due  <= 1'b0;
      spos      <= 5'd0;
      sline     <= 5'd0;
      odd_round <= 1'b0;
      scan_wait <= 5'd0;
      pyr_start <= 1'b0;
    end else begin
      if (phase == COLS3 && last_pos && last_line) begin
        scan_wait <= SCAN_WAIT;
      end else if (scan_wait != 5'd0) begin
        scan_wait <= scan_wait - 5'd1;
      end
      pyr_start <= (scan_wait == 5'd1);
      cols_due  <= tile_end;
      if (cols_due) begin
        phase <= COLS1;
        spos  <= 5'd0;
        sline <= 5'd0;
      end else if (phase == GAP) begin
        if (spos == GAP_CYCLES - 5'd1) begin
          phase <= COLS3;
          spos  <= 5'd0;
        end else begin
          spos <= spos + 5'd1;
        end
      end else if (seq_pass) begin
        if (!last_pos) begin
          spos <= spos + 5'd1;
        end else begin
          spos <= 5'd0;
          if (!last_line) begin
            if (!seq_col) begin
              sline <= sline + 5'd1;
            end else if (base_wraps) begin
              sline     <= 5'(LANES);
              odd_round <= 1'b1;
            end else begin
              sline <= next_base[4:0];
            end
          end else begin
            sline     <= 5'd0;
            odd_round <= 1'b0;
            case (phase)
              COLS1:   phase <= ROWS2;
              ROWS2:   phase <= COLS2;
              COLS2:   phase <= ROWS3;
              ROWS3:   phase <= GAP;
              default: phase <= IDLE;
            endcase
          end
        end
      end
    end
  end

  // after its pass a unit steps seven more times, three for the tails of its last line and four
  // to move its last high-pass values through the delay
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_drain <= 3'd0;
      col_drain <= 3'd0;
      l1_drain  <= 3'd0;
    end else begin
      if (seq_pass && !seq_col && last_pos && last_line) begin
        row_drain <= 3'd7;
      end else if (row_drain != 3'd0) begin
        row_drain <= row_drain - 3'd1;
      end
      if (seq_pass && seq_col && last_pos && last_line) begin
        col_drain <= 3'd7;
      end else if (col_drain != 3'd0) begin
        col_drain <= col_drain - 3'd1;
      end
      if (tile_end) begin
        l1_drain <= 3'd7;
      end else if (l1_drain != 3'd0) begin
        l1_drain <= l1_drain - 3'd1;
      end
    end
  end

  // tile-buffer reads for the passes
  logic       xf_half;
  logic       fill_half;
  logic [1:0] half_busy;
  logic [4:0] pair0;
  logic [4:0] pair1;
  logic       pair0_bank;
  logic       pair1_used;
  logic [1:0] pass_bank_cs;
  logic [7:0] pass_word [1:0];
  logic [3:0] pass_cs;
  logic [7:0] pass_addr [1:0];

  assign pair0      = {1'b0, sline[4:1]};
  assign pair1      = pair0 + 5'd1;
  assign pair0_bank = pair0[0] ^ spos[0];
  assign pair1_used = (6'({pair1, 1'b0}) < 6'(sline) + 6'(LANES)) & (6'({pair1, 1'b0}) <= 6'(seq_mask));

  always_comb begin
    pass_bank_cs = 2'b00;
    pass_word[0] = {sline, spos[4:2]};
    pass_word[1] = {sline, spos[4:2]};
    if (seq_pass && seq_col) begin
      for (int b = 0; b < 2; b++) begin
        if (pair0_bank == b[0]) begin
          pass_bank_cs[b] = 1'b1;
          pass_word[b]    = {spos, pair0[3:1]};
        end else begin
          pass_bank_cs[b] = pair1_used;
          pass_word[b]    = {spos, pair1[3:1]};
        end
      end
    end else if (seq_pass && !spos[0]) begin
      pass_bank_cs[spos[1] ^ sline[0]] = 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cs <= 4'd0;
    end else begin
      pass_cs <= xf_half ? {pass_bank_cs, 2'b00} : {2'b00, pass_bank_cs};
    end
  end

  always_ff @(posedge gclk) begin
    pass_addr[0] <= pass_word[0];
    pass_addr[1] <= pass_word[1];
  end

  // the read is presented a cycle after the sequencer state, and its data reaches the units
  // two cycles later
  logic        feed_row;
  logic        feed_col;
  logic        feed_start;
  logic        feed_row_start;
  logic        feed_col_start;
  logic        f1_row;
  logic        f1_col;
  logic        f1_row_start;
  logic        f1_col_start;
  logic [1:0]  f1_level;
  logic [1:0]  f1_pos;
  logic [4:0]  f1_line;
  logic        f2_row;
  logic        f2_col;
  logic        f2_row_start;
  logic        f2_col_start;
  logic [1:0]  f2_level;
  logic [1:0]  f2_pos;
  logic [4:0]  f2_line;
  logic        f3_row;
  logic        f3_col;
  logic        f3_row_start;
  logic        f3_col_start;
  logic        f1_col_real;
  logic        f2_col_real;
  logic        f3_col_real;
  logic [4:0]  f3_line;
  logic [1:0]  f3_level;
  logic [1:0]  row_sel;
  logic [1:0]  col_sel [LANES-1:0];
  logic [4:0]  lane_col [LANES-1:0];

  assign feed_row       = (seq_pass & ~seq_col) | (row_drain != 3'd0);
  assign feed_col       = (seq_pass & seq_col) | (col_drain != 3'd0);
  assign feed_start     = seq_pass & (spos == 5'd0) & (sline == 5'd0);
  assign feed_row_start = feed_start & ~seq_col;
  assign feed_col_start = feed_start & seq_col;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      f1_row <= 1'b0;
      f1_col <= 1'b0;
      f2_row <= 1'b0;
      f2_col <= 1'b0;
      f3_row <= 1'b0;
      f3_col <= 1'b0;
    end else begin
      f1_row <= feed_row;
      f1_col <= feed_col;
      f2_row <= f1_row;
      f2_col <= f1_col;
      f3_row <= f2_row;
      f3_col <= f2_col;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_col[l] = f2_line + 5'(l);
    end
  end

  always_ff @(posedge gclk) begin
    f1_row_start <= feed_row_start;
    f1_col_start <= feed_col_start;
    f1_col_real  <= seq_pass & seq_col;
    f1_level     <= seq_level;
    f1_pos       <= spos[1:0];
    f1_line      <= sline;
    f2_row_start <= f1_row_start;
    f2_col_start <= f1_col_start;
    f2_col_real  <= f1_col_real;
    f2_level     <= f1_level;
    f2_pos       <= f1_pos;
    f2_line      <= f1_line;
    f3_row_start <= f2_row_start;
    f3_col_start <= f2_col_start;
    f3_col_real  <= f2_col_real;
    f3_level     <= f2_level;
    f3_line      <= f2_line;
    row_sel      <= {f2_pos[1] ^ f2_line[0], f2_pos[0]};
    for (int l = 0; l < LANES; l++) begin
      col_sel[l] <= {lane_col[l][1] ^ f2_pos[0], lane_col[l][0]};
    end
  end

  // position of the sample in each unit's newest window slot
  logic        row_step;
  logic        row_start;
  logic [4:0]  rw_pos;
  logic [5:0]  rw_line;
  logic [1:0]  rw_level;
  logic [4:0]  rw_mask;
  logic        rw_head;
  logic        rw_tail0;
  logic        rw_tail2;
  logic        row_pending;
  logic        col_step;
  logic [4:0]  cw_pos;
  logic [4:0]  cw_line;
  logic [4:0]  cw_prev;
  logic        cw_real;
  logic        cw_prev_real;
  logic [1:0]  cw_level;
  logic [4:0]  cw_mask;
  logic        cw_head;
  logic        cw_tail0;
  logic        cw_tail2;
  logic        col_pending;

  assign row_step  = px_valid | f3_row | (l1_drain != 3'd0);
  assign row_start = (px_valid & px_first) | (f3_row & f3_row_start);
  assign rw_mask   = level_mask(rw_level);
  assign col_step  = f3_col;
  assign cw_mask   = level_mask(cw_level);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rw_pos   <= 5'd0;
      rw_line  <= 6'd0;
      rw_level <= 2'd1;
      rw_head  <= 1'b0;
      rw_tail0 <= 1'b0;
      rw_tail2 <= 1'b0;
    end else if (row_start) begin
      rw_pos   <= 5'd0;
      rw_line  <= 6'd0;
      rw_level <= px_valid ? 2'd1 : f3_level;
      rw_head  <= 1'b0;
      rw_tail0 <= 1'b1;
      rw_tail2 <= 1'b0;
    end else if (row_step) begin
      rw_pos   <= (rw_pos + 5'd1) & rw_mask;
      rw_line  <= rw_line + ((rw_pos == rw_mask) ? 6'd1 : 6'd0);
      rw_head  <= (rw_pos == 5'd3);
      rw_tail0 <= (rw_pos == rw_mask);
      rw_tail2 <= (rw_pos == 5'd1);
    end
  end

  // a column line takes its group base from the feed, and the drain lines are not real
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cw_pos       <= 5'd0;
      cw_line      <= 5'd0;
      cw_prev      <= 5'd0;
      cw_real      <= 1'b0;
      cw_prev_real <= 1'b0;
      cw_level     <= 2'd1;
      cw_head      <= 1'b0;
      cw_tail0     <= 1'b0;
      cw_tail2     <= 1'b0;
    end else if (col_step) begin
      if (f3_col_start || cw_pos == cw_mask) begin
        cw_pos       <= 5'd0;
        cw_line      <= f3_line;
        cw_prev      <= cw_line;
        cw_real      <= f3_col_real;
        cw_prev_real <= cw_real & ~f3_col_start;
        cw_tail0     <= 1'b1;
      end else begin
        cw_pos   <= cw_pos + 5'd1;
        cw_tail0 <= 1'b0;
      end
      if (f3_col_start) begin
        cw_level <= f3_level;
      end
      cw_head  <= (cw_pos == 5'd3) & ~f3_col_start;
      cw_tail2 <= (cw_pos == 5'd1) & ~f3_col_start;
    end
  end

  // a unit's window enters the slot chain once for every step
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      col_pending <= 1'b0;
    end else if (px_abort) begin
      row_pending <= 1'b0;
      col_pending <= 1'b0;
    end else begin
      row_pending <= row_step | (row_pending & ~chain_step);
      col_pending <= col_step | (col_pending & ~chain_step);
    end
  end

  // a slot is a window that holds s[2j+4] of its line, or s[0] or s[2] of the next line for the
  // last two high-pass values of the line before
  logic        row_slot;
  logic        row_tail;
  logic [4:0]  row_tag_line;
  logic [3:0]  row_tag_j;
  logic        col_slot;
  logic        col_tail;
  logic [4:0]  col_tag_line;
  logic [3:0]  col_tag_j;
  logic [4:0]  row_offset;
  logic [4:0]  col_offset;

  assign row_tail     = ((rw_pos == 5'd0) | (rw_pos == 5'd2)) & (rw_line != 6'd0);
  assign row_slot     = row_pending & (row_tail | (~rw_pos[0] & (rw_pos >= 5'd4) & (rw_line <= 6'(rw_mask))));
  assign row_tag_line = row_tail ? 5'(rw_line - 6'd1) : rw_line[4:0];
  assign row_offset   = (rw_pos - 5'd4) & rw_mask;
  assign row_tag_j    = row_offset[4:1];

  assign col_tail     = ((cw_pos == 5'd0) | (cw_pos == 5'd2)) & cw_prev_real;
  assign col_slot     = col_pending & (col_tail | (~cw_pos[0] & (cw_pos >= 5'd4) & cw_real));
  assign col_tag_line = col_tail ? cw_prev : cw_line;
  assign col_offset   = (cw_pos - 5'd4) & cw_mask;
  assign col_tag_j    = col_offset[4:1];

  // every even window position moves a unit's high-pass delay, valid or not
  logic        row_tick [2:0];
  logic        col_tick [2:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        row_tick[k] <= 1'b0;
        col_tick[k] <= 1'b0;
      end
    end else if (px_abort) begin
      for (int k = 0; k < 3; k++) begin
        row_tick[k] <= 1'b0;
        col_tick[k] <= 1'b0;
      end
    end else if (chain_step) begin
      row_tick[0] <= row_pending & ~rw_pos[0];
      col_tick[0] <= col_pending & ~cw_pos[0];
      for (int k = 1; k < 3; k++) begin
        row_tick[k] <= row_tick[k-1];
        col_tick[k] <= col_tick[k-1];
      end
    end
  end

  // entry k of the slot chain describes the slot that entered k + 1 steps ago
  logic        ch_valid [CHAIN-1:0];
  logic        ch_col   [CHAIN-1:0];
  logic [1:0]  ch_level [CHAIN-1:0];
  logic [4:0]  ch_line  [CHAIN-1:0];
  logic [3:0]  ch_j     [CHAIN-1:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHAIN; k++) begin
        ch_valid[k] <= 1'b0;
      end
    end else if (px_abort) begin
      for (int k = 0; k < CHAIN; k++) begin
        ch_valid[k] <= 1'b0;
      end
    end else if (chain_step) begin
      ch_valid[0] <= row_slot | col_slot;
      for (int k = 1; k < CHAIN; k++) begin
        ch_valid[k] <= ch_valid[k-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (chain_step) begin
      ch_col[0]   <= col_slot;
      ch_level[0] <= col_slot ? cw_level : rw_level;
      ch_line[0]  <= col_slot ? col_tag_line : row_tag_line;
      ch_j[0]     <= col_slot ? col_tag_j : row_tag_j;
      for (int k = 1; k < CHAIN; k++) begin
        ch_col[k]   <= ch_col[k-1];
        ch_level[k] <= ch_level[k-1];
        ch_line[k]  <= ch_line[k-1];
        ch_j[k]     <= ch_j[k-1];
      end
    end
  end

  // lifting units
  logic [63:0] rd;
  logic        row_dload;
  logic        row_conv_d;
  logic        col_dload;
  logic        col_conv_d;
  logic        first;
  logic [4:0]  final_from;
  logic [15:0] row_out;
  logic [15:0] col_out [LANES-1:0];

  assign rd         = xf_half ? tb_rdata1[127:64] : tb_rdata1[63:0];
  assign first      = (ch_j[2] == 4'd0);
  assign row_dload  = row_tick[2];
  assign row_conv_d = ch_valid[8] & ~ch_col[8];
  assign col_dload  = col_tick[2];
  assign col_conv_d = ch_valid[8] & ch_col[8];
  assign final_from = (level_mask(ch_level[3]) >> 1) + 5'd1;

  row_lift u_row (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (px_valid | post),
    .from_rd (post),
    .px_data (px_data),
    .rd      (rd),
    .rd_sel  (row_sel),
    .head    (rw_head),
    .tail0   (rw_tail0),
    .tail2   (rw_tail2),
    .first   (first),
    .dload   (row_dload),
    .conv_d  (row_conv_d),
    .out     (row_out)
  );

  // a column value is final unless it lies in the low band that the next level transforms
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic to_sm;

    assign to_sm = col_conv_d | (ch_level[3] == 2'd3) | (6'(ch_line[3]) + 6'(l) >= 6'(final_from));

    col_lift u_col (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (post),
      .rd      (rd),
      .rd_sel  (col_sel[l]),
      .head    (cw_head),
      .tail0   (cw_tail0),
      .tail2   (cw_tail2),
      .first   (first),
      .dload   (col_dload),
      .conv_d  (col_conv_d),
      .to_sm   (to_sm),
      .out     (col_out[l])
    );
  end

  // low-pass values are written from chain entry 4 and high-pass values from entry 9
  logic        wr_half;
  logic        wr_high;
  logic        wr_valid;
  logic        wr_col;
  logic [4:0]  wr_mask_n;
  logic [4:0]  wr_line;
  logic [4:0]  wr_pos;
  logic [4:0]  wr_pair0;
  logic        wr_pair0_bank;
  logic [4:0]  wr_pair [1:0];
  logic [5:0]  wr_x;
  logic [1:0]  wr_bank_cs;
  logic [7:0]  wr_word [1:0];
  logic [3:0]  wr_bytes [1:0];
  logic [31:0] wr_word_data [1:0];
  logic [3:0]  wr_cs;
  logic [7:0]  wr_addr [1:0];
  logic [3:0]  wr_mask [1:0];
  logic [31:0] wr_data [1:0];

  // the stream fills its own half while the half before may still be in its pyramid scan
  assign wr_half   = post ? xf_half : fill_half;
  assign wr_high   = ~ch_valid[4];
  assign wr_valid  = ch_valid[4] | ch_valid[9];
  assign wr_col    = wr_high ? ch_col[9] : ch_col[4];
  assign wr_mask_n = level_mask(wr_high ? ch_level[9] : ch_level[4]);
  assign wr_line   = wr_high ? ch_line[9] : ch_line[4];
  assign wr_pos    = wr_high ? (((wr_mask_n >> 1) + 5'd1) | 5'(ch_j[9])) : 5'(ch_j[4]);

  assign wr_pair0      = {1'b0, wr_line[4:1]};
  assign wr_pair0_bank = wr_pair0[0] ^ wr_pos[0];

  always_comb begin
    wr_bank_cs   = 2'b00;
    wr_word[0]   = {wr_line, wr_pos[4:2]};
    wr_word[1]   = {wr_line, wr_pos[4:2]};
    wr_bytes[0]  = wr_pos[0] ? 4'b1100 : 4'b0011;
    wr_bytes[1]  = wr_pos[0] ? 4'b1100 : 4'b0011;
    wr_word_data[0] = {row_out, row_out};
    wr_word_data[1] = {row_out, row_out};
    wr_pair[0]   = wr_pair0;
    wr_pair[1]   = wr_pair0;
    wr_x         = 6'd0;
    if (!wr_col) begin
      wr_bank_cs[wr_pos[1] ^ wr_line[0]] = wr_valid;
    end else begin
      for (int b = 0; b < 2; b++) begin
        wr_pair[b]      = (wr_pair0_bank == b[0]) ? wr_pair0 : wr_pair0 + 5'd1;
        wr_word[b]      = {wr_pos, wr_pair[b][3:1]};
        wr_bytes[b]     = 4'b0000;
        wr_word_data[b] = 32'd0;
        for (int k = 0; k < 2; k++) begin
          wr_x = {wr_pair[b], k[0]};
          for (int l = 0; l < LANES; l++) begin
            if (wr_x == 6'(wr_line) + 6'(l) && wr_x <= 6'(wr_mask_n)) begin
              wr_bytes[b][2*k +: 2]      = 2'b11;
              wr_word_data[b][16*k +: 16] = col_out[l];
            end
          end
        end
        wr_bank_cs[b] = wr_valid & (wr_bytes[b] != 4'b0000);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_cs <= 4'd0;
    end else if (!chain_step) begin
      wr_cs <= 4'd0;
    end else begin
      wr_cs <= wr_half ? {wr_bank_cs, 2'b00} : {2'b00, wr_bank_cs};
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      wr_addr[b] <= wr_word[b];
      wr_mask[b] <= wr_bytes[b];
      wr_data[b] <= wr_word_data[b];
    end
  end

  // pyramid
  logic [3:0]  pyr_cs;
  logic [15:0] pyr_addr0;
  logic [15:0] pyr_addr1;

  pyr_build u_pyr (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (pyr_start),
    .half      (xf_half),
    .tb_rdata0 (tb_rdata0),
    .tb_rdata1 (tb_rdata1),
    .rd_cs     (pyr_cs),
    .rd_addr0  (pyr_addr0),
    .rd_addr1  (pyr_addr1),
    .py_cs0    (py_cs0),
    .py_addr0  (py_addr0),
    .py_wdata0 (py_wdata0),
    .up_we     (up_we),
    .up_half   (up_half),
    .up_node   (up_node),
    .up_idx    (up_idx),
    .done      (pyr_done)
  );

  // port 0 of a half reads for the scan and writes otherwise, while the other half may take
  // the next tile's writes in the same cycle
  assign tb_cs0    = wr_cs | pyr_cs;
  assign tb_we0    = ~pyr_cs;
  assign tb_wmask0 = {wr_mask[1], wr_mask[0], wr_mask[1], wr_mask[0]};
  assign tb_wdata0 = {wr_data[1], wr_data[0], wr_data[1], wr_data[0]};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (pyr_cs[2 * h]) begin
        tb_addr0[16*h +: 16] = pyr_addr0;
      end else begin
        tb_addr0[16*h +: 16] = {wr_addr[1], wr_addr[0]};
      end
    end
  end

  // the passes and the pyramid scan never read at the same time
  assign tb_cs1   = pass_cs | pyr_cs;
  assign tb_addr1 = (pyr_cs != 4'd0) ? {2{pyr_addr1}} : {2{pass_addr[1], pass_addr[0]}};

  // halves

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half  <= 1'b0;
      xf_half    <= 1'b0;
      half_busy  <= 2'b00;
      half_coder <= 2'b00;
    end else begin
      if (tile_end) begin
        fill_half <= ~fill_half;
        xf_half   <= fill_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (tile_release[h]) begin
          half_busy[h]  <= 1'b0;
          half_coder[h] <= 1'b0;
        end else begin
          if (tile_end && fill_half == h[0]) begin
            half_busy[h] <= 1'b1;
          end
          if (pyr_done && up_half == h[0]) begin
            half_coder[h] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      half_budget    <= 12'd0;
      half_min_plane <= 8'd0;
      half_seq       <= 10'd0;
    end else if (px_valid && px_first) begin
      if (fill_half) begin
        half_budget[11:6]   <= px_budget;
        half_min_plane[7:4] <= px_min_plane;
        half_seq[9:5]       <= px_seq;
      end else begin
        half_budget[5:0]    <= px_budget;
        half_min_plane[3:0] <= px_min_plane;
        half_seq[4:0]       <= px_seq;
      end
    end
  end

  assign half_free = ~stream & ~post & ~half_busy[fill_half];

  logic ch_busy;

  always_comb begin
    ch_busy = 1'b0;
    for (int k = 0; k < CHAIN; k++) begin
      ch_busy = ch_busy | ch_valid[k];
    end
  end

  assign post_busy = (phase != IDLE) | (row_drain != 3'd0) | (col_drain != 3'd0) | (l1_drain != 3'd0)
                   | f1_row | f1_col | f2_row | f2_col | f3_row | f3_col | cols_due | row_pending | col_pending | row_tick[2] | col_tick[2] | pyr_start
                   | (scan_wait != 5'd0) | (wr_cs != 4'd0) | ch_busy;

  // the schedule keeps slots, writes and reads apart
  assert property (@(posedge gclk) disable iff (!rst_n) !(row_slot && col_slot));
  assert property (@(posedge gclk) disable iff (!rst_n) !(ch_valid[4] && ch_valid[9]));
  assert property (@(posedge gclk) disable iff (!rst_n) !((pass_cs != 4'd0) && (pyr_cs != 4'd0)));
  assert property (@(posedge clk) disable iff (!rst_n) (wr_cs & pyr_cs) == 4'd0);
  assert property (@(posedge gclk) disable iff (!rst_n) !(px_valid && px_first && (stream || post)));

endmodule
