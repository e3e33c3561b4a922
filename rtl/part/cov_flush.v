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
  input  wire         start_close,
  input  wire         start_alone,
  input  wire [1:0]   fit_rd_en,
  input  wire [15:0]  fit_rd_addr,
  input  wire [1:0]   fit_banks_free,
  input  wire [1:0]   refs_free,
  output reg          busy,
  output wire [1:0]   close_start,
  output wire         bank0_ce,
  output wire         bank0_we,
  output wire [7:0]   bank0_addr,
  output wire         bank1_ce,
  output wire         bank1_we,
  output wire [7:0]   bank1_addr,
  output wire [63:0]  bank_wdata,
  input  wire [63:0]  bank0_rdata,
  input  wire [63:0]  bank1_rdata,
  output reg  [7:0]   close_quads
);

  // flush buffer, shifted one quad per load and one quad per four words taken.
  // Loads and takes never meet, because the MAC holds a PRB's last beat while busy is high, that is while the
  // buffer holds sums not yet taken. The loads of that PRB begin four cycles after the beat is taken. busy is
  // registered and lags by a cycle. It falls a cycle late, and it rises two cycles after a PRB's last load,
  // more than 90 cycles before the next PRB's last beat can be taken.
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
  reg       pending;
  reg       pending_edge;
  reg [2:0] pending_prb;
  reg       pending_sym0;
  reg       pending_close;
  reg       pending_alone;
  reg       flush_close;
  reg [1:0] fit_hold;
  reg [1:0] refs_unread;
  reg       flush_edge;
  reg       flush_sym0;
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

  // bank cycle arbitration, the fitter's reads and the reference fetch always win
  wire       bank_free = ~fit_rd_en[flush_edge];
  wire       do_write = active & (queue_count != 3'd0) & bank_free;
  wire [2:0] committed = {2'd0, read_pipe1} + {2'd0, read_pipe2} + {2'd0, add_valid} + queue_count;
  wire       room = (committed < 3'd4);
  wire       do_read = active & ~flush_sym0 & bank_free & ~do_write & (read_count != 6'd36) & room;
  wire       take_direct = active & flush_sym0 & (take_count != 6'd36) & room;

  assign take = take_direct | read_pipe2;

  // flush start
  // A flush starts once the previous one has written its last word and the fitter has let go of its bank, so a
  // PRB that ends while the fitter reads that bank waits here. The last PRB of an edge in the slot's last symbol
  // closes the edge. When its flush starts, the bank passes to the fitter's stream for that edge, which reads a
  // quad only after the flush has written it. When the slot uses one edge only, its last flush starts the other
  // edge's stream as well and waits for both banks.
  // A closing flush writes its sums to the spare words 216 to 251, where the lanes fetch the references during
  // the refresh. It waits until the lanes have fetched every reference of the previous table from that bank,
  // which only a slot shorter than the previous refresh can meet.
  wire       request = start | pending;
  wire       begin_edge = pending ? pending_edge : start_edge;
  wire [2:0] begin_prb = pending ? pending_prb : start_prb;
  wire       begin_sym0 = pending ? pending_sym0 : start_sym0;
  wire       begin_close = pending ? pending_close : start_close;
  wire       begin_alone = pending ? pending_alone : start_alone;
  wire       bank_held = fit_hold[begin_edge] | (begin_alone & fit_hold[~begin_edge]);
  wire       refs_held = begin_close & (refs_unread[begin_edge] | (begin_alone & refs_unread[~begin_edge]));
  wire       begin_flush = request & ~active & ~bank_held & ~refs_held;
  wire [7:0] begin_addr = {begin_prb, 5'd0} + {3'd0, begin_prb, 2'd0};
  wire [1:0] begin_bank = begin_edge ? 2'b10 : 2'b01;

  assign close_start = (begin_flush & begin_close) ? (begin_alone ? 2'b11 : begin_bank) : 2'b00;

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
      pending <= 1'b0;
      fit_hold <= 2'b00;
      refs_unread <= 2'b00;
      busy <= 1'b0;
    end else begin
      pending <= request & ~begin_flush;
      fit_hold <= (fit_hold & ~fit_banks_free) | close_start;
      refs_unread <= (refs_unread & ~refs_free) | close_start;
      busy <= pending | (active & (take_count != 6'd36));
    end
  end

  always @(posedge clk) begin
    if (start) begin
      pending_edge <= start_edge;
      pending_prb <= start_prb;
      pending_sym0 <= start_sym0;
      pending_close <= start_close;
      pending_alone <= start_alone;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      flush_edge <= 1'b0;
      flush_sym0 <= 1'b0;
      flush_close <= 1'b0;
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
      close_quads <= 8'd0;
    end else begin
      read_pipe1 <= do_read;
      read_pipe2 <= read_pipe1;
      add_valid <= take;
      if (begin_flush) begin
        active <= 1'b1;
        flush_edge <= begin_edge;
        flush_sym0 <= begin_sym0;
        flush_close <= begin_close;
        read_addr <= begin_addr;
        write_addr <= begin_close ? 8'd216 : begin_addr;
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
      if (close_start[0]) begin
        close_quads[3:0] <= 4'd0;
      end else if (do_write & flush_close & ~flush_edge & (write_count[1:0] == 2'd3)) begin
        close_quads[3:0] <= close_quads[3:0] + 4'd1;
      end
      if (close_start[1]) begin
        close_quads[7:4] <= 4'd0;
      end else if (do_write & flush_close & flush_edge & (write_count[1:0] == 2'd3)) begin
        close_quads[7:4] <= close_quads[7:4] + 4'd1;
      end
    end
  end

  // bank ports
  wire       flush_access = do_read | do_write;
  wire [7:0] flush_addr = do_write ? write_addr : read_addr;

  assign bank0_ce = fit_rd_en[0] | (flush_access & ~flush_edge);
  assign bank1_ce = fit_rd_en[1] | (flush_access & flush_edge);
  assign bank0_we = do_write & ~flush_edge;
  assign bank1_we = do_write & flush_edge;
  assign bank0_addr = fit_rd_en[0] ? fit_rd_addr[7:0] : flush_addr;
  assign bank1_addr = fit_rd_en[1] ? fit_rd_addr[15:8] : flush_addr;
  assign bank_wdata = queue[queue_head];

endmodule
