module out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rec_valid,
  input  logic [5:0]  rec_last,

  output logic        of_cs1,
  output logic [7:0]  of_addr1,
  input  logic [31:0] of_rdata1,

  output logic [31:0] code_tdata,
  output logic        code_tvalid,
  input  logic        code_tready,
  output logic        code_tlast,

  output logic        record_done,
  output logic [15:0] stat_tiles_out
);

  // control flops on the free-running clock
  logic [2:0] records;
  logic       arrive;
  logic       read_fresh;
  logic [1:0] spare_count;
  logic       spare_write;
  logic       spare_read;
  logic [1:0] credits;
  logic       skid_valid;

  // clock gate
  logic gclk;
  logic clock_enable;

  assign clock_enable = rec_valid | of_cs1 | arrive | read_fresh | (spare_count != 2'd0) | skid_valid | record_done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // record lengths, by slot
  logic [5:0] last_word [3:0];
  logic [1:0] length_slot;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      length_slot <= 2'd0;
    end else if (rec_valid) begin
      length_slot <= length_slot + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rec_valid) begin
      last_word[length_slot] <= rec_last;
    end
  end

  // read address
  logic       read_last;
  logic       arrive_last;
  logic [2:0] records_next;
  logic       more;

  assign read_last = of_addr1[5:0] == last_word[of_addr1[7:6]];
  assign records_next = records + 3'(rec_valid) - 3'(of_cs1 & read_last);
  assign more = records_next != 3'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      of_addr1 <= 8'd0;
    end else if (of_cs1) begin
      if (read_last) begin
        of_addr1 <= {of_addr1[7:6] + 2'd1, 6'd0};
      end else begin
        of_addr1 <= of_addr1 + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (of_cs1) begin
      arrive_last <= read_last;
    end
  end

  // reads run up to three words ahead of the head's move into the output stage, which
  // covers the read latency at one word a cycle. the wrapper's flop holds a word until
  // the next read lands on it, and only then is the word moved to a spare.
  logic [31:0] spare_data [1:0];
  logic        spare_last [1:0];
  logic        read_word_last;
  logic        head_ready;
  logic [31:0] head_data;
  logic        head_last;
  logic        advance;
  logic        take_read;
  logic        keep_read;
  logic        take_spare;
  logic        issue;

  assign head_ready = (spare_count != 2'd0) | read_fresh;
  assign head_data = (spare_count != 2'd0) ? spare_data[spare_read] : of_rdata1;
  assign head_last = (spare_count != 2'd0) ? spare_last[spare_read] : read_word_last;

  // the head moves while the skid register is empty, so only flops steer the reads
  assign advance = head_ready & ~skid_valid;
  assign take_read = advance & (spare_count == 2'd0);
  assign take_spare = advance & (spare_count != 2'd0);
  assign keep_read = arrive & read_fresh & ~take_read;
  assign issue = more & ((credits != 2'd3) | advance);

  always_ff @(posedge gclk) begin
    if (arrive) begin
      read_word_last <= arrive_last;
    end
    if (arrive & (spare_count != 2'd2)) begin
      spare_data[spare_write] <= of_rdata1;
      spare_last[spare_write] <= read_word_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= 3'd0;
      of_cs1 <= 1'b0;
      arrive <= 1'b0;
      read_fresh <= 1'b0;
      spare_count <= 2'd0;
      spare_write <= 1'b0;
      spare_read <= 1'b0;
      credits <= 2'd0;
    end else begin
      records <= records_next;
      of_cs1 <= issue;
      arrive <= of_cs1;
      read_fresh <= arrive | (read_fresh & ~take_read);
      spare_count <= spare_count + 2'(keep_read) - 2'(take_spare);
      if (keep_read) begin
        spare_write <= ~spare_write;
      end
      if (take_spare) begin
        spare_read <= ~spare_read;
      end
      credits <= credits + 2'(issue) - 2'(advance);
    end
  end

  // skid register, filled while the output register is held
  logic [31:0] skid_data;
  logic        skid_last;
  logic        output_load;
  logic        word_ready;
  logic        take;

  // code_tready drives only the output stage's enables and its valid flops, which keeps
  // its port path to one gate and a buffer tree
  assign output_load = ~code_tvalid | code_tready;
  assign word_ready = skid_valid | head_ready;
  assign take = output_load & word_ready;

  always_ff @(posedge gclk) begin
    if (advance) begin
      skid_data <= head_data;
      skid_last <= head_last;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      record_done <= 1'b0;
    end else begin
      if (output_load) begin
        code_tvalid <= word_ready;
      end
      skid_valid <= ~output_load & word_ready;
      record_done <= code_tvalid & code_tready & code_tlast;
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      if (skid_valid) begin
        code_tdata <= skid_data;
      end else begin
        code_tdata <= head_data;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_tlast <= 1'b0;
    end else if (take) begin
      if (skid_valid) begin
        code_tlast <= skid_last;
      end else begin
        code_tlast <= head_last;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stat_tiles_out <= 16'd0;
    end else if (record_done) begin
      stat_tiles_out <= stat_tiles_out + 16'd1;
    end
  end

  // three credits cover a fresh word and two spares, so no read lands while both spares are full
  assert property (@(posedge clk) disable iff (!rst_n) !(arrive && spare_count == 2'd2));

endmodule
