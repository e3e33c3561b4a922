module interp_lanes #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire [5:0]            slot_groups,
  input  wire [3:0]            slot_shift,

  output wire [1:0]            buf_busy,
  input  wire                  buf_claim,
  input  wire                  buf_claim_index,

  input  wire                  ref_we0,
  input  wire                  ref_we1,
  input  wire [2:0]            ref_addr,
  input  wire [63:0]           ref_data0,
  input  wire [63:0]           ref_data1,
  input  wire                  slope_we,
  input  wire [2:0]            slope_addr,
  input  wire [12:0]           slope_data0,
  input  wire [12:0]           slope_data1,

  output reg                   tbl_start,
  output reg  [5:0]            tbl_groups,
  output wire [LANES-1:0]      lane_valid,
  output wire [32*LANES-1:0]   lane_data,
  output wire                  tbl_last
);

  // fit results, two buffers of four pairs, addressed {buffer, pair}
  reg  [63:0] ref0 [0:7];
  reg  [63:0] ref1 [0:7];
  reg  [12:0] slope0 [0:7];
  reg  [12:0] slope1 [0:7];

  always @(posedge clk) begin
    if (ref_we0) begin
      ref0[ref_addr] <= ref_data0;
    end
    if (ref_we1) begin
      ref1[ref_addr] <= ref_data1;
    end
    if (slope_we) begin
      slope0[slope_addr] <= slope_data0;
      slope1[slope_addr] <= slope_data1;
    end
  end

  // buffer state
  // full marks a quad that the lanes may take. busy keeps the fitter off a buffer until the lanes have read
  // their last reference from it, two cycles after the quad's last value issues.
  reg  [1:0] full;
  reg  [1:0] busy;
  reg  [1:0] release_s1;
  reg  [1:0] release_s2;
  wire [1:0] release_now;

  wire quad_done = slope_we && (slope_addr[1:0] == 2'd3);

  assign buf_busy = busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      busy <= 2'b00;
      release_s1 <= 2'b00;
      release_s2 <= 2'b00;
    end else begin
      release_s1 <= release_now;
      release_s2 <= release_s1;
      full <= (full & ~release_now) | ({quad_done & slope_addr[2], quad_done & ~slope_addr[2]});
      busy <= (busy & ~release_s2) | ({buf_claim & buf_claim_index, buf_claim & ~buf_claim_index});
    end
  end

  // refresh control
  // a refresh starts only after the previous tbl_last, so tbl_groups and shift hold for the whole stream
  wire [5:0] groups_in = (slot_groups == 6'd0 || slot_groups > 6'd48) ? 6'd48 : slot_groups;

  reg        refresh;
  reg        issuing;
  reg        base;
  reg  [3:0] shift;
  reg  [14:0] round_half;

  wire start = !refresh && full[base];
  wire [LANES-1:0] lane_ready;
  wire [LANES-1:0] lane_final;
  wire [LANES-1:0] lane_quad_end;
  wire [LANES-1:0] lane_end_buf;
  wire [LANES-1:0] lane_out_last;
  wire issue = issuing && (&lane_ready);
  wire last_issue = issue && (|lane_final);

  assign release_now[0] = issue && (|(lane_quad_end & ~lane_end_buf));
  assign release_now[1] = issue && (|(lane_quad_end & lane_end_buf));
  assign tbl_last = |lane_out_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      refresh <= 1'b0;
      issuing <= 1'b0;
      base <= 1'b0;
      tbl_start <= 1'b0;
    end else begin
      tbl_start <= start;
      if (start) begin
        refresh <= 1'b1;
        issuing <= 1'b1;
      end else begin
        if (last_issue) begin
          issuing <= 1'b0;
        end
        if (tbl_last) begin
          refresh <= 1'b0;
          base <= !base;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      tbl_groups <= groups_in;
      shift <= slot_shift;
      round_half <= {14'd0, slot_shift != 4'd0} << (slot_shift - 4'd1);
    end
  end

  // lane i takes values i, i + LANES, i + 2 LANES, ... of the refresh
  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : lane
      reg  [3:0] quad;
      reg        buffer;
      reg  [5:0] group;
      reg  [5:0] group_rev;
      reg  [1:0] pair;
      reg  [2:0] sel_s1;
      reg  [2:0] sel_s2;

      localparam [1:0] FIRST = i;
      localparam [2:0] STRIDE = LANES[2:0];

      wire       in_range = (quad <= 4'd8);
      wire [2:0] step = {1'b0, pair} + STRIDE;
      wire       group_end = (group_rev == 6'd0);

      // with two lanes a lane only ever sees pairs of one parity
      wire [1:0] pair_sel = (LANES == 2) ? {pair[1], FIRST[0]} : pair;

      assign lane_ready[i] = !in_range || full[buffer];
      assign lane_quad_end[i] = in_range && group_end && (pair == 2'd3);
      assign lane_final[i] = lane_quad_end[i] && (quad == 4'd8);
      assign lane_end_buf[i] = buffer;

      always @(posedge clk) begin
        if (!rst_n) begin
          quad <= 4'd9;
          buffer <= 1'b0;
          group <= 6'd0;
          group_rev <= 6'd0;
          pair <= 2'd0;
        end else if (start) begin
          quad <= 4'd0;
          buffer <= base;
          group <= 6'd0;
          group_rev <= groups_in - 6'd1;
          pair <= FIRST;
        end else if (issue) begin
          pair <= step[1:0];
          if (step[2]) begin
            if (group_end) begin
              quad <= quad + 4'd1;
              buffer <= !buffer;
              group <= 6'd0;
              group_rev <= tbl_groups - 6'd1;
            end else begin
              group <= group + 6'd1;
              group_rev <= group_rev - 6'd1;
            end
          end
        end
      end

      always @(posedge clk) begin
        sel_s1 <= {buffer, pair_sel};
        sel_s2 <= sel_s1;
      end

      interp_lane u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .shift(shift),
        .round_half(round_half),
        .in_valid(issue && in_range),
        .in_last(last_issue && (i == 0)),
        .in_dist0(group),
        .in_dist1(group_rev),
        .in_slope0(slope0[{buffer, pair_sel}]),
        .in_slope1(slope1[{buffer, pair_sel}]),
        .in_ref0(ref0[sel_s2]),
        .in_ref1(ref1[sel_s2]),
        .out_valid(lane_valid[i]),
        .out_last(lane_out_last[i]),
        .out_data(lane_data[32*i+31:32*i])
      );
    end
  endgenerate

endmodule
