module guard_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         gb_valid,
  output reg          gb_ready,
  input  wire [255:0] gb_data,
  input  wire [2:0]   gb_tag,
  input  wire [7:0]   carrier_hold,
  input  wire [7:0]   carrier_reset,
  input  wire [7:0]   cfg_usable,
  input  wire [7:0]   cfg_framed,
  input  wire [31:0]  cfg_symbols,
  input  wire [23:0]  cfg_prbs0,
  input  wire [23:0]  cfg_prbs1,
  input  wire [47:0]  cfg_groups,
  input  wire [95:0]  cfg_decay0,
  input  wire [95:0]  cfg_decay1,
  input  wire [31:0]  cfg_shift,
  input  wire [23:0]  credit_return,
  input  wire [7:0]   carrier_align,
  output wire [7:0]   in_step,
  output reg  [7:0]   bc_target,
  output reg          bc_first,
  output reg  [255:0] bc_data,
  output reg  [43:0]  bc_cfg
);

  // reset register
  reg rst_local_n;

  always @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // skid buffer entries
  // A beat is decided at the edge after its acceptance, from the carrier's state as of its acceptance, and keeps
  // its decision, first flag and slot configuration while it waits for a credit.
  reg         head_valid;
  reg [7:0]   head_sel;
  reg [255:0] head_data;
  reg         head_align;
  reg         head_fresh;
  reg         head_fwd;
  reg         head_first;
  reg [43:0]  head_cfg;
  reg         spare_valid;
  reg [7:0]   spare_sel;
  reg [255:0] spare_data;
  reg         spare_align;
  reg         spare_fresh;
  reg         spare_fwd;
  reg         spare_first;
  reg [43:0]  spare_cfg;

  wire [7:0] next_first;
  wire [7:0] align_pending;
  wire [7:0] stepping;
  wire [7:0] has_credit;

  // configuration of the fresh beat's carrier
  wire [7:0] fresh_sel = head_fresh ? head_sel : spare_sel;
  wire       fresh_valid = head_fresh | spare_fresh;
  wire       fresh_align = head_fresh ? head_align : spare_align;
  wire [7:0] decide = fresh_sel & {8{fresh_valid}};

  reg [3:0]  fresh_symbols;
  reg [2:0]  fresh_prbs0;
  reg [2:0]  fresh_prbs1;
  reg [5:0]  fresh_groups;
  reg [11:0] fresh_decay0;
  reg [11:0] fresh_decay1;
  reg [3:0]  fresh_shift;
  integer i;

  always @(*) begin
    fresh_symbols = 4'd0;
    fresh_prbs0 = 3'd0;
    fresh_prbs1 = 3'd0;
    fresh_groups = 6'd0;
    fresh_decay0 = 12'd0;
    fresh_decay1 = 12'd0;
    fresh_shift = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
      fresh_symbols = fresh_symbols | (cfg_symbols[4*i +: 4] & {4{fresh_sel[i]}});
      fresh_prbs0 = fresh_prbs0 | (cfg_prbs0[3*i +: 3] & {3{fresh_sel[i]}});
      fresh_prbs1 = fresh_prbs1 | (cfg_prbs1[3*i +: 3] & {3{fresh_sel[i]}});
      fresh_groups = fresh_groups | (cfg_groups[6*i +: 6] & {6{fresh_sel[i]}});
      fresh_decay0 = fresh_decay0 | (cfg_decay0[12*i +: 12] & {12{fresh_sel[i]}});
      fresh_decay1 = fresh_decay1 | (cfg_decay1[12*i +: 12] & {12{fresh_sel[i]}});
      fresh_shift = fresh_shift | (cfg_shift[4*i +: 4] & {4{fresh_sel[i]}});
    end
  end

  // field limits
  wire [2:0]  fresh_prbs0_used = (fresh_prbs0 == 3'd7) ? 3'd6 : fresh_prbs0;
  wire [2:0]  fresh_prbs1_used = (fresh_prbs1 == 3'd7) ? 3'd6 : fresh_prbs1;
  wire [5:0]  fresh_groups_used = (fresh_groups == 6'd0 || fresh_groups > 6'd48) ? 6'd48 : fresh_groups;
  wire [3:0]  fresh_prb_last = {1'b0, fresh_prbs0_used} + {1'b0, fresh_prbs1_used} - 4'd1;
  wire [3:0]  fresh_symbol_last = fresh_symbols - 4'd1;
  wire [43:0] fresh_cfg = {fresh_shift, fresh_decay1, fresh_decay0, fresh_groups_used, fresh_prbs1_used,
                           fresh_prbs0_used, fresh_symbols};

  // decision on the fresh beat
  wire [7:0] carrier_ok = cfg_usable & ~carrier_hold;
  wire       fresh_first = |(fresh_sel & next_first) | fresh_align;
  wire       fresh_fwd = |(fresh_sel & carrier_ok & (next_first | stepping)) | (fresh_align & |(fresh_sel & carrier_ok));

  // head beat
  wire        now_fwd = head_fresh ? fresh_fwd : head_fwd;
  wire        now_first = head_fresh ? fresh_first : head_first;
  wire [43:0] now_cfg = head_fresh ? fresh_cfg : head_cfg;

  // held beats
  // A forwarded beat that finds no credit while its carrier is isolated leaves the skid buffer for one of two held
  // entries, so that it does not hold the bus until the isolation ends. Entry 0 is the older, and a beat of the
  // same carrier in the skid buffer waits behind them.
  reg         held0_valid;
  reg [7:0]   held0_sel;
  reg [255:0] held0_data;
  reg         held0_first;
  reg [43:0]  held0_cfg;
  reg         held1_valid;
  reg [7:0]   held1_sel;
  reg [255:0] held1_data;
  reg         held1_first;
  reg [43:0]  held1_cfg;

  wire       held0_reset = |(held0_sel & carrier_reset);
  wire       held1_reset = |(held1_sel & carrier_reset);
  wire       held0_go = held0_valid & ~held0_reset & |(held0_sel & has_credit);
  wire       held1_go = held1_valid & ~held1_reset & |(held1_sel & has_credit) & ~held0_go;
  wire       held_go = held0_go | held1_go;
  wire       held0_keep = held0_valid & ~held0_reset & ~held0_go;
  wire       held1_keep = held1_valid & ~held1_reset & ~held1_go;
  wire [7:0] held_sel = (held0_sel & {8{held0_valid}}) | (held1_sel & {8{held1_valid}});

  // a beat decided before a reset of its carrier is dropped, since the reset empties the partition's FIFO
  wire head_reset = |(head_sel & carrier_reset);
  wire head_live = now_fwd & ~head_reset;
  wire head_credit = |(head_sel & has_credit);
  wire head_park = head_valid & head_live & ~head_credit & |(head_sel & carrier_hold) & ~held1_valid;
  wire stall = head_valid & head_live & ~head_park & (~head_credit | held_go | |(head_sel & held_sel));
  wire pop = head_valid & ~stall;

  // spare beat past a waiting head
  // A decided spare beat of another carrier leaves ahead of a stalled head beat, so that a beat waiting for its own
  // carrier's credit never holds the beats of other carriers. Beats of one carrier still leave in order.
  wire spare_reset = |(spare_sel & carrier_reset);
  wire spare_live = spare_fwd & ~spare_reset;
  wire spare_credit = |(spare_sel & has_credit);
  wire spare_other = ~|(spare_sel & (head_sel | held_sel));
  wire spare_go = spare_valid & ~spare_fresh & stall & spare_other & (~spare_live | (spare_credit & ~held_go));
  wire spare_send = spare_go & spare_live;

  wire [7:0] send = (head_sel & {8{pop & head_live & ~head_park}}) | (held0_sel & {8{held0_go}}) |
                    (held1_sel & {8{held1_go}}) | (spare_sel & {8{spare_send}});

  always @(posedge clk) begin
    if (!rst_local_n) begin
      held0_valid <= 1'b0;
      held1_valid <= 1'b0;
    end else begin
      held0_valid <= held0_keep | held1_keep | head_park;
      held1_valid <= (held0_keep & held1_keep) | ((held0_keep | held1_keep) & head_park);
    end
  end

  // a parked beat is never fresh, because a carrier that is held at the decision discards its beat
  always @(posedge clk) begin
    if (!held0_keep) begin
      held0_sel <= held1_keep ? held1_sel : head_sel;
      held0_data <= held1_keep ? held1_data : head_data;
      held0_first <= held1_keep ? held1_first : head_first;
      held0_cfg <= held1_keep ? held1_cfg : head_cfg;
    end
    if (!(held0_keep && held1_keep)) begin
      held1_sel <= head_sel;
      held1_data <= head_data;
      held1_first <= head_first;
      held1_cfg <= head_cfg;
    end
  end

  // skid buffer
  wire [7:0] tag_sel = 8'd1 << gb_tag;
  wire       accept = gb_valid & gb_ready;
  wire       head_free = ~head_valid | pop;
  wire       spare_next = spare_valid ? ~head_free & ~spare_go : (accept & ~head_free);

  // an indexed select keeps the align flag three mux levels from the late gb_tag pins
  wire       tag_align = align_pending[gb_tag];

  always @(posedge clk) begin
    if (!rst_local_n) begin
      head_valid <= 1'b0;
      head_sel <= 8'd0;
      head_fresh <= 1'b0;
      spare_valid <= 1'b0;
      spare_sel <= 8'd0;
      spare_fresh <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | accept;
        head_sel <= spare_valid ? spare_sel : (tag_sel & {8{accept}});
        head_fresh <= ~spare_valid & accept;
      end else begin
        head_fresh <= 1'b0;
      end
      if (!spare_valid) begin
        spare_sel <= tag_sel;
      end
      spare_valid <= spare_next;
      spare_fresh <= ~spare_valid & accept & ~head_free;
    end
  end

  always @(posedge clk) begin
    if (head_free) begin
      head_data <= spare_valid ? spare_data : gb_data;
      head_align <= spare_valid ? spare_align : tag_align;
      head_fwd <= spare_fresh ? fresh_fwd : spare_fwd;
      head_first <= spare_fresh ? fresh_first : spare_first;
      head_cfg <= spare_fresh ? fresh_cfg : spare_cfg;
    end else if (head_fresh) begin
      head_fwd <= fresh_fwd;
      head_first <= fresh_first;
      head_cfg <= fresh_cfg;
    end
    if (!spare_valid) begin
      spare_data <= gb_data;
      spare_align <= tag_align;
    end else if (spare_fresh) begin
      spare_fwd <= fresh_fwd;
      spare_first <= fresh_first;
      spare_cfg <= fresh_cfg;
    end
  end

  // bus ready
  always @(posedge clk) begin
    gb_ready <= rst_local_n & ~spare_next;
  end

  // broadcast register
  always @(posedge clk) begin
    if (!rst_local_n) begin
      bc_target <= 8'd0;
    end else begin
      bc_target <= send;
    end
  end

  wire        out_first = held0_go ? held0_first : held1_go ? held1_first : spare_send ? spare_first : now_first;
  wire [43:0] out_cfg = held0_go ? held0_cfg : held1_go ? held1_cfg : spare_send ? spare_cfg : now_cfg;

  always @(posedge clk) begin
    bc_first <= out_first;
    bc_data <= held0_go ? held0_data : held1_go ? held1_data : spare_send ? spare_data : head_data;
    if (out_first) begin
      bc_cfg <= out_cfg;
    end
  end

  // per-carrier state
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : carrier
      reg       first;
      reg       pending;
      reg       step;
      reg [2:0] credit;
      reg       credit_ok;
      reg [3:0] subcarrier;
      reg [3:0] prb;
      reg [3:0] symbol;
      reg [3:0] prb_last;
      reg [3:0] symbol_last;

      wire prb_done = subcarrier == 4'd11;
      wire symbol_done = prb_done && prb == prb_last;
      wire slot_done = symbol_done && symbol == symbol_last;

      // align command
      // The mark goes with the first beat accepted after the command, and beats accepted before it keep the old count.
      always @(posedge clk) begin
        if (!rst_local_n) begin
          pending <= 1'b0;
        end else if (carrier_align[k]) begin
          pending <= 1'b1;
        end else if (accept && tag_sel[k]) begin
          pending <= 1'b0;
        end
      end

      // beat position
      // a slot taken with S or P0 + P1 of 0 is one beat long, and every beat is a first beat until the
      // configuration gives the slot a length
      always @(posedge clk) begin
        if (!rst_local_n) begin
          first <= 1'b1;
          subcarrier <= 4'd0;
          prb <= 4'd0;
          symbol <= 4'd0;
        end else if (decide[k]) begin
          if (first || fresh_align) begin
            first <= ~cfg_framed[k];
            subcarrier <= 4'd1;
            prb <= 4'd0;
            symbol <= 4'd0;
          end else begin
            first <= slot_done;
            subcarrier <= prb_done ? 4'd0 : subcarrier + 4'd1;
            if (prb_done) begin
              prb <= symbol_done ? 4'd0 : prb + 4'd1;
            end
            if (symbol_done) begin
              symbol <= symbol + 4'd1;
            end
          end
        end
      end

      always @(posedge clk) begin
        if (decide[k] && (first || fresh_align)) begin
          prb_last <= fresh_prb_last;
          symbol_last <= fresh_symbol_last;
        end
      end

      // step state
      always @(posedge clk) begin
        if (!rst_local_n) begin
          step <= 1'b0;
        end else if (decide[k]) begin
          step <= fresh_fwd;
        end else begin
          step <= step & carrier_ok[k];
        end
      end

      // credits
      // The partition counts the beats that it takes, modulo eight, and at most four are outstanding, so the step
      // of that count since the last read is the number of credits returned. The count is read only outside the
      // carrier's hold, which covers every edge at which the clamp holds it at 0, so an isolation alone loses none.
      reg  [2:0] taken;
      reg  [2:0] seen;
      wire [2:0] back = carrier_hold[k] ? 3'd0 : taken - seen;
      wire       any_back = |back;

      always @(posedge clk) begin
        taken <= credit_return[3*k +: 3];
      end

      always @(posedge clk) begin
        if (!rst_local_n || carrier_reset[k]) begin
          seen <= 3'd0;
          credit <= 3'd4;
          credit_ok <= 1'b1;
        end else begin
          if (!carrier_hold[k]) begin
            seen <= taken;
          end
          if (send[k]) begin
            credit <= credit + back - 3'd1;
            credit_ok <= any_back | credit[2] | credit[1];
          end else begin
            credit <= credit + back;
            credit_ok <= credit_ok | any_back;
          end
        end
      end

      assign next_first[k] = first;
      assign align_pending[k] = pending;
      assign stepping[k] = step;
      assign has_credit[k] = credit_ok;
      assign in_step[k] = step;
    end
  endgenerate

endmodule
