module set_qbig (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [3:0]  plane,

  input  logic        push,
  input  logic [1:0]  push_side,
  input  logic [5:0]  push_node,
  input  logic [3:0]  push_idx,
  input  logic        pop,
  input  logic [1:0]  pop_side,

  output logic [6:0]  count4,
  output logic [4:0]  count8,
  output logic [2:0]  count16,
  output logic [2:0]  head_valid,
  output logic [5:0]  head_node [2:0],
  output logic [3:0]  head_idx [2:0],

  input  logic [6:0]  ahead_limit [2:0],
  input  logic [2:0]  ahead_ask,
  input  logic [2:0]  ahead_room,
  output logic [2:0]  ahead_request,
  output logic [5:0]  ahead_node [2:0],
  output logic [2:0]  head_requested,
  output logic [2:0]  ahead_checked,
  output logic        ahead_done,

  output logic        sq_cs0,
  output logic [7:0]  sq_addr0,
  output logic [31:0] sq_wdata0,
  output logic        sq_cs1,
  output logic [7:0]  sq_addr1,
  input  logic [31:0] sq_rdata1
);

  // Q8 reads five words ahead to pop one a cycle, and Q16 never holds more than three. Q4 holds
  // sixteen, so that in a run of pops a quad is still asked for eleven cycles ahead of its pop,
  // while a quad takes six from its request to a first child that splits.
  localparam int SLOTS [2:0] = '{4, 8, 16};
  localparam int WORDS [2:0] = '{4, 16, 64};

  logic [6:0] write_addr [2:0];
  logic [6:0] read_addr  [2:0];
  logic [6:0] stored     [2:0];
  logic [4:0] claimed    [2:0];
  logic [4:0] filled     [2:0];

  // read ahead for the first queue with room, smallest side first
  logic       read;
  logic [1:0] read_side;

  always_comb begin
    read      = 1'b0;
    read_side = 2'd0;
    for (int j = 2; j >= 0; j--) begin
      if (stored[j] != 7'd0 && claimed[j] < 5'(SLOTS[j])) begin
        read      = 1'b1;
        read_side = 2'(j);
      end
    end
  end

  logic [2:0] read_tag;
  logic [1:0] read_tag_side [2:0];
  logic [6:0] push_word;
  logic [6:0] read_word;

  // a tile's launch may push LL3 back in the cycle that clears
  always_comb begin
    case (push_side)
      2'd0:    push_word = clear ? 7'd0 : write_addr[0];
      2'd1:    push_word = write_addr[1];
      default: push_word = write_addr[2];
    endcase
    case (read_side)
      2'd0:    read_word = read_addr[0];
      2'd1:    read_word = read_addr[1];
      default: read_word = read_addr[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '0;
      sq_cs0   <= 1'b0;
    end else if (clear) begin
      read_tag <= '0;
      sq_cs0   <= push;
    end else begin
      read_tag <= {read_tag[1:0], read};
      sq_cs0   <= push;
    end
  end

  // entry bits that the address map leaves out are written as 0
  logic [6:0] write_word;
  logic [5:0] write_node;
  logic [3:0] write_idx;
  logic [6:0] read_word_q;

  always_ff @(posedge clk) begin
    read_tag_side[0] <= read_side;
    read_tag_side[1] <= read_tag_side[0];
    read_tag_side[2] <= read_tag_side[1];
    write_word  <= push_word;
    write_node  <= push_node;
    write_idx   <= push_idx;
    read_word_q <= read_word;
  end

  assign sq_cs1    = read_tag[0];
  assign sq_addr0  = {1'b0, write_word};
  assign sq_wdata0 = {18'b0, write_node, 4'b0, write_idx};
  assign sq_addr1  = {1'b0, read_word_q};

  // work started ahead for the entries that split in this plane
  // Each queue looks at its entries in order. An entry that will not split is
  // passed at once, and one that will waits until its step may ask for its
  // quad (Q4) or walk (Q8, Q16).
  logic [2:0] check_done;

  for (genvar j = 0; j < 3; j++) begin : g_queue
    localparam int DEPTH = SLOTS[j];
    localparam int PTR   = $clog2(DEPTH);
    localparam int SPAN  = $clog2(WORDS[j]);
    localparam logic [6:0] BASE = (j == 0) ? 7'd0 : (j == 1) ? 7'd64 : 7'd80;

    logic [SPAN-1:0] write_ptr;
    logic [SPAN-1:0] read_ptr;

    logic [5:0]     slot_node  [DEPTH-1:0];
    logic [3:0]     slot_idx   [DEPTH-1:0];
    logic           slot_asked [DEPTH-1:0];
    logic [PTR-1:0] fill_ptr;
    logic [PTR-1:0] next_ptr;
    logic [PTR-1:0] check_ptr;
    logic           push_here;
    logic           pop_here;
    logic           read_here;
    logic           fill_here;
    logic           fill_head;
    logic [4:0]     checked;
    logic           check_step;
    logic           check_sig;
    logic [5:0]     check_node;
    logic [3:0]     check_idx;
    logic [5:0]     next_node;
    logic [3:0]     next_idx;
    logic           next_asked;
    logic [5:0]     head_node_q;
    logic [3:0]     head_idx_q;
    logic           head_asked_q;

    assign push_here  = push && push_side == 2'(j);
    assign pop_here   = pop && pop_side == 2'(j);
    assign read_here  = read && read_side == 2'(j);
    assign fill_here  = read_tag[2] && read_tag_side[2] == 2'(j);
    assign fill_head  = fill_here && (filled[j] == 5'd0 || (filled[j] == 5'd1 && pop_here));
    assign check_node = slot_node[check_ptr];
    assign check_idx  = slot_idx[check_ptr];

    // the entry after the head, which only the head register takes
    assign next_node  = slot_node[next_ptr];
    assign next_idx   = slot_idx[next_ptr];
    assign next_asked = slot_asked[next_ptr];

    assign check_sig  = check_idx > plane;
    assign check_step = (checked < filled[j]) && (7'(checked) < ahead_limit[j])
                        && !(pop_here && checked == 5'd0)
                        && (!check_sig || (ahead_ask[j] && ahead_room[j]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr    <= '0;
        read_ptr     <= '0;
        stored[j]    <= '0;
        claimed[j]   <= '0;
        fill_ptr     <= '0;
        next_ptr     <= PTR'(1);
        filled[j]    <= '0;
      end else if (clear) begin
        write_ptr    <= SPAN'(push_here);
        read_ptr     <= '0;
        stored[j]    <= 7'(push_here);
        claimed[j]   <= '0;
        fill_ptr     <= '0;
        next_ptr     <= PTR'(1);
        filled[j]    <= '0;
      end else begin
        if (push_here) begin
          write_ptr <= write_ptr + 1'b1;
        end
        if (read_here) begin
          read_ptr <= read_ptr + 1'b1;
        end
        if (fill_here) begin
          fill_ptr <= fill_ptr + 1'b1;
        end
        if (pop_here) begin
          next_ptr <= next_ptr + 1'b1;
        end
        stored[j] <= stored[j] + 7'(push_here) - 7'(read_here);
        claimed[j] <= claimed[j] + 5'(read_here) - 5'(pop_here);
        filled[j] <= filled[j] + 5'(fill_here) - 5'(pop_here);
      end
    end

    always_ff @(posedge clk) begin
      if (fill_here) begin
        slot_node[fill_ptr] <= sq_rdata1[13:8];
        slot_idx[fill_ptr]  <= sq_rdata1[3:0];
      end
      if (check_step) begin
        slot_asked[check_ptr] <= check_sig;
      end
    end

    // The head is a register of its own, loaded in the pop cycle from the
    // next slot or from the word being filled, so that the pop's compare
    // starts at a flop.
    always_ff @(posedge clk) begin
      if (fill_head) begin
        head_node_q <= sq_rdata1[13:8];
        head_idx_q  <= sq_rdata1[3:0];
      end else if (pop_here) begin
        head_node_q <= next_node;
        head_idx_q  <= next_idx;
      end
      if (pop_here) begin
        head_asked_q <= (checked == 5'd1) ? check_sig : next_asked;
      end else if (check_step && checked == 5'd0) begin
        head_asked_q <= check_sig;
      end
    end

    // the look-ahead's slot: the head plus the entries checked
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        checked   <= '0;
        check_ptr <= '0;
      end else if (clear) begin
        checked   <= '0;
        check_ptr <= '0;
      end else begin
        checked <= checked + 5'(check_step) - 5'(pop_here && checked != 5'd0);
        if (pop_here && checked == 5'd0) begin
          check_ptr <= next_ptr;
        end else if (check_step) begin
          check_ptr <= check_ptr + 1'b1;
        end
      end
    end

    assign ahead_request[j]  = check_step && check_sig;
    assign ahead_node[j]     = check_node;
    assign head_requested[j] = (checked != 5'd0) && head_asked_q;
    assign check_done[j]     = (7'(checked) == ahead_limit[j]);

    assign write_addr[j] = BASE | 7'(write_ptr);
    assign read_addr[j]  = BASE | 7'(read_ptr);
    assign head_valid[j] = (filled[j] != 5'd0);
    assign head_node[j]  = head_node_q;
    assign head_idx[j]   = head_idx_q;
  end

  // logical counts for the sorting steps
  logic [2:0] add;
  logic [2:0] remove;

  assign add    = {push && push_side == 2'd2, push && push_side == 2'd1, push && push_side == 2'd0};
  assign remove = {pop && pop_side == 2'd2, pop && pop_side == 2'd1, pop && pop_side == 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count4  <= '0;
      count8  <= '0;
      count16 <= '0;
    end else if (clear) begin
      count4  <= 7'(add[0]);
      count8  <= '0;
      count16 <= '0;
    end else begin
      if (add[0] && !remove[0]) begin
        count4 <= count4 + 7'd1;
      end else if (remove[0] && !add[0]) begin
        count4 <= count4 - 7'd1;
      end
      if (add[1] && !remove[1]) begin
        count8 <= count8 + 5'd1;
      end else if (remove[1] && !add[1]) begin
        count8 <= count8 - 5'd1;
      end
      if (add[2] && !remove[2]) begin
        count16 <= count16 + 3'd1;
      end else if (remove[2] && !add[2]) begin
        count16 <= count16 - 3'd1;
      end
    end
  end

  assign ahead_checked = check_done;
  assign ahead_done    = &check_done;

endmodule
