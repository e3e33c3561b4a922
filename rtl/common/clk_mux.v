module clk_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire sel_test,
  output wire clk_out
);

  // select is static in each mode, so no glitch-free switch is needed
  assign clk_out = sel_test ? clk_test : clk_func;

endmodule
