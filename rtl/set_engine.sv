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

  output logic         py_cs0,
  output logic [9:0]   py_addr0,
  input  logic [7:0]   py_rdata0,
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
  input  logic         coder_stop_next,

  output logic [7:0]   stat_set_latency
);

  // a pop waits until at most this many decisions are ahead of it
  localparam int POP_AHEAD = 4;

  // cycles that an armed front reads ahead before its tile may launch, unless
  // it has read all it can sooner
  localparam int ARM_WAIT = 10;

  typedef enum logic {
    T_IDLE,
    T_RUN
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

  // flops on the free-running clock
  logic       write_up;
  logic       write_up_half;
  logic [6:0] write_up_node;
  logic [3:0] write_up_idx;
  logic [1:0] coder_half;
  logic [1:0] blocked;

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

  // The back (queues, list, item selection) codes the tile of half `half`
  // with that half's front (walker, scan, quads, tile-buffer path). The other
  // front is armed with the next tile's top plane once its half is handed
  // over, and the launch switches the back to it.
  logic       half;
  logic       next_half;
  logic       arm_active;
  logic       arm_go;
  logic       arm_ready;
  logic       launch;
  logic       stop_back;
  logic       stop_ahead;
  logic       clear_back;
  logic       awake;
  logic [1:0] list_count;
  logic       list_half [1:0];
  logic       list_next;

  assign half = !next_half;
  assign list_next = (list_count != 2'd0 && list_half[0] == next_half)
                     || (list_count == 2'd2 && list_half[1] == next_half);

  // two halves, so the list never holds a third tile
  assert property (@(posedge gclk) disable iff (!rst_n) list_count != 2'd3);
  assign arm_go    = !arm_active && coder_half[next_half] && !blocked[next_half] && !tile_release[next_half]
                     && !list_next;
  assign awake     = (tile_state != T_IDLE) || (list_count != 2'd0) || arm_active || arm_go
                     || (tile_release != 2'b00) || write_up;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // upper pyramid, each half in its own tile's plane
  logic [3:0]  plane;
  logic [3:0]  check_plane;
  logic [3:0]  arm_plane;
  logic [3:0]  front_plane [1:0];
  logic [1:0]  walk_side [1:0];
  logic [5:0]  walk_node [1:0];
  logic [3:0]  walk_idx [1:0];
  logic        walk_sig [1:0];
  logic [63:0] sig4 [1:0];
  logic [15:0] sig8 [1:0];
  logic [3:0]  sig16 [1:0];
  logic [3:0]  ll3_idx [1:0];
  logic [3:0]  tile_idx [1:0];
  logic [3:0]  level1_idx [1:0];
  logic [3:0]  level2_bands_idx [1:0];
  logic [3:0]  level3_bands_idx [1:0];

  assign front_plane[0] = half ? arm_plane : check_plane;
  assign front_plane[1] = half ? check_plane : arm_plane;

  set_upper u_upper (
    .clk              (gclk),
    .write            (write_up),
    .write_half       (write_up_half),
    .write_node       (write_up_node),
    .write_idx        (write_up_idx),
    .plane            (front_plane),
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

  // fronts
  logic        front_clear   [1:0];
  logic        front_start   [1:0];
  logic [1:0]  front_root    [1:0];
  logic [2:0]  front_x4      [1:0];
  logic [2:0]  front_y4      [1:0];
  logic        front_final   [1:0];
  logic        front_token_take [1:0];
  logic        front_request [1:0];
  logic [5:0]  front_node    [1:0];
  logic [3:0]  front_request_plane [1:0];
  logic        front_child_take [1:0];

  logic        front_token_valid [1:0];
  logic [1:0]  front_token_side  [1:0];
  logic [5:0]  front_token_node  [1:0];
  logic [3:0]  front_token_idx   [1:0];
  logic        front_token_sig   [1:0];
  logic        front_token_final [1:0];
  logic        front_token_end   [1:0];
  logic [1:0]  front_walker_root [1:0];
  logic        front_walker_idle [1:0];
  logic        front_scan_request [1:0];
  logic [5:0]  front_scan_node   [1:0];
  logic        front_scan_ready  [1:0];
  logic        front_quad_room   [1:0];
  logic        front_quad_idle [1:0];
  logic [2:0]  tb_tag_valid  [1:0];
  logic        front_walker_full [1:0];
  logic        front_scan_waiting [1:0];
  logic        front_py_cs0      [1:0];
  logic        front_py_cs1      [1:0];
  logic [9:0]  front_py_addr     [1:0];
  logic        front_tb_request  [1:0];
  logic [7:0]  front_tb_block    [1:0];
  logic [3:0]  front_tb_id       [1:0];
  logic [3:0]  front_tb_plane    [1:0];
  logic        front_tb_grant    [1:0];
  logic        front_tb_return   [1:0];
  logic [3:0]  front_tb_return_id [1:0];
  logic [19:0] front_tb_pixels   [1:0];
  logic        front_child_valid [1:0];
  logic [7:0]  front_child_block [1:0];
  logic [3:0]  front_child_idx   [1:0];
  logic        front_child_sig   [1:0];
  logic [19:0] front_child_pixels [1:0];
  logic [3:0]  front_child_pixel_sig [1:0];
  logic        front_child_last  [1:0];

  for (genvar h = 0; h < 2; h++) begin : g_front
    set_walker u_walker (
      .clk          (gclk),
      .rst_n        (rst_n),
      .clear        (front_clear[h]),
      .start        (front_start[h]),
      .start_root   (front_root[h]),
      .start_x4     (front_x4[h]),
      .start_y4     (front_y4[h]),
      .start_final  (front_final[h]),
      .node_side    (walk_side[h]),
      .node_number  (walk_node[h]),
      .node_idx     (walk_idx[h]),
      .node_sig     (walk_sig[h]),
      .token_valid  (front_token_valid[h]),
      .token_side   (front_token_side[h]),
      .token_node   (front_token_node[h]),
      .token_idx    (front_token_idx[h]),
      .token_sig    (front_token_sig[h]),
      .token_final  (front_token_final[h]),
      .token_end    (front_token_end[h]),
      .token_take   (front_token_take[h]),
      .root         (front_walker_root[h]),
      .ready        (front_walker_idle[h]),
      .full         (front_walker_full[h])
    );

    // the quads of a walk are asked for by a scan that runs ahead of it
    set_scan u_scan (
      .clk          (gclk),
      .rst_n        (rst_n),
      .clear        (front_clear[h]),
      .start        (front_start[h]),
      .start_root   (front_root[h]),
      .start_x4     (front_x4[h]),
      .start_y4     (front_y4[h]),
      .root         (front_walker_root[h]),
      .sig4         (sig4[h]),
      .sig8         (sig8[h]),
      .sig16        (sig16[h]),
      .quad_request (front_scan_request[h]),
      .quad_node    (front_scan_node[h]),
      .quad_room    (front_quad_room[h]),
      .ready        (front_scan_ready[h]),
      .waiting      (front_scan_waiting[h])
    );

    set_quad #(
      .HALF (1'(h))
    ) u_quad (
      .clk             (gclk),
      .rst_n           (rst_n),
      .clear           (front_clear[h]),
      .request         (front_request[h]),
      .request_node    (front_node[h]),
      .request_plane   (front_request_plane[h]),
      .room            (front_quad_room[h]),
      .idle            (front_quad_idle[h]),
      .armed           (1'(h) != half),
      .py_cs0          (front_py_cs0[h]),
      .py_cs1          (front_py_cs1[h]),
      .py_addr         (front_py_addr[h]),
      .py_rdata0       (py_rdata0),
      .py_rdata1       (py_rdata1),
      .tb_request      (front_tb_request[h]),
      .tb_block        (front_tb_block[h]),
      .tb_id           (front_tb_id[h]),
      .tb_plane        (front_tb_plane[h]),
      .tb_grant        (front_tb_grant[h]),
      .tb_return       (front_tb_return[h]),
      .tb_return_id    (front_tb_return_id[h]),
      .tb_pixels       (front_tb_pixels[h]),
      .child_valid     (front_child_valid[h]),
      .child_block     (front_child_block[h]),
      .child_idx       (front_child_idx[h]),
      .child_sig       (front_child_sig[h]),
      .child_pixels    (front_child_pixels[h]),
      .child_pixel_sig (front_child_pixel_sig[h]),
      .child_last      (front_child_last[h]),
      .child_take      (front_child_take[h])
    );
  end

  // pyramid ports: the back's front on port 1, the armed front on port 0
  assign py_cs0   = front_py_cs0[0] || front_py_cs0[1];
  assign py_addr0 = front_py_cs0[1] ? front_py_addr[1] : front_py_addr[0];
  assign py_cs1   = front_py_cs1[0] || front_py_cs1[1];
  assign py_addr1 = front_py_cs1[1] ? front_py_addr[1] : front_py_addr[0];

  assert property (@(posedge gclk) disable iff (!rst_n) !(front_py_cs0[0] && front_py_cs0[1]));
  assert property (@(posedge gclk) disable iff (!rst_n) !(front_py_cs1[0] && front_py_cs1[1]));

  // the back's front
  logic        token_valid;
  logic [1:0]  token_side;
  logic [5:0]  token_node;
  logic [3:0]  token_idx;
  logic        token_sig;
  logic        token_final;
  logic        token_end;
  logic        token_take;
  logic        walker_ready;
  logic        quad_room;
  logic        child_valid;
  logic [7:0]  child_block;
  logic [3:0]  child_idx;
  logic        child_sig;
  logic [19:0] child_pixels;
  logic [3:0]  child_pixel_sig;
  logic        child_last;
  logic        child_take;

  assign token_valid     = front_token_valid[half];
  assign token_side      = front_token_side[half];
  assign token_node      = front_token_node[half];
  assign token_idx       = front_token_idx[half];
  assign token_sig       = front_token_sig[half];
  assign token_final     = front_token_final[half];
  assign token_end       = front_token_end[half];
  assign walker_ready    = front_walker_idle[half] && front_scan_ready[half];
  assign quad_room       = front_quad_room[half];
  assign child_valid     = front_child_valid[half];
  assign child_block     = front_child_block[half];
  assign child_idx       = front_child_idx[half];
  assign child_sig       = front_child_sig[half];
  assign child_pixels    = front_child_pixels[half];
  assign child_pixel_sig = front_child_pixel_sig[half];
  assign child_last      = front_child_last[half];

  // next tile's settings, latched as its front is armed
  logic [5:0] arm_budget;
  logic [3:0] arm_min;
  logic [4:0] arm_seq;
  logic [3:0] arm_top;
  logic [3:0] arm_ll3;
  logic [3:0] arm_octave1;
  logic [3:0] arm_octave2;
  logic [3:0] arm_octave3;
  logic       arm_none;
  logic       arm_split;
  logic       arm_single;
  logic [3:0] arm_count;
  logic [1:0] arm_level;
  logic [3:0] arm_level_idx;
  logic       arm_walk;
  logic       arm_walk_skip;

  function automatic logic [3:0] larger(input logic [3:0] a, input logic [3:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [3:0] next_top;
  logic [3:0] next_min;
  logic [3:0] next_octave2;

  assign next_top     = tile_idx[next_half];
  assign next_min     = half_min_plane[4*next_half +: 4];
  assign next_octave2 = larger(level1_idx[next_half], level2_bands_idx[next_half]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      arm_active <= 1'b0;
      arm_count  <= '0;
      arm_level  <= '0;
    end else if (launch) begin
      arm_active <= 1'b0;
    end else if (arm_go) begin
      arm_active <= 1'b1;
      arm_count  <= '0;
      arm_level  <= 2'd3;
    end else if (arm_active) begin
      if (arm_count != 4'(ARM_WAIT)) begin
        arm_count <= arm_count + 4'd1;
      end
      if (arm_walk) begin
        arm_level <= arm_level - 2'd1;
      end else if (arm_walk_skip) begin
        arm_level <= 2'd0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (arm_go) begin
      arm_budget  <= half_budget[6*next_half +: 6];
      arm_min     <= next_min;
      arm_seq     <= half_seq[5*next_half +: 5];
      arm_top     <= next_top;
      arm_plane   <= next_top - 4'd1;
      arm_ll3     <= ll3_idx[next_half];
      arm_octave1 <= level1_idx[next_half];
      arm_octave2 <= next_octave2;
      arm_octave3 <= larger(next_octave2, level3_bands_idx[next_half]);
      arm_none    <= (next_top == 4'd0) || (next_top <= next_min);
      arm_split   <= (ll3_idx[next_half] == next_top);
      arm_single  <= (next_top - 4'd1 == next_min);
    end
  end

  // The armed front asks for LL3's quad first and then walks the octave
  // levels, in the order in which the top plane will use them.
  always_comb begin
    case (arm_level)
      2'd3:    arm_level_idx = arm_octave3;
      2'd2:    arm_level_idx = arm_octave2;
      default: arm_level_idx = arm_octave1;
    endcase
  end

  logic arm_open;
  logic arm_ll3_ask;

  assign arm_open      = arm_active && !arm_none && (arm_count != 4'd0) && (arm_level != 2'd0)
                         && front_walker_idle[next_half] && front_scan_ready[next_half];
  assign arm_walk      = arm_open && (arm_level_idx > arm_plane);
  assign arm_walk_skip = arm_open && !(arm_level_idx > arm_plane);
  assign arm_ll3_ask   = arm_active && !arm_none && (arm_count == 4'd0) && arm_split;

  // The tile may launch once its front has read all that it can ahead (no
  // walk left to start, no read in flight, the quads, walker and scan done
  // or full), or after ARM_WAIT cycles once its first child or token is in.
  logic arm_quiet;
  logic arm_first_in;

  assign arm_quiet = (arm_count != 4'd0) && !arm_open && front_quad_idle[next_half] && (tb_tag_valid[next_half] == 3'b000)
                     && (front_walker_idle[next_half] || front_walker_full[next_half])
                     && (front_scan_ready[next_half] || front_scan_waiting[next_half]);
  assign arm_first_in = arm_split ? front_child_valid[next_half] : front_token_valid[next_half];
  assign arm_ready    = arm_active && (arm_none || arm_quiet || (arm_count == 4'(ARM_WAIT) && arm_first_in));

  // tiles with entries in the decision queue, oldest first; the decision
  // queue's settings outputs are those of the oldest
  logic [5:0] list_budget [1:0];
  logic [3:0] list_min    [1:0];
  logic [3:0] list_top    [1:0];
  logic [4:0] list_seq    [1:0];
  logic       tile_over;
  logic       launch_ok;

  // The coder tells, as it takes a decision, that it will stop the tile at
  // the next one. With that entry already queued, the next tile launches at
  // once behind it, a cycle ahead of the stop, and the back leaves the
  // stopped tile.
  logic dq_next_old;

  assign tile_over  = (dq_take && dq_valid && dq_last) || coder_stop;
  assign stop_back  = coder_stop && (list_count == 2'd1);
  assign stop_ahead = coder_stop_next && dq_take && dq_next_old && (list_count == 2'd1);
  assign launch     = arm_ready && (stop_back || stop_ahead
                                    || (tile_state == T_IDLE && list_count != 2'd2 && launch_ok));
  assign clear_back = launch || stop_back;

  assign dq_budget    = list_budget[0];
  assign dq_min_plane = list_min[0];
  assign dq_top       = list_top[0];
  assign dq_seq       = list_seq[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      list_count   <= '0;
      list_half[0] <= 1'b0;
      list_half[1] <= 1'b0;
      tile_release <= '0;
    end else begin
      tile_release <= '0;
      if (tile_over) begin
        tile_release[list_half[0]] <= 1'b1;
        list_half[0] <= list_half[1];
      end
      if (launch) begin
        list_half[(tile_over || list_count == 2'd0) ? 0 : 1] <= next_half;
      end
      list_count <= list_count + 2'(launch) - 2'(tile_over);
    end
  end

  always_ff @(posedge gclk) begin
    if (tile_over) begin
      list_budget[0] <= list_budget[1];
      list_min[0]    <= list_min[1];
      list_top[0]    <= list_top[1];
      list_seq[0]    <= list_seq[1];
    end
    if (launch) begin
      list_budget[(tile_over || list_count == 2'd0) ? 0 : 1] <= arm_budget;
      list_min[(tile_over || list_count == 2'd0) ? 0 : 1]    <= arm_min;
      list_top[(tile_over || list_count == 2'd0) ? 0 : 1]    <= arm_top;
      list_seq[(tile_over || list_count == 2'd0) ? 0 : 1]    <= arm_seq;
    end
  end

  // launch: LL3's test and the decision after it are queued at once, and the
  // back is loaded with the state that follows them
  logic        launch_q2_push;
  logic [31:0] launch_q2_entry;
  logic        launch_big_push;
  logic        launch_block;

  assign launch_q2_push  = launch && !arm_none && arm_split && !front_child_sig[next_half];
  assign launch_q2_entry = {front_child_block[next_half], 4'b1111, 16'b0, front_child_idx[next_half]};
  assign launch_big_push = launch && !arm_none && !arm_split;
  assign launch_block    = launch && !arm_none && arm_split && front_child_sig[next_half];

  // tile settings of the back
  logic [3:0] tile_min;
  logic [1:0] level;
  logic [3:0] octave1_idx;
  logic [3:0] octave2_idx;
  logic [3:0] octave3_idx;
  logic       single_plane;
  logic       sorted;
  logic [10:0] refine_count;
  logic [10:0] refine_idx;
  logic [8:0]  remaining;

  // sub-units of the back
  logic        q2_push;
  logic [31:0] q2_push_entry;
  logic        q2_push_in;
  logic [31:0] q2_entry_in;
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

  logic [3:0]  tb_return_id;
  logic [19:0] tb_return_pixels;
  logic        tb_return_bin;
  logic        tb_return_fresh;

  // a launch's pushes stand in for the cleared tile's
  assign q2_push_in  = clear_back ? launch_q2_push : q2_push;
  assign q2_entry_in = clear_back ? launch_q2_entry : q2_push_entry;

  set_q2 u_q2 (
    .clk            (gclk),
    .rst_n          (rst_n),
    .clear          (clear_back),
    .plane          (plane),
    .plane_step     (plane_step),
    .push           (q2_push_in),
    .push_entry     (q2_entry_in),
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
    .tb_return_id   (tb_return_id[2:0]),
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
  logic       big_push_in;
  logic [1:0] big_side_in;
  logic [5:0] big_node_in;
  logic [3:0] big_idx_in;
  logic       big_pop;
  logic [1:0] big_pop_side;
  logic [6:0] count4;
  logic [4:0] count8;
  logic [2:0] count16;
  logic [2:0] big_head_valid;
  logic [5:0] big_head_node [2:0];
  logic [3:0] big_head_idx [2:0];
  logic [6:0] ahead_limit [2:0];
  logic [2:0] ahead_ask;
  logic [2:0] ahead_room;
  logic [2:0] ahead_request;
  logic [5:0] ahead_node [2:0];
  logic [2:0] head_asked;
  logic [2:0] ahead_checked;
  logic       head_requested;
  logic       ahead_done;

  assign big_push_in = clear_back ? launch_big_push : big_push;
  assign big_side_in = clear_back ? 2'd0 : big_push_side;
  assign big_node_in = clear_back ? 6'd0 : big_push_node;
  assign big_idx_in  = clear_back ? arm_ll3 : big_push_idx;

  set_qbig u_qbig (
    .clk            (gclk),
    .rst_n          (rst_n),
    .clear          (clear_back),
    .plane          (check_plane),
    .push           (big_push_in),
    .push_side      (big_side_in),
    .push_node      (big_node_in),
    .push_idx       (big_idx_in),
    .pop            (big_pop),
    .pop_side       (big_pop_side),
    .count4         (count4),
    .count8         (count8),
    .count16        (count16),
    .head_valid     (big_head_valid),
    .head_node      (big_head_node),
    .head_idx       (big_head_idx),
    .ahead_limit    (ahead_limit),
    .ahead_ask      (ahead_ask),
    .ahead_room     (ahead_room),
    .ahead_request  (ahead_request),
    .ahead_node     (ahead_node),
    .head_requested (head_asked),
    .ahead_checked  (ahead_checked),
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

  logic        pop_quad_request;
  logic [5:0]  pop_quad_node;
  logic        popped_quad;
  logic [5:0]  popped_node;
  logic        quad_request;
  logic [5:0]  quad_node;

  // a popped set's quad is asked for in the next cycle, from a register, and
  // the read-ahead holds its own asks for that cycle to keep the order
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      popped_quad <= 1'b0;
    end else if (clear_back) begin
      popped_quad <= 1'b0;
    end else begin
      popped_quad <= pop_quad_request;
    end
  end

  always_ff @(posedge gclk) begin
    popped_node <= pop_quad_node;
  end

  assign quad_request = front_scan_request[half] || ahead_request[0] || popped_quad;
  assign quad_node    = front_scan_request[half] ? front_scan_node[half] :
                        ahead_request[0] ? ahead_node[0] : popped_node;

  // each front is driven by the back or by the arming
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (1'(h) == half) begin
        front_clear[h]      = clear_back || (tile_state == T_IDLE);
        front_start[h]      = walk_start;
        front_root[h]       = walk_root;
        front_x4[h]         = walk_x4;
        front_y4[h]         = walk_y4;
        front_final[h]      = walk_final;
        front_token_take[h] = token_take;
        front_request[h]    = quad_request;
        front_node[h]       = quad_node;
        front_request_plane[h] = check_plane;
        front_child_take[h] = child_take;
      end else begin
        front_clear[h]      = 1'b0;
        front_start[h]      = arm_walk;
        front_root[h]       = 2'd3 - arm_level + 2'd1;
        front_x4[h]         = 3'b001 << (2'd3 - arm_level);
        front_y4[h]         = 3'b000;
        front_final[h]      = arm_single && (arm_level == 2'd1);
        front_token_take[h] = 1'b0;
        front_request[h]    = arm_ll3_ask || front_scan_request[h];
        front_node[h]       = front_scan_request[h] ? front_scan_node[h] : 6'd0;
        front_request_plane[h] = arm_plane;
        front_child_take[h] = launch && !arm_none && arm_split;
      end
    end
  end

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
  logic        ref_tb_early;
  logic        ref_tb_grant;
  logic        ref_tb_return;

  set_lsp u_lsp (
    .clk             (gclk),
    .rst_n           (rst_n),
    .clear           (clear_back),
    .append          (lsp_append),
    .append_pos      (lsp_append_pos),
    .room            (lsp_room),
    .count           (lsp_count),
    .top_plane       (arm_plane),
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
    .tb_early        (ref_tb_early),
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

  // tile-buffer read ports, one path for each half
  // The back's path is shared by the Q2 read-ahead, its quads and refinement;
  // the armed half's path serves its quads only. Early refinement reads come
  // last. In the refinement step a quad of this plane is due before every
  // other read: a walk that is still running queues its children ahead of the
  // refinement bins, and the Q2 read-ahead and the front's read-ahead serve
  // the next plane.
  localparam logic [1:0] SOURCE_Q2   = 2'd0;
  localparam logic [1:0] SOURCE_QUAD = 2'd1;
  localparam logic [1:0] SOURCE_REF  = 2'd2;

  logic       ref_urgent;
  logic       front_due;
  logic       grant        [1:0];
  logic [1:0] grant_source [1:0];
  logic [7:0] grant_block  [1:0];
  logic [7:0] bank_word    [1:0][1:0];
  logic [1:0] bank_read    [1:0];
  logic       bank_swap    [1:0];

  assign ref_urgent = ref_tb_request && !ref_tb_early;
  assign front_due  = front_tb_request[half] && (front_tb_plane[half] == plane);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      grant[h]        = 1'b1;
      grant_source[h] = SOURCE_QUAD;
      if (1'(h) != half) begin
        grant[h] = front_tb_request[h] && arm_active;
      end else begin
        if (step == S_REF) begin
          if (front_due) begin
            grant_source[h] = SOURCE_QUAD;
          end else if (ref_urgent) begin
            grant_source[h] = SOURCE_REF;
          end else if (q2_tb_request) begin
            grant_source[h] = SOURCE_Q2;
          end else if (front_tb_request[h]) begin
            grant_source[h] = SOURCE_QUAD;
          end else if (ref_tb_request) begin
            grant_source[h] = SOURCE_REF;
          end else begin
            grant[h] = 1'b0;
          end
        end else if (step == S_Q2) begin
          if (q2_tb_request) begin
            grant_source[h] = SOURCE_Q2;
          end else if (front_tb_request[h]) begin
            grant_source[h] = SOURCE_QUAD;
          end else if (ref_tb_request) begin
            grant_source[h] = SOURCE_REF;
          end else begin
            grant[h] = 1'b0;
          end
        end else begin
          if (front_tb_request[h]) begin
            grant_source[h] = SOURCE_QUAD;
          end else if (ref_urgent) begin
            grant_source[h] = SOURCE_REF;
          end else if (q2_tb_request) begin
            grant_source[h] = SOURCE_Q2;
          end else if (ref_tb_request) begin
            grant_source[h] = SOURCE_REF;
          end else begin
            grant[h] = 1'b0;
          end
        end
        if (tile_state != T_RUN) begin
          grant[h] = 1'b0;
        end
      end
    end
  end

  assign q2_tb_grant   = grant[half] && grant_source[half] == SOURCE_Q2;
  assign ref_tb_grant  = grant[half] && grant_source[half] == SOURCE_REF;
  assign front_tb_grant[0] = grant[0] && grant_source[0] == SOURCE_QUAD;
  assign front_tb_grant[1] = grant[1] && grant_source[1] == SOURCE_QUAD;

  // word of each bank of the half: a block's top row sits in bank bx[0]
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      grant_block[h] = (grant_source[h] == SOURCE_Q2) ? q2_tb_block : front_tb_block[h];
      if (grant_source[h] == SOURCE_REF) begin
        bank_swap[h]    = ref_tb_pos[1] ^ ref_tb_pos[5];
        bank_word[h][0] = {ref_tb_pos[9:5], ref_tb_pos[4:2]};
        bank_word[h][1] = {ref_tb_pos[9:5], ref_tb_pos[4:2]};
        bank_read[h]    = bank_swap[h] ? 2'b10 : 2'b01;
      end else begin
        bank_swap[h]    = grant_block[h][0];
        bank_word[h][0] = {grant_block[h][7:4], grant_block[h][0], grant_block[h][3:1]};
        bank_word[h][1] = {grant_block[h][7:4], !grant_block[h][0], grant_block[h][3:1]};
        bank_read[h]    = 2'b11;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tb_cs1 <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        tb_cs1[2*h +: 2] <= (grant[h] && !front_clear[h]) ? bank_read[h] : 2'b00;
      end
    end
  end

  // bank words differ only in the row bit, and both banks of a half share them
  logic [6:0] word_common [1:0];
  logic [1:0] word_row    [1:0];

  always_ff @(posedge gclk) begin
    for (int h = 0; h < 2; h++) begin
      word_common[h] <= {bank_word[h][0][7:4], bank_word[h][0][2:0]};
      word_row[h]    <= {bank_word[h][1][3], bank_word[h][0][3]};
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      tb_addr1[16*h +: 8]     = {word_common[h][6:3], word_row[h][0], word_common[h][2:0]};
      tb_addr1[16*h + 8 +: 8] = {word_common[h][6:3], word_row[h][1], word_common[h][2:0]};
    end
  end

  logic [1:0] tb_tag_source [1:0][2:0];
  logic [3:0] tb_tag_id     [1:0][2:0];
  logic [2:0] tb_tag_swap   [1:0];
  logic [2:0] tb_tag_high   [1:0];
  logic [2:0] tb_tag_fresh  [1:0];
  logic [3:0] tb_tag_plane  [1:0][2:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tb_tag_valid[0] <= '0;
      tb_tag_valid[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        tb_tag_valid[h] <= front_clear[h] ? 3'b000 : {tb_tag_valid[h][1:0], grant[h]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int h = 0; h < 2; h++) begin
      tb_tag_source[h][0] <= grant_source[h];
      tb_tag_source[h][1] <= tb_tag_source[h][0];
      tb_tag_source[h][2] <= tb_tag_source[h][1];
      tb_tag_id[h][0]     <= (grant_source[h] == SOURCE_Q2) ? {1'b0, q2_tb_id} : front_tb_id[h];
      tb_tag_id[h][1]     <= tb_tag_id[h][0];
      tb_tag_id[h][2]     <= tb_tag_id[h][1];
      tb_tag_swap[h]      <= {tb_tag_swap[h][1:0], bank_swap[h]};
      tb_tag_high[h]      <= {tb_tag_high[h][1:0], ref_tb_pos[0]};
      tb_tag_fresh[h]     <= {tb_tag_fresh[h][1:0], ref_tb_fresh};
      tb_tag_plane[h][0]  <= ref_tb_plane;
      tb_tag_plane[h][1]  <= tb_tag_plane[h][0];
      tb_tag_plane[h][2]  <= tb_tag_plane[h][1];
    end
  end

  // read data of each half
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

  logic [31:0] top_word    [1:0];
  logic [31:0] bottom_word [1:0];
  logic [15:0] coefficient [1:0][3:0];
  logic [15:0] refine_coefficient [1:0];
  logic [19:0] path_pixels [1:0];
  logic        path_bin    [1:0];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      top_word[h]    = tb_tag_swap[h][2] ? tb_rdata1[64*h + 32 +: 32] : tb_rdata1[64*h +: 32];
      bottom_word[h] = tb_tag_swap[h][2] ? tb_rdata1[64*h +: 32] : tb_rdata1[64*h + 32 +: 32];
      coefficient[h][0] = top_word[h][15:0];
      coefficient[h][1] = top_word[h][31:16];
      coefficient[h][2] = bottom_word[h][15:0];
      coefficient[h][3] = bottom_word[h][31:16];
      for (int q = 0; q < 4; q++) begin
        path_pixels[h][5*q +: 5] = {coefficient[h][q][15], bit_length(coefficient[h][q][14:0])};
      end
      refine_coefficient[h] = tb_tag_high[h][2] ? top_word[h][31:16] : top_word[h][15:0];
      path_bin[h]           = refine_coefficient[h][tb_tag_plane[h][2]];
    end
  end

  assign front_tb_return[0]    = tb_tag_valid[0][2] && tb_tag_source[0][2] == SOURCE_QUAD;
  assign front_tb_return[1]    = tb_tag_valid[1][2] && tb_tag_source[1][2] == SOURCE_QUAD;
  assign front_tb_return_id[0] = tb_tag_id[0][2];
  assign front_tb_return_id[1] = tb_tag_id[1][2];
  assign front_tb_pixels[0]    = path_pixels[0];
  assign front_tb_pixels[1]    = path_pixels[1];

  assign tb_return_id     = tb_tag_id[half][2];
  assign tb_return_pixels = path_pixels[half];
  assign tb_return_bin    = path_bin[half];
  assign tb_return_fresh  = tb_tag_fresh[half][2];
  assign q2_tb_return     = tb_tag_valid[half][2] && tb_tag_source[half][2] == SOURCE_Q2;
  assign ref_tb_return    = tb_tag_valid[half][2] && tb_tag_source[half][2] == SOURCE_REF;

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
  logic [3:0] item_ctx1;
  logic       item_set_test;
  logic       item_last;
  logic       room;
  logic       pop_ok;
  logic       cap_done;

  set_dq #(
    .AHEAD (POP_AHEAD)
  ) u_dq (
    .clk              (gclk),
    .rst_n            (rst_n),
    .item_count       (item_count),
    .item_bin0        (item_bin0),
    .item_ctx0        (item_ctx0),
    .item_bin1        (item_bin1),
    .item_ctx1        (item_ctx1),
    .item_set_test    (item_set_test),
    .item_last        (item_last),
    .launch           (launch),
    .launch_stop      (stop_back || stop_ahead),
    .launch_none      (arm_none),
    .launch_bin0      (arm_split),
    .launch_bin1      (!arm_split || front_child_sig[next_half]),
    .launch_ctx1      (arm_split ? 4'd11 : 4'd15),
    .room             (room),
    .pop_ok           (pop_ok),
    .launch_ok        (launch_ok),
    .cap_done         (cap_done),
    .next_old         (dq_next_old),
    .dq_valid         (dq_valid),
    .dq_bin           (dq_bin),
    .dq_ctx           (dq_ctx),
    .dq_first         (dq_first),
    .dq_last          (dq_last),
    .dq_none          (dq_none),
    .dq_take          (dq_take),
    .coder_stall      (coder_stall),
    .coder_stop       (coder_stop),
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

  // The front turns to the next plane once this plane has asked for all its
  // quads and walks and the walker and scan are idle, and the look-ahead then
  // runs on over each queue's whole count. The Q8 and Q16 walks wait until
  // this plane can push nothing more to a queue ahead of theirs, and the
  // octave walks until the refinement, so that the asks keep the order of the
  // decisions.
  logic ref_ahead;
  logic ref_start;
  logic ref_drained;
  logic ref_octave;
  logic ref_octave_start;

  assign ref_start = (tile_state == T_RUN) && plane != tile_min && walker_ready
                     && (sorted || (ahead_level == 2'd0 && ahead_done));

  assign ref_octave_start = ref_ahead && ref_drained && !ref_octave && step == S_REF && ahead_done;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ahead   <= 1'b0;
      ref_drained <= 1'b0;
      ref_octave  <= 1'b0;
    end else if (clear_back || plane_step) begin
      ref_ahead   <= 1'b0;
      ref_drained <= 1'b0;
      ref_octave  <= 1'b0;
    end else begin
      if (ref_start) begin
        ref_ahead <= 1'b1;
      end
      if ((ref_ahead || ref_start) && step != S_Q2 && step != S_Q4 && !token_valid && !walk_active) begin
        ref_drained <= 1'b1;
      end
      if (ref_octave_start) begin
        ref_octave <= 1'b1;
      end
    end
  end

  assign check_plane = ref_ahead ? plane - 4'd1 : plane;

  // work started ahead
  // A queue's entries for this plane are its whole count before its step and
  // what remains of it during the step. A queue asks for quads (Q4) or walks
  // (Q8, Q16) from the Q2 step on, once every queue before it has asked for
  // all of its entries, so that the asks keep the order of the decisions.
  always_comb begin
    ahead_limit[0] = 7'd0;
    ahead_limit[1] = 7'd0;
    ahead_limit[2] = 7'd0;
    ahead_ask      = 3'b000;
    if (tile_state == T_RUN && ref_ahead) begin
      ahead_limit[0] = count4;
      ahead_limit[1] = {2'b00, count8};
      ahead_limit[2] = {4'b0000, count16};
      ahead_ask      = {ahead_checked[0] && ahead_checked[1] && ref_drained && step != S_Q8,
                        ahead_checked[0] && ref_drained, 1'b1};
    end else if (tile_state == T_RUN) begin
      case (step)
        S_Q2: begin
          ahead_limit[0] = count4;
          ahead_limit[1] = {2'b00, count8};
          ahead_limit[2] = {4'b0000, count16};
          ahead_ask      = {ahead_checked[0] && ahead_checked[1], ahead_checked[0], 1'b1};
        end
        S_Q4: begin
          ahead_limit[0] = remaining[6:0];
          ahead_limit[1] = {2'b00, count8};
          ahead_limit[2] = {4'b0000, count16};
          ahead_ask      = {ahead_checked[0] && ahead_checked[1], ahead_checked[0], 1'b1};
        end
        S_Q8: begin
          ahead_limit[1] = remaining[6:0];
          ahead_limit[2] = {4'b0000, count16};
          ahead_ask      = {ahead_checked[1], 2'b10};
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
    item_ctx1        = 4'd8;
    item_set_test    = 1'b0;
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

    if (tile_state == T_RUN && !cap_done) begin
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
      default:                 octave_open = ref_octave;
    endcase
  end

  // significance at the plane that the front looks at
  logic ahead_sig;

  assign ahead_sig    = ref_ahead ? (ahead_idx >= plane) : (ahead_idx > plane);
  assign octave_ahead = (tile_state == T_RUN) && octave_open && (ahead_level != 2'd0) && walker_ready
                        && !octave_walk && ahead_sig;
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
        walk_root = ahead_request[1] ? 2'd1 : 2'd2;
        walk_x4   = ahead_request[1] ? {ahead_node[1][1:0], 1'b0} : {ahead_node[2][0], 2'b00};
        walk_y4   = ahead_request[1] ? {ahead_node[1][3:2], 1'b0} : {ahead_node[2][1], 2'b00};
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
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tile_state   <= T_IDLE;
      next_half    <= 1'b0;
      step         <= S_Q4;
      plane        <= '0;
      level        <= '0;
      ahead_level  <= '0;
      remaining    <= '0;
      refine_count <= '0;
      refine_idx   <= '0;
      single_plane <= 1'b0;
    end else if (launch) begin
      tile_state   <= arm_none ? T_IDLE : T_RUN;
      next_half    <= !next_half;
      step         <= S_OCT;
      plane        <= arm_plane;
      level        <= arm_split ? 2'd3 : 2'd2;
      ahead_level  <= arm_level;
      remaining    <= '0;
      refine_count <= '0;
      refine_idx   <= '0;
      single_plane <= arm_single;
    end else if (stop_back) begin
      tile_state <= T_IDLE;
    end else if (tile_state == T_RUN) begin
      if (item_last || tile_end || cap_done) begin
        tile_state <= T_IDLE;
      end
      step      <= next_step;
      remaining <= next_remaining;
      // the next plane's octave walks may have started in the refinement
      if (octave_walk) begin
        ahead_level <= level - 2'd1;
      end else if (octave_ahead) begin
        ahead_level <= ahead_level - 2'd1;
      end else if (octave_open && ahead_level != 2'd0 && walker_ready && !ahead_sig) begin
        ahead_level <= 2'd0;
      end else if ((plane_step && !ref_octave) || ref_octave_start) begin
        ahead_level <= level;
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
  end

  always_ff @(posedge gclk) begin
    if (launch) begin
      tile_min    <= arm_min;
      octave1_idx <= arm_octave1;
      octave2_idx <= arm_octave2;
      octave3_idx <= arm_octave3;
    end
  end

  // block, quad and walk state; a launch leaves LL3's quad with its first
  // child taken, or the level-3 walk, in progress
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      quad_active  <= 1'b0;
      quad_final   <= 1'b0;
      walk_active  <= 1'b0;
    end else if (clear_back) begin
      block_active <= launch_block;
      quad_active  <= launch && !arm_none && arm_split;
      quad_final   <= 1'b0;
      walk_active  <= launch && !arm_none && !arm_split;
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
    if (launch_block) begin
      block_number <= front_child_block[next_half];
      block_rest   <= 4'b1111;
      block_mask   <= 4'b1111;
      block_pixels <= front_child_pixels[next_half];
      block_psig   <= front_child_pixel_sig[next_half];
      block_group  <= 1'b0;
      block_final  <= 1'b0;
    end else if (block_load) begin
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
