`timescale 1ns/1ps

module replay_part_tb;

  reg clk_core = 1'b0;
  integer edge_count = 0;
  integer file;
  integer status;
  integer line_edge;
  integer bit_index;
  integer checked = 0;
  integer unknown = 0;
  integer wrong = 0;
  integer printed = 0;
  integer watch_from;
  reg [8*1024-1:0] ports_path;

  // port registers, instance, read_line, compare and the state watch, written by the driver
  `include "replay_ports.vh"

  always #0.5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
  end

  // Line N holds the inputs sampled before edge N + 1 and the outputs after edge N, so it is applied and
  // compared at the falling edge after edge N. The first line also stands for the inputs before edge 1.
  initial begin
    if (!$value$plusargs("ports=%s", ports_path) || !$value$plusargs("watch_from=%d", watch_from)) begin
      $display("ERROR missing +ports or +watch_from");
      $finish;
    end
    file = $fopen(ports_path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %0s", ports_path);
      $finish;
    end
    read_line;
    status = $rewind(file);
    status = 1;
    while (status > 0) begin
      @(negedge clk_core);
      read_line;
      if (status > 0) begin
        if (line_edge != edge_count) begin
          $display("ERROR line of edge %0d read at edge %0d", line_edge, edge_count);
          $finish;
        end
        compare;
        checked = checked + 1;
      end
    end
    $display("DONE %0d edges compared, %0d output bits unknown, %0d wrong", checked, unknown, wrong);
    $finish;
  end

endmodule
