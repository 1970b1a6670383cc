module set_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   half_coder,
  output logic [1:0]   tile_release,
  input  logic [11:0]  half_budget,
  input  logic [7:0]   half_min_plane,
  input  logic [9:0]   half_seq,

  input  logic         up_we,
  input  logic         up_half,
  input  logic [6:0]   up_node,
  input  logic [3:0]   up_idx,

  output logic [3:0]   tb_cs1,
  output logic [31:0]  tb_addr1,
  input  logic [127:0] tb_rdata1,

  output logic         py_cs1,
  output logic [9:0]   py_addr1,
  input  logic [7:0]   py_rdata1,

  output logic [1:0]   sq_cs0,
  output logic [15:0]  sq_addr0,
  output logic [63:0]  sq_wdata0,
  output logic [1:0]   sq_cs1,
  output logic [15:0]  sq_addr1,
  input  logic [63:0]  sq_rdata1,

  output logic [1:0]   sl_cs0,
  output logic [7:0]   sl_wmask0,
  output logic [15:0]  sl_addr0,
  output logic [63:0]  sl_wdata0,
  output logic [1:0]   sl_cs1,
  output logic [15:0]  sl_addr1,
  input  logic [63:0]  sl_rdata1,

  output logic         dq_valid,
  output logic         dq_bin,
  output logic [3:0]   dq_ctx,
  output logic         dq_first,
  output logic         dq_last,
  output logic         dq_none,
  output logic [5:0]   dq_budget,
  output logic [3:0]   dq_min_plane,
  output logic [3:0]   dq_top,
  output logic [4:0]   dq_seq,
  input  logic         dq_take,
  input  logic         coder_stall,
  input  logic         coder_stop,

  output logic [7:0]   stat_set_latency
);

  // a pop waits until at most this many decisions are ahead of it
  localparam int POP_AHEAD = 4;

  typedef enum logic [2:0] {
    T_IDLE,
    T_ORDER,
    T_NONE,
    T_RUN,
    T_DONE
  } tile_state_t;

  typedef enum logic [2:0] {
    S_Q2,
    S_Q4,
    S_Q8,
    S_Q16,
    S_OCT,
    S_REF
  } step_t;

  tile_state_t tile_state;
  step_t       step;
  logic        gclk;

  // clock gate and the flops on the free-running clock
  logic       write_up;
  logic       write_up_half;
  logic [6:0] write_up_node;
  logic [3:0] write_up_idx;
  logic [1:0] coder_half;
  logic [1:0] blocked;
  logic       half;
  logic       start;
  logic       start_half;
  logic       early;
  logic       awake;
  logic       draining;
  logic       drain_half;
  logic       first_taken;
  logic       last_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_up   <= 1'b0;
      coder_half <= '0;
      blocked    <= '0;
    end else begin
      write_up   <= up_we;
      coder_half <= half_coder;
      blocked    <= coder_half & (blocked | tile_release);
    end
  end

  always_ff @(posedge clk) begin
    write_up_half <= up_half;
    write_up_node <= up_node;
    write_up_idx  <= up_idx;
  end

  // The next tile may start while the last entries of this one drain, once
  // this one's first entry has left, because dq_budget and the other settings
  // follow the tile that starts. A release in the same cycle wins, and the
  // start is made again from idle.
  assign early      = (tile_state == T_DONE) && !draining && first_taken
                      && coder_half[!half] && !blocked[!half];
  assign start      = ((tile_state == T_IDLE) && coder_half[half] && !blocked[half]) || early;
  assign start_half = early ? !half : half;
  assign awake      = (tile_state != T_IDLE) || draining || (tile_release != 2'b00) || start || write_up;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // tile settings
  logic [5:0] tile_budget;
  logic [3:0] tile_min;
  logic [4:0] tile_seq;
  logic [3:0] tile_top;
  logic [3:0] plane;
  logic [1:0] level;
  logic [3:0] octave1_idx;
  logic [3:0] octave2_idx;
  logic [3:0] octave3_idx;
  logic [3:0] level3_max;
  logic [3:0] level1_idx;
  logic [3:0] level2_bands_idx;
  logic [3:0] level3_bands_idx;
  logic [3:0] ll3_idx;
  logic [3:0] tile_idx;
  logic       single_plane;
  logic       first_pending;
  logic       seed;
  logic       seed_asked;
  logic       sorted;
  logic [10:0] refine_count;
  logic [10:0] refine_idx;
  logic [8:0]  remaining;

  assign dq_budget    = tile_budget;
  assign dq_min_plane = tile_min;
  assign dq_top       = tile_top;
  assign dq_seq       = tile_seq;

  // upper pyramid
  logic [1:0]  walk_side;
  logic [5:0]  walk_node;
  logic [3:0]  walk_idx;
  logic        walk_sig;
  logic [63:0] sig4;
  logic [15:0] sig8;
  logic [3:0]  sig16;

  set_upper u_upper (
    .clk              (gclk),
    .write            (write_up),
    .write_half       (write_up_half),
    .write_node       (write_up_node),
    .write_idx        (write_up_idx),
    .half             (start ? start_half : half),
    .plane            (plane),
    .walk_side        (walk_side),
    .walk_node        (walk_node),
    .walk_idx         (walk_idx),
    .walk_sig         (walk_sig),
    .sig4             (sig4),
    .sig8             (sig8),
    .sig16            (sig16),
    .ll3_idx          (ll3_idx),
    .tile_idx         (tile_idx),
    .level1_idx       (level1_idx),
    .level2_bands_idx (level2_bands_idx),
    .level3_bands_idx (level3_bands_idx)
  );

  // sub-units
  logic        clear;
  logic        stop_clear;
  logic        release_now;

  logic        q2_push;
  logic [31:0] q2_push_entry;
  logic        q2_pop;
  logic [8:0]  q2_count;
  logic        q2_tb_request;
  logic [7:0]  q2_tb_block;
  logic [2:0]  q2_tb_id;
  logic        q2_tb_grant;
  logic        q2_tb_return;
  logic        q2_head_valid;
  logic [31:0] q2_head_entry;
  logic [19:0] q2_head_pixels;
  logic        q2_head_set_sig;
  logic [3:0]  q2_head_pixel_sig;
  logic        plane_step;

  logic        tb_return_valid;
  logic [1:0]  tb_return_source;
  logic [2:0]  tb_return_id;
  logic [19:0] tb_return_pixels;
  logic        tb_return_bin;
  logic        tb_return_fresh;

  set_q2 u_q2 (
    .clk            (gclk),
    .rst_n          (rst_n),
    .clear          (clear),
    .plane          (plane),
    .plane_step     (plane_step),
    .push           (q2_push),
    .push_entry     (q2_push_entry),
    .pop            (q2_pop),
    .count          (q2_count),
    .sq_cs0         (sq_cs0[0]),
    .sq_addr0       (sq_addr0[7:0]),
    .sq_wdata0      (sq_wdata0[31:0]),
    .sq_cs1         (sq_cs1[0]),
    .sq_addr1       (sq_addr1[7:0]),
    .sq_rdata1      (sq_rdata1[31:0]),
    .tb_request     (q2_tb_request),
    .tb_block       (q2_tb_block),
    .tb_id          (q2_tb_id),
    .tb_grant       (q2_tb_grant),
    .tb_return      (q2_tb_return),
    .tb_return_id   (tb_return_id),
    .tb_pixels      (tb_return_pixels),
    .head_valid     (q2_head_valid),
    .head_entry     (q2_head_entry),
    .head_pixels    (q2_head_pixels),
    .head_set_sig   (q2_head_set_sig),
    .head_pixel_sig (q2_head_pixel_sig)
  );

  logic       big_push;
  logic [1:0] big_push_side;
  logic [5:0] big_push_node;
  logic [3:0] big_push_idx;
  logic       big_pop;
  logic [1:0] big_pop_side;
  logic [6:0] count4;
  logic [4:0] count8;
  logic [2:0] count16;
  logic [2:0] big_head_valid;
  logic [5:0] big_head_node [3];
  logic [3:0] big_head_idx [3];
  logic [6:0] ahead_limit [3];
  logic [2:0] ahead_ask;
  logic [2:0] ahead_room;
  logic [2:0] ahead_request;
  logic [5:0] ahead_node [3];
  logic [2:0] head_asked;
  logic       head_requested;
  logic       ahead_done;
  logic       quad_room;

  set_qbig u_qbig (
    .clk            (gclk),
    .rst_n          (rst_n),
    .clear          (clear),
    .plane          (plane),
    .push           (big_push),
    .push_side      (big_push_side),
    .push_node      (big_push_node),
    .push_idx       (big_push_idx),
    .pop            (big_pop),
    .pop_side       (big_pop_side),
    .count4         (count4),
    .count8         (count8),
    .count16        (count16),
    .head_valid     (big_head_valid),
    .head_node      (big_head_node),
    .head_idx       (big_head_idx),
    .seed           (seed),
    .seed_idx       (ll3_idx),
    .seed_asked     (seed_asked),
    .ahead_limit    (ahead_limit),
    .ahead_ask      (ahead_ask),
    .ahead_room     (ahead_room),
    .ahead_request  (ahead_request),
    .ahead_node     (ahead_node),
    .head_requested (head_asked),
    .ahead_done     (ahead_done),
    .sq_cs0         (sq_cs0[1]),
    .sq_addr0       (sq_addr0[15:8]),
    .sq_wdata0      (sq_wdata0[63:32]),
    .sq_cs1         (sq_cs1[1]),
    .sq_addr1       (sq_addr1[15:8]),
    .sq_rdata1      (sq_rdata1[63:32])
  );

  logic        walk_start;
  logic [1:0]  walk_root;
  logic [2:0]  walk_x4;
  logic [2:0]  walk_y4;
  logic        walk_final;
  logic        scan_request;
  logic [5:0]  scan_node;
  logic        scan_ready;
  logic        walker_idle;
  logic [1:0]  walker_root;
  logic        token_valid;
  logic [1:0]  token_side;
  logic [5:0]  token_node;
  logic [3:0]  token_idx;
  logic        token_sig;
  logic        token_final;
  logic        token_end;
  logic        token_take;
  logic        walker_ready;

  set_walker u_walker (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (walk_start),
    .start_root   (walk_root),
    .start_x4     (walk_x4),
    .start_y4     (walk_y4),
    .start_final  (walk_final),
    .node_side    (walk_side),
    .node_number  (walk_node),
    .node_idx     (walk_idx),
    .node_sig     (walk_sig),
    .token_valid  (token_valid),
    .token_side   (token_side),
    .token_node   (token_node),
    .token_idx    (token_idx),
    .token_sig    (token_sig),
    .token_final  (token_final),
    .token_end    (token_end),
    .token_take   (token_take),
    .root         (walker_root),
    .ready        (walker_idle)
  );

  // the quads of a walk are asked for by a scan that runs ahead of it
  set_scan u_scan (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (walk_start),
    .start_root   (walk_root),
    .start_x4     (walk_x4),
    .start_y4     (walk_y4),
    .root         (walker_root),
    .sig4         (sig4),
    .sig8         (sig8),
    .sig16        (sig16),
    .quad_request (scan_request),
    .quad_node    (scan_node),
    .quad_room    (quad_room),
    .ready        (scan_ready)
  );

  assign walker_ready = walker_idle && scan_ready;

  logic        pop_quad_request;
  logic [5:0]  pop_quad_node;
  logic        popped_quad;
  logic [5:0]  popped_node;
  logic        quad_request;
  logic [5:0]  quad_node;
  logic        quad_tb_request;
  logic [7:0]  quad_tb_block;
  logic [2:0]  quad_tb_id;
  logic        quad_tb_grant;
  logic        quad_tb_return;
  logic        child_valid;
  logic [7:0]  child_block;
  logic [3:0]  child_idx;
  logic        child_sig;
  logic [19:0] child_pixels;
  logic [3:0]  child_pixel_sig;
  logic        child_last;
  logic        child_take;

  // a popped set's quad is asked for in the next cycle, from a register, and
  // the read-ahead holds its own asks for that cycle to keep the order
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      popped_quad <= 1'b0;
    end else if (clear) begin
      popped_quad <= 1'b0;
    end else begin
      popped_quad <= pop_quad_request;
    end
  end

  always_ff @(posedge gclk) begin
    popped_node <= pop_quad_node;
  end

  // LL3 is the first pop of a tile, so its quad is asked for as the tile starts
  assign quad_request = scan_request || ahead_request[0] || popped_quad || seed_asked;
  assign quad_node    = scan_request ? scan_node :
                        ahead_request[0] ? ahead_node[0] :
                        popped_quad ? popped_node : 6'd0;

  set_quad u_quad (
    .clk             (gclk),
    .rst_n           (rst_n),
    .clear           (clear),
    .half            (half),
    .plane           (plane),
    .request         (quad_request),
    .request_node    (quad_node),
    .room            (quad_room),
    .py_cs1          (py_cs1),
    .py_addr1        (py_addr1),
    .py_rdata1       (py_rdata1),
    .tb_request      (quad_tb_request),
    .tb_block        (quad_tb_block),
    .tb_id           (quad_tb_id),
    .tb_grant        (quad_tb_grant),
    .tb_return       (quad_tb_return),
    .tb_return_id    (tb_return_id),
    .tb_pixels       (tb_return_pixels),
    .child_valid     (child_valid),
    .child_block     (child_block),
    .child_idx       (child_idx),
    .child_sig       (child_sig),
    .child_pixels    (child_pixels),
    .child_pixel_sig (child_pixel_sig),
    .child_last      (child_last),
    .child_take      (child_take)
  );

  logic        lsp_append;
  logic [9:0]  lsp_append_pos;
  logic        lsp_room;
  logic [10:0] lsp_count;
  logic        refine_valid;
  logic        refine_bin;
  logic        refine_fresh;
  logic        refine_take;
  logic        ref_tb_request;
  logic [9:0]  ref_tb_pos;
  logic [3:0]  ref_tb_plane;
  logic        ref_tb_fresh;
  logic        ref_tb_grant;
  logic        ref_tb_return;

  set_lsp u_lsp (
    .clk             (gclk),
    .rst_n           (rst_n),
    .clear           (clear),
    .append          (lsp_append),
    .append_pos      (lsp_append_pos),
    .room            (lsp_room),
    .count           (lsp_count),
    .tile_start      (seed),
    .top_plane       (tile_top - 4'd1),
    .sorted          (sorted),
    .plane           (plane),
    .min_plane       (tile_min),
    .refine_valid    (refine_valid),
    .refine_bin      (refine_bin),
    .refine_fresh    (refine_fresh),
    .refine_take     (refine_take),
    .tb_request      (ref_tb_request),
    .tb_pos          (ref_tb_pos),
    .tb_plane        (ref_tb_plane),
    .tb_fresh        (ref_tb_fresh),
    .tb_grant        (ref_tb_grant),
    .tb_return       (ref_tb_return),
    .tb_return_fresh (tb_return_fresh),
    .tb_return_bin   (tb_return_bin),
    .sl_cs0          (sl_cs0),
    .sl_wmask0       (sl_wmask0),
    .sl_addr0        (sl_addr0),
    .sl_wdata0       (sl_wdata0),
    .sl_cs1          (sl_cs1),
    .sl_addr1        (sl_addr1),
    .sl_rdata1       (sl_rdata1)
  );

  // tile-buffer read port, shared by the Q2 read-ahead, the quads and refinement
  localparam logic [1:0] SOURCE_Q2   = 2'd0;
  localparam logic [1:0] SOURCE_QUAD = 2'd1;
  localparam logic [1:0] SOURCE_REF  = 2'd2;

  logic       grant;
  logic [1:0] grant_source;

  always_comb begin
    grant        = 1'b1;
    grant_source = SOURCE_QUAD;
    if (step == S_REF) begin
      if (ref_tb_request) begin
        grant_source = SOURCE_REF;
      end else if (q2_tb_request) begin
        grant_source = SOURCE_Q2;
      end else if (!quad_tb_request) begin
        grant = 1'b0;
      end
    end else if (step == S_Q2) begin
      if (q2_tb_request) begin
        grant_source = SOURCE_Q2;
      end else if (quad_tb_request) begin
        grant_source = SOURCE_QUAD;
      end else if (ref_tb_request) begin
        grant_source = SOURCE_REF;
      end else begin
        grant = 1'b0;
      end
    end else begin
      if (quad_tb_request) begin
        grant_source = SOURCE_QUAD;
      end else if (ref_tb_request) begin
        grant_source = SOURCE_REF;
      end else if (q2_tb_request) begin
        grant_source = SOURCE_Q2;
      end else begin
        grant = 1'b0;
      end
    end
    if (tile_state != T_RUN) begin
      grant = 1'b0;
    end
  end

  assign q2_tb_grant   = grant && grant_source == SOURCE_Q2;
  assign quad_tb_grant = grant && grant_source == SOURCE_QUAD;
  assign ref_tb_grant  = grant && grant_source == SOURCE_REF;

  // word of each bank of the half: a block's top row sits in bank bx[0]
  logic [7:0] grant_block;
  logic [7:0] bank_word [2];
  logic [1:0] bank_read;
  logic       bank_swap;

  assign grant_block = (grant_source == SOURCE_Q2) ? q2_tb_block : quad_tb_block;

  always_comb begin
    if (grant_source == SOURCE_REF) begin
      bank_swap    = ref_tb_pos[1] ^ ref_tb_pos[5];
      bank_word[0] = {ref_tb_pos[9:5], ref_tb_pos[4:2]};
      bank_word[1] = {ref_tb_pos[9:5], ref_tb_pos[4:2]};
      bank_read    = bank_swap ? 2'b10 : 2'b01;
    end else begin
      bank_swap    = grant_block[0];
      bank_word[0] = {grant_block[7:4], grant_block[0], grant_block[3:1]};
      bank_word[1] = {grant_block[7:4], !grant_block[0], grant_block[3:1]};
      bank_read    = 2'b11;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tb_cs1 <= '0;
    end else if (clear) begin
      tb_cs1 <= '0;
    end else begin
      tb_cs1 <= grant ? (half ? {bank_read, 2'b00} : {2'b00, bank_read}) : 4'b0000;
    end
  end

  // bank words differ only in the row bit, and both halves share them
  logic [6:0] word_common;
  logic [1:0] word_row;
  logic [7:0] bank_addr [2];

  always_ff @(posedge gclk) begin
    word_common <= {bank_word[0][7:4], bank_word[0][2:0]};
    word_row    <= {bank_word[1][3], bank_word[0][3]};
  end

  assign bank_addr[0] = {word_common[6:3], word_row[0], word_common[2:0]};
  assign bank_addr[1] = {word_common[6:3], word_row[1], word_common[2:0]};
  assign tb_addr1     = {bank_addr[1], bank_addr[0], bank_addr[1], bank_addr[0]};

  logic [2:0] tb_tag_valid;
  logic [1:0] tb_tag_source [3];
  logic [2:0] tb_tag_id     [3];
  logic [2:0] tb_tag_swap;
  logic [2:0] tb_tag_high;
  logic [2:0] tb_tag_fresh;
  logic [3:0] tb_tag_plane  [3];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tb_tag_valid <= '0;
    end else if (clear) begin
      tb_tag_valid <= '0;
    end else begin
      tb_tag_valid <= {tb_tag_valid[1:0], grant};
    end
  end

  always_ff @(posedge gclk) begin
    tb_tag_source[0] <= grant_source;
    tb_tag_source[1] <= tb_tag_source[0];
    tb_tag_source[2] <= tb_tag_source[1];
    tb_tag_id[0]     <= (grant_source == SOURCE_Q2) ? q2_tb_id : quad_tb_id;
    tb_tag_id[1]     <= tb_tag_id[0];
    tb_tag_id[2]     <= tb_tag_id[1];
    tb_tag_swap      <= {tb_tag_swap[1:0], bank_swap};
    tb_tag_high      <= {tb_tag_high[1:0], ref_tb_pos[0]};
    tb_tag_fresh     <= {tb_tag_fresh[1:0], ref_tb_fresh};
    tb_tag_plane[0]  <= ref_tb_plane;
    tb_tag_plane[1]  <= tb_tag_plane[0];
    tb_tag_plane[2]  <= tb_tag_plane[1];
  end

  // read data of the half
  logic [31:0] bank_data [2];
  logic [31:0] top_word;
  logic [31:0] bottom_word;
  logic [15:0] coefficient [4];
  logic [15:0] refine_coefficient;

  function automatic logic [3:0] bit_length(input logic [14:0] magnitude);
    logic [3:0] length;
    length = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (magnitude[b]) begin
        length = 4'(b + 1);
      end
    end
    return length;
  endfunction

  assign bank_data[0] = half ? tb_rdata1[95:64] : tb_rdata1[31:0];
  assign bank_data[1] = half ? tb_rdata1[127:96] : tb_rdata1[63:32];
  assign top_word     = tb_tag_swap[2] ? bank_data[1] : bank_data[0];
  assign bottom_word  = tb_tag_swap[2] ? bank_data[0] : bank_data[1];
  assign coefficient[0] = top_word[15:0];
  assign coefficient[1] = top_word[31:16];
  assign coefficient[2] = bottom_word[15:0];
  assign coefficient[3] = bottom_word[31:16];
  assign refine_coefficient = tb_tag_high[2] ? top_word[31:16] : top_word[15:0];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      tb_return_pixels[5*q +: 5] = {coefficient[q][15], bit_length(coefficient[q][14:0])};
    end
  end

  assign tb_return_valid  = tb_tag_valid[2];
  assign tb_return_source = tb_tag_source[2];
  assign tb_return_id     = tb_tag_id[2];
  assign tb_return_bin    = refine_coefficient[tb_tag_plane[2]];
  assign tb_return_fresh  = tb_tag_fresh[2];
  assign q2_tb_return     = tb_return_valid && tb_return_source == SOURCE_Q2;
  assign quad_tb_return   = tb_return_valid && tb_return_source == SOURCE_QUAD;
  assign ref_tb_return    = tb_return_valid && tb_return_source == SOURCE_REF;

  // block being coded a pixel a cycle
  logic        block_active;
  logic [7:0]  block_number;
  logic [3:0]  block_rest;
  logic [3:0]  block_mask;
  logic [19:0] block_pixels;
  logic [3:0]  block_psig;
  logic        block_group;
  logic        block_final;

  logic        quad_active;
  logic        quad_final;

  // band level of a block from the upper bits of its column and row
  function automatic logic [1:0] band(input logic [2:0] column, input logic [2:0] row);
    logic [1:0] result;
    if (column[2] || row[2]) begin
      result = 2'd3;
    end else if (column[1] || row[1]) begin
      result = 2'd2;
    end else if (column[0] || row[0]) begin
      result = 2'd1;
    end else begin
      result = 2'd0;
    end
    return result;
  endfunction

  // first quadrant of a mask that is not empty
  function automatic logic [1:0] lowest(input logic [2:0] mask);
    logic [1:0] result;
    if (mask[0]) begin
      result = 2'd0;
    end else if (mask[1]) begin
      result = 2'd1;
    end else if (mask[2]) begin
      result = 2'd2;
    end else begin
      result = 2'd3;
    end
    return result;
  endfunction

  // decision queue
  logic [1:0] item_count;
  logic       item_bin0;
  logic [3:0] item_ctx0;
  logic       item_bin1;
  logic       item_set_test;
  logic       item_none;
  logic       item_last;
  logic       room;
  logic       pop_ok;
  logic       cap_done;
  logic       cap_load;

  set_dq #(
    .AHEAD (POP_AHEAD)
  ) u_dq (
    .clk              (gclk),
    .rst_n            (rst_n),
    .clear            (stop_clear),
    .cap_load         (cap_load),
    .item_count       (item_count),
    .item_bin0        (item_bin0),
    .item_ctx0        (item_ctx0),
    .item_bin1        (item_bin1),
    .item_set_test    (item_set_test),
    .item_first       (first_pending),
    .item_none        (item_none),
    .item_last        (item_last),
    .room             (room),
    .pop_ok           (pop_ok),
    .cap_done         (cap_done),
    .dq_valid         (dq_valid),
    .dq_bin           (dq_bin),
    .dq_ctx           (dq_ctx),
    .dq_first         (dq_first),
    .dq_last          (dq_last),
    .dq_none          (dq_none),
    .dq_take          (dq_take),
    .coder_stall      (coder_stall),
    .stat_set_latency (stat_set_latency)
  );

  // item selection: a block step, a quad child, a walker token, then the
  // step of the plane, which waits until the split before it is queued
  logic        walk_active;
  logic        walk_enter;
  logic        walk_leave;
  logic [1:0]  ahead_level;
  logic        block_load;
  logic [7:0]  load_number;
  logic [3:0]  load_rest;
  logic [3:0]  load_mask;
  logic [19:0] load_pixels;
  logic [3:0]  load_psig;
  logic        load_group;
  logic        load_final;
  logic        block_step;
  logic        quad_start;
  logic        quad_start_final;
  logic        quad_end;
  logic        level_down;
  logic        octave_walk;
  logic        refine_step;
  logic        plane_end;
  logic        tile_end;
  step_t       next_step;
  logic [8:0]  next_remaining;
  step_t       after_step;
  logic [8:0]  after_remaining;


  logic [1:0] pick;
  logic       pick_sig;
  logic       pick_sign;
  logic [3:0] pick_rest;
  logic [3:0] pick_mask;
  logic [3:0] head_mask;
  logic [7:0] head_number;
  logic [1:0] head_first;
  logic [3:0] head_rest;
  logic [3:0] head_mask_next;
  logic       head_sig;
  logic [3:0] big_idx;
  logic [5:0] big_node;
  logic       big_sig;
  logic [1:0] side;
  logic       octave_sig;

  assign pick      = lowest(block_rest[2:0]);
  assign pick_sig  = block_psig[pick];
  assign pick_sign = block_pixels[5*pick + 4];
  assign pick_rest = block_rest & ~(4'b0001 << pick);
  assign pick_mask = pick_sig ? (block_mask & ~(4'b0001 << pick)) : block_mask;

  assign head_number    = q2_head_entry[31:24];
  assign head_mask      = q2_head_entry[23:20];
  assign head_first     = lowest(head_mask[2:0]);
  assign head_sig       = q2_head_pixel_sig[head_first];
  assign head_rest      = head_mask & ~(4'b0001 << head_first);
  assign head_mask_next = head_sig ? head_rest : head_mask;

  always_comb begin
    case (step)
      S_Q8:    side = 2'd1;
      S_Q16:   side = 2'd2;
      default: side = 2'd0;
    endcase
  end

  logic big_valid;

  always_comb begin
    case (side)
      2'd0: begin
        big_valid = big_head_valid[0];
        big_idx   = big_head_idx[0];
        big_node  = big_head_node[0];
      end
      2'd1: begin
        big_valid = big_head_valid[1];
        big_idx   = big_head_idx[1];
        big_node  = big_head_node[1];
      end
      default: begin
        big_valid = big_head_valid[2];
        big_idx   = big_head_idx[2];
        big_node  = big_head_node[2];
      end
    endcase
  end

  assign big_sig    = big_idx > plane;
  // idx of the octave set of the current level and of the next one to walk ahead
  logic [3:0] octave_idx;
  logic [3:0] ahead_idx;

  always_comb begin
    case (level)
      2'd3:    octave_idx = octave3_idx;
      2'd2:    octave_idx = octave2_idx;
      default: octave_idx = octave1_idx;
    endcase
    case (ahead_level)
      2'd3:    ahead_idx = octave3_idx;
      2'd2:    ahead_idx = octave2_idx;
      default: ahead_idx = octave1_idx;
    endcase
  end

  assign octave_sig = octave_idx > plane;

  // the next sorting step that has entries, skipping empty queues, from the
  // current step and from the start of a plane
  step_t      start_step;
  logic [8:0] start_remaining;

  always_comb begin
    after_step      = (level == 2'd0) ? S_REF : S_OCT;
    after_remaining = 9'd0;
    if (count16 != 3'd0 && step != S_Q16) begin
      after_step      = S_Q16;
      after_remaining = {6'b0, count16};
    end
    if (count8 != 5'd0 && (step == S_Q2 || step == S_Q4)) begin
      after_step      = S_Q8;
      after_remaining = {4'b0, count8};
    end
    if (count4 != 7'd0 && step == S_Q2) begin
      after_step      = S_Q4;
      after_remaining = {2'b0, count4};
    end
  end

  always_comb begin
    start_step      = (level == 2'd0) ? S_REF : S_OCT;
    start_remaining = 9'd0;
    if (count16 != 3'd0) begin
      start_step      = S_Q16;
      start_remaining = {6'b0, count16};
    end
    if (count8 != 5'd0) begin
      start_step      = S_Q8;
      start_remaining = {4'b0, count8};
    end
    if (count4 != 7'd0) begin
      start_step      = S_Q4;
      start_remaining = {2'b0, count4};
    end
    if (q2_count != 9'd0) begin
      start_step      = S_Q2;
      start_remaining = q2_count;
    end
  end

  // work started ahead
  // A queue's entries for this plane are its whole count before its step and
  // what remains of it during the step. Each queue asks only in its own step
  // (quads of Q4 entries from the Q2 step on, walks of Q8 and Q16 entries).
  always_comb begin
    ahead_limit[0] = 7'd0;
    ahead_limit[1] = 7'd0;
    ahead_limit[2] = 7'd0;
    ahead_ask      = 3'b000;
    if (tile_state == T_RUN) begin
      case (step)
        S_Q2: begin
          ahead_limit[0] = count4;
          ahead_limit[1] = {2'b00, count8};
          ahead_limit[2] = {4'b0000, count16};
          ahead_ask      = 3'b001;
        end
        S_Q4: begin
          ahead_limit[0] = remaining[6:0];
          ahead_limit[1] = {2'b00, count8};
          ahead_limit[2] = {4'b0000, count16};
          ahead_ask      = 3'b001;
        end
        S_Q8: begin
          ahead_limit[1] = remaining[6:0];
          ahead_limit[2] = {4'b0000, count16};
          ahead_ask      = 3'b010;
        end
        S_Q16: begin
          ahead_limit[2] = remaining[6:0];
          ahead_ask      = 3'b100;
        end
        default: begin
        end
      endcase
    end
  end

  assign ahead_room     = {walker_ready, walker_ready, quad_room && !popped_quad};
  always_comb begin
    case (side)
      2'd0:    head_requested = head_asked[0];
      2'd1:    head_requested = head_asked[1];
      default: head_requested = head_asked[2];
    endcase
  end

  always_comb begin
    item_count       = 2'd0;
    item_bin0        = 1'b0;
    item_ctx0        = 4'd0;
    item_bin1        = 1'b0;
    item_set_test    = 1'b0;
    item_none        = 1'b0;
    item_last        = 1'b0;
    q2_push          = 1'b0;
    q2_push_entry    = q2_head_entry;
    q2_pop           = 1'b0;
    big_push         = 1'b0;
    big_push_side    = side;
    big_push_node    = big_node;
    big_push_idx     = big_idx;
    big_pop          = 1'b0;
    big_pop_side     = side;
    lsp_append       = 1'b0;
    lsp_append_pos   = {block_number[7:4], pick[1], block_number[3:0], pick[0]};
    pop_quad_request = 1'b0;
    pop_quad_node    = big_node;
    token_take       = 1'b0;
    child_take       = 1'b0;
    refine_take      = 1'b0;
    block_load       = 1'b0;
    load_number      = head_number;
    load_rest        = 4'b1111;
    load_mask        = 4'b1111;
    load_pixels      = q2_head_pixels;
    load_psig        = q2_head_pixel_sig;
    load_group       = 1'b0;
    load_final       = 1'b0;
    block_step       = 1'b0;
    quad_start       = 1'b0;
    quad_start_final = 1'b0;
    quad_end         = 1'b0;
    walk_enter       = 1'b0;
    walk_leave       = 1'b0;
    level_down       = 1'b0;
    octave_walk      = 1'b0;
    refine_step      = 1'b0;
    plane_end        = 1'b0;
    tile_end         = 1'b0;
    next_step        = step;
    next_remaining   = remaining;

    if (tile_state == T_NONE) begin
      item_count = 2'd1;
      item_none  = 1'b1;
      item_last  = 1'b1;
    end else if (tile_state == T_RUN && !cap_done) begin
      if (block_active) begin
        // next pixel of the block
        if (room && lsp_room) begin
          block_step = 1'b1;
          item_count = pick_sig ? 2'd2 : 2'd1;
          item_bin0  = pick_sig;
          item_ctx0  = {1'b0, block_group, band(block_number[3:1], block_number[7:5])};
          item_bin1  = pick_sign;
          lsp_append = pick_sig;
          if (pick_rest == 4'b0000) begin
            item_last     = block_final;
            q2_push       = (pick_mask != 4'b0000);
            q2_push_entry = {block_number, pick_mask, block_pixels};
          end
        end
      end else if (quad_active) begin
        // next 2x2 child of a split 4x4 set
        if (room && child_valid) begin
          child_take    = 1'b1;
          quad_end      = child_last;
          item_count    = 2'd1;
          item_bin0     = child_sig;
          item_ctx0     = 4'd11;
          q2_push_entry = {child_block, 4'b1111, 16'b0, child_idx};
          if (child_sig) begin
            block_load  = 1'b1;
            load_number = child_block;
            load_pixels = child_pixels;
            load_psig   = child_pixel_sig;
            load_final  = quad_final && child_last;
          end else begin
            q2_push   = 1'b1;
            item_last = quad_final && child_last;
          end
        end
      end else if (walk_active) begin
        // set found by the walker
        if (room && token_valid) begin
          token_take    = 1'b1;
          walk_leave    = token_end;
          item_count    = 2'd1;
          item_bin0     = token_sig;
          item_ctx0     = 4'd12 + {2'b00, token_side};
          big_push_side = token_side;
          big_push_node = token_node;
          big_push_idx  = token_idx;
          if (!token_sig) begin
            big_push  = 1'b1;
            item_last = token_final;
          end else if (token_side == 2'd0) begin
            quad_start       = 1'b1;
            quad_start_final = token_final;
          end else begin
            item_last = token_final;
          end
        end
      end else begin
        case (step)
          S_Q2: begin
            if (remaining == 9'd0) begin
              next_step      = after_step;
              next_remaining = after_remaining;
            end else if (q2_head_valid && pop_ok && lsp_room) begin
              q2_pop         = 1'b1;
              item_set_test  = 1'b1;
              next_remaining = remaining - 9'd1;
              if (remaining == 9'd1) begin
                next_step      = after_step;
                next_remaining = after_remaining;
              end
              if (head_mask == 4'b1111) begin
                item_count = 2'd1;
                item_bin0  = q2_head_set_sig;
                item_ctx0  = 4'd11;
                if (q2_head_set_sig) begin
                  block_load = 1'b1;
                end else begin
                  q2_push = 1'b1;
                end
              end else begin
                item_count     = head_sig ? 2'd2 : 2'd1;
                item_bin0      = head_sig;
                item_ctx0      = {2'b01, band(head_number[3:1], head_number[7:5])};
                item_bin1      = q2_head_pixels[5*head_first + 4];
                lsp_append     = head_sig;
                lsp_append_pos = {head_number[7:4], head_first[1], head_number[3:0], head_first[0]};
                q2_push_entry  = {head_number, head_mask_next, q2_head_entry[19:0]};
                if (head_rest != 4'b0000) begin
                  block_load = 1'b1;
                  load_rest  = head_rest;
                  load_mask  = head_mask_next;
                  load_group = 1'b1;
                end else begin
                  q2_push = (head_mask_next != 4'b0000);
                end
              end
            end
          end

          S_Q4, S_Q8, S_Q16: begin
            if (remaining == 9'd0) begin
              next_step      = after_step;
              next_remaining = after_remaining;
            end else if (big_valid && pop_ok
                         && (!big_sig || head_requested || (side == 2'd0 ? quad_room : walker_ready))) begin
              big_pop        = 1'b1;
              item_set_test  = 1'b1;
              item_count     = 2'd1;
              item_bin0      = big_sig;
              item_ctx0      = 4'd12 + {2'b00, side};
              next_remaining = remaining - 9'd1;
              if (remaining == 9'd1) begin
                next_step      = after_step;
                next_remaining = after_remaining;
              end
              if (!big_sig) begin
                big_push = 1'b1;
              end else if (side == 2'd0) begin
                quad_start       = 1'b1;
                pop_quad_request = !head_requested;
              end else begin
                walk_enter = 1'b1;
              end
            end
          end

          S_OCT: begin
            if (level == 2'd0) begin
              next_step = S_REF;
            end else if (room) begin
              item_count = 2'd1;
              item_bin0  = octave_sig;
              item_ctx0  = 4'd15;
              if (octave_sig) begin
                level_down  = 1'b1;
                walk_enter  = 1'b1;
                octave_walk = (ahead_level == level);
                if (level == 2'd1) begin
                  next_step = S_REF;
                end
              end else begin
                next_step = S_REF;
                item_last = single_plane;
              end
            end
          end

          default: begin
            if (refine_idx == refine_count) begin
              plane_end = 1'b1;
            end else if (refine_valid && room) begin
              refine_step = 1'b1;
              refine_take = 1'b1;
              item_count  = 2'd1;
              item_bin0   = refine_bin;
              item_ctx0   = refine_fresh ? 4'd9 : 4'd10;
              item_last   = (plane == tile_min) && (refine_idx + 11'd1 == refine_count);
              plane_end   = (refine_idx + 11'd1 == refine_count);
            end
            if (plane_end) begin
              if (plane == tile_min) begin
                tile_end = 1'b1;
              end else begin
                next_step      = start_step;
                next_remaining = start_remaining;
              end
            end
          end
        endcase
      end
    end
  end

  // walker starts: a popped set that was not walked ahead, a Q8 or Q16
  // entry walked ahead, or an octave level, in the order of their decisions
  logic       ahead_walk;
  logic       octave_ahead;
  logic [1:0] start_level;

  assign ahead_walk   = ahead_request[1] || ahead_request[2];
  // octave walks may start once every walk and quad of the steps before
  // them has been asked for
  logic octave_open;

  always_comb begin
    case (step)
      S_Q2, S_Q4, S_Q8, S_Q16: octave_open = ahead_done;
      S_OCT:                   octave_open = 1'b1;
      default:                 octave_open = 1'b0;
    endcase
  end

  assign octave_ahead = (tile_state == T_RUN) && octave_open && (ahead_level != 2'd0) && walker_ready
                        && !octave_walk && (ahead_idx > plane);
  assign start_level  = octave_walk ? level : ahead_level;

  always_comb begin
    walk_start = 1'b0;
    walk_root  = 2'd1;
    walk_x4    = {big_node[1:0], 1'b0};
    walk_y4    = {big_node[3:2], 1'b0};
    walk_final = 1'b0;
    if (ahead_walk || (walk_enter && step != S_OCT && !head_requested)) begin
      walk_start = 1'b1;
      walk_root  = side;
      if (ahead_walk) begin
        walk_x4 = (side == 2'd1) ? {ahead_node[1][1:0], 1'b0} : {ahead_node[2][0], 2'b00};
        walk_y4 = (side == 2'd1) ? {ahead_node[1][3:2], 1'b0} : {ahead_node[2][1], 2'b00};
      end else begin
        walk_x4 = (side == 2'd1) ? {big_node[1:0], 1'b0} : {big_node[0], 2'b00};
        walk_y4 = (side == 2'd1) ? {big_node[3:2], 1'b0} : {big_node[1], 2'b00};
      end
    end else if (octave_walk || octave_ahead) begin
      walk_start = 1'b1;
      walk_root  = 2'd3 - start_level + 2'd1;
      walk_x4    = 3'b001 << (2'd3 - start_level);
      walk_y4    = 3'b000;
      walk_final = single_plane && (start_level == 2'd1);
    end
  end

  assign plane_step  = plane_end && !tile_end;
  assign sorted      = (tile_state == T_RUN) && (step == S_REF) && !block_active && !quad_active && !walk_active;

  // tile control
  // A stop drops every entry, so a tile that started early is started again.
  // The units are cleared whenever the tile they work on ends.
  assign last_taken  = dq_take && dq_valid && dq_last;
  assign release_now = (tile_state != T_IDLE || draining) && (coder_stop || last_taken);
  assign stop_clear  = release_now && coder_stop;
  assign clear       = (release_now && (coder_stop || !draining)) || early;
  assign cap_load    = start;
  assign seed        = (tile_state == T_ORDER) && !(tile_top == 4'd0 || tile_top <= tile_min);
  assign seed_asked  = seed && (ll3_idx == tile_top);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tile_state    <= T_IDLE;
      tile_release  <= '0;
      half          <= 1'b0;
      draining      <= 1'b0;
      drain_half    <= 1'b0;
      first_taken   <= 1'b0;
      step          <= S_Q4;
      first_pending <= 1'b0;
      plane         <= '0;
      level         <= '0;
      ahead_level   <= '0;
      remaining     <= '0;
      refine_count  <= '0;
      refine_idx    <= '0;
      single_plane  <= 1'b0;
    end else begin
      tile_release <= '0;
      if (dq_take && dq_valid && dq_first) begin
        first_taken <= 1'b1;
      end
      if (release_now && draining) begin
        tile_release[drain_half] <= 1'b1;
        draining                 <= 1'b0;
      end
      if (release_now && draining && coder_stop) begin
        tile_state <= T_IDLE;
      end else if (release_now && !draining) begin
        tile_state         <= T_IDLE;
        tile_release[half] <= 1'b1;
        half               <= !half;
      end else if (start) begin
        tile_state  <= T_ORDER;
        first_taken <= 1'b0;
        if (early) begin
          draining   <= 1'b1;
          drain_half <= half;
          half       <= !half;
        end
      end else begin
        case (tile_state)
          T_ORDER: begin
            first_pending <= 1'b1;
            if (seed) begin
              tile_state   <= T_RUN;
              step         <= S_Q4;
              remaining    <= 9'd1;
              plane        <= tile_top - 4'd1;
              level        <= 2'd3;
              ahead_level  <= 2'd3;
              refine_count <= '0;
              refine_idx   <= '0;
              single_plane <= (tile_top - 4'd1 == tile_min);
            end else begin
              tile_state <= T_NONE;
            end
          end

          T_NONE: begin
            first_pending <= 1'b0;
            tile_state    <= T_DONE;
          end

          T_RUN: begin
            if (item_count != 2'd0) begin
              first_pending <= 1'b0;
            end
            if (item_last || tile_end || cap_done) begin
              tile_state <= T_DONE;
            end
            step      <= next_step;
            remaining <= next_remaining;
            if (plane_step) begin
              ahead_level <= level;
            end else if (octave_walk) begin
              ahead_level <= level - 2'd1;
            end else if (octave_ahead) begin
              ahead_level <= ahead_level - 2'd1;
            end else if (octave_open && ahead_level != 2'd0 && walker_ready
                         && !(ahead_idx > plane)) begin
              ahead_level <= 2'd0;
            end
            if (level_down) begin
              level <= level - 2'd1;
            end
            if (refine_step) begin
              refine_idx <= refine_idx + 11'd1;
            end
            if (plane_end && !tile_end) begin
              plane        <= plane - 4'd1;
              refine_count <= lsp_count;
              refine_idx   <= '0;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      tile_budget <= half_budget[6*start_half +: 6];
      tile_min    <= half_min_plane[4*start_half +: 4];
      tile_seq    <= half_seq[5*start_half +: 5];
      tile_top    <= tile_idx;
      octave1_idx <= level1_idx;
      octave2_idx <= (level1_idx > level2_bands_idx) ? level1_idx : level2_bands_idx;
      level3_max  <= level3_bands_idx;
    end
    if (tile_state == T_ORDER) begin
      octave3_idx <= (octave2_idx > level3_max) ? octave2_idx : level3_max;
    end
  end

  // block, quad and walk state
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      quad_active  <= 1'b0;
      quad_final   <= 1'b0;
      walk_active  <= 1'b0;
    end else if (clear) begin
      block_active <= 1'b0;
      quad_active  <= 1'b0;
      quad_final   <= 1'b0;
      walk_active  <= 1'b0;
    end else begin
      if (block_load) begin
        block_active <= 1'b1;
      end else if (block_step && pick_rest == 4'b0000) begin
        block_active <= 1'b0;
      end
      if (quad_start) begin
        quad_active <= 1'b1;
        quad_final  <= quad_start_final;
      end else if (quad_end) begin
        quad_active <= 1'b0;
      end
      if (walk_enter) begin
        walk_active <= 1'b1;
      end else if (walk_leave) begin
        walk_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (block_load) begin
      block_number <= load_number;
      block_rest   <= load_rest;
      block_mask   <= load_mask;
      block_pixels <= load_pixels;
      block_psig   <= load_psig;
      block_group  <= load_group;
      block_final  <= load_final;
    end else if (block_step) begin
      block_rest <= pick_rest;
      block_mask <= pick_mask;
    end
  end

endmodule
