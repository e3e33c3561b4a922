`timescale 1ps/1ps

module scan_top_tb;

  reg         scan_clk = 1'b0;
  reg  [35:0] scan_in = 36'd0;
  wire [35:0] scan_out;

  // test_mode selects scan_clk for both trees, so the functional clocks stay low
  clie_top dut (
    .clk_core(1'b0),
    .clk_reg(1'b0),
    .scan_clk(scan_clk),
    .rst_core_n(1'b1),
    .rst_reg_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .gb_valid(1'b0),
    .gb_data(256'd0),
    .gb_tag(3'd0),
    .irc_req_valid(8'd0),
    .irc_req_group(48'd0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .pwr_iso(8'h00),
    .pwr_rst_n(8'hff)
  );

  always #5000 scan_clk = ~scan_clk;

  integer cycles;
  integer seed;
  integer trace;
  integer cycle;
  reg [63:0] pattern;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)) begin
      $display("ERROR missing +cycles or +seed");
      $finish;
    end
    trace = $fopen("scan_trace.txt", "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge scan_clk);
      pattern = {$random(seed), $random(seed)};
      scan_in = pattern[35:0];
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
    end
    $fclose(trace);
    $display("DONE %0d cycles", cycles);
    $finish;
  end

endmodule
