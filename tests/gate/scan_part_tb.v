`timescale 1ps/1ps

module scan_part_tb;

  reg        scan_clk = 1'b0;
  reg  [3:0] scan_in = 4'd0;
  wire [3:0] scan_out;

  clie_part dut (
    .clk_core(scan_clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(1'b0),
    .smp_first(1'b0),
    .smp_data(256'd0),
    .cfg_symbols(4'd0),
    .cfg_prbs0(3'd0),
    .cfg_prbs1(3'd0),
    .cfg_groups(6'd0),
    .cfg_decay0(12'd0),
    .cfg_decay1(12'd0),
    .cfg_shift(4'd0),
    .rd_req_valid(1'b0),
    .rd_req_group(6'd0)
  );

  // 100 MHz scan clock
  always #5000 scan_clk = ~scan_clk;

  integer cycles;
  integer seed;
  integer trace;
  integer cycle;
  reg [31:0] pattern;

  // one line a cycle at the falling edge, with the next scan_in and scan_out as it stands
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)) begin
      $display("ERROR missing +cycles or +seed");
      $finish;
    end
    trace = $fopen("scan_trace.txt", "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge scan_clk);
      pattern = $random(seed);
      scan_in = pattern[3:0];
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
    end
    $fclose(trace);
    $display("DONE %0d cycles", cycles);
    $finish;
  end

endmodule
