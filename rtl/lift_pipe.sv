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
  logic [19:0]        term [6:0];
  logic [19:0]        fixed_sum;
  logic [19:0]        fixed_carry;
  logic [19:0]        chosen_sum;
  logic [19:0]        chosen_carry;
  logic [19:0]        merge_sum;
  logic [19:0]        merge_carry;
  logic [19:0]        join_sum;
  logic [19:0]        join_carry;
  logic [19:0]        tree_sum;
  logic [19:0]        tree_carry;
  logic [19:0]        pred_sum;
  logic [19:2]        pred_carry;
  logic [6:0]         low_sum;
  logic [6:0]         mid_zero;
  logic [6:0]         mid_one;
  logic [6:0]         mid_sum;
  logic [6:0]         upper_zero;
  logic [6:0]         upper_one;
  logic [6:0]         upper_sum;
  logic [13:0]        d_early;
  logic [1:0]         top_sum;
  logic               top_carry;
  logic signed [15:0] d_next;
  logic signed [15:0] d;
  logic signed [15:0] d1;
  logic signed [15:0] d2;
  logic signed [15:0] d3;
  logic [17:0]        norm_term [2:0];
  logic [17:0]        norm_sum;
  logic [17:0]        norm_carry;
  logic [6:0]         norm_add;
  logic [4:0]         norm_low;
  logic [6:0]         norm_mid;
  logic [5:0]         norm_high;
  logic [6:0]         first_low;
  logic [6:0]         first_mid;
  logic [3:0]         first_high;
  logic [6:0]         norm_carried;
  logic [6:0]         first_carried;
  logic [15:0]        c_norm;
  logic [15:0]        c_first;
  logic signed [15:0] c;
  logic signed [15:0] value;
  logic [14:0]        negated;

  function automatic logic [19:0] sum3(input logic [19:0] a, input logic [19:0] b, input logic [19:0] x);
    return a ^ b ^ x;
  endfunction

  function automatic logic [19:0] carry3(input logic [19:0] a, input logic [19:0] b, input logic [19:0] x);
    return ((a & b) | (a & x) | (b & x)) << 1;
  endfunction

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

  // d = (16 s[2j+1] + 7 + far - 9 near) >> 4 as seven terms modulo 2^20, with the
  // +1 of each of the four complements folded into the constant
  assign term[0] = {win[3], 4'b1011};
  assign term[1] = ~20'(signed'({win[4], 3'b000}));
  assign term[2] = ~20'(win[4]);
  assign term[3] = 20'(far_left);
  assign term[4] = 20'(far_right);
  assign term[5] = ~20'(signed'({near_right, 3'b000}));
  assign term[6] = ~20'(near_right);

  // carry-save tree, the selected terms entering last
  assign fixed_sum    = sum3(term[0], term[1], term[2]);
  assign fixed_carry  = carry3(term[0], term[1], term[2]);
  assign chosen_sum   = sum3(term[3], term[4], term[5]);
  assign chosen_carry = carry3(term[3], term[4], term[5]);
  assign merge_sum    = sum3(fixed_sum, fixed_carry, term[6]);
  assign merge_carry  = carry3(fixed_sum, fixed_carry, term[6]);
  assign join_sum     = sum3(chosen_sum, chosen_carry, merge_sum);
  assign join_carry   = carry3(chosen_sum, chosen_carry, merge_sum);
  assign tree_sum     = sum3(join_sum, join_carry, merge_carry);
  assign tree_carry   = carry3(join_sum, join_carry, merge_carry);

  // the last level adds two carries, so bit 1 of its own carry is always clear
  always_ff @(posedge clk) begin
    pred_sum   <= tree_sum;
    pred_carry <= tree_carry[19:2];
  end

  // carry-select add in 6-bit segments up to bit 17, only bits 19:4 kept
  assign low_sum    = 7'(pred_sum[5:0]) + 7'({pred_carry[5:2], 2'b00});
  assign mid_zero   = 7'(pred_sum[11:6]) + 7'(pred_carry[11:6]);
  assign mid_one    = 7'(pred_sum[11:6]) + 7'(pred_carry[11:6]) + 7'd1;
  assign upper_zero = 7'(pred_sum[17:12]) + 7'(pred_carry[17:12]);
  assign upper_one  = 7'(pred_sum[17:12]) + 7'(pred_carry[17:12]) + 7'd1;
  assign mid_sum    = low_sum[6] ? mid_one : mid_zero;
  assign upper_sum  = mid_sum[6] ? upper_one : upper_zero;

  // bits 19:18 add their carry a step later, in d_next, which is d one step early
  always_ff @(posedge clk) begin
    d_early   <= {upper_sum[5:0], mid_sum[5:0], low_sum[5:4]};
    top_sum   <= pred_sum[19:18] + pred_carry[19:18];
    top_carry <= upper_sum[6];
  end

  assign d_next = {top_sum + 2'(top_carry), d_early};

  always_ff @(posedge clk) begin
    d <= d_next;
  end

  // high-pass values wait three slots so that they never overwrite unread samples
  always_ff @(posedge clk) begin
    if (dload) begin
      d1 <= d;
      d2 <= d1;
      d3 <= d2;
    end
  end

  // c = s[2j] + ((d[j-1] + d[j] + 1) >> 2) = (4 s[2j] + 1 + d1 + d) >> 2. Every input but
  // first is known a step early, when d1 holds d[j-1] and d_next is d[j], so both forms
  // of c are summed into 6-bit segments then and only the carries are left for this step.
  assign norm_term[0] = {win[6], 2'b01};
  assign norm_term[1] = 18'(d1);
  assign norm_term[2] = 18'(d_next);
  assign norm_sum     = norm_term[0] ^ norm_term[1] ^ norm_term[2];
  assign norm_carry   = ((norm_term[0] & norm_term[1]) | (norm_term[0] & norm_term[2]) | (norm_term[1] & norm_term[2])) << 1;
  assign norm_add     = 7'(norm_sum[5:0]) + 7'({norm_carry[5:1], 1'b0});

  always_ff @(posedge clk) begin
    norm_low   <= norm_add[6:2];
    norm_mid   <= 7'(norm_sum[11:6]) + 7'(norm_carry[11:6]);
    norm_high  <= norm_sum[17:12] + norm_carry[17:12];
    first_low  <= 7'(win[6][5:0]) + 7'(d_next[6:1]);
    first_mid  <= 7'(win[6][11:6]) + 7'(d_next[12:7]);
    first_high <= win[6][15:12] + {d_next[15], d_next[15:13]};
  end

  // the first slot takes d[j-1] = d[j], so c = s[2j] + (d >>> 1)
  assign norm_carried  = norm_mid + 7'(norm_low[4]);
  assign first_carried = first_mid + 7'(first_low[6]);
  assign c_norm        = {norm_high + 6'(norm_carried[6]), norm_carried[5:0], norm_low[3:0]};
  assign c_first       = {first_high + 4'(first_carried[6]), first_carried[5:0], first_low[5:0]};

  always_ff @(posedge clk) begin
    c <= first ? c_first : c_norm;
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
