module reg_port_reg (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         req_level,
  output reg         hold_write,
  output reg  [7:0]  hold_addr,
  output reg  [31:0] hold_wdata,
  input  wire        ack_level,
  input  wire [31:0] core_rdata
);

  wire ack_seen;

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(0)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack_level),
    .q(ack_seen)
  );

  // a request starts only while the core side shows no acknowledge, which makes the first request after a
  // reset wait until the core side has finished the transfer that the reset cut short
  wire start = rst_n && !req_level && reg_req && !ack_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (!req_level) begin
      if (start) begin
        req_level <= 1'b1;
      end
    end else if (!reg_ack) begin
      if (ack_seen) begin
        reg_ack <= 1'b1;
        reg_rdata <= hold_write ? 32'd0 : core_rdata;
      end
    end else if (!reg_req) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

  // held from one request to the next and never reset, because the core side samples them without a synchronizer
  always @(posedge clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

endmodule
