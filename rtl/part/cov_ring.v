module cov_ring (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,
  input  wire         advance,
  input  wire         next_clear,
  output wire [223:0] next_head,
  input  wire [111:0] acc_i_sum,
  input  wire [111:0] acc_i_carry,
  input  wire [3:0]   acc_i_cin,
  input  wire [111:0] acc_q_sum,
  input  wire [111:0] acc_q_carry,
  input  wire [3:0]   acc_q_cin,
  output wire [223:0] quad_sum
);

  wire ring_clk;

  clk_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(advance),
    .test_en(test_en),
    .gclk(ring_clk)
  );

  reg [223:0] ring [0:8];

  // a quad meets its head one cycle before it is written back, so take the head as it will be after this cycle's shift
  wire [223:0] coming_head = advance ? ring[1] : ring[0];

  assign next_head = next_clear ? 224'd0 : coming_head;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_pair
      assign quad_sum[56 * j + 27:56 * j] = acc_i_sum[28 * j + 27:28 * j] + acc_i_carry[28 * j + 27:28 * j] + {27'd0, acc_i_cin[j]};
      assign quad_sum[56 * j + 55:56 * j + 28] = acc_q_sum[28 * j + 27:28 * j] + acc_q_carry[28 * j + 27:28 * j] + {27'd0, acc_q_cin[j]};
    end
  endgenerate

  integer k;

  always @(posedge ring_clk) begin
    for (k = 0; k < 8; k = k + 1) begin
      ring[k] <= ring[k + 1];
    end
    ring[8] <= quad_sum;
  end

endmodule
