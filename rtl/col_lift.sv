module col_lift (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [63:0] rd,
  input  logic [1:0]  rd_sel,
  input  logic        head,
  input  logic        tail0,
  input  logic        tail2,
  input  logic        first,
  input  logic        dload,
  input  logic        conv_d,
  input  logic        to_sm,
  output logic [15:0] out
);

  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  lift_pipe u_pipe (
    .clk    (gclk),
    .sample (rd[16*rd_sel +: 16]),
    .head   (head),
    .tail0  (tail0),
    .tail2  (tail2),
    .first  (first),
    .dload  (dload),
    .conv_d (conv_d),
    .to_sm  (to_sm),
    .out    (out)
  );

endmodule
