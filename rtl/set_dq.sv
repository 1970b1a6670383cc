module set_dq #(
  parameter int AHEAD = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] item_count,
  input  logic       item_bin0,
  input  logic [3:0] item_ctx0,
  input  logic       item_bin1,
  input  logic [3:0] item_ctx1,
  input  logic       item_set_test,
  input  logic       item_last,

  input  logic       launch,
  input  logic       launch_stop,
  input  logic       launch_none,
  input  logic       launch_bin0,
  input  logic       launch_bin1,
  input  logic [3:0] launch_ctx1,

  output logic       room,
  output logic       pop_ok,
  output logic       launch_ok,
  output logic       cap_done,
  output logic       next_old,

  output logic       dq_valid,
  output logic       dq_bin,
  output logic [3:0] dq_ctx,
  output logic       dq_first,
  output logic       dq_last,
  output logic       dq_none,
  input  logic       dq_take,
  input  logic       coder_stall,
  input  logic       coder_stop,

  output logic [7:0] stat_set_latency
);

  localparam int DEPTH = 16;
  localparam int LIMIT = 5;

  logic [7:0] stamp;

  typedef struct packed {
    logic       valid;
    logic       bin;
    logic [3:0] ctx;
    logic       last;
    logic       first;
    logic       none;
    logic       set_test;
    logic [7:0] tag;
  } entry_t;

  entry_t queue [DEPTH-1:0];

  // A stop drops the head's tile: up to the next tile's first entry, or else
  // everything. A launch at a normal end puts the first entry behind at most
  // two entries, and one ahead of a stop behind the rest of the stopped tile.
  logic [3:0] drop_count;
  logic       drop_some;
  logic       drop_all;

  always_comb begin
    drop_count = 4'd0;
    for (int i = DEPTH - 1; i >= 1; i--) begin
      if (queue[i].valid && queue[i].first) begin
        drop_count = 4'(i);
      end
    end
  end

  assign drop_some = coder_stop && (drop_count != 4'd0);
  assign drop_all  = coder_stop && (drop_count == 4'd0);

  // the entry behind the head is of the head's tile
  assign next_old = queue[1].valid && !queue[1].first;

  // A tile launched at a stop, or just ahead of one, starts with no entries
  // of the tile ahead in front of its own, so its items skip the packet
  // register and reach the queue in the cycle they are made. Its supply then
  // starts as far ahead of the coder as that of a tile launched at a normal
  // end. A tile launched at a normal end or into an idle queue uses the
  // packet register.
  logic direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct <= 1'b0;
    end else if (launch) begin
      direct <= launch_stop;
    end
  end

  // packet register
  logic [1:0] packet_count;
  logic       packet_bin0;
  logic [3:0] packet_ctx0;
  logic       packet_bin1;
  logic [3:0] packet_ctx1;
  logic       packet_set_test;
  logic       packet_last;
  logic [7:0] packet_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_count <= '0;
    end else if (drop_all || direct) begin
      packet_count <= '0;
    end else begin
      packet_count <= item_count;
    end
  end

  always_ff @(posedge clk) begin
    packet_bin0     <= item_bin0;
    packet_ctx0     <= item_ctx0;
    packet_bin1     <= item_bin1;
    packet_ctx1     <= item_ctx1;
    packet_set_test <= item_set_test;
    packet_last     <= item_last;
    packet_tag      <= stamp;
  end

  // items of the packet, or of this cycle in a tile launched at a stop
  logic [1:0] source_count;
  logic       source_bin0;
  logic [3:0] source_ctx0;
  logic       source_bin1;
  logic [3:0] source_ctx1;
  logic       source_set_test;
  logic       source_last;
  logic [7:0] source_tag;

  assign source_count    = direct ? ((launch || drop_all) ? 2'd0 : item_count) : packet_count;
  assign source_bin0     = direct ? item_bin0 : packet_bin0;
  assign source_ctx0     = direct ? item_ctx0 : packet_ctx0;
  assign source_bin1     = direct ? item_bin1 : packet_bin1;
  assign source_ctx1     = direct ? item_ctx1 : packet_ctx1;
  assign source_set_test = direct ? item_set_test : packet_set_test;
  assign source_last     = direct ? item_last : packet_last;
  assign source_tag      = direct ? stamp : packet_tag;

  // decision cap of the tile being written
  logic [12:0] left;
  logic        write0;
  logic        write1;
  logic        last0;
  logic        last1;
  logic [1:0]  launch_count;

  assign launch_count = (launch && !launch_none) ? 2'd2 : 2'(launch);
  assign write0 = (source_count != 2'd0) && (left != 13'd0);
  assign write1 = (source_count == 2'd2) && (left > 13'd1);
  assign last0  = (source_count == 2'd1 && source_last) || (left == 13'd1);
  assign last1  = source_last || (left == 13'd2);
  assign cap_done = (left == 13'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= '0;
    end else if (launch) begin
      left <= 13'd4096 - 13'(launch_count);
    end else begin
      left <= left - 13'(write0) - 13'(write1);
    end
  end

  // new entries: the packet, or a launch's first two entries
  entry_t merged [2*DEPTH-1:0];
  entry_t slot0;
  entry_t slot1;
  logic   take;

  assign take = dq_take && queue[0].valid;

  always_comb begin
    if (launch) begin
      slot0.valid    = 1'b1;
      slot0.bin      = launch_bin0;
      slot0.ctx      = launch_none ? 4'd0 : 4'd12;
      slot0.last     = launch_none;
      slot0.first    = 1'b1;
      slot0.none     = launch_none;
      slot0.set_test = !launch_none;
      slot0.tag      = stamp;
      slot1.valid    = !launch_none;
      slot1.bin      = launch_bin1;
      slot1.ctx      = launch_ctx1;
      slot1.last     = 1'b0;
      slot1.first    = 1'b0;
      slot1.none     = 1'b0;
      slot1.set_test = 1'b0;
      slot1.tag      = '0;
    end else begin
      slot0.valid    = write0;
      slot0.bin      = source_bin0;
      slot0.ctx      = source_ctx0;
      slot0.last     = last0;
      slot0.first    = 1'b0;
      slot0.none     = 1'b0;
      slot0.set_test = source_set_test;
      slot0.tag      = source_tag;
      slot1.valid    = write1;
      slot1.bin      = source_bin1;
      slot1.ctx      = source_ctx1;
      slot1.last     = last1;
      slot1.first    = 1'b0;
      slot1.none     = 1'b0;
      slot1.set_test = 1'b0;
      slot1.tag      = '0;
    end
  end

  // new entries land behind the last valid entry
  logic [DEPTH-1:0] behind;
  logic [DEPTH-1:0] behind2;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      behind[i]  = (i < 1) ? 1'b1 : queue[(i < 1) ? 0 : i-1].valid;
      behind2[i] = (i < 2) ? 1'b1 : queue[(i < 2) ? 0 : i-2].valid;
    end
  end

  always_comb begin
    for (int i = DEPTH; i < 2 * DEPTH; i++) begin
      merged[i] = '0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (queue[i].valid) begin
        merged[i] = queue[i];
      end else if (behind[i]) begin
        merged[i] = slot0;
      end else if (i >= 1 && behind2[i]) begin
        merged[i] = slot1;
      end else begin
        merged[i] = '0;
      end
    end
  end

  // after a stop that drops everything, only a launch's entries remain
  entry_t fresh [1:0];

  always_comb begin
    fresh[0] = launch ? slot0 : '0;
    fresh[1] = launch ? slot1 : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (drop_all) begin
          queue[i] <= (i < 2) ? fresh[(i < 2) ? i : 0] : '0;
        end else if (drop_some) begin
          queue[i] <= merged[i + int'(drop_count)];
        end else if (take) begin
          queue[i] <= merged[i+1];
        end else begin
          queue[i] <= merged[i];
        end
      end
    end
  end

  // room for an item and for a pop
  // The bounds on the queue alone are registered for each packet size, which
  // keeps the adder out of the pop decision.
  logic [4:0] depth;
  logic [4:0] depth_next;
  logic [2:0] room_for;
  logic [2:0] pop_for;
  logic [3:0] gone;
  logic [1:0] added;

  assign gone       = drop_some ? drop_count : 4'(take);
  assign added      = launch ? launch_count : 2'(write0) + 2'(write1);
  assign depth_next = drop_all ? 5'(launch_count) : depth - 5'(gone) + 5'(added);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth    <= '0;
      room_for <= '1;
      pop_for  <= '1;
    end else begin
      depth <= depth_next;
      for (int n = 0; n < 3; n++) begin
        room_for[n] <= depth_next <= 5'(14 - n);
        pop_for[n]  <= depth_next <= 5'(AHEAD - n);
      end
    end
  end

  // a tile launched at a stop holds its pops one entry back, as its items
  // reach the queue a cycle sooner
  always_comb begin
    case (direct ? 2'd1 : packet_count)
      2'd0: begin
        room   = room_for[0];
        pop_ok = pop_for[0];
      end
      2'd1: begin
        room   = room_for[1];
        pop_ok = pop_for[1];
      end
      default: begin
        room   = room_for[2];
        pop_ok = pop_for[2];
      end
    endcase
  end

  // a launch's first entry is LL3's test, so it meets the pop's bound
  assign launch_ok = (packet_count == 2'd0) && pop_for[2];

  assign dq_valid = queue[0].valid;
  assign dq_bin   = queue[0].bin;
  assign dq_ctx   = queue[0].ctx;
  assign dq_first = queue[0].first;
  assign dq_last  = queue[0].last;
  assign dq_none  = queue[0].none;

  // set-test latency in cycles the coder could take
  logic [7:0] latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else if (!coder_stall) begin
      stamp <= stamp + 8'd1;
    end
  end

  assign latency = stamp - queue[0].tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_set_latency <= '0;
    end else if (take && queue[0].set_test && latency > stat_set_latency) begin
      stat_set_latency <= latency;
    end
  end

  always_ff @(posedge clk) begin
    if (take && queue[0].set_test) begin
      assert (latency <= 8'(LIMIT))
        else $error("set-test latency %0d exceeds %0d", latency, LIMIT);
    end
  end

endmodule
