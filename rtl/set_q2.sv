module set_q2 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [3:0]  plane,
  input  logic        plane_step,

  input  logic        push,
  input  logic [31:0] push_entry,
  input  logic        pop,
  output logic [8:0]  count,

  output logic        sq_cs0,
  output logic [7:0]  sq_addr0,
  output logic [31:0] sq_wdata0,
  output logic        sq_cs1,
  output logic [7:0]  sq_addr1,
  input  logic [31:0] sq_rdata1,

  output logic        tb_request,
  output logic [7:0]  tb_block,
  output logic [2:0]  tb_id,
  input  logic        tb_grant,
  input  logic        tb_return,
  input  logic [2:0]  tb_return_id,
  input  logic [19:0] tb_pixels,

  output logic        head_valid,
  output logic [31:0] head_entry,
  output logic [19:0] head_pixels,
  output logic        head_set_sig,
  output logic [3:0]  head_pixel_sig
);

  localparam int SLOTS = 8;

  // memory side: slots written and not yet read ahead
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] stored;
  logic       read;

  logic [2:0] fill_ptr;
  logic [2:0] check_ptr;
  logic [2:0] take_ptr;
  logic [3:0] used;
  logic       move;

  // read tags, aligned with the wrapper's data flop
  logic [2:0] read_tag;

  // A push that meets a read-ahead with nothing left to read also goes
  // straight into the next slot, a cycle later from the write register, which
  // saves the memory's round trip for an entry popped soon after its push.
  logic bypass;
  logic bypass_fill;

  assign read   = (stored != 9'd0) && (used < 4'(SLOTS));
  assign bypass = push && (stored == 9'd0) && (read_tag == 3'b000) && (used < 4'(SLOTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
      count     <= '0;
      sq_cs0    <= 1'b0;
    end else if (clear) begin
      // a tile's launch may push its first entry in the cycle that clears
      write_ptr <= 8'(push);
      read_ptr  <= 8'(push);
      stored    <= '0;
      count     <= 9'(push);
      sq_cs0    <= push;
    end else begin
      sq_cs0 <= push;
      if (push) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (read || bypass) begin
        read_ptr <= read_ptr + 8'd1;
      end
      if (push && !read && !bypass) begin
        stored <= stored + 9'd1;
      end else if (read && !push) begin
        stored <= stored - 9'd1;
      end
      if (push && !pop) begin
        count <= count + 9'd1;
      end else if (pop && !push) begin
        count <= count - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sq_addr0  <= clear ? 8'd0 : write_ptr;
    sq_wdata0 <= push_entry;
    sq_addr1  <= read_ptr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag    <= '0;
      bypass_fill <= 1'b0;
    end else if (clear) begin
      read_tag    <= '0;
      bypass_fill <= push;
    end else begin
      read_tag    <= {read_tag[1:0], read};
      bypass_fill <= bypass;
    end
  end

  assign sq_cs1 = read_tag[0];

  // read-ahead slots
  logic [31:0] slot_entry  [SLOTS-1:0];
  logic [19:0] slot_pixels [SLOTS-1:0];
  logic        slot_filled [SLOTS-1:0];
  logic        slot_need   [SLOTS-1:0];
  logic        slot_checked[SLOTS-1:0];
  logic        slot_loaded [SLOTS-1:0];

  logic        fill;
  logic [31:0] fill_entry;
  logic        fill_need;
  logic check_step;
  logic ready;

  assign fill       = read_tag[2] || bypass_fill;
  assign fill_entry = bypass_fill ? sq_wdata0 : sq_rdata1;
  // a set that may split in this plane or the next one needs its pixels
  assign fill_need  = (fill_entry[23:20] == 4'hf) && (fill_entry[3:0] >= plane) && (fill_entry[3:0] != 4'd0);

  assign tb_request = slot_filled[check_ptr] && !slot_checked[check_ptr] && slot_need[check_ptr];
  assign tb_block   = slot_entry[check_ptr][31:24];
  assign tb_id      = check_ptr;
  assign check_step = slot_filled[check_ptr] && !slot_checked[check_ptr] && (!slot_need[check_ptr] || tb_grant);

  assign ready = slot_filled[take_ptr] && slot_checked[take_ptr]
                 && (!slot_need[take_ptr] || slot_loaded[take_ptr]);
  assign move  = ready && (!head_valid || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ptr  <= '0;
      check_ptr <= '0;
      take_ptr  <= '0;
      used      <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_filled[i]  <= 1'b0;
        slot_checked[i] <= 1'b0;
        slot_loaded[i]  <= 1'b0;
      end
    end else if (clear) begin
      fill_ptr  <= '0;
      check_ptr <= '0;
      take_ptr  <= '0;
      used      <= 4'(push);
      for (int i = 0; i < SLOTS; i++) begin
        slot_filled[i]  <= 1'b0;
        slot_checked[i] <= 1'b0;
        slot_loaded[i]  <= 1'b0;
      end
    end else begin
      if (fill) begin
        fill_ptr              <= fill_ptr + 3'd1;
        slot_filled[fill_ptr] <= 1'b1;
      end
      if (check_step) begin
        check_ptr               <= check_ptr + 3'd1;
        slot_checked[check_ptr] <= 1'b1;
      end
      if (tb_return) begin
        slot_loaded[tb_return_id] <= 1'b1;
      end
      if (move) begin
        take_ptr               <= take_ptr + 3'd1;
        slot_filled[take_ptr]  <= 1'b0;
        slot_checked[take_ptr] <= 1'b0;
        slot_loaded[take_ptr]  <= 1'b0;
      end
      used <= used + 4'(read || bypass) - 4'(move);
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      slot_entry[fill_ptr] <= fill_entry;
      slot_need[fill_ptr]  <= fill_need;
    end
    if (tb_return) begin
      slot_pixels[tb_return_id] <= tb_pixels;
    end
  end

  // head register with its decisions decoded for the current plane
  logic [31:0] next_entry;
  logic [19:0] next_pixels;

  always_comb begin
    next_entry  = head_entry;
    next_pixels = head_pixels;
    if (move) begin
      next_entry  = slot_entry[take_ptr];
      next_pixels = (slot_entry[take_ptr][23:20] == 4'hf) ? slot_pixels[take_ptr] : slot_entry[take_ptr][19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (clear) begin
      head_valid <= 1'b0;
    end else if (move) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // decisions decoded for this plane and for the next one, so that the head
  // is ready in the first cycle of the next plane
  logic [3:0] decode_plane;
  logic [3:0] later_plane;
  logic       later_set_sig;
  logic [3:0] later_pixel_sig;

  assign decode_plane = plane_step ? plane - 4'd1 : plane;
  assign later_plane  = decode_plane - 4'd1;

  always_ff @(posedge clk) begin
    if (move || plane_step) begin
      head_entry  <= next_entry;
      head_pixels <= next_pixels;
      if (plane_step && !move) begin
        head_set_sig   <= later_set_sig;
        head_pixel_sig <= later_pixel_sig;
      end else begin
        head_set_sig <= next_entry[3:0] > decode_plane;
        for (int q = 0; q < 4; q++) begin
          head_pixel_sig[q] <= next_pixels[5*q +: 4] > decode_plane;
        end
      end
      later_set_sig <= next_entry[3:0] > later_plane;
      for (int q = 0; q < 4; q++) begin
        later_pixel_sig[q] <= next_pixels[5*q +: 4] > later_plane;
      end
    end
  end

endmodule
