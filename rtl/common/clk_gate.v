module clk_gate (
  input  wire clk,
  input  wire rst_n,
  input  wire enable,
  input  wire test_en,
  output wire gclk
);

  // held open during reset, so a synchronous reset reaches every flop behind the gate
  wire open_en = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open_en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
