module table_reader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rd_req_valid,
  input  wire [5:0]   rd_req_group,
  input  wire         served_table,
  input  wire [5:0]   served_groups,
  input  wire [3:0]   served_slot,
  output wire [3:0]   read_bank,
  output wire [7:0]   read_addr,
  input  wire [3:0]   bank_rvalid,
  input  wire [511:0] bank_rdata,
  output reg          rd_rsp_valid,
  output reg  [127:0] rd_rsp_data,
  output reg          rd_rsp_miss,
  output reg  [3:0]   rd_rsp_slot
);

  reg        request;
  reg  [5:0] request_group;

  reg        burst;
  reg  [2:0] beats_left;
  reg  [7:0] burst_addr;
  reg  [1:0] burst_bank;
  reg        burst_miss;
  reg  [3:0] burst_slot;

  reg        beat_valid;
  reg        beat_miss;
  reg  [3:0] beat_slot;

  // input register
  always @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rd_req_valid;
    end
  end

  always @(posedge clk) begin
    request_group <= rd_req_group;
  end

  // first word of the group
  wire       first_upper = (request_group >= 6'd24);
  wire [4:0] first_row = first_upper ? request_group[4:0] - 5'd24 : request_group[4:0];
  wire [7:0] first_addr = {first_row, 3'b000} + {3'b000, first_row};
  wire [1:0] first_bank = {served_table, first_upper};
  wire       first_miss = (request_group >= served_groups);

  // bank access this cycle
  wire       active = request | burst;
  wire [1:0] bank = request ? first_bank : burst_bank;
  wire       miss = request ? first_miss : burst_miss;

  assign read_addr = request ? first_addr : burst_addr;
  assign read_bank = (active & ~miss) ? (4'b0001 << bank) : 4'b0000;

  // beats 1 to 8 keep the table and slot count taken with the first address
  always @(posedge clk) begin
    if (!rst_n) begin
      burst <= 1'b0;
      beats_left <= 3'd0;
      burst_bank <= 2'd0;
      burst_miss <= 1'b0;
      burst_slot <= 4'd0;
    end else if (request) begin
      burst <= 1'b1;
      beats_left <= 3'd7;
      burst_bank <= first_bank;
      burst_miss <= first_miss;
      burst_slot <= served_slot;
    end else if (burst) begin
      burst <= (beats_left != 3'd0);
      beats_left <= beats_left - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (request) begin
      burst_addr <= first_addr + 8'd1;
    end else if (burst) begin
      burst_addr <= burst_addr + 8'd1;
    end
  end

  // beat status, in step with the bank read
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_miss <= 1'b0;
      beat_slot <= 4'd0;
    end else begin
      beat_valid <= active;
      beat_miss <= active & miss;
      beat_slot <= request ? served_slot : burst_slot;
    end
  end

  // output register
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_rsp_valid <= 1'b0;
      rd_rsp_miss <= 1'b0;
      rd_rsp_slot <= 4'd0;
    end else begin
      rd_rsp_valid <= beat_valid;
      rd_rsp_miss <= beat_miss;
      rd_rsp_slot <= beat_slot;
    end
  end

  // the bank select is the only logic between the macro outputs and this register, and its
  // controls come straight from the wrappers' rvalid flops, which are high only after a read
  always @(posedge clk) begin
    rd_rsp_data <= ({128{bank_rvalid[0]}} & bank_rdata[127:0])
                 | ({128{bank_rvalid[1]}} & bank_rdata[255:128])
                 | ({128{bank_rvalid[2]}} & bank_rdata[383:256])
                 | ({128{bank_rvalid[3]}} & bank_rdata[511:384]);
  end

endmodule
