module set_lsp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        append,
  input  logic [9:0]  append_pos,
  output logic        room,
  output logic [10:0] count,

  input  logic [3:0]  top_plane,
  input  logic        sorted,
  input  logic [3:0]  plane,
  input  logic [3:0]  min_plane,
  output logic        refine_valid,
  output logic        refine_bin,
  output logic        refine_fresh,
  input  logic        refine_take,

  output logic        tb_request,
  output logic [9:0]  tb_pos,
  output logic [3:0]  tb_plane,
  output logic        tb_fresh,
  output logic        tb_early,
  input  logic        tb_grant,
  input  logic        tb_return,
  input  logic        tb_return_fresh,
  input  logic        tb_return_bin,

  output logic [1:0]  sl_cs0,
  output logic [7:0]  sl_wmask0,
  output logic [15:0] sl_addr0,
  output logic [63:0] sl_wdata0,
  output logic [1:0]  sl_cs1,
  output logic [15:0] sl_addr1,
  input  logic [63:0] sl_rdata1
);

  // refinement reads in flight, enough to cover the loop through both memories
  localparam int CREDITS = 16;

  // appends waiting for the write port
  logic [9:0]  append_fifo [3:0];
  logic [1:0]  append_write;
  logic [2:0]  append_count;
  logic [10:0] written;
  logic        write;

  // refinement reads, one pass over the list a plane
  // The pass for the next plane starts as soon as this plane's reads are all
  // issued, and its length follows the list until the plane steps. Until this
  // plane is sorted its reads are early, and the tile buffer serves them
  // after every other reader.
  logic [10:0] read_idx;
  logic [10:0] read_count;
  logic [10:0] read_fresh;
  logic [3:0]  read_plane;
  logic [4:0]  outstanding;
  logic        read;
  logic        clash;
  logic        next_pass;

  assign room  = (append_count < 3'd3);
  assign next_pass = (read_idx == read_count) && (read_plane == plane) && (plane != min_plane);
  assign read      = (read_idx < read_count) && (read_idx < written) && (outstanding < 5'(CREDITS));
  // a read and a write of one word may not meet, so the write waits
  assign clash = read && (read_idx[10:1] == written[10:1]);
  assign write = (append_count != 3'd0) && !clash;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_write <= '0;
      append_count <= '0;
      written      <= '0;
      count        <= '0;
      sl_cs0       <= '0;
      sl_cs1       <= '0;
    end else if (clear) begin
      append_write <= '0;
      append_count <= '0;
      written      <= '0;
      count        <= '0;
      sl_cs0       <= '0;
      sl_cs1       <= '0;
    end else begin
      if (append) begin
        append_write <= append_write + 2'd1;
      end
      if (write) begin
        written <= written + 11'd1;
      end
      append_count <= append_count + 3'(append) - 3'(write);
      count        <= count + 11'(append);
      sl_cs0       <= {write && written[9], write && !written[9]};
      sl_cs1       <= {read && read_idx[9], read && !read_idx[9]};
    end
  end

  // write and read registers, shared by both macros
  // The list index of the oldest append also picks its FIFO slot.
  logic [7:0] write_addr;
  logic [9:0] write_pos;
  logic       write_high;
  logic [7:0] read_addr;

  always_ff @(posedge clk) begin
    if (append) begin
      append_fifo[append_write] <= append_pos;
    end
    write_addr <= written[8:1];
    write_pos  <= append_fifo[written[1:0]];
    write_high <= written[0];
    read_addr  <= read_idx[8:1];
  end

  assign sl_addr0  = {2{write_addr}};
  assign sl_wmask0 = {2{write_high, write_high, !write_high, !write_high}};
  assign sl_wdata0 = {2{6'b0, write_pos, 6'b0, write_pos}};
  assign sl_addr1  = {2{read_addr}};

  // read tags, aligned with the wrapper's data flop
  logic [2:0] read_tag;
  logic [2:0] read_tag_macro;
  logic [2:0] read_tag_high;
  logic [2:0] read_tag_fresh;
  logic [3:0] read_tag_plane [2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '0;
    end else if (clear) begin
      read_tag <= '0;
    end else begin
      read_tag <= {read_tag[1:0], read};
    end
  end

  always_ff @(posedge clk) begin
    read_tag_macro <= {read_tag_macro[1:0], read_idx[9]};
    read_tag_high  <= {read_tag_high[1:0], read_idx[0]};
    read_tag_fresh <= {read_tag_fresh[1:0], read_idx >= read_fresh};
    read_tag_plane[0] <= read_plane;
    read_tag_plane[1] <= read_tag_plane[0];
    read_tag_plane[2] <= read_tag_plane[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_idx    <= '0;
      read_count  <= '0;
      read_fresh  <= '0;
      read_plane  <= '0;
      outstanding <= '0;
    end else if (clear) begin
      // the clear comes with a tile's launch, so the pass starts at its top plane
      read_idx    <= '0;
      read_count  <= '0;
      read_fresh  <= '0;
      read_plane  <= top_plane;
      outstanding <= '0;
    end else begin
      if (next_pass) begin
        read_idx   <= '0;
        read_count <= count;
        read_fresh <= read_count;
        read_plane <= plane - 4'd1;
      end else begin
        if (read) begin
          read_idx <= read_idx + 11'd1;
        end
        if (read_plane != plane) begin
          read_count <= count;
        end
      end
      outstanding <= outstanding + 5'(read) - 5'(refine_take);
    end
  end

  // positions read back, waiting for the tile buffer
  logic [9:0] pos_fifo   [15:0];
  logic       pos_fresh  [15:0];
  logic [3:0] pos_plane  [15:0];
  logic [3:0] pos_write;
  logic [3:0] pos_read;
  logic [4:0] pos_count;
  logic [9:0] read_pos;

  assign read_pos = sl_rdata1[32*read_tag_macro[2] + 16*read_tag_high[2] +: 10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_write <= '0;
      pos_read  <= '0;
      pos_count <= '0;
    end else if (clear) begin
      pos_write <= '0;
      pos_read  <= '0;
      pos_count <= '0;
    end else begin
      if (read_tag[2]) begin
        pos_write <= pos_write + 4'd1;
      end
      if (tb_grant) begin
        pos_read <= pos_read + 4'd1;
      end
      pos_count <= pos_count + 5'(read_tag[2]) - 5'(tb_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (read_tag[2]) begin
      pos_fifo[pos_write]  <= read_pos;
      pos_fresh[pos_write] <= read_tag_fresh[2];
      pos_plane[pos_write] <= read_tag_plane[2];
    end
  end

  assign tb_request = (pos_count != 5'd0);
  assign tb_pos     = pos_fifo[pos_read];
  assign tb_fresh   = pos_fresh[pos_read];
  assign tb_plane   = pos_plane[pos_read];

  // The flag only sets a priority, so it may lag the head by a cycle. It is a
  // flop to keep the FIFO read out of the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_early <= 1'b0;
    end else if (clear) begin
      tb_early <= 1'b0;
    end else begin
      tb_early <= (pos_plane[pos_read] != plane) && !sorted;
    end
  end

  // refinement bins in order
  logic       result_bin   [15:0];
  logic       result_fresh [15:0];
  logic [3:0] result_write;
  logic [3:0] result_read;
  logic [4:0] result_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= '0;
      result_read  <= '0;
      result_count <= '0;
    end else if (clear) begin
      result_write <= '0;
      result_read  <= '0;
      result_count <= '0;
    end else begin
      if (tb_return) begin
        result_write <= result_write + 4'd1;
      end
      if (refine_take) begin
        result_read <= result_read + 4'd1;
      end
      result_count <= result_count + 5'(tb_return) - 5'(refine_take);
    end
  end

  always_ff @(posedge clk) begin
    if (tb_return) begin
      result_bin[result_write]   <= tb_return_bin;
      result_fresh[result_write] <= tb_return_fresh;
    end
  end

  assign refine_valid = (result_count != 5'd0);
  assign refine_bin   = result_bin[result_read];
  assign refine_fresh = result_fresh[result_read];

endmodule
