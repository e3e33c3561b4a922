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
  output reg  [7:0] carrier_reset,
  output wire [7:0] carrier_up,
  output wire       irc_clear_n
);

  reg [7:0] iso_hold_reg;
  reg [7:0] iso_hold_reg_local;
  reg [7:0] down_1;
  reg [7:0] down_2;
  reg [7:0] down_3;
  reg [7:0] reset_1;
  reg [7:0] reset_2;
  reg [7:0] reset_3;

  // pin registers
  // each of rst_core_n, pwr_iso and pwr_rst_n drives exactly one flop here, and every other use in the top
  // takes the registered value, because the pins arrive late on the south edge
  always @(posedge clk) begin
    core_reset_n <= rst_core_n;
  end

  // reset tree
  // The pin register drives only one reset register in each unit, and each unit's own fan-out starts there, so
  // the core reset crosses the die on a few wires (run R1: setup -134.9 ps from u_pwr/core_reset_n, which drove
  // every synchronous reset, into carrier 0's IRC registers). The whole clk_core domain therefore sees rst_core_n
  // one edge later than the pins' other registers.
  reg core_reset_local_n;

  always @(posedge clk) begin
    core_reset_local_n <= core_reset_n;
  end

  // IRC clear
  // The IRC ports finish their bursts in flight during a core reset and clear their burst state 16 edges into it.
  // A shift of ones rather than a count, so that the clear is known in a power-up reset that starts unknown.
  reg [15:0] core_reset_age;

  always @(posedge clk) begin
    if (core_reset_local_n) begin
      core_reset_age <= 16'd0;
    end else begin
      core_reset_age <= {core_reset_age[14:0], 1'b1};
    end
  end

  assign irc_clear_n = ~core_reset_age[15];

  // the clamp enables must stay out of the scan chains, because in shift they would load scan data and clamp
  // the partitions' scan outputs
  always @(posedge clk) begin
    if (!core_reset_local_n) begin
      iso_hold_reg <= 8'hff;
    end else begin
      iso_hold_reg <= pwr_iso;
    end
  end

  always @(posedge clk) begin
    if (!core_reset_local_n) begin
      part_rst_n <= 8'h00;
    end else begin
      part_rst_n <= pwr_rst_n;
    end
  end

  // local clamp enables
  // a second copy of each clamp enable is placed beside its partition so that the 162 clamp gates are driven
  // locally. It adds one edge to the clamp, which still closes before pwr_rst_n can follow pwr_iso.
  always @(posedge clk) begin
    if (!core_reset_local_n) begin
      iso_hold_reg_local <= 8'hff;
    end else begin
      iso_hold_reg_local <= iso_hold_reg;
    end
  end

  // carrier state
  wire [7:0] reset_now = ~part_rst_n | {8{~core_reset_local_n}};
  wire [7:0] down_now = iso_hold_reg | reset_now;

  // the ingress hold lasts three edges past the event to cover a partition that registers its reset once more
  // and a count of credits still on its way back
  always @(posedge clk) begin
    down_1 <= down_now;
    down_2 <= down_1;
    down_3 <= down_2;
    carrier_hold <= down_now | down_1 | down_2 | down_3;
  end

  // the same hold for a reset only, which empties the partition's FIFO
  always @(posedge clk) begin
    reset_1 <= reset_now;
    reset_2 <= reset_1;
    reset_3 <= reset_2;
    carrier_reset <= reset_now | reset_1 | reset_2 | reset_3;
  end

  assign clamp_pass = ~iso_hold_reg_local;
  assign isolated = iso_hold_reg;
  assign in_reset = ~part_rst_n;
  assign carrier_up = ~down_now;

endmodule
