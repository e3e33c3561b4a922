module smp_fifo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,
  input  wire         smp_valid,
  input  wire         smp_first,
  input  wire [255:0] smp_data,
  input  wire         pop,
  output wire         head_valid,
  output wire         head_first,
  output wire [255:0] head_data,
  output reg  [2:0]   smp_credit
);

  // smp_credit counts the beats taken, modulo eight, so that the top recovers credits returned behind a closed clamp
  reg [1:0] write_ptr;
  reg [1:0] read_ptr;
  reg [2:0] count;

  // a beat without a credit is dropped rather than overwriting one
  wire full = count[2];
  wire push = smp_valid & (~full | pop);
  wire pull = pop & head_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
      smp_credit <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pull) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pull};
      smp_credit <= smp_credit + {2'd0, pull};
    end
  end

  // entries on their own gated clocks, no enable muxes
  wire [1027:0] entries;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      wire        entry_clk;
      reg [256:0] entry;

      clk_gate u_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(push & (write_ptr == e)),
        .test_en(test_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {smp_first, smp_data};
      end

      assign entries[257 * e +: 257] = entry;
    end
  endgenerate

  assign head_valid = (count != 3'd0);
  assign {head_first, head_data} = entries[257 * read_ptr +: 257];

endmodule
