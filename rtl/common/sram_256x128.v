module sram_256x128 (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output reg          rvalid,
  output wire [127:0] rdata
);

  wire mem_clk;

  clk_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(ce),
    .test_en(test_en),
    .gclk(mem_clk)
  );

  // no capture register here: the table reader's output register captures all four banks
  fakeram_256x128 u_mem (
    .clk(mem_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else begin
      rvalid <= ce & ~we;
    end
  end

endmodule
