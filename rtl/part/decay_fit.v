module decay_fit #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [1:0]   fit_start,
  input  wire         fit_void,
  input  wire         fit_early,
  output wire         void_done,
  input  wire [2:0]   fit_prbs0,
  input  wire [2:0]   fit_prbs1,
  input  wire [11:0]  fit_decay0,
  input  wire [11:0]  fit_decay1,
  input  wire [5:0]   fit_groups,
  input  wire [3:0]   fit_shift,
  input  wire [7:0]   close_quads,

  output wire [1:0]   fit_rd_en,
  output wire [15:0]  fit_rd_addr,
  input  wire [1:0]   fit_rd_valid,
  input  wire [127:0] fit_rd_data,
  output wire [1:0]   fit_banks_free,

  input  wire [17:0]  buf_busy,
  output wire [1:0]   buf_claim,
  output wire [7:0]   buf_claim_quad,
  output reg  [5:0]   table_groups,
  output reg  [3:0]   table_shift,

  input  wire         ref_fetch,
  output wire [1:0]   ref_used,

  output wire [1:0]   slope_we,
  output wire [11:0]  slope_addr,
  output wire [25:0]  slope_data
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

  // one stream for each edge
  // A stream starts when its bank closes and reads quad by quad, prb-minor, each quad once the closing flush
  // has written it. Every quad has its own result buffer, so the quads follow each other without waiting for
  // the lanes, and the bank is let go right after the last read. With both edges in use, edge 0 closes when the
  // slot's last symbol turns to edge 1, so its bank is free again before the next slot's first flush.
  wire table_take;
  wire [5:0] groups_in = (fit_groups == 6'd0 || fit_groups > 6'd48) ? 6'd48 : fit_groups;

  always @(posedge clk) begin
    if (table_take) begin
      table_groups <= fit_groups;
      table_shift <= fit_shift;
    end
  end

  genvar e;
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_edge
      wire [2:0]  prbs_pin = (e == 0) ? fit_prbs0 : fit_prbs1;
      wire [2:0]  prbs_in = (prbs_pin == 3'd7) ? 3'd6 : prbs_pin;
      wire [11:0] decay_in = (e == 0) ? fit_decay0 : fit_decay1;
      wire [3:0]  closed = close_quads[4*e +: 4];
      wire [8:0]  busy = buf_busy[9*e +: 9];
      wire        rd_valid = fit_rd_valid[e];
      wire [63:0] rd_data = fit_rd_data[64*e +: 64];

      // configuration
      reg         pending;
      reg         active;
      reg  [3:0]  drain;
      reg  [2:0]  prbs;
      reg  [2:0]  reads_last;
      reg         used;
      reg  [11:0] decay;
      reg  [11:0] mult;
      reg  [15:0] bias;
      reg         may_wait;
      reg         early;

      wire start = (fit_start[e] || pending) && !active && (drain == 4'd0);

      // dropped results of a cut slot, edge 0 only
      // A drop goes to the stream that starts next if one is waiting, else to the one that ran last. Once that
      // stream has written its last slope, the lanes forget its quads.
      if (e == 0) begin : g_edge0
        reg  void_next;
        reg  void_now;
        reg  dropped;
        wire finished = !active && (drain == 4'd0) && !pending && !fit_start[e];

        always @(posedge clk) begin
          if (!rst_n) begin
            void_next <= 1'b0;
            void_now <= 1'b0;
            dropped <= 1'b0;
          end else begin
            dropped <= 1'b0;
            if (start) begin
              void_now <= void_next | fit_void;
              void_next <= 1'b0;
            end else if (fit_void && (pending || fit_start[e])) begin
              void_next <= 1'b1;
            end else if (fit_void) begin
              void_now <= 1'b1;
            end else if (void_now && finished) begin
              void_now <= 1'b0;
              dropped <= 1'b1;
            end
          end
        end

        assign void_done = dropped;
        assign table_take = start;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          prbs <= 3'd0;
          reads_last <= 3'd0;
          used <= 1'b0;
        end else if (start) begin
          prbs <= prbs_in;
          reads_last <= (prbs_in == 3'd0) ? 3'd0 : prbs_in - 3'd1;
          used <= (prbs_in != 3'd0);
        end
      end

      always @(posedge clk) begin
        if (start) begin
          decay <= decay_in;
          mult <= multiplier(prbs_in);
          bias <= rounding(prbs_in);
          may_wait <= (groups_in >= 6'd10 * LANES[5:0]);
          early <= (e == 0) && fit_early;
        end
      end

      // bank reads
      // A stream whose bank closes before the slot ends waits for the whole closing flush, which then has the
      // bank to itself and empties the flush buffer early. After the slot's last flush the stream follows it
      // quad by quad, and waits at a quad boundary while that flush still needs the bank and the lanes have
      // two quads of this stream still to take. The lanes then spend at least 4 N / LANES cycles on a quad
      // before they need the next, which covers a quad of reads and the pipeline (about 40 cycles) from 10
      // groups a lane on. Below that the stream never waits. A reference fetch of the lanes holds the stream for
      // the cycles it reads the banks.
      reg         reading;
      reg  [3:0]  quad;
      reg  [1:0]  pair;
      reg  [2:0]  prb;
      reg  [7:0]  prb_base;
      reg         free_next;
      reg         rd_en;
      reg  [7:0]  rd_addr;
      reg         claim;
      reg  [3:0]  claim_quad;
      reg         banks_free;

      wire ready = !used || (early ? (closed == 4'd9) : (closed > quad));
      wire ahead = may_wait && used && (closed != 4'd9) && (quad >= 4'd2) && busy[quad - 4'd2];
      wire quad_go = active && !reading && ready && !busy[quad] && !ahead && !ref_fetch;
      wire issue = quad_go || (reading && !ref_fetch);
      wire pair_end = (prb == reads_last);
      wire quad_end = pair_end && (pair == 2'd3);
      wire last_read = quad_end && (quad == 4'd8);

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
          rd_en <= 1'b0;
          claim <= 1'b0;
          claim_quad <= 4'd0;
          free_next <= 1'b0;
          banks_free <= 1'b0;
        end else begin
          if (start) begin
            pending <= 1'b0;
          end else if (fit_start[e]) begin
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
                if (quad == 4'd8) begin
                  active <= 1'b0;
                end
              end
            end else begin
              prb <= prb + 3'd1;
              prb_base <= prb_base + 8'd36;
            end
          end

          if (issue && last_read) begin
            drain <= DRAIN;
          end else if (drain != 4'd0) begin
            drain <= drain - 4'd1;
          end

          rd_en <= issue;
          claim <= quad_go;
          claim_quad <= quad;
          free_next <= issue && last_read;
          banks_free <= free_next;
        end
      end

      // the closing flush writes the innermost prb to the spare words
      always @(posedge clk) begin
        rd_addr <= (pair_end ? 8'd216 : prb_base) + {2'b00, quad, pair};
      end

      assign fit_rd_en[e] = rd_en;
      assign fit_rd_addr[8*e +: 8] = rd_addr;
      assign fit_banks_free[e] = banks_free;
      assign buf_claim[e] = claim;
      assign buf_claim_quad[4*e +: 4] = claim_quad;

      // returned words, in the order of the reads
      reg  [2:0]  ret_prb;
      reg  [1:0]  ret_pair;
      reg  [3:0]  ret_quad;

      wire ret_first = (ret_prb == 3'd0);
      wire ret_last = (ret_prb == reads_last);

      always @(posedge clk) begin
        if (!rst_n) begin
          ret_prb <= 3'd0;
          ret_pair <= 2'd0;
          ret_quad <= 4'd0;
        end else if (rd_valid) begin
          if (ret_last) begin
            ret_prb <= 3'd0;
            ret_pair <= ret_pair + 2'd1;
            if (ret_pair == 2'd3) begin
              ret_quad <= (ret_quad == 4'd8) ? 4'd0 : ret_quad + 4'd1;
            end
          end else begin
            ret_prb <= ret_prb + 3'd1;
          end
        end
      end

      assign ref_used[e] = used;

      // pipeline tags
      reg  [4:0]  valid_pipe;
      reg  [4:0]  first_pipe;
      reg  [6:0]  done_pipe;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_pipe <= 5'd0;
          first_pipe <= 5'd0;
          done_pipe <= 7'd0;
        end else begin
          valid_pipe <= {valid_pipe[3:0], rd_valid};
          first_pipe <= {first_pipe[3:0], rd_valid && ret_first};
          done_pipe <= {done_pipe[5:0], rd_valid && ret_last};
        end
      end

      reg  [5:0]  addr_s1;
      reg  [5:0]  addr_s2;
      reg  [5:0]  addr_s3;
      reg  [5:0]  addr_s4;
      reg  [5:0]  addr_s5;
      reg  [5:0]  addr_s6;
      reg  [5:0]  addr_s7;
      reg  [3:0]  weight_s1;
      reg  [3:0]  weight_s2;
      reg  [3:0]  weight_s3;
      reg  [3:0]  weight_s4;

      always @(posedge clk) begin
        addr_s1 <= {ret_quad, ret_pair};
        addr_s2 <= addr_s1;
        addr_s3 <= addr_s2;
        addr_s4 <= addr_s3;
        addr_s5 <= addr_s4;
        addr_s6 <= addr_s5;
        addr_s7 <= addr_s6;
        weight_s1 <= weight(prbs, ret_prb);
        weight_s2 <= weight_s1;
        weight_s3 <= weight_s2;
        weight_s4 <= weight_s3;
      end

      // magnitude
      reg  [31:0] ones_i_s1;
      reg  [31:0] ones_q_s1;
      reg         sign_i_s1;
      reg         sign_q_s1;
      reg         i_larger_s1;

      always @(posedge clk) begin
        ones_i_s1 <= ones(rd_data[31:0]);
        ones_q_s1 <= ones(rd_data[63:32]);
        sign_i_s1 <= rd_data[31];
        sign_q_s1 <= rd_data[63];
        i_larger_s1 <= i_not_below(rd_data);
      end

      reg  [31:0] env_s2;

      always @(posedge clk) begin
        env_s2 <= envelope(ones_i_s1, sign_i_s1, ones_q_s1, sign_q_s1, i_larger_s1);
      end

      // log2 with 8 fraction bits
      reg  [31:0] env_s3;
      reg  [4:0]  lead_s3;

      always @(posedge clk) begin
        env_s3 <= env_s2;
        lead_s3 <= leading_one(env_s2);
      end

      reg  [12:0] log_s4;

      always @(posedge clk) begin
        log_s4 <= {lead_s3, fraction(env_s3, lead_s3)};
      end

      // weighted sum, negated so that decay comes out positive
      wire signed [3:0]  weight_signed = weight_s4;
      wire signed [13:0] log_signed = {1'b0, log_s4};

      reg  signed [16:0] term_s5;

      always @(posedge clk) begin
        term_s5 <= weight_signed * log_signed;
      end

      wire signed [18:0] term = {{2{term_s5[16]}}, term_s5};

      reg  signed [18:0] acc_s6;

      // Cleared at reset only for four-state netlist simulation. Synthesis folds the first term's zero into the
      // adder, and that logic lets an unknown sum through to bit 1 although first_pipe[4] is 1.
      always @(posedge clk) begin
        if (!rst_n) begin
          acc_s6 <= 19'sd0;
        end else if (valid_pipe[4]) begin
          acc_s6 <= (first_pipe[4] ? 19'sd0 : acc_s6) + term;
        end
      end

      reg  [57:0] rows_s7;

      always @(posedge clk) begin
        rows_s7 <= slope_rows(acc_s6, mult, bias);
      end

      reg         slope_valid;
      reg  [5:0]  slope_entry;
      reg  [12:0] slope_value;

      always @(posedge clk) begin
        if (!rst_n) begin
          slope_valid <= 1'b0;
        end else begin
          slope_valid <= done_pipe[6];
        end
      end

      always @(posedge clk) begin
        slope_entry <= addr_s7;
        slope_value <= slope_magnitude(prbs, decay, rows_s7);
      end

      assign slope_we[e] = slope_valid;
      assign slope_addr[6*e +: 6] = slope_entry;
      assign slope_data[13*e +: 13] = slope_value;
    end
  endgenerate

endmodule
