module interp_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  shift,
  input  wire [14:0] round_half,
  input  wire        in_valid,
  input  wire        in_last,
  input  wire [5:0]  in_dist0,
  input  wire [5:0]  in_dist1,
  input  wire [12:0] in_slope0,
  input  wire [12:0] in_slope1,
  input  wire [63:0] in_ref0,
  input  wire [63:0] in_ref1,
  output wire        out_valid,
  output wire        out_last,
  output reg  [31:0] out_data
);

  localparam DEPTH = 8;

  reg [DEPTH-1:0] valid_pipe;
  reg [DEPTH-1:0] last_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= {DEPTH{1'b0}};
      last_pipe <= {DEPTH{1'b0}};
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], in_valid};
      last_pipe <= {last_pipe[DEPTH-2:0], in_last};
    end
  end

  assign out_valid = valid_pipe[DEPTH-1];
  assign out_last = last_pipe[DEPTH-1];

  reg  [5:0]  dist0_s1;
  reg  [5:0]  dist1_s1;
  reg  [12:0] slope0_s1;
  reg  [12:0] slope1_s1;

  always @(posedge clk) begin
    dist0_s1 <= in_dist0;
    dist1_s1 <= in_dist1;
    slope0_s1 <= in_slope0;
    slope1_s1 <= in_slope1;
  end

  // decay exponent slope * (2 dist + 1), split on dist[2:0]
  reg  [16:0] exp0_lo_s2;
  reg  [16:0] exp1_lo_s2;
  reg  [15:0] exp0_hi_s2;
  reg  [15:0] exp1_hi_s2;

  always @(posedge clk) begin
    exp0_lo_s2 <= slope0_s1 * {dist0_s1[2:0], 1'b1};
    exp1_lo_s2 <= slope1_s1 * {dist1_s1[2:0], 1'b1};
    exp0_hi_s2 <= slope0_s1 * dist0_s1[5:3];
    exp1_hi_s2 <= slope1_s1 * dist1_s1[5:3];
  end

  wire [19:0] exp0 = {3'd0, exp0_lo_s2} + {exp0_hi_s2, 4'd0};
  wire [19:0] exp1 = {3'd0, exp1_lo_s2} + {exp1_hi_s2, 4'd0};

  // mantissa 512 - frac, kept as its low byte and a flag for 512 (bit 8 is set otherwise)
  // in_ref0 and in_ref1 belong to the value that entered two cycles earlier
  reg  [7:0]  mant0_s3;
  reg  [7:0]  mant1_s3;
  reg         full0_s3;
  reg         full1_s3;
  reg  [4:0]  shift0_s3;
  reg  [4:0]  shift1_s3;
  reg  [63:0] ref0_s3;
  reg  [63:0] ref1_s3;

  always @(posedge clk) begin
    mant0_s3 <= 8'd0 - exp0[7:0];
    mant1_s3 <= 8'd0 - exp1[7:0];
    full0_s3 <= (exp0[7:0] == 8'd0);
    full1_s3 <= (exp1[7:0] == 8'd0);
    shift0_s3 <= (|exp0[19:13]) ? 5'd31 : exp0[12:8];
    shift1_s3 <= (|exp1[19:13]) ? 5'd31 : exp1[12:8];
    ref0_s3 <= in_ref0;
    ref1_s3 <= in_ref1;
  end

  // reference times mantissa, reduced to carry-save form
  function [81:0] scale_rows;
    input [31:0] factor;
    input [7:0]  mant;
    input        full;
    reg   [40:0] value;
    reg   [40:0] row0;
    reg   [40:0] row1;
    reg   [40:0] row2;
    reg   [40:0] row3;
    reg   [40:0] row4;
    reg   [40:0] row5;
    reg   [40:0] row6;
    reg   [40:0] row7;
    reg   [40:0] row8;
    reg   [40:0] sum1;
    reg   [40:0] carry1;
    reg   [40:0] sum2;
    reg   [40:0] carry2;
    reg   [40:0] sum3;
    reg   [40:0] carry3;
    reg   [40:0] sum4;
    reg   [40:0] carry4;
    reg   [40:0] sum5;
    reg   [40:0] carry5;
    reg   [40:0] sum6;
    reg   [40:0] carry6;
    reg   [40:0] sum7;
    reg   [40:0] carry7;
    begin
      value = {{9{factor[31]}}, factor};
      row0 = mant[0] ? value : 41'd0;
      row1 = mant[1] ? {value[39:0], 1'b0} : 41'd0;
      row2 = mant[2] ? {value[38:0], 2'b0} : 41'd0;
      row3 = mant[3] ? {value[37:0], 3'b0} : 41'd0;
      row4 = mant[4] ? {value[36:0], 4'b0} : 41'd0;
      row5 = mant[5] ? {value[35:0], 5'b0} : 41'd0;
      row6 = mant[6] ? {value[34:0], 6'b0} : 41'd0;
      row7 = mant[7] ? {value[33:0], 7'b0} : 41'd0;
      row8 = full ? {value[31:0], 9'b0} : {value[32:0], 8'b0};

      sum1 = row0 ^ row1 ^ row2;
      carry1 = {((row0[39:0] & row1[39:0]) | (row0[39:0] & row2[39:0]) | (row1[39:0] & row2[39:0])), 1'b0};
      sum2 = row3 ^ row4 ^ row5;
      carry2 = {((row3[39:0] & row4[39:0]) | (row3[39:0] & row5[39:0]) | (row4[39:0] & row5[39:0])), 1'b0};
      sum3 = row6 ^ row7 ^ row8;
      carry3 = {((row6[39:0] & row7[39:0]) | (row6[39:0] & row8[39:0]) | (row7[39:0] & row8[39:0])), 1'b0};

      sum4 = sum1 ^ carry1 ^ sum2;
      carry4 = {((sum1[39:0] & carry1[39:0]) | (sum1[39:0] & sum2[39:0]) | (carry1[39:0] & sum2[39:0])), 1'b0};
      sum5 = carry2 ^ sum3 ^ carry3;
      carry5 = {((carry2[39:0] & sum3[39:0]) | (carry2[39:0] & carry3[39:0]) | (sum3[39:0] & carry3[39:0])), 1'b0};

      sum6 = sum4 ^ carry4 ^ sum5;
      carry6 = {((sum4[39:0] & carry4[39:0]) | (sum4[39:0] & sum5[39:0]) | (carry4[39:0] & sum5[39:0])), 1'b0};

      sum7 = sum6 ^ carry6 ^ carry5;
      carry7 = {((sum6[39:0] & carry6[39:0]) | (sum6[39:0] & carry5[39:0]) | (carry6[39:0] & carry5[39:0])), 1'b0};

      scale_rows = {carry7, sum7};
    end
  endfunction

  reg  [81:0] rows0_i_s4;
  reg  [81:0] rows0_q_s4;
  reg  [81:0] rows1_i_s4;
  reg  [81:0] rows1_q_s4;
  reg  [4:0]  shift0_s4;
  reg  [4:0]  shift1_s4;

  always @(posedge clk) begin
    rows0_i_s4 <= scale_rows(ref0_s3[31:0], mant0_s3, full0_s3);
    rows0_q_s4 <= scale_rows(ref0_s3[63:32], mant0_s3, full0_s3);
    rows1_i_s4 <= scale_rows(ref1_s3[31:0], mant1_s3, full1_s3);
    rows1_q_s4 <= scale_rows(ref1_s3[63:32], mant1_s3, full1_s3);
    shift0_s4 <= shift0_s3;
    shift1_s4 <= shift1_s3;
  end

  // product, less its nine fraction bits
  function [31:0] resolve;
    input [81:0] rows;
    reg   [8:0]  unused_fraction;
    begin
      {resolve, unused_fraction} = rows[40:0] + rows[81:41];
    end
  endfunction

  reg  signed [31:0] prod0_i_s5;
  reg  signed [31:0] prod0_q_s5;
  reg  signed [31:0] prod1_i_s5;
  reg  signed [31:0] prod1_q_s5;
  reg  [4:0]  shift0_s5;
  reg  [4:0]  shift1_s5;

  always @(posedge clk) begin
    prod0_i_s5 <= resolve(rows0_i_s4);
    prod0_q_s5 <= resolve(rows0_q_s4);
    prod1_i_s5 <= resolve(rows1_i_s4);
    prod1_q_s5 <= resolve(rows1_q_s4);
    shift0_s5 <= shift0_s4;
    shift1_s5 <= shift1_s4;
  end

  // decay shift
  reg  signed [31:0] edge0_i_s6;
  reg  signed [31:0] edge0_q_s6;
  reg  signed [31:0] edge1_i_s6;
  reg  signed [31:0] edge1_q_s6;

  always @(posedge clk) begin
    edge0_i_s6 <= prod0_i_s5 >>> shift0_s5;
    edge0_q_s6 <= prod0_q_s5 >>> shift0_s5;
    edge1_i_s6 <= prod1_i_s5 >>> shift1_s5;
    edge1_q_s6 <= prod1_q_s5 >>> shift1_s5;
  end

  // both edges and the rounding constant
  wire signed [33:0] round_term = {19'd0, round_half};
  wire signed [33:0] edge0_i = {{2{edge0_i_s6[31]}}, edge0_i_s6};
  wire signed [33:0] edge0_q = {{2{edge0_q_s6[31]}}, edge0_q_s6};
  wire signed [33:0] edge1_i = {{2{edge1_i_s6[31]}}, edge1_i_s6};
  wire signed [33:0] edge1_q = {{2{edge1_q_s6[31]}}, edge1_q_s6};

  reg  signed [33:0] sum_i_s7;
  reg  signed [33:0] sum_q_s7;

  always @(posedge clk) begin
    sum_i_s7 <= edge0_i + edge1_i + round_term;
    sum_q_s7 <= edge0_q + edge1_q + round_term;
  end

  function [15:0] saturate;
    input [33:0] x;
    begin
      if (!x[33] && (|x[32:15])) begin
        saturate = 16'h7fff;
      end else if (x[33] && !(&x[32:15])) begin
        saturate = 16'h8000;
      end else begin
        saturate = x[15:0];
      end
    end
  endfunction

  always @(posedge clk) begin
    out_data <= {saturate(sum_q_s7 >>> shift), saturate(sum_i_s7 >>> shift)};
  end

endmodule
