`timescale 1ns / 1ps

module clie_tb;

  localparam int CARRIERS = 8;
  localparam int WORDS = 432;
  localparam int MAX_CASES = 20;
  localparam int MAX_SLOTS = 4;
  localparam int MAX_BEATS = 32000;
  localparam int MAX_SEGMENTS = 32;
  localparam int MAX_TABLES = 1024;
  localparam int MAX_EVENTS = 8;
  localparam int MAX_ALIGNS = 4;
  localparam int MAX_RAW_SLOTS = 16;

  localparam logic [31:0] CFG0_RESET = 32'h0C30_66E0;
  localparam logic [31:0] CFG1_RESET = 32'h0100_0100;
  localparam logic [31:0] CFG0_MASK = 32'h0F3F_77F1;
  localparam logic [31:0] CFG1_MASK = 32'h0FFF_0FFF;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_ALIGN = 8'h12;
  localparam logic [7:0] ADDR_TABLE = 8'h18;
  localparam logic [7:0] ADDR_ID = 8'h20;

  // S = 4, P0 = 0, P1 = 2, N = 48: a slot with a long refresh
  localparam logic [31:0] WIDE_CFG0 = 32'h0C30_2041;

  // S = 1, P0 = 0, P1 = 1, N = 16: twelve beats whose one flush closes edge 1, so it waits at the bank for the
  // fitter of the slot before. A refresh of 16 groups leaves time to read the table before.
  localparam logic [31:0] TAIL_CFG0 = 32'h0C10_1011;

  // a slot start this close to the release of a reset or isolation could go either way
  localparam int SETTLE_EDGES = 4;

  // an event this many edges before a burst's last beat must end the burst with status 2
  localparam int TAIL_EDGES = 4;

  // a request accepted this many edges before a new slot count first shows may read either table
  localparam int SWAP_EDGES = 5;

  // read latency in edges from acceptance to the first beat, exact
  localparam int LATENCY_LIMIT = 7;

  // the clamp closes at the third edge of an isolation and the fourth of rst_core_n, and scan_out is registered
  // once more
  localparam int CLAMP_EDGES = 4;

  // Every IRC output is idle from this many edges after the first sample of rst_core_n while it lasts. Before that
  // a port may still return the bursts in flight, and at power-up its registers may be unknown.
  localparam int CORE_IDLE_EDGES = 20;

  // table latency limit over a refresh of 48 groups, from the acceptance of a slot's last beat
  localparam int TABLE_MARGIN = 136;

  localparam int TABLE_TIMEOUT = 4000;
  localparam int REG_TIMEOUT = 40;

  // ports of the design

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic gb_valid = 1'b0;
  wire gb_ready;
  logic [255:0] gb_data = '0;
  logic [2:0] gb_tag = '0;
  logic [7:0] irc_req_valid = '0;
  logic [47:0] irc_req_group = '0;
  wire [7:0] irc_req_ready;
  wire [7:0] irc_rsp_valid;
  wire [1023:0] irc_rsp_data;
  wire [15:0] irc_rsp_status;
  wire [31:0] irc_rsp_slot;
  wire [7:0] irc_tbl_valid;
  wire [31:0] irc_tbl_slot;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic [7:0] pwr_iso = 8'hFF;
  logic [7:0] pwr_rst_n = 8'h00;
  wire [35:0] scan_out;

  clie_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .gb_valid(gb_valid),
    .gb_ready(gb_ready),
    .gb_data(gb_data),
    .gb_tag(gb_tag),
    .irc_req_valid(irc_req_valid),
    .irc_req_group(irc_req_group),
    .irc_req_ready(irc_req_ready),
    .irc_rsp_valid(irc_rsp_valid),
    .irc_rsp_data(irc_rsp_data),
    .irc_rsp_status(irc_rsp_status),
    .irc_rsp_slot(irc_rsp_slot),
    .irc_tbl_valid(irc_tbl_valid),
    .irc_tbl_slot(irc_tbl_slot),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .pwr_iso(pwr_iso),
    .pwr_rst_n(pwr_rst_n)
  );

  // run settings

  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  int sweep_step = 1;
  bit keep_going = 1'b0;
  // +bad=NAME spoils the stimulus or the expectation of one self-check, for make bench-bad
  string bad_case = "";
  bit trace = 1'b0;
  int edge_limit = 60000;
  int lanes = 2;
  real period_ns = 0.8138;
  real drive_delay = 0.2;
  real sample_delay = 0.7;

  int edge_count = 0;
  int failures = 0;
  bit checks_on = 1'b0;

  function automatic void fail(input string why);
    failures++;
    $display("BENCH FAIL %s (edge %0d, %0.3f ns)", why, edge_count, $realtime);
    if (!keep_going || failures >= 20) begin
      $fatal(1, "%s", why);
    end
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    sample_delay = period_ns - period_ns / 8.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.3;
    forever #5.0 clk_reg = ~clk_reg;
  end

  initial begin
    forever #5.0 scan_clk = ~scan_clk;
  end

  // sampling

  // Inputs change a quarter period after a rising edge and outputs are taken an eighth of a period before the
  // next one, so no check depends on the order of events at the design's edge.
  localparam realtime REG_DELAY = 2.5;
  localparam realtime REG_SAMPLE = 9.0;

  logic s_gb_ready = 1'b0;
  logic [7:0] s_irc_req_ready = '0;
  logic [7:0] s_irc_rsp_valid = '0;
  logic [1023:0] s_irc_rsp_data = '0;
  logic [15:0] s_irc_rsp_status = '0;
  logic [31:0] s_irc_rsp_slot = '0;
  logic [7:0] s_irc_tbl_valid = '0;
  logic [31:0] s_irc_tbl_slot = '0;
  logic s_reg_ack = 1'b0;
  logic [31:0] s_reg_rdata = '0;
  logic [35:0] s_scan_out = '0;

  // tasks step on this rather than on the clock, so they always see the bookkeeping of the edge
  event core_step;

  always @(posedge clk_core) begin
    #(sample_delay);
    s_gb_ready = gb_ready;
    s_irc_req_ready = irc_req_ready;
    s_irc_rsp_valid = irc_rsp_valid;
    s_irc_rsp_data = irc_rsp_data;
    s_irc_rsp_status = irc_rsp_status;
    s_irc_rsp_slot = irc_rsp_slot;
    s_irc_tbl_valid = irc_tbl_valid;
    s_irc_tbl_slot = irc_tbl_slot;
    s_scan_out = scan_out;
  end

  always @(posedge clk_reg) begin
    #(REG_SAMPLE);
    s_reg_ack = reg_ack;
    s_reg_rdata = reg_rdata;
  end

  // case data

  string case_names [MAX_CASES];
  int cases = 0;
  int beats_loaded = 0;
  int case_base [MAX_CASES];
  int case_beats [MAX_CASES];
  int case_slots [MAX_CASES][CARRIERS];
  logic [31:0] case_cfg0 [MAX_CASES][CARRIERS];
  logic [31:0] case_cfg1 [MAX_CASES][CARRIERS];
  bit case_blind [MAX_CASES];
  int case_aligns [MAX_CASES];
  int case_align_index [MAX_CASES][MAX_ALIGNS];
  logic [7:0] case_align_mask [MAX_CASES][MAX_ALIGNS];
  logic [259:0] beat_mem [MAX_BEATS];
  int beat_slot [MAX_BEATS];
  int beat_pos [MAX_BEATS];
  int beat_case [MAX_BEATS];
  logic [127:0] table_mem [MAX_CASES * CARRIERS * MAX_SLOTS * WORDS];
  logic [31:0] info_file [9];
  logic [31:0] cfg_file [16];
  logic [31:0] start_file [8];
  logic [31:0] align_file [1 + MAX_ALIGNS];
  string path_list [3] = '{"info.hex", "cfg.hex", "beats.hex"};

  // Beat indices listed per carrier, for the tasks that reorder loaded beats. Icarus, which runs this bench on
  // the netlists, has no unpacked arrays of queues.
  int carrier_list [CARRIERS][MAX_BEATS];
  int list_head [CARRIERS];
  int list_fill [CARRIERS];

  function automatic void lists_clear();
    for (int k = 0; k < CARRIERS; k++) begin
      list_head[k] = 0;
      list_fill[k] = 0;
    end
  endfunction

  function automatic void list_push(input int k, input int value);
    carrier_list[k][list_fill[k]] = value;
    list_fill[k] = list_fill[k] + 1;
  endfunction

  function automatic int list_size(input int k);
    return list_fill[k] - list_head[k];
  endfunction

  function automatic int list_pop(input int k);
    list_head[k] = list_head[k] + 1;
    return carrier_list[k][list_head[k] - 1];
  endfunction

  function automatic int prbs(input logic [2:0] field);
    return field == 3'd7 ? 6 : int'(field);
  endfunction

  function automatic int slot_beats(input logic [31:0] cfg0);
    return 12 * int'(cfg0[7:4]) * (prbs(cfg0[10:8]) + prbs(cfg0[14:12]));
  endfunction

  function automatic int group_count(input logic [31:0] cfg0);
    int n;
    n = int'(cfg0[21:16]);
    return (n == 0 || n > 48) ? 48 : n;
  endfunction

  // fields that shape a slot and its table; a default decay counts only on an edge with one guard PRB
  function automatic bit same_setting(input logic [31:0] a0, input logic [31:0] a1, input logic [31:0] b0,
                                      input logic [31:0] b1);
    if (a0[7:4] != b0[7:4] || a0[27:24] != b0[27:24]) return 1'b0;
    if (prbs(a0[10:8]) != prbs(b0[10:8]) || prbs(a0[14:12]) != prbs(b0[14:12])) return 1'b0;
    if (group_count(a0) != group_count(b0)) return 1'b0;
    if (prbs(a0[10:8]) == 1 && a1[11:0] != b1[11:0]) return 1'b0;
    if (prbs(a0[14:12]) == 1 && a1[27:16] != b1[27:16]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int table_index(input int c, input int k, input int s);
    return ((c * CARRIERS + k) * MAX_SLOTS + s) * WORDS;
  endfunction

  // same beats per carrier, other interleaving
  task automatic regroup(input int base, input int length, input int group);
    logic [259:0] copy [$];
    int next;
    int k;
    lists_clear();
    for (int i = base; i < base + length; i++) begin
      list_push(int'(beat_mem[i][258:256]), i - base);
      copy.push_back(beat_mem[i]);
    end
    next = base;
    while (next < base + length) begin
      for (k = 0; k < CARRIERS; k++) begin
        for (int n = 0; n < group && list_size(k) > 0; n++) beat_mem[next++] = copy[list_pop(k)];
      end
    end
  endtask

  // carrier k of the files is played on carrier k + rotation (mod 8), and a group above 1 sends each carrier's
  // beats in runs of that length
  task automatic load_case(input string name, input int rotation = 0, input int group = 1);
    string dir;
    string path;
    int c;
    int base;
    int count [CARRIERS];
    int k;
    int p;
    int next_align;
    int length;
    bit framed_start;
    logic [31:0] first_cfg0 [CARRIERS];
    logic [31:0] cfg0;
    bit slot_open [CARRIERS];
    bit enabled_of [CARRIERS];
    int raw_slot [CARRIERS];
    int slot_length_of [CARRIERS];
    int tables_framed [CARRIERS];
    int slot_table [CARRIERS][MAX_RAW_SLOTS];

    dir = {case_root, "/", name};
    foreach (count[i]) count[i] = 0;
    if (cases == MAX_CASES) fail("too many cases for one run");
    c = cases;
    foreach (info_file[i]) info_file[i] = '0;
    foreach (cfg_file[i]) cfg_file[i] = '0;
    foreach (path_list[i]) begin
      path = {dir, "/", path_list[i]};
      if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
    end
    $readmemh({dir, "/info.hex"}, info_file);
    $readmemh({dir, "/cfg.hex"}, cfg_file);
    base = beats_loaded;
    if (info_file[0] == 0 || base + int'(info_file[0]) > MAX_BEATS) fail($sformatf("case %s holds %0d beats", name, info_file[0]));
    $readmemh({dir, "/beats.hex"}, beat_mem, base, base + int'(info_file[0]) - 1);
    // Icarus loses a string variable chosen by ?:
    if (rotation == 0) case_names[c] = name;
    else case_names[c] = $sformatf("%s+%0d", name, rotation);
    case_blind[c] = 1'b0;
    case_base[c] = base;
    case_beats[c] = int'(info_file[0]);
    for (k = 0; k < CARRIERS; k++) begin
      p = (k + rotation) % CARRIERS;
      case_cfg0[c][p] = cfg_file[2 * k];
      case_cfg1[c][p] = cfg_file[2 * k + 1];
      case_slots[c][p] = int'(info_file[1 + k]);
      if (case_slots[c][p] > MAX_SLOTS) fail($sformatf("case %s has %0d slots on carrier %0d", name, case_slots[c][p], k));
      for (int s = 0; s < case_slots[c][p]; s++) begin
        path = $sformatf("%s/table_c%0d_s%0d.hex", dir, k, s);
        if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
        $readmemh(path, table_mem, table_index(c, p, s), table_index(c, p, s) + WORDS - 1);
      end
    end
    for (int i = base; i < base + case_beats[c]; i++) begin
      beat_mem[i][258:256] = 3'(int'(beat_mem[i][258:256]) + rotation);
      beat_case[i] = c;
    end
    if (group > 1) regroup(base, case_beats[c], group);

    // a case played after rst_core_n frames each carrier's first slot with the registers it finds
    framed_start = file_exists({dir, "/start.hex"});
    if (framed_start) $readmemh({dir, "/start.hex"}, start_file);
    for (k = 0; k < CARRIERS; k++) begin
      p = (k + rotation) % CARRIERS;
      first_cfg0[p] = framed_start ? start_file[k] : case_cfg0[c][p];
    end
    case_aligns[c] = 0;
    if (file_exists({dir, "/align.hex"})) begin
      foreach (align_file[i]) align_file[i] = '0;
      $readmemh({dir, "/align.hex"}, align_file);
      if (align_file[0] > MAX_ALIGNS) fail($sformatf("case %s has %0d CARRIER_ALIGN writes", name, align_file[0]));
      case_aligns[c] = int'(align_file[0]);
      for (int j = 0; j < case_aligns[c]; j++) begin
        case_align_index[c][j] = int'(align_file[1 + j][31:8]);
        case_align_mask[c][j] = 8'((16'(align_file[1 + j][7:0]) << rotation) | (16'(align_file[1 + j][7:0]) >> (8 - rotation)));
      end
    end

    // frame every beat as the top will; a slot gives a table when it is enabled and complete
    foreach (tables_framed[i]) tables_framed[i] = 0;
    for (k = 0; k < CARRIERS; k++) begin
      slot_open[k] = 1'b0;
      raw_slot[k] = -1;
    end
    next_align = 0;
    for (int i = base; i < base + case_beats[c]; i++) begin
      while (next_align < case_aligns[c] && case_align_index[c][next_align] == i - base) begin
        for (k = 0; k < CARRIERS; k++) if (case_align_mask[c][next_align][k]) slot_open[k] = 1'b0;
        next_align++;
      end
      if (beat_mem[i][259]) fail($sformatf("case %s beat %0d has bit 259 set", name, i - base));
      k = int'(beat_mem[i][258:256]);
      if (!slot_open[k]) begin
        cfg0 = raw_slot[k] < 0 ? first_cfg0[k] : case_cfg0[c][k];
        length = slot_beats(cfg0);
        if (length == 0) fail($sformatf("case %s has beats for carrier %0d, which frames no slot", name, k));
        slot_open[k] = 1'b1;
        raw_slot[k]++;
        if (raw_slot[k] == MAX_RAW_SLOTS) fail($sformatf("case %s frames more than %0d slots on carrier %0d", name, MAX_RAW_SLOTS, k));
        count[k] = 0;
        slot_length_of[k] = length;
        slot_table[k][raw_slot[k]] = -1;
        enabled_of[k] = cfg0[0];
      end
      beat_slot[i] = raw_slot[k];
      beat_pos[i] = count[k];
      count[k]++;
      if (count[k] == slot_length_of[k]) begin
        slot_open[k] = 1'b0;
        if (enabled_of[k]) begin
          slot_table[k][raw_slot[k]] = tables_framed[k];
          tables_framed[k]++;
        end
      end
    end
    if (next_align != case_aligns[c]) fail($sformatf("case %s has a CARRIER_ALIGN write past its last beat", name));
    for (int i = base; i < base + case_beats[c]; i++) beat_slot[i] = slot_table[int'(beat_mem[i][258:256])][beat_slot[i]];
    for (k = 0; k < CARRIERS; k++) begin
      if (tables_framed[k] != case_slots[c][k] || (!framed_start && slot_open[k])) begin
        fail($sformatf("case %s carrier %0d frames %0d tables for %0d slots", name, k, tables_framed[k], case_slots[c][k]));
      end
    end
    beats_loaded = base + case_beats[c];
    cases++;
  endtask

  // One slot of the given setting on each carrier named, made of the first beats of case source, in runs of group
  // beats a carrier. Its tables have no reference, so their data is not checked and their reads are not required.
  task automatic make_blind_case(input int source, input logic [31:0] cfg0, input logic [7:0] carriers = '1,
                                 input int group = 1);
    int c;
    int k;
    int next;
    bit left;
    if (cases == MAX_CASES) fail("too many cases for one run");
    c = cases;
    case_names[c] = "blind";
    case_blind[c] = 1'b1;
    case_aligns[c] = 0;
    case_base[c] = beats_loaded;
    for (k = 0; k < CARRIERS; k++) begin
      case_cfg0[c][k] = cfg0;
      case_cfg1[c][k] = case_cfg1[source][k];
      case_slots[c][k] = carriers[k];
    end
    lists_clear();
    for (int i = case_base[source]; i < case_base[source] + case_beats[source]; i++) begin
      k = int'(beat_mem[i][258:256]);
      if (carriers[k] && list_size(k) < slot_beats(cfg0)) list_push(k, i);
    end
    for (k = 0; k < CARRIERS; k++) begin
      if (carriers[k] && list_size(k) != slot_beats(cfg0)) fail($sformatf("case %s has too few beats for a blind slot", case_names[source]));
    end
    next = beats_loaded;
    do begin
      left = 1'b0;
      for (k = 0; k < CARRIERS; k++) begin
        for (int g = 0; g < group && list_size(k) > 0; g++) begin
          if (next == MAX_BEATS) begin
            fail("too many beats for one run");
            return;
          end
          beat_pos[next] = slot_beats(cfg0) - list_size(k);
          beat_mem[next] = beat_mem[list_pop(k)];
          beat_slot[next] = 0;
          beat_case[next] = c;
          next++;
          left = 1'b1;
        end
      end
    end while (left);
    case_beats[c] = next - beats_loaded;
    beats_loaded = next;
    cases++;
  endtask

  // Cases first to first + count - 1 as one stream, in which each carrier goes on to its beats of the next case
  // as soon as its beats of one case run out. Every beat keeps its own case, so the stream carries no setting
  // of its own.
  task automatic make_merged_case(input int first, input int count);
    int c;
    int next;
    int index;
    bit left;
    if (cases == MAX_CASES) fail("too many cases for one run");
    c = cases;
    case_names[c] = "merged";
    case_blind[c] = 1'b0;
    case_aligns[c] = 0;
    case_base[c] = beats_loaded;
    for (int k = 0; k < CARRIERS; k++) begin
      case_cfg0[c][k] = case_cfg0[first + count - 1][k];
      case_cfg1[c][k] = case_cfg1[first + count - 1][k];
      case_slots[c][k] = 0;
    end
    lists_clear();
    for (int m = first; m < first + count; m++) begin
      for (int i = case_base[m]; i < case_base[m] + case_beats[m]; i++) list_push(int'(beat_mem[i][258:256]), i);
      for (int k = 0; k < CARRIERS; k++) case_slots[c][k] += case_slots[m][k];
    end
    next = beats_loaded;
    do begin
      left = 1'b0;
      for (int k = 0; k < CARRIERS; k++) begin
        if (list_size(k) == 0) continue;
        if (next == MAX_BEATS) begin
          fail("too many beats for one run");
          return;
        end
        index = list_pop(k);
        beat_mem[next] = beat_mem[index];
        beat_slot[next] = beat_slot[index];
        beat_pos[next] = beat_pos[index];
        beat_case[next] = beat_case[index];
        next++;
        left = 1'b1;
      end
    end while (left);
    case_beats[c] = next - beats_loaded;
    beats_loaded = next;
    cases++;
  endtask

  // A blind case of runs: run i sends run_count[i] beats of carrier run_carrier[i], taken in turn from that
  // carrier's beats in case source, and each carrier counts its slots with run_cfg0. run_start[i] is the index of
  // the run's first beat in the case. The carriers in kept keep the source's slots and tables, so their tables are
  // checked, and run_cfg0 must then give them the source's setting.
  localparam int MAX_RUNS = 12000;
  int run_carrier [MAX_RUNS];
  int run_count [MAX_RUNS];
  int run_start [MAX_RUNS];
  int runs = 0;
  logic [31:0] run_cfg0 [CARRIERS];

  function automatic void add_run(input int k, input int count);
    if (runs == MAX_RUNS) begin
      fail("bench: too many runs for one case");
      return;
    end
    run_carrier[runs] = k;
    run_count[runs] = count;
    runs++;
  endfunction

  task automatic make_run_case(input int source, input logic [7:0] kept = '0);
    int c;
    int k;
    int next;
    int index;
    int taken [CARRIERS];
    int position [CARRIERS];
    if (cases == MAX_CASES) fail("too many cases for one run");
    c = cases;
    case_names[c] = "runs";
    case_blind[c] = 1'b1;
    case_aligns[c] = 0;
    case_base[c] = beats_loaded;
    lists_clear();
    for (int i = case_base[source]; i < case_base[source] + case_beats[source]; i++) list_push(int'(beat_mem[i][258:256]), i);
    for (k = 0; k < CARRIERS; k++) begin
      case_cfg0[c][k] = run_cfg0[k];
      case_cfg1[c][k] = case_cfg1[source][k];
      case_slots[c][k] = 0;
      taken[k] = 0;
      position[k] = 0;
      if (kept[k] && run_cfg0[k] != case_cfg0[source][k]) fail($sformatf("bench: carrier %0d keeps the slots of case %s with another setting", k, case_names[source]));
    end
    next = beats_loaded;
    for (int r = 0; r < runs; r++) begin
      k = run_carrier[r];
      run_start[r] = next - beats_loaded;
      if (list_fill[k] == 0 || slot_beats(run_cfg0[k]) == 0) fail($sformatf("bench: no beats or slots of carrier %0d for a run", k));
      for (int n = 0; n < run_count[r]; n++) begin
        if (next == MAX_BEATS) begin
          fail("too many beats for one run");
          return;
        end
        index = carrier_list[k][taken[k] % list_fill[k]];
        beat_mem[next] = beat_mem[index];
        beat_pos[next] = kept[k] ? beat_pos[index] : position[k];
        beat_slot[next] = kept[k] ? beat_slot[index] : 0;
        beat_case[next] = kept[k] ? beat_case[index] : c;
        taken[k]++;
        position[k] = (position[k] + 1) % slot_beats(run_cfg0[k]);
        if (position[k] == 0) case_slots[c][k]++;
        next++;
      end
    end
    case_beats[c] = next - beats_loaded;
    beats_loaded = next;
    cases++;
  endtask

  // stream of guard beats: cases played back to back

  int segment_case [MAX_SEGMENTS];
  int segments = 0;
  int segment_now = 0;
  int segment_beat = 0;
  bit stream_on = 1'b0;
  bit stream_hold = 1'b0;
  bit stream_repeat = 1'b0;
  bit stream_rewind = 1'b0;
  int stall_percent = 0;
  // gb_valid is 0 at every edge that is a multiple of this, for a source at its own rate
  int idle_every = 0;
  int stream_stop_beat = -1;
  int presented_index = 0;
  int beats_accepted = 0;
  int align_next = 0;
  bit align_due = 1'b0;
  int aligns_made = 0;

  function automatic bit stream_done();
    return segment_now >= segments;
  endfunction

  function automatic int stream_index();
    return case_base[segment_case[segment_now]] + segment_beat;
  endfunction

  // the clk_core side as the bench knows it

  logic [31:0] cfg0_now [CARRIERS];
  logic [31:0] cfg1_now [CARRIERS];
  bit cfg_known [CARRIERS];
  bit cfg_busy [CARRIERS];

  int pos [CARRIERS];
  int slot_length [CARRIERS];
  bit tracked [CARRIERS];
  bit slot_enabled [CARRIERS];
  int slot_case [CARRIERS];
  int slot_index [CARRIERS];
  int slots_started [CARRIERS];
  int last_release [CARRIERS];
  int last_first [CARRIERS];
  int last_beat_edge [CARRIERS];
  int last_case_of [CARRIERS];
  int case_gap [CARRIERS];

  int pend_case [CARRIERS][8];
  int pend_slot [CARRIERS][8];
  int pend_edge [CARRIERS][8];
  bit pend_optional [CARRIERS][8];
  int pend_head [CARRIERS];
  int pend_count [CARRIERS];

  int tables_seen [CARRIERS];
  bit shown_valid [CARRIERS];
  int shown_slot [CARRIERS];
  int shown_edge [CARRIERS];
  int current_table [CARRIERS];
  int prev_table [CARRIERS];
  int table_of [CARRIERS][16];
  int first_edge_of [CARRIERS][16];
  int quiet_until [CARRIERS];
  int table_latency_last [CARRIERS];

  int tbl_carrier [MAX_TABLES];
  int tbl_case [MAX_TABLES];
  int tbl_slot [MAX_TABLES];
  int tbl_groups [MAX_TABLES];
  int tbl_edge [MAX_TABLES];
  int tbl_count [MAX_TABLES];
  realtime tbl_time [MAX_TABLES];
  logic [63:0] tbl_read [MAX_TABLES];
  logic [63:0] tbl_probe [MAX_TABLES];
  bit tbl_cut [MAX_TABLES];
  int tables_total = 0;
  bit reads_required = 1'b1;
  int release_edge = -1;
  int ready_first_edge = 0;
  int isolations = 0;
  int partition_resets = 0;
  int late_first_beat = 0;
  int burst_watch = 0;
  int bus_wait = 0;
  int bus_wait_longest = 0;
  bit watch_table_register = 1'b0;
  int table_register_seen [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // IRC ports across rst_core_n
  bit bursts_whole = 1'b0;
  int core_idle_edges = CORE_IDLE_EDGES;
  int bursts_cut = 0;
  int core_accepts [3] = '{0, 0, 0};

  // tables due within the table latency limit
  bit latency_watch [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int latency_reported [CARRIERS] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  string latency_note [CARRIERS];

  // tables judged against the table latency as they show, so that a late one fails with its figure
  localparam int JUDGED_TABLES = 16;
  bit latency_judged [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int judged_count [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int judged_latency [CARRIERS][JUDGED_TABLES];

  // pins as sampled at this edge and the two before, three for rst_core_n

  bit s_core = 1'b0;
  bit p_core = 1'b0;
  bit p2_core = 1'b0;
  bit p3_core = 1'b0;
  logic [7:0] s_iso = '1;
  logic [7:0] p_iso = '1;
  logic [7:0] p2_iso = '1;
  logic [7:0] s_rst = '0;
  logic [7:0] p_rst = '0;
  logic [7:0] p2_rst = '0;

  // power controller: edges at which a new pin value is first sampled
  int iso_on_at [CARRIERS];
  int iso_off_at [CARRIERS];
  int rst_on_at [CARRIERS];
  int rst_off_at [CARRIERS];
  int core_on_at = -1;
  int core_off_at = -1;
  int core_releases = 0;
  int core_fall_edge = -100;
  int core_low_edges = 0;
  int clamped_edges [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // power cycle: edges of traffic before pwr_iso, from pwr_iso to the rail falling, off, and of reset after it
  localparam int TRAFFIC_EDGES = 300;
  localparam int RAIL_DELAY = 24;
  localparam int RAIL_OFF_EDGES = 16;
  localparam int RAIL_RESET_EDGES = 40;
  bit vdd_cli = 1'b1;
  bit clamp_watch = 1'b0;
  int clamp_edges = 0;

  // combiner

  localparam int REQ_OFF = 0;
  localparam int REQ_STREAM = 1;
  localparam int REQ_RANDOM = 2;

  int req_mode = REQ_OFF;
  int random_percent = 40;
  int sequence_groups [CARRIERS][64];
  int sequence_length [CARRIERS];
  int sequence_next [CARRIERS];
  int last_accept [CARRIERS];
  bit request_held [CARRIERS];
  bit target_pending [CARRIERS];
  int target_edge [CARRIERS];
  int targets_planned [CARRIERS];
  bit swap_targets = 1'b0;

  // planned requests from one edge before the either-table window to one edge after the swap
  localparam int SWAP_FIRST = -SWAP_EDGES - 1;
  localparam int SWAP_SPAN = SWAP_EDGES + 3;
  int target_offset [CARRIERS];
  int aimed_accept [CARRIERS];
  int swap_interval [CARRIERS];
  int swap_aimed [SWAP_SPAN];

  // bursts in flight on each port
  int b_accept [CARRIERS][4];
  int b_group [CARRIERS][4];
  int b_beats [CARRIERS][4];
  int b_at_slot [CARRIERS][4];
  bit b_at_valid [CARRIERS][4];
  int b_event [CARRIERS][4];
  int b_slot [CARRIERS][4];
  bit b_tail [CARRIERS][4];
  bit b_cut [CARRIERS][4];
  int b_head [CARRIERS];
  int b_count [CARRIERS];
  int latency = -1;
  int bursts_total = 0;
  int bursts_status2 = 0;

  // disturbances of bursts
  localparam int EVENT_RESET = 0;
  localparam int EVENT_ISO = 1;
  int ev_kind [CARRIERS][MAX_EVENTS];
  int ev_offset [CARRIERS][MAX_EVENTS];
  int ev_total [CARRIERS];
  int ev_next [CARRIERS];
  int ev_state [CARRIERS];
  int ev_target [CARRIERS];
  int ev_planned_offset [CARRIERS];
  int ev_planned_kind [CARRIERS];
  int bursts_since_table [CARRIERS];
  int event_hit [2][LATENCY_LIMIT + 9];

  // groups answered against the served table where the configured count says otherwise
  logic [63:0] served_miss [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  logic [63:0] served_data [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // figures
  int table_latency_max = 0;
  int round_start_index = -1;
  int round_end_index = -1;
  int round_first_edge = -1;
  int round_last_edge = -1;
  realtime edge_one_time = 0.0;
  realtime edge_thousand_time = 0.0;

  // per edge of the run: its time, and the ports with a request held and a burst in flight
  localparam int RECORD_EDGES = 32768;
  realtime edge_time [RECORD_EDGES];
  logic [7:0] ports_reading [RECORD_EDGES];

  initial begin
    for (int k = 0; k < CARRIERS; k++) begin
      cfg0_now[k] = CFG0_RESET;
      cfg1_now[k] = CFG1_RESET;
      cfg_known[k] = 1'b1;
      cfg_busy[k] = 1'b0;
      pos[k] = 0;
      slot_length[k] = 0;
      tracked[k] = 1'b0;
      slot_enabled[k] = 1'b0;
      slot_case[k] = 0;
      slot_index[k] = 0;
      slots_started[k] = 0;
      last_release[k] = -100;
      last_first[k] = -100;
      last_beat_edge[k] = -100;
      last_case_of[k] = -1;
      case_gap[k] = -1;
      pend_head[k] = 0;
      pend_count[k] = 0;
      tables_seen[k] = 0;
      shown_valid[k] = 1'b0;
      shown_slot[k] = 0;
      shown_edge[k] = -100;
      current_table[k] = -1;
      prev_table[k] = -1;
      quiet_until[k] = 0;
      table_latency_last[k] = -1;
      for (int s = 0; s < 16; s++) begin
        table_of[k][s] = -1;
        first_edge_of[k][s] = -100;
      end
      iso_on_at[k] = -1;
      iso_off_at[k] = -1;
      rst_on_at[k] = -1;
      rst_off_at[k] = -1;
      sequence_length[k] = 1;
      sequence_groups[k][0] = 0;
      sequence_next[k] = 0;
      last_accept[k] = -100;
      request_held[k] = 1'b0;
      target_pending[k] = 1'b0;
      target_edge[k] = 0;
      targets_planned[k] = 0;
      target_offset[k] = 0;
      aimed_accept[k] = -100;
      swap_interval[k] = -1;
      b_head[k] = 0;
      b_count[k] = 0;
      ev_total[k] = 0;
      ev_next[k] = 0;
      ev_state[k] = 0;
      ev_target[k] = 0;
      bursts_since_table[k] = 0;
    end
    foreach (swap_aimed[i]) swap_aimed[i] = 0;
    foreach (event_hit[i, j]) event_hit[i][j] = 0;
  end

  // carrier bookkeeping

  function automatic void partition_cleared(input int k);
    pend_count[k] = 0;
    tables_seen[k] = 0;
    shown_valid[k] = 1'b0;
    if (current_table[k] >= 0) tbl_cut[current_table[k]] = 1'b1;
    current_table[k] = -1;
    prev_table[k] = -1;
  endfunction

  function automatic void build_sequence(input int k, input int groups);
    int n;
    n = 0;
    for (int g = 0; g < groups; g++) sequence_groups[k][n++] = g;
    sequence_groups[k][n++] = groups;
    if (groups < 30) sequence_groups[k][n++] = 30;
    if (groups < 48) sequence_groups[k][n++] = 48;
    if (groups < 63) sequence_groups[k][n++] = 63;
    sequence_length[k] = n;
    sequence_next[k] = 0;
  endfunction

  function automatic void judge_table(input int k, input int e, input int from);
    if (judged_count[k] < JUDGED_TABLES) judged_latency[k][judged_count[k]] = e - from;
    judged_count[k]++;
    if (e - from > table_limit()) begin
      fail($sformatf("carrier %0d shows its table %0d edges after its slot's last beat at edge %0d, beyond the table latency of %0d%s",
                     k, e - from, from, table_limit(), latency_note[k]));
    end
  endfunction

  function automatic void new_table(input int k, input int slot, input int e);
    int t;
    int head;
    if (slot != (tables_seen[k] + 1) % 16) begin
      fail($sformatf("carrier %0d shows slot count %0d, expected %0d", k, slot, (tables_seen[k] + 1) % 16));
    end
    // a table can show no sooner than a refresh after its slot ended, which tells an optional slot's table from
    // the next one's
    while (pend_count[k] > 1 && pend_optional[k][pend_head[k]] &&
           e - pend_edge[k][(pend_head[k] + 1) % 8] >= refresh_cycles(group_count(case_cfg0[pend_case[k][(pend_head[k] + 1) % 8]][k]))) begin
      pend_head[k] = (pend_head[k] + 1) % 8;
      pend_count[k]--;
    end
    if (pend_count[k] == 0) begin
      fail($sformatf("carrier %0d shows a table (slot count %0d) with no complete slot behind it", k, slot));
      return;
    end
    if (tables_total == MAX_TABLES) begin
      fail("too many tables for the bench");
      return;
    end
    head = pend_head[k];
    t = tables_total++;
    tbl_carrier[t] = k;
    tbl_case[t] = pend_case[k][head];
    tbl_slot[t] = pend_slot[k][head];
    tbl_groups[t] = group_count(case_cfg0[pend_case[k][head]][k]);
    tbl_edge[t] = e;
    tbl_count[t] = slot;
    tbl_time[t] = $realtime;
    tbl_read[t] = '0;
    tbl_probe[t] = '0;
    tbl_cut[t] = !reads_required || case_blind[tbl_case[t]];
    table_latency_last[k] = e - pend_edge[k][head];
    if (latency_judged[k] && !pend_optional[k][head]) judge_table(k, e, pend_edge[k][head]);
    if (trace) $display("edge %0d: carrier %0d shows slot count %0d, %0d edges after its slot ended", e, k, slot, table_latency_last[k]);
    if (table_latency_last[k] > table_latency_max) table_latency_max = table_latency_last[k];
    pend_head[k] = (head + 1) % 8;
    pend_count[k]--;
    prev_table[k] = current_table[k];
    current_table[k] = t;
    table_of[k][slot] = t;
    first_edge_of[k][slot] = e;
    swap_interval[k] = tables_seen[k] > 0 ? e - shown_edge[k] : -1;
    tables_seen[k]++;
    shown_valid[k] = 1'b1;
    shown_slot[k] = slot;
    shown_edge[k] = e;
    build_sequence(k, tbl_groups[t]);
    bursts_since_table[k] = 0;
    if (ev_state[k] == 2) ev_state[k] = 0;
    if (tables_seen[k] > 1 && aimed_accept[k] - e == target_offset[k]) swap_aimed[target_offset[k] - SWAP_FIRST]++;
    aimed_accept[k] = -100;
    plan_swap(k);
  endfunction

  // While a complete slot waits for the lanes, its table follows the one just shown after the same interval as
  // the last two, so the next request is aimed at that swap.
  function automatic void plan_swap(input int k);
    if (!swap_targets || target_pending[k] || pend_count[k] == 0 || swap_interval[k] <= 0) return;
    target_offset[k] = SWAP_FIRST + (k + targets_planned[k]) % SWAP_SPAN;
    target_edge[k] = shown_edge[k] + swap_interval[k] + target_offset[k];
    target_pending[k] = 1'b1;
    targets_planned[k]++;
    if (trace) $display("edge %0d: port %0d request planned for edge %0d, %0d edges from the next swap", edge_count, k,
                        target_edge[k], target_offset[k]);
  endfunction

  // set by watch_pins and read by track_beat, declared ahead of both because Icarus binds names in order
  bit iso_first_edge [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // pwr_iso of iso_after_carrier alone, first sampled iso_after_delay edges after the carrier's next slot in step
  // ends. track_beat places it, so the delay can be a single edge.
  int iso_after_carrier = 0;
  int iso_after_delay = 0;
  int iso_after_length = 60;
  int iso_after_slot_edge = -1;

  // every beat of a slot, as the ingress counts it
  function automatic void track_beat(input int k, input int index, input int e);
    int c;
    c = beat_case[index];
    if (pos[k] == 0) begin
      if (c != last_case_of[k]) case_gap[k] = e - last_beat_edge[k];
      last_case_of[k] = c;
      if (cfg_busy[k] || !cfg_known[k]) fail($sformatf("bench: carrier %0d starts a slot while its configuration is unknown", k));
      slot_length[k] = slot_beats(cfg0_now[k]);
      if (slot_length[k] == 0) fail($sformatf("bench: beat for carrier %0d, whose configuration frames no slot", k));
      slot_enabled[k] = cfg0_now[k][0];
      if (slot_enabled[k] && e - last_release[k] <= SETTLE_EDGES) begin
        fail($sformatf("bench: carrier %0d starts a slot %0d edges after a reset or isolation ended", k, e - last_release[k]));
      end
      tracked[k] = slot_enabled[k] && s_core && s_rst[k] && !s_iso[k];
      if (tracked[k]) begin
        if (beat_pos[index] != 0 || !same_setting(cfg0_now[k], cfg1_now[k], case_cfg0[c][k], case_cfg1[c][k])) begin
          fail($sformatf("bench: carrier %0d starts a slot that case %s does not frame", k, case_names[c]));
        end
      end
      slot_case[k] = c;
      slot_index[k] = beat_slot[index];
      slots_started[k]++;
      last_first[k] = e;
    end else if (cfg_busy[k] && pos[k] + 1 == slot_length[k]) begin
      fail($sformatf("bench: carrier %0d ends a slot while its configuration is being written", k));
    end
    last_beat_edge[k] = e;
    pos[k]++;
    if (pos[k] == slot_length[k]) begin
      if (tracked[k] && slot_index[k] < 0) begin
        fail($sformatf("bench: carrier %0d completes a slot for which case %s has no table", k, case_names[slot_case[k]]));
      end else if (tracked[k] || (iso_first_edge[k] && slot_index[k] >= 0)) begin
        if (pend_count[k] == 8) fail($sformatf("carrier %0d has eight slots waiting for their tables", k));
        pend_case[k][(pend_head[k] + pend_count[k]) % 8] = slot_case[k];
        pend_slot[k][(pend_head[k] + pend_count[k]) % 8] = slot_index[k];
        pend_edge[k][(pend_head[k] + pend_count[k]) % 8] = e;
        pend_optional[k][(pend_head[k] + pend_count[k]) % 8] = !tracked[k];
        pend_count[k]++;
        if (tracked[k] && k == iso_after_carrier && iso_after_delay > 0) begin
          iso_on_at[k] = e + iso_after_delay;
          iso_off_at[k] = e + iso_after_delay + iso_after_length;
          iso_after_slot_edge = e;
          iso_after_delay = 0;
        end
      end
      pos[k] = 0;
      tracked[k] = 1'b0;
    end
  endfunction

  // pins: resets, isolation and what they clear

  function automatic void watch_pins(input int e);
    for (int k = 0; k < CARRIERS; k++) begin
      if ((clamped_edges[k] >= CLAMP_EDGES || core_low_edges > CLAMP_EDGES) && s_scan_out[4 * k +: 4] !== 4'd0) begin
        fail($sformatf("scan_out[%0d:%0d] is %b behind a closed clamp", 4 * k + 3, 4 * k, s_scan_out[4 * k +: 4]));
      end
      if (s_iso[k] && !p_iso[k]) isolations++;
      if (!s_rst[k] && p_rst[k]) partition_resets++;
      if ((s_core && !p_core) || (s_rst[k] && !p_rst[k]) || (!s_iso[k] && p_iso[k])) begin
        last_release[k] = e;
        if (slot_enabled[k] && pos[k] != 0 && e - last_first[k] <= SETTLE_EDGES) begin
          fail($sformatf("bench: a reset or isolation of carrier %0d ends %0d edges after a slot start", k, e - last_first[k]));
        end
      end
      // a beat accepted at the first edge of an isolation alone may still reach the partition, so a slot that
      // it ends may give its table
      iso_first_edge[k] = tracked[k] && s_core && s_rst[k] && s_iso[k] && !p_iso[k];
      if (!s_core || !s_rst[k] || s_iso[k]) begin
        tracked[k] = 1'b0;
        quiet_until[k] = e + 4;
        for (int j = 0; j < b_count[k]; j++) begin
          if (b_event[k][(b_head[k] + j) % 4] < 0) b_event[k][(b_head[k] + j) % 4] = e;
          if (!s_core) b_cut[k][(b_head[k] + j) % 4] = 1'b1;
        end
        if (!s_core || !s_rst[k]) partition_cleared(k);
      end
    end
    if (!s_core) begin
      for (int k = 0; k < CARRIERS; k++) begin
        pos[k] = 0;
        if (!cfg_busy[k]) begin
          cfg0_now[k] = CFG0_RESET;
          cfg1_now[k] = CFG1_RESET;
        end
        last_accept[k] = -100;
        target_pending[k] = 1'b0;
      end
    end
    if (!s_core && p_core) core_fall_edge = e;
    if (s_core && !p_core) begin
      core_releases++;
      if (gb_valid) release_edge = e;
    end
  endfunction

  function automatic void watch_tables(input int e);
    logic [3:0] slot;
    int head;
    int limit;
    string waiting;
    limit = bad_case == "table_latency" ? TABLE_MARGIN : table_limit();
    for (int k = 0; k < CARRIERS; k++) begin
      slot = s_irc_tbl_slot[4 * k +: 4];
      head = pend_head[k];
      if (latency_watch[k] && pend_count[k] > 0 && !pend_optional[k][head] &&
          e - pend_edge[k][head] > limit && latency_reported[k] != pend_edge[k][head]) begin
        latency_reported[k] = pend_edge[k][head];
        waiting = "";
        if (bus_wait > 0) waiting = $sformatf(", the guard bus waiting for %0d edges", bus_wait);
        fail($sformatf("carrier %0d shows no table %0d edges after its slot's last beat at edge %0d, beyond the table latency of %0d%s%s",
                       k, e - pend_edge[k][head], pend_edge[k][head], limit, latency_note[k], waiting));
      end
      if (pend_count[k] > 0 && pend_optional[k][pend_head[k]] && e - pend_edge[k][pend_head[k]] > TABLE_TIMEOUT) begin
        pend_head[k] = (pend_head[k] + 1) % 8;
        pend_count[k]--;
      end
      if (pend_count[k] > 0 && e - pend_edge[k][pend_head[k]] > TABLE_TIMEOUT) begin
        fail($sformatf("carrier %0d shows no table %0d edges after a complete slot", k, TABLE_TIMEOUT));
        pend_count[k] = 0;
      end
      if (e > quiet_until[k]) begin
        if (s_irc_tbl_valid[k] === 1'b1) begin
          if (!shown_valid[k] || slot != shown_slot[k]) new_table(k, int'(slot), e);
        end else if (s_irc_tbl_valid[k] !== 1'b0) begin
          fail($sformatf("irc_tbl_valid[%0d] is unknown", k));
        end else if (shown_valid[k]) begin
          fail($sformatf("irc_tbl_valid[%0d] fell with no reset or isolation", k));
          shown_valid[k] = 1'b0;
        end
      end
    end
  endfunction

  // VDD_CLI off: every output at its clamp value, the guard bus free and the register port known
  function automatic void watch_clamps();
    clamp_edges++;
    if (s_irc_req_ready !== '0 || s_irc_rsp_valid !== '0 || s_irc_tbl_valid !== '0) begin
      fail($sformatf("ready %b, valid %b, table valid %b with VDD_CLI off", s_irc_req_ready, s_irc_rsp_valid, s_irc_tbl_valid));
    end
    if (s_irc_rsp_data !== '0 || s_irc_rsp_status !== '0 || s_irc_rsp_slot !== '0 || s_irc_tbl_slot !== '0) begin
      fail($sformatf("IRC data, status %h, slot %h or table slot %h is not 0 with VDD_CLI off", s_irc_rsp_status, s_irc_rsp_slot,
                     s_irc_tbl_slot));
    end
    if (s_scan_out[31:0] !== '0) fail($sformatf("scan_out[31:0] is %h with VDD_CLI off", s_scan_out[31:0]));
    if ($isunknown(s_scan_out[35:32])) fail($sformatf("scan_out[35:32] is %b with VDD_CLI off", s_scan_out[35:32]));
    if (s_gb_ready !== 1'b1) fail($sformatf("gb_ready is %b with VDD_CLI off", s_gb_ready));
    if ($isunknown(s_reg_ack) || $isunknown(s_reg_rdata)) fail("reg_ack or reg_rdata is unknown with VDD_CLI off");
  endfunction

  // beats sent to the partitions

  // Set by clie_probe, which the Makefile's bench builds add beside the bench: the top's broadcast register and the
  // partitions' smp_valid and smp_credit pins, sampled with the outputs. A broadcast seen at edge e was sent at e-1.
  bit probed = 1'b0;
  logic [7:0] s_bc_target = '0;
  logic [255:0] s_bc_data = '0;
  logic [7:0] s_smp_valid = '0;
  logic [23:0] s_smp_credit = '0;

  // beats owed to each watched partition, oldest first
  localparam int OWED_DEPTH = 8;
  bit send_watch [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  logic [255:0] owed_data [CARRIERS][OWED_DEPTH];
  bit owed_last [CARRIERS][OWED_DEPTH];
  int owed_head [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int owed_count [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int owed_drop_at [CARRIERS] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int owed_dropped [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int beats_sent [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int send_edge [CARRIERS] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int send_edge_before [CARRIERS] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int slot_send_edge [CARRIERS] = '{-1, -1, -1, -1, -1, -1, -1, -1};

  // FIFO fill of each watched partition, one edge behind its pins
  int fifo_fill [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int fifo_peak [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int fifo_quiet [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  logic [2:0] credit_seen [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit push_seen [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // table outputs of a watched carrier while it is isolated
  bit iso_zero_watch [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int iso_zero_edges = 0;

  function automatic void owe_beat(input int k, input logic [255:0] data, input bit last);
    int j;
    if (owed_count[k] == OWED_DEPTH) begin
      fail($sformatf("bench: more than %0d beats owed to partition %0d", OWED_DEPTH, k));
      return;
    end
    j = (owed_head[k] + owed_count[k]) % OWED_DEPTH;
    owed_data[k][j] = data;
    owed_last[k][j] = last;
    owed_count[k]++;
  endfunction

  function automatic void watch_sends(input int e);
    int j;
    int pulls;
    for (int k = 0; k < CARRIERS; k++) begin
      if (!send_watch[k]) continue;

      // broadcast against the beats owed
      if (s_bc_target[k] === 1'b1) begin
        beats_sent[k]++;
        send_edge_before[k] = send_edge[k];
        send_edge[k] = e - 1;
        j = owed_head[k];
        if (owed_count[k] == 0) begin
          fail($sformatf("carrier %0d's partition is sent a beat at edge %0d that no accepted beat accounts for", k, e - 1));
        end else begin
          if (s_bc_data !== owed_data[k][j]) begin
            fail($sformatf("carrier %0d's partition is sent a beat at edge %0d other than the oldest of the %0d owed to it",
                           k, e - 1, owed_count[k]));
          end
          if (owed_last[k][j]) slot_send_edge[k] = e - 1;
          owed_head[k] = (j + 1) % OWED_DEPTH;
          owed_count[k]--;
        end
      end

      // a reset drops the carrier's beats in the ingress from two edges after its first sample
      if (!s_rst[k] && p_rst[k]) owed_drop_at[k] = e + 2;
      if (!s_core && p_core) owed_drop_at[k] = e + 3;
      if (e == owed_drop_at[k]) begin
        owed_dropped[k] += owed_count[k];
        owed_count[k] = 0;
      end

      // A beat that reaches a full FIFO without a pop at that edge is lost. The fill starts again from 0 at each
      // reset, which clears the FIFO and the count of beats taken.
      if (!s_core || !s_rst[k]) fifo_quiet[k] = e + 4;
      if (e <= fifo_quiet[k] || $isunknown(s_smp_credit[3 * k +: 3])) begin
        fifo_fill[k] = 0;
      end else begin
        pulls = int'(3'(s_smp_credit[3 * k +: 3] - credit_seen[k]));
        if (push_seen[k] && fifo_fill[k] >= 4 && pulls == 0) begin
          fail($sformatf("carrier %0d's partition is given a beat at edge %0d with four beats in its FIFO", k, e - 1));
        end
        fifo_fill[k] = fifo_fill[k] + int'(push_seen[k]) - pulls;
        if (fifo_fill[k] > fifo_peak[k]) fifo_peak[k] = fifo_fill[k];
      end
      credit_seen[k] = s_smp_credit[3 * k +: 3];
      push_seen[k] = s_smp_valid[k] === 1'b1;

      // irc_tbl_valid[k] is 0 from the third edge of an isolation and irc_tbl_slot[k] from the fifth
      if (iso_zero_watch[k] && s_iso[k]) begin
        iso_zero_edges++;
        if (clamped_edges[k] >= 3 && s_irc_tbl_valid[k] !== 1'b0) begin
          fail($sformatf("irc_tbl_valid[%0d] is %b %0d edges after pwr_iso[%0d] was first sampled", k, s_irc_tbl_valid[k],
                         clamped_edges[k] - 1, k));
        end
        if (clamped_edges[k] >= 5 && s_irc_tbl_slot[4 * k +: 4] !== 4'd0) begin
          fail($sformatf("irc_tbl_slot[%0d] is %h %0d edges after pwr_iso[%0d] was first sampled", k, s_irc_tbl_slot[4 * k +: 4],
                         clamped_edges[k] - 1, k));
        end
      end
    end
  endfunction

  // guard bus

  function automatic void watch_guard(input int e);
    int k;
    bit opening;
    bit forwarded;
    if (s_gb_ready !== 1'b0 && s_gb_ready !== 1'b1) fail("gb_ready is unknown");
    // the ready register sees rst_core_n three edges late, in both directions
    if (s_gb_ready && !p3_core) fail("gb_ready is high while rst_core_n is asserted");
    if (release_edge >= 0) begin
      if (gb_valid && s_gb_ready && e > release_edge + 3) late_first_beat++;
      if (gb_valid && s_gb_ready) release_edge = -1;
      else if (e > release_edge + 2) begin
        fail("a beat waiting at the end of rst_core_n is not taken in the third cycle after it");
        release_edge = -1;
      end
    end
    bus_wait = gb_valid && !s_gb_ready ? bus_wait + 1 : 0;
    if (bus_wait > bus_wait_longest) bus_wait_longest = bus_wait;
    // four credits per carrier at the start
    if (burst_watch > 0 && gb_valid) begin
      if (s_gb_ready) burst_watch--;
      else begin
        fail("gb_ready falls while every carrier still holds a credit");
        burst_watch = 0;
      end
    end
    if (gb_valid && s_gb_ready) begin
      k = int'(gb_tag);
      beats_accepted++;
      if (presented_index == round_start_index && round_first_edge < 0) round_first_edge = e;
      if (presented_index == round_end_index && round_last_edge < 0) round_last_edge = e;
      opening = pos[k] == 0;
      forwarded = tracked[k] || iso_first_edge[k];
      if (s_core) track_beat(k, presented_index, e);
      if (opening) forwarded = tracked[k];
      if (send_watch[k] && s_core && forwarded) owe_beat(k, gb_data, pos[k] == 0);
    end
    foreach (iso_first_edge[j]) iso_first_edge[j] = 1'b0;
  endfunction

  // read ports

  // a table shown for two edges, no reset or isolation near, nine edges since the last request
  function automatic bit ready_expected(input int k, input int e);
    return current_table[k] >= 0 && shown_valid[k] && e - tbl_edge[current_table[k]] >= 2 && e > quiet_until[k] + 2 &&
           s_core && p3_core && s_rst[k] && p2_rst[k] && !s_iso[k] && !p2_iso[k] && e - last_accept[k] >= 9;
  endfunction

  function automatic void accept_request(input int k, input int e);
    int j;
    if (b_count[k] == 4) begin
      fail($sformatf("port %0d has four bursts in flight", k));
      return;
    end
    j = (b_head[k] + b_count[k]) % 4;
    b_accept[k][j] = e;
    b_group[k][j] = int'(irc_req_group[6 * k +: 6]);
    b_beats[k][j] = 0;
    b_at_slot[k][j] = int'(s_irc_tbl_slot[4 * k +: 4]);
    b_at_valid[k][j] = s_irc_tbl_valid[k];
    b_event[k][j] = (!s_core || !s_rst[k] || s_iso[k]) ? e : -1;
    b_slot[k][j] = -1;
    b_tail[k][j] = 1'b0;
    b_cut[k][j] = !s_core;
    if (!s_core && core_low_edges <= 3) core_accepts[core_low_edges - 1]++;
    b_count[k]++;
    bursts_total++;
    if (target_pending[k] && e >= target_edge[k]) begin
      target_pending[k] = 1'b0;
      if (e == target_edge[k] && target_offset[k] < 0) aimed_accept[k] = e;
      if (e == target_edge[k] && target_offset[k] >= 0 && tables_seen[k] > 1 && e - shown_edge[k] == target_offset[k]) begin
        swap_aimed[target_offset[k] - SWAP_FIRST]++;
      end
      if (target_offset[k] >= 0) plan_swap(k);
    end
    last_accept[k] = e;
    bursts_since_table[k]++;
    plan_event(k, e);
  endfunction

  // a reset or isolation placed on the burst after this one
  function automatic void plan_event(input int k, input int e);
    int target;
    int at;
    if (ev_state[k] == 1) begin
      if (e == ev_target[k]) event_hit[ev_planned_kind[k]][ev_planned_offset[k]]++;
      ev_state[k] = 2;
      return;
    end
    if (ev_state[k] != 0 || ev_next[k] >= ev_total[k]) return;
    if (tables_seen[k] == 0 || bursts_since_table[k] < 2) return;
    if (!s_core || !s_rst[k] || s_iso[k] || e <= quiet_until[k] + 2) return;
    if (pos[k] < 2 || slot_length[k] - pos[k] < 10) return;
    target = e + 9;
    at = target + ev_offset[k][ev_next[k]];
    ev_planned_kind[k] = ev_kind[k][ev_next[k]];
    ev_planned_offset[k] = ev_offset[k][ev_next[k]];
    if (ev_planned_kind[k] == EVENT_RESET) begin
      rst_on_at[k] = at;
      rst_off_at[k] = at + 32;
    end else begin
      iso_on_at[k] = at;
      rst_on_at[k] = at + 2;
      rst_off_at[k] = at + 34;
      iso_off_at[k] = at + 34;
    end
    if (trace) $display("edge %0d: carrier %0d gets %s at edge %0d, the next request due at %0d", e, k,
                        ev_planned_kind[k] == EVENT_RESET ? "pwr_rst_n" : "pwr_iso", at, target);
    ev_target[k] = target;
    ev_state[k] = 1;
    ev_next[k]++;
  endfunction

  function automatic void retire_burst(input int k);
    int j;
    int t;
    int configured;
    j = b_head[k];
    if (b_beats[k][j] == 9 && !b_tail[k][j] && b_slot[k][j] >= 0) begin
      t = table_of[k][b_slot[k][j]];
      configured = group_count(cfg0_now[k]);
      if (t >= 0) begin
        if (b_group[k][j] < tbl_groups[t]) tbl_read[t][b_group[k][j]] = 1'b1;
        else tbl_probe[t][b_group[k][j]] = 1'b1;
        if (b_group[k][j] < tbl_groups[t] && b_group[k][j] >= configured) served_data[k][b_group[k][j]] = 1'b1;
        if (b_group[k][j] >= tbl_groups[t] && b_group[k][j] < configured) served_miss[k][b_group[k][j]] = 1'b1;
      end
    end
    if (b_tail[k][j]) bursts_status2++;
    if (b_cut[k][j]) bursts_cut++;
    b_head[k] = (j + 1) % 4;
    b_count[k]--;
  endfunction

  function automatic void check_beat(input int k, input int e);
    int j;
    int i;
    int t;
    int word;
    logic [1:0] status;
    logic [127:0] data;
    logic [127:0] expected;
    logic [3:0] slot;
    j = b_head[k];
    i = b_beats[k][j];
    status = s_irc_rsp_status[2 * k +: 2];
    data = s_irc_rsp_data[128 * k +: 128];
    slot = s_irc_rsp_slot[4 * k +: 4];
    if ($isunknown(status)) begin
      fail($sformatf("port %0d beat %0d status is unknown", k, i));
      return;
    end
    if (status == 2'd3) fail($sformatf("port %0d beat %0d has status 3", k, i));
    if (b_cut[k][j] && e >= core_fall_edge + 4 && status != 2'd2) begin
      fail($sformatf("port %0d beat %0d has status %0d %0d edges after rst_core_n", k, i, status, e - core_fall_edge));
    end
    // a request accepted while a reset or isolation is already sampled belongs to it
    if (i == 0 && status != 2'd2 && !b_cut[k][j] && b_event[k][j] == b_accept[k][j]) begin
      fail($sformatf("port %0d burst accepted at edge %0d during a reset or isolation has status %0d", k, b_accept[k][j], status));
    end
    if (status == 2'd2) begin
      if (b_event[k][j] < 0 || b_event[k][j] >= e) begin
        fail($sformatf("port %0d beat %0d of group %0d has status 2 with no reset or isolation", k, i, b_group[k][j]));
      end
      if (data !== '0) fail($sformatf("port %0d beat %0d has status 2 and data %h", k, i, data));
      b_tail[k][j] = 1'b1;
    end else if (status != 2'd3) begin
      if (b_tail[k][j]) fail($sformatf("port %0d beat %0d has status %0d after a beat with status 2", k, i, status));
      if ($isunknown(slot)) begin
        fail($sformatf("port %0d beat %0d slot count is unknown", k, i));
        return;
      end
      if (b_slot[k][j] < 0) begin
        if (!((b_at_valid[k][j] && int'(slot) == b_at_slot[k][j]) ||
              (first_edge_of[k][slot] > b_accept[k][j] && first_edge_of[k][slot] <= b_accept[k][j] + SWAP_EDGES))) begin
          fail($sformatf("port %0d burst accepted at edge %0d reads slot count %0d, but irc_tbl_slot showed %0d",
                         k, b_accept[k][j], slot, b_at_valid[k][j] ? b_at_slot[k][j] : -1));
        end
        b_slot[k][j] = int'(slot);
      end else if (int'(slot) != b_slot[k][j]) begin
        fail($sformatf("port %0d burst reads slot count %0d and then %0d", k, b_slot[k][j], slot));
      end
      t = table_of[k][slot];
      if (t < 0) begin
        fail($sformatf("port %0d beat names slot count %0d, which never showed", k, slot));
        return;
      end
      if (status == 2'd1) begin
        if (b_group[k][j] < tbl_groups[t]) fail($sformatf("port %0d group %0d has status 1 below %0d groups", k, b_group[k][j], tbl_groups[t]));
        if (data !== '0) fail($sformatf("port %0d beat %0d has status 1 and data %h", k, i, data));
      end else begin
        if (b_group[k][j] >= tbl_groups[t]) begin
          fail($sformatf("port %0d group %0d has status 0 with %0d groups", k, b_group[k][j], tbl_groups[t]));
        end else if (!case_blind[tbl_case[t]]) begin
          word = table_index(tbl_case[t], k, tbl_slot[t]) + b_group[k][j] * 9 + i;
          expected = table_mem[word];
          if (data !== expected) begin
            fail($sformatf("port %0d case %s slot %0d group %0d quad %0d: read %h, expected %h",
                           k, case_names[tbl_case[t]], tbl_slot[t], b_group[k][j], i, data, expected));
          end
        end
      end
    end
    b_beats[k][j]++;
    if (b_beats[k][j] == 9) begin
      if (!b_tail[k][j] && !b_cut[k][j] && b_event[k][j] >= 0 && b_event[k][j] <= b_accept[k][j] + LATENCY_LIMIT + 8 - TAIL_EDGES) begin
        fail($sformatf("port %0d burst accepted at edge %0d ends with data after a reset or isolation at edge %0d",
                       k, b_accept[k][j], b_event[k][j]));
      end
      retire_burst(k);
    end
  endfunction

  function automatic void watch_ports(input int e);
    int j;
    int due;
    bit ready;
    bit early;
    for (int k = 0; k < CARRIERS; k++) begin
      ready = s_irc_req_ready[k];
      early = !s_core && core_low_edges <= core_idle_edges;
      if (!early && ($isunknown(s_irc_req_ready[k]) || $isunknown(s_irc_rsp_valid[k]))) fail($sformatf("port %0d ready or valid is unknown", k));
      if (!s_core && core_low_edges > core_idle_edges && (s_irc_req_ready[k] !== 1'b0 || s_irc_rsp_valid[k] !== 1'b0 ||
          s_irc_rsp_data[128 * k +: 128] !== '0 || s_irc_rsp_status[2 * k +: 2] !== 2'd0 || s_irc_rsp_slot[4 * k +: 4] !== 4'd0 ||
          s_irc_tbl_valid[k] !== 1'b0 || s_irc_tbl_slot[4 * k +: 4] !== 4'd0)) begin
        fail($sformatf("port %0d is not idle %0d edges after rst_core_n was first sampled: ready %b, valid %b, status %b, slot %h, table %b %h",
                       k, core_low_edges - 1, s_irc_req_ready[k], s_irc_rsp_valid[k], s_irc_rsp_status[2 * k +: 2],
                       s_irc_rsp_slot[4 * k +: 4], s_irc_tbl_valid[k], s_irc_tbl_slot[4 * k +: 4]));
      end
      // between beats the port drives zeros, except while a reset flushes data registers that have none
      if (e > quiet_until[k] && s_irc_rsp_valid[k] !== 1'b1 && (s_irc_rsp_data[128 * k +: 128] !== '0 ||
          s_irc_rsp_status[2 * k +: 2] !== 2'd0 || s_irc_rsp_slot[4 * k +: 4] !== 4'd0)) begin
        fail($sformatf("port %0d drives data, status or slot count between beats", k));
      end
      // Ready reaches pwr_rst_n and pwr_iso through two registers and rst_core_n through three, so it may still
      // be high at their first two (three) edges and stays low for as many edges after they end.
      if (ready && ((!s_core && p3_core) || (!s_rst[k] && p2_rst[k]) || (s_iso[k] && !p2_iso[k]))) ready_first_edge++;
      if (ready) begin
        if (e - last_accept[k] < 9) fail($sformatf("irc_req_ready[%0d] is high %0d edges after an accepted request", k, e - last_accept[k]));
        if (!p3_core) fail($sformatf("irc_req_ready[%0d] is high during rst_core_n", k));
        if (!p2_rst[k]) fail($sformatf("irc_req_ready[%0d] is high during pwr_rst_n[%0d]", k, k));
        if (p2_iso[k]) fail($sformatf("irc_req_ready[%0d] is high while pwr_iso[%0d] is set", k, k));
      end else if (irc_req_valid[k] && ready_expected(k, e)) begin
        fail($sformatf("irc_req_ready[%0d] is low with a table, out of reset, %0d edges after the last request", k, e - last_accept[k]));
      end
      if (irc_req_valid[k] && ready) accept_request(k, e);

      if (b_count[k] > 0) begin
        j = b_head[k];
        due = b_accept[k][j] + LATENCY_LIMIT + b_beats[k][j];
        if (s_irc_rsp_valid[k]) begin
          if (b_beats[k][j] == 0) begin
            if (latency < 0) latency = e - b_accept[k][j];
            if (e != due) fail($sformatf("port %0d read latency is %0d edges", k, e - b_accept[k][j]));
          end else if (e != due) begin
            fail($sformatf("port %0d beat %0d arrives at edge %0d, due at %0d", k, b_beats[k][j], e, due));
          end
          check_beat(k, e);
        end else if (e >= due) begin
          if (b_cut[k][j] && bursts_whole) begin
            fail($sformatf("port %0d returns %0d of nine beats for the request accepted at edge %0d, rst_core_n first sampled at edge %0d",
                           k, b_beats[k][j], b_accept[k][j], core_fall_edge));
            retire_burst(k);
          end else if (b_cut[k][j]) retire_burst(k);
          else if (b_beats[k][j] == 0) fail($sformatf("port %0d returns no beat within %0d edges", k, LATENCY_LIMIT));
          else fail($sformatf("port %0d beat %0d of the burst accepted at edge %0d is missing", k, b_beats[k][j], b_accept[k][j]));
        end
      end else if (s_irc_rsp_valid[k] && !early) begin
        fail($sformatf("irc_rsp_valid[%0d] is high with no request in flight", k));
      end
    end
  endfunction

  // drivers on clk_core

  task automatic drive_guard(input bit accepted);
    int index;
    if (stream_rewind) begin
      segment_now = 0;
      segment_beat = 0;
      align_next = 0;
      stream_rewind = 1'b0;
      gb_valid <= #(drive_delay) 1'b0;
      return;
    end
    if (accepted) begin
      segment_beat++;
      if (segment_beat == case_beats[segment_case[segment_now]]) begin
        segment_beat = 0;
        segment_now++;
        align_next = 0;
        if (segment_now == segments && stream_repeat) segment_now = 0;
      end
    end
    if (gb_valid && !accepted) return;
    if (stream_on && !stream_hold && !stream_done() && align_next < case_aligns[segment_case[segment_now]] &&
        segment_beat == case_align_index[segment_case[segment_now]][align_next]) begin
      stream_hold = 1'b1;
      align_due = 1'b1;
    end
    if (stream_on && !stream_hold && !stream_done() && segment_beat != stream_stop_beat && $urandom_range(99) >= stall_percent &&
        !(idle_every > 0 && (edge_count + 1) % idle_every == 0)) begin
      index = stream_index();
      presented_index = index;
      gb_data <= #(drive_delay) beat_mem[index][255:0];
      gb_tag <= #(drive_delay) beat_mem[index][258:256];
      gb_valid <= #(drive_delay) 1'b1;
    end else begin
      gb_valid <= #(drive_delay) 1'b0;
    end
  endtask

  task automatic drive_ports(input int e);
    logic [7:0] valid;
    logic [47:0] group;
    int next;
    int earliest;
    group = irc_req_group;
    for (int k = 0; k < CARRIERS; k++) begin
      if (irc_req_valid[k] && s_irc_req_ready[k] === 1'b1) request_held[k] = 1'b0;
      if (req_mode == REQ_OFF) request_held[k] = 1'b0;
      if (!request_held[k]) begin
        if (req_mode == REQ_STREAM) begin
          request_held[k] = 1'b1;
          group[6 * k +: 6] = 6'(sequence_groups[k][sequence_next[k]]);
          sequence_next[k] = (sequence_next[k] + 1) % sequence_length[k];
        end else if (req_mode == REQ_RANDOM && $urandom_range(99) < random_percent) begin
          request_held[k] = 1'b1;
          group[6 * k +: 6] = 6'($urandom_range(63));
        end
      end
      valid[k] = request_held[k];

      // hold a port back so that its next request lands on the planned edge
      if (target_pending[k]) begin
        next = e + 1;
        earliest = next > last_accept[k] + 9 ? next : last_accept[k] + 9;
        if (next < target_edge[k] && earliest > target_edge[k] - 9) valid[k] = 1'b0;
        if (next >= target_edge[k]) valid[k] = 1'b1;
      end
    end
    irc_req_valid <= #(drive_delay) valid;
    irc_req_group <= #(drive_delay) group;
  endtask

  task automatic drive_power(input int e);
    logic [7:0] iso;
    logic [7:0] rst;
    iso = pwr_iso;
    rst = pwr_rst_n;
    for (int k = 0; k < CARRIERS; k++) begin
      if (iso_on_at[k] == e + 1) iso[k] = 1'b1;
      if (iso_off_at[k] == e + 1) iso[k] = 1'b0;
      if (rst_on_at[k] == e + 1) rst[k] = 1'b0;
      if (rst_off_at[k] == e + 1) rst[k] = 1'b1;
    end
    pwr_iso <= #(drive_delay) iso;
    pwr_rst_n <= #(drive_delay) rst;
    if (core_on_at == e + 1) rst_core_n <= #(drive_delay) 1'b0;
    if (core_off_at == e + 1) rst_core_n <= #(drive_delay) 1'b1;
  endtask

  always @(posedge clk_core) begin : core_side
    int e;
    bit accepted;
    edge_count = edge_count + 1;
    e = edge_count;
    if (e == 1) edge_one_time = $realtime;
    if (e == 1001) edge_thousand_time = $realtime;
    if (e < RECORD_EDGES) edge_time[e] = $realtime;
    s_core = rst_core_n;
    s_iso = pwr_iso;
    s_rst = pwr_rst_n;
    for (int k = 0; k < CARRIERS; k++) clamped_edges[k] = s_iso[k] ? clamped_edges[k] + 1 : 0;
    core_low_edges = s_core ? 0 : core_low_edges + 1;
    accepted = gb_valid && s_gb_ready === 1'b1;
    if (checks_on) begin
      watch_pins(e);
      watch_tables(e);
      watch_guard(e);
      watch_sends(e);
      watch_ports(e);
      if (clamp_watch) watch_clamps();
      if (e < RECORD_EDGES) for (int k = 0; k < CARRIERS; k++) ports_reading[e][k] = irc_req_valid[k] && b_count[k] > 0;
    end
    drive_guard(accepted);
    drive_ports(e);
    drive_power(e);
    p3_core = p2_core;
    p2_core = p_core;
    p2_iso = p_iso;
    p2_rst = p_rst;
    p_core = s_core;
    p_iso = s_iso;
    p_rst = s_rst;
    -> core_step;
  end

  // register port

  int reg_transfers = 0;
  bit reg_start_now = 1'b0;
  bit reg_ack_seen = 1'b0;
  bit reg_ack_prev = 1'b0;
  bit reg_req_prev = 1'b0;
  bit reg_rst_prev = 1'b0;
  logic [31:0] reg_rdata_prev = '0;

  always @(posedge clk_reg) begin : reg_side
    if (checks_on) begin
      if ($isunknown(s_reg_ack) || $isunknown(s_reg_rdata)) fail("reg_ack or reg_rdata is unknown");
      if (!rst_reg_n && !reg_rst_prev && (s_reg_ack || s_reg_rdata != 0)) fail("reg_ack or reg_rdata is not 0 during rst_reg_n");
      if (!s_reg_ack && s_reg_rdata != 0) fail($sformatf("reg_rdata is %h while reg_ack is 0", s_reg_rdata));
      if (s_reg_ack && reg_write && s_reg_rdata != 0) fail($sformatf("reg_rdata is %h after a write", s_reg_rdata));
      if (s_reg_ack && !reg_ack_prev && !reg_req_prev) fail("reg_ack rose with no request");
      if (!s_reg_ack && reg_ack_prev && reg_req_prev && rst_reg_n && reg_rst_prev) fail("reg_ack fell while reg_req was high");
      if (s_reg_ack && reg_ack_prev && rst_reg_n && s_reg_rdata !== reg_rdata_prev) begin
        fail($sformatf("reg_rdata changes from %h to %h while reg_ack is high", reg_rdata_prev, s_reg_rdata));
      end
    end
    reg_ack_prev = s_reg_ack;
    reg_rdata_prev = s_reg_rdata;
    reg_req_prev = reg_req;
    reg_rst_prev = rst_reg_n;
  end

  function automatic int carrier_of(input logic [7:0] addr);
    return int'(addr[2:0]);
  endfunction

  function automatic bit is_cfg(input logic [7:0] addr);
    return addr < 8'h10;
  endfunction

  // whether a configuration write could change how a slot is framed, kept or computed
  function automatic bit changes_slots(input logic [7:0] addr, input logic [31:0] wdata);
    int k;
    k = carrier_of(addr);
    if (!cfg_known[k]) return 1'b1;
    if (addr[3]) return !same_setting(cfg0_now[k], cfg1_now[k], cfg0_now[k], wdata & CFG1_MASK);
    return wdata[0] != cfg0_now[k][0] || slot_beats(wdata) != slot_beats(cfg0_now[k]) ||
           !same_setting(cfg0_now[k], cfg1_now[k], wdata & CFG0_MASK, cfg1_now[k]);
  endfunction

  // one four-phase transfer; a write to a configuration register updates the bench's view when it completes
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    int releases;
    bit core_low;
    bit shaping;
    int k;
    if (!reg_start_now) @(posedge clk_reg);
    reg_start_now = 1'b0;
    reg_write <= #(REG_DELAY) write;
    reg_addr <= #(REG_DELAY) addr;
    reg_wdata <= #(REG_DELAY) wdata;
    reg_req <= #(REG_DELAY) 1'b1;
    k = carrier_of(addr);
    shaping = write && is_cfg(addr) && changes_slots(addr, wdata);
    if (shaping) cfg_busy[k] = 1'b1;
    if (write && addr < 8'h08 && !wdata[0]) tracked[k] = 1'b0;
    releases = core_releases;
    core_low = !rst_core_n;
    waited = 0;
    do begin
      @(posedge clk_reg);
      if (rst_core_n) waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", addr));
        break;
      end
    end while (s_reg_ack !== 1'b1);
    if (core_low && releases == core_releases) fail($sformatf("reg_ack for address %h rose before rst_core_n was released", addr));
    rdata = s_reg_rdata;

    // request held past the acknowledge
    repeat (reg_transfers % 3) @(posedge clk_reg);
    reg_req <= #(REG_DELAY) 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack does not fall");
        break;
      end
    end while (s_reg_ack !== 1'b0);
    if (write && is_cfg(addr)) begin
      if (core_releases != releases && !core_low && shaping) begin
        cfg_known[carrier_of(addr)] = 1'b0;
      end else begin
        if (addr[3]) cfg1_now[carrier_of(addr)] = wdata & CFG1_MASK;
        else cfg0_now[carrier_of(addr)] = wdata & CFG0_MASK;
        cfg_known[carrier_of(addr)] = 1'b1;
      end
      cfg_busy[carrier_of(addr)] = 1'b0;
    end
    reg_transfers++;
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: address %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // sequencing helpers

  task automatic wait_edges(input int n);
    repeat (n) @(core_step);
  endtask

  task automatic wait_reg_edges(input int n);
    repeat (n) @(posedge clk_reg);
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    // Every reset is held for exactly its minimum length, because gate-level runs start here from random
    // flop values.
    for (int k = 0; k < CARRIERS; k++) begin
      rst_off_at[k] = 33;
      iso_off_at[k] = 33;
    end
    core_off_at = 33;
    wait_edges(4);
    checks_on = 1'b1;
    wait_reg_edges(4);
    rst_reg_n <= #(REG_DELAY) 1'b1;
    while (edge_count < 48) @(core_step);
  endtask

  // with aliases set, six guard PRBs are written as 7 and 48 groups as 0 or 63, which a slot must take alike
  task automatic program_case(input int c, input bit aliases = 1'b0);
    logic [31:0] word;
    for (int k = 0; k < CARRIERS; k++) begin
      word = case_cfg0[c][k];
      if (aliases) begin
        if (word[10:8] == 3'd6) word[10:8] = 3'd7;
        if (word[14:12] == 3'd6) word[14:12] = 3'd7;
        if (word[21:16] == 6'd48) word[21:16] = k % 2 == 0 ? 6'd0 : 6'd63;
      end
      reg_write_word(8'h08 + 8'(k), case_cfg1[c][k]);
      reg_write_word(8'h00 + 8'(k), word);
    end
  endtask

  task automatic core_reset(input int at, input int length);
    core_on_at = at;
    core_off_at = at + length;
    while (edge_count < at + length + 1) @(core_step);
  endtask

  task automatic play_segments();
    segment_now = 0;
    segment_beat = 0;
    align_next = 0;
    align_due = 1'b0;
    stream_hold = 1'b0;
    stream_on = 1'b1;
  endtask

  task automatic start_stream(input int case_a, input int case_b, input int passes);
    segments = 0;
    for (int p = 0; p < passes; p++) begin
      segment_case[segments++] = case_a;
      if (case_b >= 0) segment_case[segments++] = case_b;
    end
    play_segments();
  endtask

  // cases in the order that every carrier meets them, which the segments may merge
  int chain_case [MAX_SEGMENTS];
  int chain_length = 0;

  // slots each carrier had at the start of the chain, slots up to its next write, next case to write
  int chain_started [CARRIERS];
  int chain_boundary [CARRIERS];
  int chain_due [CARRIERS];

  // A carrier takes at most about 32 beats during two register writes. The stream is held for a write only
  // while some carrier with a write still due could end the slot that its write belongs to.
  localparam int WRITE_BEATS = 48;

  function automatic bit write_needs_hold();
    int left;
    for (int k = 0; k < CARRIERS; k++) begin
      if (chain_due[k] >= chain_length) continue;
      left = pos[k] == 0 ? 0 : slot_length[k] - pos[k];
      if (slots_started[k] - chain_started[k] != chain_boundary[k]) left += slot_beats(case_cfg0[chain_case[chain_due[k] - 1]][k]);
      if (left <= WRITE_BEATS) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit tables_settled();
    for (int k = 0; k < CARRIERS; k++) begin
      if (pend_count[k] != 0) return 1'b0;
      if (current_table[k] >= 0 && !tbl_cut[current_table[k]] && !table_complete(current_table[k])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // every group read, and the reads past the group count that the sequence holds
  function automatic bit table_complete(input int t);
    logic [63:0] need;
    logic [63:0] probes;
    need = (64'd1 << tbl_groups[t]) - 64'd1;
    probes = (64'd1 << tbl_groups[t]) | (64'd1 << 63) | (tbl_groups[t] < 48 ? 64'd1 << 48 : 64'd0);
    return (tbl_read[t] & need) == need && (tbl_probe[t] & probes) == probes;
  endfunction

  // TABLE[k] against the newest table on port k. The refresh takes exactly 36 N / LANES cycles from 12 groups
  // on. Below that the lanes may wait for the fitter, which reads four pairs of the widest edge for each quad
  // and is never more than one quad ahead, so the refresh spans at least seven quads of reads.
  task automatic check_table_register(input int k);
    logic [31:0] word;
    int seen;
    int t;
    int groups;
    int widest;
    int refresh;
    seen = tables_seen[k];
    t = current_table[k];
    table_register_seen[k] = seen;
    wait_edges(8);
    reg_read_word(ADDR_TABLE + 8'(k), word);
    if (tables_seen[k] != seen || !shown_valid[k] || t < 0) return;
    if (word[0] !== 1'b1 || word[7:4] != 4'(shown_slot[k]) || word[11:8] != table_shift(t) || (word & 32'hF800_F00E) != 0) begin
      fail($sformatf("TABLE[%0d] reads %h with slot count %0d and shift %0d shown", k, word, shown_slot[k], table_shift(t)));
    end
    groups = tbl_groups[t];
    widest = prbs(case_cfg0[tbl_case[t]][k][10:8]);
    if (prbs(case_cfg0[tbl_case[t]][k][14:12]) > widest) widest = prbs(case_cfg0[tbl_case[t]][k][14:12]);
    refresh = int'(word[26:16]);
    if (groups >= 12 && lanes <= 2 ? refresh != refresh_cycles(groups) : refresh < refresh_cycles(groups) || refresh < 7 * 4 * widest) begin
      fail($sformatf("TABLE[%0d] gives a refresh of %0d cycles for %0d groups and %0d guard PRBs", k, refresh, groups, widest));
    end
  endtask

  task automatic check_new_tables();
    if (!watch_table_register) return;
    for (int k = 0; k < CARRIERS; k++) begin
      if (tables_seen[k] > 0 && tables_seen[k] != table_register_seen[k]) check_table_register(k);
    end
  endtask

  function automatic logic [3:0] table_shift(input int t);
    return case_cfg0[tbl_case[t]][tbl_carrier[t]][27:24];
  endfunction

  // TABLE[k] at any time must name a table shown during the read, with that table's own shift. The register
  // path may lag irc_tbl_slot by a few edges, so the table before is accepted just after a swap.
  bit poll_tables = 1'b0;
  int poll_next = 0;
  int polls_old_shift [CARRIERS] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic poll_table_register();
    logic [31:0] word;
    int k;
    int start;
    int first;
    int now;
    int earlier;
    bit named;
    k = poll_next;
    for (int n = 0; n < CARRIERS; n++) begin
      int j;
      j = (poll_next + n) % CARRIERS;
      if (current_table[j] >= 0 && table_shift(current_table[j]) != cfg0_now[j][27:24]) begin
        k = j;
        break;
      end
    end
    poll_next = (k + 1) % CARRIERS;
    start = edge_count;
    first = tables_total;
    now = current_table[k];
    earlier = prev_table[k];
    reg_read_word(ADDR_TABLE + 8'(k), word);
    wait_edges(8);
    if (now < 0 || quiet_until[k] >= start - 8 || current_table[k] < 0) return;
    named = 1'b0;
    for (int t = first; t < tables_total; t++) begin
      if (tbl_carrier[t] == k && word[7:4] == 4'(tbl_count[t]) && word[11:8] == table_shift(t)) named = 1'b1;
    end
    if (word[7:4] == 4'(tbl_count[now]) && word[11:8] == table_shift(now)) named = 1'b1;
    if (earlier >= 0 && start - tbl_edge[now] <= 8 && word[7:4] == 4'(tbl_count[earlier]) && word[11:8] == table_shift(earlier)) begin
      named = 1'b1;
    end
    if (word[0] !== 1'b1 || !named) fail($sformatf("TABLE[%0d] reads %h, which names no table shown during the read", k, word));
    else if (word[11:8] != cfg0_now[k][27:24]) polls_old_shift[k]++;
  endtask

  // CARRIER_ALIGN with the stream held, so no beat of these carriers is accepted during the transfer
  task automatic align_carriers(input logic [7:0] mask);
    reg_write_word(ADDR_ALIGN, {24'd0, mask});
    for (int k = 0; k < CARRIERS; k++) begin
      if (mask[k]) begin
        pos[k] = 0;
        tracked[k] = 1'b0;
      end
    end
  endtask

  // the stream stops before a beat that the case aligns, and goes on after the write
  task automatic serve_align();
    if (!align_due) return;
    align_carriers(case_align_mask[segment_case[segment_now]][align_next]);
    if (bad_case == "align_count" && aligns_made == 0) begin
      align_carriers(case_align_mask[segment_case[segment_now]][align_next]);
      aligns_made++;
    end
    align_next++;
    aligns_made++;
    align_due = 1'b0;
    stream_hold = 1'b0;
  endtask

  // the stream ends, every slot has its table and every table has been read
  task automatic drain(input int limit);
    int start;
    start = edge_count;
    while (!(stream_done() && !gb_valid && tables_settled())) begin
      check_new_tables();
      serve_align();
      if (poll_tables) poll_table_register();
      @(core_step);
      if (edge_count - start > limit) begin
        for (int k = 0; k < CARRIERS; k++) begin
          $display("carrier %0d: slots %0d, beat %0d, waiting %0d, tables %0d, read %h, bursts %0d, ready %b",
                   k, slots_started[k], pos[k], pend_count[k], tables_seen[k],
                   current_table[k] >= 0 ? tbl_read[current_table[k]] : 64'd0, b_count[k], s_irc_req_ready[k]);
        end
        $display("stream segment %0d beat %0d of %0d, gb_valid %b gb_ready %b", segment_now, segment_beat, segments, gb_valid, s_gb_ready);
        fail($sformatf("the run does not settle within %0d edges", limit));
        break;
      end
    end
    req_mode = REQ_OFF;
    wait_edges(24);
    for (int k = 0; k < CARRIERS; k++) begin
      if (b_count[k] != 0) fail($sformatf("port %0d still has bursts in flight", k));
    end
  endtask

  task automatic check_tables_read();
    for (int t = 0; t < tables_total; t++) begin
      if (!tbl_cut[t] && !table_complete(t)) begin
        fail($sformatf("table of carrier %0d, case %s slot %0d was replaced before every group was read (%h)",
                       tbl_carrier[t], case_names[tbl_case[t]], tbl_slot[t], tbl_read[t]));
      end
    end
  endtask

  task automatic finish_run();
    check_tables_read();
    $display("edges %0d, beats %0d, bursts %0d (%0d with status 2), tables %0d, register transfers %0d",
             edge_count, beats_accepted, bursts_total, bursts_status2, tables_total, reg_transfers);
    if (trace) $display("%0d isolations, %0d partition resets", isolations, partition_resets);
    if (trace) $display("ready at the first edge of a reset or isolation %0d times, first beat after rst_core_n one edge late %0d times",
                        ready_first_edge, late_first_beat);
    if (failures != 0) $fatal(1, "%0d failures", failures);
    $display("BENCH PASS");
    $finish;
  endtask

  // tests

  initial begin : watchdog
    forever begin
      @(core_step);
      if (edge_count > edge_limit) fail($sformatf("watchdog: test %s runs past %0d edges", test_name, edge_limit));
    end
  end

  function automatic string case_or(input string fallback);
    string name;
    if ($value$plusargs("case=%s", name)) return name;
    return fallback;
  endfunction

  function automatic int refresh_cycles(input int groups);
    return (36 * groups + lanes - 1) / lanes;
  endfunction

  function automatic int table_limit();
    return TABLE_MARGIN + refresh_cycles(48);
  endfunction

  task automatic read_identity();
    logic [31:0] id;
    int built;
    reg_read_word(ADDR_ID, id);
    if (id[31:4] != 28'h434_C491) fail($sformatf("ID reads %h", id));
    lanes = int'(id[3:0]);
    if (lanes < 1 || lanes > 3) begin
      fail($sformatf("ID gives %0d lanes", lanes));
      lanes = 2;
    end
    if ($value$plusargs("lanes=%d", built) && built != lanes) fail($sformatf("ID gives %0d lanes, the bench was built for %0d", lanes, built));
  endtask

  task automatic wait_first_tables();
    for (int k = 0; k < CARRIERS; k++) begin
      while (tables_seen[k] == 0) @(core_step);
    end
  endtask

  task automatic check_table_count(input int k, input int expected);
    if (tables_seen[k] != expected) fail($sformatf("carrier %0d shows %0d tables, expected %0d", k, tables_seen[k], expected));
  endtask

  task automatic random_register_reads(input int count);
    int k;
    repeat (count) begin
      k = $urandom_range(CARRIERS - 1);
      case ($urandom_range(3))
        0: if (cfg_known[k] && !cfg_busy[k]) reg_expect(8'(k), cfg0_now[k], '1, "configuration");
        1: if (cfg_known[k] && !cfg_busy[k]) reg_expect(8'h08 + 8'(k), cfg1_now[k], '1, "configuration");
        2: reg_expect(ADDR_ID, {28'h434_C491, 4'(lanes)}, '1, "identity");
        default: reg_expect(8'h21 + 8'($urandom_range(8'hDE)), '0, '1, "unused address");
      endcase
      wait_edges($urandom_range(200));
    end
  endtask

  // a carrier with a table shown, past the given beat of a slot and well before its end
  task automatic wait_calm(input int k, input int beat);
    int start;
    start = edge_count;
    while (!(tables_seen[k] > 0 && pos[k] >= beat && pos[k] <= slot_length[k] - 16)) begin
      @(core_step);
      if (edge_count - start > 20000) begin
        fail($sformatf("bench: carrier %0d never reaches mid-slot with a table shown", k));
        break;
      end
    end
  endtask

  task automatic power_cycle(input int k, input int at, input int hold);
    iso_on_at[k] = at;
    rst_on_at[k] = at + 2;
    rst_off_at[k] = at + 2 + hold;
    iso_off_at[k] = at + 2 + hold;
  endtask

  task automatic partition_reset(input int k, input int at, input int length);
    rst_on_at[k] = at;
    rst_off_at[k] = at + length;
  endtask

  task automatic start_tables(input int c);
    power_up();
    read_identity();
    program_case(c);
  endtask

  // The rate is taken while all eight carriers are in rotation, from the first beat of the last carrier to join
  // to the last beat of the first to leave. Their slot phases differ, so every slot boundary falls inside.
  task automatic workload_window();
    int first_beat [CARRIERS];
    int last_beat [CARRIERS];
    int boundary [CARRIERS];
    int k;
    foreach (first_beat[i]) begin
      first_beat[i] = -1;
      boundary[i] = -1;
    end
    for (int i = 0; i < case_beats[0]; i++) begin
      k = int'(beat_mem[i][258:256]);
      if (first_beat[k] < 0) first_beat[k] = i;
      last_beat[k] = i;
      if (beat_slot[i] == 1 && beat_pos[i] == 0) boundary[k] = i;
    end
    round_start_index = first_beat[0];
    round_end_index = last_beat[0];
    for (k = 0; k < CARRIERS; k++) begin
      if (first_beat[k] > round_start_index) round_start_index = first_beat[k];
      if (last_beat[k] < round_end_index) round_end_index = last_beat[k];
    end
    for (k = 0; k < CARRIERS; k++) begin
      if (boundary[k] <= round_start_index || boundary[k] > round_end_index) begin
        fail($sformatf("bench: the rate window misses the slot boundary of carrier %0d", k));
      end
    end

    if (bad_case == "no_table") begin
      for (int i = 0; i < case_beats[0]; i++) if (beat_mem[i][258:256] == 3'd0 && beat_slot[i] == 1) beat_slot[i] = -1;
    end
  endtask

  // the workload's stream from its first beat on, its tables and reads, and its figures
  task automatic workload_figures();
    logic [31:0] word;
    int rate;
    int t_first;
    int t_last;
    int start_edge;
    int end_edge;
    realtime period_measured;
    int peak_start_ns;
    int peak_end_ns;
    wait_first_tables();
    for (int k = 0; k < CARRIERS; k++) begin
      reg_read_word(ADDR_TABLE + 8'(k), word);
      if (word[0] !== 1'b1 || word[7:4] != 4'd1 || word[11:8] != case_cfg0[0][k][27:24] || int'(word[26:16]) != refresh_cycles(48) ||
          (word & 32'hF800_F00E) != 0) begin
        fail($sformatf("TABLE[%0d] reads %h with %0d lanes and shift %0d", k, word, lanes, case_cfg0[0][k][27:24]));
      end
    end

    drain(24000);
    for (int k = 0; k < CARRIERS; k++) check_table_count(k, 2);

    rate = 1000 * (round_end_index - round_start_index + 1) / (round_last_edge - round_first_edge + 1);

    // peak: every partition refreshes its second table while all ports read
    t_first = 1 << 30;
    t_last = -1;
    for (int t = 0; t < tables_total; t++) begin
      if (tbl_slot[t] == 1) begin
        if (tbl_edge[t] < t_first) t_first = tbl_edge[t];
        if (tbl_edge[t] > t_last) t_last = tbl_edge[t];
      end
    end
    start_edge = t_last - refresh_cycles(48) + 16;
    end_edge = t_first - 16;
    if (bad_case == "peak_window") begin
      start_edge += 500;
      end_edge += 500;
    end
    period_measured = (edge_thousand_time - edge_one_time) / 1000.0;
    $display("rate window: beats %0d to %0d at edges %0d to %0d, peak window: edges %0d to %0d", round_start_index, round_end_index,
             round_first_edge, round_last_edge, start_edge, end_edge);

    $display("FIGURE guard_beats_per_kcycle %0d", rate);
    $display("FIGURE read_latency_cycles %0d", latency);
    $display("FIGURE table_latency_cycles %0d", table_latency_max);
    $display("FIGURE refresh_cycles %0d", refresh_cycles(48));
    $display("FIGURE lanes %0d", lanes);
    peak_start_ns = $rtoi(edge_one_time + (start_edge - 1) * period_measured);
    peak_end_ns = $rtoi(edge_one_time + (end_edge - 1) * period_measured);
    $display("FIGURE peak_start_ns %0d", peak_start_ns);
    $display("FIGURE peak_end_ns %0d", peak_end_ns);
    if (rate < 800) fail($sformatf("the guard bus takes %0d beats per 1,000 cycles", rate));
    if (end_edge <= start_edge) fail("the refreshes of the second slot do not overlap");
    check_peak_window(peak_start_ns, peak_end_ns);
  endtask

  // The power run takes its activity from the window that the workload prints, so every edge in it must see all
  // eight partitions refreshing their second table and every port reading. A refresh is taken to end 6 edges
  // before its table shows (last write into the bank, then swap, status register, east capture and port
  // register), and its length is read from TABLE[k].
  localparam int SHOW_EDGES = 6;

  task automatic check_peak_window(input int start_ns, input int end_ns);
    logic [31:0] word;
    int first;
    int last;
    int refresh_first [CARRIERS];
    int refresh_last [CARRIERS];
    int missing;
    for (int k = 0; k < CARRIERS; k++) begin
      refresh_first[k] = -1;
      refresh_last[k] = -1;
      reg_read_word(ADDR_TABLE + 8'(k), word);
      for (int t = 0; t < tables_total; t++) begin
        if (tbl_carrier[t] == k && tbl_slot[t] == 1) begin
          refresh_last[k] = tbl_edge[t] - SHOW_EDGES;
          refresh_first[k] = refresh_last[k] - int'(word[26:16]) + 1;
        end
      end
      if (refresh_first[k] < 0) fail($sformatf("peak window: carrier %0d shows no table of its second slot", k));
    end

    first = -1;
    last = -1;
    for (int e = 1; e < RECORD_EDGES && e <= edge_count; e++) begin
      if (edge_time[e] >= start_ns && edge_time[e] <= end_ns) begin
        if (first < 0) first = e;
        last = e;
      end
    end
    if (first < 0) begin
      fail($sformatf("peak window %0d to %0d ns holds no edge", start_ns, end_ns));
      return;
    end

    for (int k = 0; k < CARRIERS; k++) begin
      if (first < refresh_first[k] || last > refresh_last[k]) begin
        fail($sformatf("peak window %0d to %0d ns (edges %0d to %0d): carrier %0d refreshes only at edges %0d to %0d",
                       start_ns, end_ns, first, last, k, refresh_first[k], refresh_last[k]));
      end
      missing = 0;
      for (int e = first; e <= last; e++) if (!ports_reading[e][k]) missing++;
      if (missing != 0) fail($sformatf("peak window %0d to %0d ns: port %0d reads in only %0d of %0d edges", start_ns, end_ns, k,
                                       last - first + 1 - missing, last - first + 1));
    end
    $display("peak window %0d to %0d ns: edges %0d to %0d, all partitions refreshing and all ports reading", start_ns, end_ns,
             first, last);
  endtask

  task automatic test_workload();
    load_case(case_or("workload"));
    edge_limit = 30000;
    workload_window();

    // the combiner holds every request valid from reset on
    req_mode = REQ_STREAM;
    start_tables(0);
    start_stream(0, -1, 1);
    workload_figures();
  endtask

  // Traffic, then VDD_CLI off and on under isolation and partition reset, then the whole workload with the
  // configuration written before. The bench only sequences vdd_cli; a gate-level run models the rail from it.
  task automatic test_power_cycle();
    int down;
    int up;
    load_case(case_or("workload"));
    edge_limit = 20000;
    workload_window();
    req_mode = REQ_STREAM;
    start_tables(0);
    start_stream(0, -1, 1);
    wait_edges(TRAFFIC_EDGES);

    // power-down
    down = edge_count + 2;
    for (int k = 0; k < CARRIERS; k++) begin
      iso_on_at[k] = down;
      rst_on_at[k] = down + 2;
    end
    while (edge_count < down + RAIL_DELAY) @(core_step);
    vdd_cli = 1'b0;
    clamp_watch = 1'b1;
    $display("POWER VDD_CLI off at edge %0d, %0d edges after pwr_iso, %0d beats accepted", edge_count, edge_count - down,
             beats_accepted);

    // off, with beats and requests still offered
    wait_edges(8);
    reg_expect(ADDR_STATUS, 32'h00FF_FF00, '1, "STATUS with VDD_CLI off");
    stream_hold = 1'b1;
    wait_edges(RAIL_OFF_EDGES);

    // power-up: reset and isolation held, then released together
    vdd_cli = 1'b1;
    up = edge_count;
    $display("POWER VDD_CLI on at edge %0d after %0d edges off, %0d beats accepted", up, up - (down + RAIL_DELAY),
             beats_accepted);
    for (int k = 0; k < CARRIERS; k++) begin
      rst_off_at[k] = up + RAIL_RESET_EDGES;
      iso_off_at[k] = up + RAIL_RESET_EDGES;
    end
    while (edge_count < up + RAIL_RESET_EDGES - 1) @(core_step);
    clamp_watch = 1'b0;
    $display("POWER pwr_rst_n and pwr_iso released at edge %0d, top outputs at their clamp values on %0d edges",
             edge_count + 1, clamp_edges);
    if (clamp_edges < up - (down + RAIL_DELAY) + RAIL_RESET_EDGES - 1) fail("the clamp values were not checked on every edge");

    // the beat counts were kept, so every carrier is aligned before the workload starts again
    while (gb_valid) @(core_step);
    wait_edges(SETTLE_EDGES);
    align_carriers(8'hFF);
    round_first_edge = -1;
    round_last_edge = -1;
    start_stream(0, -1, 1);
    workload_figures();
  endtask

  // runs of four beats, then turned carriers with limited fields, then weak samples at shift 0 and a shift change
  task automatic test_fullscale();
    load_case(case_or("fullscale"), 0, 4);
    load_case(case_or("fullscale"), 7);
    load_case("weak");
    load_case("weak2");
    edge_limit = 60000;
    watch_table_register = 1'b1;
    req_mode = REQ_STREAM;
    start_tables(0);
    start_stream(0, -1, 1);
    burst_watch = 4 * CARRIERS;
    drain(15000);
    for (int k = 0; k < CARRIERS; k++) check_table_count(k, case_slots[0][k]);

    core_reset(edge_count + 2, 32);
    program_case(1, 1'b1);
    req_mode = REQ_STREAM;
    start_stream(1, -1, 1);
    drain(15000);
    for (int k = 0; k < CARRIERS; k++) check_table_count(k, case_slots[1][k]);

    // TABLE[k] is read all along, so it is seen to keep the old shift while the new one waits for its table
    core_reset(edge_count + 2, 32);
    program_case(2);
    poll_tables = 1'b1;
    pair_pass(2);
    poll_tables = 1'b0;
    for (int k = 0; k < CARRIERS; k++) begin
      if (polls_old_shift[k] == 0) fail($sformatf("TABLE[%0d] was not read while a new shift waited for its table", k));
    end
  endtask

  // Cases are played back to back in the order of chain_case, as the segments send them. Each carrier's
  // setting for the next case is written during its last slot of the case before, and no register is read
  // until every carrier has all its writes, because a short slot could end meanwhile. With served set, every
  // carrier must have been asked, between the write and the new table, for the groups that the served table
  // and the second count answer differently, and its first slot of the second case must start right after its
  // last one of the first.
  task automatic chain_pass(input bit served = 1'b0);
    int c;
    int k;
    int next;
    int groups;
    int first_table;
    int seen [CARRIERS];
    int expected [CARRIERS];
    bit pending;
    int old_groups;
    int new_groups;
    int widest_gap;
    c = chain_case[0];
    first_table = tables_total;
    for (int k = 0; k < CARRIERS; k++) begin
      chain_started[k] = slots_started[k];
      chain_boundary[k] = case_slots[c][k];
      chain_due[k] = 1;
      seen[k] = tables_seen[k];
      expected[k] = 0;
      for (int i = 0; i < chain_length; i++) expected[k] += case_slots[chain_case[i]][k];
    end
    req_mode = REQ_STREAM;
    play_segments();

    // the carrier nearest the end of its slot is written first, so that the stream is held for as few writes
    // as possible
    do begin
      pending = 1'b0;
      k = -1;
      for (int j = 0; j < CARRIERS; j++) begin
        if (chain_due[j] < chain_length) pending = 1'b1;
        if (chain_due[j] < chain_length && slots_started[j] - chain_started[j] == chain_boundary[j] && pos[j] >= 1 &&
            (k < 0 || slot_length[j] - pos[j] < slot_length[k] - pos[k])) k = j;
      end
      if (k >= 0) begin
        next = chain_case[chain_due[k]];
        if (next != chain_case[chain_due[k] - 1] && case_slots[next][k] > 0) begin
          stream_hold = write_needs_hold();
          reg_write_word(8'h08 + 8'(k), case_cfg1[next][k]);
          reg_write_word(8'(k), case_cfg0[next][k]);
          if (slots_started[k] - chain_started[k] != chain_boundary[k]) begin
            fail($sformatf("bench: carrier %0d left its slot during the write", k));
          end
          served_miss[k] = '0;
          served_data[k] = '0;
          stream_hold = 1'b0;
        end
        chain_boundary[k] += case_slots[next][k];
        chain_due[k]++;
      end else if (pending) begin
        @(core_step);
      end
    end while (pending);

    drain(20000);
    for (int k = 0; k < CARRIERS; k++) begin
      if (tables_seen[k] - seen[k] != expected[k]) begin
        fail($sformatf("carrier %0d shows %0d tables, expected %0d", k, tables_seen[k] - seen[k], expected[k]));
      end
    end

    // requests past the group count: the first group past N, 48 and 63
    for (int t = first_table; t < tables_total; t++) begin
      if (case_blind[tbl_case[t]]) continue;
      groups = tbl_groups[t];
      if (!tbl_probe[t][groups] || !tbl_probe[t][63] || (groups < 48 && !tbl_probe[t][48])) begin
        fail($sformatf("table of carrier %0d slot %0d lacks a read past its %0d groups", tbl_carrier[t], tbl_slot[t], groups));
      end
    end
    if (!served) return;

    next = chain_case[1];
    widest_gap = 0;
    for (int k = 0; k < CARRIERS; k++) begin
      old_groups = group_count(case_cfg0[c][k]);
      new_groups = group_count(case_cfg0[next][k]);
      if (case_gap[k] > widest_gap) widest_gap = case_gap[k];
      if (case_gap[k] < 0 || case_gap[k] > 24) begin
        fail($sformatf("bench: carrier %0d starts case %s %0d edges after its last beat", k, case_names[next], case_gap[k]));
      end
      for (int g = 0; g < 64; g++) begin
        if ((g == old_groups || (g == 30 && old_groups < 30)) && g < new_groups && !served_miss[k][g] ||
            g >= new_groups && g < old_groups && !served_data[k][g]) begin
          fail($sformatf("port %0d was not asked for group %0d between %0d and %0d groups", k, g, old_groups, new_groups));
        end
      end
    end
    $display("case %s starts at most %0d edges after the last beat of case %s", case_names[next], widest_gap, case_names[c]);
  endtask

  task automatic pair_pass(input int c, input bit served = 1'b0);
    segment_case[0] = c;
    segment_case[1] = c + 1;
    segments = 2;
    chain_case[0] = c;
    chain_case[1] = c + 1;
    chain_length = 2;
    chain_pass(served);
  endtask

  // Four turns of the carriers. Each turn plays the first setting and then the second, as one stream in which
  // every carrier goes on as soon as its own beats run out. Carrier 4 of the files plays a slot of 48 groups
  // before its second setting, whose one-group slot then ends while that refresh runs. Its fits are ready
  // before the lanes start on it, so the lanes wait only for the references between quads. Carrier 2 ends on
  // a short slot that closes edge 1 as soon as the long fit of that edge lets go of the bank, because its few
  // groups let the lanes fetch every reference before the fit ends.
  task automatic test_edges();
    int turns [4] = '{0, 7, 2, 5};
    foreach (turns[i]) begin
      load_case(case_or("edges"), turns[i]);
      make_blind_case(cases - 1, WIDE_CFG0, 8'(1 << ((4 + turns[i]) % CARRIERS)));
      load_case("edges2", turns[i]);
      make_blind_case(cases - 1, TAIL_CFG0, 8'(1 << ((2 + turns[i]) % CARRIERS)));
      make_merged_case(cases - 3, 3);
    end
    edge_limit = 150000;
    watch_table_register = 1'b1;
    for (int c = 0; c < 20; c += 5) begin
      if (c == 0) start_tables(0);
      else begin
        core_reset(edge_count + 2, 32);
        program_case(c);
      end
      for (int i = 0; i < 4; i++) chain_case[i] = c + i;
      chain_length = 4;
      segment_case[0] = c;
      segment_case[1] = c + 4;
      segments = 2;
      chain_pass();
    end
  endtask

  task automatic test_registers();
    logic [31:0] word;
    int turn [CARRIERS];
    int finished;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [7:0] unused [12] = '{8'h11, 8'h14, 8'h17, 8'h21, 8'h2F, 8'h30, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    logic [31:0] status;
    logic [7:0] down;

    load_case(case_or("short"));
    for (int r = 1; r < CARRIERS; r++) load_case(case_or("short"), r);
    edge_limit = 100000;
    power_up();

    // reset values
    for (int k = 0; k < CARRIERS; k++) begin
      reg_expect(8'(k), CFG0_RESET, '1, "reset value");
      reg_expect(8'h08 + 8'(k), CFG1_RESET, '1, "reset value");
      reg_expect(ADDR_TABLE + 8'(k), '0, '1, "reset value");
    end
    reg_expect(ADDR_STATUS, '0, '1, "status after reset");
    read_identity();

    // read-write fields
    foreach (patterns[p]) begin
      for (int k = 0; k < CARRIERS; k++) begin
        reg_write_word(8'(k), patterns[p] ^ {8'(k), 8'(k), 8'(k), 8'(k)});
        reg_write_word(8'h08 + 8'(k), ~patterns[p] ^ {8'(k), 8'(k), 8'(k), 8'(k)});
      end
      for (int k = 0; k < CARRIERS; k++) begin
        reg_expect(8'(k), (patterns[p] ^ {8'(k), 8'(k), 8'(k), 8'(k)}) & CFG0_MASK, '1, "configuration");
        reg_expect(8'h08 + 8'(k), (~patterns[p] ^ {8'(k), 8'(k), 8'(k), 8'(k)}) & CFG1_MASK, '1, "configuration");
      end
    end
    for (int k = 0; k < CARRIERS; k++) begin
      reg_write_word(8'(k), CFG0_RESET & ~32'h1);
      reg_write_word(8'h08 + 8'(k), CFG1_RESET);
    end

    // unused addresses read 0, and writes to them or to read-only registers change nothing
    foreach (unused[i]) begin
      reg_write_word(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], '0, '1, "unused address");
    end
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_TABLE + 8'd3, 32'hFFFF_FFFF);
    reg_write_word(ADDR_ID, 32'h0000_0000);
    reg_expect(ADDR_STATUS, '0, '1, "status after writes");
    reg_expect(ADDR_TABLE + 8'd3, '0, '1, "read-only register");
    reg_expect(ADDR_ID, {28'h434_C491, 4'(lanes)}, '1, "identity");
    align_carriers(8'hFF);
    reg_expect(ADDR_ALIGN, '0, '1, "write-only CARRIER_ALIGN");
    for (int k = 0; k < CARRIERS; k++) begin
      reg_expect(8'(k), CFG0_RESET & ~32'h1, '1, "configuration after unused writes");
      reg_expect(8'h08 + 8'(k), CFG1_RESET, '1, "configuration after unused writes");
    end

    // one slot on every carrier
    req_mode = REQ_STREAM;
    program_case(0);
    for (int k = 0; k < CARRIERS; k++) reg_expect(8'(k), case_cfg0[0][k], '1, "configuration");
    start_stream(0, -1, 1);
    drain(8000);
    for (int k = 0; k < CARRIERS; k++) begin
      check_table_count(k, 1);
      word = {5'd0, 11'(refresh_cycles(group_count(case_cfg0[0][k]))), 4'd0, case_cfg0[0][k][27:24], 4'd1, 4'd1};
      reg_expect(ADDR_TABLE + 8'(k), word, '1, "TABLE after one slot");
    end
    reg_expect(ADDR_STATUS, 32'hFF00_00FF, '1, "status after one slot");

    // carrier 2 isolated and in reset, carrier 4 in reset
    partition_reset(4, edge_count + 4, 1000);
    power_cycle(2, edge_count + 4, 1000);
    wait_edges(24);
    down = 8'h14;
    status = {~down, 8'h14, 8'h04, ~down};
    reg_expect(ADDR_STATUS, status, '1, "status with partitions 2 and 4 down");
    reg_expect(ADDR_TABLE + 8'd2, '0, 32'h0000_0FF1, "TABLE of a partition in reset");
    reg_expect(ADDR_TABLE + 8'd4, '0, 32'h0000_0FF1, "TABLE of a partition in reset");
    while (edge_count < rst_off_at[2] + 4) @(core_step);
    reg_expect(ADDR_STATUS, {~down, 8'h00, 8'h00, ~down}, '1, "status after partitions 2 and 4 return");

    // a disabled carrier leaves step and keeps serving its table
    reg_write_word(8'd6, case_cfg0[0][6] & ~32'h1);
    reg_expect(ADDR_STATUS, {~down & 8'hBF, 8'h00, 8'h00, ~down}, '1, "status with carrier 6 disabled");
    wait_edges(200);
    reg_expect(ADDR_TABLE + 8'd6, {20'd0, case_cfg0[0][6][27:24], 8'h11}, 32'h0000_0FF1, "TABLE of a disabled carrier");

    // every turn of the short case, back to back
    // Each setting is written during the slot before it, so the next setting is on the partition pins before
    // the current slot ends. A twelve-beat slot follows the last turn and ends while the lanes still work on
    // the table before it.
    make_blind_case(CARRIERS - 1, 32'h0228_0111);
    program_case(1);
    req_mode = REQ_STREAM;
    for (int c = 1; c <= CARRIERS; c++) segment_case[c - 1] = c;
    segments = CARRIERS;
    segment_now = 0;
    segment_beat = 0;
    stream_on = 1'b1;
    foreach (turn[k]) turn[k] = 1;
    finished = 0;
    while (finished < CARRIERS) begin
      for (int k = 0; k < CARRIERS; k++) begin
        if (turn[k] < CARRIERS && tracked[k] && slot_case[k] == turn[k] && pos[k] >= 1) begin
          stream_hold = 1'b1;
          reg_write_word(8'h08 + 8'(k), case_cfg1[turn[k] + 1][k]);
          reg_write_word(8'(k), case_cfg0[turn[k] + 1][k]);
          stream_hold = 1'b0;
          turn[k]++;
          if (turn[k] == CARRIERS) finished++;
        end
      end
      @(core_step);
    end
    drain(20000);

    // 24 groups to 48 and back at one slot boundary, with the guard PRBs, decays and shift changed as well
    load_case("groups");
    load_case("groups2");
    watch_table_register = 1'b1;
    program_case(cases - 2);
    pair_pass(cases - 2, 1'b1);
  endtask

  task automatic test_swap();
    string counts;
    load_case(case_or("reset"));
    edge_limit = 30000;
    req_mode = REQ_STREAM;
    swap_targets = 1'b1;
    start_tables(0);
    start_stream(0, -1, 2);
    drain(25000);
    counts = "";
    foreach (swap_aimed[i]) counts = {counts, $sformatf(" %0d", swap_aimed[i])};
    $display("planned requests landed at edges %0d to %0d from a table swap:%s", SWAP_FIRST, SWAP_FIRST + SWAP_SPAN - 1, counts);
    foreach (swap_aimed[i]) begin
      if (swap_aimed[i] == 0) fail($sformatf("no planned request landed %0d edges from a table swap", SWAP_FIRST + i));
    end
  endtask

  task automatic test_partition();
    int slot;
    int cut [5] = '{5, 0, 2, 7, 1};
    load_case(case_or("reset"));
    edge_limit = 40000;
    req_mode = REQ_STREAM;
    start_tables(0);
    start_stream(0, -1, 3);

    wait_calm(1, 12);
    if (trace) $display("edge %0d: carrier 1 power cycle", edge_count);
    power_cycle(1, edge_count + 2, 40);
    wait_calm(3, 20);
    if (trace) $display("edge %0d: carrier 3 reset", edge_count);
    partition_reset(3, edge_count + 2, 32);

    // slots cut by a disable
    foreach (cut[i]) begin
      wait_calm(cut[i], 4);
      if (trace) $display("edge %0d: carrier %0d disabled", edge_count, cut[i]);
      slot = slots_started[cut[i]];
      reg_write_word(8'(cut[i]), case_cfg0[0][cut[i]] & ~32'h1);
      reg_write_word(8'(cut[i]), case_cfg0[0][cut[i]]);
      if (slots_started[cut[i]] != slot) fail($sformatf("bench: carrier %0d left its slot before it was enabled again", cut[i]));
    end

    // isolation without reset
    wait_calm(4, 12);
    if (trace) $display("edge %0d: carrier 4 isolated", edge_count);
    iso_on_at[4] = edge_count + 2;
    iso_off_at[4] = edge_count + 42;

    // carrier 6 held down while the register port looks at it
    wait_calm(6, 12);
    if (trace) $display("edge %0d: carrier 6 held down", edge_count);
    power_cycle(6, edge_count + 2, 400);
    wait_edges(40);
    reg_expect(ADDR_STATUS, 32'h0040_4000, 32'h4040_4040, "status with partition 6 down");
    reg_expect(ADDR_TABLE + 8'd6, '0, 32'h0000_0FF1, "TABLE of a partition in reset");

    drain(30000);
    for (int k = 0; k < CARRIERS; k++) begin
      if (tables_seen[k] == 0) fail($sformatf("carrier %0d has no table at the end", k));
    end

    core_reset(edge_count + 2, 32);
    isolate_near_boundaries(1'b0);
    credits_back();
  endtask

  // isolations alone that end just before a slot boundary
  task automatic test_iso_release();
    load_case(case_or("reset"));
    req_mode = REQ_STREAM;
    start_tables(0);
    isolate_near_boundaries(1'b1);
    isolate_before_boundaries();
    credits_back();
  endtask

  // Slots of one edge with six guard PRBs, longer than a refresh. The first flush of each slot then waits for the
  // fitter of the slot before, and the MAC holds the next PRB's last beat until about 380 edges after the slot
  // boundary, with the FIFO full. Isolations alone are placed over that hold in the second slot and around the
  // last beat of the third, and every carrier must then give exactly the tables that its undisturbed slots
  // frame. With back_early set, the isolations at the third slot end before the fourth slot's first beat.
  localparam logic [31:0] HOLD_CFG0 = 32'h0C30_6031;

  task automatic isolate_near_boundaries(input bit back_early);
    int first;
    int placed;
    int length;
    bit due [CARRIERS][2];
    int slots_before [CARRIERS];
    int start;
    load_case("workload");
    first = cases;
    repeat (4) make_blind_case(first - 1, HOLD_CFG0);
    edge_limit = edge_count + 30000;
    program_case(first);
    req_mode = REQ_STREAM;
    for (int i = 0; i < 4; i++) segment_case[i] = first + i;
    segments = 4;
    play_segments();

    // the second slot isolated 20 to 370 edges after its first beat, the third one 2 to 9 edges after its
    // last beat but one
    foreach (due[k, j]) due[k][j] = 1'b1;
    foreach (slots_before[k]) slots_before[k] = slots_started[k];
    placed = 0;
    start = edge_count;
    while (placed < 2 * CARRIERS) begin
      @(core_step);
      for (int k = 0; k < CARRIERS; k++) begin
        if (due[k][0] && slots_started[k] - slots_before[k] == 2 && edge_count == last_first[k] + 18 + 50 * k) begin
          length = k % 2 == 0 ? 40 : 2;
          iso_on_at[k] = edge_count + 2;
          iso_off_at[k] = edge_count + 2 + length;
          due[k][0] = 1'b0;
          placed++;
          if (trace) $display("edge %0d: carrier %0d isolated for %0d edges in its second slot", iso_on_at[k], k, length);
        end
        if (due[k][1] && slots_started[k] - slots_before[k] == 3 && pos[k] == slot_length[k] - 1) begin
          length = back_early ? 2 : 40;
          iso_on_at[k] = edge_count + 2 + k;
          iso_off_at[k] = edge_count + 2 + k + length;
          due[k][1] = 1'b0;
          placed++;
          if (trace) $display("edge %0d: carrier %0d isolated for %0d edges at the end of its third slot", iso_on_at[k], k, length);
        end
      end
      if (edge_count - start > 20000) begin
        fail("bench: isolations not all placed near slot boundaries");
        break;
      end
    end
    drain(30000);
  endtask

  // Isolations alone of 1 to 400 edges that end a few beats before a slot's first beat, at the end of every other
  // slot of each carrier, on the four blind slots that isolate_near_boundaries made. Over six rounds every length
  // meets every lead once. The slot after each isolation is undisturbed and must give its table. No credit is
  // lost behind a clamp, so a beat holds the bus only while its partition keeps four beats in its FIFO, here or in
  // the isolations before, for at most FIFO_HOLD_EDGES.
  localparam int SWEEP_ROUNDS = 6;

  // the longest stay of a beat in a partition's FIFO with slots of the supported length (Rosewood-CLIE plan,
  // section Credits across an isolation)
  localparam int FIFO_HOLD_EDGES = 415;

  task automatic isolate_before_boundaries();
    int lengths [8] = '{1, 2, 3, 6, 12, 40, 150, 400};
    int leads [SWEEP_ROUNDS] = '{1, 2, 3, 5, 9, 17};
    int first;
    int round [CARRIERS];
    int length [CARRIERS];
    bit open [CARRIERS];
    int left [CARRIERS];
    int slots_before [CARRIERS];
    int distance;
    int nearest;
    int farthest;
    int fewest;
    int most;
    int measured;
    int allowed;
    first = cases - 4;
    for (int c = first; c < cases; c++) begin
      if (c < 0 || !case_blind[c] || case_cfg0[c][0] != HOLD_CFG0) fail("bench: the sweep needs the four blind slots of isolate_near_boundaries");
    end
    edge_limit = edge_count + 120000;
    segments = 0;
    for (int i = 0; i < 2 * SWEEP_ROUNDS; i++) segment_case[segments++] = first + i % 4;
    foreach (round[k]) begin
      round[k] = 0;
      open[k] = 1'b0;
      slots_before[k] = slots_started[k];
    end
    nearest = -1;
    farthest = -1;
    fewest = -1;
    most = -1;
    measured = 0;
    play_segments();

    while (!stream_done()) begin
      @(core_step);
      for (int k = 0; k < CARRIERS; k++) begin
        if (open[k] && last_release[k] == edge_count) left[k] = slot_length[k] - pos[k];

        // the next slot's first beat
        if (open[k] && slots_started[k] - slots_before[k] == 2 * round[k]) begin
          open[k] = 1'b0;
          distance = last_first[k] - last_release[k];
          if (last_release[k] < iso_off_at[k]) begin
            fail($sformatf("bench: the isolation of carrier %0d for %0d edges does not end before its slot boundary", k, length[k]));
          end
          if (nearest < 0 || distance < nearest) nearest = distance;
          if (distance > farthest) farthest = distance;
          if (fewest < 0 || left[k] < fewest) fewest = left[k];
          if (left[k] > most) most = left[k];
          measured++;
          if (trace) $display("edge %0d: carrier %0d starts a slot %0d edges and %0d beats after an isolation of %0d edges",
                              edge_count, k, distance, left[k], length[k]);
        end
        if (round[k] < SWEEP_ROUNDS && slots_started[k] - slots_before[k] == 2 * round[k] + 1 &&
            pos[k] == slot_length[k] - leads[round[k]] - (lengths[(k + round[k]) % 8] + 9) / 8) begin
          length[k] = lengths[(k + round[k]) % 8];
          iso_on_at[k] = edge_count + 2;
          iso_off_at[k] = edge_count + 2 + length[k];
          open[k] = 1'b1;
          round[k]++;
        end
      end
    end
    drain(30000);

    if (measured != CARRIERS * SWEEP_ROUNDS) fail($sformatf("bench: %0d of %0d sweep isolations measured", measured, CARRIERS * SWEEP_ROUNDS));
    $display("sweep: %0d isolations alone of 1 to 400 edges, released with %0d to %0d beats of the slot to come and %0d to %0d edges before the next first beat; bus held at most %0d edges in the run",
             measured, fewest, most, nearest, farthest, bus_wait_longest);
    allowed = bad_case == "bus_wait" ? 100 : FIFO_HOLD_EDGES;
    if (bus_wait_longest > allowed) fail($sformatf("the guard bus waits %0d edges, more than %0d", bus_wait_longest, allowed));
  endtask

  // Every carrier holds four credits again once the hold of an isolation alone has ended, and right after a
  // partition reset. A blind slot sent in runs of four beats a carrier must then start without the bus waiting,
  // once right after every carrier was isolated alone for 60 edges as the slot before ended, while its FIFO still
  // held beats, and once after every partition was reset in the middle of the slot before. The partitions take
  // those beats behind their closed clamps, and a credit lost there would hold the bus.
  // +bad=restore_wait sends the blind slot in runs of eight beats a carrier, so that every carrier runs out of
  // credits in its first run, as it would with credits lost behind its clamp. It stands in for the cut-short wait
  // for the credit restore, which the ingress no longer has.
  task automatic credits_back();
    int source;
    int runs;
    bit done [CARRIERS];
    source = -1;
    for (int c = 0; c < cases; c++) if (case_names[c] == "workload") source = c;
    if (source < 0) fail("bench: no workload case to take blind beats from");
    make_blind_case(source, HOLD_CFG0, '1, bad_case == "restore_wait" ? 8 : 4);
    runs = cases - 1;
    edge_limit = edge_count + 40000;
    segment_case[0] = runs;
    segments = 1;
    play_segments();
    while (!stream_done()) @(core_step);
    for (int k = 0; k < CARRIERS; k++) begin
      iso_on_at[k] = edge_count + 2;
      iso_off_at[k] = edge_count + 62;
    end
    wait_edges(66);
    segment_case[0] = runs;
    segments = 1;
    burst_watch = 4 * CARRIERS;
    play_segments();

    foreach (done[k]) done[k] = 1'b0;
    while (!stream_done()) begin
      @(core_step);
      for (int k = 0; k < CARRIERS; k++) begin
        if (!done[k] && pos[k] == 100 + 8 * k) begin
          partition_reset(k, edge_count + 2, 32);
          done[k] = 1'b1;
        end
      end
    end
    foreach (done[k]) if (!done[k]) fail($sformatf("bench: carrier %0d was not reset in the slot before the last", k));
    drain(20000);

    burst_watch = 4 * CARRIERS;
    play_segments();
    while (!stream_done()) @(core_step);

    // a partition reset right after an isolation alone that found beats in the FIFO
    for (int k = 0; k < CARRIERS; k++) begin
      iso_on_at[k] = edge_count + 2;
      iso_off_at[k] = edge_count + 62;
    end
    wait_edges(66);
    for (int k = 0; k < CARRIERS; k++) partition_reset(k, edge_count + 2, 32);
    wait_edges(40);
    burst_watch = 4 * CARRIERS;
    play_segments();
    drain(20000);
  endtask

  // every beat of the current segment before index accepted, or the stream done
  task automatic wait_stream_at(input int index, input int limit);
    int start;
    start = edge_count;
    while (!stream_done() && segment_beat < index) begin
      @(core_step);
      if (edge_count - start > limit) begin
        fail($sformatf("bench: the stream does not reach beat %0d within %0d edges", index, limit));
        break;
      end
    end
  endtask

  // S = 1, P0 = P1 = 2, N = 8: short slots and refreshes, so the ports read soon after each reset
  localparam logic [31:0] BURST_CFG0 = 32'h0708_2211;

  // rst_core_n for 33 edges, 20 to 40 edges after ports 0 to 3 start their back-to-back bursts, one offset a round
  task automatic test_core_reset_bursts();
    int slot_case;
    int start;
    int resets;
    bit running;
    load_case(case_or("reset"));
    make_blind_case(0, BURST_CFG0, 8'h0F);
    slot_case = cases - 1;
    edge_limit = 80000;
    power_up();
    read_identity();
    bursts_whole = 1'b1;
    req_mode = REQ_STREAM;
    resets = 0;
    for (int offset = 20; offset <= 40; offset += sweep_step) begin
      for (int k = 0; k < 4; k++) reg_write_word(8'(k), BURST_CFG0);
      segment_case[0] = slot_case;
      segments = 1;
      play_segments();

      start = edge_count;
      do begin
        @(core_step);
        running = 1'b1;
        for (int k = 0; k < 4; k++) running &= b_count[k] > 0;
        if (edge_count - start > 8000) begin
          fail("bench: ports 0 to 3 never read at once");
          running = 1'b1;
        end
      end while (!running);
      if (trace) $display("edge %0d: ports 0 to 3 read, rst_core_n from edge %0d", edge_count, edge_count + offset);
      core_reset(edge_count + offset, 33);
      resets++;
    end
    drain(4000);

    $display("%0d resets of rst_core_n 20 to 40 edges into the bursts of ports 0 to 3: %0d bursts cut, %0d, %0d and %0d requests accepted at its first three edges",
             resets, bursts_cut, core_accepts[0], core_accepts[1], core_accepts[2]);
    for (int i = 0; i < 3; i++) begin
      if (core_accepts[i] == 0) fail($sformatf("bench: no request was accepted %0d edges after the first sample of rst_core_n", i));
    end
  endtask

  // carrier 0 alone and carrier 1 in the skid-buffer cases
  localparam logic [31:0] SKID_LONG_CFG0 = 32'h0801_6621;
  localparam logic [31:0] SKID_SHORT_CFG0 = 32'h0801_2211;
  localparam logic [31:0] SKID_CFG0 = 32'h0804_2211;
  localparam logic [31:0] SKID_NEXT_CFG0 = 32'h0804_0111;
  localparam logic [31:0] SKID_GROUPS_CFG0 = 32'h082C_0111;
  localparam logic [31:0] SKID_HELD_CFG0 = 32'h0830_0111;
  localparam int SKID_DELAYS = 12;
  localparam int ISO_EDGES = 60;
  localparam int SKID_SEND_EDGES = 600;
  localparam int SKID_HOLD_EDGES = 100;

  int skid_tables = 0;
  int skid_latency_max = 0;
  int skid_late_writes = 0;

  // The source stops at a slot boundary of carrier 0 and rst_core_n clears the bench's view of the carriers.
  task automatic skid_restart();
    stream_hold = 1'b1;
    while (gb_valid) @(core_step);
    stream_repeat = 1'b0;
    core_reset(edge_count + 2, 32);
    foreach (latency_note[k]) latency_note[k] = "";
  endtask

  // Carrier 0 alone with gb_valid high, so that every beat waits in the skid buffer for a credit. pwr_iso[0] alone
  // is first sampled 1 to 12 edges after a slot's last beat is accepted, and that slot must give its table within
  // the table latency. The next slot's first beat is held back until the isolation is sampled, so that it falls
  // out of step, and no slot starts near the end of the isolation.
  task automatic skid_sweep(input int source, input logic [31:0] cfg0);
    int c;
    int needed;
    int start;
    make_blind_case(source, cfg0, 8'h01);
    c = cases - 1;
    skid_restart();
    reg_write_word(8'h00, cfg0);
    latency_watch[0] = 1'b1;
    iso_after_carrier = 0;
    iso_after_length = ISO_EDGES;
    segment_case[0] = c;
    segments = 1;
    stream_repeat = 1'b1;
    play_segments();
    for (int d = 1; d <= SKID_DELAYS; d++) begin
      iso_after_delay = d;
      start = edge_count;
      while (iso_after_delay != 0) begin
        stream_hold = tracked[0] && pos[0] == slot_length[0] - 1;
        @(core_step);
        if (edge_count - start > 12000) begin
          fail("bench: carrier 0 completes no slot in step");
          iso_after_delay = 0;
        end
      end
      needed = tables_seen[0] + pend_count[0];
      latency_note[0] = $sformatf(", pwr_iso[0] first sampled at edge %0d", iso_on_at[0]);
      while (edge_count < iso_on_at[0]) @(core_step);

      stream_hold = 1'b0;
      while (edge_count < iso_off_at[0] + 2 * SETTLE_EDGES) begin
        if (pos[0] == slot_length[0] - 1) stream_hold = 1'b1;
        @(core_step);
      end
      stream_hold = 1'b0;
      while (tables_seen[0] < needed && edge_count <= iso_after_slot_edge + table_limit()) @(core_step);
      if (tables_seen[0] >= needed) skid_tables++;
      if (table_latency_last[0] > skid_latency_max) skid_latency_max = table_latency_last[0];
      if (trace) $display("edge %0d: slot ended at edge %0d, pwr_iso[0] from edge %0d, %0d tables shown", edge_count,
                          iso_after_slot_edge, iso_on_at[0], tables_seen[0]);
    end

    // the stream ends at the next slot boundary
    stream_repeat = 1'b0;
    wait_stream_at(slot_beats(cfg0), 12000);
    latency_watch[0] = 1'b0;
  endtask

  // A beat of carrier 1 is accepted right behind a beat of carrier 0, and CARRIER_CFG0[1] is written while it may
  // still wait. The beat must keep what its acceptance decided: in the first kind of case it is the first beat of a
  // slot of four groups, whose table must answer group 4 and above with status 1 after a write of 44 groups, and in
  // the second it is the last beat of a slot, whose table must show after a write that disables the carrier.
  // With held set, carrier 0's beat waits because its partition holds the first beat of a third slot shorter than
  // a refresh until the lanes finish the first table. Without it, carrier 0 first sends alone for 600 edges, is
  // isolated for 60 with a full FIFO and is held for 100 at its slot boundary. Its partition takes those beats
  // behind the closed clamp, and their credits are counted after the isolation, so neither beat may still wait
  // after the write. A credit lost behind the clamp would hold both.
  task automatic skid_write(input int source, input bit whole_slot, input bit held);
    int alone;
    int c;
    int first;
    int write_at;
    int stopped;
    int start;
    make_blind_case(source, SKID_CFG0, 8'h01);
    alone = cases - 1;
    foreach (run_cfg0[k]) run_cfg0[k] = CFG0_RESET;
    run_cfg0[0] = held ? SKID_HELD_CFG0 : SKID_CFG0;
    run_cfg0[1] = SKID_NEXT_CFG0;
    runs = 0;
    if (held) add_run(0, 2 * slot_beats(SKID_HELD_CFG0));
    if (whole_slot) add_run(1, slot_beats(SKID_NEXT_CFG0) - 1);
    add_run(0, held ? 5 : 1);
    add_run(1, 1);
    if (!whole_slot) add_run(1, slot_beats(SKID_NEXT_CFG0) - 1);
    add_run(0, held ? slot_beats(SKID_HELD_CFG0) - 5 : slot_beats(SKID_CFG0) - 1);
    make_run_case(source);
    c = cases - 1;
    first = (held ? 1 : 0) + (whole_slot ? 1 : 0);

    skid_restart();
    reg_write_word(8'h00, run_cfg0[0]);
    reg_write_word(8'h01, SKID_NEXT_CFG0);

    // slots shorter than a refresh queue their tables, so only the generic time-out applies to them
    latency_watch[0] = !held;
    latency_watch[1] = !held;
    if (held) begin
      segment_case[0] = c;
      segments = 1;
      stream_stop_beat = run_start[1];
      play_segments();
      wait_stream_at(run_start[1], 12000);
    end else begin
      segment_case[0] = alone;
      segments = 1;
      stream_repeat = 1'b1;
      play_segments();
      iso_on_at[0] = edge_count + 2 + SKID_SEND_EDGES;
      iso_off_at[0] = iso_on_at[0] + ISO_EDGES;
      while (edge_count < iso_on_at[0]) @(core_step);
      start = edge_count;
      while (!(stream_hold && pos[0] == 0) || edge_count < iso_off_at[0]) begin
        if (pos[0] == slot_length[0] - 1) stream_hold = 1'b1;
        @(core_step);
        if (edge_count - start > 12000) begin
          fail("bench: carrier 0 reaches no slot boundary after the isolation");
          break;
        end
      end
      stream_repeat = 1'b0;
      segment_case[0] = c;
      stream_stop_beat = run_start[0];
      play_segments();
    end
    stopped = edge_count;

    // with whole_slot, carrier 1's slot up to its last beat while carrier 0 pauses
    if (whole_slot) begin
      stream_stop_beat = run_start[first];
      wait_stream_at(run_start[first], 12000);
    end
    while (edge_count < stopped + SKID_HOLD_EDGES) @(core_step);

    // carrier 0's beats up to the one that waits, then carrier 1's beat right behind it
    stream_stop_beat = run_start[first + 2];
    wait_stream_at(run_start[first + 2], 12000);
    write_at = edge_count;
    if (whole_slot) begin
      latency_note[1] = ", CARRIER_CFG0[1] written with the enable bit cleared after it";
      reg_write_word(8'h01, SKID_NEXT_CFG0 & ~32'h1);
    end else begin
      reg_write_word(8'h01, SKID_GROUPS_CFG0);
    end
    if (s_gb_ready === 1'b0) skid_late_writes++;
    if (trace) $display("edge %0d: CARRIER_CFG0[1] written from edge %0d, gb_ready %b", edge_count, write_at, s_gb_ready);
    if (!held && s_gb_ready === 1'b0) begin
      fail($sformatf("carrier 1's beat still holds the bus %0d edges after it was accepted behind carrier 0's first beat after its isolation",
                     edge_count - write_at));
    end

    // the rest, then carrier 1's table and its reads
    stream_stop_beat = -1;
    start = edge_count;
    while (!stream_done() || tables_seen[1] == 0 || !table_complete(current_table[1])) begin
      @(core_step);
      if (edge_count - start > 12000) begin
        fail("bench: carrier 1's table is not read in full");
        break;
      end
    end
    latency_watch[0] = 1'b0;
    latency_watch[1] = 1'b0;
  endtask

  // +skid_cases= picks some of the cases: a, the sweep; b and c, the group count and the disable after carrier 0's
  // isolation; d and e, the same behind a first beat that the lanes hold
  task automatic test_guard_skid();
    string picked;
    bit pick [5];
    picked = "abcde";
    void'($value$plusargs("skid_cases=%s", picked));
    foreach (pick[i]) pick[i] = 1'b0;
    for (int i = 0; i < picked.len(); i++) begin
      if (picked[i] >= "a" && picked[i] <= "e") pick[picked[i] - "a"] = 1'b1;
      else fail($sformatf("bench: +skid_cases=%s names a case other than a to e", picked));
    end
    load_case(case_or("workload"));
    edge_limit = 150000;
    power_up();
    read_identity();
    req_mode = REQ_STREAM;
    if (pick[0]) begin
      skid_sweep(0, SKID_LONG_CFG0);
      skid_sweep(0, SKID_SHORT_CFG0);
    end
    if (pick[1]) skid_write(0, 1'b0, 1'b0);
    if (pick[2]) skid_write(0, 1'b1, 1'b0);
    if (pick[3]) skid_write(0, 1'b0, 1'b1);
    if (pick[4]) skid_write(0, 1'b1, 1'b1);
    drain(8000);
    $display("%0d of %0d slots ended before pwr_iso[0] gave their tables, the latest %0d edges after the slot's last beat (table latency %0d); CARRIER_CFG0[1] was written while carrier 1's beat still waited in %0d of %0d cases",
             skid_tables, pick[0] ? 2 * SKID_DELAYS : 0, skid_latency_max, table_limit(),
             skid_late_writes, int'(pick[1]) + int'(pick[2]) + int'(pick[3]) + int'(pick[4]));
  endtask

  // S = 2, P0 = P1 = 6, N = 4 on carriers 0 and 1: every slot outlasts a table latency
  localparam logic [31:0] CREDIT_CFG0 = 32'h0804_6621;
  localparam int CREDIT_ROUNDS = 9;
  localparam int CREDIT_SEND_EDGES = 300;

  // Carrier 1 sends its slot up to its last beat. Carrier 0 then sends alone for 300 to 308 edges, which fills its
  // FIFO, is isolated alone for 60 edges, and finishes the cut slot out of step. Its next first beat follows no
  // sooner than a table latency and 50 edges after the cut slot's first beat, so that no table of its own holds
  // it, and carrier 1's last beat is offered right behind it. Carrier 1's table must show within the table latency
  // of that beat, with carrier 0's credits returned behind its clamp.
  task automatic test_iso_credits();
    int c;
    int r;
    int resume;
    int first;
    load_case(case_or("workload"));
    foreach (run_cfg0[k]) run_cfg0[k] = CFG0_RESET;
    run_cfg0[0] = CREDIT_CFG0;
    run_cfg0[1] = CREDIT_CFG0;
    runs = 0;
    for (int i = 0; i < CREDIT_ROUNDS; i++) begin
      add_run(1, slot_beats(CREDIT_CFG0) - 1);
      add_run(0, i == 0 ? slot_beats(CREDIT_CFG0) : slot_beats(CREDIT_CFG0) - 1);
      add_run(0, 1);
      add_run(1, 1);
    end
    make_run_case(0);
    c = cases - 1;
    edge_limit = 80000;
    power_up();
    read_identity();
    reg_write_word(8'h00, CREDIT_CFG0);
    reg_write_word(8'h01, CREDIT_CFG0);
    latency_watch[1] = 1'b1;
    req_mode = REQ_STREAM;
    segment_case[0] = c;
    segments = 1;
    stream_stop_beat = run_start[1];
    play_segments();
    for (int i = 0; i < CREDIT_ROUNDS; i++) begin
      r = 4 * i;
      stream_stop_beat = run_start[r + 1];
      wait_stream_at(run_start[r + 1], 12000);

      resume = edge_count;
      stream_stop_beat = run_start[r + 2];
      iso_on_at[0] = resume + 2 + CREDIT_SEND_EDGES + i;
      iso_off_at[0] = iso_on_at[0] + ISO_EDGES;
      wait_stream_at(run_start[r + 2], 12000);
      first = last_first[0];
      while (edge_count < first + table_limit() + 50 || edge_count < iso_off_at[0] + 2 * SETTLE_EDGES) @(core_step);

      latency_note[1] = $sformatf(", behind carrier 0 after pwr_iso[0] from edge %0d to %0d", iso_on_at[0], iso_off_at[0] - 1);
      stream_stop_beat = i + 1 < CREDIT_ROUNDS ? run_start[r + 4] : -1;
      wait_stream_at(i + 1 < CREDIT_ROUNDS ? run_start[r + 4] : case_beats[c], 12000);
      if (trace) $display("edge %0d: carrier 1's last beat accepted at edge %0d, pwr_iso[0] from edge %0d", edge_count,
                          last_beat_edge[1], iso_on_at[0]);
    end
    drain(8000);
    $display("%0d isolations alone of carrier 0 after %0d to %0d edges of its beats: carrier 1's tables at most %0d edges after their last beats, against %0d; guard bus held at most %0d edges",
             CREDIT_ROUNDS, CREDIT_SEND_EDGES, CREDIT_SEND_EDGES + CREDIT_ROUNDS - 1, table_latency_max, table_limit(), bus_wait_longest);
  endtask

  // S = 1, P0 = 1, P1 = 0, N = 48 on carrier 2: twelve beats and a full refresh
  localparam logic [31:0] LOST_SHORT_CFG0 = 32'h0830_0111;
  localparam int LOST_FIRST_DELAY = 10;
  localparam int LOST_DELAYS = 3;

  // Beats of an isolated carrier accepted up to r+3 are discarded, r being the first edge that samples pwr_iso
  // released (Rosewood-CLIE interface, section Resets). The ingress reads the partition's count again from the
  // edge after that hold, r+5, so a beat that waited across the isolation leaves at r+6 and gb_ready is sampled
  // high at r+7.
  localparam int RELEASE_READY_EDGES = 7;

  // Carrier 2 sends eleven beats of its slot, then carrier 0 a whole slot with gb_valid held high, so that each
  // of carrier 0's beats waits in the skid buffer for a credit. Carrier 2's last beat is accepted behind carrier
  // 0's last while that one still waits, and pwr_iso[0] alone is first sampled 10 to 12 edges after carrier 0's
  // last beat, so the credit for that beat is returned behind the closed clamp. Both tables must show within the
  // table latency of their slots' last beats, and gb_ready must rise RELEASE_READY_EDGES after the isolation at
  // the latest. A late table is reported once it shows, so that the failure gives its latency.
  task automatic test_iso_lost_credits();
    int c;
    int r;
    int k;
    int watched [2] = '{2, 0};
    int ends [CARRIERS];
    int need [CARRIERS];
    int latency [CARRIERS][LOST_DELAYS];
    int low [LOST_DELAYS];
    int bound [LOST_DELAYS];
    int low_longest;
    string delays;
    string tables0;
    string tables2;
    string lows;
    string bounds;
    load_case(case_or("workload"));
    foreach (run_cfg0[j]) run_cfg0[j] = CFG0_RESET;
    run_cfg0[0] = CREDIT_CFG0;
    run_cfg0[2] = LOST_SHORT_CFG0;
    runs = 0;
    for (int d = 0; d < LOST_DELAYS; d++) begin
      add_run(2, slot_beats(LOST_SHORT_CFG0) - 1);
      add_run(0, slot_beats(CREDIT_CFG0));
      add_run(2, 1);
    end
    make_run_case(0);
    c = cases - 1;
    edge_limit = 30000;
    power_up();
    read_identity();
    reg_write_word(8'h00, CREDIT_CFG0);
    reg_write_word(8'h02, LOST_SHORT_CFG0);
    iso_after_carrier = 0;
    iso_after_length = ISO_EDGES;
    segment_case[0] = c;
    segments = 1;
    low_longest = 0;

    for (int d = 0; d < LOST_DELAYS; d++) begin
      r = 3 * d;

      // slots of the length that the interface requires
      while (edge_count < last_first[0] + table_limit() || edge_count < last_first[2] + table_limit()) @(core_step);
      foreach (watched[i]) need[watched[i]] = tables_seen[watched[i]] + 1;
      iso_after_delay = LOST_FIRST_DELAY + d;
      stream_stop_beat = d + 1 < LOST_DELAYS ? run_start[r + 3] : -1;
      if (d == 0) play_segments();
      wait_stream_at(d + 1 < LOST_DELAYS ? run_start[r + 3] : case_beats[c], 12000);
      ends[0] = iso_after_slot_edge;
      ends[2] = last_beat_edge[2];
      if (iso_after_delay != 0) fail("bench: carrier 0 completes no slot in step");
      if (iso_on_at[0] <= ends[2]) begin
        fail($sformatf("bench: pwr_iso[0] is first sampled at edge %0d, before carrier 2's last beat at edge %0d", iso_on_at[0], ends[2]));
      end

      // gb_ready from the edge after carrier 2's last beat
      low[d] = 0;
      do begin
        @(core_step);
        if (s_gb_ready !== 1'b1) low[d]++;
      end while (s_gb_ready !== 1'b1 && low[d] < TABLE_TIMEOUT);
      if (low[d] == 0) fail("bench: gb_ready stays high after carrier 2's last beat, so no beat waits across the isolation");
      bound[d] = iso_off_at[0] + RELEASE_READY_EDGES - ends[2] - 1;
      if (low[d] > low_longest) low_longest = low[d];
      if (trace) $display("edge %0d: last beats of carrier 0 at edge %0d and carrier 2 at %0d, pwr_iso[0] from edge %0d to %0d, gb_ready low for %0d edges",
                          edge_count, ends[0], ends[2], iso_on_at[0], iso_off_at[0] - 1, low[d]);

      while ((tables_seen[0] < need[0] || tables_seen[2] < need[2]) && edge_count < ends[2] + TABLE_TIMEOUT) @(core_step);
      foreach (watched[i]) begin
        k = watched[i];
        latency[k][d] = tables_seen[k] >= need[k] ? table_latency_last[k] : -1;
        if (latency[k][d] < 0) begin
          fail($sformatf("carrier %0d shows no table for its slot whose last beat was accepted at edge %0d", k, ends[k]));
        end else if (latency[k][d] > table_limit()) begin
          fail($sformatf("carrier %0d shows its table %0d edges after its slot's last beat at edge %0d, beyond the table latency of %0d, pwr_iso[0] first sampled %0d edges after carrier 0's last beat",
                         k, latency[k][d], ends[k], table_limit(), LOST_FIRST_DELAY + d));
        end
      end
      if (low[d] > bound[d]) begin
        fail($sformatf("gb_ready stays 0 for %0d edges after carrier 2's last beat at edge %0d, beyond the limit of %0d (high again %0d edges after pwr_iso[0] is released)",
                       low[d], ends[2], bound[d], RELEASE_READY_EDGES));
      end
    end
    drain(8000);

    delays = "";
    tables0 = "";
    tables2 = "";
    lows = "";
    bounds = "";
    for (int d = 0; d < LOST_DELAYS; d++) begin
      if (d > 0) begin
        delays = {delays, ", "};
        tables0 = {tables0, ", "};
        tables2 = {tables2, ", "};
        lows = {lows, ", "};
        bounds = {bounds, ", "};
      end
      delays = {delays, $sformatf("%0d", LOST_FIRST_DELAY + d)};
      tables0 = {tables0, $sformatf("%0d", latency[0][d])};
      tables2 = {tables2, $sformatf("%0d", latency[2][d])};
      lows = {lows, $sformatf("%0d", low[d])};
      bounds = {bounds, $sformatf("%0d", bound[d])};
    end
    $display("pwr_iso[0] first sampled %s edges after carrier 0's last beat: carrier 0's tables %s and carrier 2's %s edges after their slots' last beats, against %0d; gb_ready low for %s edges after carrier 2's last beat, against %s; longest %0d",
             delays, tables0, tables2, table_limit(), lows, bounds, low_longest);
  endtask

  // beats held across an isolation

  // The beat that waits for carrier k's credit leaves the skid buffer once the ingress holds the carrier, from n+2,
  // the first edge at which the top no longer reads the partition's count (Rosewood-CLIE interface, section
  // Isolation). gb_ready is registered, so it is sampled high again at n+3.
  localparam int HOLD_READY_EDGES = 3;

  // held beats go once the credits returned behind the clamp are counted at r+5
  localparam int HELD_SEND_EDGES = 6;

  // A beat of another carrier accepted at edge a behind a head beat that waits for a credit is decided at a+1 and
  // sent at a+2, and gb_ready, low while both skid entries are taken, is sampled high again at a+3.
  localparam int PASS_SEND_EDGES = 2;
  localparam int PASS_READY_EDGES = 3;

  int isolated_reads = 0;

  // Held beats are followed to the partitions through the probe, so a build without it cannot run these tests.
  task automatic watch_held(input logic [7:0] carriers, input logic [7:0] isolated);
    if (!probed) fail("bench: this build has no probe of the top's broadcast, so held beats cannot be followed to the partitions");
    for (int k = 0; k < CARRIERS; k++) begin
      send_watch[k] = carriers[k];
      iso_zero_watch[k] = isolated[k];
    end
  endtask

  task automatic check_owed();
    for (int k = 0; k < CARRIERS; k++) begin
      if (send_watch[k] && owed_count[k] != 0) fail($sformatf("%0d beats accepted for carrier %0d never reach its partition", owed_count[k], k));
    end
  endtask

  function automatic string sent_figures();
    string text;
    text = "";
    for (int k = 0; k < CARRIERS; k++) begin
      if (!send_watch[k]) continue;
      if (text != "") text = {text, ", "};
      text = {text, $sformatf("%0d to carrier %0d (FIFO fill at most %0d)", beats_sent[k], k, fifo_peak[k])};
    end
    return text;
  endfunction

  // every table shown and read, and a table latency since each carrier's last beat
  task automatic settle_tables(input int limit);
    int start;
    bit spaced;
    start = edge_count;
    do begin
      spaced = 1'b1;
      for (int k = 0; k < CARRIERS; k++) spaced &= edge_count >= last_beat_edge[k] + table_limit();
      if (spaced && tables_settled()) break;
      @(core_step);
    end while (edge_count - start <= limit);
    if (edge_count - start > limit) fail($sformatf("bench: the tables do not settle within %0d edges", limit));
  endtask

  // TABLE[k] and STATUS, read from the fifth edge of carrier k's isolation on
  task automatic read_isolated(input int k);
    logic [31:0] word;
    logic [31:0] status;
    int start;
    while (edge_count < iso_on_at[k] + 4) @(core_step);
    start = edge_count;
    reg_read_word(ADDR_TABLE + 8'(k), word);
    reg_read_word(ADDR_STATUS, status);
    if (edge_count >= iso_off_at[k]) begin
      fail($sformatf("bench: the reads of TABLE[%0d] and STATUS from edge %0d to %0d outlast pwr_iso[%0d], released at edge %0d",
                     k, start, edge_count, k, iso_off_at[k]));
    end else begin
      if (word !== '0) fail($sformatf("TABLE[%0d] reads %h while carrier %0d is isolated", k, word, k));
      if (status[k] !== 1'b0 || status[8 + k] !== 1'b1) fail($sformatf("STATUS reads %h while carrier %0d is isolated", status, k));
      isolated_reads++;
    end
  endtask

  // edges after edge beat with gb_ready sampled low, up to the first with it high
  task automatic count_ready_low(input int beat, output int low);
    low = 0;
    while (edge_count < beat) @(core_step);
    do begin
      @(core_step);
      if (s_gb_ready !== 1'b1) low++;
    end while (s_gb_ready !== 1'b1 && low < TABLE_TIMEOUT);
  endtask

  // The held beat that ends carrier k's slot, sent behind the given number of held beats of the carrier, one an
  // edge from r+6.
  task automatic wait_held_send(input int k, input int held_from, input int ahead = 0);
    int due;
    due = iso_off_at[k] + HELD_SEND_EDGES + ahead;
    while (slot_send_edge[k] < held_from && edge_count < due + 100) @(core_step);
    if (slot_send_edge[k] < held_from) begin
      fail($sformatf("carrier %0d's last beat, held from pwr_iso[%0d] at edge %0d, is not sent to its partition within %0d edges of its release at edge %0d",
                     k, k, held_from, due + 100 - iso_off_at[k], iso_off_at[k]));
    end else if (slot_send_edge[k] != due) begin
      fail($sformatf("carrier %0d's held last beat is sent at edge %0d, %0d edges after pwr_iso[%0d] is released at edge %0d, not %0d",
                     k, slot_send_edge[k], slot_send_edge[k] - iso_off_at[k], k, iso_off_at[k], due - iso_off_at[k]));
    end
  endtask

  // A table of a slot whose last beat was held counts from that beat's send, any other from the acceptance of the
  // slot's last beat. Returns the latency, or -1 when no table showed.
  function automatic int held_table_latency(input int k, input int need, input int from, input string what);
    int latency;
    if (tables_seen[k] < need) begin
      fail($sformatf("carrier %0d shows no table for its slot whose %s at edge %0d", k, what, from));
      return -1;
    end
    latency = shown_edge[k] - from;
    if (latency > table_limit()) begin
      fail($sformatf("carrier %0d shows its table %0d edges after its slot's %s at edge %0d, beyond the table latency of %0d",
                     k, latency, what, from, table_limit()));
    end
    return latency;
  endfunction

  // Icarus loses a string chosen by ?:
  function automatic string list_add(input string text, input int value);
    if (text == "") return $sformatf("%0d", value);
    return $sformatf("%s, %0d", text, value);
  endfunction

  localparam int HELD_ROUNDS = 6;

  // The case of iso_lost_credits with pwr_iso[0] held 300 and 1,000 edges, first sampled 10 to 12 edges after
  // carrier 0's last beat. Carrier 2's table must show within the table latency of its last beat, and gb_ready must
  // be high again HOLD_READY_EDGES after pwr_iso[0] is first sampled, whatever the isolation's length. Carrier 0's
  // last beat must be sent at r+6 and its table must show within the table latency of that send.
  task automatic test_iso_held_long();
    int lengths [2] = '{300, 1000};
    int c;
    int r;
    int n;
    int length;
    int ends [CARRIERS];
    int need [CARRIERS];
    int low;
    int bound;
    int latency;
    string lows;
    string bounds;
    string sends;
    string tables0;
    string tables2;
    load_case(case_or("workload"));
    foreach (run_cfg0[j]) run_cfg0[j] = CFG0_RESET;
    run_cfg0[0] = CREDIT_CFG0;
    run_cfg0[2] = LOST_SHORT_CFG0;
    runs = 0;
    for (int i = 0; i < HELD_ROUNDS; i++) begin
      add_run(2, slot_beats(LOST_SHORT_CFG0) - 1);
      add_run(0, slot_beats(CREDIT_CFG0));
      add_run(2, 1);
    end
    make_run_case(0);
    c = cases - 1;
    edge_limit = 60000;
    power_up();
    read_identity();
    watch_held(8'h05, 8'h01);
    reg_write_word(8'h00, CREDIT_CFG0);
    reg_write_word(8'h02, LOST_SHORT_CFG0);
    iso_after_carrier = 0;
    segment_case[0] = c;
    segments = 1;
    lows = "";
    bounds = "";
    sends = "";
    tables0 = "";
    tables2 = "";

    for (int i = 0; i < HELD_ROUNDS; i++) begin
      r = 3 * i;
      length = lengths[i / 3];

      // slots of the length that the interface requires
      while (edge_count < last_first[0] + table_limit() || edge_count < last_first[2] + table_limit()) @(core_step);
      need[0] = tables_seen[0] + 1;
      need[2] = tables_seen[2] + 1;
      iso_after_delay = LOST_FIRST_DELAY + i % 3;
      iso_after_length = length;
      stream_stop_beat = i + 1 < HELD_ROUNDS ? run_start[r + 3] : -1;
      if (i == 0) play_segments();
      wait_stream_at(i + 1 < HELD_ROUNDS ? run_start[r + 3] : case_beats[c], 12000);
      ends[0] = iso_after_slot_edge;
      ends[2] = last_beat_edge[2];
      n = iso_on_at[0];
      if (iso_after_delay != 0) fail("bench: carrier 0 completes no slot in step");
      if (n <= ends[2]) fail($sformatf("bench: pwr_iso[0] is first sampled at edge %0d, before carrier 2's last beat at edge %0d", n, ends[2]));

      // gb_ready after carrier 2's last beat, TABLE[0] and STATUS meanwhile
      fork
        read_isolated(0);
        count_ready_low(ends[2], low);
      join
      if (low == 0) fail("bench: gb_ready stays high after carrier 2's last beat, so no beat waits across the isolation");
      bound = n + HOLD_READY_EDGES - ends[2] - 1;
      lows = list_add(lows, low);
      bounds = list_add(bounds, bound);
      if (low > bound) begin
        fail($sformatf("gb_ready stays 0 for %0d edges after carrier 2's last beat at edge %0d, beyond the limit of %0d (pwr_iso[0] first sampled at edge %0d and held %0d edges)",
                       low, ends[2], bound, n, length));
      end

      wait_held_send(0, n);
      sends = list_add(sends, slot_send_edge[0] - iso_off_at[0]);
      while ((tables_seen[0] < need[0] || tables_seen[2] < need[2]) && edge_count < ends[2] + TABLE_TIMEOUT) @(core_step);
      latency = held_table_latency(2, need[2], ends[2], "last beat was accepted");
      tables2 = list_add(tables2, latency);
      latency = held_table_latency(0, need[0], slot_send_edge[0], "held last beat was sent");
      tables0 = list_add(tables0, latency);
      if (trace) $display("edge %0d: pwr_iso[0] from edge %0d to %0d, carrier 0's last beat accepted at edge %0d and sent at %0d, gb_ready low for %0d edges",
                          edge_count, n, iso_off_at[0] - 1, ends[0], slot_send_edge[0], low);
    end
    drain(8000);
    check_owed();
    $display("pwr_iso[0] held 300 and 1000 edges, first sampled 10 to 12 edges after carrier 0's last beat: gb_ready low for %s edges after carrier 2's last beat, against %s; carrier 2's tables %s edges after their last beats; carrier 0's held beat sent %s edges after the release, its tables %s edges after that; table latency %0d; %0d isolated edges with table outputs 0, TABLE[0] read 0 %0d times; beats sent in order: %s",
             lows, bounds, tables2, sends, tables0, table_limit(), iso_zero_edges, isolated_reads, sent_figures());
  endtask

  localparam int PAIR_ROUNDS = 2;
  localparam int PAIR_ISO_EDGES = 300;

  // Carrier 0 sends a slot of the workload case alone with gb_valid high, and pwr_iso[0] is first sampled 1 or 2
  // edges after its last beat, so that its last two beats both wait in the skid buffer without a credit. Carrier 2's
  // slot of twelve beats follows and must be accepted before the isolation ends. Carrier 0's beats must reach its
  // partition in order, the two held ones at r+6 and r+7, and its table, read against the case's, must show within
  // the table latency of the last one's send.
  task automatic test_iso_held_pair();
    int c;
    int r;
    int n;
    int stop;
    int start;
    int ends0;
    int need [CARRIERS];
    int low;
    int bound;
    int wait_most;
    int latency;
    string lows;
    string bounds;
    string ends2;
    string sends;
    string tables0;
    string tables2;
    load_case(case_or("workload"));
    foreach (run_cfg0[j]) run_cfg0[j] = CFG0_RESET;
    run_cfg0[0] = case_cfg0[0][0];
    run_cfg0[2] = LOST_SHORT_CFG0;
    runs = 0;
    for (int i = 0; i < PAIR_ROUNDS; i++) begin
      add_run(0, slot_beats(run_cfg0[0]));
      add_run(2, slot_beats(LOST_SHORT_CFG0));
    end
    make_run_case(0, 8'h01);
    c = cases - 1;
    edge_limit = 40000;
    power_up();
    read_identity();
    watch_held(8'h05, 8'h01);
    reg_write_word(8'h08, case_cfg1[0][0]);
    reg_write_word(8'h00, run_cfg0[0]);
    reg_write_word(8'h02, LOST_SHORT_CFG0);
    req_mode = REQ_STREAM;
    iso_after_carrier = 0;
    iso_after_length = PAIR_ISO_EDGES;
    segment_case[0] = c;
    segments = 1;
    wait_most = 0;
    lows = "";
    bounds = "";
    ends2 = "";
    sends = "";
    tables0 = "";
    tables2 = "";

    for (int i = 0; i < PAIR_ROUNDS; i++) begin
      r = 2 * i;
      settle_tables(8000);
      need[0] = tables_seen[0] + 1;
      need[2] = tables_seen[2] + 1;
      iso_after_delay = 1 + i;
      stop = i + 1 < PAIR_ROUNDS ? run_start[r + 2] : case_beats[c];
      stream_stop_beat = i + 1 < PAIR_ROUNDS ? stop : -1;
      if (i == 0) play_segments();
      start = edge_count;
      while (iso_after_delay != 0 && edge_count - start < 12000) @(core_step);
      if (iso_after_delay != 0) fail("bench: carrier 0 completes no slot in step");
      ends0 = iso_after_slot_edge;
      n = iso_on_at[0];

      // gb_ready after carrier 0's last beat, then carrier 2's slot, with TABLE[0] and STATUS read meanwhile
      fork
        read_isolated(0);
        begin
          count_ready_low(ends0, low);
          start = edge_count;
          while (!stream_done() && segment_beat < stop) begin
            @(core_step);
            if (bus_wait > wait_most) wait_most = bus_wait;
            if (edge_count - start > 12000) begin
              fail("bench: carrier 2's slot is not accepted within 12000 edges");
              break;
            end
          end
        end
      join
      bound = n + HOLD_READY_EDGES - ends0 - 1;
      lows = list_add(lows, low);
      bounds = list_add(bounds, bound);
      if (low > bound) begin
        fail($sformatf("gb_ready stays 0 for %0d edges after carrier 0's last beat at edge %0d, beyond the limit of %0d (pwr_iso[0] first sampled at edge %0d)",
                       low, ends0, bound, n));
      end
      ends2 = list_add(ends2, iso_off_at[0] - last_beat_edge[2]);
      if (last_beat_edge[2] >= iso_off_at[0]) begin
        fail($sformatf("carrier 2's last beat is accepted at edge %0d, %0d edges after pwr_iso[0] is released at edge %0d, so its slot waited behind carrier 0's held beats",
                       last_beat_edge[2], last_beat_edge[2] - iso_off_at[0], iso_off_at[0]));
      end

      // both held beats, in order
      wait_held_send(0, n, 1);
      if (send_edge_before[0] < n) begin
        fail($sformatf("bench: carrier 0's last beat but one is sent at edge %0d, before pwr_iso[0] at edge %0d, so only one beat is held",
                       send_edge_before[0], n));
      end else if (send_edge_before[0] != iso_off_at[0] + HELD_SEND_EDGES) begin
        fail($sformatf("carrier 0's held last beat but one is sent at edge %0d, %0d edges after pwr_iso[0] is released at edge %0d, not %0d",
                       send_edge_before[0], send_edge_before[0] - iso_off_at[0], iso_off_at[0], HELD_SEND_EDGES));
      end
      sends = list_add(sends, send_edge_before[0] - iso_off_at[0]);
      sends = $sformatf("%s and %0d", sends, slot_send_edge[0] - iso_off_at[0]);

      while ((tables_seen[0] < need[0] || tables_seen[2] < need[2]) && edge_count < ends0 + TABLE_TIMEOUT) @(core_step);
      latency = held_table_latency(2, need[2], last_beat_edge[2], "last beat was accepted");
      tables2 = list_add(tables2, latency);
      latency = held_table_latency(0, need[0], slot_send_edge[0], "held last beat was sent");
      tables0 = list_add(tables0, latency);
    end
    drain(8000);
    check_owed();
    $display("pwr_iso[0] first sampled 1 and 2 edges after carrier 0's last beat: gb_ready low for %s edges after it, against %s; carrier 2's slot ends %s edges before the release, the bus waiting at most %0d edges at a time; carrier 0's held beats sent %s edges after the release; tables of carrier 2 %s and of carrier 0 %s edges after the last beat and the last send, against %0d; beats sent in order: %s",
             lows, bounds, ends2, wait_most, sends, tables2, tables0, table_limit(), sent_figures());
  endtask

  localparam int THIRD_ROUNDS = 2;
  localparam int THIRD_WAIT_EDGES = 60;
  localparam int THIRD_GAP_EDGES = 40;

  // Carriers 0, 1 and 3 each send a slot of the reset case alone with gb_valid high, and each is isolated 10 edges
  // after its last beat, which it holds without a credit. Carriers 0 and 1 fill both held entries, so carrier 3's
  // last beat stays at the head of the skid buffer, and carrier 2's first beat, accepted behind it at edge a, must
  // pass it. That beat must be sent at a+2, before carrier 3's, with gb_ready sampled high again at a+3. Held
  // beats leave from THIRD_WAIT_EDGES after pwr_iso[3] is first sampled, carrier 0's first in the first round and
  // carrier 1's in the second. Every held beat must be sent at r+6 of its own carrier, every beat must reach its
  // partition in order, and all four tables, read against the case's, must show in time.
  task automatic test_iso_held_third();
    int held [3] = '{0, 1, 3};
    int c;
    int r;
    int k;
    int start;
    int stop;
    int first;
    int other;
    int accepted;
    int passed;
    int sent;
    int high;
    int latency;
    int need [CARRIERS];
    int n [CARRIERS];
    int released [CARRIERS];
    string passes;
    string highs;
    string sends;
    string tables;
    load_case(case_or("reset"));
    foreach (run_cfg0[j]) run_cfg0[j] = j < 4 ? case_cfg0[0][j] : CFG0_RESET;
    runs = 0;
    for (int i = 0; i < THIRD_ROUNDS; i++) begin
      foreach (held[j]) add_run(held[j], slot_beats(run_cfg0[held[j]]));
      add_run(2, slot_beats(run_cfg0[2]));
    end
    make_run_case(0, 8'h0F);
    c = cases - 1;
    edge_limit = 40000;
    power_up();
    read_identity();
    watch_held(8'h0F, 8'h0B);
    for (int j = 0; j < 4; j++) begin
      reg_write_word(8'h08 + 8'(j), case_cfg1[0][j]);
      reg_write_word(8'(j), run_cfg0[j]);
    end
    req_mode = REQ_STREAM;
    segment_case[0] = c;
    segments = 1;
    passes = "";
    highs = "";
    sends = "";
    tables = "";

    for (int i = 0; i < THIRD_ROUNDS; i++) begin
      r = 4 * i;
      settle_tables(8000);
      for (int j = 0; j < 4; j++) need[j] = tables_seen[j] + 1;
      stop = i + 1 < THIRD_ROUNDS ? run_start[r + 4] : case_beats[c];
      stream_stop_beat = i + 1 < THIRD_ROUNDS ? stop : -1;
      if (i == 0) play_segments();

      // each held carrier isolated at the end of its slot, until released below
      foreach (held[j]) begin
        k = held[j];
        iso_after_carrier = k;
        iso_after_delay = LOST_FIRST_DELAY;
        iso_after_length = 4 * TABLE_TIMEOUT;
        start = edge_count;
        while (iso_after_delay != 0 && edge_count - start < 12000) @(core_step);
        if (iso_after_delay != 0) fail($sformatf("bench: carrier %0d completes no slot in step", k));
        n[k] = iso_on_at[k];
      end
      first = i == 0 ? 0 : 1;
      other = 1 - first;
      released[first] = n[3] + THIRD_WAIT_EDGES;
      released[other] = released[first] + THIRD_GAP_EDGES;
      released[3] = released[other] + THIRD_GAP_EDGES;
      foreach (held[j]) iso_off_at[held[j]] = released[held[j]];
      if (n[1] >= released[0] || n[3] >= released[first]) fail("bench: the isolations of carriers 0, 1 and 3 do not overlap");

      // carrier 2's first beat passes carrier 3's last
      start = edge_count;
      while (last_first[2] <= n[3] - LOST_FIRST_DELAY && edge_count - start < 2000) @(core_step);
      if (last_first[2] <= n[3] - LOST_FIRST_DELAY) fail("bench: carrier 2's first beat is not accepted behind carrier 3's last");
      accepted = last_first[2];
      sent = beats_sent[2] + owed_count[2];
      high = -1;
      while (beats_sent[2] < sent && slot_send_edge[3] < n[3] && edge_count - start < 4000) begin
        @(core_step);
        if (high < 0 && s_gb_ready === 1'b1) high = edge_count;
      end
      passed = beats_sent[2] >= sent ? send_edge[2] : -1;
      passes = list_add(passes, passed - accepted);
      if (passed < 0 && slot_send_edge[3] >= n[3]) begin
        fail($sformatf("carrier 2's first beat, accepted at edge %0d behind carrier 3's waiting last beat, is not sent to its partition before that beat at edge %0d",
                       accepted, slot_send_edge[3]));
      end else if (passed < 0) begin
        fail($sformatf("carrier 2's first beat, accepted at edge %0d behind carrier 3's waiting last beat, is not sent to its partition by edge %0d",
                       accepted, edge_count));
      end else if (passed != accepted + PASS_SEND_EDGES) begin
        fail($sformatf("carrier 2's first beat, accepted at edge %0d behind carrier 3's waiting last beat, is sent to its partition at edge %0d, not %0d",
                       accepted, passed, accepted + PASS_SEND_EDGES));
      end

      while (high < 0 && edge_count - start < 4000) begin
        @(core_step);
        if (s_gb_ready === 1'b1) high = edge_count;
      end
      highs = list_add(highs, high - accepted);
      if (high != accepted + PASS_READY_EDGES) begin
        fail($sformatf("gb_ready is first sampled high again at edge %0d after carrier 2's first beat is accepted behind carrier 3's waiting last beat at edge %0d, not at %0d",
                       high, accepted, accepted + PASS_READY_EDGES));
      end

      // the held beats, carrier 2's slot and the four tables
      wait_held_send(first, n[first]);
      wait_held_send(other, n[other]);
      wait_held_send(3, n[3]);
      foreach (held[j]) sends = list_add(sends, slot_send_edge[held[j]] - released[held[j]]);
      wait_stream_at(stop, 12000);
      start = edge_count;
      while (edge_count - start < TABLE_TIMEOUT) begin
        bit shown;
        shown = 1'b1;
        for (int j = 0; j < 4; j++) shown &= tables_seen[j] >= need[j];
        if (shown) break;
        @(core_step);
      end
      foreach (held[j]) begin
        k = held[j];
        latency = held_table_latency(k, need[k], slot_send_edge[k], "held last beat was sent");
        tables = list_add(tables, latency);
      end
      latency = held_table_latency(2, need[2], last_beat_edge[2], "last beat was accepted");
      tables = list_add(tables, latency);
    end
    drain(8000);
    check_owed();
    $display("carriers 0 and 1 held, carrier 3's last beat waiting at the head: carrier 2's first beat sent %s edges after its acceptance behind it and gb_ready high again after %s, against %0d and %0d; held beats sent %s edges after their releases (carriers 0, 1 and 3 by round); tables of carriers 0, 1, 3 and 2 %s edges after the last send or beat, against %0d; beats sent in order: %s",
             passes, highs, PASS_SEND_EDGES, PASS_READY_EDGES, sends, tables, table_limit(), sent_figures());
  endtask

  // pwr_rst_n[0] first sampled low 4 edges after pwr_iso[0] and both released together
  localparam int RESET_DELAY_EDGES = 4;
  localparam int RESET_HOLD_EDGES = 200;

  // Carrier 0 holds the last two beats of its slot across an isolation as in iso_held_pair, and its partition is
  // then reset. Both beats must be dropped, carrier 2's slot must be accepted during the reset, and carrier 0's
  // next slot, sent with gb_valid high, must find four credits: its first four beats go to the partition at the
  // edges after their acceptance, and no beat reaches a full FIFO. Its table is read against the case's.
  task automatic test_iso_held_reset();
    int c;
    int n;
    int x;
    int stop;
    int start;
    int ends0;
    int low;
    int bound;
    int dropped;
    int first;
    int count;
    int latency0;
    int latency2;
    int need [CARRIERS];
    int sent [4];
    load_case(case_or("workload"));
    foreach (run_cfg0[j]) run_cfg0[j] = CFG0_RESET;
    run_cfg0[0] = case_cfg0[0][0];
    run_cfg0[2] = LOST_SHORT_CFG0;
    runs = 0;
    add_run(0, slot_beats(run_cfg0[0]));
    add_run(2, slot_beats(LOST_SHORT_CFG0));
    add_run(0, slot_beats(run_cfg0[0]));
    make_run_case(0, 8'h01);
    c = cases - 1;
    edge_limit = 30000;
    power_up();
    read_identity();
    watch_held(8'h05, 8'h01);
    reg_write_word(8'h08, case_cfg1[0][0]);
    reg_write_word(8'h00, run_cfg0[0]);
    reg_write_word(8'h02, LOST_SHORT_CFG0);
    req_mode = REQ_STREAM;
    need[2] = tables_seen[2] + 1;
    iso_after_carrier = 0;
    iso_after_delay = 1;
    iso_after_length = 4 * TABLE_TIMEOUT;
    segment_case[0] = c;
    segments = 1;
    stop = run_start[2];
    stream_stop_beat = stop;
    play_segments();
    start = edge_count;
    while (iso_after_delay != 0 && edge_count - start < 12000) @(core_step);
    if (iso_after_delay != 0) fail("bench: carrier 0 completes no slot in step");
    ends0 = iso_after_slot_edge;
    n = iso_on_at[0];
    x = n + RESET_DELAY_EDGES;
    rst_on_at[0] = x;
    rst_off_at[0] = x + RESET_HOLD_EDGES;
    iso_off_at[0] = x + RESET_HOLD_EDGES;
    dropped = owed_dropped[0];

    // carrier 2's slot during the isolation and reset
    count_ready_low(ends0, low);
    bound = n + HOLD_READY_EDGES - ends0 - 1;
    if (low > bound) begin
      fail($sformatf("gb_ready stays 0 for %0d edges after carrier 0's last beat at edge %0d, beyond the limit of %0d (pwr_iso[0] first sampled at edge %0d)",
                     low, ends0, bound, n));
    end
    wait_stream_at(stop, 12000);
    if (last_beat_edge[2] >= iso_off_at[0]) begin
      fail($sformatf("carrier 2's last beat is accepted at edge %0d, %0d edges after carrier 0's reset and isolation end at edge %0d, so its slot waited behind carrier 0's held beats",
                     last_beat_edge[2], last_beat_edge[2] - iso_off_at[0], iso_off_at[0]));
    end

    // carrier 0's held beats dropped, and no beat sent to it until its next slot
    while (edge_count < iso_off_at[0] + 12) @(core_step);
    dropped = owed_dropped[0] - dropped;
    if (dropped != 2) fail($sformatf("bench: pwr_rst_n[0] finds %0d beats owed to carrier 0's partition, not its two held beats", dropped));
    if (send_edge[0] >= n) begin
      fail($sformatf("carrier 0's partition is sent a beat at edge %0d, after pwr_iso[0] at edge %0d and before its next slot", send_edge[0], n));
    end

    // carrier 0's next slot from four credits
    count = beats_sent[0];
    need[0] = tables_seen[0] + 1;
    burst_watch = 4;
    stream_stop_beat = -1;
    start = edge_count;
    while (beats_sent[0] < count + 4 && edge_count - start < 1000) begin
      @(core_step);
      if (beats_sent[0] > count && beats_sent[0] <= count + 4 && s_bc_target[0] === 1'b1) sent[beats_sent[0] - count - 1] = send_edge[0];
    end
    first = last_first[0];
    if (beats_sent[0] < count + 4) fail("carrier 0's partition is not sent four beats of its next slot within 1000 edges");
    else if (sent[0] != first + 1 || sent[3] != first + 4) begin
      fail($sformatf("carrier 0's first four beats after pwr_rst_n[0] are sent at edges %0d, %0d, %0d and %0d, not at %0d to %0d, the edges after their acceptance from edge %0d: carrier 0 holds fewer than four credits",
                     sent[0], sent[1], sent[2], sent[3], first + 1, first + 4, first));
    end
    wait_stream_at(case_beats[c], 12000);
    start = edge_count;
    while ((tables_seen[0] < need[0] || tables_seen[2] < need[2]) && edge_count - start < TABLE_TIMEOUT) @(core_step);
    latency2 = held_table_latency(2, need[2], last_beat_edge[2], "last beat was accepted");
    latency0 = held_table_latency(0, need[0], last_beat_edge[0], "last beat was accepted");
    drain(8000);
    check_owed();
    $display("pwr_rst_n[0] %0d edges after pwr_iso[0], which held carrier 0's last two beats: %0d beats dropped; gb_ready low for %0d edges after carrier 0's last beat, against %0d; carrier 2's slot ends %0d edges before the release, its table %0d edges after its last beat; carrier 0's next four beats sent %0d to %0d edges after the first was accepted, its table %0d edges after its last beat, against %0d; beats sent in order: %s",
             RESET_DELAY_EDGES, dropped, low, bound, iso_off_at[0] - last_beat_edge[2], latency2, sent[0] - first, sent[3] - first, latency0,
             table_limit(), sent_figures());
  endtask

  // tables behind a beat that holds the bus

  localparam int TAKEN_ROUNDS = 6;
  localparam int TAKEN_BEATS = 100;
  localparam int TAKEN_ISO_EDGES = 300;
  localparam int TAKEN_RELEASE_GAP = 50;

  // pwr_iso[1] is first sampled two edges after carrier 1's last beat, before the beat ahead of it has found a
  // credit, so that both skid entries still hold carrier 1's beats
  localparam int TAKEN_ISO_LEAD = 2;

  // Carrier 1 sends the first 100 beats of a slot alone with gb_valid high and is isolated alone while two of them
  // wait for credits, which takes both held entries. Carrier 2 sends eleven beats of its slot, then carrier 0 a whole
  // slot with gb_valid high, and carrier 2's last beat is offered right behind carrier 0's last. pwr_iso[0] alone is
  // first sampled 10 to 12 edges after carrier 0's last beat and held 300 edges, and pwr_iso[1] is released 50 edges
  // after it. Carrier 2, never isolated, must show every table within the table latency of its last beat. Carrier 0's
  // last beat follows the held-beat rules, and no beat of carrier 0 or 1 may be lost. The rest of carrier 1's slot is
  // sent out of step before the next round.
  task automatic test_held_entries_taken();
    int c;
    int r;
    int n0;
    int n1;
    int stop;
    int start;
    int low;
    int low_longest;
    int latency;
    int ends [CARRIERS];
    int need [CARRIERS];
    string waiting;
    string behind;
    string lows;
    string tables2;
    string tables0;
    string sends0;
    string sends1;
    load_case(case_or("workload"));
    foreach (run_cfg0[j]) run_cfg0[j] = CFG0_RESET;
    run_cfg0[0] = CREDIT_CFG0;
    run_cfg0[1] = CREDIT_CFG0;
    run_cfg0[2] = LOST_SHORT_CFG0;
    runs = 0;
    for (int i = 0; i < TAKEN_ROUNDS; i++) begin
      add_run(1, TAKEN_BEATS);
      add_run(2, slot_beats(LOST_SHORT_CFG0) - 1);
      add_run(0, slot_beats(CREDIT_CFG0));
      add_run(2, 1);
      add_run(1, slot_beats(CREDIT_CFG0) - TAKEN_BEATS);
    end
    make_run_case(0);
    c = cases - 1;
    edge_limit = 60000;
    power_up();
    read_identity();
    watch_held(8'h07, 8'h03);
    reg_write_word(8'h00, CREDIT_CFG0);
    reg_write_word(8'h01, CREDIT_CFG0);
    reg_write_word(8'h02, LOST_SHORT_CFG0);
    latency_judged[2] = 1'b1;
    iso_after_carrier = 0;
    iso_after_length = TAKEN_ISO_EDGES;
    segment_case[0] = c;
    segments = 1;
    low_longest = 0;
    waiting = "";
    behind = "";
    lows = "";
    tables2 = "";
    tables0 = "";
    sends0 = "";
    sends1 = "";

    for (int i = 0; i < TAKEN_ROUNDS; i++) begin
      r = 5 * i;

      // slots of the length that the interface requires
      while (edge_count < last_first[0] + table_limit() || edge_count < last_first[1] + table_limit() ||
             edge_count < last_first[2] + table_limit() || edge_count < last_beat_edge[0] + table_limit() ||
             edge_count < last_beat_edge[2] + table_limit() || edge_count < iso_off_at[1] + 2 * SETTLE_EDGES) begin
        @(core_step);
      end
      need[0] = tables_seen[0] + 1;
      need[2] = tables_seen[2] + 1;

      // carrier 1 alone, then isolated with beats waiting
      stream_stop_beat = run_start[r + 1];
      if (i == 0) play_segments();
      wait_stream_at(run_start[r + 1], 12000);
      n1 = last_beat_edge[1] + TAKEN_ISO_LEAD;
      iso_on_at[1] = n1;
      iso_off_at[1] = n1 + 4 * TABLE_TIMEOUT;
      while (edge_count < n1 + 1) @(core_step);
      if (owed_count[1] == 0) fail($sformatf("bench: no accepted beat of carrier 1 waits to be sent when pwr_iso[1] is first sampled at edge %0d", n1));
      waiting = list_add(waiting, owed_count[1]);

      // carrier 2's first beats, carrier 0's slot and carrier 2's last beat
      iso_after_delay = LOST_FIRST_DELAY + i % 3;
      stop = run_start[r + 4];
      stream_stop_beat = stop;
      start = edge_count;
      while (iso_after_delay != 0 && edge_count - start < 12000) @(core_step);
      if (iso_after_delay != 0) fail("bench: carrier 0 completes no slot in step");
      ends[0] = iso_after_slot_edge;
      n0 = iso_on_at[0];
      iso_off_at[1] = iso_off_at[0] + TAKEN_RELEASE_GAP;
      latency_note[2] = $sformatf(", behind carrier 0's last beat at edge %0d, pwr_iso[0] first sampled %0d edges after it with carrier 1's beats held",
                                  ends[0], n0 - ends[0]);
      wait_stream_at(stop, 12000);
      ends[2] = last_beat_edge[2];
      behind = list_add(behind, ends[2] - ends[0]);
      count_ready_low(ends[2], low);
      lows = list_add(lows, low);
      if (low > low_longest) low_longest = low;

      // carrier 2's table, then carrier 0's by the rule for its last beat
      start = edge_count;
      while ((tables_seen[0] < need[0] || tables_seen[2] < need[2]) && edge_count - start < TABLE_TIMEOUT) @(core_step);
      if (tables_seen[2] < need[2]) fail($sformatf("carrier 2 shows no table for its slot whose last beat was accepted at edge %0d", ends[2]));
      tables2 = list_add(tables2, table_latency_last[2]);
      if (slot_send_edge[0] >= ends[0] && slot_send_edge[0] <= n0 + 1) begin
        sends0 = list_add(sends0, slot_send_edge[0] - n0);
        latency = held_table_latency(0, need[0], ends[0], "last beat was accepted");
      end else begin
        wait_held_send(0, n0);
        sends0 = list_add(sends0, slot_send_edge[0] - iso_off_at[0]);
        latency = held_table_latency(0, need[0], slot_send_edge[0], "held last beat was sent");
      end
      tables0 = list_add(tables0, latency);

      // carrier 1's held beats reach its partition after its release
      while (edge_count < iso_off_at[1] + TAKEN_RELEASE_GAP) @(core_step);
      check_owed();
      sends1 = list_add(sends1, send_edge[1] - iso_off_at[1]);
      if (trace) $display("edge %0d: pwr_iso[1] from edge %0d, carrier 0's last beat at edge %0d, pwr_iso[0] from edge %0d to %0d, carrier 2's last beat at edge %0d, gb_ready low for %0d edges",
                          edge_count, n1, ends[0], n0, iso_off_at[0] - 1, ends[2], low);
      if (i + 1 == TAKEN_ROUNDS) stream_stop_beat = -1;
    end
    drain(8000);
    check_owed();
    $display("carrier 1 isolated with %s beats waiting, pwr_iso[0] first sampled 10 to 12 edges after carrier 0's last beat: carrier 2's last beat %s edges behind it; gb_ready low for %s edges after carrier 2's last beat, longest %0d; carrier 2's tables %s edges after their last beats, against %0d; carrier 0's last beat sent %s edges after its release and its tables %s edges after that; carrier 1's held beats sent by %s edges after its release; beats sent in order: %s",
             waiting, behind, lows, low_longest, tables2, table_limit(), sends0, tables0, sends1, sent_figures());
  endtask

  // S = 1, P0 = P1 = 1, N = 48: 24 beats
  localparam logic [31:0] BOUNDARY_SHORT_CFG0 = 32'h0830_1111;
  localparam int BOUNDARY_ROUNDS = 6;

  // the beats of a new slot that the ring and the FIFO take before one waits for a credit (Rosewood-CLIE plan,
  // section Slot boundaries)
  localparam int BOUNDARY_LEAD = 16;

  // Carrier 2 sends 23 beats of its slot. Carrier 0, at four groups, then sends alone with gb_valid high through the
  // end of its slot and 16 beats into the next, and carrier 2's last beat is offered right behind the 16th. No
  // carrier is isolated or reset, so every table of both carriers must show within the table latency of its slot's
  // last beat.
  task automatic test_boundary_hold();
    int c;
    int r;
    int stop;
    int start;
    int low;
    int low_longest;
    int slot_end0;
    int need [CARRIERS];
    string behind;
    string lows;
    string tables2;
    string tables0;
    load_case(case_or("workload"));
    foreach (run_cfg0[j]) run_cfg0[j] = CFG0_RESET;
    run_cfg0[0] = CREDIT_CFG0;
    run_cfg0[2] = BOUNDARY_SHORT_CFG0;
    runs = 0;
    for (int i = 0; i < BOUNDARY_ROUNDS; i++) begin
      add_run(2, slot_beats(BOUNDARY_SHORT_CFG0) - 1);
      add_run(0, slot_beats(CREDIT_CFG0) - (i == 0 ? 0 : BOUNDARY_LEAD));
      add_run(0, BOUNDARY_LEAD);
      add_run(2, 1);
    end
    make_run_case(0);
    c = cases - 1;
    edge_limit = 50000;
    power_up();
    read_identity();
    reg_write_word(8'h00, CREDIT_CFG0);
    reg_write_word(8'h02, BOUNDARY_SHORT_CFG0);
    latency_judged[0] = 1'b1;
    latency_judged[2] = 1'b1;
    latency_note[2] = ", behind carrier 0's 16th beat of a new slot";
    segment_case[0] = c;
    segments = 1;
    slot_end0 = -table_limit();
    low_longest = 0;
    behind = "";
    lows = "";
    tables2 = "";
    tables0 = "";

    for (int i = 0; i < BOUNDARY_ROUNDS; i++) begin
      r = 4 * i;

      // Carrier 0 resumes its slot here, so the first beat of its last symbol is held back as well. Each carrier's
      // slot rule is met before the round starts.
      while (edge_count < last_first[2] + table_limit() || edge_count < last_beat_edge[2] + table_limit() ||
             edge_count < slot_end0 + table_limit()) begin
        @(core_step);
      end
      need[0] = tables_seen[0] + 1;
      need[2] = tables_seen[2] + 1;

      stop = i + 1 < BOUNDARY_ROUNDS ? run_start[r + 4] : case_beats[c];
      stream_stop_beat = i + 1 < BOUNDARY_ROUNDS ? stop : -1;
      if (i == 0) play_segments();
      wait_stream_at(stop, 12000);
      behind = list_add(behind, last_beat_edge[2] - last_beat_edge[0]);
      count_ready_low(last_beat_edge[2], low);
      lows = list_add(lows, low);
      if (low > low_longest) low_longest = low;

      start = edge_count;
      while ((tables_seen[0] < need[0] || tables_seen[2] < need[2]) && edge_count - start < TABLE_TIMEOUT) @(core_step);
      if (tables_seen[2] < need[2]) fail($sformatf("carrier 2 shows no table for its slot whose last beat was accepted at edge %0d", last_beat_edge[2]));
      if (tables_seen[0] < need[0]) fail("carrier 0 shows no table for the slot that it closed");
      slot_end0 = shown_edge[0] - table_latency_last[0];
      tables2 = list_add(tables2, table_latency_last[2]);
      tables0 = list_add(tables0, table_latency_last[0]);
      if (trace) $display("edge %0d: carrier 0's slot ends at edge %0d, its 16th beat after at %0d, carrier 2's last beat at %0d, gb_ready low for %0d edges",
                          edge_count, slot_end0, last_beat_edge[0], last_beat_edge[2], low);
    end
    drain(8000);
    $display("carrier 0 at N = 4 with gb_valid high across its slot boundaries: carrier 2's last beat %s edges behind carrier 0's 16th beat of the next slot; gb_ready low for %s edges after it, longest %0d; tables of carrier 2 %s and of carrier 0 %s edges after their last beats, against %0d",
             behind, lows, low_longest, tables2, tables0, table_limit());
  endtask

  // S = 3, P0 = P1 = 6, at 4 and at 48 groups
  localparam logic [31:0] RATE_FEW_CFG0 = 32'h0804_6631;
  localparam logic [31:0] RATE_CFG0 = 32'h0830_6631;
  localparam int RATE_SLOTS = 3;
  localparam int RATE_IDLE_EVERY = 5;

  // The source's rate over eight carriers: gb_valid high in four edges of five and tags in rotation, so each carrier
  // sends one beat in 10 cycles. Carrier 0, at four groups, starts 16 beats ahead, so that carrier 1's last beat of
  // each slot is accepted right after carrier 0's 16th beat of its next slot. Carriers 1 to 7 send three slots and
  // carrier 0 three and 16 beats, which covers three of carrier 0's boundaries. Every table of every carrier must
  // show within the table latency of its slot's last beat.
  task automatic test_boundary_rate();
    int c;
    int low;
    int slot;
    int hold [RATE_SLOTS + 2];
    string holds;
    string longest;
    string tables1;
    load_case(case_or("workload"));
    run_cfg0[0] = RATE_FEW_CFG0;
    for (int k = 1; k < CARRIERS; k++) run_cfg0[k] = RATE_CFG0;
    runs = 0;
    add_run(0, BOUNDARY_LEAD);
    for (int b = 0; b < RATE_SLOTS * slot_beats(RATE_CFG0); b++) begin
      for (int k = 0; k < CARRIERS; k++) add_run(k, 1);
    end
    make_run_case(0);
    c = cases - 1;
    edge_limit = 40000;
    power_up();
    read_identity();
    for (int k = 0; k < CARRIERS; k++) reg_write_word(8'(k), run_cfg0[k]);
    foreach (latency_judged[k]) latency_judged[k] = 1'b1;
    latency_note[1] = ", behind carrier 0's 16th beat of a new slot";
    idle_every = RATE_IDLE_EVERY;
    foreach (hold[j]) hold[j] = 0;
    segment_case[0] = c;
    segments = 1;
    stream_stop_beat = -1;
    play_segments();

    // longest gb_ready low in each of carrier 0's slots
    low = 0;
    while (!stream_done()) begin
      @(core_step);
      low = s_gb_ready === 1'b1 ? 0 : low + 1;
      slot = slots_started[0] < RATE_SLOTS + 2 ? slots_started[0] : RATE_SLOTS + 1;
      if (low > hold[slot]) hold[slot] = low;
    end
    drain(8000);

    if (slots_started[0] < RATE_SLOTS + 1) fail($sformatf("bench: carrier 0 starts %0d slots, too few to cross %0d boundaries", slots_started[0], RATE_SLOTS));
    for (int k = 0; k < CARRIERS; k++) begin
      if (judged_count[k] != RATE_SLOTS) fail($sformatf("carrier %0d shows %0d tables, not %0d", k, judged_count[k], RATE_SLOTS));
    end
    holds = "";
    for (int s = 2; s <= RATE_SLOTS + 1; s++) holds = list_add(holds, hold[s]);
    tables1 = "";
    for (int s = 0; s < RATE_SLOTS; s++) tables1 = list_add(tables1, judged_latency[1][s]);
    longest = "";
    for (int k = 0; k < CARRIERS; k++) begin
      low = 0;
      for (int s = 0; s < RATE_SLOTS; s++) if (judged_latency[k][s] > low) low = judged_latency[k][s];
      longest = list_add(longest, low);
    end
    $display("eight carriers at one beat in 10 cycles, carrier 0 at N = 4 and 16 beats ahead: gb_ready low for %s edges after carrier 0's slot boundaries, %0d before them; carrier 1's tables %s edges after their last beats; longest of carriers 0 to 7 %s, against %0d",
             holds, hold[1], tables1, longest, table_limit());
  endtask

  task automatic test_burst_events(input int kind);
    bit busy;
    string pin;
    string counts;
    pin = kind == EVENT_RESET ? "pwr_rst_n" : "pwr_iso";
    load_case(case_or("reset"));
    edge_limit = 60000;
    req_mode = REQ_STREAM;
    // offsets 0 to 15 run from the acceptance to the last beat of the burst, and each is placed on one carrier
    for (int k = 0; k < CARRIERS; k++) begin
      for (int j = 0; j < 2; j++) begin
        ev_kind[k][j] = kind;
        ev_offset[k][j] = k + CARRIERS * j;
      end
      ev_total[k] = 2;
    end
    start_tables(0);
    stream_repeat = 1'b1;
    start_stream(0, -1, 1);
    do begin
      @(core_step);
      busy = 1'b0;
      for (int k = 0; k < CARRIERS; k++) busy |= ev_next[k] < ev_total[k] || ev_state[k] != 0;
    end while (busy);
    stream_repeat = 1'b0;
    drain(20000);
    counts = "";
    for (int d = 0; d <= LATENCY_LIMIT + 8; d++) counts = {counts, $sformatf(" %0d", event_hit[kind][d])};
    $display("%s landed at edges 0 to %0d after an accepted request:%s", pin, LATENCY_LIMIT + 8, counts);
    for (int d = 0; d <= LATENCY_LIMIT + 8; d++) begin
      if (event_hit[kind][d] == 0) fail($sformatf("no %s landed %0d edges after a request was accepted", pin, d));
    end
  endtask

  // rst_core_n placed at an offset in edges from the rise of a register request
  task automatic reg_access_core_cut(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int offset,
                                     output logic [31:0] rdata);
    if (offset >= 0) begin
      fork
        reg_access(write, addr, wdata, rdata);
        begin
          wait (reg_req === 1'b1);
          core_reset(edge_count + 2 + offset, 32);
        end
      join
    end else begin
      fork
        core_reset(edge_count + 2, 32);
        begin
          wait_edges(2 - offset);
          reg_access(write, addr, wdata, rdata);
        end
      join
    end
    while (!rst_core_n) @(core_step);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    int taken;
    load_case(case_or("reset"));
    load_case("align");
    edge_limit = 220000;
    power_up();
    read_identity();

    // a read and a write cut by rst_core_n at every edge of the transfer
    // A write that survived leaves a value of its own for the next read, which then needs no write before it.
    taken = 0;
    first = CFG1_RESET;
    for (int offset = -30; offset <= 130; offset += sweep_step) begin
      second = {4'h0, 12'h3C3, 4'h0, 12'(offset + 100)};
      if (first === CFG1_RESET) begin
        first = {4'h0, 12'hA5A, 4'h0, 12'(offset + 100)};
        reg_write_word(8'h0A, first);
      end
      reg_access_core_cut(1'b0, 8'h0A, '0, offset, data);
      if (data !== first && data !== CFG1_RESET) fail($sformatf("read cut by rst_core_n at %0d returns %h", offset, data));
      reg_access_core_cut(1'b1, 8'h0A, second, offset, data);
      reg_read_word(8'h0A, data);
      if (data !== second && data !== CFG1_RESET) fail($sformatf("write cut by rst_core_n at %0d leaves %h", offset, data));
      if (data === second) taken++;
      first = data === second ? second : CFG1_RESET;
    end
    $display("writes that survived rst_core_n: %0d", taken);
    for (int k = 0; k < CARRIERS; k++) begin
      if (k != 2) reg_expect(8'h08 + 8'(k), CFG1_RESET, '1, "configuration after rst_core_n");
      reg_expect(8'(k), CFG0_RESET, '1, "configuration after rst_core_n");
    end

    // traffic from a random state, then rst_core_n at its minimum length
    program_case(0);
    stall_percent = 25;
    req_mode = REQ_RANDOM;
    reads_required = 1'b0;
    stream_repeat = 1'b1;
    start_stream(0, -1, 1);
    wait_first_tables();
    random_register_reads($urandom_range(6, 1));
    wait_edges($urandom_range(600));
    stall_percent = 0;
    wait_edges(2);
    fork
      core_reset(edge_count + 2, 32);
      begin
        while (rst_core_n) @(core_step);
        wait_edges(4);
        reg_write_word(8'h08, 32'h0123_0456);
      end
    join
    reg_expect(8'h08, 32'h0123_0456, '1, "write raised during rst_core_n");

    // a second reset realigns the stream, and a write follows at once
    stream_hold = 1'b1;
    stream_repeat = 1'b0;
    while (gb_valid) @(core_step);
    stream_rewind = 1'b1;
    core_reset(edge_count + 2, 32);
    req_mode = REQ_STREAM;
    reads_required = 1'b1;
    program_case(0);
    start_stream(0, -1, 1);
    drain(20000);
    test_align(1);
  endtask

  // The site's slots start at the release of rst_core_n while the registers hold their reset values. Its
  // configuration is written during the first slot, and the case's CARRIER_ALIGN writes follow.
  task automatic test_align(input int c);
    int started [CARRIERS];
    bit sends [CARRIERS];
    int made;
    made = aligns_made;
    foreach (sends[k]) sends[k] = 1'b0;
    for (int i = case_base[c]; i < case_base[c] + case_beats[c]; i++) sends[int'(beat_mem[i][258:256])] = 1'b1;
    stream_hold = 1'b1;
    while (gb_valid) @(core_step);
    core_reset(edge_count + 2, 32);
    req_mode = REQ_STREAM;
    foreach (started[k]) started[k] = slots_started[k];
    start_stream(c, -1, 1);
    for (int k = 0; k < CARRIERS; k++) begin
      while (sends[k] && slots_started[k] == started[k] && bad_case != "first_slot") @(core_step);
    end
    for (int k = 0; k < CARRIERS; k++) begin
      if (!sends[k]) continue;
      if (slots_started[k] - started[k] != 1 || pos[k] == 0) fail($sformatf("bench: carrier %0d is not in its first slot", k));
      reg_write_word(8'h08 + 8'(k), case_cfg1[c][k]);
      reg_write_word(8'(k), case_cfg0[c][k]);
    end
    for (int k = 0; k < CARRIERS; k++) begin
      if (sends[k] && slots_started[k] - started[k] != 1) begin
        fail($sformatf("bench: carrier %0d left its first slot before it was configured", k));
      end
    end
    drain(60000);
    if (aligns_made - made != case_aligns[c]) begin
      fail($sformatf("bench: %0d of %0d CARRIER_ALIGN writes made", aligns_made - made, case_aligns[c]));
    end
    for (int k = 0; k < CARRIERS; k++) check_table_count(k, case_slots[c][k]);
  endtask

  // rst_reg_n at a clk_reg edge of a transfer; the master drops its request one edge later

  task automatic reg_cut_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int cut, input bit with_core,
                                  output bit acked, output logic [31:0] rdata);
    int at;
    acked = 1'b0;
    rdata = '0;
    @(posedge clk_reg);
    reg_write <= #(REG_DELAY) write;
    reg_addr <= #(REG_DELAY) addr;
    reg_wdata <= #(REG_DELAY) wdata;
    reg_req <= #(REG_DELAY) 1'b1;
    for (int n = 0; n < cut; n++) begin
      @(posedge clk_reg);
      if (s_reg_ack === 1'b1 && !acked) begin
        acked = 1'b1;
        rdata = s_reg_rdata;
        reg_req <= #(REG_DELAY) 1'b0;
      end
    end
    rst_reg_n <= #(REG_DELAY) 1'b0;
    if (with_core) begin
      at = edge_count + 2;
      core_on_at = at;
      core_off_at = at + 32;
      for (int k = 0; k < CARRIERS; k++) partition_reset(k, at, 32);
    end
    @(posedge clk_reg);
    reg_req <= #(REG_DELAY) 1'b0;
    repeat (3) @(posedge clk_reg);
    rst_reg_n <= #(REG_DELAY) 1'b1;
    reg_start_now = 1'b1;
  endtask

  task automatic test_reg_reset();
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0] addr;
    bit acked;
    int k;
    load_case(case_or("reset"));
    edge_limit = 30000;
    req_mode = REQ_STREAM;
    start_tables(0);
    start_stream(0, -1, 2);
    wait_first_tables();

    // the decays are unused with two guard PRBs per edge, so these writes leave the tables alone
    for (int cut = 0; cut <= 11; cut++) begin
      for (int write = 1; write >= 0; write--) begin
        k = cut % CARRIERS;
        addr = 8'h08 + 8'(k);
        old = cfg1_now[k];
        value = ($urandom() & CFG1_MASK) ^ 32'h0000_0001;
        if (value == old) value = value ^ 32'h0000_0002;
        reg_cut_transfer(write[0], addr, value, cut, 1'b0, acked, data);
        reg_read_word(addr, data);
        if (write) begin
          if (acked && data !== value) fail($sformatf("acknowledged write cut by rst_reg_n at %0d is lost", cut));
          if (data !== value && data !== old) fail($sformatf("write cut by rst_reg_n at %0d leaves %h", cut, data));
        end else if (data !== old) begin
          fail($sformatf("read cut by rst_reg_n at %0d changed the register to %h", cut, data));
        end
        cfg1_now[k] = data;
        reg_expect(8'h08 + 8'((k + 1) % CARRIERS), cfg1_now[(k + 1) % CARRIERS], '1, "neighbour after rst_reg_n");
        reg_expect(8'(k), cfg0_now[k], '1, "configuration after rst_reg_n");
      end
    end
    drain(20000);
  endtask

  task automatic test_resets();
    bit acked;
    logic [31:0] data;
    logic [31:0] value;
    load_case(case_or("reset"));
    edge_limit = 40000;
    start_tables(0);
    stall_percent = 30;
    req_mode = REQ_RANDOM;
    reads_required = 1'b0;
    stream_repeat = 1'b1;
    start_stream(0, -1, 1);
    wait_first_tables();
    random_register_reads($urandom_range(8, 2));
    wait_edges($urandom_range(800));
    stall_percent = 0;
    wait_edges(2);

    // all three resets at their minimum lengths, during a register write
    reg_cut_transfer(1'b1, 8'h09, 32'h0345_0678, $urandom_range(6, 1), 1'b1, acked, data);
    reg_expect(ADDR_ID, {28'h434_C491, 4'(lanes)}, '1, "first read after the resets");
    reg_read_word(8'h09, data);
    if (data !== CFG1_RESET && data !== 32'h0345_0678) fail($sformatf("CFG1[1] reads %h after the resets", data));
    cfg1_now[1] = data;
    for (int k = 0; k < CARRIERS; k++) reg_expect(8'(k), CFG0_RESET, '1, "configuration after the resets");

    // all three resets again at every clk_reg edge of a write and of a read
    for (int cut = 0; cut <= 11; cut++) begin
      for (int write = 1; write >= 0; write--) begin
        value = 32'h0345_0678 ^ 32'(cut);
        reg_cut_transfer(write[0], 8'h09, value, cut, 1'b1, acked, data);
        reg_read_word(8'h09, data);
        if (data !== CFG1_RESET && !(write && data === value)) begin
          fail($sformatf("%s cut by the resets at %0d leaves CFG1[1] at %h", write ? "write" : "read", cut, data));
        end
        cfg1_now[1] = data;
      end
    end

    stream_hold = 1'b1;
    stream_repeat = 1'b0;
    while (gb_valid) @(core_step);
    stream_rewind = 1'b1;
    core_reset(edge_count + 2, 32);
    req_mode = REQ_STREAM;
    reads_required = 1'b1;
    program_case(0);
    start_stream(0, -1, 1);
    drain(20000);
  endtask

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("case_root=%s", case_root));
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("bad=%s", bad_case));
    trace = $test$plusargs("trace");
    if (bad_case == "core_idle") core_idle_edges = 0;
    void'($urandom(seed));
    if (test_name == "workload") test_workload();
    else if (test_name == "r2_fullscale") test_fullscale();
    else if (test_name == "r13_r14_edges") test_edges();
    else if (test_name == "registers") test_registers();
    else if (test_name == "r9_swap") test_swap();
    else if (test_name == "r3_partition") test_partition();
    else if (test_name == "r4_reset") test_burst_events(EVENT_RESET);
    else if (test_name == "r4_iso") test_burst_events(EVENT_ISO);
    else if (test_name == "core_reset") test_core_reset();
    else if (test_name == "reg_reset") test_reg_reset();
    else if (test_name == "resets") test_resets();
    else if (test_name == "power_cycle") test_power_cycle();
    else if (test_name == "iso_release") test_iso_release();
    else if (test_name == "core_reset_bursts") test_core_reset_bursts();
    else if (test_name == "guard_skid") test_guard_skid();
    else if (test_name == "iso_credits") test_iso_credits();
    else if (test_name == "iso_lost_credits") test_iso_lost_credits();
    else if (test_name == "iso_held_long") test_iso_held_long();
    else if (test_name == "iso_held_pair") test_iso_held_pair();
    else if (test_name == "iso_held_third") test_iso_held_third();
    else if (test_name == "iso_held_reset") test_iso_held_reset();
    else if (test_name == "held_entries_taken") test_held_entries_taken();
    else if (test_name == "boundary_hold") test_boundary_hold();
    else if (test_name == "boundary_rate") test_boundary_rate();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
