`timescale 1ps/100fs

module power_top_tb;

  reg          clk_core = 1'b0;
  reg          clk_reg = 1'b0;
  reg          rst_core_n = 1'b0;
  reg          rst_reg_n = 1'b0;
  reg  [7:0]   pwr_iso = 8'hff;
  reg  [7:0]   pwr_rst_n = 8'h00;
  reg          reg_req = 1'b0;
  reg  [7:0]   reg_addr = 8'd0;

  wire [35:0]   scan_out;
  wire          gb_ready;
  wire [7:0]    irc_req_ready;
  wire [7:0]    irc_rsp_valid;
  wire [1023:0] irc_rsp_data;
  wire [15:0]   irc_rsp_status;
  wire [31:0]   irc_rsp_slot;
  wire [7:0]    irc_tbl_valid;
  wire [31:0]   irc_tbl_slot;
  wire          reg_ack;
  wire [31:0]   reg_rdata;

  clie_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .scan_clk(1'b0),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .gb_valid(1'b0),
    .gb_ready(gb_ready),
    .gb_data(256'd0),
    .gb_tag(3'd0),
    .irc_req_valid(8'd0),
    .irc_req_group(48'd0),
    .irc_req_ready(irc_req_ready),
    .irc_rsp_valid(irc_rsp_valid),
    .irc_rsp_data(irc_rsp_data),
    .irc_rsp_status(irc_rsp_status),
    .irc_rsp_slot(irc_rsp_slot),
    .irc_tbl_valid(irc_tbl_valid),
    .irc_tbl_slot(irc_tbl_slot),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .pwr_iso(pwr_iso),
    .pwr_rst_n(pwr_rst_n)
  );

  // clk_reg starts out of phase with clk_core, the two are asynchronous
  always #406.9 clk_core = ~clk_core;

  initial begin
    #3100;
    forever #5000 clk_reg = ~clk_reg;
  end

  integer core_edges = 0;
  integer reg_edges = 0;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_reg) begin
    reg_edges <= reg_edges + 1;
  end

  // rail_off and rail_on of the cycled partition, written by the driver from the partition's port list
  `include "part_force.vh"

  integer cycled;
  integer bad;
  integer errors = 0;
  integer checked = 0;
  reg     checking = 1'b0;
  reg     burst_checking = 1'b0;
  reg     reg_checking = 1'b0;

  // unknown outputs, one entry a signal
  localparam SIGNALS = 12;
  reg [8*16-1:0] signal_name [0:SIGNALS-1];
  integer        unknown_edges [0:SIGNALS-1];
  integer        first_edge [0:SIGNALS-1];
  integer        last_edge [0:SIGNALS-1];
  integer        most_bits [0:SIGNALS-1];
  integer        signal;

  initial begin
    signal_name[0] = "gb_ready";
    signal_name[1] = "irc_req_ready";
    signal_name[2] = "irc_rsp_valid";
    signal_name[3] = "irc_tbl_valid";
    signal_name[4] = "irc_rsp_status";
    signal_name[5] = "reg_ack";
    signal_name[6] = "irc_rsp_data";
    signal_name[7] = "irc_rsp_slot";
    signal_name[8] = "irc_tbl_slot";
    signal_name[9] = "reg_rdata";
    signal_name[10] = "scan_out[31:0]";
    signal_name[11] = "scan_out[35:32]";
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      unknown_edges[signal] = 0;
      most_bits[signal] = 0;
    end
  end

  function integer unknown_bits(input [1023:0] value, input integer width);
    integer position;
    begin
      unknown_bits = 0;
      for (position = 0; position < width; position = position + 1) begin
        if (value[position] !== 1'b0 && value[position] !== 1'b1) begin
          unknown_bits = unknown_bits + 1;
        end
      end
    end
  endfunction

  task note(input integer index, input [1023:0] value, input integer width);
    integer bits;
    begin
      bits = unknown_bits(value, width);
      if (bits != 0) begin
        errors = errors + 1;
        if (unknown_edges[index] == 0) begin
          first_edge[index] = core_edges;
        end
        unknown_edges[index] = unknown_edges[index] + 1;
        last_edge[index] = core_edges;
        if (bits > most_bits[index]) begin
          most_bits[index] = bits;
        end
      end
    end
  endtask

  // every output at each falling edge of clk_core once checking starts
  always @(negedge clk_core) begin
    if (checking) begin
      checked = checked + 1;
      note(0, gb_ready, 1);
      note(1, irc_req_ready, 8);
      note(3, irc_tbl_valid, 8);
      note(8, irc_tbl_slot, 32);
      note(10, scan_out[31:0], 32);
      note(11, scan_out[35:32], 4);
    end
    if (burst_checking) begin
      note(2, irc_rsp_valid, 8);
      note(4, irc_rsp_status, 16);
      note(6, irc_rsp_data, 1024);
      note(7, irc_rsp_slot, 32);
    end
    if (reg_checking) begin
      note(5, reg_ack, 1);
      note(9, reg_rdata, 32);
    end
  end

  // the flops start unknown, so the registered outputs must too
  initial begin : start_state
    integer count;
    #100;
    count = unknown_bits(gb_ready, 1) + unknown_bits(irc_req_ready, 8) + unknown_bits(irc_rsp_valid, 8)
            + unknown_bits(irc_tbl_valid, 8) + unknown_bits(irc_rsp_status, 16);
    $display("START %0d output bits unknown before the first edge", count);
  end

  // rst_core_n is first sampled at edge 1 and passes the pin register and each unit's reset register, so the
  // outputs are checked from the fall after edge 3, which holds the values that edge 4 samples
  initial begin
    wait (core_edges == 3);
    @(negedge clk_core);
    checking = 1'b1;
  end

  // The IRC ports let bursts in flight finish during a core reset and clear their burst registers 19 edges
  // after its first sample, so the burst outputs are checked from the values that edge 21 samples.
  initial begin
    wait (core_edges == 20);
    @(negedge clk_core);
    burst_checking = 1'b1;
  end

  // The register port's flops reset at the first clk_reg edge. rst_reg_n is held for five clk_reg cycles, longer
  // than rst_core_n, because the interface asks for at least four.
  initial begin
    wait (reg_edges == 2);
    @(negedge clk_core);
    reg_checking = 1'b1;
    wait (reg_edges == 5);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  end

  task cycles(input integer count);
    repeat (count) @(negedge clk_core);
  endtask

  task register_read(input [7:0] address);
    integer waited;
    begin
      @(negedge clk_reg);
      reg_addr = address;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 40) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("ERROR no reg_ack for address %h", address);
        errors = errors + 1;
      end
      $display("READ %h = %h at edge %0d", address, reg_rdata, core_edges);
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 40) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
    end
  endtask

  integer k;

  initial begin
    if (!$value$plusargs("cycled=%d", cycled) || !$value$plusargs("bad=%d", bad)) begin
      $display("ERROR missing +cycled or +bad");
      $finish;
    end

    // power-up with the clocks running, everything in reset and isolated
    cycles(40);
    rst_core_n = 1'b1;

    // partitions brought up in turn
    for (k = 0; k < 8; k = k + 1) begin
      cycles(32);
      pwr_rst_n[k] = 1'b1;
      cycles(1);
      pwr_iso[k] = 1'b0;
    end
    cycles(20);
    register_read(8'h20);

    // power cycle of one partition
    $display("POWER DOWN partition %0d at edge %0d", cycled, core_edges);
    pwr_iso[cycled] = 1'b1;
    cycles(2);
    pwr_rst_n[cycled] = 1'b0;
    rail_off;
    fork
      begin
        cycles(50);
        if (bad != 0) begin
          $display("BAD clamp of partition %0d released with its rail off, at edge %0d", cycled, core_edges);
          pwr_iso[cycled] = 1'b0;
        end
        cycles(50);
      end
      begin
        cycles(10);
        register_read(8'h10);
      end
    join
    rail_on;
    $display("POWER UP partition %0d at edge %0d", cycled, core_edges);
    cycles(32);
    pwr_rst_n[cycled] = 1'b1;
    cycles(1);
    pwr_iso[cycled] = 1'b0;
    cycles(40);
    register_read(8'h10);
    cycles(10);

    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      if (unknown_edges[signal] != 0) begin
        $display("X  %0s  unknown at %0d edges, first %0d, last %0d, up to %0d bits", signal_name[signal],
                 unknown_edges[signal], first_edge[signal], last_edge[signal], most_bits[signal]);
      end
    end
    $display("DONE %0d edges checked, %0d unknown", checked, errors);
    $finish;
  end

endmodule
