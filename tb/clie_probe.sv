`timescale 1ns / 1ps

// The bench itself keeps to the design's ports, so that it also runs on the netlists. The Makefile's bench builds
// add this second top, which copies the top's broadcast register and the partitions' smp_valid and smp_credit pins
// into the bench at the time it samples the outputs.
module clie_probe;

  initial clie_tb.probed = 1'b1;

  always @(posedge clie_tb.clk_core) begin
    #(clie_tb.sample_delay);
    clie_tb.s_bc_target = clie_tb.dut.bc_target;
    clie_tb.s_bc_data = clie_tb.dut.bc_data;
    clie_tb.s_smp_valid = clie_tb.dut.stage_valid;
    clie_tb.s_smp_credit = clie_tb.dut.part_credit;
  end

endmodule
