module arith_coder
  import coder_tables_pkg::*;
#(
  parameter int EVENT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dq_valid,
  input  logic        dq_bin,
  input  logic [3:0]  dq_ctx,
  input  logic        dq_first,
  input  logic        dq_last,
  input  logic        dq_none,
  input  logic [5:0]  dq_budget,
  input  logic [3:0]  dq_min_plane,
  input  logic [3:0]  dq_top,
  input  logic [4:0]  dq_seq,
  output logic        dq_take,
  output logic        coder_stall,
  output logic        coder_stop,
  output logic        coder_stop_next,

  output logic        ev_valid,
  output logic        ev_head,
  output logic        ev_bit,
  output logic [10:0] ev_run,
  output logic [14:0] ev_tail,
  output logic [3:0]  ev_tail_len,
  output logic        ev_end,
  input  logic        ev_pop,

  output logic        hdr_valid,
  output logic [31:0] hdr_word,
  input  logic        hdr_done,
  input  logic        record_done
);

  localparam int USED_BITS = $clog2(EVENT_DEPTH + 1);

  // the range is always at least 256 after renormalization, so bit 8 is not held
  localparam logic [7:0] RANGE_START = 8'd254;
  localparam logic [11:0] MARGIN = 12'd21;

  // control flops on the free-running clock
  logic                 loop_valid;
  logic                 low_valid;
  logic                 event_valid;
  logic                 event_dropped;
  logic [USED_BITS-1:0] used;
  logic [1:0]           headers_open;
  logic [2:0]           tiles_open;
  logic                 stall_events;
  logic                 stall_headers;
  logic                 slots_full;

  // clock gate
  logic gclk;
  logic clock_enable;

  assign clock_enable = dq_valid | loop_valid | low_valid | event_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // take, stop and stall
  logic budget_ok;
  logic accept;
  logic take_first;
  logic take_decision;
  logic tile_start;
  logic tile_end;
  logic entry_in;

  assign coder_stall = stall_events | stall_headers | (slots_full & dq_first);
  assign accept = dq_first ? (dq_none | (|dq_budget)) : budget_ok;
  assign dq_take = dq_valid & ~coder_stall & accept;
  assign coder_stop = dq_valid & ~coder_stall & ~accept;

  assign take_first = dq_take & dq_first;
  assign take_decision = dq_take & ~dq_none;
  assign tile_start = (dq_take | coder_stop) & dq_first;
  assign tile_end = (dq_take & dq_last) | coder_stop;
  assign entry_in = dq_take | coder_stop;

  // loop registers
  logic [7:0] range_q;
  logic [4:0] cur_state;
  logic       cur_mps;
  logic       cur_bin;
  logic [3:0] cur_ctx;
  logic [5:0] row_low [3:0];
  logic [2:0] row_high [3:0];
  logic [2:0] row_high_carry [3:0];
  logic [7:0] row_lps_range [3:0];
  logic [2:0] row_lps_shift [3:0];
  logic       loop_decision;
  logic       loop_first;
  logic       loop_end;

  // context states
  logic [4:0] ctx_state [15:0];
  logic       ctx_mps [15:0];

  // range loop
  logic [1:0] quarter;
  logic [6:0] sum_low;
  logic [2:0] sum_high;
  logic [8:0] mps_range;
  logic       lps;
  logic [7:0] mps_norm;
  logic [2:0] mps_shift;
  logic [7:0] range_next;
  logic [2:0] shift_next;
  logic [4:0] state_next;
  logic       mps_next_bit;

  assign quarter = range_q[7:6];
  assign sum_low = {1'b0, row_low[quarter]} + {1'b0, range_q[5:0]};
  assign sum_high = sum_low[6] ? row_high_carry[quarter] : row_high[quarter];
  assign mps_range = {sum_high, sum_low[5:0]};
  assign lps = cur_bin ^ cur_mps;

  always_comb begin
    if (mps_range[8]) begin
      mps_norm = mps_range[7:0];
      mps_shift = 3'd0;
    end else if (mps_range[7]) begin
      mps_norm = {mps_range[6:0], 1'b0};
      mps_shift = 3'd1;
    end else begin
      mps_norm = {mps_range[5:0], 2'b00};
      mps_shift = 3'd2;
    end
  end

  assign range_next = lps ? row_lps_range[quarter] : mps_norm;
  assign shift_next = lps ? row_lps_shift[quarter] : mps_shift;
  assign state_next = lps ? lps_next(cur_state) : mps_next(cur_state);
  assign mps_next_bit = cur_mps ^ (lps & (cur_state == 5'd0));

  always_ff @(posedge gclk) begin
    if (take_first) begin
      range_q <= RANGE_START;
    end else if (loop_valid & loop_decision) begin
      range_q <= range_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 16; c++) begin
      if (take_first) begin
        ctx_state[c] <= 5'd0;
        ctx_mps[c] <= 1'b0;
      end else if (loop_valid & loop_decision & (cur_ctx == 4'(c))) begin
        ctx_state[c] <= state_next;
        ctx_mps[c] <= mps_next_bit;
      end
    end
  end

  // next decision's state, with the state just written bypassed
  logic       bypass;
  logic [4:0] source_state;
  logic       source_mps;

  assign bypass = loop_valid & loop_decision & (cur_ctx == dq_ctx);

  always_comb begin
    if (dq_first) begin
      source_state = 5'd0;
      source_mps = 1'b0;
    end else if (bypass) begin
      source_state = state_next;
      source_mps = mps_next_bit;
    end else begin
      source_state = ctx_state[dq_ctx];
      source_mps = ctx_mps[dq_ctx];
    end
  end

  // table row of the next decision
  // each quarter q of the range gets 256 + 64q - r, to which the loop adds range bits
  // 5:0 with the top three bits carry-selected, and r is kept normalized for the lps
  logic [8:0] mps_base [3:0];
  logic [7:0] lps_range [3:0];
  logic [7:0] lps_norm [3:0];
  logic [2:0] lps_shift [3:0];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lps_range[q] = range_lps(source_state, 2'(q));
      mps_base[q] = 9'(256 + 64 * q) - {1'b0, lps_range[q]};
      lps_norm[q] = lps_range[q];
      lps_shift[q] = 3'd0;
      for (int step = 0; step < 6; step++) begin
        if (!lps_norm[q][7]) begin
          lps_norm[q] = {lps_norm[q][6:0], 1'b0};
          lps_shift[q] = lps_shift[q] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take_decision) begin
      cur_state <= source_state;
      cur_mps <= source_mps;
      cur_bin <= dq_bin;
      cur_ctx <= dq_ctx;
      for (int q = 0; q < 4; q++) begin
        row_low[q] <= mps_base[q][5:0];
        row_high[q] <= mps_base[q][8:6];
        row_high_carry[q] <= mps_base[q][8:6] + 3'd1;
        row_lps_range[q] <= {lps_norm[q][6:0], 1'b0};
        row_lps_shift[q] <= lps_shift[q] + 3'd1;
      end
    end
  end

  // loop entries: a decision, or a flush alone at a stop or an empty tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= entry_in;
    end
  end

  always_ff @(posedge gclk) begin
    if (entry_in) begin
      loop_decision <= take_decision;
      loop_first <= dq_first;
      loop_end <= tile_end;
    end
  end

  // low register stage
  logic       low_lps;
  logic [8:0] low_add;
  logic [2:0] low_shift;
  logic       low_decision;
  logic       low_first;
  logic       low_end;
  logic [9:0] low_q;
  logic [9:0] low_sum;
  logic       low_carry;
  logic [9:0] low_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= loop_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (loop_valid) begin
      low_lps <= loop_decision & lps;
      low_add <= mps_range;
      low_shift <= loop_decision ? shift_next : 3'd0;
      low_decision <= loop_decision;
      low_first <= loop_first;
      low_end <= loop_end;
    end
  end

  assign low_sum = (low_first ? 10'd0 : low_q) + (low_lps ? {1'b0, low_add} : 10'd0);

  // bit 9 after the shift is set only while every bit shifted through it was set
  always_comb begin
    low_carry = low_sum[9];
    for (int i = 1; i <= 6; i++) begin
      if (i <= int'(low_shift)) begin
        low_carry = low_carry & low_sum[9 - i];
      end
    end
    low_next = {low_carry, low_sum[8:0] << low_shift};
  end

  always_ff @(posedge gclk) begin
    if (low_valid) begin
      low_q <= low_next;
    end
  end

  // byte budget
  // credit holds 32 budget - 21 less the renormalizations of the decisions that have
  // left the low stage. the test looks two decisions back, so it allows for up to two
  // decisions still in the loop and low stages.
  logic signed [11:0] credit;
  logic               credit_before_negative;
  logic               loop_pending;
  logic               low_pending;

  assign loop_pending = loop_valid & loop_decision;
  assign low_pending = low_valid & low_decision & ~(loop_valid & loop_first);

  always_comb begin
    case ({loop_pending, low_pending})
      2'b00: budget_ok = ~credit_before_negative;
      2'b11: budget_ok = ~credit[11] & ((|credit[10:3]) | (credit[2:0] >= low_shift));
      default: budget_ok = ~credit[11];
    endcase
  end

  always_ff @(posedge gclk) begin
    if (take_first) begin
      credit <= {1'b0, dq_budget, 5'd0} - MARGIN;
      credit_before_negative <= dq_budget == 6'd0;
    end else if (low_pending) begin
      credit <= credit - 12'(low_shift);
      credit_before_negative <= credit[11];
    end
  end

  // The test of a decision reads the credit after the decision two places
  // ahead of it. As a decision is taken, every decision ahead of it is in the
  // credit, the low stage or the loop, so the credit after the one just ahead
  // is known, and with it whether the tile's next decision will be refused.
  logic signed [12:0] credit_ahead;

  assign credit_ahead = 13'(credit) - 13'(low_pending ? low_shift : 3'd0)
                        - 13'(loop_pending ? shift_next : 3'd0);
  assign coder_stop_next = dq_take & ~dq_first & ~dq_last & credit_ahead[12];

  // event stage
  logic       event_first;
  logic       event_end;
  logic [9:0] event_sum;
  logic [2:0] event_shift;
  logic [10:0] outstanding;
  logic       first_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= low_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (low_valid) begin
      event_sum <= low_sum;
      event_shift <= low_shift;
      event_first <= low_first;
      event_end <= low_end;
    end
  end

  // renormalization steps of one entry
  // a flush adds seven steps and its own put at step shift + 8, and its two final
  // bits follow as plain writes
  logic [15:1] bit_in;
  logic [15:0] carry;
  logic [3:0]  steps;
  logic [15:1] put;
  logic [16:2] emitted;
  logic [16:2] kept;
  logic [15:1] before_put;
  logic        any_put;
  logic [3:0]  last_put;
  logic [10:0] run_in;
  logic        first_in;
  logic [14:0] tail;
  logic [3:0]  tail_len;
  logic        emit;
  logic [10:0] outstanding_next;

  for (genvar j = 1; j <= 15; j++) begin : g_step
    if (j <= 9) begin : g_low_bit
      assign bit_in[j] = event_sum[9 - j];
    end else begin : g_zero_bit
      assign bit_in[j] = 1'b0;
    end
    assign carry[j] = carry[j - 1] & bit_in[j];
    assign put[j] = (j <= int'(steps)) ? (carry[j - 1] | ~bit_in[j]) : (event_end & (j == int'(event_shift) + 8));
  end

  for (genvar j = 2; j <= 15; j++) begin : g_kept
    assign kept[j] = kept[j + 1] | put[j] | (event_end & (j <= int'(event_shift) + 10));
  end

  assign carry[0] = event_sum[9];
  assign steps = {1'b0, event_shift} + (event_end ? 4'd7 : 4'd0);
  assign kept[16] = event_end & (event_shift >= 3'd6);
  assign any_put = |put;

  // a put writes its own bit first and then the complements of the waiting steps
  for (genvar j = 2; j <= 16; j++) begin : g_emitted
    always_comb begin
      emitted[j] = put[j - 1] ~^ carry[j - 1];
      if (event_end & (j == int'(event_shift) + 9)) begin
        emitted[j] = bit_in[j - 1];
      end
      if (event_end & (j == int'(event_shift) + 10)) begin
        emitted[j] = 1'b1;
      end
    end
  end

  assign before_put[1] = ~put[1];
  for (genvar j = 2; j <= 15; j++) begin : g_before_put
    assign before_put[j] = before_put[j - 1] & ~put[j];
  end

  // the first put's bit leads the event, so the tail skips its step
  for (genvar m = 1; m <= 15; m++) begin : g_tail
    assign tail[15 - m] = before_put[m] | (emitted[m + 1] & kept[m + 1]);
  end

  always_comb begin
    last_put = 4'd0;
    for (int j = 1; j <= 15; j++) begin
      if (put[j]) begin
        last_put = 4'(j);
      end
    end

    first_in = event_first | first_pending;
    run_in = event_first ? 11'd0 : outstanding;

    if (event_end) begin
      tail_len = {1'b0, event_shift} + 4'd9;
    end else begin
      tail_len = last_put - 4'd1;
    end

    emit = event_end | (any_put & (~first_in | (|run_in) | (|tail_len)));

    if (event_end) begin
      outstanding_next = 11'd0;
    end else if (any_put) begin
      outstanding_next = 11'({1'b0, event_shift} - last_put);
    end else begin
      outstanding_next = run_in + 11'(event_shift);
    end
  end

  always_ff @(posedge gclk) begin
    if (event_valid) begin
      outstanding <= outstanding_next;
      first_pending <= first_in & ~any_put;
    end
  end

  // event register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      ev_valid <= event_valid & emit;
      event_dropped <= event_valid & ~emit;
    end
  end

  always_ff @(posedge gclk) begin
    if (event_valid) begin
      ev_head <= ~first_in;
      ev_bit <= ~event_sum[9];
      ev_run <= run_in;
      ev_tail <= tail;
      ev_tail_len <= tail_len;
      ev_end <= event_end;
    end
  end

  // header, read by the packer in the cycle after the tile ends
  logic [12:0] decisions;
  logic [5:0]  tile_budget;
  logic [3:0]  tile_min_plane;
  logic [3:0]  tile_top;
  logic [4:0]  tile_seq;

  always_ff @(posedge gclk) begin
    if (tile_start) begin
      decisions <= {12'd0, take_decision};
      tile_budget <= dq_budget;
      tile_min_plane <= dq_min_plane;
      tile_top <= dq_top;
      tile_seq <= dq_seq;
    end else if (take_decision) begin
      decisions <= decisions + 13'd1;
    end
  end

  assign hdr_word = {tile_budget, tile_min_plane, tile_top, tile_seq, decisions};

  // occupancy of the event queue, headers and output slots
  logic [USED_BITS-1:0] used_left;
  logic [USED_BITS-1:0] used_next;
  logic [1:0]           headers_next;
  logic [2:0]           tiles_next;

  assign used_left = used - USED_BITS'(event_dropped) - USED_BITS'(ev_pop);
  assign used_next = used_left + USED_BITS'(entry_in);
  assign headers_next = headers_open + 2'(tile_end) - 2'(hdr_done);
  assign tiles_next = tiles_open + 3'(tile_start) - 3'(record_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      used <= '0;
      headers_open <= 2'd0;
      tiles_open <= 3'd0;
      stall_events <= 1'b0;
      stall_headers <= 1'b0;
      slots_full <= 1'b0;
    end else begin
      hdr_valid <= tile_end;
      used <= used_next;
      headers_open <= headers_next;
      tiles_open <= tiles_next;
      stall_events <= used_next >= USED_BITS'(EVENT_DEPTH);
      stall_headers <= headers_next == 2'd2;
      slots_full <= tiles_next == 3'd4;
    end
  end

endmodule
