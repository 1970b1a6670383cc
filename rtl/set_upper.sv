module set_upper (
  input  logic        clk,

  input  logic        write,
  input  logic        write_half,
  input  logic [6:0]  write_node,
  input  logic [3:0]  write_idx,

  input  logic [3:0]  plane [1:0],

  input  logic [1:0]  walk_side [1:0],
  input  logic [5:0]  walk_node [1:0],
  output logic [3:0]  walk_idx [1:0],
  output logic        walk_sig [1:0],
  output logic [63:0] sig4 [1:0],
  output logic [15:0] sig8 [1:0],
  output logic [3:0]  sig16 [1:0],

  output logic [3:0]  ll3_idx [1:0],
  output logic [3:0]  tile_idx [1:0],
  output logic [3:0]  level1_idx [1:0],
  output logic [3:0]  level2_bands_idx [1:0],
  output logic [3:0]  level3_bands_idx [1:0]
);

  // 4x4, 8x8 and 16x16 nodes of both halves
  logic [3:0] nodes4  [1:0][63:0];
  logic [3:0] nodes8  [1:0][15:0];
  logic [3:0] nodes16 [1:0][3:0];

  always_ff @(posedge clk) begin
    if (write) begin
      if (!write_node[6]) begin
        nodes4[write_half][write_node[5:0]] <= write_idx;
      end else if (!write_node[4]) begin
        nodes8[write_half][write_node[3:0]] <= write_idx;
      end else begin
        nodes16[write_half][write_node[1:0]] <= write_idx;
      end
    end
  end

  function automatic logic [3:0] larger(input logic [3:0] a, input logic [3:0] b);
    return (a > b) ? a : b;
  endfunction

  // each half's significance in its own tile's plane, one cycle behind the plane
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      for (int i = 0; i < 64; i++) begin
        sig4[h][i] <= nodes4[h][i] > plane[h];
      end
      for (int i = 0; i < 16; i++) begin
        sig8[h][i] <= nodes8[h][i] > plane[h];
      end
      for (int i = 0; i < 4; i++) begin
        sig16[h][i] <= nodes16[h][i] > plane[h];
      end
    end

    always_comb begin
      case (walk_side[h])
        2'd0: begin
          walk_idx[h] = nodes4[h][walk_node[h]];
          walk_sig[h] = sig4[h][walk_node[h]];
        end
        2'd1: begin
          walk_idx[h] = nodes8[h][walk_node[h][3:0]];
          walk_sig[h] = sig8[h][walk_node[h][3:0]];
        end
        default: begin
          walk_idx[h] = nodes16[h][walk_node[h][1:0]];
          walk_sig[h] = sig16[h][walk_node[h][1:0]];
        end
      endcase
    end

    // nodes that the tile start needs
    assign ll3_idx[h]          = nodes4[h][0];
    assign level1_idx[h]       = larger(nodes16[h][1], larger(nodes16[h][2], nodes16[h][3]));
    assign tile_idx[h]         = larger(larger(nodes16[h][0], nodes16[h][1]),
                                        larger(nodes16[h][2], nodes16[h][3]));
    assign level2_bands_idx[h] = larger(nodes8[h][1], larger(nodes8[h][4], nodes8[h][5]));
    assign level3_bands_idx[h] = larger(nodes4[h][1], larger(nodes4[h][8], nodes4[h][9]));
  end

endmodule
