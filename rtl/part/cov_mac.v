module cov_mac (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,
  input  wire         head_valid,
  input  wire         head_first,
  input  wire         head_take,
  input  wire [255:0] head_data,
  output wire         pop,
  input  wire         beat_sub_first,
  input  wire         beat_sub_last,
  input  wire         beat_edge,
  input  wire [2:0]   beat_prb,
  input  wire         beat_sym0,
  input  wire         beat_slot_last,
  input  wire [2:0]   seq_prbs0,
  input  wire [2:0]   seq_prbs1,
  input  wire [5:0]   seq_groups,
  input  wire [11:0]  seq_decay0,
  input  wire [11:0]  seq_decay1,
  input  wire [3:0]   seq_shift,
  input  wire [3:0]   cfg_symbols,
  input  wire         tbl_done,
  input  wire         void_done,
  output reg  [1:0]   fit_start,
  output reg          fit_void,
  output reg          fit_early,
  output reg  [2:0]   fit_prbs0,
  output reg  [2:0]   fit_prbs1,
  output reg  [11:0]  fit_decay0,
  output reg  [11:0]  fit_decay1,
  output reg  [5:0]   fit_groups,
  output reg  [3:0]   fit_shift,
  output wire [7:0]   close_quads,
  input  wire [1:0]   fit_rd_en,
  input  wire [15:0]  fit_rd_addr,
  output reg  [1:0]   fit_rd_valid,
  output wire [127:0] fit_rd_data,
  input  wire [1:0]   fit_banks_free,
  input  wire         refs_taken
);

  // beat issue, one quad a cycle for nine cycles
  reg       issuing;
  reg [3:0] quad;
  reg [3:0] sub_taken;
  reg [1:0] tables_open;
  reg       close0_open;
  reg       void_wait;
  wire      flush_busy;
  wire [1:0] close_start;

  // A PRB's last beat is held while the flush buffer still holds the previous PRB. The count follows the
  // subcarrier of the last beat taken, and a first beat always starts a PRB.
  // A slot's first beat is held while the tables of the two slots before it are both unfinished. The lanes
  // keep one table and the fitter fills the next, so the third slot's beats would otherwise wait for the
  // banks in mid-slot, where an isolation can meet a full FIFO. A first beat that cuts a slot after its edge 0
  // stream has begun is held until that stream's results are dropped.
  // Both conditions come from registers, so only the choice by head_first follows the FIFO head.
  wire mac_free = ~issuing | (quad == 4'd8);
  wire open_cut = close0_open & ~beat_slot_last;
  wire hold_prb_end = (sub_taken == 4'd10) & flush_busy;
  wire hold_first = tables_open[1] | open_cut | void_wait;
  wire held = head_first ? hold_first : hold_prb_end;
  wire load = head_valid & head_take & mac_free & ~held;

  assign pop = head_valid & (~head_take | (mac_free & ~held));

  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      quad <= 4'd0;
    end else if (load) begin
      issuing <= 1'b1;
      quad <= 4'd0;
    end else if (issuing) begin
      issuing <= (quad != 4'd8);
      quad <= quad + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sub_taken <= 4'd0;
    end else if (load) begin
      sub_taken <= (head_first | (sub_taken == 4'd11)) ? 4'd0 : sub_taken + 4'd1;
    end
  end

  // slots whose last beat has issued and whose table is not yet complete
  wire slot_ending = issuing & (quad == 4'd0) & beat_slot_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      tables_open <= 2'd0;
    end else begin
      tables_open <= tables_open + {1'b0, slot_ending} - {1'b0, tbl_done};
    end
  end

  // symbol of the issuing beat, against the slot's symbol count taken from the pins as the sequencer takes it
  reg [3:0] cfg_symbols_q;
  reg [3:0] slot_symbols;
  reg [3:0] symbol;

  always @(posedge clk) begin
    cfg_symbols_q <= cfg_symbols;
  end

  always @(posedge clk) begin
    if (load & head_first) begin
      slot_symbols <= cfg_symbols_q;
    end
  end

  wire start_edge = (seq_prbs0 == 3'd0);
  wire symbol_first = beat_sub_first & (beat_prb == 3'd0) & (beat_edge == start_edge);

  always @(posedge clk) begin
    if (!rst_n) begin
      symbol <= 4'd0;
    end else if (issuing & (quad == 4'd0) & symbol_first) begin
      symbol <= beat_sym0 ? 4'd0 : symbol + 4'd1;
    end
  end

  // the last PRB of an edge in the slot's last symbol closes that edge's bank
  wire [2:0] edge_prbs = beat_edge ? seq_prbs1 : seq_prbs0;
  wire       beat_close = beat_sub_last & (symbol == slot_symbols - 4'd1) & (beat_prb == edge_prbs - 3'd1);

  // slot cut after edge 0 closed
  // Edge 0 closes before the slot ends. A first beat at the head while the last beat taken was not the slot's
  // last cuts the slot, and the results of its edge 0 stream are then dropped. The drop is sent once the
  // stream's start has gone out, so that it reaches that stream and no other.
  wire cut = head_valid & head_first & open_cut;
  reg  close0_begun;
  reg  void_later;

  always @(posedge clk) begin
    if (!rst_n) begin
      close0_open <= 1'b0;
      close0_begun <= 1'b0;
      void_later <= 1'b0;
      void_wait <= 1'b0;
      fit_void <= 1'b0;
    end else begin
      if (cut | slot_ending) begin
        close0_open <= 1'b0;
      end else if (issuing & (quad == 4'd0) & beat_close & ~beat_edge & ~beat_slot_last) begin
        close0_open <= 1'b1;
      end
      if (issuing & (quad == 4'd0) & beat_close & ~beat_edge & ~beat_slot_last) begin
        close0_begun <= 1'b0;
      end else if (close_start[0]) begin
        close0_begun <= 1'b1;
      end
      fit_void <= (cut & (close0_begun | close_start[0])) | (void_later & close_start[0]);
      if (cut & ~close0_begun & ~close_start[0]) begin
        void_later <= 1'b1;
      end else if (close_start[0]) begin
        void_later <= 1'b0;
      end
      if (cut) begin
        void_wait <= 1'b1;
      end else if (void_done) begin
        void_wait <= 1'b0;
      end
    end
  end

  // configuration of the slot whose last beat is issuing, before the next slot's first beat replaces it
  reg [2:0]  end_prbs0;
  reg [2:0]  end_prbs1;
  reg [5:0]  end_groups;
  reg [11:0] end_decay0;
  reg [11:0] end_decay1;
  reg [3:0]  end_shift;

  always @(posedge clk) begin
    if (issuing & (quad == 4'd0) & beat_slot_last) begin
      end_prbs0 <= seq_prbs0;
      end_prbs1 <= seq_prbs1;
      end_groups <= seq_groups;
      end_decay0 <= seq_decay0;
      end_decay1 <= seq_decay1;
      end_shift <= seq_shift;
    end
  end

  wire         beat_clk;
  reg  [255:0] beat;

  clk_gate u_beat_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load),
    .test_en(test_en),
    .gclk(beat_clk)
  );

  always @(posedge beat_clk) begin
    beat <= head_data;
  end

  // ports (a, b) of the four pairs of a quad, {b, a} per lane with lane 3 first
  function [23:0] quad_ports;
    input [3:0] index;
    begin
      case (index)
        4'd0: quad_ports = {3'd3, 3'd0, 3'd2, 3'd0, 3'd1, 3'd0, 3'd0, 3'd0};
        4'd1: quad_ports = {3'd7, 3'd0, 3'd6, 3'd0, 3'd5, 3'd0, 3'd4, 3'd0};
        4'd2: quad_ports = {3'd4, 3'd1, 3'd3, 3'd1, 3'd2, 3'd1, 3'd1, 3'd1};
        4'd3: quad_ports = {3'd2, 3'd2, 3'd7, 3'd1, 3'd6, 3'd1, 3'd5, 3'd1};
        4'd4: quad_ports = {3'd6, 3'd2, 3'd5, 3'd2, 3'd4, 3'd2, 3'd3, 3'd2};
        4'd5: quad_ports = {3'd5, 3'd3, 3'd4, 3'd3, 3'd3, 3'd3, 3'd7, 3'd2};
        4'd6: quad_ports = {3'd5, 3'd4, 3'd4, 3'd4, 3'd7, 3'd3, 3'd6, 3'd3};
        4'd7: quad_ports = {3'd6, 3'd5, 3'd5, 3'd5, 3'd7, 3'd4, 3'd6, 3'd4};
        default: quad_ports = {3'd7, 3'd7, 3'd7, 3'd6, 3'd6, 3'd6, 3'd7, 3'd5};
      endcase
    end
  endfunction

  wire [23:0] ports = quad_ports(quad);
  reg [127:0] port_a;
  reg [127:0] port_b;
  integer     j;

  always @(*) begin
    for (j = 0; j < 4; j = j + 1) begin
      port_a[32 * j +: 32] = beat[32 * ports[6 * j +: 3] +: 32];
      port_b[32 * j +: 32] = beat[32 * ports[6 * j + 3 +: 3] +: 32];
    end
  end

  // four conjugate products, three register stages, the last one adding the ring head
  wire [223:0] next_head;
  wire [111:0] acc_i_sum;
  wire [111:0] acc_i_carry;
  wire [3:0]   acc_i_cin;
  wire [111:0] acc_q_sum;
  wire [111:0] acc_q_carry;
  wire [3:0]   acc_q_cin;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      cov_cmul u_cmul (
        .clk(clk),
        .ia(port_a[32 * lane + 15:32 * lane]),
        .qa(port_a[32 * lane + 31:32 * lane + 16]),
        .ib(port_b[32 * lane + 15:32 * lane]),
        .qb(port_b[32 * lane + 31:32 * lane + 16]),
        .head_i(next_head[56 * lane + 27:56 * lane]),
        .head_q(next_head[56 * lane + 55:56 * lane + 28]),
        .acc_i_sum(acc_i_sum[28 * lane + 27:28 * lane]),
        .acc_i_carry(acc_i_carry[28 * lane + 27:28 * lane]),
        .acc_i_cin(acc_i_cin[lane]),
        .acc_q_sum(acc_q_sum[28 * lane + 27:28 * lane]),
        .acc_q_carry(acc_q_carry[28 * lane + 27:28 * lane]),
        .acc_q_cin(acc_q_cin[lane])
      );
    end
  endgenerate

  // control alongside the product stages
  reg [2:0] stage_valid;
  reg [3:0] stage_quad [0:2];
  reg [1:0] stage_clear;
  reg [2:0] stage_last;
  reg [2:0] stage_edge;
  reg [2:0] stage_prb [0:2];
  reg [2:0] stage_sym0;
  reg [2:0] stage_slot_last;
  reg [2:0] stage_close;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], issuing};
    end
  end

  always @(posedge clk) begin
    stage_quad[0] <= quad;
    stage_quad[1] <= stage_quad[0];
    stage_quad[2] <= stage_quad[1];
    stage_prb[0] <= beat_prb;
    stage_prb[1] <= stage_prb[0];
    stage_prb[2] <= stage_prb[1];
    stage_clear <= {stage_clear[0], beat_sub_first};
    stage_last <= {stage_last[1:0], beat_sub_last};
    stage_edge <= {stage_edge[1:0], beat_edge};
    stage_sym0 <= {stage_sym0[1:0], beat_sym0};
    stage_slot_last <= {stage_slot_last[1:0], beat_slot_last};
    stage_close <= {stage_close[1:0], beat_close};
  end

  wire advance = stage_valid[2];
  wire prb_end = advance & stage_last[2];
  wire flush_start = prb_end & (stage_quad[2] == 4'd8);
  wire       alone = stage_slot_last[2] & ((end_prbs0 == 3'd0) | (end_prbs1 == 3'd0));

  wire [223:0] quad_sum;

  cov_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .advance(advance),
    .next_clear(stage_clear[1]),
    .next_head(next_head),
    .acc_i_sum(acc_i_sum),
    .acc_i_carry(acc_i_carry),
    .acc_i_cin(acc_i_cin),
    .acc_q_sum(acc_q_sum),
    .acc_q_carry(acc_q_carry),
    .acc_q_cin(acc_q_cin),
    .quad_sum(quad_sum)
  );

  // flush and banks
  wire        bank0_ce;
  wire        bank0_we;
  wire        bank1_ce;
  wire        bank1_we;
  wire [7:0]  bank0_addr;
  wire [7:0]  bank1_addr;
  wire [63:0] bank_wdata;
  wire [63:0] bank0_rdata;
  wire [63:0] bank1_rdata;

  cov_flush u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .load(prb_end),
    .load_quad(quad_sum),
    .start(flush_start),
    .start_edge(stage_edge[2]),
    .start_prb(stage_prb[2]),
    .start_sym0(stage_sym0[2]),
    .start_close(stage_close[2]),
    .start_alone(alone),
    .fit_rd_en(fit_rd_en),
    .fit_rd_addr(fit_rd_addr),
    .fit_banks_free(fit_banks_free),
    .refs_free({refs_taken, refs_taken | void_done}),
    .busy(flush_busy),
    .close_start(close_start),
    .bank0_ce(bank0_ce),
    .bank0_we(bank0_we),
    .bank0_addr(bank0_addr),
    .bank1_ce(bank1_ce),
    .bank1_we(bank1_we),
    .bank1_addr(bank1_addr),
    .bank_wdata(bank_wdata),
    .bank0_rdata(bank0_rdata),
    .bank1_rdata(bank1_rdata),
    .close_quads(close_quads)
  );

  sram_256x64 u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .ce(bank0_ce),
    .we(bank0_we),
    .addr(bank0_addr),
    .wdata(bank_wdata),
    .rvalid(),
    .rdata(bank0_rdata)
  );

  sram_256x64 u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .ce(bank1_ce),
    .we(bank1_we),
    .addr(bank1_addr),
    .wdata(bank_wdata),
    .rvalid(),
    .rdata(bank1_rdata)
  );

  // fitter read ports, fixed latency of the wrapper
  reg [1:0] fit_rd_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      fit_rd_pipe <= 2'b00;
      fit_rd_valid <= 2'b00;
    end else begin
      fit_rd_pipe <= fit_rd_en;
      fit_rd_valid <= fit_rd_pipe;
    end
  end

  assign fit_rd_data = {bank1_rdata, bank0_rdata};

  // configuration for the fitter's stream of each edge, handed over when the edge's bank closes
  // The table's groups and shift go with edge 0, whose bank closes first.
  wire [2:0]  close_prbs0 = stage_slot_last[2] ? end_prbs0 : seq_prbs0;
  wire [2:0]  close_prbs1 = stage_slot_last[2] ? end_prbs1 : seq_prbs1;
  wire [11:0] close_decay0 = stage_slot_last[2] ? end_decay0 : seq_decay0;
  wire [11:0] close_decay1 = stage_slot_last[2] ? end_decay1 : seq_decay1;
  wire [5:0]  close_groups = stage_slot_last[2] ? end_groups : seq_groups;
  wire [3:0]  close_shift = stage_slot_last[2] ? end_shift : seq_shift;

  reg  [2:0]  held_prbs0;
  reg  [2:0]  held_prbs1;
  reg  [11:0] held_decay0;
  reg  [11:0] held_decay1;
  reg  [5:0]  held_groups;
  reg  [3:0]  held_shift;
  reg         held_early;

  // a flush that waits keeps its request's configuration, and no other request comes while it waits
  always @(posedge clk) begin
    if (flush_start) begin
      held_prbs0 <= close_prbs0;
      held_prbs1 <= close_prbs1;
      held_decay0 <= close_decay0;
      held_decay1 <= close_decay1;
      held_groups <= close_groups;
      held_shift <= close_shift;
      held_early <= ~stage_slot_last[2];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fit_start <= 2'b00;
    end else begin
      fit_start <= close_start;
    end
  end

  always @(posedge clk) begin
    if (close_start[0]) begin
      fit_prbs0 <= flush_start ? close_prbs0 : held_prbs0;
      fit_decay0 <= flush_start ? close_decay0 : held_decay0;
      fit_groups <= flush_start ? close_groups : held_groups;
      fit_shift <= flush_start ? close_shift : held_shift;
      fit_early <= flush_start ? ~stage_slot_last[2] : held_early;
    end
    if (close_start[1]) begin
      fit_prbs1 <= flush_start ? close_prbs1 : held_prbs1;
      fit_decay1 <= flush_start ? close_decay1 : held_decay1;
    end
  end

endmodule
