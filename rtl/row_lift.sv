module row_lift (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               from_rd,
  input  logic signed [11:0] px_data,
  input  logic [63:0]        rd,
  input  logic [1:0]         rd_sel,
  input  logic               head,
  input  logic               tail0,
  input  logic               tail2,
  input  logic               first,
  input  logic               dload,
  input  logic               conv_d,
  output logic [15:0]        out
);

  logic               gclk;
  logic signed [15:0] sample;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // level 1 from the stream, levels 2 and 3 from the tile buffer
  always_comb begin
    if (from_rd) begin
      sample = rd[16*rd_sel +: 16];
    end else begin
      sample = 16'(px_data);
    end
  end

  // row results are never final, so they stay in two's complement
  lift_pipe u_pipe (
    .clk    (gclk),
    .sample (sample),
    .head   (head),
    .tail0  (tail0),
    .tail2  (tail2),
    .first  (first),
    .dload  (dload),
    .conv_d (conv_d),
    .to_sm  (1'b0),
    .out    (out)
  );

endmodule
