module clie_part (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  input  wire         smp_valid,
  input  wire         smp_first,
  input  wire [255:0] smp_data,
  output wire [2:0]   smp_credit,
  input  wire [3:0]   cfg_symbols,
  input  wire [2:0]   cfg_prbs0,
  input  wire [2:0]   cfg_prbs1,
  input  wire [5:0]   cfg_groups,
  input  wire [11:0]  cfg_decay0,
  input  wire [11:0]  cfg_decay1,
  input  wire [3:0]   cfg_shift,
  input  wire         rd_req_valid,
  input  wire [5:0]   rd_req_group,
  output wire         rd_req_ready,
  output wire         rd_rsp_valid,
  output wire [127:0] rd_rsp_data,
  output wire         rd_rsp_miss,
  output wire [3:0]   rd_rsp_slot,
  output wire         sts_valid,
  output wire [3:0]   sts_slot,
  output wire [10:0]  sts_refresh,
  output wire [3:0]   sts_shift
);

  `include "clie_lanes.vh"

  // the flow stitches the chains, test_mode has no use inside the partition
  assign scan_out = 4'd0;

  // partition reset
  // rst_n comes across the spine late in the cycle and is registered at the pin before it fans out. Every
  // reset is synchronous and lasts at least 32 cycles, which absorbs the extra edge.
  reg unit_rst_n;

  always @(posedge clk_core) begin
    unit_rst_n <= rst_n;
  end

  wire         head_valid;
  wire         head_first;
  wire [255:0] head_data;
  wire         head_take;
  wire         pop;

  smp_fifo u_smp_fifo (
    .clk(clk_core),
    .rst_n(unit_rst_n),
    .test_en(scan_en),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_data(head_data),
    .smp_credit(smp_credit)
  );

  wire        beat_sub_first;
  wire        beat_sub_last;
  wire        beat_edge;
  wire [2:0]  beat_prb;
  wire        beat_sym0;
  wire        beat_slot_last;
  wire [2:0]  seq_prbs0;
  wire [2:0]  seq_prbs1;
  wire [5:0]  seq_groups;
  wire [11:0] seq_decay0;
  wire [11:0] seq_decay1;
  wire [3:0]  seq_shift;

  slot_seq u_slot_seq (
    .clk(clk_core),
    .rst_n(unit_rst_n),
    .pop(pop),
    .head_first(head_first),
    .head_take(head_take),
    .cfg_symbols(cfg_symbols),
    .cfg_prbs0(cfg_prbs0),
    .cfg_prbs1(cfg_prbs1),
    .cfg_groups(cfg_groups),
    .cfg_decay0(cfg_decay0),
    .cfg_decay1(cfg_decay1),
    .cfg_shift(cfg_shift),
    .beat_sub_first(beat_sub_first),
    .beat_sub_last(beat_sub_last),
    .beat_edge(beat_edge),
    .beat_prb(beat_prb),
    .beat_sym0(beat_sym0),
    .beat_slot_last(beat_slot_last),
    .seq_prbs0(seq_prbs0),
    .seq_prbs1(seq_prbs1),
    .seq_groups(seq_groups),
    .seq_decay0(seq_decay0),
    .seq_decay1(seq_decay1),
    .seq_shift(seq_shift)
  );

  wire [1:0]          fit_start;
  wire                fit_void;
  wire                fit_early;
  wire                void_done;
  wire [2:0]          fit_prbs0;
  wire [2:0]          fit_prbs1;
  wire [11:0]         fit_decay0;
  wire [11:0]         fit_decay1;
  wire [5:0]          fit_groups;
  wire [3:0]          fit_shift;
  wire [7:0]          close_quads;
  wire [1:0]          fit_rd_en;
  wire [15:0]         fit_rd_addr;
  wire [1:0]          fit_rd_valid;
  wire [127:0]        fit_rd_data;
  wire [1:0]          fit_banks_free;
  wire                refs_taken;
  wire                tbl_start;
  wire [5:0]          tbl_groups;
  wire [3:0]          tbl_shift;
  wire [LANES-1:0]    lane_valid;
  wire [32*LANES-1:0] lane_data;
  wire                tbl_last;

  cov_mac u_cov_mac (
    .clk(clk_core),
    .rst_n(unit_rst_n),
    .test_en(scan_en),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_take(head_take),
    .head_data(head_data),
    .pop(pop),
    .beat_sub_first(beat_sub_first),
    .beat_sub_last(beat_sub_last),
    .beat_edge(beat_edge),
    .beat_prb(beat_prb),
    .beat_sym0(beat_sym0),
    .beat_slot_last(beat_slot_last),
    .seq_prbs0(seq_prbs0),
    .seq_prbs1(seq_prbs1),
    .seq_groups(seq_groups),
    .seq_decay0(seq_decay0),
    .seq_decay1(seq_decay1),
    .seq_shift(seq_shift),
    .cfg_symbols(cfg_symbols),
    .tbl_done(tbl_last),
    .void_done(void_done),
    .fit_start(fit_start),
    .fit_void(fit_void),
    .fit_early(fit_early),
    .fit_prbs0(fit_prbs0),
    .fit_prbs1(fit_prbs1),
    .fit_decay0(fit_decay0),
    .fit_decay1(fit_decay1),
    .fit_groups(fit_groups),
    .fit_shift(fit_shift),
    .close_quads(close_quads),
    .fit_rd_en(fit_rd_en),
    .fit_rd_addr(fit_rd_addr),
    .fit_rd_valid(fit_rd_valid),
    .fit_rd_data(fit_rd_data),
    .fit_banks_free(fit_banks_free),
    .refs_taken(refs_taken)
  );

  cov_interp #(
    .LANES(LANES)
  ) u_cov_interp (
    .clk(clk_core),
    .rst_n(unit_rst_n),
    .test_en(scan_en),
    .fit_start(fit_start),
    .fit_void(fit_void),
    .fit_early(fit_early),
    .void_done(void_done),
    .fit_prbs0(fit_prbs0),
    .fit_prbs1(fit_prbs1),
    .fit_decay0(fit_decay0),
    .fit_decay1(fit_decay1),
    .fit_groups(fit_groups),
    .fit_shift(fit_shift),
    .close_quads(close_quads),
    .fit_rd_en(fit_rd_en),
    .fit_rd_addr(fit_rd_addr),
    .fit_rd_valid(fit_rd_valid),
    .fit_rd_data(fit_rd_data),
    .fit_banks_free(fit_banks_free),
    .refs_taken(refs_taken),
    .tbl_start(tbl_start),
    .tbl_groups(tbl_groups),
    .tbl_shift(tbl_shift),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .tbl_last(tbl_last)
  );

  table_ctrl #(
    .LANES(LANES)
  ) u_table_ctrl (
    .clk(clk_core),
    .rst_n(unit_rst_n),
    .test_en(scan_en),
    .tbl_start(tbl_start),
    .tbl_groups(tbl_groups),
    .tbl_shift(tbl_shift),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .tbl_last(tbl_last),
    .rd_req_valid(rd_req_valid),
    .rd_req_group(rd_req_group),
    .rd_req_ready(rd_req_ready),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_miss(rd_rsp_miss),
    .rd_rsp_slot(rd_rsp_slot),
    .sts_valid(sts_valid),
    .sts_slot(sts_slot),
    .sts_refresh(sts_refresh),
    .sts_shift(sts_shift)
  );

endmodule
