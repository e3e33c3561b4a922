module table_ctrl #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                test_en,
  input  wire                tbl_start,
  input  wire [5:0]          tbl_groups,
  input  wire [3:0]          tbl_shift,
  input  wire [LANES-1:0]    lane_valid,
  input  wire [32*LANES-1:0] lane_data,
  input  wire                tbl_last,
  input  wire                rd_req_valid,
  input  wire [5:0]          rd_req_group,
  output reg                 rd_req_ready,
  output wire                rd_rsp_valid,
  output wire [127:0]        rd_rsp_data,
  output wire                rd_rsp_miss,
  output wire [3:0]          rd_rsp_slot,
  output reg                 sts_valid,
  output reg  [3:0]          sts_slot,
  output reg  [10:0]         sts_refresh,
  output reg  [3:0]          sts_shift
);

  reg          served_table;
  reg  [5:0]   served_groups;

  wire [3:0]   bank_write;
  wire [7:0]   write_addr;
  wire [127:0] write_data;
  wire         write_done;
  wire [5:0]   write_groups;
  wire [3:0]   write_shift;
  wire [10:0]  refresh_cycles;

  wire [3:0]   bank_read;
  wire [7:0]   read_addr;
  wire [3:0]   bank_rvalid;
  wire [511:0] bank_rdata;

  table_writer #(
    .LANES(LANES)
  ) u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .back_table(~served_table),
    .tbl_start(tbl_start),
    .tbl_groups(tbl_groups),
    .tbl_shift(tbl_shift),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .tbl_last(tbl_last),
    .wr_bank(bank_write),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .wr_done(write_done),
    .groups(write_groups),
    .shift(write_shift),
    .refresh_cycles(refresh_cycles)
  );

  // swap and status
  // After reset table B counts as served (with no groups, so every read misses) and the first
  // refresh therefore lands in table A.
  always @(posedge clk) begin
    if (!rst_n) begin
      served_table <= 1'b1;
      served_groups <= 6'd0;
      sts_valid <= 1'b0;
      sts_slot <= 4'd0;
      sts_refresh <= 11'd0;
      sts_shift <= 4'd0;
      rd_req_ready <= 1'b0;
    end else begin
      rd_req_ready <= sts_valid;
      if (write_done) begin
        served_table <= ~served_table;
        served_groups <= write_groups;
        sts_valid <= 1'b1;
        sts_slot <= sts_slot + 4'd1;
        sts_refresh <= refresh_cycles;
        sts_shift <= write_shift;
      end
    end
  end

  table_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .rd_req_valid(rd_req_valid),
    .rd_req_group(rd_req_group),
    .served_table(served_table),
    .served_groups(served_groups),
    .served_slot(sts_slot),
    .read_bank(bank_read),
    .read_addr(read_addr),
    .bank_rvalid(bank_rvalid),
    .bank_rdata(bank_rdata),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_miss(rd_rsp_miss),
    .rd_rsp_slot(rd_rsp_slot)
  );

  // table banks
  // The writer reaches only the back table and the reader only the table latched for its burst,
  // which keeps reads and writes on different banks. A burst that began before a swap reads the
  // old table for up to eight more edges. The next refresh cannot start within nine cycles of a
  // swap, and its first write trails its first value by two edges or more, which keeps it clear
  // of that burst.
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      sram_256x128 u_sram (
        .clk(clk),
        .rst_n(rst_n),
        .test_en(test_en),
        .ce(bank_read[bank] | bank_write[bank]),
        .we(bank_write[bank]),
        .addr(bank_write[bank] ? write_addr : read_addr),
        .wdata(write_data),
        .rvalid(bank_rvalid[bank]),
        .rdata(bank_rdata[128*bank +: 128])
      );
    end
  endgenerate

endmodule
