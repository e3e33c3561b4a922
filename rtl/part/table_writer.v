module table_writer #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                back_table,
  input  wire                tbl_start,
  input  wire [5:0]          tbl_groups,
  input  wire [3:0]          tbl_shift,
  input  wire [LANES-1:0]    lane_valid,
  input  wire [32*LANES-1:0] lane_data,
  input  wire                tbl_last,
  output reg  [3:0]          wr_bank,
  output reg  [7:0]          wr_addr,
  output reg  [127:0]        wr_data,
  output reg                 wr_done,
  output reg  [5:0]          groups,
  output reg  [3:0]          shift,
  output reg  [10:0]         refresh_cycles
);

  reg  [95:0]  held;
  reg  [1:0]   held_count;
  reg  [2:0]   lane_count;
  reg  [191:0] joined;
  wire [191:0] lanes_wide = {{(192-32*LANES){1'b0}}, lane_data};
  wire [2:0]   total = {1'b0, held_count} + lane_count;
  wire         word_ready = total[2];

  reg  [5:0]   group;
  reg  [4:0]   row;
  reg          upper;
  reg  [3:0]   quad;
  reg  [7:0]   next_addr;
  reg          counting;

  integer lane;

  // values arriving this cycle
  always @* begin
    lane_count = 3'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      lane_count = lane_count + {2'b00, lane_valid[lane]};
    end
  end

  // held values first, then the lanes in order
  always @* begin
    case (held_count)
      2'd0:    joined = lanes_wide;
      2'd1:    joined = {lanes_wide[159:0], held[31:0]};
      2'd2:    joined = {lanes_wide[127:0], held[63:0]};
      default: joined = {lanes_wide[95:0], held[95:0]};
    endcase
  end

  // packing buffer
  // No more than three values wait and three arrive, so a cycle completes one word at most and
  // the single write port keeps up.
  always @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 2'd0;
    end else if (tbl_start) begin
      held_count <= 2'd0;
    end else begin
      held_count <= total[1:0];
    end
  end

  always @(posedge clk) begin
    if (word_ready) begin
      held <= {32'd0, joined[191:128]};
      wr_data <= joined[127:0];
    end else begin
      held <= joined[95:0];
    end
  end

  // word position in the table
  always @(posedge clk) begin
    if (!rst_n) begin
      groups <= 6'd0;
      shift <= 4'd0;
      group <= 6'd0;
      row <= 5'd0;
      upper <= 1'b0;
      quad <= 4'd0;
      next_addr <= 8'd0;
    end else if (tbl_start) begin
      groups <= tbl_groups;
      shift <= tbl_shift;
      group <= 6'd0;
      row <= 5'd0;
      upper <= 1'b0;
      quad <= 4'd0;
      next_addr <= 8'd0;
    end else if (word_ready) begin
      if (group == groups - 6'd1) begin
        group <= 6'd0;
        row <= 5'd0;
        upper <= 1'b0;
        quad <= quad + 4'd1;
        next_addr <= {4'd0, quad} + 8'd1;
      end else if (row == 5'd23) begin
        group <= group + 6'd1;
        row <= 5'd0;
        upper <= 1'b1;
        next_addr <= {4'd0, quad};
      end else begin
        group <= group + 6'd1;
        row <= row + 5'd1;
        next_addr <= next_addr + 8'd9;
      end
    end
  end

  // write port, one cycle behind the packing
  always @(posedge clk) begin
    if (!rst_n) begin
      wr_bank <= 4'd0;
      wr_done <= 1'b0;
    end else begin
      wr_bank <= word_ready ? (4'b0001 << {back_table, upper}) : 4'b0000;
      wr_done <= tbl_last;
    end
  end

  always @(posedge clk) begin
    if (word_ready) begin
      wr_addr <= next_addr;
    end
  end

  // refresh length, first value to last inclusive
  always @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      refresh_cycles <= 11'd0;
    end else if (tbl_start) begin
      counting <= 1'b0;
      refresh_cycles <= 11'd0;
    end else if (counting | lane_valid[0]) begin
      counting <= ~tbl_last;
      refresh_cycles <= refresh_cycles + 11'd1;
    end
  end

endmodule
