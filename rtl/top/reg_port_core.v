module reg_port_core (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        req_level,
  input  wire        hold_write,
  input  wire [7:0]  hold_addr,
  input  wire [31:0] hold_wdata,
  output reg         ack_level,
  output reg         access,
  output reg         write,
  output reg  [7:0]  addr,
  output reg  [31:0] wdata
);

  // reset register
  reg rst_local_n;

  always @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  wire req_seen;
  reg  settle;
  reg  settle_2;
  reg  settled;

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_local_n),
    .d(req_level),
    .q(req_seen)
  );

  wire start = req_seen && !access && !settle && !settle_2 && !settled && !ack_level;

  // capture the held request
  always @(posedge clk) begin
    if (start) begin
      write <= hold_write;
      addr <= hold_addr;
      wdata <= hold_wdata;
    end
  end

  // access, then acknowledge
  // The configuration registers take an access one edge after this pulse (their own address copy and write
  // strobes) and load the read word in two steps, so the acknowledge rises four edges after it, when the read
  // word has stood for one edge.
  // A captured access is performed even if the request falls, and the acknowledge stays up until the request
  // is seen low.
  always @(posedge clk) begin
    if (!rst_local_n) begin
      access <= 1'b0;
      settle <= 1'b0;
      settle_2 <= 1'b0;
      settled <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access <= start;
      settle <= access;
      settle_2 <= settle;
      settled <= settle_2;
      if (settled) begin
        ack_level <= 1'b1;
      end else if (!req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

endmodule
