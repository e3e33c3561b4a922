module irc_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clear_n,
  input  wire         port_up,
  input  wire         req_valid,
  input  wire [5:0]   req_group,
  output reg          req_ready,
  output reg          rsp_valid,
  output reg  [127:0] rsp_data,
  output reg  [1:0]   rsp_status,
  output reg  [3:0]   rsp_slot,
  output reg          tbl_valid,
  output reg  [3:0]   tbl_slot,
  output reg  [3:0]   tbl_shift,
  output reg  [10:0]  tbl_refresh,
  output reg          rd_req_valid,
  output reg  [5:0]   rd_req_group,
  input  wire         rd_req_ready,
  input  wire         rd_rsp_valid,
  input  wire [127:0] rd_rsp_data,
  input  wire         rd_rsp_miss,
  input  wire [3:0]   rd_rsp_slot,
  input  wire         sts_valid,
  input  wire [3:0]   sts_slot,
  input  wire [3:0]   sts_shift,
  input  wire [10:0]  sts_refresh
);

  // reset registers
  // A core reset ends the port's requests at once but lets the bursts in flight finish with status 2. Their
  // registers clear only on the later clear_n, once the last burst has ended.
  reg rst_local_n;
  reg clear_local_n;

  always @(posedge clk) begin
    rst_local_n <= rst_n;
    clear_local_n <= clear_n;
  end

  localparam [1:0] STATUS_DATA = 2'd0;
  localparam [1:0] STATUS_MISS = 2'd1;
  localparam [1:0] STATUS_DOWN = 2'd2;

  reg [2:0]   spacing;
  reg         request_down;
  reg [4:1]   token;
  reg [4:1]   token_down;
  reg         east_valid;
  reg [5:0]   east_group;
  reg         beat_valid;
  reg         beat_miss;
  reg [3:0]   beat_slot;
  reg [127:0] beat_data;
  reg         table_valid;
  reg         table_ready;
  reg [3:0]   table_slot;
  reg [3:0]   table_shift;
  reg         burst_expect;
  reg [3:0]   burst_left;
  reg         burst_down;

  wire accept = req_valid & req_ready;
  wire port_down = ~port_up | ~rst_local_n;

  // request spacing and ready
  // req_valid reaches only the east input register and the gate in front of req_ready. The spacing count starts
  // from the registered request, one edge after acceptance, so it loads 6 to keep ready low for eight edges.
  wire ready_hold = port_up & table_valid & table_ready & ~east_valid & (spacing == 3'd0);

  always @(posedge clk) begin
    if (!rst_local_n) begin
      spacing <= 3'd0;
      req_ready <= 1'b0;
    end else begin
      if (east_valid) begin
        spacing <= 3'd6;
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
      req_ready <= ready_hold & ~accept;
    end
  end

  // east input register
  always @(posedge clk) begin
    if (!clear_local_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= accept;
    end
  end

  always @(posedge clk) begin
    east_group <= req_group;
  end

  // spine register
  // The request crosses the die from the east strip to the partition's pin in two hops, which takes the read
  // path's one spare register: in one hop, carrier 0's request (about 770 um from the north-east corner to the
  // north-west partition) missed setup by 60 ps at placement (run T13).
  always @(posedge clk) begin
    if (!rst_local_n) begin
      rd_req_valid <= 1'b0;
    end else begin
      rd_req_valid <= east_valid;
    end
  end

  always @(posedge clk) begin
    rd_req_group <= east_group;
  end

  // expected beats
  // a request travels five edges before its first beat reaches the capture register, and any isolation or
  // reset seen on the way or during the burst turns the rest of the burst into zero beats with status 2
  always @(posedge clk) begin
    if (!clear_local_n) begin
      token <= 4'd0;
      request_down <= 1'b0;
      token_down <= 4'd0;
    end else begin
      token <= {token[3:1], east_valid};
      request_down <= port_down;
      token_down <= {token_down[3:1], request_down} | {4{port_down}};
    end
  end


  always @(posedge clk) begin
    if (!rst_local_n) begin
      beat_valid <= 1'b0;
      beat_miss <= 1'b0;
      beat_slot <= 4'd0;
      table_valid <= 1'b0;
      table_ready <= 1'b0;
      table_slot <= 4'd0;
      table_shift <= 4'd0;
      tbl_refresh <= 11'd0;
    end else begin
      beat_valid <= rd_rsp_valid;
      beat_miss <= rd_rsp_miss;
      beat_slot <= rd_rsp_slot;
      table_valid <= sts_valid;
      table_ready <= rd_req_ready;
      table_slot <= sts_slot;
      table_shift <= sts_shift;
      tbl_refresh <= sts_refresh;
    end
  end

  // burst accounting
  wire beat_lost = burst_expect & ~beat_valid;
  wire beat_down = burst_down | ~beat_valid;
  wire beat_good = burst_expect & ~beat_down;

  reg       expect_next;
  reg [3:0] left_next;
  reg       down_next;

  always @(*) begin
    if (token[4]) begin
      expect_next = 1'b1;
      left_next = 4'd8;
      down_next = token_down[4] | port_down;
    end else begin
      expect_next = burst_left != 4'd0;
      left_next = (burst_left != 4'd0) ? burst_left - 4'd1 : 4'd0;
      down_next = burst_down | port_down | beat_lost;
    end
  end

  always @(posedge clk) begin
    if (!clear_local_n) begin
      burst_expect <= 1'b0;
      burst_left <= 4'd0;
      burst_down <= 1'b0;
    end else begin
      burst_expect <= expect_next;
      burst_left <= left_next;
      burst_down <= down_next;
    end
  end

  // east capture register, masked
  // The mask is decoded from the next burst state and the raw beat and applied at the capture register, beside the
  // partition. As a select of the output register, one flop near the partition drove 128 gates by the east edge
  // (carrier 0 missed setup by 131 to 176 ps there at placement, runs T15 and T18).
  wire beat_keep = expect_next & ~down_next & rd_rsp_valid & ~rd_rsp_miss;

  always @(posedge clk) begin
    beat_data <= rd_rsp_data & {128{beat_keep}};
  end

  // port output register
  always @(posedge clk) begin
    if (!clear_local_n) begin
      rsp_valid <= 1'b0;
      rsp_status <= STATUS_DATA;
      rsp_slot <= 4'd0;
    end else begin
      rsp_valid <= burst_expect;
      if (!burst_expect) begin
        rsp_status <= STATUS_DATA;
      end else if (beat_down) begin
        rsp_status <= STATUS_DOWN;
      end else if (beat_miss) begin
        rsp_status <= STATUS_MISS;
      end else begin
        rsp_status <= STATUS_DATA;
      end
      rsp_slot <= beat_good ? beat_slot : 4'd0;
    end
  end

  always @(posedge clk) begin
    rsp_data <= beat_data;
  end

  // table status
  always @(posedge clk) begin
    if (!rst_local_n) begin
      tbl_valid <= 1'b0;
      tbl_slot <= 4'd0;
      tbl_shift <= 4'd0;
    end else begin
      tbl_valid <= port_up & table_valid;
      tbl_slot <= table_slot;
      tbl_shift <= table_shift;
    end
  end

endmodule
