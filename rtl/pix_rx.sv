module pix_rx (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [15:0]        pix_tdata,
  input  logic               pix_tvalid,
  output logic               pix_tready,
  input  logic               pix_tlast,
  input  logic               pix_tuser,
  input  logic               cfg_valid,
  input  logic               cfg_enable,
  input  logic [5:0]         cfg_budget,
  input  logic [3:0]         cfg_min_plane,
  input  logic               half_free,
  output logic               px_valid,
  output logic signed [11:0] px_data,
  output logic               px_first,
  output logic               px_last,
  output logic               px_abort,
  output logic [5:0]         px_budget,
  output logic [3:0]         px_min_plane,
  output logic [4:0]         px_seq,
  output logic [15:0]        stat_tiles_in,
  output logic [15:0]        stat_frame_err
);

  logic        gclk;
  logic        run;
  logic        start_ok;
  logic        busy;

  logic [11:0] in_data;
  logic        in_valid;
  logic        in_user;
  logic        in_last;
  logic        in_ready;
  logic        in_beat;

  logic [5:0]  in_budget;
  logic [3:0]  in_min_plane;

  logic [1:0]  held;
  logic [11:0] hold_data [1:0];
  logic        hold_user [1:0];
  logic        hold_last [1:0];
  logic [5:0]  hold_budget [1:0];
  logic [3:0]  hold_min_plane [1:0];

  logic        head_valid;
  logic [11:0] head_data;
  logic        head_user;
  logic        head_last;
  logic [5:0]  head_budget;
  logic [3:0]  head_min_plane;

  logic        in_tile;
  logic [9:0]  beat;
  logic        restart;
  logic        start;
  logic        stray;
  logic        pass;
  logic        finish;
  logic        bad_end;
  logic        consume;
  logic        in_tile_next;
  logic [1:0]  held_next;
  logic        ready;
  logic        ready_next;

  // clock enable
  assign start_ok = cfg_valid & cfg_enable & half_free;
  assign busy     = ready | in_beat | (held != 2'd0) | in_tile | px_valid | px_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= busy | start_ok;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (run | start_ok),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // input register, straight from the pins; a tile keeps the settings of the cycle in which its first beat is transferred
  // in_valid has no reset, which gives it the plain scan flop's shorter
  // setup; in_ready is cleared by the reset and gates every use of in_valid
  always_ff @(posedge gclk) begin
    in_data      <= pix_tdata[11:0];
    in_valid     <= pix_tvalid;
    in_user      <= pix_tuser;
    in_last      <= pix_tlast;
    in_budget    <= cfg_budget;
    in_min_plane <= cfg_min_plane;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready;
    end
  end

  assign in_beat = in_valid & in_ready;

  // held beats go before the input register
  assign head_valid = (held != 2'd0) | in_beat;
  assign head_data  = (held != 2'd0) ? hold_data[0] : in_data;
  assign head_user  = (held != 2'd0) ? hold_user[0] : in_user;
  assign head_last  = (held != 2'd0) ? hold_last[0] : in_last;
  assign head_budget    = (held != 2'd0) ? hold_budget[0] : in_budget;
  assign head_min_plane = (held != 2'd0) ? hold_min_plane[0] : in_min_plane;

  // framing
  assign restart = head_valid & in_tile & head_user;
  assign start   = head_valid & ~in_tile & head_user & start_ok;
  assign stray   = head_valid & ~in_tile & ~head_user;
  assign pass    = head_valid & in_tile & ~head_user;
  assign finish  = pass & (beat == 10'd1023) & head_last;
  assign bad_end = pass & ((beat == 10'd1023) ^ head_last);

  // a restart first discards the tile in progress and takes its beat in a later cycle
  assign consume      = start | stray | pass;
  assign in_tile_next = start | (in_tile & ~restart & ~finish & ~bad_end);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_tile <= 1'b0;
      beat    <= 10'd0;
    end else begin
      in_tile <= in_tile_next;
      if (start) begin
        beat <= 10'd1;
      end else if (pass) begin
        beat <= beat + 10'd1;
      end
    end
  end

  // hold slots
  always_comb begin
    if (consume && held != 2'd0) begin
      held_next = held - 2'd1 + {1'b0, in_beat};
    end else if (consume) begin
      held_next = 2'd0;
    end else begin
      held_next = held + {1'b0, in_beat};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else begin
      held <= held_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (consume && held == 2'd2) begin
      hold_data[0]      <= hold_data[1];
      hold_user[0]      <= hold_user[1];
      hold_last[0]      <= hold_last[1];
      hold_budget[0]    <= hold_budget[1];
      hold_min_plane[0] <= hold_min_plane[1];
    end else if ((consume && held == 2'd1) || (!consume && held == 2'd0)) begin
      hold_data[0]      <= in_data;
      hold_user[0]      <= in_user;
      hold_last[0]      <= in_last;
      hold_budget[0]    <= in_budget;
      hold_min_plane[0] <= in_min_plane;
    end
    if ((consume && held == 2'd2) || (!consume && held == 2'd1)) begin
      hold_data[1]      <= in_data;
      hold_user[1]      <= in_user;
      hold_last[1]      <= in_last;
      hold_budget[1]    <= in_budget;
      hold_min_plane[1] <= in_min_plane;
    end
  end

  // the ready lags by a cycle, so a beat that cannot start a tile and the beat behind it are held
  assign ready_next = in_tile_next | ((held_next == 2'd0) & start_ok);

  // the pin's flop drives nothing else, and the receiver's own logic reads the copy
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
      ready      <= 1'b0;
    end else begin
      pix_tready <= ready_next;
      ready      <= ready_next;
    end
  end

  // pixel handoff
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_first <= 1'b0;
      px_last  <= 1'b0;
      px_abort <= 1'b0;
    end else begin
      px_valid <= start | (pass & ~bad_end);
      px_first <= start;
      px_last  <= finish;
      px_abort <= restart | bad_end;
    end
  end

  always_ff @(posedge gclk) begin
    px_data <= {~head_data[11], head_data[10:0]};
  end

  // tile settings, taken with the first beat
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      px_budget    <= 6'd0;
      px_min_plane <= 4'd0;
      px_seq       <= 5'd0;
    end else if (start) begin
      px_budget    <= head_budget;
      px_min_plane <= head_min_plane;
      px_seq       <= stat_tiles_in[4:0];
    end
  end

  // counters
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stat_tiles_in  <= 16'd0;
      stat_frame_err <= 16'd0;
    end else begin
      if (finish) begin
        stat_tiles_in <= stat_tiles_in + 16'd1;
      end
      if (restart || bad_end || stray) begin
        stat_frame_err <= stat_frame_err + 16'd1;
      end
    end
  end

  // the ready keeps the hold slots from overflowing
  assert property (@(posedge gclk) disable iff (!rst_n) !(held == 2'd2 && in_beat && !consume));

endmodule
