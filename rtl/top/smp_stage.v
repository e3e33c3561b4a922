module smp_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         select,
  input  wire         bc_first,
  input  wire [255:0] bc_data,
  input  wire [43:0]  bc_cfg,
  output reg          smp_valid,
  output reg          smp_first,
  output reg  [255:0] smp_data,
  output reg  [3:0]   cfg_symbols,
  output reg  [2:0]   cfg_prbs0,
  output reg  [2:0]   cfg_prbs1,
  output reg  [5:0]   cfg_groups,
  output reg  [11:0]  cfg_decay0,
  output reg  [11:0]  cfg_decay1,
  output reg  [3:0]   cfg_shift
);

  // reset register
  reg rst_local_n;

  always @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!rst_local_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
    end else begin
      smp_valid <= select;
      if (select) begin
        smp_first <= bc_first;
      end
    end
  end

  always @(posedge clk) begin
    if (select) begin
      smp_data <= bc_data;
    end
  end

  // slot configuration, changed only with a slot's first beat
  always @(posedge clk) begin
    if (!rst_local_n) begin
      cfg_symbols <= 4'd14;
      cfg_prbs0 <= 3'd6;
      cfg_prbs1 <= 3'd6;
      cfg_groups <= 6'd48;
      cfg_decay0 <= 12'h100;
      cfg_decay1 <= 12'h100;
      cfg_shift <= 4'd12;
    end else if (select && bc_first) begin
      cfg_symbols <= bc_cfg[3:0];
      cfg_prbs0 <= bc_cfg[6:4];
      cfg_prbs1 <= bc_cfg[9:7];
      cfg_groups <= bc_cfg[15:10];
      cfg_decay0 <= bc_cfg[27:16];
      cfg_decay1 <= bc_cfg[39:28];
      cfg_shift <= bc_cfg[43:40];
    end
  end

endmodule
