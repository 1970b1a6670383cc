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

  typedef enum logic [1:0] {
    APPEND,
    FINAL,
    HEADER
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

  assign clock_enable = ev_valid | hdr_valid | queue_any | cur_valid | chunk_valid | (phase != APPEND);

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

  // current event, cut into chunks of up to 32 bits
  // a tail that does not fit behind the run takes a chunk of its own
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
      if (cur_long) begin
        cur_run_end <= cur_run_end - 12'd32;
        cur_left <= cur_left - 12'd32;
      end else begin
        cur_run_end <= 12'd0;
        cur_left <= {8'd0, cur_tail_len};
      end
    end
  end

  // chunk register
  logic [31:0] chunk;
  logic [5:0]  chunk_count;
  logic        chunk_end;
  logic        chunk_take;

  assign chunk_take = chunk_valid & (phase == APPEND);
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
    end
  end

  // header queue
  logic [31:0] header_word [1:0];

  assign hdr_done = rec_valid;

  always_ff @(posedge gclk) begin
    if (hdr_valid) begin
      header_word[header_write] <= hdr_word;
    end
  end

  // word assembly
  logic [31:0] acc;
  logic [4:0]  fill;
  logic [5:0]  payload;
  logic [1:0]  slot;
  logic [63:0] window;
  logic [5:0]  total;
  logic        full_word;
  logic        write_next;
  logic [7:0]  address_next;
  logic [31:0] data_next;
  logic        header_ready;

  assign window = {acc, 32'd0} | ({chunk, 32'd0} >> fill);
  assign total = {1'b0, fill} + chunk_count;
  assign full_word = total[5];
  assign header_ready = header_valid[header_read];

  always_comb begin
    write_next = 1'b0;
    address_next = {slot, payload + 6'd1};
    data_next = window[63:32];
    case (phase)
      APPEND: begin
        write_next = chunk_take & (full_word | chunk_end);
      end
      FINAL: begin
        write_next = 1'b1;
        data_next = acc;
      end
      HEADER: begin
        write_next = header_ready;
        address_next = {slot, 6'd0};
        data_next = header_word[header_read];
      end
      default: begin
        write_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= 32'd0;
      fill <= 5'd0;
      payload <= 6'd0;
      slot <= 2'd0;
    end else begin
      case (phase)
        APPEND: begin
          if (chunk_take) begin
            acc <= full_word ? window[31:0] : window[63:32];
            fill <= total[4:0];
            if (full_word | chunk_end) begin
              payload <= payload + 6'd1;
            end
          end
        end
        FINAL: begin
          payload <= payload + 6'd1;
        end
        HEADER: begin
          if (header_ready) begin
            acc <= 32'd0;
            fill <= 5'd0;
            payload <= 6'd0;
            slot <= slot + 2'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (write_next) begin
      of_addr0 <= address_next;
      of_wdata0 <= data_next;
    end
    if ((phase == HEADER) & header_ready) begin
      rec_last <= payload;
    end
  end

  // a record ends with its header, and a final part-word waits a cycle when the last
  // chunk also completed a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= APPEND;
      of_cs0 <= 1'b0;
      rec_valid <= 1'b0;
      header_valid <= 2'b00;
      header_write <= 1'b0;
      header_read <= 1'b0;
    end else begin
      of_cs0 <= write_next;
      rec_valid <= (phase == HEADER) & header_ready;
      case (phase)
        APPEND: begin
          if (chunk_take & chunk_end) begin
            phase <= (full_word & (total[4:0] != 5'd0)) ? FINAL : HEADER;
          end
        end
        FINAL: begin
          phase <= HEADER;
        end
        HEADER: begin
          if (header_ready) begin
            phase <= APPEND;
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
      if ((phase == HEADER) & header_ready) begin
        header_valid[header_read] <= 1'b0;
        header_read <= ~header_read;
      end
    end
  end

endmodule
