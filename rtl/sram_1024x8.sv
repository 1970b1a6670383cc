module sram_1024x8 (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       cs0,
  input  logic       we0,
  input  logic [9:0] addr0,
  input  logic [7:0] wdata0,
  output logic [7:0] rdata0,
  input  logic       cs1,
  input  logic [9:0] addr1,
  output logic [7:0] rdata1
);

  logic       sel0_n;
  logic       read_sel_n;
  logic [7:0] dout0;
  logic [7:0] dout1;
  logic       read0_issued;
  logic       read_issued;

  // both selects stay inactive in test mode
  assign sel0_n     = ~(cs0 & ~test_mode);
  assign read_sel_n = ~(cs1 & ~test_mode);

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (sel0_n),
    .web0   (~we0),
    .wmask0 (1'b1),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (read_sel_n),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // read data is valid only after the falling edge, so it is captured at the next rising edge
  always_ff @(posedge clk) begin
    read0_issued <= ~sel0_n & ~we0;
    read_issued  <= ~read_sel_n;
  end

  always_ff @(posedge clk) begin
    if (read0_issued) begin
      rdata0 <= dout0;
    end
    if (read_issued) begin
      rdata1 <= dout1;
    end
  end

endmodule
