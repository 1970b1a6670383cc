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

  // clock gate
  logic gclk;
  logic clock_enable;

  assign clock_enable = rec_valid | of_cs1 | arrive | read_fresh | (spare_count != 2'd0) | record_done;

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

  // reads run up to three words ahead of the output register, which covers the read
  // latency at one word a cycle. the wrapper's flop holds a word until the next read
  // lands on it, and only then is the word moved to a spare.
  logic [31:0] spare_data [1:0];
  logic        spare_last [1:0];
  logic        read_word_last;
  logic        output_load;
  logic        head_ready;
  logic        take;
  logic        take_read;
  logic        keep_read;
  logic        take_spare;
  logic        issue;

  assign output_load = ~code_tvalid | code_tready;
  assign head_ready = (spare_count != 2'd0) | read_fresh;
  assign take = output_load & head_ready;
  assign take_read = take & (spare_count == 2'd0);
  assign take_spare = take & (spare_count != 2'd0);
  assign keep_read = arrive & read_fresh & ~take_read;
  assign issue = more & ((credits != 2'd3) | take);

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
      credits <= credits + 2'(issue) - 2'(take);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_tvalid <= 1'b0;
      record_done <= 1'b0;
    end else begin
      if (output_load) begin
        code_tvalid <= head_ready;
      end
      record_done <= code_tvalid & code_tready & code_tlast;
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      if (spare_count != 2'd0) begin
        code_tdata <= spare_data[spare_read];
      end else begin
        code_tdata <= of_rdata1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_tlast <= 1'b0;
    end else if (take) begin
      if (spare_count != 2'd0) begin
        code_tlast <= spare_last[spare_read];
      end else begin
        code_tlast <= read_word_last;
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

endmodule
