module iso_clamp #(
  parameter WIDTH = 1
) (
  input  wire             pass,
  input  wire [WIDTH-1:0] part_out,
  output wire [WIDTH-1:0] clamped
);

  assign clamped = part_out & {WIDTH{pass}};

endmodule
