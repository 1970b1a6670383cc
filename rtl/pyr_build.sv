module pyr_build (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         half,
  input  logic [127:0] tb_rdata0,
  input  logic [127:0] tb_rdata1,
  output logic [3:0]   rd_cs,
  output logic [15:0]  rd_addr0,
  output logic [15:0]  rd_addr1,
  output logic         py_cs0,
  output logic [9:0]   py_addr0,
  output logic [7:0]   py_wdata0,
  output logic         up_we,
  output logic         up_half,
  output logic [6:0]   up_node,
  output logic [3:0]   up_idx,
  output logic         done
);

  logic        gclk;
  logic        run;
  logic        busy;
  logic        owner;
  logic        scanning;
  logic [6:0]  pair;
  logic [7:0]  top_word;
  logic [7:0]  bottom_word;

  logic        read_valid [2:1];
  logic [6:0]  read_pair [2:0];
  logic [63:0] even_words;
  logic [63:0] odd_words;
  logic [3:0]  even_idx;
  logic [3:0]  odd_idx;

  logic        q_valid;
  logic [6:0]  q_pair;
  logic [3:0]  q_even;
  logic [3:0]  q_odd;
  logic [3:0]  pair_idx;
  logic [3:0]  m4;
  logic [3:0]  m4_next;

  logic        r4_valid;
  logic [7:2]  r4_block;
  logic [3:0]  r4_idx;
  logic [3:0]  m8;
  logic [3:0]  m8_next;

  logic        r8_valid;
  logic [7:4]  r8_block;
  logic [3:0]  r8_idx;
  logic [3:0]  m16;
  logic [3:0]  m16_next;

  logic        r16_valid;
  logic [1:0]  r16_block;
  logic [3:0]  r16_idx;
  logic        r16_out;

  // clock enable
  assign busy = scanning | read_valid[1] | read_valid[2] | q_valid | r4_valid | r8_valid | r16_valid
              | (rd_cs != 4'd0) | py_cs0 | up_we | done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= busy | start;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (run | start),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // one Morton pair of 2x2 blocks a cycle, from the last pair down
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      pair     <= 7'd0;
      owner    <= 1'b0;
    end else if (start) begin
      scanning <= 1'b1;
      pair     <= 7'd127;
      owner    <= half;
    end else if (scanning) begin
      scanning <= (pair != 7'd0);
      pair     <= pair - 7'd1;
    end
  end

  // block (bx, by) interleaves as {by3, bx3, by2, bx2, by1, bx1, by0, bx0}, and a pair shares
  // everything but bx0
  assign top_word    = {pair[6], pair[4], pair[2], pair[0], 1'b0, pair[5], pair[3], pair[1]};
  assign bottom_word = {pair[6], pair[4], pair[2], pair[0], 1'b1, pair[5], pair[3], pair[1]};

  // the top row of a block lies in bank bx0 and the bottom row in the other bank, so the even
  // block takes port 0 and the odd block port 1 of both banks
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_cs <= 4'd0;
    end else begin
      rd_cs <= {{2{scanning & owner}}, {2{scanning & ~owner}}};
    end
  end

  always_ff @(posedge gclk) begin
    rd_addr0 <= {bottom_word, top_word};
    rd_addr1 <= {top_word, bottom_word};
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      read_valid[1] <= (rd_cs != 4'd0);
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge gclk) begin
    read_pair[0] <= pair;
    read_pair[1] <= read_pair[0];
    read_pair[2] <= read_pair[1];
  end

  // idx of a block is the bit length of the OR of its magnitudes
  function automatic logic [3:0] block_idx(input logic [63:0] words);
    logic [14:0] magnitudes;
    magnitudes = words[14:0] | words[30:16] | words[46:32] | words[62:48];
    block_idx = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (magnitudes[b]) begin
        block_idx = 4'(b + 1);
      end
    end
  endfunction

  assign even_words = owner ? tb_rdata0[127:64] : tb_rdata0[63:0];
  assign odd_words  = owner ? tb_rdata1[127:64] : tb_rdata1[63:0];
  assign even_idx   = block_idx(even_words);
  assign odd_idx    = block_idx(odd_words);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= read_valid[2];
    end
  end

  always_ff @(posedge gclk) begin
    q_pair <= read_pair[2];
    q_even <= even_idx;
    q_odd  <= odd_idx;
  end

  // one pyramid byte a cycle
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      py_cs0 <= 1'b0;
    end else begin
      py_cs0 <= q_valid;
    end
  end

  always_ff @(posedge gclk) begin
    py_addr0  <= {owner, 2'b00, q_pair[6], q_pair[4], q_pair[2], q_pair[5], q_pair[3], q_pair[1], q_pair[0]};
    py_wdata0 <= {q_odd, q_even};
  end

  // 4x4 nodes, one every second cycle
  assign pair_idx = (q_odd > q_even) ? q_odd : q_even;
  assign m4_next  = (q_pair[0] || pair_idx > m4) ? pair_idx : m4;

  always_ff @(posedge gclk) begin
    if (q_valid) begin
      m4 <= m4_next;
    end
    r4_block <= q_pair[6:1];
    r4_idx   <= m4_next;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= q_valid & ~q_pair[0];
    end
  end

  // 8x8 nodes
  assign m8_next = (r4_block[3:2] == 2'd3 || r4_idx > m8) ? r4_idx : m8;

  always_ff @(posedge gclk) begin
    if (r4_valid) begin
      m8 <= m8_next;
    end
    r8_block <= r4_block[7:4];
    r8_idx   <= m8_next;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      r8_valid <= 1'b0;
    end else begin
      r8_valid <= r4_valid & (r4_block[3:2] == 2'd0);
    end
  end

  // 16x16 nodes
  // a 16x16 node would meet the next 4x4 node, so it waits a cycle, except after the scan's
  // last 4x4 node
  assign m16_next = (r8_block[5:4] == 2'd3 || r8_idx > m16) ? r8_idx : m16;
  assign r16_out  = r16_valid & ~r4_valid;

  always_ff @(posedge gclk) begin
    if (r8_valid) begin
      m16       <= m16_next;
      r16_block <= r8_block[7:6];
      r16_idx   <= m16_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      r16_valid <= 1'b0;
    end else begin
      r16_valid <= (r8_valid & (r8_block[5:4] == 2'd0)) | (r16_valid & r4_valid);
    end
  end

  // one upper node a cycle
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      up_we <= 1'b0;
      done  <= 1'b0;
    end else begin
      up_we <= r4_valid | r8_valid | r16_out;
      done  <= r16_out & (r16_block == 2'd0);
    end
  end

  always_ff @(posedge gclk) begin
    up_half <= owner;
    if (r4_valid) begin
      up_node <= {1'b0, r4_block[7], r4_block[5], r4_block[3], r4_block[6], r4_block[4], r4_block[2]};
      up_idx  <= r4_idx;
    end else if (r8_valid) begin
      up_node <= {3'b100, r8_block[7], r8_block[5], r8_block[6], r8_block[4]};
      up_idx  <= r8_idx;
    end else begin
      up_node <= {5'b10100, r16_block};
      up_idx  <= r16_idx;
    end
  end

  assert property (@(posedge gclk) disable iff (!rst_n) !(r4_valid && r8_valid) && !(r8_valid && r16_valid));
  assert property (@(posedge gclk) disable iff (!rst_n) r16_valid && r4_valid |=> !r4_valid);

endmodule
