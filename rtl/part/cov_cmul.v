module cov_cmul (
  input  wire        clk,
  input  wire [15:0] ia,
  input  wire [15:0] qa,
  input  wire [15:0] ib,
  input  wire [15:0] qb,
  input  wire [27:0] head_i,
  input  wire [27:0] head_q,
  output reg  [27:0] acc_i_sum,
  output reg  [27:0] acc_i_carry,
  output reg         acc_i_cin,
  output reg  [27:0] acc_q_sum,
  output reg  [27:0] acc_q_carry,
  output reg         acc_q_cin
);

  function [36:0] majority;
    input [36:0] x;
    input [36:0] y;
    input [36:0] z;
    begin
      majority = ((x & y) | (x & z) | (y & z)) << 1;
    end
  endfunction

  // radix-4 booth digits of the conjugated operand
  wire [16:0] ib_ext = {ib, 1'b0};
  wire [16:0] qb_ext = {qb, 1'b0};
  wire [7:0]  ib_neg;
  wire [7:0]  ib_one;
  wire [7:0]  ib_two;
  wire [7:0]  qb_neg;
  wire [7:0]  qb_one;
  wire [7:0]  qb_two;

  genvar d;
  generate
    for (d = 0; d < 8; d = d + 1) begin : g_digit
      assign ib_neg[d] = ib_ext[2 * d + 2];
      assign ib_one[d] = ib_ext[2 * d + 1] ^ ib_ext[2 * d];
      assign ib_two[d] = (ib_ext[2 * d + 2] & ~ib_ext[2 * d + 1] & ~ib_ext[2 * d]) | (~ib_ext[2 * d + 2] & ib_ext[2 * d + 1] & ib_ext[2 * d]);
      assign qb_neg[d] = qb_ext[2 * d + 2];
      assign qb_one[d] = qb_ext[2 * d + 1] ^ qb_ext[2 * d];
      assign qb_two[d] = (qb_ext[2 * d + 2] & ~qb_ext[2 * d + 1] & ~qb_ext[2 * d]) | (~qb_ext[2 * d + 2] & qb_ext[2 * d + 1] & qb_ext[2 * d]);
    end
  endgenerate

  // operand stage
  reg [15:0] ia_q;
  reg [15:0] qa_q;
  reg [7:0]  ib_neg_q;
  reg [7:0]  ib_one_q;
  reg [7:0]  ib_two_q;
  reg [7:0]  qb_neg_q;
  reg [7:0]  qb_one_q;
  reg [7:0]  qb_two_q;

  always @(posedge clk) begin
    ia_q <= ia;
    qa_q <= qa;
    ib_neg_q <= ib_neg;
    ib_one_q <= ib_one;
    ib_two_q <= ib_two;
    qb_neg_q <= qb_neg;
    qb_one_q <= qb_one;
    qb_two_q <= qb_two;
  end

  // four products in carry-save form, the rounding constant rides on one of each pair
  wire [36:0] ii_sum;
  wire [36:0] ii_carry;
  wire [36:0] qq_sum;
  wire [36:0] qq_carry;
  wire [36:0] qi_sum;
  wire [36:0] qi_carry;
  wire [36:0] iq_sum;
  wire [36:0] iq_carry;

  cov_booth u_ii (
    .a(ia_q),
    .digit_neg(ib_neg_q),
    .digit_one(ib_one_q),
    .digit_two(ib_two_q),
    .round(1'b1),
    .sum(ii_sum),
    .carry(ii_carry)
  );

  cov_booth u_qq (
    .a(qa_q),
    .digit_neg(qb_neg_q),
    .digit_one(qb_one_q),
    .digit_two(qb_two_q),
    .round(1'b0),
    .sum(qq_sum),
    .carry(qq_carry)
  );

  cov_booth u_qi (
    .a(qa_q),
    .digit_neg(ib_neg_q),
    .digit_one(ib_one_q),
    .digit_two(ib_two_q),
    .round(1'b1),
    .sum(qi_sum),
    .carry(qi_carry)
  );

  // inverted digits give -ia * qb; a zero digit still adds to zero
  cov_booth u_iq (
    .a(ia_q),
    .digit_neg(~qb_neg_q),
    .digit_one(qb_one_q),
    .digit_two(qb_two_q),
    .round(1'b0),
    .sum(iq_sum),
    .carry(iq_carry)
  );

  // one more level joins each pair of products into three rows
  reg [36:0] re_row0;
  reg [36:0] re_row1;
  reg [36:0] re_row2;
  reg [36:0] im_row0;
  reg [36:0] im_row1;
  reg [36:0] im_row2;

  always @(posedge clk) begin
    re_row0 <= ii_sum ^ ii_carry ^ qq_sum;
    re_row1 <= majority(ii_sum, ii_carry, qq_sum);
    re_row2 <= qq_carry;
    im_row0 <= qi_sum ^ qi_carry ^ iq_sum;
    im_row1 <= majority(qi_sum, qi_carry, iq_sum);
    im_row2 <= iq_carry;
  end

  // down to two rows. The rows are exact modulo 2^37, so bits 36 to 9 plus the carry out of
  // bits 8 to 0 give (re + 256) >>> 9 modulo 2^28, which the ring needs.
  wire [36:0] re_sum = re_row0 ^ re_row1 ^ re_row2;
  wire [36:0] re_carry = majority(re_row0, re_row1, re_row2);
  wire        re_low_carry = ({1'b0, re_sum[8:0]} + {1'b0, re_carry[8:0]}) > 10'd511;
  wire [36:0] im_sum = im_row0 ^ im_row1 ^ im_row2;
  wire [36:0] im_carry = majority(im_row0, im_row1, im_row2);
  wire        im_low_carry = ({1'b0, im_sum[8:0]} + {1'b0, im_carry[8:0]}) > 10'd511;

  // the ring head joins here, so the ring stage is a single carry-propagate add
  wire [27:0] re_hi_sum = re_sum[36:9];
  wire [27:0] re_hi_carry = re_carry[36:9];
  wire [27:0] im_hi_sum = im_sum[36:9];
  wire [27:0] im_hi_carry = im_carry[36:9];

  always @(posedge clk) begin
    acc_i_sum <= head_i ^ re_hi_sum ^ re_hi_carry;
    acc_i_carry <= {(head_i[26:0] & re_hi_sum[26:0]) | (head_i[26:0] & re_hi_carry[26:0]) | (re_hi_sum[26:0] & re_hi_carry[26:0]), 1'b0};
    acc_i_cin <= re_low_carry;
    acc_q_sum <= head_q ^ im_hi_sum ^ im_hi_carry;
    acc_q_carry <= {(head_q[26:0] & im_hi_sum[26:0]) | (head_q[26:0] & im_hi_carry[26:0]) | (im_hi_sum[26:0] & im_hi_carry[26:0]), 1'b0};
    acc_q_cin <= im_low_carry;
  end

endmodule
