module cov_interp #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  test_en,

  input  wire [1:0]            fit_start,
  input  wire                  fit_void,
  input  wire                  fit_early,
  output wire                  void_done,
  input  wire [2:0]            fit_prbs0,
  input  wire [2:0]            fit_prbs1,
  input  wire [11:0]           fit_decay0,
  input  wire [11:0]           fit_decay1,
  input  wire [5:0]            fit_groups,
  input  wire [3:0]            fit_shift,
  input  wire [7:0]            close_quads,
  output wire [1:0]            fit_rd_en,
  output wire [15:0]           fit_rd_addr,
  input  wire [1:0]            fit_rd_valid,
  input  wire [127:0]          fit_rd_data,
  output wire [1:0]            fit_banks_free,
  output wire                  refs_taken,

  output wire                  tbl_start,
  output wire [5:0]            tbl_groups,
  output wire [3:0]            tbl_shift,
  output wire [LANES-1:0]      lane_valid,
  output wire [32*LANES-1:0]   lane_data,
  output wire                  tbl_last
);

  wire [17:0]  buf_busy;
  wire [1:0]   buf_claim;
  wire [7:0]   buf_claim_quad;
  wire [5:0]   table_groups;
  wire [3:0]   table_shift;
  wire         ref_fetch;
  wire [1:0]   ref_used;
  wire         ref_rd_en;
  wire [7:0]   ref_rd_addr;
  wire         ref_rd_valid;
  wire [1:0]   stream_rd_en;
  wire [15:0]  stream_rd_addr;
  wire [1:0]   slope_we;
  wire [11:0]  slope_addr;
  wire [25:0]  slope_data;

  decay_fit #(
    .LANES(LANES)
  ) u_fit (
    .clk(clk),
    .rst_n(rst_n),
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
    .fit_rd_en(stream_rd_en),
    .fit_rd_addr(stream_rd_addr),
    .fit_rd_valid(fit_rd_valid & ~{2{ref_rd_valid}}),
    .fit_rd_data(fit_rd_data),
    .fit_banks_free(fit_banks_free),
    .buf_busy(buf_busy),
    .buf_claim(buf_claim),
    .buf_claim_quad(buf_claim_quad),
    .table_groups(table_groups),
    .table_shift(table_shift),
    .ref_fetch(ref_fetch),
    .ref_used(ref_used),
    .slope_we(slope_we),
    .slope_addr(slope_addr),
    .slope_data(slope_data)
  );

  interp_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .table_groups(table_groups),
    .table_shift(table_shift),
    .buf_busy(buf_busy),
    .void_done(void_done),
    .buf_claim(buf_claim),
    .buf_claim_quad(buf_claim_quad),
    .ref_used(ref_used),
    .ref_fetch(ref_fetch),
    .ref_rd_en(ref_rd_en),
    .ref_rd_addr(ref_rd_addr),
    .ref_rd_valid(ref_rd_valid),
    .ref_rd_data(fit_rd_data),
    .refs_taken(refs_taken),
    .slope_we(slope_we),
    .slope_addr(slope_addr),
    .slope_data(slope_data),
    .tbl_start(tbl_start),
    .tbl_groups(tbl_groups),
    .tbl_shift(tbl_shift),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .tbl_last(tbl_last)
  );

  // a reference fetch reads both banks in a cycle the fitter leaves free
  assign fit_rd_en = stream_rd_en | {2{ref_rd_en}};
  assign fit_rd_addr = ref_rd_en ? {ref_rd_addr, ref_rd_addr} : stream_rd_addr;

endmodule
