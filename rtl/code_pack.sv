module code_pack #(
  parameter int EVENT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ev_valid,
  input  logic        ev_head,
  input  logic        ev_bit,
  input  logic [10:0] ev_run,
  input  logic [14:0] ev_tail,
  input  logic [3:0]  ev_tail_len,
  input  logic        ev_end,
  output logic        ev_pop,

  input  logic        hdr_valid,
  input  logic [31:0] hdr_word,
  output logic        hdr_done,

  output logic        of_cs0,
  output logic [7:0]  of_addr0,
  output logic [31:0] of_wdata0,

  output logic        rec_valid,
  output logic [5:0]  rec_last
);

  localparam int INDEX_BITS = $clog2(EVENT_DEPTH);
  localparam int RUNS = 4;

  typedef enum logic {
    APPEND,
    FINAL
  } phase_t;

  // control flops on the free-running clock
  logic                  queue_valid [EVENT_DEPTH-1:0];
  logic [INDEX_BITS-1:0] queue_write;
  logic [INDEX_BITS-1:0] queue_read;
  logic                  cur_valid;
  logic                  chunk_valid;
  phase_t                phase;
  logic [1:0]            header_valid;
  logic                  header_write;
  logic                  header_read;
  logic [5:0]            run_count [RUNS-1:0];
  logic [2:0]            held_count;
  logic                  header_out;

  // clock gate
  logic gclk;
  logic clock_enable;
  logic queue_any;

  always_comb begin
    queue_any = 1'b0;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      queue_any = queue_any | queue_valid[i];
    end
  end

  assign clock_enable = ev_valid | hdr_valid | queue_any | cur_valid | chunk_valid | (phase != APPEND)
                      | header_out | (run_count[0] != 6'd0) | (held_count != 3'd0);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // event queue
  // an event writes ~bit when head is set, then run copies of bit, then tail_len bits
  // of tail from bit 14 down
  logic        queue_head [EVENT_DEPTH-1:0];
  logic        queue_bit [EVENT_DEPTH-1:0];
  logic [10:0] queue_run [EVENT_DEPTH-1:0];
  logic [14:0] queue_tail [EVENT_DEPTH-1:0];
  logic [3:0]  queue_tail_len [EVENT_DEPTH-1:0];
  logic        queue_end [EVENT_DEPTH-1:0];
  logic        queue_pop;

  // each slot is written under its own select, so the slots stay named flops
  // and are not read as a memory by the sign-off's RTL comparison
  always_ff @(posedge gclk) begin
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if (ev_valid & (queue_write == INDEX_BITS'(i))) begin
        queue_head[i] <= ev_head;
        queue_bit[i] <= ev_bit;
        queue_run[i] <= ev_run;
        queue_tail[i] <= ev_tail;
        queue_tail_len[i] <= ev_tail_len;
        queue_end[i] <= ev_end;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EVENT_DEPTH; i++) begin
        queue_valid[i] <= 1'b0;
      end
      queue_write <= '0;
      queue_read <= '0;
      ev_pop <= 1'b0;
    end else begin
      for (int i = 0; i < EVENT_DEPTH; i++) begin
        if (ev_valid & (queue_write == INDEX_BITS'(i))) begin
          queue_valid[i] <= 1'b1;
        end else if (queue_pop & (queue_read == INDEX_BITS'(i))) begin
          queue_valid[i] <= 1'b0;
        end
      end
      if (ev_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      ev_pop <= queue_pop;
    end
  end

  // current event, cut into at most two chunks of up to 32 bits
  // a tail that does not fit behind the run takes a chunk of its own. a run that does
  // not fit takes one chunk of 32 bits, which carries the length of the rest of the run.
  logic        cur_head;
  logic        cur_bit;
  logic [11:0] cur_run_end;
  logic [11:0] cur_left;
  logic [14:0] cur_tail;
  logic [3:0]  cur_tail_len;
  logic        cur_end;
  logic        chunk_free;
  logic        cur_fits;
  logic        cur_long;
  logic        cur_done;
  logic [31:0] run_mask;
  logic [31:0] tail_window;
  logic [31:0] chunk_next;
  logic [5:0]  count_next;
  logic [10:0] rest_next;
  logic        queue_ready;

  assign cur_fits = (cur_left[11:6] == 6'd0) & (~cur_left[5] | (cur_left[4:0] == 5'd0));
  assign cur_long = cur_run_end[11:5] != 7'd0;
  assign cur_done = cur_valid & chunk_free & cur_fits;
  assign queue_ready = queue_valid[queue_read];
  assign queue_pop = queue_ready & (~cur_valid | cur_done);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      run_mask[31 - j] = cur_long | (cur_run_end[4:0] > 5'(j));
    end
    tail_window = {cur_tail, 17'd0} >> cur_run_end[5:0];
    chunk_next = ({32{cur_bit}} & run_mask) | (cur_fits ? tail_window : 32'd0);
    if (cur_head) begin
      chunk_next[31] = ~cur_bit;
    end
    if (cur_fits) begin
      count_next = cur_left[5:0];
    end else if (cur_long) begin
      count_next = 6'd32;
    end else begin
      count_next = {1'b0, cur_run_end[4:0]};
    end
    rest_next = (cur_long & ~cur_fits) ? 11'(cur_run_end - 12'd32) : 11'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (queue_pop) begin
      cur_valid <= 1'b1;
    end else if (cur_done) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_pop) begin
      cur_head <= queue_head[queue_read];
      cur_bit <= queue_bit[queue_read];
      cur_run_end <= {1'b0, queue_run[queue_read]} + 12'(queue_head[queue_read]);
      cur_left <= {1'b0, queue_run[queue_read]} + 12'(queue_head[queue_read]) + 12'(queue_tail_len[queue_read]);
      cur_tail <= queue_tail[queue_read];
      cur_tail_len <= queue_tail_len[queue_read];
      cur_end <= queue_end[queue_read];
    end else if (cur_valid & chunk_free & ~cur_fits) begin
      cur_head <= 1'b0;
      cur_run_end <= 12'd0;
      cur_left <= {8'd0, cur_tail_len};
    end
  end

  // chunk register
  logic [31:0] chunk;
  logic [5:0]  chunk_count;
  logic        chunk_end;
  logic        chunk_run;
  logic [10:0] chunk_rest;
  logic        chunk_bit;
  logic        chunk_take;
  logic        chunk_write;

  // a chunk that writes waits for a header in the same cycle, and a run's first chunk
  // waits while the run stack is full
  assign chunk_take = chunk_valid & (phase == APPEND) & ~(header_out & chunk_write)
                    & ~(chunk_run & (run_count[RUNS - 1] != 6'd0));
  assign chunk_free = ~chunk_valid | chunk_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (chunk_free) begin
      chunk_valid <= cur_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (cur_valid & chunk_free) begin
      chunk <= chunk_next;
      chunk_count <= count_next;
      chunk_end <= cur_end & cur_fits;
      chunk_run <= cur_long & ~cur_fits;
      chunk_rest <= rest_next;
      chunk_bit <= cur_bit;
    end
  end

  // header queue
  logic [31:0] header_word [1:0];

  always_ff @(posedge gclk) begin
    if (hdr_valid) begin
      header_word[header_write] <= hdr_word;
    end
  end

  // word assembly
  // after the first chunk of a long run every bit up to the end of the rest is a copy
  // of the run's bit, so its whole words go to the run writer and its last part to acc
  logic [31:0] acc;
  logic [4:0]  fill;
  logic [5:0]  payload;
  logic [1:0]  slot;
  logic [63:0] window;
  logic [5:0]  total;
  logic        full_word;
  logic        need_final;
  logic        close;
  logic        write_next;
  logic [7:0]  address_next;
  logic [31:0] data_next;
  logic [5:0]  run_low;
  logic [5:0]  run_words;
  logic [5:0]  run_payload;
  logic [31:0] run_acc;
  logic        run_push;

  assign window = {acc, 32'd0} | ({chunk, 32'd0} >> fill);
  assign total = {1'b0, fill} + chunk_count;
  assign full_word = total[5];
  assign need_final = full_word & (total[4:0] != 5'd0);
  assign chunk_write = full_word | chunk_end;

  // the payload sum starts from flops and takes the low bits' carry last
  assign run_low = {1'b0, fill} + {1'b0, chunk_rest[4:0]};
  assign run_words = chunk_rest[10:5] + 6'(run_low[5]);
  assign run_payload = (payload + chunk_rest[10:5]) + (run_low[5] ? 6'd2 : 6'd1);
  assign run_push = chunk_take & chunk_run & ((chunk_rest[10:5] != 6'd0) | run_low[5]);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      run_acc[31 - j] = chunk_bit & (run_low[4:0] > 5'(j));
    end
  end

  // a record closes with its last payload word and goes on to the next slot at once.
  // its header is written in the next cycle, which a final part-word cannot take.
  assign close = (phase == FINAL) | (chunk_take & chunk_end & ~need_final);

  always_comb begin
    write_next = header_out | (phase == FINAL) | (chunk_take & chunk_write);
    address_next = {slot, payload + 6'd1};
    data_next = window[63:32];
    if (header_out) begin
      address_next = {slot - 2'd1, 6'd0};
      data_next = header_word[header_read];
    end else if (phase == FINAL) begin
      data_next = acc;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= 32'd0;
      fill <= 5'd0;
      payload <= 6'd0;
      slot <= 2'd0;
    end else if (close) begin
      acc <= 32'd0;
      fill <= 5'd0;
      payload <= 6'd0;
      slot <= slot + 2'd1;
    end else if (chunk_take & chunk_run) begin
      acc <= run_acc;
      fill <= run_low[4:0];
      payload <= run_payload;
    end else if (chunk_take) begin
      acc <= full_word ? window[31:0] : window[63:32];
      fill <= total[4:0];
      if (chunk_write) begin
        payload <= payload + 6'd1;
      end
    end
  end

  // the coder's header always arrives before its record closes
  assert property (@(posedge clk) disable iff (!rst_n) !(header_out && !header_valid[header_read]));

  // run writer
  // a run's words are written in cycles that the packer leaves free, newest run first
  logic [7:0] run_address [RUNS-1:0];
  logic       run_bit [RUNS-1:0];
  logic       run_go;
  logic       run_last;

  assign run_go = (run_count[0] != 6'd0) & ~write_next;
  assign run_last = run_count[0] == 6'd1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < RUNS; i++) begin
        run_count[i] <= 6'd0;
      end
    end else if (run_push) begin
      run_count[0] <= run_words;
      for (int i = 1; i < RUNS; i++) begin
        run_count[i] <= run_count[i - 1];
      end
    end else if (run_go & run_last) begin
      for (int i = 0; i < RUNS - 1; i++) begin
        run_count[i] <= run_count[i + 1];
      end
      run_count[RUNS - 1] <= 6'd0;
    end else if (run_go) begin
      run_count[0] <= run_count[0] - 6'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (run_push) begin
      run_address[0] <= {slot, payload + 6'd2};
      run_bit[0] <= chunk_bit;
      for (int i = 1; i < RUNS; i++) begin
        run_address[i] <= run_address[i - 1];
        run_bit[i] <= run_bit[i - 1];
      end
    end else if (run_go & run_last) begin
      for (int i = 0; i < RUNS - 1; i++) begin
        run_address[i] <= run_address[i + 1];
        run_bit[i] <= run_bit[i + 1];
      end
    end else if (run_go) begin
      run_address[0] <= run_address[0] + 8'd1;
    end
  end

  // records that are closed but not yet handed to the output stage
  // a record goes to the output stage, in order, once every word of it is written
  logic [5:0] held_last [3:0];
  logic [1:0] held_write;
  logic [1:0] held_read;
  logic [1:0] held_slot;
  logic       head_runs;
  logic       release_go;

  always_comb begin
    head_runs = 1'b0;
    for (int i = 0; i < RUNS; i++) begin
      head_runs = head_runs | ((run_count[i] != 6'd0) & (run_address[i][7:6] == held_slot));
    end
  end

  assign release_go = (held_count != 3'd0) & ~head_runs;

  always_ff @(posedge gclk) begin
    if (close) begin
      held_last[held_write] <= payload + 6'd1;
    end
  end

  // four slots, so no fifth record waits
  assert property (@(posedge clk) disable iff (!rst_n) !(close && held_count == 3'd4));

  // write port, packer first
  always_ff @(posedge gclk) begin
    if (write_next | run_go) begin
      of_addr0 <= write_next ? address_next : run_address[0];
      of_wdata0 <= write_next ? data_next : {32{run_bit[0]}};
    end
    if (release_go) begin
      rec_last <= held_last[held_read];
    end
  end

  // a final part-word waits a cycle when the last chunk also completed a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= APPEND;
      of_cs0 <= 1'b0;
      rec_valid <= 1'b0;
      hdr_done <= 1'b0;
      header_out <= 1'b0;
      held_count <= 3'd0;
      held_write <= 2'd0;
      held_read <= 2'd0;
      held_slot <= 2'd0;
      header_valid <= 2'b00;
      header_write <= 1'b0;
      header_read <= 1'b0;
    end else begin
      of_cs0 <= write_next | run_go;
      rec_valid <= release_go;
      hdr_done <= header_out;
      header_out <= close;
      held_count <= held_count + 3'(close) - 3'(release_go);
      if (close) begin
        held_write <= held_write + 2'd1;
      end
      if (release_go) begin
        held_read <= held_read + 2'd1;
        held_slot <= held_slot + 2'd1;
      end
      case (phase)
        APPEND: begin
          if (chunk_take & chunk_end & need_final) begin
            phase <= FINAL;
          end
        end
        default: begin
          phase <= APPEND;
        end
      endcase
      if (hdr_valid) begin
        header_valid[header_write] <= 1'b1;
        header_write <= ~header_write;
      end
      if (header_out) begin
        header_valid[header_read] <= 1'b0;
        header_read <= ~header_read;
      end
    end
  end

endmodule
