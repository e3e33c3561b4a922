`timescale 1ps/100fs

module power_part_tb;

  reg         clk_core = 1'b0;
  reg         rst_n = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [3:0]  scan_in = 4'd0;
  reg         smp_valid = 1'b0;
  reg         smp_first = 1'b0;
  reg [255:0] smp_data = 256'd0;
  reg  [3:0]  cfg_symbols = 4'd0;
  reg  [2:0]  cfg_prbs0 = 3'd0;
  reg  [2:0]  cfg_prbs1 = 3'd0;
  reg  [5:0]  cfg_groups = 6'd0;
  reg [11:0]  cfg_decay0 = 12'd0;
  reg [11:0]  cfg_decay1 = 12'd0;
  reg  [3:0]  cfg_shift = 4'd0;
  reg         rd_req_valid = 1'b0;
  reg  [5:0]  rd_req_group = 6'd0;

  integer edge_count = 0;
  integer unknown = 0;
  integer checked = 0;
  integer first_known = -1;
  integer found;
  integer hold_edges;
  integer run_edges;

  // instance and check_outputs, written by the driver from the netlist's port list
  `include "part_ports.vh"

  always #406.9 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    if (!$value$plusargs("hold=%d", hold_edges) || !$value$plusargs("run=%d", run_edges)) begin
      $display("ERROR missing +hold or +run");
      $finish;
    end

    // reset low from power-up, then released
    repeat (hold_edges) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (run_edges) @(negedge clk_core);
    $display("DONE %0d edges checked, %0d unknown, every output known from edge %0d", checked, unknown, first_known);
    $finish;
  end

  // the flops start unknown, so the outputs must too
  initial begin
    #100;
    check_outputs(found);
    $display("START %0d outputs unknown before the first edge", found);
  end

  // every output is checked at each falling edge from the last edge of the reset on
  always @(negedge clk_core) begin
    check_outputs(found);
    if (found == 0 && first_known < 0) begin
      first_known = edge_count;
    end
    if (found != 0) begin
      first_known = -1;
    end
    if (edge_count >= hold_edges) begin
      checked = checked + 1;
      unknown = unknown + found;
    end
  end

endmodule
