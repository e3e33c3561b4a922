module cov_flush (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,
  input  wire         load,
  input  wire [223:0] load_quad,
  input  wire         start,
  input  wire         start_edge,
  input  wire [2:0]   start_prb,
  input  wire         start_sym0,
  input  wire         start_final,
  input  wire         fit_rd_en,
  input  wire [7:0]   fit_rd_addr,
  output wire         bank0_ce,
  output wire         bank0_we,
  output wire         bank1_ce,
  output wire         bank1_we,
  output wire [7:0]   bank_addr,
  output wire [63:0]  bank_wdata,
  input  wire [63:0]  bank0_rdata,
  input  wire [63:0]  bank1_rdata,
  output reg  [3:0]   flush_quads
);

  // flush buffer, shifted one quad per load and one quad per four words taken.
  // Loads and takes never meet: a flush ends within 80 cycles of its start and the next
  // PRB's last beat comes at least 100 cycles after it.
  reg  [223:0] buffer [0:8];
  reg  [5:0]   take_count;
  wire         take;
  wire         buffer_shift = take & (take_count[1:0] == 2'd3);
  wire         buffer_clk;

  clk_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load | buffer_shift),
    .test_en(test_en),
    .gclk(buffer_clk)
  );

  integer k;

  always @(posedge buffer_clk) begin
    for (k = 0; k < 8; k = k + 1) begin
      buffer[k] <= buffer[k + 1];
    end
    buffer[8] <= load_quad;
  end

  reg [55:0] head_pair;

  always @(*) begin
    case (take_count[1:0])
      2'd0: head_pair = buffer[0][55:0];
      2'd1: head_pair = buffer[0][111:56];
      2'd2: head_pair = buffer[0][167:112];
      default: head_pair = buffer[0][223:168];
    endcase
  end

  // flush state
  reg       active;
  reg       flush_edge;
  reg       flush_sym0;
  reg       flush_final;
  reg [7:0] read_addr;
  reg [7:0] write_addr;
  reg [5:0] read_count;
  reg [5:0] write_count;
  reg       read_pipe1;
  reg       read_pipe2;
  reg       add_valid;

  // result queue. Four words between read and write cover the return path, so an
  // uncontended flush of 36 words takes 72 bank cycles.
  reg [63:0] queue [0:3];
  reg [1:0]  queue_head;
  reg [1:0]  queue_tail;
  reg [2:0]  queue_count;

  // bank cycle arbitration, the fitter always wins
  wire       bank_free = ~fit_rd_en;
  wire       do_write = active & (queue_count != 3'd0) & bank_free;
  wire [2:0] committed = {2'd0, read_pipe1} + {2'd0, read_pipe2} + {2'd0, add_valid} + queue_count;
  wire       room = (committed < 3'd4);
  wire       do_read = active & ~flush_sym0 & bank_free & ~do_write & (read_count != 6'd36) & room;
  wire       take_direct = active & flush_sym0 & (take_count != 6'd36) & room;

  assign take = take_direct | read_pipe2;

  // operands are registered ahead of the add, symbol 0 adds to zero
  wire [63:0] old_word = flush_edge ? bank1_rdata : bank0_rdata;
  reg  [63:0] add_old;
  reg  [55:0] add_pair;

  always @(posedge clk) begin
    if (take) begin
      add_old <= flush_sym0 ? 64'd0 : old_word;
      add_pair <= head_pair;
    end
  end

  wire [31:0] sum_i = {{4{add_pair[27]}}, add_pair[27:0]};
  wire [31:0] sum_q = {{4{add_pair[55]}}, add_pair[55:28]};
  wire [32:0] add_i = {add_old[31], add_old[31:0]} + {sum_i[31], sum_i};
  wire [32:0] add_q = {add_old[63], add_old[63:32]} + {sum_q[31], sum_q};
  wire [31:0] sat_i = (add_i[32] == add_i[31]) ? add_i[31:0] : {add_i[32], {31{~add_i[32]}}};
  wire [31:0] sat_q = (add_q[32] == add_q[31]) ? add_q[31:0] : {add_q[32], {31{~add_q[32]}}};

  always @(posedge clk) begin
    if (add_valid) begin
      queue[queue_tail] <= {sat_q, sat_i};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      flush_edge <= 1'b0;
      flush_sym0 <= 1'b0;
      flush_final <= 1'b0;
      read_addr <= 8'd0;
      write_addr <= 8'd0;
      read_count <= 6'd0;
      take_count <= 6'd0;
      write_count <= 6'd0;
      read_pipe1 <= 1'b0;
      read_pipe2 <= 1'b0;
      add_valid <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      flush_quads <= 4'd0;
    end else begin
      read_pipe1 <= do_read;
      read_pipe2 <= read_pipe1;
      add_valid <= take;
      if (start) begin
        active <= 1'b1;
        flush_edge <= start_edge;
        flush_sym0 <= start_sym0;
        flush_final <= start_final;
        read_addr <= {start_prb, 5'd0} + {3'd0, start_prb, 2'd0};
        write_addr <= {start_prb, 5'd0} + {3'd0, start_prb, 2'd0};
        read_count <= 6'd0;
        take_count <= 6'd0;
        write_count <= 6'd0;
      end else begin
        if (do_read) begin
          read_count <= read_count + 6'd1;
          read_addr <= read_addr + 8'd1;
        end
        if (take) begin
          take_count <= take_count + 6'd1;
        end
        if (do_write) begin
          write_count <= write_count + 6'd1;
          write_addr <= write_addr + 8'd1;
        end
        if (do_write & (write_count == 6'd35)) begin
          active <= 1'b0;
        end
      end
      if (add_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (do_write) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, add_valid} - {2'd0, do_write};
      if (start & start_final) begin
        flush_quads <= 4'd0;
      end else if (do_write & flush_final & (write_count[1:0] == 2'd3)) begin
        flush_quads <= flush_quads + 4'd1;
      end
    end
  end

  // bank ports
  wire       flush_access = do_read | do_write;

  assign bank0_ce = fit_rd_en | (flush_access & ~flush_edge);
  assign bank1_ce = fit_rd_en | (flush_access & flush_edge);
  assign bank0_we = do_write & ~flush_edge;
  assign bank1_we = do_write & flush_edge;
  assign bank_addr = fit_rd_en ? fit_rd_addr : (do_write ? write_addr : read_addr);
  assign bank_wdata = queue[queue_head];

endmodule
