module set_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        start,
  input  logic [1:0]  start_root,
  input  logic [2:0]  start_x4,
  input  logic [2:0]  start_y4,
  input  logic        start_final,

  output logic [1:0]  node_side,
  output logic [5:0]  node_number,
  input  logic [3:0]  node_idx,
  input  logic        node_sig,

  output logic        token_valid,
  output logic [1:0]  token_side,
  output logic [5:0]  token_node,
  output logic [3:0]  token_idx,
  output logic        token_sig,
  output logic        token_final,
  output logic        token_end,
  input  logic        token_take,

  output logic [1:0]  root,
  output logic        ready,
  output logic        full
);

  // node being visited: side level 0 for 4x4, 1 for 8x8, 2 for 16x16
  logic       active;
  logic [1:0] side;
  logic [2:0] x4;
  logic [2:0] y4;
  logic       final_walk;

  always_comb begin
    case (side)
      2'd0: begin
        node_number = {y4, x4};
      end
      2'd1: begin
        node_number = {2'b00, y4[2:1], x4[2:1]};
      end
      default: begin
        node_number = {4'b0000, y4[2], x4[2]};
      end
    endcase
  end

  assign node_side = side;

  // depth first: descend into a significant set, else move to the next sibling
  // at the lowest level that still has one
  logic       descend;
  logic       done;
  logic [1:0] next_side;
  logic [2:0] next_x4;
  logic [2:0] next_y4;
  logic       found;

  assign descend = node_sig && (side != 2'd0);

  always_comb begin
    found     = 1'b0;
    next_side = side;
    next_x4   = x4;
    next_y4   = y4;
    if (descend) begin
      next_side = side - 2'd1;
    end else begin
      for (int level = 0; level < 3; level++) begin
        if (!found && level >= side && level < root) begin
          if (!(x4[level] && y4[level])) begin
            found     = 1'b1;
            next_side = 2'(level);
            if (!x4[level]) begin
              next_x4[level] = 1'b1;
            end else begin
              next_x4[level] = 1'b0;
              next_y4[level] = 1'b1;
            end
          end else begin
            next_x4[level] = 1'b0;
            next_y4[level] = 1'b0;
          end
        end
      end
    end
  end

  assign done = !descend && !found;

  // token buffer
  localparam int DEPTH = 8;
  localparam int PTR = $clog2(DEPTH);

  logic [1:0] fifo_side  [DEPTH-1:0];
  logic [5:0] fifo_node  [DEPTH-1:0];
  logic [3:0] fifo_idx   [DEPTH-1:0];
  logic       fifo_sig   [DEPTH-1:0];
  logic       fifo_final [DEPTH-1:0];
  logic       fifo_end   [DEPTH-1:0];
  logic [PTR-1:0] write_ptr;
  logic [PTR-1:0] read_ptr;
  logic [PTR:0]   count;
  logic       visit;

  assign visit = active && (count < (PTR+1)'(DEPTH) || token_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      side       <= '0;
      root       <= '0;
      x4         <= '0;
      y4         <= '0;
      final_walk <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
    end else if (start) begin
      active     <= 1'b1;
      root       <= start_root;
      side       <= start_root - 2'd1;
      x4         <= start_x4;
      y4         <= start_y4;
      final_walk <= start_final;
    end else if (visit) begin
      active <= !done;
      side   <= next_side;
      x4     <= next_x4;
      y4     <= next_y4;
    end
  end

  always_ff @(posedge clk) begin
    if (visit) begin
      fifo_side[write_ptr]  <= side;
      fifo_node[write_ptr]  <= node_number;
      fifo_idx[write_ptr]   <= node_idx;
      fifo_sig[write_ptr]   <= node_sig;
      fifo_final[write_ptr] <= final_walk && done;
      fifo_end[write_ptr]   <= done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (visit) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (token_take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR+1)'(visit) - (PTR+1)'(token_take);
    end
  end

  assign token_valid = (count != '0);
  assign token_side  = fifo_side[read_ptr];
  assign token_node  = fifo_node[read_ptr];
  assign token_idx   = fifo_idx[read_ptr];
  assign token_sig   = fifo_sig[read_ptr];
  assign token_final = fifo_final[read_ptr];
  assign token_end   = fifo_end[read_ptr];

  assign ready = !active;
  assign full  = (count == (PTR+1)'(DEPTH));

endmodule
