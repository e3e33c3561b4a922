module cov_mac (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,
  input  wire         head_valid,
  input  wire         head_first,
  input  wire         head_take,
  input  wire [255:0] head_data,
  output wire         pop,
  input  wire         beat_sub_first,
  input  wire         beat_sub_last,
  input  wire         beat_edge,
  input  wire [2:0]   beat_prb,
  input  wire         beat_sym0,
  input  wire         beat_slot_last,
  input  wire [2:0]   seq_prbs0,
  input  wire [2:0]   seq_prbs1,
  input  wire [5:0]   seq_groups,
  input  wire [11:0]  seq_decay0,
  input  wire [11:0]  seq_decay1,
  input  wire [3:0]   seq_shift,
  output reg          slot_done,
  output reg  [2:0]   slot_prbs0,
  output reg  [2:0]   slot_prbs1,
  output reg  [5:0]   slot_groups,
  output reg  [11:0]  slot_decay0,
  output reg  [11:0]  slot_decay1,
  output reg  [3:0]   slot_shift,
  output wire [3:0]   flush_quads,
  input  wire         fit_rd_en,
  input  wire [7:0]   fit_rd_addr,
  output reg          fit_rd_valid,
  output wire [63:0]  fit_rd_data0,
  output wire [63:0]  fit_rd_data1,
  input  wire         fit_banks_free
);

  // beat issue, one quad a cycle for nine cycles
  reg       issuing;
  reg [3:0] quad;
  reg       banks_busy;

  wire mac_free = ~issuing | (quad == 4'd8);
  wire first_held = head_first & banks_busy;
  wire load = head_valid & head_take & mac_free & ~first_held;

  assign pop = head_valid & (~head_take | (mac_free & ~first_held));

  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      quad <= 4'd0;
    end else if (load) begin
      issuing <= 1'b1;
      quad <= 4'd0;
    end else if (issuing) begin
      issuing <= (quad != 4'd8);
      quad <= quad + 4'd1;
    end
  end

  // the banks belong to the fitter from the slot's last beat until it lets go
  always @(posedge clk) begin
    if (!rst_n) begin
      banks_busy <= 1'b0;
    end else if (fit_banks_free) begin
      banks_busy <= 1'b0;
    end else if (issuing & (quad == 4'd0) & beat_slot_last) begin
      banks_busy <= 1'b1;
    end
  end

  wire         beat_clk;
  reg  [255:0] beat;

  clk_gate u_beat_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load),
    .test_en(test_en),
    .gclk(beat_clk)
  );

  always @(posedge beat_clk) begin
    beat <= head_data;
  end

  // ports (a, b) of the four pairs of a quad, {b, a} per lane with lane 3 first
  function [23:0] quad_ports;
    input [3:0] index;
    begin
      case (index)
        4'd0: quad_ports = {3'd3, 3'd0, 3'd2, 3'd0, 3'd1, 3'd0, 3'd0, 3'd0};
        4'd1: quad_ports = {3'd7, 3'd0, 3'd6, 3'd0, 3'd5, 3'd0, 3'd4, 3'd0};
        4'd2: quad_ports = {3'd4, 3'd1, 3'd3, 3'd1, 3'd2, 3'd1, 3'd1, 3'd1};
        4'd3: quad_ports = {3'd2, 3'd2, 3'd7, 3'd1, 3'd6, 3'd1, 3'd5, 3'd1};
        4'd4: quad_ports = {3'd6, 3'd2, 3'd5, 3'd2, 3'd4, 3'd2, 3'd3, 3'd2};
        4'd5: quad_ports = {3'd5, 3'd3, 3'd4, 3'd3, 3'd3, 3'd3, 3'd7, 3'd2};
        4'd6: quad_ports = {3'd5, 3'd4, 3'd4, 3'd4, 3'd7, 3'd3, 3'd6, 3'd3};
        4'd7: quad_ports = {3'd6, 3'd5, 3'd5, 3'd5, 3'd7, 3'd4, 3'd6, 3'd4};
        default: quad_ports = {3'd7, 3'd7, 3'd7, 3'd6, 3'd6, 3'd6, 3'd7, 3'd5};
      endcase
    end
  endfunction

  wire [23:0] ports = quad_ports(quad);
  reg [127:0] port_a;
  reg [127:0] port_b;
  integer     j;

  always @(*) begin
    for (j = 0; j < 4; j = j + 1) begin
      port_a[32 * j +: 32] = beat[32 * ports[6 * j +: 3] +: 32];
      port_b[32 * j +: 32] = beat[32 * ports[6 * j + 3 +: 3] +: 32];
    end
  end

  // four conjugate products, three register stages, the last one adding the ring head
  wire [223:0] next_head;
  wire [111:0] acc_i_sum;
  wire [111:0] acc_i_carry;
  wire [3:0]   acc_i_cin;
  wire [111:0] acc_q_sum;
  wire [111:0] acc_q_carry;
  wire [3:0]   acc_q_cin;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      cov_cmul u_cmul (
        .clk(clk),
        .ia(port_a[32 * lane + 15:32 * lane]),
        .qa(port_a[32 * lane + 31:32 * lane + 16]),
        .ib(port_b[32 * lane + 15:32 * lane]),
        .qb(port_b[32 * lane + 31:32 * lane + 16]),
        .head_i(next_head[56 * lane + 27:56 * lane]),
        .head_q(next_head[56 * lane + 55:56 * lane + 28]),
        .acc_i_sum(acc_i_sum[28 * lane + 27:28 * lane]),
        .acc_i_carry(acc_i_carry[28 * lane + 27:28 * lane]),
        .acc_i_cin(acc_i_cin[lane]),
        .acc_q_sum(acc_q_sum[28 * lane + 27:28 * lane]),
        .acc_q_carry(acc_q_carry[28 * lane + 27:28 * lane]),
        .acc_q_cin(acc_q_cin[lane])
      );
    end
  endgenerate

  // control alongside the product stages
  reg [2:0] stage_valid;
  reg [3:0] stage_quad [0:2];
  reg [1:0] stage_clear;
  reg [2:0] stage_last;
  reg [2:0] stage_edge;
  reg [2:0] stage_prb [0:2];
  reg [2:0] stage_sym0;
  reg [2:0] stage_slot_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], issuing};
    end
  end

  always @(posedge clk) begin
    stage_quad[0] <= quad;
    stage_quad[1] <= stage_quad[0];
    stage_quad[2] <= stage_quad[1];
    stage_prb[0] <= beat_prb;
    stage_prb[1] <= stage_prb[0];
    stage_prb[2] <= stage_prb[1];
    stage_clear <= {stage_clear[0], beat_sub_first};
    stage_last <= {stage_last[1:0], beat_sub_last};
    stage_edge <= {stage_edge[1:0], beat_edge};
    stage_sym0 <= {stage_sym0[1:0], beat_sym0};
    stage_slot_last <= {stage_slot_last[1:0], beat_slot_last};
  end

  wire advance = stage_valid[2];
  wire prb_end = advance & stage_last[2];
  wire flush_start = prb_end & (stage_quad[2] == 4'd8);
  wire slot_end = flush_start & stage_slot_last[2];

  wire [223:0] quad_sum;

  cov_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .advance(advance),
    .next_clear(stage_clear[1]),
    .next_head(next_head),
    .acc_i_sum(acc_i_sum),
    .acc_i_carry(acc_i_carry),
    .acc_i_cin(acc_i_cin),
    .acc_q_sum(acc_q_sum),
    .acc_q_carry(acc_q_carry),
    .acc_q_cin(acc_q_cin),
    .quad_sum(quad_sum)
  );

  // flush and banks
  wire        bank0_ce;
  wire        bank0_we;
  wire        bank1_ce;
  wire        bank1_we;
  wire [7:0]  bank_addr;
  wire [63:0] bank_wdata;
  wire [63:0] bank0_rdata;
  wire [63:0] bank1_rdata;

  cov_flush u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .load(prb_end),
    .load_quad(quad_sum),
    .start(flush_start),
    .start_edge(stage_edge[2]),
    .start_prb(stage_prb[2]),
    .start_sym0(stage_sym0[2]),
    .start_final(stage_slot_last[2]),
    .fit_rd_en(fit_rd_en),
    .fit_rd_addr(fit_rd_addr),
    .bank0_ce(bank0_ce),
    .bank0_we(bank0_we),
    .bank1_ce(bank1_ce),
    .bank1_we(bank1_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank0_rdata(bank0_rdata),
    .bank1_rdata(bank1_rdata),
    .flush_quads(flush_quads)
  );

  sram_256x64 u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .ce(bank0_ce),
    .we(bank0_we),
    .addr(bank_addr),
    .wdata(bank_wdata),
    .rvalid(),
    .rdata(bank0_rdata)
  );

  sram_256x64 u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .ce(bank1_ce),
    .we(bank1_we),
    .addr(bank_addr),
    .wdata(bank_wdata),
    .rvalid(),
    .rdata(bank1_rdata)
  );

  // fitter read port, fixed latency of the wrapper
  reg fit_rd_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      fit_rd_pipe <= 1'b0;
      fit_rd_valid <= 1'b0;
    end else begin
      fit_rd_pipe <= fit_rd_en;
      fit_rd_valid <= fit_rd_pipe;
    end
  end

  assign fit_rd_data0 = bank0_rdata;
  assign fit_rd_data1 = bank1_rdata;

  // slot completion and the configuration the fitter works from
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= 1'b0;
      slot_prbs0 <= 3'd0;
      slot_prbs1 <= 3'd0;
      slot_groups <= 6'd0;
      slot_decay0 <= 12'd0;
      slot_decay1 <= 12'd0;
      slot_shift <= 4'd0;
    end else begin
      slot_done <= slot_end;
      if (slot_end) begin
        slot_prbs0 <= seq_prbs0;
        slot_prbs1 <= seq_prbs1;
        slot_groups <= seq_groups;
        slot_decay0 <= seq_decay0;
        slot_decay1 <= seq_decay1;
        slot_shift <= seq_shift;
      end
    end
  end

endmodule
