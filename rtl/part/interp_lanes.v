module interp_lanes #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  test_en,

  input  wire [5:0]            table_groups,
  input  wire [3:0]            table_shift,

  output wire [17:0]           buf_busy,
  input  wire                  void_done,
  input  wire [1:0]            buf_claim,
  input  wire [7:0]            buf_claim_quad,

  input  wire [1:0]            ref_used,
  output wire                  ref_fetch,
  output reg                   ref_rd_en,
  output reg  [7:0]            ref_rd_addr,
  output wire                  ref_rd_valid,
  input  wire [127:0]          ref_rd_data,
  output reg                   refs_taken,
  input  wire [1:0]            slope_we,
  input  wire [11:0]           slope_addr,
  input  wire [25:0]           slope_data,

  output reg                   tbl_start,
  output reg  [5:0]            tbl_groups,
  output reg  [3:0]            tbl_shift,
  output wire [LANES-1:0]      lane_valid,
  output wire [32*LANES-1:0]   lane_data,
  output wire                  tbl_last
);

  // slopes, one buffer of four pairs for each quad, entry {quad, pair}
  wire [13*36-1:0] slope0_store;
  wire [13*36-1:0] slope1_store;

  genvar entry;
  generate
    for (entry = 0; entry < 36; entry = entry + 1) begin : g_entry
      wire        slope0_clk;
      wire        slope1_clk;
      reg  [12:0] slope0;
      reg  [12:0] slope1;

      clk_gate u_slope0_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(slope_we[0] && (slope_addr[5:0] == entry)),
        .test_en(test_en),
        .gclk(slope0_clk)
      );

      clk_gate u_slope1_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(slope_we[1] && (slope_addr[11:6] == entry)),
        .test_en(test_en),
        .gclk(slope1_clk)
      );

      always @(posedge slope0_clk) begin
        slope0 <= slope_data[12:0];
      end

      always @(posedge slope1_clk) begin
        slope1 <= slope_data[25:13];
      end

      assign slope0_store[13*entry +: 13] = slope0;
      assign slope1_store[13*entry +: 13] = slope1;
    end
  endgenerate

  // buffer state, for each edge's stream
  // full marks a quad that the lanes may take once both edges have it. busy keeps a stream off a buffer until
  // two cycles after the quad's last value issues.
  // The edge 0 results of a cut slot are forgotten at once. Their stream claimed all nine buffers after the
  // previous table released them, and the lanes never take them because no edge 1 results follow, so every
  // edge 0 bit then belongs to that stream.
  reg  [8:0] full0;
  reg  [8:0] full1;
  reg  [8:0] busy0;
  reg  [8:0] busy1;
  reg  [8:0] release_s1;
  reg  [8:0] release_s2;
  reg  [8:0] release_now;

  wire [8:0] filled0 = (slope_we[0] && (slope_addr[1:0] == 2'd3)) ? (9'd1 << slope_addr[5:2]) : 9'd0;
  wire [8:0] filled1 = (slope_we[1] && (slope_addr[7:6] == 2'd3)) ? (9'd1 << slope_addr[11:8]) : 9'd0;
  wire [8:0] claimed0 = buf_claim[0] ? (9'd1 << buf_claim_quad[3:0]) : 9'd0;
  wire [8:0] claimed1 = buf_claim[1] ? (9'd1 << buf_claim_quad[7:4]) : 9'd0;
  wire [8:0] full = full0 & full1;

  assign buf_busy = {busy1, busy0};

  always @(posedge clk) begin
    if (!rst_n) begin
      full0 <= 9'd0;
      full1 <= 9'd0;
      busy0 <= 9'd0;
      busy1 <= 9'd0;
      release_s1 <= 9'd0;
      release_s2 <= 9'd0;
    end else begin
      release_s1 <= release_now;
      release_s2 <= release_s1;
      full0 <= void_done ? 9'd0 : (full0 & ~release_now) | filled0;
      full1 <= (full1 & ~release_now) | filled1;
      busy0 <= void_done ? 9'd0 : (busy0 & ~release_s2) | claimed0;
      busy1 <= (busy1 & ~release_s2) | claimed1;
    end
  end

  // reference prefetch
  // The closing flush leaves each pair's reference in spare word 216 + pair of its edge's bank. The lanes copy a
  // quad's eight references into one of two slots, quad parity picking the slot, once both streams have begun
  // the quad, which they do only after the closing flush has written it, and its slot is empty. The fetch reads both banks together and takes the bank from the fitter and from any
  // flush, at most four words a quad.
  reg  [3:0]   fetch_quad;
  reg  [1:0]   fetch_word;
  reg          fetching;
  reg  [1:0]   slot_taken;
  reg  [1:0]   slot_loaded;
  reg  [2:0]   fetch_entry;
  reg          fetch_last;
  reg  [2:0]   return_entry_s1;
  reg  [2:0]   return_entry_s2;
  reg          return_valid_s1;
  reg          return_valid_s2;
  reg          return_last_s1;
  reg          return_last_s2;

  wire [8:0] claimed = busy0 & busy1;
  wire fetch_go = !fetching && claimed[fetch_quad] && !slot_taken[fetch_quad[0]];
  wire fetch_issue = fetch_go || fetching;
  wire fetch_quad_end = fetch_issue && (fetch_word == 2'd3);

  wire [1:0] slot_release_now = {|(release_now & 9'h0aa), |(release_now & 9'h155)};
  wire [1:0] slot_release_s2 = {|(release_s2 & 9'h0aa), |(release_s2 & 9'h155)};
  wire [1:0] slot_filled = (return_valid_s2 && (return_entry_s2[1:0] == 2'd3)) ? (2'b01 << return_entry_s2[2]) : 2'b00;
  wire [1:0] slot_claimed = fetch_go ? (2'b01 << fetch_quad[0]) : 2'b00;

  assign ref_fetch = fetch_issue;
  assign ref_rd_valid = return_valid_s2;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_quad <= 4'd0;
      fetch_word <= 2'd0;
      fetching <= 1'b0;
      slot_taken <= 2'b00;
      slot_loaded <= 2'b00;
      ref_rd_en <= 1'b0;
      fetch_last <= 1'b0;
      return_valid_s1 <= 1'b0;
      return_valid_s2 <= 1'b0;
      return_last_s1 <= 1'b0;
      return_last_s2 <= 1'b0;
      refs_taken <= 1'b0;
    end else begin
      if (fetch_issue) begin
        fetching <= !fetch_quad_end;
        fetch_word <= fetch_word + 2'd1;
      end
      if (fetch_quad_end) begin
        fetch_quad <= (fetch_quad == 4'd8) ? 4'd0 : fetch_quad + 4'd1;
      end
      slot_taken <= (slot_taken & ~slot_release_s2) | slot_claimed;
      slot_loaded <= (slot_loaded & ~slot_release_now) | slot_filled;
      ref_rd_en <= fetch_issue;
      fetch_last <= fetch_quad_end && (fetch_quad == 4'd8);
      return_valid_s1 <= ref_rd_en;
      return_valid_s2 <= return_valid_s1;
      return_last_s1 <= fetch_last;
      return_last_s2 <= return_last_s1;
      refs_taken <= return_last_s2;
    end
  end

  always @(posedge clk) begin
    ref_rd_addr <= 8'd216 + {2'b00, fetch_quad, fetch_word};
    fetch_entry <= {fetch_quad[0], fetch_word};
    return_entry_s1 <= fetch_entry;
    return_entry_s2 <= return_entry_s1;
  end

  // zero for an edge without guard PRBs
  wire [63:0] fetched0 = ref_used[0] ? ref_rd_data[63:0] : 64'd0;
  wire [63:0] fetched1 = ref_used[1] ? ref_rd_data[127:64] : 64'd0;
  wire [64*8-1:0] ref0_store;
  wire [64*8-1:0] ref1_store;

  genvar slot_entry;
  generate
    for (slot_entry = 0; slot_entry < 8; slot_entry = slot_entry + 1) begin : g_slot
      wire        ref_clk;
      reg  [63:0] ref0;
      reg  [63:0] ref1;

      clk_gate u_ref_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(return_valid_s2 && (return_entry_s2 == slot_entry)),
        .test_en(test_en),
        .gclk(ref_clk)
      );

      always @(posedge ref_clk) begin
        ref0 <= fetched0;
        ref1 <= fetched1;
      end

      assign ref0_store[64*slot_entry +: 64] = ref0;
      assign ref1_store[64*slot_entry +: 64] = ref1;
    end
  endgenerate

  // table configuration
  // Taken when the edge 0 stream claims quad 0. The previous refresh has started by then, because it released
  // that quad, so a fit that runs ahead never changes the groups or the shift of a refresh in progress.
  wire [5:0] groups_in = (table_groups == 6'd0 || table_groups > 6'd48) ? 6'd48 : table_groups;

  reg  [5:0] next_groups;
  reg  [3:0] next_shift;

  always @(posedge clk) begin
    if (buf_claim[0] && (buf_claim_quad[3:0] == 4'd0)) begin
      next_groups <= groups_in;
      next_shift <= table_shift;
    end
  end

  // refresh control
  reg        refresh;
  reg        issuing;
  reg  [14:0] round_half;

  wire start = !refresh && full[0] && slot_loaded[0];
  wire [LANES-1:0] lane_ready;
  wire [LANES-1:0] lane_final;
  wire [LANES-1:0] lane_quad_end;
  wire [4*LANES-1:0] lane_quad;
  wire [LANES-1:0] lane_out_last;
  wire issue = issuing && (&lane_ready);
  wire last_issue = issue && (|lane_final);

  integer l;

  always @(*) begin
    release_now = 9'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (issue && lane_quad_end[l]) begin
        release_now = release_now | (9'd1 << lane_quad[4*l +: 4]);
      end
    end
  end

  assign tbl_last = |lane_out_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      refresh <= 1'b0;
      issuing <= 1'b0;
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
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      tbl_groups <= next_groups;
      tbl_shift <= next_shift;
      round_half <= {14'd0, next_shift != 4'd0} << (next_shift - 4'd1);
    end
  end

  // lane i takes values i, i + LANES, i + 2 LANES, ... of the refresh
  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : lane
      reg  [3:0] quad;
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

      // an idle lane counts quad 9 and points at quad 8, which it never takes
      wire [3:0] read_quad = quad[3] ? 4'd8 : quad;
      wire [5:0] read_entry = {read_quad, pair_sel};
      wire [2:0] read_slot_entry = {read_quad[0], pair_sel};

      assign lane_ready[i] = !in_range || (full[read_quad] && slot_loaded[read_quad[0]]);
      assign lane_quad_end[i] = in_range && group_end && (pair == 2'd3);
      assign lane_final[i] = lane_quad_end[i] && (quad == 4'd8);
      assign lane_quad[4*i +: 4] = quad;

      always @(posedge clk) begin
        if (!rst_n) begin
          quad <= 4'd9;
          group <= 6'd0;
          group_rev <= 6'd0;
          pair <= 2'd0;
        end else if (start) begin
          quad <= 4'd0;
          group <= 6'd0;
          group_rev <= next_groups - 6'd1;
          pair <= FIRST;
        end else if (issue) begin
          pair <= step[1:0];
          if (step[2]) begin
            if (group_end) begin
              quad <= quad + 4'd1;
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
        sel_s1 <= read_slot_entry;
        sel_s2 <= sel_s1;
      end

      interp_lane u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .shift(tbl_shift),
        .round_half(round_half),
        .in_valid(issue && in_range),
        .in_last(last_issue && (i == 0)),
        .in_dist0(group),
        .in_dist1(group_rev),
        .in_slope0(slope0_store[13*read_entry +: 13]),
        .in_slope1(slope1_store[13*read_entry +: 13]),
        .in_ref0(ref0_store[64*sel_s2 +: 64]),
        .in_ref1(ref1_store[64*sel_s2 +: 64]),
        .out_valid(lane_valid[i]),
        .out_last(lane_out_last[i]),
        .out_data(lane_data[32*i+31:32*i])
      );
    end
  endgenerate

endmodule
