module pwr_ctl (
  input  wire       clk,
  input  wire       rst_core_n,
  input  wire [7:0] pwr_iso,
  input  wire [7:0] pwr_rst_n,
  output reg        core_reset_n,
  output reg  [7:0] part_rst_n,
  output wire [7:0] clamp_pass,
  output wire [7:0] isolated,
  output wire [7:0] in_reset,
  output reg  [7:0] carrier_hold,
  output wire [7:0] carrier_up
);

  reg [7:0] iso_hold_reg;
  reg [7:0] down_1;
  reg [7:0] down_2;
  reg [7:0] down_3;

  wire [7:0] down_now = pwr_iso | ~pwr_rst_n | {8{~rst_core_n}};

  // core reset, registered once before its fan-out
  always @(posedge clk) begin
    core_reset_n <= rst_core_n;
  end

  // clamp enables
  // these eight flops must stay out of the scan chains, because in shift they would load scan data and clamp
  // the partitions' scan outputs
  always @(posedge clk) begin
    if (!rst_core_n) begin
      iso_hold_reg <= 8'hff;
    end else begin
      iso_hold_reg <= pwr_iso;
    end
  end

  // partition resets
  always @(posedge clk) begin
    part_rst_n <= pwr_rst_n & {8{rst_core_n}};
  end

  // the ingress hold lasts three edges past the event to cover a partition that registers its reset once more
  // and a credit pulse still on its way back
  always @(posedge clk) begin
    down_1 <= down_now;
    down_2 <= down_1;
    down_3 <= down_2;
    carrier_hold <= down_now | down_1 | down_2 | down_3;
  end

  assign clamp_pass = ~iso_hold_reg;
  assign isolated = iso_hold_reg;
  assign in_reset = ~part_rst_n;
  assign carrier_up = ~down_now;

endmodule
