module cov_booth (
  input  wire [15:0] a,
  input  wire [7:0]  digit_neg,
  input  wire [7:0]  digit_one,
  input  wire [7:0]  digit_two,
  input  wire        round,
  output wire [36:0] sum,
  output wire [36:0] carry
);

  function [36:0] majority;
    input [36:0] x;
    input [36:0] y;
    input [36:0] z;
    begin
      majority = ((x & y) | (x & z) | (y & z)) << 1;
    end
  endfunction

  // partial product rows, with the sign extensions folded into the constant row
  reg [36:0] rows [0:8];
  reg [16:0] magnitude;
  reg [16:0] flipped;
  integer i;

  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      magnitude = digit_one[i] ? {a[15], a} : (digit_two[i] ? {a, 1'b0} : 17'd0);
      flipped = magnitude ^ {17{digit_neg[i]}};
      rows[i] = {20'd0, ~flipped[16], flipped[15:0]} << (2 * i);
      if (i > 0) begin
        rows[i][2 * i - 2] = digit_neg[i - 1];
      end
    end
    // -(2^16 + 2^18 + ... + 2^30) modulo 2^37
    rows[8] = 37'h1F_AAAB_0000;
    rows[8][14] = digit_neg[7];
    rows[8][8] = round;
  end

  // nine rows to two in four full-adder levels
  wire [36:0] sum_1a = rows[0] ^ rows[1] ^ rows[2];
  wire [36:0] carry_1a = majority(rows[0], rows[1], rows[2]);
  wire [36:0] sum_1b = rows[3] ^ rows[4] ^ rows[5];
  wire [36:0] carry_1b = majority(rows[3], rows[4], rows[5]);
  wire [36:0] sum_1c = rows[6] ^ rows[7] ^ rows[8];
  wire [36:0] carry_1c = majority(rows[6], rows[7], rows[8]);

  wire [36:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  wire [36:0] carry_2a = majority(sum_1a, carry_1a, sum_1b);
  wire [36:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
  wire [36:0] carry_2b = majority(carry_1b, sum_1c, carry_1c);

  wire [36:0] sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  wire [36:0] carry_3 = majority(sum_2a, carry_2a, sum_2b);

  assign sum = sum_3 ^ carry_3 ^ carry_2b;
  assign carry = majority(sum_3, carry_3, carry_2b);

endmodule
