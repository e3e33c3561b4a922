module sync_2ff #(
  parameter WIDTH = 1,
  parameter RESET_VALUE = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE[WIDTH-1:0];
      sync <= RESET_VALUE[WIDTH-1:0];
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
