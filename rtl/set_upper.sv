module set_upper (
  input  logic        clk,

  input  logic        write,
  input  logic        write_half,
  input  logic [6:0]  write_node,
  input  logic [3:0]  write_idx,

  input  logic        half,
  input  logic [3:0]  plane,

  input  logic [1:0]  walk_side,
  input  logic [5:0]  walk_node,
  output logic [3:0]  walk_idx,
  output logic        walk_sig,
  output logic [63:0] sig4,
  output logic [15:0] sig8,
  output logic [3:0]  sig16,

  output logic [3:0]  ll3_idx,
  output logic [3:0]  tile_idx,
  output logic [3:0]  level1_idx,
  output logic [3:0]  level2_bands_idx,
  output logic [3:0]  level3_bands_idx
);

  // 4x4, 8x8 and 16x16 nodes of both halves
  logic [3:0] nodes4  [2][64];
  logic [3:0] nodes8  [2][16];
  logic [3:0] nodes16 [2][4];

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

  // significance of every node in the current plane, one cycle behind plane and half

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      sig4[i] <= nodes4[half][i] > plane;
    end
    for (int i = 0; i < 16; i++) begin
      sig8[i] <= nodes8[half][i] > plane;
    end
    for (int i = 0; i < 4; i++) begin
      sig16[i] <= nodes16[half][i] > plane;
    end
  end

  always_comb begin
    case (walk_side)
      2'd0: begin
        walk_idx = nodes4[half][walk_node];
        walk_sig = sig4[walk_node];
      end
      2'd1: begin
        walk_idx = nodes8[half][walk_node[3:0]];
        walk_sig = sig8[walk_node[3:0]];
      end
      default: begin
        walk_idx = nodes16[half][walk_node[1:0]];
        walk_sig = sig16[walk_node[1:0]];
      end
    endcase
  end

  function automatic logic [3:0] larger(input logic [3:0] a, input logic [3:0] b);
    return (a > b) ? a : b;
  endfunction

  // nodes that the tile start needs
  assign ll3_idx          = nodes4[half][0];
  assign level1_idx       = larger(nodes16[half][1], larger(nodes16[half][2], nodes16[half][3]));
  assign tile_idx         = larger(larger(nodes16[half][0], nodes16[half][1]),
                                   larger(nodes16[half][2], nodes16[half][3]));
  assign level2_bands_idx = larger(nodes8[half][1], larger(nodes8[half][4], nodes8[half][5]));
  assign level3_bands_idx = larger(nodes4[half][1], larger(nodes4[half][8], nodes4[half][9]));

endmodule
