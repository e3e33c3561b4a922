module sram_256x64 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output reg         rvalid,
  output reg  [63:0] rdata
);

  wire        mem_clk;
  wire [63:0] mem_rdata;
  reg         read_q;

  clk_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(ce),
    .test_en(test_en),
    .gclk(mem_clk)
  );

  fakeram_256x64 u_mem (
    .clk(mem_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(mem_rdata)
  );

  // the macro's output is unknown after a cycle without ce, so capture only after a read
  always @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_q <= ce & ~we;
      rvalid <= read_q;
    end
  end

  always @(posedge clk) begin
    if (read_q) begin
      rdata <= mem_rdata;
    end
  end

endmodule
