module clie_top (
  input  wire          clk_core,
  input  wire          clk_reg,
  input  wire          scan_clk,
  input  wire          rst_core_n,
  input  wire          rst_reg_n,
  input  wire          test_mode,
  input  wire          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [35:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [35:0]   scan_out,
  input  wire          gb_valid,
  output wire          gb_ready,
  input  wire [255:0]  gb_data,
  input  wire [2:0]    gb_tag,
  input  wire [7:0]    irc_req_valid,
  input  wire [47:0]   irc_req_group,
  output wire [7:0]    irc_req_ready,
  output wire [7:0]    irc_rsp_valid,
  output wire [1023:0] irc_rsp_data,
  output wire [15:0]   irc_rsp_status,
  output wire [31:0]   irc_rsp_slot,
  output wire [7:0]    irc_tbl_valid,
  output wire [31:0]   irc_tbl_slot,
  input  wire          reg_req,
  output wire          reg_ack,
  input  wire          reg_write,
  input  wire [7:0]    reg_addr,
  input  wire [31:0]   reg_wdata,
  output wire [31:0]   reg_rdata,
  input  wire [7:0]    pwr_iso,
  input  wire [7:0]    pwr_rst_n
);

  localparam CLAMP_WIDTH = 162;

  wire core_clk;
  wire reg_clk;

  // clock tree roots
  clk_mux u_core_clk_mux (
    .clk_func(clk_core),
    .clk_test(scan_clk),
    .sel_test(test_mode),
    .clk_out(core_clk)
  );

  clk_mux u_reg_clk_mux (
    .clk_func(clk_reg),
    .clk_test(scan_clk),
    .sel_test(test_mode),
    .clk_out(reg_clk)
  );

  // power control
  wire       core_reset_n;
  wire [7:0] part_rst_n;
  wire [7:0] clamp_pass;
  wire [7:0] isolated;
  wire [7:0] in_reset;
  wire [7:0] carrier_hold;
  wire [7:0] carrier_reset;
  wire       irc_clear_n;
  wire [7:0] carrier_up;

  pwr_ctl u_pwr (
    .clk(core_clk),
    .rst_core_n(rst_core_n),
    .pwr_iso(pwr_iso),
    .pwr_rst_n(pwr_rst_n),
    .core_reset_n(core_reset_n),
    .part_rst_n(part_rst_n),
    .clamp_pass(clamp_pass),
    .isolated(isolated),
    .in_reset(in_reset),
    .carrier_hold(carrier_hold),
    .carrier_reset(carrier_reset),
    .carrier_up(carrier_up),
    .irc_clear_n(irc_clear_n)
  );

  // register port
  wire        req_level;
  wire        hold_write;
  wire [7:0]  hold_addr;
  wire [31:0] hold_wdata;
  wire        ack_level;
  wire        cfg_access;
  wire        cfg_write;
  wire [7:0]  cfg_addr;
  wire [31:0] cfg_wdata;
  wire [31:0] cfg_rdata;

  reg_port_reg u_reg_side (
    .clk(reg_clk),
    .rst_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_level(ack_level),
    .core_rdata(cfg_rdata)
  );

  reg_port_core u_core_side (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .req_level(req_level),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_level(ack_level),
    .access(cfg_access),
    .write(cfg_write),
    .addr(cfg_addr),
    .wdata(cfg_wdata)
  );

  // configuration and status registers
  wire [7:0]  cfg_usable;
  wire [7:0]  cfg_framed;
  wire [31:0] cfg_symbols;
  wire [23:0] cfg_prbs0;
  wire [23:0] cfg_prbs1;
  wire [47:0] cfg_groups;
  wire [95:0] cfg_decay0;
  wire [95:0] cfg_decay1;
  wire [31:0] cfg_shift;
  wire [7:0]  in_step;
  wire [87:0] tbl_refresh;
  wire [31:0] tbl_shift;
  wire [7:0]  carrier_align;

  cfg_regs u_cfg (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .access(cfg_access),
    .write(cfg_write),
    .addr(cfg_addr),
    .wdata(cfg_wdata),
    .rdata(cfg_rdata),
    .tbl_valid(irc_tbl_valid),
    .tbl_slot(irc_tbl_slot),
    .tbl_shift(tbl_shift),
    .tbl_refresh(tbl_refresh),
    .isolated(isolated),
    .in_reset(in_reset),
    .in_step(in_step),
    .cfg_usable(cfg_usable),
    .cfg_framed(cfg_framed),
    .cfg_symbols(cfg_symbols),
    .cfg_prbs0(cfg_prbs0),
    .cfg_prbs1(cfg_prbs1),
    .cfg_groups(cfg_groups),
    .cfg_decay0(cfg_decay0),
    .cfg_decay1(cfg_decay1),
    .cfg_shift(cfg_shift),
    .carrier_align(carrier_align)
  );

  // guard ingress
  wire [23:0]  clamp_credit;
  wire [7:0]   bc_target;
  wire         bc_first;
  wire [255:0] bc_data;
  wire [43:0]  bc_cfg;

  guard_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .gb_valid(gb_valid),
    .gb_ready(gb_ready),
    .gb_data(gb_data),
    .gb_tag(gb_tag),
    .carrier_hold(carrier_hold),
    .carrier_reset(carrier_reset),
    .cfg_usable(cfg_usable),
    .cfg_framed(cfg_framed),
    .cfg_symbols(cfg_symbols),
    .cfg_prbs0(cfg_prbs0),
    .cfg_prbs1(cfg_prbs1),
    .cfg_groups(cfg_groups),
    .cfg_decay0(cfg_decay0),
    .cfg_decay1(cfg_decay1),
    .cfg_shift(cfg_shift),
    .credit_return(clamp_credit),
    .carrier_align(carrier_align),
    .in_step(in_step),
    .bc_target(bc_target),
    .bc_first(bc_first),
    .bc_data(bc_data),
    .bc_cfg(bc_cfg)
  );

  // partition inputs
  wire [7:0]    stage_valid;
  wire [7:0]    stage_first;
  wire [2047:0] stage_data;
  wire [31:0]   stage_symbols;
  wire [23:0]   stage_prbs0;
  wire [23:0]   stage_prbs1;
  wire [47:0]   stage_groups;
  wire [95:0]   stage_decay0;
  wire [95:0]   stage_decay1;
  wire [31:0]   stage_shift;
  wire [7:0]    part_req_valid;
  wire [47:0]   part_req_group;

  // partition outputs, before and after the clamps
  wire [31:0]   part_scan_out;
  wire [23:0]   part_credit;
  wire [7:0]    part_req_ready;
  wire [7:0]    part_rsp_valid;
  wire [1023:0] part_rsp_data;
  wire [7:0]    part_rsp_miss;
  wire [31:0]   part_rsp_slot;
  wire [7:0]    part_sts_valid;
  wire [31:0]   part_sts_slot;
  wire [31:0]   part_sts_shift;
  wire [87:0]   part_sts_refresh;

  wire [31:0]   clamp_scan_out;
  wire [7:0]    clamp_req_ready;
  wire [7:0]    clamp_rsp_valid;
  wire [1023:0] clamp_rsp_data;
  wire [7:0]    clamp_rsp_miss;
  wire [31:0]   clamp_rsp_slot;
  wire [7:0]    clamp_sts_valid;
  wire [31:0]   clamp_sts_slot;
  wire [31:0]   clamp_sts_shift;
  wire [87:0]   clamp_sts_refresh;

  // scan stages at the pins
  // every partition chain gains one flop at its scan_in end and one at its scan_out end. They are plain flops on
  // the core tree root, which carries scan_clk in shift, so they must stay out of scan replacement. The top's own
  // chains on bits 35 to 32 are stitched by the flow.
  reg [31:0] scan_in_stage;
  reg [31:0] scan_out_stage;

  always @(posedge core_clk) begin
    scan_in_stage <= scan_in[31:0];
    scan_out_stage <= clamp_scan_out;
  end

  assign scan_out = {4'd0, scan_out_stage};

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : carrier
      smp_stage u_stage (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .select(bc_target[k]),
        .bc_first(bc_first),
        .bc_data(bc_data),
        .bc_cfg(bc_cfg),
        .smp_valid(stage_valid[k]),
        .smp_first(stage_first[k]),
        .smp_data(stage_data[256*k +: 256]),
        .cfg_symbols(stage_symbols[4*k +: 4]),
        .cfg_prbs0(stage_prbs0[3*k +: 3]),
        .cfg_prbs1(stage_prbs1[3*k +: 3]),
        .cfg_groups(stage_groups[6*k +: 6]),
        .cfg_decay0(stage_decay0[12*k +: 12]),
        .cfg_decay1(stage_decay1[12*k +: 12]),
        .cfg_shift(stage_shift[4*k +: 4])
      );

      iso_clamp #(
        .WIDTH(CLAMP_WIDTH)
      ) u_clamp (
        .pass(clamp_pass[k]),
        .part_out({part_scan_out[4*k +: 4], part_sts_refresh[11*k +: 11], part_sts_shift[4*k +: 4],
                   part_sts_slot[4*k +: 4], part_sts_valid[k], part_rsp_slot[4*k +: 4], part_rsp_miss[k],
                   part_rsp_data[128*k +: 128], part_rsp_valid[k], part_req_ready[k], part_credit[3*k +: 3]}),
        .clamped({clamp_scan_out[4*k +: 4], clamp_sts_refresh[11*k +: 11], clamp_sts_shift[4*k +: 4],
                  clamp_sts_slot[4*k +: 4], clamp_sts_valid[k], clamp_rsp_slot[4*k +: 4], clamp_rsp_miss[k],
                  clamp_rsp_data[128*k +: 128], clamp_rsp_valid[k], clamp_req_ready[k], clamp_credit[3*k +: 3]})
      );

      irc_port u_irc (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .clear_n(irc_clear_n),
        .port_up(carrier_up[k]),
        .req_valid(irc_req_valid[k]),
        .req_group(irc_req_group[6*k +: 6]),
        .req_ready(irc_req_ready[k]),
        .rsp_valid(irc_rsp_valid[k]),
        .rsp_data(irc_rsp_data[128*k +: 128]),
        .rsp_status(irc_rsp_status[2*k +: 2]),
        .rsp_slot(irc_rsp_slot[4*k +: 4]),
        .tbl_valid(irc_tbl_valid[k]),
        .tbl_slot(irc_tbl_slot[4*k +: 4]),
        .tbl_shift(tbl_shift[4*k +: 4]),
        .tbl_refresh(tbl_refresh[11*k +: 11]),
        .rd_req_valid(part_req_valid[k]),
        .rd_req_group(part_req_group[6*k +: 6]),
        .rd_req_ready(clamp_req_ready[k]),
        .rd_rsp_valid(clamp_rsp_valid[k]),
        .rd_rsp_data(clamp_rsp_data[128*k +: 128]),
        .rd_rsp_miss(clamp_rsp_miss[k]),
        .rd_rsp_slot(clamp_rsp_slot[4*k +: 4]),
        .sts_valid(clamp_sts_valid[k]),
        .sts_slot(clamp_sts_slot[4*k +: 4]),
        .sts_shift(clamp_sts_shift[4*k +: 4]),
        .sts_refresh(clamp_sts_refresh[11*k +: 11])
      );
    end
  endgenerate

  // partitions
  clie_part u_part0 (
    .clk_core(core_clk),
    .rst_n(part_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[3:0]),
    .scan_out(part_scan_out[3:0]),
    .smp_valid(stage_valid[0]),
    .smp_first(stage_first[0]),
    .smp_data(stage_data[255:0]),
    .smp_credit(part_credit[2:0]),
    .cfg_symbols(stage_symbols[3:0]),
    .cfg_prbs0(stage_prbs0[2:0]),
    .cfg_prbs1(stage_prbs1[2:0]),
    .cfg_groups(stage_groups[5:0]),
    .cfg_decay0(stage_decay0[11:0]),
    .cfg_decay1(stage_decay1[11:0]),
    .cfg_shift(stage_shift[3:0]),
    .rd_req_valid(part_req_valid[0]),
    .rd_req_group(part_req_group[5:0]),
    .rd_req_ready(part_req_ready[0]),
    .rd_rsp_valid(part_rsp_valid[0]),
    .rd_rsp_data(part_rsp_data[127:0]),
    .rd_rsp_miss(part_rsp_miss[0]),
    .rd_rsp_slot(part_rsp_slot[3:0]),
    .sts_valid(part_sts_valid[0]),
    .sts_slot(part_sts_slot[3:0]),
    .sts_shift(part_sts_shift[3:0]),
    .sts_refresh(part_sts_refresh[10:0])
  );

  clie_part u_part1 (
    .clk_core(core_clk),
    .rst_n(part_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[7:4]),
    .scan_out(part_scan_out[7:4]),
    .smp_valid(stage_valid[1]),
    .smp_first(stage_first[1]),
    .smp_data(stage_data[511:256]),
    .smp_credit(part_credit[5:3]),
    .cfg_symbols(stage_symbols[7:4]),
    .cfg_prbs0(stage_prbs0[5:3]),
    .cfg_prbs1(stage_prbs1[5:3]),
    .cfg_groups(stage_groups[11:6]),
    .cfg_decay0(stage_decay0[23:12]),
    .cfg_decay1(stage_decay1[23:12]),
    .cfg_shift(stage_shift[7:4]),
    .rd_req_valid(part_req_valid[1]),
    .rd_req_group(part_req_group[11:6]),
    .rd_req_ready(part_req_ready[1]),
    .rd_rsp_valid(part_rsp_valid[1]),
    .rd_rsp_data(part_rsp_data[255:128]),
    .rd_rsp_miss(part_rsp_miss[1]),
    .rd_rsp_slot(part_rsp_slot[7:4]),
    .sts_valid(part_sts_valid[1]),
    .sts_slot(part_sts_slot[7:4]),
    .sts_shift(part_sts_shift[7:4]),
    .sts_refresh(part_sts_refresh[21:11])
  );

  clie_part u_part2 (
    .clk_core(core_clk),
    .rst_n(part_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[11:8]),
    .scan_out(part_scan_out[11:8]),
    .smp_valid(stage_valid[2]),
    .smp_first(stage_first[2]),
    .smp_data(stage_data[767:512]),
    .smp_credit(part_credit[8:6]),
    .cfg_symbols(stage_symbols[11:8]),
    .cfg_prbs0(stage_prbs0[8:6]),
    .cfg_prbs1(stage_prbs1[8:6]),
    .cfg_groups(stage_groups[17:12]),
    .cfg_decay0(stage_decay0[35:24]),
    .cfg_decay1(stage_decay1[35:24]),
    .cfg_shift(stage_shift[11:8]),
    .rd_req_valid(part_req_valid[2]),
    .rd_req_group(part_req_group[17:12]),
    .rd_req_ready(part_req_ready[2]),
    .rd_rsp_valid(part_rsp_valid[2]),
    .rd_rsp_data(part_rsp_data[383:256]),
    .rd_rsp_miss(part_rsp_miss[2]),
    .rd_rsp_slot(part_rsp_slot[11:8]),
    .sts_valid(part_sts_valid[2]),
    .sts_slot(part_sts_slot[11:8]),
    .sts_shift(part_sts_shift[11:8]),
    .sts_refresh(part_sts_refresh[32:22])
  );

  clie_part u_part3 (
    .clk_core(core_clk),
    .rst_n(part_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[15:12]),
    .scan_out(part_scan_out[15:12]),
    .smp_valid(stage_valid[3]),
    .smp_first(stage_first[3]),
    .smp_data(stage_data[1023:768]),
    .smp_credit(part_credit[11:9]),
    .cfg_symbols(stage_symbols[15:12]),
    .cfg_prbs0(stage_prbs0[11:9]),
    .cfg_prbs1(stage_prbs1[11:9]),
    .cfg_groups(stage_groups[23:18]),
    .cfg_decay0(stage_decay0[47:36]),
    .cfg_decay1(stage_decay1[47:36]),
    .cfg_shift(stage_shift[15:12]),
    .rd_req_valid(part_req_valid[3]),
    .rd_req_group(part_req_group[23:18]),
    .rd_req_ready(part_req_ready[3]),
    .rd_rsp_valid(part_rsp_valid[3]),
    .rd_rsp_data(part_rsp_data[511:384]),
    .rd_rsp_miss(part_rsp_miss[3]),
    .rd_rsp_slot(part_rsp_slot[15:12]),
    .sts_valid(part_sts_valid[3]),
    .sts_slot(part_sts_slot[15:12]),
    .sts_shift(part_sts_shift[15:12]),
    .sts_refresh(part_sts_refresh[43:33])
  );

  clie_part u_part4 (
    .clk_core(core_clk),
    .rst_n(part_rst_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[19:16]),
    .scan_out(part_scan_out[19:16]),
    .smp_valid(stage_valid[4]),
    .smp_first(stage_first[4]),
    .smp_data(stage_data[1279:1024]),
    .smp_credit(part_credit[14:12]),
    .cfg_symbols(stage_symbols[19:16]),
    .cfg_prbs0(stage_prbs0[14:12]),
    .cfg_prbs1(stage_prbs1[14:12]),
    .cfg_groups(stage_groups[29:24]),
    .cfg_decay0(stage_decay0[59:48]),
    .cfg_decay1(stage_decay1[59:48]),
    .cfg_shift(stage_shift[19:16]),
    .rd_req_valid(part_req_valid[4]),
    .rd_req_group(part_req_group[29:24]),
    .rd_req_ready(part_req_ready[4]),
    .rd_rsp_valid(part_rsp_valid[4]),
    .rd_rsp_data(part_rsp_data[639:512]),
    .rd_rsp_miss(part_rsp_miss[4]),
    .rd_rsp_slot(part_rsp_slot[19:16]),
    .sts_valid(part_sts_valid[4]),
    .sts_slot(part_sts_slot[19:16]),
    .sts_shift(part_sts_shift[19:16]),
    .sts_refresh(part_sts_refresh[54:44])
  );

  clie_part u_part5 (
    .clk_core(core_clk),
    .rst_n(part_rst_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[23:20]),
    .scan_out(part_scan_out[23:20]),
    .smp_valid(stage_valid[5]),
    .smp_first(stage_first[5]),
    .smp_data(stage_data[1535:1280]),
    .smp_credit(part_credit[17:15]),
    .cfg_symbols(stage_symbols[23:20]),
    .cfg_prbs0(stage_prbs0[17:15]),
    .cfg_prbs1(stage_prbs1[17:15]),
    .cfg_groups(stage_groups[35:30]),
    .cfg_decay0(stage_decay0[71:60]),
    .cfg_decay1(stage_decay1[71:60]),
    .cfg_shift(stage_shift[23:20]),
    .rd_req_valid(part_req_valid[5]),
    .rd_req_group(part_req_group[35:30]),
    .rd_req_ready(part_req_ready[5]),
    .rd_rsp_valid(part_rsp_valid[5]),
    .rd_rsp_data(part_rsp_data[767:640]),
    .rd_rsp_miss(part_rsp_miss[5]),
    .rd_rsp_slot(part_rsp_slot[23:20]),
    .sts_valid(part_sts_valid[5]),
    .sts_slot(part_sts_slot[23:20]),
    .sts_shift(part_sts_shift[23:20]),
    .sts_refresh(part_sts_refresh[65:55])
  );

  clie_part u_part6 (
    .clk_core(core_clk),
    .rst_n(part_rst_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[27:24]),
    .scan_out(part_scan_out[27:24]),
    .smp_valid(stage_valid[6]),
    .smp_first(stage_first[6]),
    .smp_data(stage_data[1791:1536]),
    .smp_credit(part_credit[20:18]),
    .cfg_symbols(stage_symbols[27:24]),
    .cfg_prbs0(stage_prbs0[20:18]),
    .cfg_prbs1(stage_prbs1[20:18]),
    .cfg_groups(stage_groups[41:36]),
    .cfg_decay0(stage_decay0[83:72]),
    .cfg_decay1(stage_decay1[83:72]),
    .cfg_shift(stage_shift[27:24]),
    .rd_req_valid(part_req_valid[6]),
    .rd_req_group(part_req_group[41:36]),
    .rd_req_ready(part_req_ready[6]),
    .rd_rsp_valid(part_rsp_valid[6]),
    .rd_rsp_data(part_rsp_data[895:768]),
    .rd_rsp_miss(part_rsp_miss[6]),
    .rd_rsp_slot(part_rsp_slot[27:24]),
    .sts_valid(part_sts_valid[6]),
    .sts_slot(part_sts_slot[27:24]),
    .sts_shift(part_sts_shift[27:24]),
    .sts_refresh(part_sts_refresh[76:66])
  );

  clie_part u_part7 (
    .clk_core(core_clk),
    .rst_n(part_rst_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[31:28]),
    .scan_out(part_scan_out[31:28]),
    .smp_valid(stage_valid[7]),
    .smp_first(stage_first[7]),
    .smp_data(stage_data[2047:1792]),
    .smp_credit(part_credit[23:21]),
    .cfg_symbols(stage_symbols[31:28]),
    .cfg_prbs0(stage_prbs0[23:21]),
    .cfg_prbs1(stage_prbs1[23:21]),
    .cfg_groups(stage_groups[47:42]),
    .cfg_decay0(stage_decay0[95:84]),
    .cfg_decay1(stage_decay1[95:84]),
    .cfg_shift(stage_shift[31:28]),
    .rd_req_valid(part_req_valid[7]),
    .rd_req_group(part_req_group[47:42]),
    .rd_req_ready(part_req_ready[7]),
    .rd_rsp_valid(part_rsp_valid[7]),
    .rd_rsp_data(part_rsp_data[1023:896]),
    .rd_rsp_miss(part_rsp_miss[7]),
    .rd_rsp_slot(part_rsp_slot[31:28]),
    .sts_valid(part_sts_valid[7]),
    .sts_slot(part_sts_slot[31:28]),
    .sts_shift(part_sts_shift[31:28]),
    .sts_refresh(part_sts_refresh[87:77])
  );

endmodule
