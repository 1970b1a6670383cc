module lift_pipe (
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic               head,
  input  logic               tail0,
  input  logic               tail2,
  input  logic               first,
  input  logic               dload,
  input  logic               conv_d,
  input  logic               to_sm,
  output logic [15:0]        out
);

  logic signed [15:0] win [7:0];
  logic signed [15:0] near_right;
  logic signed [15:0] far_left;
  logic signed [15:0] far_right;
  logic signed [16:0] near_sum;
  logic signed [16:0] far_sum;
  logic signed [20:0] pred_pos;
  logic signed [20:0] pred_neg;
  logic signed [21:0] pred;
  logic signed [15:0] d;
  logic signed [15:0] d1;
  logic signed [15:0] d2;
  logic signed [15:0] d3;
  logic signed [17:0] partial;
  logic signed [17:0] upd_a;
  logic signed [17:0] upd_b;
  logic signed [17:0] upd;
  logic signed [15:0] c;
  logic signed [15:0] value;
  logic [14:0]        negated;

  // sample window, newest in win[0]
  always_ff @(posedge clk) begin
    win[0] <= sample;
    for (int i = 1; i < 8; i++) begin
      win[i] <= win[i-1];
    end
  end

  // in a slot win[0] holds s[2j+4], win[3] holds s[2j+1] and win[4] holds s[2j]
  assign near_right = tail2 ? win[4] : win[2];
  assign far_left   = head ? win[2] : win[6];
  assign far_right  = tail0 ? win[2] : (tail2 ? win[6] : win[0]);

  always_ff @(posedge clk) begin
    near_sum <= 17'(win[4]) + 17'(near_right);
    far_sum  <= 17'(far_left) + 17'(far_right);
  end

  // d = (16 s[2j+1] + 7 + far - 9 near) >> 4, so the odd sample folds into the sum
  always_ff @(posedge clk) begin
    pred_pos <= 21'(signed'({win[4], 4'b0111})) + 21'(far_sum);
    pred_neg <= 21'(signed'({near_sum, 3'b000})) + 21'(near_sum);
  end

  assign pred = 22'(pred_pos) - 22'(pred_neg);

  always_ff @(posedge clk) begin
    d <= pred[19:4];
  end

  // c = s[2j] + ((d[j-1] + d[j] + 1) >> 2), with d[j-1] = d1 here and the s[2j] term taken early
  always_ff @(posedge clk) begin
    partial <= 18'(signed'({win[6], 2'b01})) + 18'(d1);
  end

  assign upd_a = first ? 18'(signed'({win[7], 2'b01})) : partial;
  assign upd_b = first ? 18'(signed'({d, 1'b0})) : 18'(d);
  assign upd   = upd_a + upd_b;

  always_ff @(posedge clk) begin
    c <= upd[17:2];
  end

  // high-pass values wait three slots so that they never overwrite unread samples
  always_ff @(posedge clk) begin
    if (dload) begin
      d1 <= d;
      d2 <= d1;
      d3 <= d2;
    end
  end

  // final values leave in sign-magnitude
  assign value   = conv_d ? d3 : c;
  assign negated = (~value[14:0]) + 15'd1;

  always_ff @(posedge clk) begin
    if (to_sm && value[15]) begin
      out <= {1'b1, negated};
    end else begin
      out <= value;
    end
  end

endmodule
