module cov_interp #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire                  slot_done,
  input  wire [2:0]            slot_prbs0,
  input  wire [2:0]            slot_prbs1,
  input  wire [5:0]            slot_groups,
  input  wire [11:0]           slot_decay0,
  input  wire [11:0]           slot_decay1,
  input  wire [3:0]            slot_shift,
  input  wire [3:0]            flush_quads,
  output wire                  fit_rd_en,
  output wire [7:0]            fit_rd_addr,
  input  wire                  fit_rd_valid,
  input  wire [63:0]           fit_rd_data0,
  input  wire [63:0]           fit_rd_data1,
  output wire                  fit_banks_free,

  output wire                  tbl_start,
  output wire [5:0]            tbl_groups,
  output wire [LANES-1:0]      lane_valid,
  output wire [32*LANES-1:0]   lane_data,
  output wire                  tbl_last
);

  wire [1:0]  buf_busy;
  wire        buf_claim;
  wire        buf_claim_index;
  wire        ref_we0;
  wire        ref_we1;
  wire [2:0]  ref_addr;
  wire [63:0] ref_data0;
  wire [63:0] ref_data1;
  wire        slope_we;
  wire [2:0]  slope_addr;
  wire [12:0] slope_data0;
  wire [12:0] slope_data1;

  decay_fit u_fit (
    .clk(clk),
    .rst_n(rst_n),
    .slot_done(slot_done),
    .slot_prbs0(slot_prbs0),
    .slot_prbs1(slot_prbs1),
    .slot_decay0(slot_decay0),
    .slot_decay1(slot_decay1),
    .flush_quads(flush_quads),
    .fit_rd_en(fit_rd_en),
    .fit_rd_addr(fit_rd_addr),
    .fit_rd_valid(fit_rd_valid),
    .fit_rd_data0(fit_rd_data0),
    .fit_rd_data1(fit_rd_data1),
    .fit_banks_free(fit_banks_free),
    .buf_busy(buf_busy),
    .buf_claim(buf_claim),
    .buf_claim_index(buf_claim_index),
    .ref_we0(ref_we0),
    .ref_we1(ref_we1),
    .ref_addr(ref_addr),
    .ref_data0(ref_data0),
    .ref_data1(ref_data1),
    .slope_we(slope_we),
    .slope_addr(slope_addr),
    .slope_data0(slope_data0),
    .slope_data1(slope_data1)
  );

  interp_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .slot_groups(slot_groups),
    .slot_shift(slot_shift),
    .buf_busy(buf_busy),
    .buf_claim(buf_claim),
    .buf_claim_index(buf_claim_index),
    .ref_we0(ref_we0),
    .ref_we1(ref_we1),
    .ref_addr(ref_addr),
    .ref_data0(ref_data0),
    .ref_data1(ref_data1),
    .slope_we(slope_we),
    .slope_addr(slope_addr),
    .slope_data0(slope_data0),
    .slope_data1(slope_data1),
    .tbl_start(tbl_start),
    .tbl_groups(tbl_groups),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .tbl_last(tbl_last)
  );

endmodule
