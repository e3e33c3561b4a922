module clk_gate (
  input  wire clk,
  input  wire rst_n,
  input  wire enable,
  input  wire test_en,
  output wire gclk
);

  // held open during reset, so a synchronous reset reaches every flop behind the gate
  wire open_en = enable | ~rst_n;

  // SLVT at x3, like the tree's buffers, so the gated branches keep pace with the free ones at every corner
  ICGx3_ASAP7_75t_SL u_icg (
    .CLK(clk),
    .ENA(open_en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
