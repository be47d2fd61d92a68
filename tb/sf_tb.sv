// Snoop filter testbench

`timescale 1ns/1ps

module sf_tb;

  import sf_pkg::*;
  import sf_ref_model::*;

  localparam int LINKS = 2;
  localparam int QUEUES = 4;
  localparam int CHANNELS = 3;
  localparam int HA = 2;
  localparam int KEYS = SLICES * SETS;
  localparam int MAX_ERRORS = 8;
  localparam int RECEIVER_DEPTH = 8;

  // Initialization takes 256 update slots, and no request credit comes back before it ends
  localparam int INIT_CYCLES = 512;

  // Probe and home-agent credits count from the fourth cycle after rst_n is sampled high
  localparam int CREDIT_START = 4;

  // A configuration write is in use on the clk side within this many pclk cycles
  localparam int CONFIG_PCLK = 20;

  // Error counts and STATUS may lag by up to 64 pclk cycles
  localparam int SNAPSHOT_PCLK = 66;

  // The victim copy reaches T1 within this many cycles of the evicting lookup's first output
  localparam int HOLD_MARGIN = 6;

  localparam logic [31:0] INJECT_FIELDS = 32'h0003_7F7F;
  localparam logic [31:0] MASK_FIELDS = ((32'd1 << WAYS) - 32'd1) & ~32'd1;

  typedef enum int {
    GEN_NONE,
    GEN_WORKLOAD,
    GEN_MISS,
    GEN_SAME,
    GEN_RANDOM
  } gen_mode_t;

  typedef struct {
    logic [63:0] flit;
    bit back_to_back;
    bit measure;
  } tx_t;

  typedef struct {
    int id;
    int set;
  } flight_t;

  typedef struct {
    out_kind_t kind;
    logic [79:0] flit;
    int id;
    longint seq;
    logic [LINE_W-1:0] line;
    longint queued_cycle;
    longint sent_cycle;
  } expect_t;

  typedef struct {
    longint sent_cycle;
    int link;
    int cls;
    int slice;
    int set;
    logic [LINE_W-1:0] line;
    int outputs_left;
    bit seen;
    bit measure;
    bit allocates;
    int binv_key;
  } info_t;

  typedef struct {
    longint due;
    logic [63:0] flit;
    int group;
  } response_t;

  // Pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic req_valid[LINKS];
  logic [63:0] req_flit[LINKS];
  logic req_credit[LINKS];
  logic rsp_credit[LINKS];
  logic probe_valid[2];
  logic [79:0] probe_flit[2];
  logic channel_credit[CHANNELS];
  logic ha_valid;
  logic [63:0] ha_flit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  snoop_filter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .req0_valid     (req_valid[0]),
    .req0_flit      (req_flit[0]),
    .req0_credit    (req_credit[0]),
    .req0_rsp_credit(rsp_credit[0]),
    .req1_valid     (req_valid[1]),
    .req1_flit      (req_flit[1]),
    .req1_credit    (req_credit[1]),
    .req1_rsp_credit(rsp_credit[1]),
    .probe0_valid   (probe_valid[0]),
    .probe0_flit    (probe_flit[0]),
    .probe0_credit  (channel_credit[0]),
    .probe1_valid   (probe_valid[1]),
    .probe1_flit    (probe_flit[1]),
    .probe1_credit  (channel_credit[1]),
    .ha_valid       (ha_valid),
    .ha_flit        (ha_flit),
    .ha_credit      (channel_credit[HA]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string test_name;
  int seed;
  longint unsigned rng;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  bit clocks_on = 1'b0;
  longint cycle = 0;
  int error_count;
  bit run_done = 1'b0;
  longint cycle_limit;
  sf_model model;

  // Request links
  int held[LINKS][2];
  longint credits_seen[LINKS][2];
  longint last_req_credit_cycle;
  bit disabled_check;
  tx_t tx_q[LINKS][2][$];
  tx_t directed[$];
  flight_t flight[QUEUES][SLICES][$];
  int inflight[SLICES][SETS][QUEUES];
  int rsp_waiting[SLICES][SETS];
  logic [7:0] txn_next[LINKS];
  int next_id;
  longint next_seq;
  info_t info[int];
  int alloc_inflight;
  bit track_ids;
  int track_class;
  int tracked_ids[$];

  // Expected outputs by slice and set
  expect_t exp_fwd[KEYS][$];
  expect_t exp_binv[KEYS][$];
  expect_t exp_ha[KEYS][$];
  int exp_total;

  // Receivers
  int recv_cap[CHANNELS];
  int recv_pending[CHANNELS];
  longint recv_granted[CHANNELS];
  longint recv_count[CHANNELS];
  bit recv_starve[CHANNELS];
  bit random_stalls;
  longint credit_start_cycle;

  // Core behaviour
  response_t rsp_sched[$];
  bit rsp_hold[2];
  int rsp_group[logic [LINE_W-1:0]];
  int drop_line[logic [LINE_W-1:0]];
  int pmiss_percent;
  int pwb_percent;
  int rsp_delay;

  // Waits of the test sequence
  bit quiet_wait;
  bit quiet_outputs_only;
  longint quiet_deadline;
  int quiet_tail;
  bit credit_wait;
  longint credit_deadline;

  // APB requests of the test sequence
  bit apb_go;
  bit apb_write_request;
  logic [11:0] apb_addr_request;
  logic [31:0] apb_wdata_request;
  logic [31:0] apb_rdata_response;

  // Resets
  bit rst_request;
  longint rst_assert_cycle;
  longint rst_release_cycle;
  bit reset_junk;
  longint junk_credit_cycle;

  // Stimulus
  gen_mode_t gen_mode;
  int gen_budget;
  bit alloc_allowed;
  logic [LINE_W-1:0] pool[SLICES * LINKS][$];
  int miss_sets[SLICES * LINKS][$];
  int miss_turn[SLICES * LINKS];
  int slice_turn[LINKS];
  int miss_slices[$];
  int miss_rdu_percent;
  longint miss_tag_next;
  int same_link;
  int same_gap;
  longint same_last;
  int random_rate;

  logic [31:0] mask_steps[5] = '{32'hFF, 32'h00, 32'hAA, 32'h0F, 32'hFE};

  // Registers as the bench wrote them
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_mask;
  logic [31:0] shadow_inject;

  // Outputs checked, by kind
  int probes_seen[4];
  int results_seen[8];

  // Figures
  bit window_on;
  longint window_sent;
  longint window_slice[SLICES];
  int latencies[$];

  // Clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #2.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Reporting
  function automatic void note(input string text);
    if (!run_done) begin
      $display("[%0d] %s", cycle, text);
    end
  endfunction

  function automatic void detail(input string text);
    if (!run_done) begin
      $display("    %s", text);
    end
  endfunction

  // The verdict is the last line that the bench prints
  function automatic void finish_run();
    if (run_done) begin
      return;
    end
    run_done = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string check, input string text);
    if (run_done) begin
      return;
    end
    error_count++;
    $display("BENCH FAIL %s: %s (cycle %0d)", check, text, cycle);
    if (error_count >= MAX_ERRORS) begin
      note($sformatf("stopping after %0d failures", error_count));
      finish_run();
    end
  endfunction

  // Random numbers
  function automatic longint unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic int other_core(input int core);
    int pick;
    pick = rand_below(CORES - 1);
    return (pick >= core) ? pick + 1 : pick;
  endfunction

  function automatic int random_member(input logic [CORES-1:0] vector);
    int count;
    int pick;
    count = $countones(vector);
    if (count == 0) begin
      return rand_below(CORES);
    end
    pick = rand_below(count);
    for (int core = 0; core < CORES; core++) begin
      if (vector[core]) begin
        if (pick == 0) begin
          return core;
        end
        pick--;
      end
    end
    return 0;
  endfunction

  // Flit fields
  function automatic int key_of(input logic [LINE_W-1:0] line);
    return int'(line_slice(line)) * SETS + int'(line[9:2]);
  endfunction

  function automatic int link_of(input logic [LINE_W-1:0] line);
    return int'(line[2]);
  endfunction

  function automatic int class_of(input logic [63:0] flit);
    return (flit[2:0] == OP_PMISS || flit[2:0] == OP_PWB) ? 1 : 0;
  endfunction

  function automatic int credit_max(input int cls);
    return (cls == 0) ? REQ_CREDITS : RSP_CREDITS;
  endfunction

  function automatic logic [LINE_W-1:0] make_line(input int slice, input int set, input longint tag);
    return line_from(2'(slice), TAG_W'(tag), 8'(set));
  endfunction

  function automatic logic [63:0] make_flit(input logic [2:0] opcode, input int core, input int link,
                                           input logic [LINE_W-1:0] line, input int missed);
    logic [63:0] flit;
    flit = make_request(opcode, 3'(core), txn_next[link], line, 3'(missed));
    txn_next[link] = txn_next[link] + 8'd1;
    return flit;
  endfunction

  function automatic string describe(input logic [79:0] flit, input bit probe);
    if (probe) begin
      return $sformatf("type %0d dirty %0d targets %02h fwd %0d line %010h req %0d txn %02h raw %020h",
                       flit[1:0], flit[2], flit[10:3], flit[13:11], flit[53:14], flit[56:54], flit[64:57], flit);
    end
    return $sformatf("type %0d core %0d info %02h line %010h way %0d raw %016h",
                     flit[2:0], flit[5:3], flit[13:6], flit[53:14], flit[56:54], flit[63:0]);
  endfunction

  // The slice takes flits from different queues (link and class) in an order that depends on arbitration,
  // and probe responses go first. The model follows the send order, so a flit for a set waits while an
  // earlier flit for that set from another queue may still be untaken, and requests wait behind a
  // probe response for their set. A flit counts as taken once it has an output, once a later flit of
  // its queue has one, or once its link has every credit of its class back.
  function automatic bit may_send(input int link, input int cls, input logic [63:0] flit);
    int slice;
    int set;
    slice = int'(line_slice(flit[53:14]));
    set = int'(flit[23:16]);
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (queue != link * 2 + cls && inflight[slice][set][queue] > 0) begin
        return 1'b0;
      end
    end
    if (cls == 0 && rsp_waiting[slice][set] > 0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void retire(input int queue, input int slice, input int id);
    while (flight[queue][slice].size() > 0 && flight[queue][slice][0].id <= id) begin
      flight_t done;
      done = flight[queue][slice].pop_front();
      inflight[slice][done.set][queue]--;
    end
  endfunction

  function automatic void retire_all(input int queue);
    for (int slice = 0; slice < SLICES; slice++) begin
      while (flight[queue][slice].size() > 0) begin
        flight_t done;
        done = flight[queue][slice].pop_front();
        inflight[slice][done.set][queue]--;
      end
    end
  endfunction

  // Send one flit and record what the model expects from it
  function automatic void send(input int link, input int cls, input tx_t item);
    logic [LINE_W-1:0] line;
    int slice;
    int set;
    int id;
    info_t record;

    line = item.flit[53:14];
    slice = int'(line_slice(line));
    set = int'(line[9:2]);
    req_valid[link] = 1'b1;
    req_flit[link] = item.flit;
    held[link][cls]--;
    if (cls == 1) begin
      rsp_waiting[slice][set]--;
    end

    model.lookup(item.flit, cycle, item.back_to_back);
    id = next_id;
    next_id++;
    if (track_ids && (track_class < 0 || track_class == cls)) begin
      tracked_ids.push_back(id);
    end

    record.sent_cycle = cycle;
    record.link = link;
    record.cls = cls;
    record.slice = slice;
    record.set = set;
    record.line = line;
    record.outputs_left = model.outs.size();
    record.seen = 1'b0;
    record.measure = item.measure;
    record.allocates = model.allocated;
    record.binv_key = -1;
    for (int index = 0; index < model.outs.size(); index++) begin
      expect_t entry;
      int key;
      entry.kind = model.outs[index].kind;
      entry.flit = model.outs[index].flit;
      entry.id = id;
      entry.seq = next_seq;
      entry.line = model.outs[index].line;
      entry.queued_cycle = -1;
      entry.sent_cycle = cycle;
      next_seq++;
      key = model.outs[index].slice * SETS + model.outs[index].set;
      case (entry.kind)
        OUT_FWD: exp_fwd[key].push_back(entry);
        OUT_BINV: begin
          exp_binv[key].push_back(entry);
          record.binv_key = key;
        end
        default: exp_ha[key].push_back(entry);
      endcase
      exp_total++;
    end
    if (record.outputs_left > 0) begin
      info[id] = record;
    end
    if (model.allocated) begin
      alloc_inflight++;
    end

    flight[link * 2 + cls][slice].push_back('{id: id, set: set});
    inflight[slice][set][link * 2 + cls]++;

    if (window_on) begin
      window_sent++;
      window_slice[slice]++;
    end
  endfunction

  // Bookkeeping for the first and every output of a flit
  function automatic void output_seen(input expect_t entry);
    exp_total--;
    if (!info.exists(entry.id)) begin
      return;
    end
    if (!info[entry.id].seen) begin
      info[entry.id].seen = 1'b1;
      retire(info[entry.id].link * 2 + info[entry.id].cls, info[entry.id].slice, entry.id);
      if (info[entry.id].allocates) begin
        alloc_inflight--;
      end
      if (info[entry.id].measure) begin
        latencies.push_back(int'(cycle - info[entry.id].sent_cycle));
      end
      if (info[entry.id].binv_key >= 0) begin
        int key;
        key = info[entry.id].binv_key;
        for (int index = 0; index < exp_binv[key].size(); index++) begin
          if (exp_binv[key][index].id == entry.id) begin
            exp_binv[key][index].queued_cycle = cycle;
          end
        end
      end
    end
    info[entry.id].outputs_left--;
    if (info[entry.id].outputs_left == 0) begin
      info.delete(entry.id);
    end
  endfunction

  // A request sent after its line's victim was queued must wait for that probe
  function automatic void check_hold(input expect_t entry);
    int key;
    if (!info.exists(entry.id) || info[entry.id].cls != 0 || info[entry.id].line != entry.line) begin
      return;
    end
    key = key_of(entry.line);
    for (int index = 0; index < exp_binv[key].size(); index++) begin
      if (exp_binv[key][index].line == entry.line && exp_binv[key][index].queued_cycle >= 0 &&
          exp_binv[key][index].id != entry.id &&
          info[entry.id].sent_cycle >= exp_binv[key][index].queued_cycle + HOLD_MARGIN) begin
        fail("victim_hold", $sformatf("output for line %010h (sent in cycle %0d) before its queued back-invalidation",
                                      entry.line, info[entry.id].sent_cycle));
      end
    end
  endfunction

  // Core behaviour on a probe
  function automatic void schedule_response(input logic [63:0] flit);
    logic [LINE_W-1:0] line;
    response_t response;
    line = flit[53:14];
    response.due = cycle + rsp_delay;
    response.flit = flit;
    response.group = rsp_group.exists(line) ? rsp_group[line] : 0;
    rsp_sched.push_back(response);
    rsp_waiting[line_slice(line)][line[9:2]]++;
  endfunction

  function automatic void respond(input logic [79:0] flit);
    logic [LINE_W-1:0] line;
    bit drop;
    line = flit[53:14];
    if (flit[1:0] == PROBE_FWD_S || flit[1:0] == PROBE_FWD_U) begin
      if (drop_line.exists(line) && drop_line[line] > 0) begin
        drop_line[line]--;
        drop = 1'b1;
      end else begin
        drop = chance(pmiss_percent);
      end
      if (drop) begin
        schedule_response(make_request(OP_PMISS, flit[56:54], flit[64:57], line, flit[13:11]));
      end
    end else if (flit[1:0] == PROBE_BINV && flit[2] && chance(pwb_percent)) begin
      schedule_response(make_flit(OP_PWB, int'(flit[13:11]), link_of(line), line, 0));
    end
  endfunction

  // Scoreboard for probes
  function automatic void on_probe(input int channel, input logic [79:0] flit);
    logic [LINE_W-1:0] line;
    int key;
    expect_t entry;
    recv_count[channel]++;
    if (recv_count[channel] > recv_granted[channel]) begin
      fail("probe_credit", $sformatf("probe %0d sent without a credit: %s", channel, describe(flit, 1'b1)));
    end
    recv_pending[channel]++;
    line = flit[53:14];
    key = key_of(line);
    if (int'(line_slice(line)) / 2 != channel) begin
      fail("probe_channel", $sformatf("probe on channel %0d for slice %0d: %s", channel, line_slice(line),
                                      describe(flit, 1'b1)));
    end
    if (flit[1:0] == PROBE_BINV) begin
      if (exp_binv[key].size() == 0) begin
        fail("unexpected_probe", $sformatf("channel %0d: %s", channel, describe(flit, 1'b1)));
        return;
      end
      entry = exp_binv[key].pop_front();
    end else begin
      if (exp_fwd[key].size() == 0) begin
        fail("unexpected_probe", $sformatf("channel %0d: %s", channel, describe(flit, 1'b1)));
        return;
      end
      entry = exp_fwd[key].pop_front();
      for (int index = 0; index < exp_binv[key].size(); index++) begin
        if (exp_binv[key][index].line == line && exp_binv[key][index].seq < entry.seq) begin
          fail("binv_order", $sformatf("forward probe passed the back-invalidation of line %010h", line));
        end
      end
      check_hold(entry);
    end
    if (entry.flit != flit) begin
      fail("probe_mismatch", $sformatf("channel %0d expected %s, request sent in cycle %0d", channel,
                                       describe(entry.flit, 1'b1), entry.sent_cycle));
      detail($sformatf("seen     %s", describe(flit, 1'b1)));
    end
    probes_seen[flit[1:0]]++;
    output_seen(entry);
    respond(flit);
  endfunction

  // Scoreboard for home-agent results
  function automatic void on_result(input logic [63:0] flit);
    int key;
    expect_t entry;
    recv_count[HA]++;
    if (recv_count[HA] > recv_granted[HA]) begin
      fail("ha_credit", $sformatf("result sent without a credit: %s", describe({16'd0, flit}, 1'b0)));
    end
    recv_pending[HA]++;
    if (flit[2:0] == RESULT_ERROR) begin
      key = int'(flit[23:22]) * SETS + int'(flit[21:14]);
    end else begin
      key = key_of(flit[53:14]);
    end
    if (exp_ha[key].size() == 0) begin
      fail("unexpected_result", describe({16'd0, flit}, 1'b0));
      return;
    end
    entry = exp_ha[key].pop_front();
    if (entry.flit[63:0] != flit) begin
      fail("result_mismatch", $sformatf("expected %s, request sent in cycle %0d", describe(entry.flit, 1'b0),
                                        entry.sent_cycle));
      detail($sformatf("seen     %s", describe({16'd0, flit}, 1'b0)));
    end
    results_seen[flit[2:0]]++;
    check_hold(entry);
    output_seen(entry);
  endfunction

  // Credits returned on the request links
  function automatic void credit_in(input int link, input int cls);
    if (cycle - rst_release_cycle < INIT_CYCLES) begin
      fail("early_credit", $sformatf("link %0d class %0d credit %0d cycles after reset", link, cls,
                                     cycle - rst_release_cycle));
    end
    if (cls == 0 && disabled_check) begin
      fail("credit_while_disabled", $sformatf("link %0d request credit with CTRL.ENABLE at 0", link));
    end
    held[link][cls]++;
    credits_seen[link][cls]++;
    if (held[link][cls] > credit_max(cls)) begin
      fail("credit_overflow", $sformatf("link %0d class %0d holds %0d credits", link, cls, held[link][cls]));
      held[link][cls] = credit_max(cls);
    end
    if (cls == 0) begin
      last_req_credit_cycle = cycle;
    end
  endfunction

  function automatic void check_quiet_in_reset();
    for (int link = 0; link < LINKS; link++) begin
      if (req_credit[link] || rsp_credit[link]) begin
        fail("reset_credit", $sformatf("link %0d credit while rst_n is low", link));
      end
    end
    if (probe_valid[0] || probe_valid[1] || ha_valid) begin
      fail("reset_output", "output valid while rst_n is low");
    end
  endfunction

  function automatic void observe();
    for (int link = 0; link < LINKS; link++) begin
      if (req_credit[link]) begin
        credit_in(link, 0);
      end
      if (rsp_credit[link]) begin
        credit_in(link, 1);
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (probe_valid[channel]) begin
        on_probe(channel, probe_flit[channel]);
      end
    end
    if (ha_valid) begin
      on_result(ha_flit);
    end
  endfunction

  // Workload mix on lines that stay valid: half read-shared hits, a quarter clean evictions of lines
  // with another sharer, a quarter write-backs
  function automatic bit gen_workload(input int link, output tx_t item);
    int slice;
    int index;
    int kind;
    logic [LINE_W-1:0] line;
    entry_t entry;
    slice = (slice_turn[link] + 2 * link) % SLICES;
    index = slice * LINKS + link;
    item.back_to_back = 1'b0;
    item.measure = 1'b0;
    if (pool[index].size() == 0) begin
      return 1'b0;
    end
    slice_turn[link]++;
    kind = rand_below(4);
    for (int attempt = 0; attempt < 8; attempt++) begin
      line = pool[index][rand_below(pool[index].size())];
      entry = model.get_entry(line);
      if (model.find_way(line) < 0 || !may_send(link, 0, {10'd0, line, 14'd0})) begin
        continue;
      end
      if (kind == 2 && $countones(entry.sharers) >= 2) begin
        item.flit = make_flit(OP_EVC, random_member(entry.sharers), link, line, 0);
        return 1'b1;
      end
      if (kind == 3) begin
        item.flit = make_flit(OP_WB, int'(entry.owner), link, line, 0);
        return 1'b1;
      end
      if (kind < 2 || attempt == 7) begin
        item.flit = make_flit(OP_RDS, other_core(int'(entry.owner)), link, line, 0);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit gen_miss(input int link, output tx_t item);
    int count;
    int position;
    int slice;
    int index;
    item.back_to_back = 1'b0;
    item.measure = 1'b0;
    count = miss_slices.size();
    if (gen_budget <= 0 || count == 0) begin
      return 1'b0;
    end
    position = (slice_turn[link] + link * (count / 2)) % count;
    slice = miss_slices[position];
    slice_turn[link]++;
    index = slice * LINKS + link;
    for (int attempt = 0; attempt < miss_sets[index].size(); attempt++) begin
      int set;
      logic [LINE_W-1:0] line;
      miss_turn[index] = (miss_turn[index] + 1) % miss_sets[index].size();
      set = miss_sets[index][miss_turn[index]];
      line = make_line(slice, set, miss_tag_next);
      if (!may_send(link, 0, {10'd0, line, 14'd0})) begin
        continue;
      end
      miss_tag_next++;
      gen_budget--;
      item.flit = make_flit(chance(miss_rdu_percent) ? OP_RDU : OP_RDS, rand_below(CORES), link, line, 0);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Random operation on a line, legal or not, as a core may send it
  function automatic logic [63:0] random_op(input int link, input logic [LINE_W-1:0] line, input bit allocate);
    entry_t entry;
    bit present;
    int pick;
    present = model.find_way(line) >= 0;
    entry = model.get_entry(line);
    pick = rand_below(100);
    if (!present && !allocate && pick < 45) begin
      pick = 70 + rand_below(15);
    end
    if (pick < 30) begin
      return make_flit(OP_RDS, rand_below(CORES), link, line, 0);
    end
    if (pick < 45) begin
      return make_flit(OP_RDU, rand_below(CORES), link, line, 0);
    end
    if (pick < 60) begin
      return make_flit(OP_EVC, (present && chance(75)) ? random_member(entry.sharers) : rand_below(CORES), link,
                       line, 0);
    end
    if (pick < 70) begin
      return make_flit(OP_EVD, (present && chance(75)) ? random_member(entry.sharers) : rand_below(CORES), link,
                       line, 0);
    end
    if (pick < 85) begin
      return make_flit(OP_WB, (present && chance(60)) ? int'(entry.owner) : rand_below(CORES), link, line, 0);
    end
    if (pick < 94 && present) begin
      return make_flit(OP_RDS, int'(entry.owner), link, line, 0);
    end
    return make_flit(OP_NONE, rand_below(CORES), link, line, 0);
  endfunction

  function automatic bit gen_same(input int link, output tx_t item);
    logic [LINE_W-1:0] line;
    item.back_to_back = 1'b0;
    item.measure = 1'b0;
    if (link != same_link || cycle - same_last < same_gap || gen_budget <= 0) begin
      return 1'b0;
    end
    line = pool[0][rand_below(pool[0].size())];
    if (!may_send(link, 0, {10'd0, line, 14'd0})) begin
      return 1'b0;
    end
    if (chance(35)) begin
      item.flit = make_flit(chance(70) ? OP_RDS : OP_RDU, rand_below(CORES), link, line, 0);
    end else begin
      item.flit = random_op(link, line, 1'b1);
    end
    same_last = cycle;
    gen_budget--;
    return 1'b1;
  endfunction

  function automatic bit gen_random(input int link, output tx_t item);
    int slice;
    int index;
    logic [LINE_W-1:0] line;
    item.back_to_back = 1'b0;
    item.measure = 1'b0;
    if (!chance(random_rate)) begin
      return 1'b0;
    end
    slice = rand_below(SLICES);
    index = slice * LINKS + link;
    if (pool[index].size() == 0) begin
      return 1'b0;
    end
    line = pool[index][rand_below(pool[index].size())];
    if (chance(4)) begin
      if (chance(50)) begin
        schedule_response(make_flit(OP_PMISS, rand_below(CORES), link, line, rand_below(CORES)));
      end else begin
        schedule_response(make_flit(OP_PWB, rand_below(CORES), link, line, 0));
      end
      return 1'b0;
    end
    if (!may_send(link, 0, {10'd0, line, 14'd0})) begin
      return 1'b0;
    end
    item.flit = random_op(link, line, alloc_allowed);
    return 1'b1;
  endfunction

  function automatic bit generate_flit(input int link, output tx_t item);
    item.flit = '0;
    item.back_to_back = 1'b0;
    item.measure = 1'b0;
    case (gen_mode)
      GEN_WORKLOAD: return gen_workload(link, item);
      GEN_MISS: return gen_miss(link, item);
      GEN_SAME: return gen_same(link, item);
      GEN_RANDOM: return gen_random(link, item);
      default: return 1'b0;
    endcase
  endfunction

  // Probe responses for different sets may pass each other, in order within a set
  function automatic int response_ready(input int link);
    for (int index = 0; index < tx_q[link][1].size(); index++) begin
      bit blocked;
      blocked = !may_send(link, 1, tx_q[link][1][index].flit);
      for (int earlier = 0; earlier < index && !blocked; earlier++) begin
        if (key_of(tx_q[link][1][earlier].flit[53:14]) == key_of(tx_q[link][1][index].flit[53:14])) begin
          blocked = 1'b1;
        end
      end
      if (!blocked) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Request link drivers
  function automatic void drive_links();
    for (int link = 0; link < LINKS; link++) begin
      tx_t item;
      int pick;
      req_valid[link] = 1'b0;
      req_flit[link] = '0;
      if (!rst_n) begin
        if (reset_junk && link == 0) begin
          req_valid[link] = 1'b1;
          req_flit[link] = make_request(OP_RDS, 3'd1, 8'hEE, make_line(0, 200, 12345), 3'd0);
        end
        continue;
      end
      pick = (held[link][1] > 0) ? response_ready(link) : -1;
      if (pick >= 0) begin
        item = tx_q[link][1][pick];
        tx_q[link][1].delete(pick);
        send(link, 1, item);
        continue;
      end
      if (tx_q[link][0].size() > 0) begin
        if (held[link][0] > 0 && may_send(link, 0, tx_q[link][0][0].flit)) begin
          item = tx_q[link][0].pop_front();
          send(link, 0, item);
        end
        continue;
      end
      if (gen_mode != GEN_NONE && held[link][0] > 0) begin
        if (generate_flit(link, item)) begin
          send(link, 0, item);
        end
      end
    end
  endfunction

  // Probe and home-agent receivers
  function automatic void drive_receivers();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_credit[channel] = 1'b0;
      if (random_stalls) begin
        if (recv_starve[channel] && rand_below(16) == 0) begin
          recv_starve[channel] = 1'b0;
        end else if (!recv_starve[channel] && rand_below(96) == 0) begin
          recv_starve[channel] = 1'b1;
        end
      end
      if (rst_n && cycle >= credit_start_cycle && !recv_starve[channel] && recv_pending[channel] > 0) begin
        channel_credit[channel] = 1'b1;
        recv_pending[channel]--;
        recv_granted[channel]++;
      end
      if (!rst_n && cycle == junk_credit_cycle) begin
        channel_credit[channel] = 1'b1;
      end
    end
  endfunction

  function automatic void release_responses();
    for (int index = 0; index < rsp_sched.size(); index++) begin
      if (rsp_sched[index].due <= cycle && !rsp_hold[rsp_sched[index].group]) begin
        tx_t item;
        item.flit = rsp_sched[index].flit;
        item.back_to_back = 1'b0;
        item.measure = 1'b0;
        tx_q[link_of(item.flit[53:14])][1].push_back(item);
        rsp_sched.delete(index);
        index--;
      end
    end
  endfunction

  // Everything the clk side loses in a clk reset
  function automatic void clk_side_reset();
    model.reset();
    model.set_way_mask(shadow_mask);
    for (int link = 0; link < LINKS; link++) begin
      for (int cls = 0; cls < 2; cls++) begin
        held[link][cls] = 0;
        tx_q[link][cls].delete();
      end
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        flight[queue][slice].delete();
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          inflight[slice][set][queue] = 0;
        end
        rsp_waiting[slice][set] = 0;
      end
    end
    for (int key = 0; key < KEYS; key++) begin
      exp_fwd[key].delete();
      exp_binv[key].delete();
      exp_ha[key].delete();
    end
    exp_total = 0;
    info.delete();
    rsp_sched.delete();
    directed.delete();
    alloc_inflight = 0;
    gen_mode = GEN_NONE;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      recv_pending[channel] = 0;
      recv_granted[channel] = 0;
      recv_count[channel] = 0;
    end
  endfunction

  // One clk cycle of the bench. Outputs are sampled and inputs driven at the falling edge, so that RTL
  // and zero-delay netlists see settled inputs at the rising edge.
  function automatic void cycle_step();
    if (rst_request && rst_n) begin
      rst_n = 1'b0;
      rst_assert_cycle = cycle;
      clk_side_reset();
    end else if (!rst_request && !rst_n) begin
      rst_n = 1'b1;
      rst_release_cycle = cycle;
      credit_start_cycle = cycle + CREDIT_START;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        recv_pending[channel] = recv_cap[channel];
      end
    end

    if (!rst_n) begin
      if (cycle - rst_assert_cycle > 6) begin
        check_quiet_in_reset();
      end
    end else begin
      observe();
    end

    for (int link = 0; link < LINKS; link++) begin
      for (int cls = 0; cls < 2; cls++) begin
        if (held[link][cls] == credit_max(cls)) begin
          retire_all(link * 2 + cls);
        end
      end
    end

    while (directed.size() > 0) begin
      tx_t item;
      item = directed.pop_front();
      tx_q[link_of(item.flit[53:14])][class_of(item.flit)].push_back(item);
    end
    drive_receivers();
    release_responses();
    drive_links();
    check_waits();

    if (cycle > cycle_limit) begin
      fail("watchdog", $sformatf("run still busy after %0d cycles", cycle_limit));
      finish_run();
    end
  endfunction

  always @(negedge clk) begin
    if (clocks_on) begin
      cycle_step();
    end
  end

  // APB master, sampling half a nanosecond before the rising edge
  initial begin
    wait (clocks_on);
    forever begin
      wait (apb_go);
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_write_request;
      apb_paddr = apb_addr_request;
      apb_pwdata = apb_wdata_request;
      @(negedge pclk);
      apb_penable = 1'b1;
      #4.5;
      if (apb_pready !== 1'b1) begin
        fail("apb_pready", $sformatf("no ready in the access phase at %03h", apb_addr_request));
      end
      if (apb_pslverr !== 1'b0) begin
        fail("apb_pslverr", $sformatf("slave error at %03h", apb_addr_request));
      end
      apb_rdata_response = apb_prdata;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_go = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    apb_write_request = write;
    apb_addr_request = addr;
    apb_wdata_request = wdata;
    apb_go = 1'b1;
    wait (!apb_go);
    rdata = apb_rdata_response;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_access(1'b0, addr, '0, value);
    if (value !== expected) begin
      fail("register_read", $sformatf("%s read %08h, expected %08h", name, value, expected));
    end
  endtask

  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] data);
    apb_write(addr, data);
    if (addr == REG_CTRL) begin
      shadow_ctrl = data & 32'h1;
    end else if (addr == REG_WAY_MASK) begin
      shadow_mask = data & MASK_FIELDS;
    end else if (addr == REG_ERR_INJECT) begin
      shadow_inject = data & INJECT_FIELDS;
    end
    repeat (CONFIG_PCLK) @(posedge pclk);
  endtask

  task automatic set_way_mask(input logic [31:0] mask);
    cfg_write(REG_WAY_MASK, mask);
    model.set_way_mask(mask);
  endtask

  // Arm one injection. The slice must see no lookup write until the model has it armed too.
  task automatic inject(input int slice, input int bit_a, input bit enable_a, input int bit_b, input bit enable_b);
    logic [31:0] data;
    logic [63:0] mask;
    data = '0;
    data[5:0] = 6'(bit_a);
    data[6] = enable_a;
    data[13:8] = 6'(bit_b);
    data[14] = enable_b;
    data[17:16] = 2'(slice);
    data[31] = 1'b1;
    mask = '0;
    if (enable_a) begin
      mask[bit_a] = 1'b1;
    end
    if (enable_b) begin
      mask[bit_b] = 1'b1;
    end
    cfg_write(REG_ERR_INJECT, data);
    model.arm_inject(slice, mask);
  endtask

  task automatic check_counters();
    repeat (SNAPSHOT_PCLK) @(posedge pclk);
    reg_expect(REG_ERR_CORRECTED, model.corrected[31:0], "ERR_CORRECTED");
    reg_expect(REG_ERR_UNCORRECTED, model.uncorrected[31:0], "ERR_UNCORRECTED");
    note($sformatf("error counters read back: %0d corrected, %0d uncorrected", model.corrected, model.uncorrected));
  endtask

  // Directed traffic
  function automatic void enqueue(input logic [63:0] flit, input bit back_to_back = 1'b0, input bit measure = 1'b0);
    directed.push_back('{flit: flit, back_to_back: back_to_back, measure: measure});
  endfunction

  function automatic bit traffic_pending();
    if (exp_total != 0 || (rsp_sched.size() != 0 && !quiet_outputs_only) || directed.size() != 0) begin
      return 1'b1;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (tx_q[link][0].size() != 0 || tx_q[link][1].size() != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void dump_pending();
    int shown;
    shown = 0;
    for (int key = 0; key < KEYS && shown < 6; key++) begin
      if (exp_fwd[key].size() > 0) begin
        detail($sformatf("pending probe  %s, request sent in cycle %0d", describe(exp_fwd[key][0].flit, 1'b1),
                         exp_fwd[key][0].sent_cycle));
        shown++;
      end
      if (exp_binv[key].size() > 0) begin
        detail($sformatf("pending probe  %s, request sent in cycle %0d", describe(exp_binv[key][0].flit, 1'b1),
                         exp_binv[key][0].sent_cycle));
        shown++;
      end
      if (exp_ha[key].size() > 0) begin
        detail($sformatf("pending result %s, request sent in cycle %0d", describe(exp_ha[key][0].flit, 1'b0),
                         exp_ha[key][0].sent_cycle));
        shown++;
      end
    end
    detail($sformatf("%0d outputs pending, request credits held %0d/%0d, response credits held %0d/%0d", exp_total,
                     held[0][0], held[1][0], held[0][1], held[1][1]));
  endfunction

  task automatic wait_quiet(input int limit = 3000);
    quiet_deadline = cycle + limit;
    quiet_tail = 0;
    quiet_outputs_only = 1'b0;
    quiet_wait = 1'b1;
    wait (!quiet_wait);
  endtask

  // Wait for the outputs while held probe responses stay held
  task automatic wait_outputs(input int limit = 3000);
    quiet_deadline = cycle + limit;
    quiet_tail = 0;
    quiet_outputs_only = 1'b1;
    quiet_wait = 1'b1;
    wait (!quiet_wait);
    quiet_outputs_only = 1'b0;
  endtask

  task automatic wait_credits(input int limit = 2000);
    credit_deadline = cycle + limit;
    credit_wait = 1'b1;
    wait (!credit_wait);
  endtask

  // Finish the waits of the test sequence
  function automatic void check_waits();
    if (quiet_wait) begin
      if (traffic_pending()) begin
        quiet_tail = 0;
        if (cycle > quiet_deadline) begin
          fail("drain", "outputs still missing");
          dump_pending();
          quiet_wait = 1'b0;
        end
      end else begin
        quiet_tail++;
        if (quiet_tail >= 10) begin
          quiet_wait = 1'b0;
        end
      end
    end
    if (credit_wait) begin
      if (held[0][0] == REQ_CREDITS && held[1][0] == REQ_CREDITS && held[0][1] == RSP_CREDITS &&
          held[1][1] == RSP_CREDITS) begin
        credit_wait = 1'b0;
      end else if (cycle > credit_deadline) begin
        fail("credit_return", $sformatf("credits held %0d %0d %0d %0d", held[0][0], held[1][0], held[0][1],
                                        held[1][1]));
        credit_wait = 1'b0;
      end
    end
  endfunction

  task automatic do_one(input logic [63:0] flit);
    enqueue(flit);
    wait_quiet();
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset both domains and wait for the initial credits
  task automatic boot();
    note("reset: both domains");
    rst_request = 1'b1;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge clk);
    rst_request = 1'b0;
    cycles(2);
    note("reset released, waiting for initialization");
    wait_credits(INIT_CYCLES + 1500);
    note("initial credits received");
  endtask

  task automatic set_receivers(input int depth);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      recv_pending[channel] += depth - recv_cap[channel];
      recv_cap[channel] = depth;
    end
  endtask

  // Build lines in a slice and set
  task automatic fill_lines(input int slice, input int set, input int first_tag, input int count,
                            input logic [2:0] opcode);
    for (int way = 0; way < count; way++) begin
      logic [LINE_W-1:0] line;
      line = make_line(slice, set, first_tag + way);
      enqueue(make_flit(opcode, way % CORES, link_of(line), line, 0));
    end
    wait_quiet();
  endtask

  // Final checks common to every run
  task automatic finish_checks();
    note("final: draining");
    gen_mode = GEN_NONE;
    random_stalls = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      recv_starve[channel] = 1'b0;
    end
    rsp_hold[0] = 1'b0;
    rsp_hold[1] = 1'b0;
    wait_quiet();
    wait_credits();
    note("final: registers");
    check_counters();
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_CTRL, shadow_ctrl, "CTRL");
    reg_expect(REG_WAY_MASK, shadow_mask, "WAY_MASK");
    reg_expect(REG_ERR_INJECT, shadow_inject, "ERR_INJECT");
    note($sformatf("final: %0d flits sent, %0d probes and %0d results checked", next_id, recv_count[0] + recv_count[1],
                   recv_count[HA]));
    note($sformatf("final: probes FWD_S %0d, FWD_U %0d, BINV %0d; results READ %0d, WRITEBACK %0d, BINV %0d, ERROR %0d",
                   probes_seen[1], probes_seen[2], probes_seen[3], results_seen[1], results_seen[2], results_seen[3],
                   results_seen[4]));
  endtask

  // Sustained workload, latency and throughput
  task automatic test_workload();
    int worst;
    real total_rate;
    real slice_rate;

    note("workload: warming up the directory");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < 32; index++) begin
          int set;
          set = (16 * (index % 16) + 4 * slice + 2 * (index / 16) + link) % SETS;
          pool[slice * LINKS + link].push_back(make_line(slice, set, 30'h0001_0000 + index * 5 + slice * 256 + link));
        end
      end
    end
    for (int pass = 0; pass < 3; pass++) begin
      for (int index = 0; index < 32; index++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          for (int link = 0; link < LINKS; link++) begin
            logic [LINE_W-1:0] line;
            line = pool[slice * LINKS + link][index];
            enqueue(make_flit(OP_RDS, (index + slice + 3 * pass) % CORES, link, line, 0));
          end
        end
      end
      wait_quiet();
    end

    note("workload: isolated read-shared hits in both slot phases");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int phase = 0; phase < 2; phase++) begin
          logic [LINE_W-1:0] line;
          entry_t entry;
          line = pool[slice * LINKS + link][phase + 2 * link];
          entry = model.get_entry(line);
          cycles(6);
          while (cycle % 2 != phase) begin
            @(posedge clk);
          end
          enqueue(make_flit(OP_RDS, other_core(int'(entry.owner)), link, line, 0), 1'b0, 1'b1);
          wait_quiet();
        end
      end
    end
    worst = 0;
    foreach (latencies[index]) begin
      if (latencies[index] > worst) begin
        worst = latencies[index];
      end
      if (latencies[index] < 9 || latencies[index] > 10) begin
        fail("latency", $sformatf("request to probe took %0d cycles", latencies[index]));
      end
    end
    if (latencies.size() != 16) begin
      fail("latency", $sformatf("%0d of 16 isolated probes measured", latencies.size()));
    end

    note("workload: sustained stream");
    gen_mode = GEN_WORKLOAD;
    cycles(100);
    window_on = 1'b1;
    cycles(500);
    window_on = 1'b0;
    gen_mode = GEN_NONE;
    total_rate = real'(window_sent) / 500.0;
    slice_rate = 1.0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (real'(window_slice[slice]) / 500.0 < slice_rate) begin
        slice_rate = real'(window_slice[slice]) / 500.0;
      end
    end
    note($sformatf("workload: %0d flits in 500 cycles, per slice %0d %0d %0d %0d", window_sent, window_slice[0],
                   window_slice[1], window_slice[2], window_slice[3]));

    // The requirement itself is judged from the figures. These floors catch a gross loss, such as a lookup
    // slot or a credit that never comes back.
    if (window_sent < 950) begin
      fail("throughput", $sformatf("%0d flits in 500 cycles", window_sent));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (window_slice[slice] < 237) begin
        fail("slice_throughput", $sformatf("slice %0d took %0d lookups in 500 cycles", slice, window_slice[slice]));
      end
    end
    $display("FIGURE lookups_per_cycle %0.3f", total_rate);
    $display("FIGURE slice_lookups_per_cycle %0.3f", slice_rate);
    $display("FIGURE req_to_probe_cycles %0d", worst);
    $display("FIGURE slice_req_to_probe_cycles %0d", worst - 4);
    wait_quiet();
  endtask

  // Read misses with victims, then a measured stream of misses
  task automatic test_miss_stream();
    for (int slice = 0; slice < SLICES; slice++) begin
      miss_slices.push_back(slice);
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < 2; index++) begin
          miss_sets[slice * LINKS + link].push_back(64 + 8 * slice + 2 * index + link);
        end
      end
    end
    miss_tag_next = 30'h0200_0000;
    pwb_percent = 100;

    note("miss_stream: filling sets with read-unique misses");
    miss_rdu_percent = 100;
    gen_budget = 128;
    gen_mode = GEN_MISS;
    while (gen_budget > 0) begin
      cycles(1);
    end
    wait_quiet();

    note("miss_stream: evicting the dirty lines");
    miss_rdu_percent = 0;
    gen_budget = 320;
    while (gen_budget > 0) begin
      cycles(1);
    end
    wait_quiet();

    note("miss_stream: measured stream of read misses");
    gen_budget = 1_000_000;
    cycles(50);
    window_on = 1'b1;
    cycles(400);
    window_on = 1'b0;
    gen_mode = GEN_NONE;
    $display("FIGURE miss_lookups_per_cycle %0.3f", real'(window_sent) / 400.0);
    if (window_sent < 380) begin
      fail("miss_throughput", $sformatf("%0d misses in 400 cycles", window_sent));
    end
    wait_quiet();
  endtask

  // One set at every spacing
  task automatic test_same_set();
    for (int gap = 1; gap <= 8; gap++) begin
      int slice;
      int set;
      slice = gap % SLICES;
      set = 16 * gap + 2;
      pool[0].delete();
      for (int tag = 0; tag < 24; tag++) begin
        pool[0].push_back(make_line(slice, set + 4 * (tag % 2), 30'h0300_0000 + 64 * gap + tag));
      end
      note($sformatf("same_set: spacing %0d cycles on slice %0d", gap, slice));
      same_link = link_of(pool[0][0]);
      same_gap = gap;
      same_last = 0;
      pwb_percent = 50;
      pmiss_percent = 20;
      gen_budget = 48;
      gen_mode = GEN_SAME;
      while (gen_budget > 0) begin
        cycles(1);
      end
      gen_mode = GEN_NONE;
      wait_quiet();
    end
  endtask

  // Error injection, counting and scrub
  task automatic test_errors();
    logic [LINE_W-1:0] a[4];
    logic [LINE_W-1:0] b;
    logic [LINE_W-1:0] c[8];
    logic [LINE_W-1:0] d[3];
    logic [LINE_W-1:0] spare;
    int set_a;
    int set_c;
    int set_d;

    set_a = 33;
    set_c = 70;
    set_d = 12;
    for (int way = 0; way < 4; way++) begin
      a[way] = make_line(1, set_a, 30'h0400_0000 + way);
    end
    b = make_line(2, set_a, 30'h0400_0100);
    for (int way = 0; way < 8; way++) begin
      c[way] = make_line(1, set_c, 30'h0400_0200 + way);
    end
    for (int way = 0; way < 3; way++) begin
      d[way] = make_line(3, set_d, 30'h0400_0300 + way);
    end
    spare = make_line(1, set_a, 30'h0400_00FF);

    note("errors: allocating lines");
    for (int way = 0; way < 4; way++) begin
      do_one(make_flit(OP_RDS, way, link_of(a[way]), a[way], 0));
    end
    do_one(make_flit(OP_RDS, 0, link_of(b), b, 0));

    note("errors: single error in a tag bit, taken by a hit on its own way");
    inject(1, 5, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_WB, 5, link_of(a[1]), a[1], 0));
    do_one(make_flit(OP_RDS, 6, link_of(a[1]), a[1], 0));

    note("errors: single error in a check bit, scrubbed while another way is written");
    inject(1, 44, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_WB, 5, link_of(a[2]), a[2], 0));
    do_one(make_flit(OP_WB, 5, link_of(a[3]), a[3], 0));
    do_one(make_flit(OP_WB, 5, link_of(a[3]), a[3], 0));
    do_one(make_flit(OP_RDS, 7, link_of(a[2]), a[2], 0));
    check_counters();

    note("errors: flips in the unused word bits");
    inject(1, 60, 1'b1, 55, 1'b1);
    do_one(make_flit(OP_WB, 5, link_of(a[0]), a[0], 0));
    do_one(make_flit(OP_WB, 5, link_of(a[0]), a[0], 0));

    note("errors: double error found by a lookup without a write");
    inject(1, 3, 1'b1, 38, 1'b1);
    do_one(make_flit(OP_WB, 5, link_of(a[3]), a[3], 0));
    do_one(make_flit(OP_EVC, 2, link_of(spare), spare, 0));
    do_one(make_flit(OP_RDS, 4, link_of(a[3]), a[3], 0));

    note("errors: double error in the tag of the line read, reallocated into its own way");
    inject(1, 0, 1'b1, 1, 1'b1);
    do_one(make_flit(OP_WB, 5, link_of(a[2]), a[2], 0));
    do_one(make_flit(OP_RDS, 6, link_of(a[2]), a[2], 0));
    do_one(make_flit(OP_RDS, 7, link_of(a[2]), a[2], 0));

    note("errors: injection armed for another slice");
    inject(2, 7, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_WB, 5, link_of(a[0]), a[0], 0));
    do_one(make_flit(OP_WB, 5, link_of(b), b, 0));
    do_one(make_flit(OP_WB, 5, link_of(b), b, 0));
    check_counters();

    note("errors: errors in masked ways");
    fill_lines(1, set_c, 30'h0400_0200, 8, OP_RDS);
    inject(1, 10, 1'b1, 20, 1'b1);
    do_one(make_flit(OP_WB, 6, link_of(c[5]), c[5], 0));
    set_way_mask(32'h60);
    do_one(make_flit(OP_RDS, 1, link_of(c[0]), make_line(1, set_c, 30'h0400_02F0), 0));
    do_one(make_flit(OP_EVC, 1, link_of(c[0]), make_line(1, set_c, 30'h0400_02F1), 0));
    inject(1, 12, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_WB, 7, link_of(c[6]), c[6], 0));
    do_one(make_flit(OP_EVC, 1, link_of(c[0]), make_line(1, set_c, 30'h0400_02F1), 0));
    set_way_mask(32'h0);
    check_counters();

    note("errors: injected write forwarded to the next lookup of its set");
    inject(1, 1, 1'b1, 2, 1'b1);
    enqueue(make_flit(OP_WB, 5, link_of(a[1]), a[1], 0));
    enqueue(make_flit(OP_RDS, 3, link_of(a[1]), a[1], 0), 1'b1);
    wait_quiet();
    do_one(make_flit(OP_WB, 5, link_of(a[1]), a[1], 0));

    note("errors: pending scrub under back-to-back writes");
    for (int way = 0; way < 3; way++) begin
      do_one(make_flit(OP_RDS, way, link_of(d[way]), d[way], 0));
    end
    do_one(make_flit(OP_RDS, 4, 0, make_line(3, set_d + 1, 30'h0400_0310), 0));
    inject(3, 30, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_WB, 5, link_of(d[0]), d[0], 0));
    for (int index = 0; index < 30; index++) begin
      enqueue(make_flit(OP_WB, 6, link_of(d[2]), d[2], 0));
      enqueue(make_flit(OP_WB, 6, 1, make_line(3, set_d + 1, 30'h0400_0310), 0));
    end
    wait_quiet();
    do_one(make_flit(OP_WB, 6, link_of(d[0]), d[0], 0));
    do_one(make_flit(OP_RDS, 7, link_of(d[0]), d[0], 0));
    check_counters();

    note("errors: clearing the counters by writes");
    apb_write(REG_ERR_CORRECTED, 32'h0);
    model.clear_corrected();
    repeat (CONFIG_PCLK) @(posedge pclk);
    check_counters();
    apb_write(REG_ERR_UNCORRECTED, 32'hFFFF_FFFF);
    model.clear_uncorrected();
    repeat (CONFIG_PCLK) @(posedge pclk);
    check_counters();
  endtask

  // Reset of the clk domain alone in mid-traffic
  task automatic test_reset_clk();
    logic [LINE_W-1:0] x;
    logic [LINE_W-1:0] y;
    longint release_cycle;

    note("reset_clk: configuration and one counted error");
    set_way_mask(32'hF0);
    x = make_line(0, 40, 30'h0500_0000);
    y = make_line(2, 40, 30'h0500_0001);
    do_one(make_flit(OP_RDS, 1, link_of(x), x, 0));
    inject(0, 9, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_WB, 2, link_of(x), x, 0));
    do_one(make_flit(OP_WB, 2, link_of(x), x, 0));
    check_counters();

    note("reset_clk: traffic");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < 24; index++) begin
          pool[slice * LINKS + link].push_back(make_line(slice, 2 * (100 + index % 3) + link, 30'h0500_0100 + index));
        end
      end
    end
    pmiss_percent = 25;
    pwb_percent = 60;
    random_rate = 80;
    alloc_allowed = 1'b1;
    gen_mode = GEN_RANDOM;
    cycles(300);

    note("reset_clk: rst_n low in mid-traffic");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      recv_cap[channel] = 1;
    end
    rst_request = 1'b1;
    cycles(10);
    reset_junk = 1'b1;
    junk_credit_cycle = cycle + 2;
    cycles(3);
    reset_junk = 1'b0;
    reg_expect(REG_WAY_MASK, 32'hF0 & MASK_FIELDS, "WAY_MASK during clk reset");
    reg_expect(REG_CTRL, 32'h1, "CTRL during clk reset");
    cycles(5);
    rst_request = 1'b0;
    cycles(2);
    release_cycle = rst_release_cycle;
    note($sformatf("reset_clk: released in cycle %0d, one credit per channel in cycle %0d", release_cycle,
                   release_cycle + CREDIT_START));
    wait_credits(INIT_CYCLES + 1500);
    note($sformatf("reset_clk: request credits back %0d cycles after release", cycle - release_cycle));

    note("reset_clk: the single probe and home-agent credits");
    pmiss_percent = 0;
    pwb_percent = 0;
    recv_starve[0] = 1'b1;
    recv_starve[1] = 1'b1;
    do_one(make_flit(OP_RDS, 1, link_of(x), x, 0));
    set_receivers_one(HA, RECEIVER_DEPTH);
    do_one(make_flit(OP_RDS, 1, link_of(y), y, 0));
    do_one(make_flit(OP_RDS, 2, link_of(x), x, 0));
    do_one(make_flit(OP_RDS, 2, link_of(y), y, 0));
    enqueue(make_flit(OP_RDS, 3, link_of(x), x, 0));
    enqueue(make_flit(OP_RDS, 3, link_of(y), y, 0));
    cycles(80);
    if (exp_total != 2) begin
      fail("first_credit", $sformatf("%0d probes pending with no probe credit left, expected 2", exp_total));
    end
    recv_starve[0] = 1'b0;
    recv_starve[1] = 1'b0;
    set_receivers(RECEIVER_DEPTH);
    wait_quiet();

    note("reset_clk: way mask re-transferred after reset");
    fill_lines(1, 90, 30'h0500_0200, 5, OP_RDS);
    check_counters();

    note("reset_clk: traffic after reset");
    pmiss_percent = 25;
    pwb_percent = 60;
    gen_mode = GEN_RANDOM;
    cycles(400);
    gen_mode = GEN_NONE;
  endtask

  task automatic set_receivers_one(input int channel, input int depth);
    recv_pending[channel] += depth - recv_cap[channel];
    recv_cap[channel] = depth;
  endtask

  // Reset of the pclk domain alone in mid-traffic
  task automatic test_reset_pclk();
    logic [LINE_W-1:0] spare;
    longint credits_before;

    note("reset_pclk: a counted error after a counter clear");
    apb_write(REG_ERR_CORRECTED, 32'h0);
    repeat (CONFIG_PCLK) @(posedge pclk);
    spare = make_line(0, 50, 30'h0600_0000);
    do_one(make_flit(OP_RDS, 1, link_of(spare), spare, 0));
    inject(0, 17, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_WB, 2, link_of(spare), spare, 0));
    do_one(make_flit(OP_WB, 2, link_of(spare), spare, 0));

    note("reset_pclk: way mask 0x0E in use");
    fill_lines(1, 80, 30'h0600_0100, 8, OP_RDS);
    for (int way = 1; way < 4; way++) begin
      logic [LINE_W-1:0] line;
      line = make_line(1, 80, 30'h0600_0100 + way);
      do_one(make_flit(OP_EVC, way % CORES, link_of(line), line, 0));
    end
    set_way_mask(32'h0E);
    spare = make_line(1, 80, 30'h0600_01F0);
    do_one(make_flit(OP_RDS, 3, link_of(spare), spare, 0));
    check_counters();

    note("reset_pclk: traffic without allocation");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < 6; index++) begin
          logic [LINE_W-1:0] line;
          line = make_line(slice, 2 * (110 + index % 3) + link, 30'h0600_0200 + index);
          pool[slice * LINKS + link].push_back(line);
          enqueue(make_flit(OP_RDS, index, link, line, 0));
        end
      end
    end
    wait_quiet();
    pmiss_percent = 10;
    random_rate = 80;
    alloc_allowed = 1'b0;
    gen_mode = GEN_RANDOM;
    cycles(100);

    note("reset_pclk: presetn low");
    credits_before = credits_seen[0][0] + credits_seen[1][0];
    @(negedge pclk);
    presetn = 1'b0;
    shadow_ctrl = 32'h1;
    shadow_mask = 32'h0;
    shadow_inject = 32'h0;
    repeat (4) @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = REG_CTRL;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (3) begin
      #4.5;
      if (apb_pready !== 1'b0) begin
        fail("apb_in_reset", "APB answered while presetn is low");
      end
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge pclk);
    if (credits_seen[0][0] + credits_seen[1][0] == credits_before) begin
      fail("clk_traffic", "no request credit while only presetn was low");
    end
    presetn = 1'b1;
    note("reset_pclk: presetn high, access in the first cycle after synchronization");
    @(negedge pclk);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_CTRL;
    @(negedge pclk);
    apb_penable = 1'b1;
    #4.5;
    if (apb_pready !== 1'b1 || apb_prdata !== 32'h1) begin
      fail("apb_after_reset", $sformatf("first access read %08h ready %0d, expected CTRL 00000001 ready 1", apb_prdata,
                                        apb_pready));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    reg_expect(REG_WAY_MASK, 32'h0, "WAY_MASK after presetn");
    reg_expect(REG_ERR_INJECT, 32'h0, "ERR_INJECT after presetn");
    repeat (CONFIG_PCLK) @(posedge pclk);
    gen_mode = GEN_NONE;
    wait_quiet();
    model.set_way_mask(32'h0);

    note("reset_pclk: default way mask in use");
    spare = make_line(1, 80, 30'h0600_01F1);
    do_one(make_flit(OP_RDS, 4, link_of(spare), spare, 0));
    note("reset_pclk: error count kept by the clk side");
    check_counters();
    gen_mode = GEN_RANDOM;
    alloc_allowed = 1'b1;
    cycles(200);
    gen_mode = GEN_NONE;
  endtask

  // Starved probe and home-agent channels with probe misses outstanding
  task automatic test_starve();
    logic [LINE_W-1:0] missing[8];
    int group_a[$];
    longint start;

    note("starve: lines for forwarded probes");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < 12; index++) begin
          logic [LINE_W-1:0] line;
          line = make_line(slice, 2 * (20 + index) + link, 30'h0700_0000 + index);
          pool[slice * LINKS + link].push_back(line);
          enqueue(make_flit(OP_RDS, index % CORES, link, line, 0));
        end
      end
    end
    for (int index = 0; index < 8; index++) begin
      missing[index] = make_line(index / 2, 2 * (60 + index) + index % 2, 30'h0700_0100 + index);
      enqueue(make_flit(OP_RDS, 1, link_of(missing[index]), missing[index], 0));
    end
    wait_quiet();
    for (int index = 0; index < 8; index++) begin
      enqueue(make_flit(OP_RDS, 2, link_of(missing[index]), missing[index], 0));
    end
    wait_quiet();

    note("starve: forwarded probes whose forwarders dropped the line");
    rsp_hold[0] = 1'b1;
    rsp_hold[1] = 1'b1;
    for (int index = 0; index < 8; index++) begin
      drop_line[missing[index]] = 1;
      rsp_group[missing[index]] = index % 2;
      enqueue(make_flit(OP_RDS, 3, link_of(missing[index]), missing[index], 0));
    end
    wait_outputs();
    if (rsp_sched.size() != 8) begin
      fail("starve_setup", $sformatf("%0d probe misses scheduled, expected 8", rsp_sched.size()));
    end

    note("starve: probe credits withheld, requests flood until the request credits stop");
    recv_starve[0] = 1'b1;
    recv_starve[1] = 1'b1;
    gen_mode = GEN_WORKLOAD;
    start = cycle;
    while (cycle - last_req_credit_cycle < 60 && cycle - start < 2000) begin
      cycles(1);
    end
    gen_mode = GEN_NONE;
    note($sformatf("starve: request credits stopped, %0d probes waiting", exp_total));

    note("starve: probe misses sent while the requests are stalled");
    track_class = 1;
    track_ids = 1'b1;
    rsp_hold[0] = 1'b0;
    cycles(150);
    track_ids = 1'b0;
    track_class = -1;
    foreach (tracked_ids[index]) begin
      group_a.push_back(tracked_ids[index]);
    end
    tracked_ids.delete();
    if (group_a.size() != 4) begin
      fail("response_progress", $sformatf("%0d of 4 probe misses were sent", group_a.size()));
    end
    foreach (group_a[index]) begin
      if (info.exists(group_a[index])) begin
        fail("response_progress", $sformatf("probe miss %0d still waiting behind stalled requests", index));
      end
    end
    if (cycle - last_req_credit_cycle < 150) begin
      note("starve: note that request credits moved during the probe-miss window");
    end

    note("starve: home-agent credits withheld as well");
    recv_starve[HA] = 1'b1;
    rsp_hold[1] = 1'b0;
    cycles(300);

    note("starve: all credits released");
    recv_starve[0] = 1'b0;
    recv_starve[1] = 1'b0;
    recv_starve[HA] = 1'b0;
    wait_quiet();

    note("starve: random stalls");
    random_stalls = 1'b1;
    pmiss_percent = 30;
    alloc_allowed = 1'b1;
    random_rate = 90;
    gen_mode = GEN_RANDOM;
    cycles(600);
    gen_mode = GEN_NONE;
    random_stalls = 1'b0;
  endtask

  // Full back-invalidation queue and requests for queued victims
  task automatic exhaust_probe_credits(input int channel);
    longint start;
    recv_starve[channel] = 1'b1;
    gen_mode = GEN_NONE;
    wait_quiet();
    start = cycle;
    while (recv_count[channel] < recv_granted[channel]) begin
      logic [LINE_W-1:0] line;
      entry_t entry;
      line = pool[(2 * channel + rand_below(2)) * LINKS + rand_below(2)][rand_below(8)];
      entry = model.get_entry(line);
      if (model.find_way(line) >= 0) begin
        enqueue(make_flit(OP_RDS, other_core(int'(entry.owner)), link_of(line), line, 0));
        wait_quiet(100);
      end
      if (cycle - start > 1500) begin
        fail("credit_exhaust", "probe credits not used up");
        return;
      end
    end
  endtask

  task automatic test_binv();
    logic [LINE_W-1:0] victim_line;
    logic [LINE_W-1:0] line;
    entry_t entry;
    int queued;
    longint start;
    int blocked_id;

    note("binv: filling sets in slices 0 and 1");
    for (int slice = 0; slice < 2; slice++) begin
      miss_slices.push_back(slice);
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < 4; index++) begin
          miss_sets[slice * LINKS + link].push_back(128 + 2 * index + link);
        end
        for (int index = 0; index < 8; index++) begin
          pool[slice * LINKS + link].push_back(make_line(slice, 2 * (10 + index) + link, 30'h0800_0000 + index));
          enqueue(make_flit(OP_RDS, index, link, pool[slice * LINKS + link][index], 0));
        end
      end
    end
    wait_quiet();
    miss_tag_next = 30'h0810_0000;
    miss_rdu_percent = 40;
    pwb_percent = 100;
    gen_budget = 160;
    gen_mode = GEN_MISS;
    while (gen_budget > 0) begin
      cycles(1);
    end
    gen_mode = GEN_NONE;
    wait_quiet();

    note("binv: probe channel 0 credits used up");
    exhaust_probe_credits(0);

    note("binv: one victim queued, then a request for its line");
    gen_budget = 1;
    gen_mode = GEN_MISS;
    while (gen_budget > 0) begin
      cycles(1);
    end
    gen_mode = GEN_NONE;
    cycles(40);
    victim_line = '0;
    for (int key = 0; key < 2 * SETS; key++) begin
      if (exp_binv[key].size() > 0) begin
        victim_line = exp_binv[key][0].line;
      end
    end
    if (victim_line == '0) begin
      fail("binv_setup", "no victim queued");
      return;
    end
    note($sformatf("binv: victim %010h queued", victim_line));
    track_ids = 1'b1;
    enqueue(make_flit(OP_RDS, 6, link_of(victim_line), victim_line, 0));
    cycles(2);
    track_ids = 1'b0;
    blocked_id = tracked_ids.size() > 0 ? tracked_ids[0] : -1;
    tracked_ids.delete();
    track_ids = 1'b1;
    for (int index = 0; index < 4; index++) begin
      line = pool[int'(line_slice(victim_line)) * LINKS + 1 - link_of(victim_line)][index];
      enqueue(make_flit(OP_WB, 7, 1 - link_of(victim_line), line, 0));
    end
    cycles(60);
    track_ids = 1'b0;
    foreach (tracked_ids[index]) begin
      if (info.exists(tracked_ids[index])) begin
        fail("held_request", "the other link's requests waited behind a held request");
      end
    end
    tracked_ids.delete();
    if (!info.exists(blocked_id)) begin
      fail("victim_hold", "request for a queued victim's line finished while its probe was still queued");
    end
    recv_starve[0] = 1'b0;
    wait_quiet();
    entry = model.get_entry(victim_line);
    do_one(make_flit(OP_RDS, other_core(int'(entry.owner)), link_of(victim_line), victim_line, 0));

    note("binv: victim read again by the next lookups, before its copy reaches T1");
    exhaust_probe_credits(0);
    for (int slice = 0; slice < 2; slice++) begin
      int set;
      int way;
      set = miss_sets[slice * LINKS][0];
      way = plru_victim(model.plru[slice][set], '1);
      line = make_line(slice, set, model.entry[slice][set][way].tag);
      enqueue(make_flit(OP_RDS, 3, 0, make_line(slice, set, miss_tag_next), 0));
      miss_tag_next++;
      enqueue(make_flit(OP_RDS, 1, 0, line, 0));
      enqueue(make_flit(OP_RDS, 2, 0, line, 0));
    end
    cycles(60);
    recv_starve[0] = 1'b0;
    wait_quiet();

    note("binv: filling the back-invalidation queue");
    exhaust_probe_credits(0);
    gen_budget = 1_000_000;
    miss_rdu_percent = 30;
    gen_mode = GEN_MISS;
    start = cycle;
    while (!(held[0][0] == 0 && held[1][0] == 0 && cycle - last_req_credit_cycle > 100) && cycle - start < 3000) begin
      cycles(1);
    end
    gen_mode = GEN_NONE;
    queued = 0;
    for (int key = 0; key < 2 * SETS; key++) begin
      queued += exp_binv[key].size();
    end
    note($sformatf("binv: request credits stopped with %0d back-invalidations queued", queued));
    if (queued <= 48) begin
      fail("biq_fill", $sformatf("queue stopped taking victims at %0d entries", queued));
    end

    note("binv: draining, with requests for the last victims");
    recv_starve[0] = 1'b0;
    cycles(4);
    for (int key = 0; key < 2 * SETS; key++) begin
      if (exp_binv[key].size() > 0) begin
        line = exp_binv[key][exp_binv[key].size() - 1].line;
        enqueue(make_flit(OP_RDS, 5, link_of(line), line, 0));
        enqueue(make_flit(OP_RDS, 6, link_of(line), line, 0));
      end
    end
    wait_quiet();
  endtask

  // Register access and changes in mid-traffic
  task automatic test_regs();
    longint rsp_before;
    int held_at_stop;

    note("regs: reset values");
    repeat (SNAPSHOT_PCLK) @(posedge pclk);
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    reg_expect(REG_WAY_MASK, 32'h0, "WAY_MASK");
    reg_expect(REG_ERR_CORRECTED, 32'h0, "ERR_CORRECTED");
    reg_expect(REG_ERR_UNCORRECTED, 32'h0, "ERR_UNCORRECTED");
    reg_expect(REG_ERR_INJECT, 32'h0, "ERR_INJECT");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(12'h018, 32'h0, "unused 0x018");
    reg_expect(12'hFFC, 32'h0, "unused 0xFFC");

    note("regs: write and read back");
    apb_write(REG_ERR_INJECT, 32'h7FFF_FFFF);
    reg_expect(REG_ERR_INJECT, INJECT_FIELDS, "ERR_INJECT");
    apb_write(REG_ERR_INJECT, 32'h0);
    apb_write(REG_WAY_MASK, 32'hFFFF_FFFF);
    reg_expect(REG_WAY_MASK, MASK_FIELDS, "WAY_MASK");
    apb_write(REG_WAY_MASK, 32'h0);
    apb_write(12'h018, 32'hFFFF_FFFF);
    reg_expect(12'h018, 32'h0, "unused 0x018");
    apb_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    repeat (CONFIG_PCLK) @(posedge pclk);

    note("regs: traffic");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < 36; index++) begin
          pool[slice * LINKS + link].push_back(make_line(slice, 2 * (30 + index % 3) + link, 30'h0900_0000 + index));
        end
      end
    end
    pmiss_percent = 20;
    pwb_percent = 70;
    random_rate = 85;
    alloc_allowed = 1'b1;
    gen_mode = GEN_RANDOM;
    cycles(200);

    foreach (mask_steps[index]) begin
      note($sformatf("regs: WAY_MASK %02h in mid-traffic", mask_steps[index]));
      alloc_allowed = 1'b0;
      while (alloc_inflight != 0) begin
        cycles(1);
      end
      set_way_mask(mask_steps[index]);
      alloc_allowed = 1'b1;
      cycles(250);
    end

    note("regs: CTRL.ENABLE off in mid-traffic");
    apb_write(REG_CTRL, 32'h0);
    shadow_ctrl = 32'h0;
    repeat (CONFIG_PCLK) @(posedge pclk);
    disabled_check = 1'b1;
    rsp_before = credits_seen[0][1] + credits_seen[1][1];
    for (int index = 0; index < 6; index++) begin
      line_for_pwb(index);
    end
    cycles(200);
    held_at_stop = held[0][0] + held[1][0];
    if (credits_seen[0][1] + credits_seen[1][1] == rsp_before) begin
      fail("response_credit", "no probe-response credit while CTRL.ENABLE is 0");
    end
    note($sformatf("regs: %0d request credits held by the bench while disabled", held_at_stop));
    disabled_check = 1'b0;
    apb_write(REG_CTRL, 32'h1);
    shadow_ctrl = 32'h1;
    repeat (CONFIG_PCLK) @(posedge pclk);
    cycles(300);
    gen_mode = GEN_NONE;
    wait_quiet();
    set_way_mask(32'h0);
  endtask

  // Write-back answering a probe, in a set that no request uses
  task automatic line_for_pwb(input int index);
    logic [LINE_W-1:0] line;
    line = make_line(index % SLICES, 240 + index, 30'h0900_1000 + index);
    schedule_response(make_flit(OP_PWB, index % CORES, link_of(line), line, 0));
  endtask

  // Probe misses, hand-off and the self-probe rule
  task automatic test_probe_miss();
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] b;
    a = make_line(0, 24, 30'h0A00_0000);
    b = make_line(3, 25, 30'h0A00_0001);

    note("probe_miss: forward chain and hand-off on clean eviction");
    do_one(make_flit(OP_RDS, 1, link_of(a), a, 0));
    do_one(make_flit(OP_RDS, 2, link_of(a), a, 0));
    do_one(make_flit(OP_RDS, 3, link_of(a), a, 0));
    do_one(make_flit(OP_EVC, 3, link_of(a), a, 0));
    drop_line[a] = 1;
    do_one(make_flit(OP_RDS, 5, link_of(a), a, 0));

    note("probe_miss: requester that is the forwarder");
    do_one(make_flit(OP_RDS, 5, link_of(a), a, 0));
    do_one(make_flit(OP_RDU, 5, link_of(a), a, 0));
    do_one(make_flit(OP_RDS, 5, link_of(a), a, 0));
    do_one(make_flit(OP_RDU, 5, link_of(a), a, 0));

    note("probe_miss: dirty owner evicts, then a forwarder drops the line");
    do_one(make_flit(OP_RDS, 6, link_of(a), a, 0));
    do_one(make_flit(OP_EVC, 5, link_of(a), a, 0));
    drop_line[a] = 1;
    do_one(make_flit(OP_RDS, 7, link_of(a), a, 0));
    do_one(make_flit(OP_RDS, 7, link_of(a), a, 0));

    note("probe_miss: read-unique whose forwarder dropped the line");
    do_one(make_flit(OP_RDS, 1, link_of(a), a, 0));
    drop_line[a] = 1;
    do_one(make_flit(OP_RDU, 2, link_of(a), a, 0));
    do_one(make_flit(OP_EVD, 2, link_of(a), a, 0));
    do_one(make_flit(OP_RDS, 3, link_of(a), a, 0));

    note("probe_miss: write-backs and unsolicited probe responses");
    do_one(make_flit(OP_RDU, 4, link_of(b), b, 0));
    do_one(make_flit(OP_RDS, 6, link_of(b), b, 0));
    do_one(make_flit(OP_WB, 4, link_of(b), b, 0));
    do_one(make_flit(OP_WB, 6, link_of(b), b, 0));
    do_one(make_flit(OP_PMISS, 0, link_of(b), b, 4));
    do_one(make_flit(OP_PWB, 6, link_of(b), b, 0));
    do_one(make_flit(OP_NONE, 6, link_of(b), b, 0));
    do_one(make_flit(OP_EVC, 3, link_of(b), b, 0));
    do_one(make_flit(OP_EVD, 3, link_of(b), b, 0));
    do_one(make_flit(OP_PMISS, 1, link_of(b), b, 6));
    do_one(make_flit(OP_RDS, 2, link_of(b), b, 0));

    note("probe_miss: random traffic with frequent probe misses");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < 20; index++) begin
          pool[slice * LINKS + link].push_back(make_line(slice, 2 * (40 + index % 2) + link, 30'h0A00_0100 + index));
        end
      end
    end
    pmiss_percent = 50;
    pwb_percent = 80;
    random_rate = 70;
    alloc_allowed = 1'b1;
    gen_mode = GEN_RANDOM;
    cycles(800);
    gen_mode = GEN_NONE;
  endtask

  // Mixed random traffic
  task automatic test_random();
    int steps;
    note($sformatf("random: seed %0d", seed));
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < 36; index++) begin
          pool[slice * LINKS + link].push_back(make_line(slice, 2 * (rand_below(3) * 37 % 128) + link,
                                                         30'h0B00_0000 + rand_below(12) + 16 * index));
        end
      end
    end
    pmiss_percent = 25;
    pwb_percent = 60;
    random_rate = 75;
    alloc_allowed = 1'b1;
    random_stalls = 1'b1;
    gen_mode = GEN_RANDOM;
    steps = 4;
    for (int step = 0; step < steps; step++) begin
      logic [31:0] mask;
      cycles(600);
      mask = 32'(rand_below(256));
      note($sformatf("random: WAY_MASK %02h", mask & MASK_FIELDS));
      alloc_allowed = 1'b0;
      while (alloc_inflight != 0) begin
        cycles(1);
      end
      set_way_mask(mask);
      alloc_allowed = 1'b1;
    end
    cycles(400);
    gen_mode = GEN_NONE;
    random_stalls = 1'b0;
  endtask

  // Bench state before the first reset
  task automatic clear_state();
    cycle = 0;
    error_count = 0;
    rng = 64'h9E37_79B9_7F4A_7C15;
    clocks_on = 1'b0;
    rst_n = 1'b0;
    rst_request = 1'b1;
    rst_assert_cycle = 0;
    rst_release_cycle = 0;
    reset_junk = 1'b0;
    junk_credit_cycle = -1;
    presetn = 1'b0;
    credit_start_cycle = 1 << 30;
    last_req_credit_cycle = 0;
    disabled_check = 1'b0;
    next_id = 0;
    next_seq = 0;
    exp_total = 0;
    alloc_inflight = 0;
    track_ids = 1'b0;
    track_class = -1;
    gen_mode = GEN_NONE;
    gen_budget = 0;
    alloc_allowed = 1'b1;
    miss_rdu_percent = 0;
    miss_tag_next = 0;
    same_link = 0;
    same_gap = 1;
    same_last = 0;
    random_rate = 0;
    random_stalls = 1'b0;
    pmiss_percent = 0;
    pwb_percent = 100;
    rsp_delay = 2;
    rsp_hold[0] = 1'b0;
    rsp_hold[1] = 1'b0;
    window_on = 1'b0;
    window_sent = 0;
    shadow_ctrl = 32'h1;
    shadow_mask = 32'h0;
    shadow_inject = 32'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_go = 1'b0;
    quiet_wait = 1'b0;
    quiet_outputs_only = 1'b0;
    credit_wait = 1'b0;
    quiet_tail = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int link = 0; link < LINKS; link++) begin
      req_valid[link] = 1'b0;
      req_flit[link] = '0;
      txn_next[link] = 8'(17 * link);
      slice_turn[link] = 0;
      for (int cls = 0; cls < 2; cls++) begin
        held[link][cls] = 0;
        credits_seen[link][cls] = 0;
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_credit[channel] = 1'b0;
      recv_cap[channel] = RECEIVER_DEPTH;
      recv_pending[channel] = 0;
      recv_granted[channel] = 0;
      recv_count[channel] = 0;
      recv_starve[channel] = 1'b0;
    end
    for (int kind = 0; kind < 4; kind++) begin
      probes_seen[kind] = 0;
    end
    for (int kind = 0; kind < 8; kind++) begin
      results_seen[kind] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      window_slice[slice] = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          inflight[slice][set][queue] = 0;
        end
        rsp_waiting[slice][set] = 0;
      end
    end
    for (int index = 0; index < SLICES * LINKS; index++) begin
      miss_turn[index] = 0;
    end
  endtask

  initial begin
    clear_state();
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    rng = rng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(next_random());
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    cycle_limit = 40000;
    $display("[0] test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    clocks_on = 1'b1;

    boot();
    case (test_name)
      "workload": test_workload();
      "miss_stream": test_miss_stream();
      "same_set": test_same_set();
      "errors": test_errors();
      "reset_clk": test_reset_clk();
      "reset_pclk": test_reset_pclk();
      "starve": test_starve();
      "binv": test_binv();
      "regs": test_regs();
      "probe_miss": test_probe_miss();
      "random": test_random();
      default: fail("test_name", $sformatf("unknown test %s", test_name));
    endcase
    finish_checks();
    finish_run();
  end

endmodule
