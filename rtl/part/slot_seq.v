module slot_seq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pop,
  input  wire        head_first,
  output wire        head_take,
  input  wire [3:0]  cfg_symbols,
  input  wire [2:0]  cfg_prbs0,
  input  wire [2:0]  cfg_prbs1,
  input  wire [5:0]  cfg_groups,
  input  wire [11:0] cfg_decay0,
  input  wire [11:0] cfg_decay1,
  input  wire [3:0]  cfg_shift,
  output reg         beat_sub_first,
  output reg         beat_sub_last,
  output reg         beat_edge,
  output reg  [2:0]  beat_prb,
  output reg         beat_sym0,
  output reg         beat_slot_last,
  output reg  [2:0]  seq_prbs0,
  output reg  [2:0]  seq_prbs1,
  output reg  [5:0]  seq_groups,
  output reg  [11:0] seq_decay0,
  output reg  [11:0] seq_decay1,
  output reg  [3:0]  seq_shift
);

  // configuration pins
  // Registered before any logic. The top changes them with a slot's first beat, which reaches the FIFO head
  // a cycle later at the earliest, and the copy is therefore current when that beat is popped.
  reg [3:0]  cfg_symbols_q;
  reg [2:0]  cfg_prbs0_q;
  reg [2:0]  cfg_prbs1_q;
  reg [5:0]  cfg_groups_q;
  reg [11:0] cfg_decay0_q;
  reg [11:0] cfg_decay1_q;
  reg [3:0]  cfg_shift_q;

  always @(posedge clk) begin
    cfg_symbols_q <= cfg_symbols;
    cfg_prbs0_q <= cfg_prbs0;
    cfg_prbs1_q <= cfg_prbs1;
    cfg_groups_q <= cfg_groups;
    cfg_decay0_q <= cfg_decay0;
    cfg_decay1_q <= cfg_decay1;
    cfg_shift_q <= cfg_shift;
  end

  reg       active;
  reg [3:0] seq_symbols;
  reg [3:0] symbol;
  reg       edge_sel;
  reg [2:0] prb;
  reg [3:0] sub;

  // a first beat whose slot would hold no beats is dropped like any stray beat
  wire cfg_usable = (cfg_symbols_q != 4'd0) & ((cfg_prbs0_q != 3'd0) | (cfg_prbs1_q != 3'd0));

  assign head_take = head_first ? cfg_usable : active;

  // position of the head beat, a first beat from the incoming configuration
  wire [3:0] use_symbols = head_first ? cfg_symbols_q : seq_symbols;
  wire [2:0] use_prbs0 = head_first ? cfg_prbs0_q : seq_prbs0;
  wire [2:0] use_prbs1 = head_first ? cfg_prbs1_q : seq_prbs1;
  wire       start_edge = (use_prbs0 == 3'd0);
  wire [3:0] at_symbol = head_first ? 4'd0 : symbol;
  wire       at_edge = head_first ? start_edge : edge_sel;
  wire [2:0] at_prb = head_first ? 3'd0 : prb;
  wire [3:0] at_sub = head_first ? 4'd0 : sub;

  wire [2:0] edge_prbs = at_edge ? use_prbs1 : use_prbs0;
  wire       sub_last = (at_sub == 4'd11);
  wire       prb_last = (at_prb == edge_prbs - 3'd1);
  wire       edge_last = at_edge | (use_prbs1 == 3'd0);
  wire       symbol_last = (at_symbol == use_symbols - 4'd1);
  wire       slot_last = sub_last & prb_last & edge_last & symbol_last;

  wire taken = pop & head_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      symbol <= 4'd0;
      edge_sel <= 1'b0;
      prb <= 3'd0;
      sub <= 4'd0;
      beat_sub_first <= 1'b0;
      beat_sub_last <= 1'b0;
      beat_edge <= 1'b0;
      beat_prb <= 3'd0;
      beat_sym0 <= 1'b0;
      beat_slot_last <= 1'b0;
    end else if (pop & head_first & ~cfg_usable) begin
      active <= 1'b0;
    end else if (taken) begin
      active <= ~slot_last;
      beat_sub_first <= (at_sub == 4'd0);
      beat_sub_last <= sub_last;
      beat_edge <= at_edge;
      beat_prb <= at_prb;
      beat_sym0 <= (at_symbol == 4'd0);
      beat_slot_last <= slot_last;
      sub <= sub_last ? 4'd0 : at_sub + 4'd1;
      if (sub_last) begin
        prb <= prb_last ? 3'd0 : at_prb + 3'd1;
        edge_sel <= prb_last ? (edge_last ? start_edge : 1'b1) : at_edge;
        symbol <= (prb_last & edge_last) ? at_symbol + 4'd1 : at_symbol;
      end else begin
        prb <= at_prb;
        edge_sel <= at_edge;
        symbol <= at_symbol;
      end
    end
  end

  // slot configuration, taken with the first beat
  always @(posedge clk) begin
    if (!rst_n) begin
      seq_symbols <= 4'd0;
      seq_prbs0 <= 3'd0;
      seq_prbs1 <= 3'd0;
      seq_groups <= 6'd0;
      seq_decay0 <= 12'd0;
      seq_decay1 <= 12'd0;
      seq_shift <= 4'd0;
    end else if (taken & head_first) begin
      seq_symbols <= cfg_symbols_q;
      seq_prbs0 <= cfg_prbs0_q;
      seq_prbs1 <= cfg_prbs1_q;
      seq_groups <= cfg_groups_q;
      seq_decay0 <= cfg_decay0_q;
      seq_decay1 <= cfg_decay1_q;
      seq_shift <= cfg_shift_q;
    end
  end

endmodule
