module set_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        start,
  input  logic [1:0]  start_root,
  input  logic [2:0]  start_x4,
  input  logic [2:0]  start_y4,
  input  logic [1:0]  root,

  input  logic [63:0] sig4,
  input  logic [15:0] sig8,
  input  logic [3:0]  sig16,

  output logic        quad_request,
  output logic [5:0]  quad_node,
  input  logic        quad_room,

  output logic        ready,
  output logic        waiting
);

  // The scan finds the 4x4 sets that a walk will split, in the walk's order,
  // and asks for their quads ahead of the walk. It steps through the 4x4
  // nodes under the root in Z order and passes a whole 8x8 or 16x16 node
  // that is not significant in one cycle. The walker, which starts with the
  // scan and cannot start again before it ends, holds the root's level.
  logic       active;
  logic [1:0] base_x8;
  logic [1:0] base_y8;
  logic [6:0] order;

  logic [2:0] x4;
  logic [2:0] y4;
  logic       in8;
  logic       in16;
  logic       split;
  logic [6:0] next_order;
  logic [6:0] end_order;

  assign x4 = {base_x8, 1'b0} | {order[4], order[2], order[0]};
  assign y4 = {base_y8, 1'b0} | {order[5], order[3], order[1]};

  // ancestors inside the root must be significant
  assign in16  = (root != 2'd3) || sig16[{y4[2], x4[2]}];
  assign in8   = (root == 2'd1) || sig8[{y4[2:1], x4[2:1]}];
  assign split = in16 && in8 && sig4[{y4, x4}];

  always_comb begin
    case (root)
      2'd1:    end_order = 7'd4;
      2'd2:    end_order = 7'd16;
      default: end_order = 7'd64;
    endcase
    if (!in16) begin
      next_order = {order[6:4] + 3'd1, 4'b0000};
    end else if (!in8) begin
      next_order = {order[6:2] + 5'd1, 2'b00};
    end else begin
      next_order = order + 7'd1;
    end
  end

  assign quad_request = active && split && quad_room;
  assign quad_node    = {y4, x4};
  assign ready        = !active;
  assign waiting      = active && split && !quad_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      base_x8 <= '0;
      base_y8 <= '0;
      order   <= '0;
    end else if (clear) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      case (start_root)
        2'd1: begin
          base_x8 <= start_x4[2:1];
          base_y8 <= start_y4[2:1];
          order   <= {5'b0, start_y4[0], start_x4[0]};
        end
        2'd2: begin
          base_x8 <= {start_x4[2], 1'b0};
          base_y8 <= {start_y4[2], 1'b0};
          order   <= {3'b0, start_y4[1], start_x4[1], 2'b00};
        end
        default: begin
          base_x8 <= 2'b00;
          base_y8 <= 2'b00;
          order   <= {1'b0, start_y4[2], start_x4[2], 4'b0000};
        end
      endcase
    end else if (active && (!split || quad_room)) begin
      order  <= next_order;
      active <= (next_order != end_order);
    end
  end

endmodule
