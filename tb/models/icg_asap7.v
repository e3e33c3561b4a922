module ICGx3_ASAP7_75t_SL (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  // the enable latch is open while the clock is low, as in the kit's cell
  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
