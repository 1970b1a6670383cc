module tie_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic q
);

  logic high;
  logic low;

  // The cell is kept through synthesis and layout, so that a metal-only
  // change can move the bit's net from one output pin to the other.
  sky130_fd_sc_hd__conb_1 u_cell (
    .HI (high),
    .LO (low)
  );

  assign q = VALUE ? high : low;

endmodule
