module set_quad #(
  parameter logic HALF = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        request,
  input  logic [5:0]  request_node,
  input  logic [3:0]  request_plane,
  output logic        room,
  output logic        idle,

  input  logic        armed,
  output logic        py_cs0,
  output logic        py_cs1,
  output logic [9:0]  py_addr,
  input  logic [7:0]  py_rdata0,
  input  logic [7:0]  py_rdata1,

  output logic        tb_request,
  output logic [7:0]  tb_block,
  output logic [3:0]  tb_id,
  output logic [3:0]  tb_plane,
  input  logic        tb_grant,
  input  logic        tb_return,
  input  logic [3:0]  tb_return_id,
  input  logic [19:0] tb_pixels,

  output logic        child_valid,
  output logic [7:0]  child_block,
  output logic [3:0]  child_idx,
  output logic        child_sig,
  output logic [19:0] child_pixels,
  output logic [3:0]  child_pixel_sig,
  output logic        child_last,
  input  logic        child_take
);

  localparam int SLOTS = 4;

  // requests waiting for a slot
  logic [5:0] pending       [3:0];
  logic [3:0] pending_plane [3:0];
  logic [1:0] pending_write;
  logic [1:0] pending_read;
  logic [2:0] pending_count;

  // slots, filled in request order and emptied in the same order
  logic        slot_busy   [SLOTS-1:0];
  logic [5:0]  slot_node   [SLOTS-1:0];
  logic [3:0]  slot_plane  [SLOTS-1:0];
  logic [3:0]  slot_idx    [SLOTS-1:0][3:0];
  logic [1:0]  slot_known  [SLOTS-1:0];
  logic [3:0]  slot_need   [SLOTS-1:0];
  logic [19:0] slot_pixels [SLOTS-1:0][3:0];
  logic [3:0]  slot_psig   [SLOTS-1:0][3:0];
  logic [3:0]  slot_loaded [SLOTS-1:0];
  logic [2:0]  slot_check  [SLOTS-1:0];

  logic       fill_byte;
  logic [1:0] fill_slot;
  logic [6:0] py_word;
  logic [2:0] py_tag_valid;
  logic [2:0] py_tag_port;
  logic [7:0] py_byte;
  logic [1:0] py_tag_slot [2:0];
  logic [2:0] py_tag_byte;
  logic [1:0] use_slot;
  logic [1:0] use_child;

  // pyramid reads, two bytes a request
  // Slots are filled in turn, so the slot follows the request count.
  assign fill_slot = pending_read;

  logic issue;
  logic issue_done;

  // a request meeting an empty queue is read at once
  logic [5:0] issue_node;
  logic [3:0] issue_plane;

  assign issue_node  = (pending_count == 3'd0) ? request_node : pending[pending_read];
  assign issue_plane = (pending_count == 3'd0) ? request_plane : pending_plane[pending_read];
  assign issue      = (pending_count != 3'd0 || request) && (fill_byte || !slot_busy[fill_slot]);
  assign issue_done = issue && fill_byte;
  assign room       = (pending_count < 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read  <= '0;
      pending_count <= '0;
      fill_byte     <= 1'b0;
    end else if (clear) begin
      pending_write <= '0;
      pending_read  <= '0;
      pending_count <= '0;
      fill_byte     <= 1'b0;
    end else begin
      if (request) begin
        pending_write <= pending_write + 2'd1;
      end
      if (issue_done) begin
        pending_read <= pending_read + 2'd1;
      end
      if (issue) begin
        fill_byte <= !fill_byte;
      end
      pending_count <= pending_count + 3'(request) - 3'(issue_done);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      pending[pending_write]       <= request_node;
      pending_plane[pending_write] <= request_plane;
    end
  end

  // The armed front reads on port 0 and the back's front on port 1. A read
  // keeps the port of its issue cycle, so one in flight at a launch ends on
  // the port it started on.
  always_ff @(posedge clk) begin
    py_word     <= {issue_node, fill_byte};
    py_tag_port <= {py_tag_port[1:0], armed};
  end

  assign py_cs0  = py_tag_valid[0] && py_tag_port[0];
  assign py_cs1  = py_tag_valid[0] && !py_tag_port[0];
  assign py_addr = {HALF, 2'b00, py_word};

  // read tags, aligned with the wrapper's data flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      py_tag_valid <= '0;
      py_tag_byte  <= '0;
    end else if (clear) begin
      py_tag_valid <= '0;
    end else begin
      py_tag_valid <= {py_tag_valid[1:0], issue};
      py_tag_byte  <= {py_tag_byte[1:0], fill_byte};
    end
  end

  assign py_byte = py_tag_port[2] ? py_rdata0 : py_rdata1;

  always_ff @(posedge clk) begin
    py_tag_slot[0] <= fill_slot;
    py_tag_slot[1] <= py_tag_slot[0];
    py_tag_slot[2] <= py_tag_slot[1];
  end

  // tile-buffer reads for the children that split, one slot after the other
  logic [1:0] check_slot;
  logic [2:0] check_child;
  logic       check_known;
  logic       check_active;
  logic       check_step;

  // a child may ask for its pixels in the cycle its byte comes back
  logic       byte_here;
  logic [3:0] byte_idx;
  logic       check_need;

  assign check_child  = slot_check[check_slot];
  assign check_active = slot_busy[check_slot] && (check_child != 3'd4);
  assign byte_here    = py_tag_valid[2] && (py_tag_slot[2] == check_slot) && (py_tag_byte[2] == check_child[1]);
  assign byte_idx     = check_child[0] ? py_byte[7:4] : py_byte[3:0];
  assign check_known  = slot_known[check_slot][check_child[1]] || byte_here;
  assign check_need   = slot_known[check_slot][check_child[1]] ? slot_need[check_slot][check_child[1:0]]
                                                                : (byte_idx > slot_plane[check_slot]);
  assign tb_request   = check_active && check_known && check_need;
  assign tb_block     = {slot_node[check_slot][5:3], check_child[1], slot_node[check_slot][2:0], check_child[0]};
  assign tb_id        = {check_slot, check_child[1:0]};
  // the plane that the request was made for: the back's own plane, or the
  // next one for a read-ahead
  assign tb_plane     = slot_plane[check_slot];
  assign check_step   = check_active && check_known && (tb_grant || !check_need);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_slot <= '0;
    end else if (clear) begin
      check_slot <= '0;
    end else if (check_step && check_child == 3'd3) begin
      check_slot <= check_slot + 2'd1;
    end
  end

  // nothing left to read until a slot is used
  assign idle = !issue && (py_tag_valid == 3'b000) && !check_active;

  // consumer
  logic use_done;

  assign child_valid = slot_busy[use_slot] && slot_known[use_slot][use_child[1]]
                       && (!slot_need[use_slot][use_child] || slot_loaded[use_slot][use_child]);
  assign child_block     = {slot_node[use_slot][5:3], use_child[1], slot_node[use_slot][2:0], use_child[0]};
  assign child_idx       = slot_idx[use_slot][use_child];
  assign child_sig       = slot_need[use_slot][use_child];
  assign child_pixels    = slot_pixels[use_slot][use_child];
  assign child_pixel_sig = slot_psig[use_slot][use_child];
  assign child_last      = (use_child == 2'd3);
  assign use_done        = child_take && (use_child == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_slot  <= '0;
      use_child <= '0;
    end else if (clear) begin
      use_slot  <= '0;
      use_child <= '0;
    end else if (child_take) begin
      use_child <= use_child + 2'd1;
      if (use_done) begin
        use_slot <= use_slot + 2'd1;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic allocate;
    logic byte_back;
    logic pixels_back;

    assign allocate    = issue && !fill_byte && (fill_slot == 2'(s));
    assign byte_back   = py_tag_valid[2] && (py_tag_slot[2] == 2'(s));
    assign pixels_back = tb_return && (tb_return_id[3:2] == 2'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_busy[s]   <= 1'b0;
        slot_known[s]  <= '0;
        slot_loaded[s] <= '0;
        slot_check[s]  <= '0;
      end else if (clear) begin
        slot_busy[s]   <= 1'b0;
        slot_known[s]  <= '0;
        slot_loaded[s] <= '0;
        slot_check[s]  <= '0;
      end else begin
        if (allocate) begin
          slot_busy[s]   <= 1'b1;
          slot_known[s]  <= '0;
          slot_loaded[s] <= '0;
          slot_check[s]  <= '0;
        end else if (use_done && use_slot == 2'(s)) begin
          slot_busy[s] <= 1'b0;
        end
        if (byte_back) begin
          slot_known[s][py_tag_byte[2]] <= 1'b1;
        end
        if (pixels_back) begin
          slot_loaded[s][tb_return_id[1:0]] <= 1'b1;
        end
        if (check_step && check_slot == 2'(s)) begin
          slot_check[s] <= slot_check[s] + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        slot_node[s]  <= issue_node;
        slot_plane[s] <= issue_plane;
      end
      if (byte_back) begin
        slot_idx[s][{py_tag_byte[2], 1'b0}]  <= py_byte[3:0];
        slot_idx[s][{py_tag_byte[2], 1'b1}]  <= py_byte[7:4];
        slot_need[s][{py_tag_byte[2], 1'b0}] <= py_byte[3:0] > slot_plane[s];
        slot_need[s][{py_tag_byte[2], 1'b1}] <= py_byte[7:4] > slot_plane[s];
      end
      if (pixels_back) begin
        slot_pixels[s][tb_return_id[1:0]] <= tb_pixels;
        for (int q = 0; q < 4; q++) begin
          slot_psig[s][tb_return_id[1:0]][q] <= tb_pixels[5*q +: 4] > slot_plane[s];
        end
      end
    end
  end

endmodule
