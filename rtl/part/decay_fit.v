module decay_fit (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        slot_done,
  input  wire [2:0]  slot_prbs0,
  input  wire [2:0]  slot_prbs1,
  input  wire [11:0] slot_decay0,
  input  wire [11:0] slot_decay1,
  input  wire [3:0]  flush_quads,

  output reg         fit_rd_en,
  output reg  [7:0]  fit_rd_addr,
  input  wire        fit_rd_valid,
  input  wire [63:0] fit_rd_data0,
  input  wire [63:0] fit_rd_data1,
  output reg         fit_banks_free,

  input  wire [1:0]  buf_busy,
  output reg         buf_claim,
  output reg         buf_claim_index,

  output wire        ref_we0,
  output wire        ref_we1,
  output wire [2:0]  ref_addr,
  output wire [63:0] ref_data0,
  output wire [63:0] ref_data1,

  output reg         slope_we,
  output reg  [2:0]  slope_addr,
  output reg  [12:0] slope_data0,
  output reg  [12:0] slope_data1
);

  // cycles from the slot's last read until its last slope is written
  localparam [3:0] DRAIN = 4'd13;

  // Magnitudes are kept as ones' complement and sign, and the +1 of a negative value is added by the
  // envelope's adder. A full negation in the first stage missed setup after placement.
  function [31:0] ones;
    input [31:0] x;
    begin
      ones = x ^ {32{x[31]}};
    end
  endfunction

  // |I| >= |Q| for a bank word, from (ones I + sign I) - (ones Q + sign Q) in 33 bits
  function i_not_below;
    input [63:0] word;
    reg          below;
    reg   [31:0] unused_difference;
    begin
      {below, unused_difference} = {1'b0, ones(word[31:0])} + {1'b1, ~ones(word[63:32])} + {32'd0, word[31]}
                                   + {32'd0, ~word[63]};
      i_not_below = ~below;
    end
  endfunction

  // max + (min >> 1), with (ones + sign) >> 1 = (ones >> 1) + (ones[0] & sign)
  function [31:0] envelope;
    input [31:0] ones_i;
    input        sign_i;
    input [31:0] ones_q;
    input        sign_q;
    input        i_larger;
    reg   [31:0] ones_max;
    reg   [31:0] ones_min;
    reg          sign_max;
    reg          sign_min;
    begin
      ones_max = i_larger ? ones_i : ones_q;
      ones_min = i_larger ? ones_q : ones_i;
      sign_max = i_larger ? sign_i : sign_q;
      sign_min = i_larger ? sign_q : sign_i;
      envelope = ones_max + {1'b0, ones_min[31:1]} + {31'd0, sign_max} + {31'd0, ones_min[0] & sign_min};
    end
  endfunction

  function [4:0] leading_one;
    input [31:0] m;
    reg   [7:1]  nonzero;
    reg   [15:0] position;
    reg   [3:1]  nibble;
    reg   [2:0]  top;
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        nibble = m[4*i+1 +: 3];
        position[2*i +: 2] = nibble[3] ? 2'd3 : nibble[2] ? 2'd2 : nibble[1] ? 2'd1 : 2'd0;
      end
      for (i = 1; i < 8; i = i + 1) begin
        nonzero[i] = |m[4*i +: 4];
      end
      top = nonzero[7] ? 3'd7 : nonzero[6] ? 3'd6 : nonzero[5] ? 3'd5 : nonzero[4] ? 3'd4 :
            nonzero[3] ? 3'd3 : nonzero[2] ? 3'd2 : nonzero[1] ? 3'd1 : 3'd0;
      leading_one = {top, position[2*top +: 2]};
    end
  endfunction

  // the eight bits below the leading one, zero filled
  function [7:0] fraction;
    input [31:0] m;
    input [4:0]  lead;
    reg   [39:0] wide;
    reg   [5:0]  index;
    integer i;
    begin
      wide = {m, 8'd0};
      for (i = 0; i < 8; i = i + 1) begin
        index = {1'b0, lead} + i[5:0];
        fraction[i] = wide[index];
      end
    end
  endfunction

  // weight of prb r in the negated slope numerator, n - 1 - 2r, zero past the edge's last prb
  function [3:0] weight;
    input [2:0] n;
    input [2:0] r;
    begin
      weight = (r < n) ? ({1'b0, n} - 4'd1 - {r, 1'b0}) : 4'd0;
    end
  endfunction

  // R_n split into a multiplier and a shift. R_4 = 6554 is twice R_5, so it shares the multiplier 3277 with one bit less of shift.
  function [11:0] multiplier;
    input [2:0] n;
    begin
      case (n)
        3'd4:    multiplier = 12'd3277;
        3'd5:    multiplier = 12'd3277;
        3'd6:    multiplier = 12'd1872;
        default: multiplier = 12'd1;
      endcase
    end
  endfunction

  // added before the shift so that the shift rounds the magnitude up, as the floor of the negative slope requires
  function [15:0] rounding;
    input [2:0] n;
    begin
      case (n)
        3'd3:    rounding = 16'h0003;
        3'd4:    rounding = 16'h7fff;
        3'd5:    rounding = 16'hffff;
        3'd6:    rounding = 16'hffff;
        default: rounding = 16'h0000;
      endcase
    end
  endfunction

  function [57:0] compress;
    input [28:0] a;
    input [28:0] b;
    input [28:0] c;
    reg   [27:0] carry;
    begin
      carry = (a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]);
      compress = {carry, 1'b0, a ^ b ^ c};
    end
  endfunction

  // slot configuration
  wire [2:0] prbs0_in = (slot_prbs0 == 3'd7) ? 3'd6 : slot_prbs0;
  wire [2:0] prbs1_in = (slot_prbs1 == 3'd7) ? 3'd6 : slot_prbs1;
  wire [2:0] prbs_max = (prbs0_in > prbs1_in) ? prbs0_in : prbs1_in;

  reg        pending;
  reg        active;
  reg  [3:0] drain;
  reg  [2:0] prbs0;
  reg  [2:0] prbs1;
  reg  [2:0] reads_last;
  reg  [2:0] ref_prb0;
  reg  [2:0] ref_prb1;
  reg        used0;
  reg        used1;
  reg  [11:0] decay0;
  reg  [11:0] decay1;
  reg  [11:0] mult0;
  reg  [11:0] mult1;
  reg  [15:0] bias0;
  reg  [15:0] bias1;

  wire start = (slot_done || pending) && !active && (drain == 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      prbs0 <= 3'd0;
      prbs1 <= 3'd0;
      reads_last <= 3'd0;
      ref_prb0 <= 3'd0;
      ref_prb1 <= 3'd0;
      used0 <= 1'b0;
      used1 <= 1'b0;
    end else if (start) begin
      prbs0 <= prbs0_in;
      prbs1 <= prbs1_in;
      reads_last <= (prbs_max == 3'd0) ? 3'd0 : prbs_max - 3'd1;
      ref_prb0 <= (prbs0_in == 3'd0) ? 3'd0 : prbs0_in - 3'd1;
      ref_prb1 <= (prbs1_in == 3'd0) ? 3'd0 : prbs1_in - 3'd1;
      used0 <= (prbs0_in != 3'd0);
      used1 <= (prbs1_in != 3'd0);
    end
  end

  always @(posedge clk) begin
    if (start) begin
      decay0 <= slot_decay0;
      decay1 <= slot_decay1;
      mult0 <= multiplier(prbs0_in);
      mult1 <= multiplier(prbs1_in);
      bias0 <= rounding(prbs0_in);
      bias1 <= rounding(prbs1_in);
    end
  end

  // bank reads, quad by quad, prb-minor
  reg        reading;
  reg  [3:0] quad;
  reg  [1:0] pair;
  reg  [2:0] prb;
  reg  [7:0] prb_base;
  reg        write_buf;
  reg        free_next;

  wire quad_go = active && !reading && (flush_quads > quad) && !buf_busy[write_buf];
  wire issue = quad_go || reading;
  wire pair_end = (prb == reads_last);
  wire quad_end = pair_end && (pair == 2'd3);
  wire slot_end = quad_end && (quad == 4'd8);

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      drain <= 4'd0;
      reading <= 1'b0;
      quad <= 4'd0;
      pair <= 2'd0;
      prb <= 3'd0;
      prb_base <= 8'd0;
      write_buf <= 1'b0;
      fit_rd_en <= 1'b0;
      buf_claim <= 1'b0;
      buf_claim_index <= 1'b0;
      free_next <= 1'b0;
      fit_banks_free <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b0;
      end else if (slot_done) begin
        pending <= 1'b1;
      end

      if (start) begin
        active <= 1'b1;
        quad <= 4'd0;
        pair <= 2'd0;
        prb <= 3'd0;
        prb_base <= 8'd0;
      end else if (issue) begin
        reading <= !quad_end;
        if (pair_end) begin
          prb <= 3'd0;
          prb_base <= 8'd0;
          pair <= pair + 2'd1;
          if (pair == 2'd3) begin
            quad <= quad + 4'd1;
            write_buf <= !write_buf;
            if (quad == 4'd8) begin
              active <= 1'b0;
            end
          end
        end else begin
          prb <= prb + 3'd1;
          prb_base <= prb_base + 8'd36;
        end
      end

      if (issue && slot_end) begin
        drain <= DRAIN;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end

      fit_rd_en <= issue;
      buf_claim <= quad_go;
      buf_claim_index <= write_buf;
      free_next <= issue && slot_end;
      fit_banks_free <= free_next;
    end
  end

  always @(posedge clk) begin
    fit_rd_addr <= prb_base + {2'b00, quad, pair};
  end

  // returned words, in the order of the reads
  reg  [2:0] ret_prb;
  reg  [1:0] ret_pair;
  reg        ret_buf;

  wire ret_first = (ret_prb == 3'd0);
  wire ret_last = (ret_prb == reads_last);

  always @(posedge clk) begin
    if (!rst_n) begin
      ret_prb <= 3'd0;
      ret_pair <= 2'd0;
      ret_buf <= 1'b0;
    end else if (fit_rd_valid) begin
      if (ret_last) begin
        ret_prb <= 3'd0;
        ret_pair <= ret_pair + 2'd1;
        if (ret_pair == 2'd3) begin
          ret_buf <= !ret_buf;
        end
      end else begin
        ret_prb <= ret_prb + 3'd1;
      end
    end
  end

  // reference word straight into the result buffer, zero for an unused edge
  assign ref_we0 = fit_rd_valid && (ret_prb == ref_prb0);
  assign ref_we1 = fit_rd_valid && (ret_prb == ref_prb1);
  assign ref_addr = {ret_buf, ret_pair};
  assign ref_data0 = used0 ? fit_rd_data0 : 64'd0;
  assign ref_data1 = used1 ? fit_rd_data1 : 64'd0;

  // pipeline tags
  reg  [4:0] valid_pipe;
  reg  [4:0] first_pipe;
  reg  [6:0] done_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 5'd0;
      first_pipe <= 5'd0;
      done_pipe <= 7'd0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], fit_rd_valid};
      first_pipe <= {first_pipe[3:0], fit_rd_valid && ret_first};
      done_pipe <= {done_pipe[5:0], fit_rd_valid && ret_last};
    end
  end

  reg  [2:0]  addr_s1;
  reg  [2:0]  addr_s2;
  reg  [2:0]  addr_s3;
  reg  [2:0]  addr_s4;
  reg  [2:0]  addr_s5;
  reg  [2:0]  addr_s6;
  reg  [2:0]  addr_s7;
  reg  [3:0]  weight0_s1;
  reg  [3:0]  weight1_s1;
  reg  [3:0]  weight0_s2;
  reg  [3:0]  weight1_s2;
  reg  [3:0]  weight0_s3;
  reg  [3:0]  weight1_s3;
  reg  [3:0]  weight0_s4;
  reg  [3:0]  weight1_s4;

  always @(posedge clk) begin
    addr_s1 <= {ret_buf, ret_pair};
    addr_s2 <= addr_s1;
    addr_s3 <= addr_s2;
    addr_s4 <= addr_s3;
    addr_s5 <= addr_s4;
    addr_s6 <= addr_s5;
    addr_s7 <= addr_s6;
    weight0_s1 <= weight(prbs0, ret_prb);
    weight1_s1 <= weight(prbs1, ret_prb);
    weight0_s2 <= weight0_s1;
    weight1_s2 <= weight1_s1;
    weight0_s3 <= weight0_s2;
    weight1_s3 <= weight1_s2;
    weight0_s4 <= weight0_s3;
    weight1_s4 <= weight1_s3;
  end

  // magnitudes
  reg  [31:0] ones_i0_s1;
  reg  [31:0] ones_q0_s1;
  reg  [31:0] ones_i1_s1;
  reg  [31:0] ones_q1_s1;
  reg         sign_i0_s1;
  reg         sign_q0_s1;
  reg         sign_i1_s1;
  reg         sign_q1_s1;
  reg         i_larger0_s1;
  reg         i_larger1_s1;

  always @(posedge clk) begin
    ones_i0_s1 <= ones(fit_rd_data0[31:0]);
    ones_q0_s1 <= ones(fit_rd_data0[63:32]);
    ones_i1_s1 <= ones(fit_rd_data1[31:0]);
    ones_q1_s1 <= ones(fit_rd_data1[63:32]);
    sign_i0_s1 <= fit_rd_data0[31];
    sign_q0_s1 <= fit_rd_data0[63];
    sign_i1_s1 <= fit_rd_data1[31];
    sign_q1_s1 <= fit_rd_data1[63];
    i_larger0_s1 <= i_not_below(fit_rd_data0);
    i_larger1_s1 <= i_not_below(fit_rd_data1);
  end

  reg  [31:0] env0_s2;
  reg  [31:0] env1_s2;

  always @(posedge clk) begin
    env0_s2 <= envelope(ones_i0_s1, sign_i0_s1, ones_q0_s1, sign_q0_s1, i_larger0_s1);
    env1_s2 <= envelope(ones_i1_s1, sign_i1_s1, ones_q1_s1, sign_q1_s1, i_larger1_s1);
  end

  // log2 with 8 fraction bits
  reg  [31:0] env0_s3;
  reg  [31:0] env1_s3;
  reg  [4:0]  lead0_s3;
  reg  [4:0]  lead1_s3;

  always @(posedge clk) begin
    env0_s3 <= env0_s2;
    env1_s3 <= env1_s2;
    lead0_s3 <= leading_one(env0_s2);
    lead1_s3 <= leading_one(env1_s2);
  end

  reg  [12:0] log0_s4;
  reg  [12:0] log1_s4;

  always @(posedge clk) begin
    log0_s4 <= {lead0_s3, fraction(env0_s3, lead0_s3)};
    log1_s4 <= {lead1_s3, fraction(env1_s3, lead1_s3)};
  end

  // weighted sum, negated so that decay comes out positive
  wire signed [3:0]  weight0_signed = weight0_s4;
  wire signed [3:0]  weight1_signed = weight1_s4;
  wire signed [13:0] log0_signed = {1'b0, log0_s4};
  wire signed [13:0] log1_signed = {1'b0, log1_s4};

  reg  signed [16:0] term0_s5;
  reg  signed [16:0] term1_s5;

  always @(posedge clk) begin
    term0_s5 <= weight0_signed * log0_signed;
    term1_s5 <= weight1_signed * log1_signed;
  end

  wire signed [18:0] term0 = {{2{term0_s5[16]}}, term0_s5};
  wire signed [18:0] term1 = {{2{term1_s5[16]}}, term1_s5};

  reg  signed [18:0] acc0_s6;
  reg  signed [18:0] acc1_s6;

  always @(posedge clk) begin
    if (valid_pipe[4]) begin
      acc0_s6 <= (first_pipe[4] ? 19'sd0 : acc0_s6) + term0;
      acc1_s6 <= (first_pipe[4] ? 19'sd0 : acc1_s6) + term1;
    end
  end

  // slope magnitude, multiplier and rounding in carry-save form
  function [28:0] partial;
    input [28:0] rise;
    input [11:0] mult;
    input [3:0]  k;
    begin
      partial = mult[k] ? (rise << k) : 29'd0;
    end
  endfunction

  // every reachable sum stays below 2^29, so 29 bits are exact
  function [57:0] slope_rows;
    input [18:0] acc;
    input [11:0] mult;
    input [15:0] bias;
    reg   [28:0] rise;
    reg   [11:0] gate;
    reg   [57:0] a1;
    reg   [57:0] b1;
    reg   [57:0] c1;
    reg   [57:0] d1;
    reg   [57:0] a2;
    reg   [57:0] b2;
    reg   [57:0] c2;
    reg   [57:0] a3;
    reg   [57:0] b3;
    reg   [57:0] a4;
    begin
      // a negative sum means growth, and zeroing the multiplier then leaves only the bias, which shifts out
      rise = {11'd0, acc[17:0]};
      gate = acc[18] ? 12'd0 : mult;
      a1 = compress(partial(rise, gate, 4'd0), partial(rise, gate, 4'd1), partial(rise, gate, 4'd2));
      b1 = compress(partial(rise, gate, 4'd3), partial(rise, gate, 4'd4), partial(rise, gate, 4'd5));
      c1 = compress(partial(rise, gate, 4'd6), partial(rise, gate, 4'd7), partial(rise, gate, 4'd8));
      d1 = compress(partial(rise, gate, 4'd9), partial(rise, gate, 4'd10), partial(rise, gate, 4'd11));
      a2 = compress(a1[28:0], a1[57:29], b1[28:0]);
      b2 = compress(b1[57:29], c1[28:0], c1[57:29]);
      c2 = compress(d1[28:0], d1[57:29], {13'd0, bias});
      a3 = compress(a2[28:0], a2[57:29], b2[28:0]);
      b3 = compress(b2[57:29], c2[28:0], c2[57:29]);
      a4 = compress(a3[28:0], a3[57:29], b3[28:0]);
      slope_rows = compress(a4[28:0], a4[57:29], b3[57:29]);
    end
  endfunction

  reg  [57:0] rows0_s7;
  reg  [57:0] rows1_s7;

  always @(posedge clk) begin
    rows0_s7 <= slope_rows(acc0_s6, mult0, bias0);
    rows1_s7 <= slope_rows(acc1_s6, mult1, bias1);
  end

  function [12:0] slope_magnitude;
    input [2:0]  n;
    input [11:0] decay;
    input [57:0] rows;
    reg   [28:0] total;
    begin
      total = rows[28:0] + rows[57:29];
      case (n)
        3'd0:    slope_magnitude = 13'd0;
        3'd1:    slope_magnitude = {1'b0, decay};
        3'd2:    slope_magnitude = total[12:0];
        3'd3:    slope_magnitude = total[14:2];
        3'd4:    slope_magnitude = total[27:15];
        default: slope_magnitude = total[28:16];
      endcase
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      slope_we <= 1'b0;
    end else begin
      slope_we <= done_pipe[6];
    end
  end

  always @(posedge clk) begin
    slope_addr <= addr_s7;
    slope_data0 <= slope_magnitude(prbs0, decay0, rows0_s7);
    slope_data1 <= slope_magnitude(prbs1, decay1, rows1_s7);
  end

endmodule
