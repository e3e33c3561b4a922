module cfg_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        access,
  input  wire        write,
  input  wire [7:0]  addr,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0] wdata,
  // verilator lint_on UNUSEDSIGNAL
  output reg  [31:0] rdata,
  input  wire [7:0]  tbl_valid,
  input  wire [31:0] tbl_slot,
  input  wire [31:0] tbl_shift,
  input  wire [87:0] tbl_refresh,
  input  wire [7:0]  isolated,
  input  wire [7:0]  in_reset,
  input  wire [7:0]  in_step,
  output wire [7:0]  cfg_usable,
  output wire [7:0]  cfg_framed,
  output wire [31:0] cfg_symbols,
  output wire [23:0] cfg_prbs0,
  output wire [23:0] cfg_prbs1,
  output wire [47:0] cfg_groups,
  output wire [95:0] cfg_decay0,
  output wire [95:0] cfg_decay1,
  output wire [31:0] cfg_shift,
  output reg  [7:0]  carrier_align
);

  // reset register
  reg rst_local_n;

  always @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  `include "clie_lanes.vh"

  localparam [23:0] ID_NAME = 24'h434c49;
  localparam [3:0]  ID_VERSION = 4'd1;
  localparam [3:0]  ID_LANES = LANES[3:0];

  // access stage
  // The port's capture registers stand beside the register port in the south, these registers toward the west
  // strip that reads them. The address is copied here and the write is decoded into registered strobes, so an
  // access takes effect one edge after its pulse, and the read select and the write enables are local. The write
  // data stays on the capture registers, which hold it until the next transfer.
  wire [7:0] carrier_sel = 8'd1 << addr[2:0];
  wire       write_cfg0 = access && write && addr[7:3] == 5'd0;
  wire       write_cfg1 = access && write && addr[7:3] == 5'd1;
  wire       write_align = access && write && addr == 8'h12;

  reg        read_q;
  reg [7:0]  addr_q;
  reg [7:0]  write_cfg0_q;
  reg [7:0]  write_cfg1_q;
  reg        write_align_q;

  always @(posedge clk) begin
    if (!rst_local_n) begin
      read_q <= 1'b0;
      write_cfg0_q <= 8'd0;
      write_cfg1_q <= 8'd0;
      write_align_q <= 1'b0;
    end else begin
      read_q <= access && !write;
      write_cfg0_q <= carrier_sel & {8{write_cfg0}};
      write_cfg1_q <= carrier_sel & {8{write_cfg1}};
      write_align_q <= write_align;
    end
  end

  // no reset, because the address only selects a word for read_q
  always @(posedge clk) begin
    addr_q <= addr;
  end

  // both flags are computed from the write data and load in the same edge as the fields they describe
  wire write_framed = wdata[7:4] != 4'd0 && (wdata[10:8] != 3'd0 || wdata[14:12] != 3'd0);
  wire write_usable = wdata[0] && write_framed;

  wire [255:0] cfg0_word;
  wire [255:0] cfg1_word;
  wire [255:0] table_word;

  // status copies
  // The status comes from the east strip and the power control, hundreds of um away. A copy registered here
  // keeps the read select local, and a read, which takes dozens of cycles, never sees the cycle of lag.
  reg [7:0]  tbl_valid_q;
  reg [31:0] tbl_slot_q;
  reg [31:0] tbl_shift_q;
  reg [87:0] tbl_refresh_q;
  reg [7:0]  isolated_q;
  reg [7:0]  in_reset_q;
  reg [7:0]  in_step_q;

  always @(posedge clk) begin
    tbl_valid_q <= tbl_valid;
    tbl_slot_q <= tbl_slot;
    tbl_shift_q <= tbl_shift;
    tbl_refresh_q <= tbl_refresh;
    isolated_q <= isolated;
    in_reset_q <= in_reset;
    in_step_q <= in_step;
  end

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : carrier
      reg        enable;
      reg [3:0]  symbols;
      reg [2:0]  prbs0;
      reg [2:0]  prbs1;
      reg [5:0]  groups;
      reg [3:0]  shift;
      reg [11:0] decay0;
      reg [11:0] decay1;
      reg        usable;
      reg        framed;

      // CARRIER_CFG0
      always @(posedge clk) begin
        if (!rst_local_n) begin
          enable <= 1'b0;
          symbols <= 4'd14;
          prbs0 <= 3'd6;
          prbs1 <= 3'd6;
          groups <= 6'd48;
          shift <= 4'd12;
          usable <= 1'b0;
          framed <= 1'b1;
        end else if (write_cfg0_q[k]) begin
          enable <= wdata[0];
          symbols <= wdata[7:4];
          prbs0 <= wdata[10:8];
          prbs1 <= wdata[14:12];
          groups <= wdata[21:16];
          shift <= wdata[27:24];
          usable <= write_usable;
          framed <= write_framed;
        end
      end

      // CARRIER_CFG1
      always @(posedge clk) begin
        if (!rst_local_n) begin
          decay0 <= 12'h100;
          decay1 <= 12'h100;
        end else if (write_cfg1_q[k]) begin
          decay0 <= wdata[11:0];
          decay1 <= wdata[27:16];
        end
      end

      assign cfg0_word[32*k +: 32] = {4'd0, shift, 2'd0, groups, 1'b0, prbs1, 1'b0, prbs0, symbols, 3'd0, enable};
      assign cfg1_word[32*k +: 32] = {4'd0, decay1, 4'd0, decay0};
      assign table_word[32*k +: 32] = {5'd0, tbl_refresh_q[11*k +: 11], 4'd0, tbl_shift_q[4*k +: 4],
                                       tbl_slot_q[4*k +: 4], 3'd0, tbl_valid_q[k]};

      assign cfg_usable[k] = usable;
      assign cfg_framed[k] = framed;
      assign cfg_symbols[4*k +: 4] = symbols;
      assign cfg_prbs0[3*k +: 3] = prbs0;
      assign cfg_prbs1[3*k +: 3] = prbs1;
      assign cfg_groups[6*k +: 6] = groups;
      assign cfg_shift[4*k +: 4] = shift;
      assign cfg_decay0[12*k +: 12] = decay0;
      assign cfg_decay1[12*k +: 12] = decay1;
    end
  endgenerate

  // CARRIER_ALIGN
  // registered at the decode, because the beat positions in the west strip must be driven by a flop
  always @(posedge clk) begin
    if (!rst_local_n) begin
      carrier_align <= 8'd0;
    end else begin
      carrier_align <= wdata[7:0] & {8{write_align_q}};
    end
  end

  // read
  // The read is taken in two steps. The registers that a group's words come from stand where their loads or
  // sources pull them, up to the east strip, and a one-step select sent the address there and the word back
  // within one edge (run T29: -177.5 ps from addr_q to rdata after placement). The first step selects the word of
  // each group by the carrier bits of the address, beside that group; the second selects the group into rdata.
  // The read word is thus ready two edges after the access pulse in place of one, and the acknowledge waits
  // for it (reg_port_core).
  wire [31:0] status_word = {in_step_q, in_reset_q, isolated_q, tbl_valid_q};
  wire [31:0] id_word = {ID_NAME, ID_VERSION, ID_LANES};

  reg        read_q2;
  reg [4:0]  group_q;
  reg [31:0] cfg0_read;
  reg [31:0] cfg1_read;
  reg [31:0] status_read;
  reg [31:0] table_read;
  reg [31:0] id_read;

  always @(posedge clk) begin
    if (!rst_local_n) begin
      read_q2 <= 1'b0;
    end else begin
      read_q2 <= read_q;
    end
  end

  // no reset, because these only feed rdata, which loads only with read_q2
  always @(posedge clk) begin
    if (read_q) begin
      group_q <= addr_q[7:3];
      cfg0_read <= cfg0_word[32*addr_q[2:0] +: 32];
      cfg1_read <= cfg1_word[32*addr_q[2:0] +: 32];
      status_read <= (addr_q[2:0] == 3'd0) ? status_word : 32'd0;
      table_read <= table_word[32*addr_q[2:0] +: 32];
      id_read <= (addr_q[2:0] == 3'd0) ? id_word : 32'd0;
    end
  end

  reg  [31:0] read_word;

  always @(*) begin
    case (group_q)
      5'd0: read_word = cfg0_read;
      5'd1: read_word = cfg1_read;
      5'd2: read_word = status_read;
      5'd3: read_word = table_read;
      5'd4: read_word = id_read;
      default: read_word = 32'd0;
    endcase
  end

  // no reset here, because a core reset must not change the word while the clk_reg side samples it
  always @(posedge clk) begin
    if (read_q2) begin
      rdata <= read_word;
    end
  end

endmodule
