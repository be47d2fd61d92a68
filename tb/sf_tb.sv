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

  // With rst_n first sampled high at the end of cycle r, probe and home-agent credits count from cycle r+2
  localparam int CREDIT_START = 2;

  // A configuration write is in use on the clk side within this many pclk cycles
  localparam int CONFIG_PCLK = 20;

  // Lookups behind a pending scrub before T1 leaves it a slot: 16 cycles at one lookup in two, and two more
  // that were between T1 and S3 when the scrub was loaded
  localparam int SCRUB_HOLD_LOOKUPS = 10;

  // Wait after an injection write. It covers a whole configuration handshake, so that back-to-back armings
  // travel in transfers of their own.
  localparam int ARM_PCLK = 5;

  // Error counts and STATUS may lag by up to 64 pclk cycles
  localparam int SNAPSHOT_PCLK = 66;

  // Register copy across resets of both domains
  localparam int PRESETN_HOLD_PCLK = 80;
  localparam int COPY_READS = 40;
  localparam int STATUS_READS_MAX = 150;
  localparam int RST_AFTER_PRESETN = 180;
  localparam int PRESETN_AFTER_RST_PCLK = 10;

  // The victim copy reaches T1 within this many cycles of the evicting lookup's first output
  localparam int HOLD_MARGIN = 6;

  localparam logic [31:0] INJECT_FIELDS = 32'h0003_7F7F;
  localparam logic [31:0] MASK_FIELDS = ((32'd1 << WAYS) - 32'd1) & ~32'd1;

  // Armings around an rst_n pulse
  localparam logic [LINE_W-1:0] ARM_LINE = 40'h5D_1015_70F0;
  localparam int ARM_SET = 60;
  localparam int ARM_PULSE = 12;
  localparam int ARM_DELAY_MAX = 18;
  localparam int ARM_INSIDE[3] = '{1, 6, 11};
  localparam int ARM_READ_GAP = 20;
  localparam int ARM_STREAM = 48;

  // Pclk period, and the closest a moved pclk edge comes to a clk edge
  localparam int PCLK_PS = 10_000;
  localparam int PHASE_MARGIN_PS = 100;

  typedef enum int {
    GEN_NONE,
    GEN_WORKLOAD,
    GEN_MISS,
    GEN_SAME,
    GEN_RANDOM,
    GEN_REREAD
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
    int opcode;
  } info_t;

  typedef struct {
    longint due;
    logic [63:0] flit;
    int group;
    bit back_to_back;
  } response_t;

  typedef struct {
    bit holds;
    bit dirty;
    bit unique_copy;
    int reading;
    bit read_unique;
    logic [7:0] read_txn;
  } copy_t;

  typedef struct {
    longint due;
    int core;
    logic [LINE_W-1:0] line;
    bit unique_copy;
    bit dirty;
  } fill_t;

  typedef struct {
    int core;
    logic [79:0] flit;
  } waiting_t;

  typedef struct {
    longint cycle;
    int channel;
    logic [79:0] flit;
  } pin_t;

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
  bit watch_ids;
  int watched[$];
  longint watch_seen[int];

  // ERROR results that any of these sets may give, and those seen
  bit accept_error_keys[int];
  int accepted_errors[$];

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
  bit recv_one[CHANNELS];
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

  // Directed flits that wait for their cycle
  response_t later[$];

  // Core copies on tracked lines, and unordered reads
  bit tracked[logic [LINE_W-1:0]];
  copy_t copies[logic [LINE_W+2:0]];
  int unordered[logic [LINE_W+2:0]];
  waiting_t after_fill[$];
  fill_t fills[$];
  fill_t ha_held[$];
  fill_t ha_binv[$];
  longint ha_binv_next;
  int fill_delay;
  int stale_ignored;
  int forwards_waited;
  int pmiss_reading;

  // Pending forward and ORDER probes, and BINV probes seen before them
  bit fwd_pending[int];
  int binv_early[SLICES][$];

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
  longint apb_done_cycle;

  // Resets
  bit rst_request;
  longint rst_assert_cycle;
  longint rst_release_cycle;
  bit reset_junk;
  longint junk_credit_cycle;
  bit edge_credit;
  longint pulse_fall_cycle;
  longint pulse_rise_cycle;
  int pclk_stretch_ps;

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
  logic [LINE_W-1:0] reread_sets[$];
  int reread_budget;
  longint reread_tag_next;
  logic [63:0] reread_next[LINKS][$];
  logic [LINE_W-1:0] sweep_lines[$];
  logic [LINE_W-1:0] sweep_full[$];
  int pair_victims;

  logic [31:0] mask_steps[5] = '{32'hFF, 32'h00, 32'hAA, 32'h0F, 32'hFE};

  // Registers as the bench wrote them
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_mask;
  logic [31:0] shadow_inject;

  // Outputs checked, by kind
  int probes_seen[4];
  int results_seen[8];

  // Probes and results in pin order, kept while a directed case checks their order
  bit pin_log_on;
  pin_t pin_log[$];
  int pmiss_sent;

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

      // Stretch one low phase when a run moves pclk against clk
      if (!pclk && pclk_stretch_ps > 0) begin
        #(pclk_stretch_ps / 1000.0);
        pclk_stretch_ps = 0;
      end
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
    return $sformatf("type %0d core %0d info %02h line %010h way %0d redirect %0d raw %016h",
                     flit[2:0], flit[5:3], flit[13:6], flit[53:14], flit[56:54], flit[57], flit[63:0]);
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

  // What a sent request does to the copies of its core
  function automatic void note_request(input logic [63:0] flit);
    logic [LINE_W-1:0] line;
    int core;
    logic [LINE_W+2:0] key;
    line = flit[53:14];
    core = int'(flit[5:3]);
    key = copy_key(core, line);
    if (flit[2:0] == OP_RDS || flit[2:0] == OP_RDU) begin
      unordered[key] = unordered.exists(key) ? unordered[key] + 1 : 1;
    end
    if (!tracked.exists(line)) begin
      return;
    end
    touch_copy(core, line);
    case (flit[2:0])
      OP_RDS, OP_RDU: begin
        copies[key].reading = 1;
        copies[key].read_unique = flit[2:0] == OP_RDU;
        copies[key].read_txn = flit[13:6];
      end
      OP_EVC, OP_EVD: begin
        copies[key].holds = 1'b0;
        copies[key].dirty = 1'b0;
      end
      OP_WB: begin
        copies[key].dirty = 1'b0;
        copies[key].unique_copy = 1'b0;
      end
      default: begin
      end
    endcase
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
    note_request(item.flit);
    if (item.flit[2:0] == OP_PMISS) begin
      pmiss_sent++;
    end
    id = next_id;
    next_id++;
    if (track_ids && (track_class < 0 || track_class == cls)) begin
      tracked_ids.push_back(id);
    end
    if (watch_ids) begin
      watched.push_back(id);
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
    record.opcode = int'(item.flit[2:0]);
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
        OUT_FWD: begin
          exp_fwd[key].push_back(entry);
          fwd_pending[id] = 1'b1;
        end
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
    if (model.victim && slice < 2) begin
      pair_victims++;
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
      watch_seen[entry.id] = cycle;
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
    response.back_to_back = 1'b0;
    rsp_sched.push_back(response);
    rsp_waiting[line_slice(line)][line[9:2]]++;
  endfunction

  function automatic logic [LINE_W+2:0] copy_key(input int core, input logic [LINE_W-1:0] line);
    return {3'(core), line};
  endfunction

  // A core's read of a line is ordered once a probe names the core as requester for it
  function automatic bit read_unordered(input int core, input logic [LINE_W-1:0] line);
    return unordered.exists(copy_key(core, line)) && unordered[copy_key(core, line)] > 0;
  endfunction

  function automatic void mark_ordered(input int core, input logic [LINE_W-1:0] line, input logic [7:0] txn);
    logic [LINE_W+2:0] key;
    key = copy_key(core, line);
    if (read_unordered(core, line)) begin
      unordered[key]--;
    end
    if (tracked.exists(line) && copies.exists(key) && copies[key].reading == 1 && copies[key].read_txn == txn) begin
      copies[key].reading = 2;
    end
  endfunction

  // Cores without tracked copies
  function automatic void respond_untracked(input logic [79:0] flit);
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
        schedule_response(make_request(OP_PMISS, flit[56:54], flit[64:57], line, flit[13:11],
                                       read_unordered(int'(flit[13:11]), line)));
      end
    end else if (flit[1:0] == PROBE_BINV && flit[2] && chance(pwb_percent)) begin
      schedule_response(make_flit(OP_PWB, int'(flit[13:11]), link_of(line), line, 0));
    end
  endfunction

  // Cores with tracked copies
  function automatic void schedule_fill(input int core, input logic [LINE_W-1:0] line, input bit unique_copy,
                                        input bit dirty);
    fill_t fill;
    fill.due = cycle + fill_delay;
    fill.core = core;
    fill.line = line;
    fill.unique_copy = unique_copy;
    fill.dirty = dirty;
    fills.push_back(fill);
  endfunction

  function automatic void write_back_copy(input int core, input logic [LINE_W-1:0] line);
    schedule_response(make_flit(OP_PWB, core, link_of(line), line, 0));
    copies[copy_key(core, line)].dirty = 1'b0;
  endfunction

  function automatic void invalidate_copy(input int core, input logic [LINE_W-1:0] line, input bit write_back);
    if (copies[copy_key(core, line)].holds && copies[copy_key(core, line)].dirty && write_back) begin
      write_back_copy(core, line);
    end
    copies[copy_key(core, line)].holds = 1'b0;
    copies[copy_key(core, line)].dirty = 1'b0;
  endfunction

  // Invalidate a copy, writing it back first if it is dirty. An owner that already sent its write-back holds no
  // dirty copy, and that write-back is the one the home agent awaits.
  function automatic void apply_invalidation(input int core, input logic [79:0] flit);
    invalidate_copy(core, flit[53:14], 1'b1);
  endfunction

  function automatic void serve_probe(input int core, input logic [79:0] flit);
    logic [LINE_W-1:0] line;
    int requester;
    line = flit[53:14];
    requester = int'(flit[56:54]);
    if (flit[1:0] == PROBE_FWD_S) begin
      schedule_fill(requester, line, 1'b0, 1'b0);
      copies[copy_key(core, line)].unique_copy = 1'b0;
    end else begin
      schedule_fill(requester, line, 1'b1, copies[copy_key(core, line)].dirty);
      invalidate_copy(core, line, 1'b0);
    end
  endfunction

  function automatic void touch_copy(input int core, input logic [LINE_W-1:0] line);
    if (!copies.exists(copy_key(core, line))) begin
      copy_t empty;
      empty.holds = 1'b0;
      empty.dirty = 1'b0;
      empty.unique_copy = 1'b0;
      empty.reading = 0;
      empty.read_unique = 1'b0;
      empty.read_txn = '0;
      copies[copy_key(core, line)] = empty;
    end
  endfunction

  // Invalidate one target
  function automatic void invalidate_target(input int core, input logic [79:0] flit);
    logic [LINE_W-1:0] line;
    line = flit[53:14];
    touch_copy(core, line);
    if (copies[copy_key(core, line)].reading == 2) begin
      after_fill.push_back('{core: core, flit: flit});
    end else if (!copies[copy_key(core, line)].holds && copies[copy_key(core, line)].reading == 1) begin
      stale_ignored++;
    end else begin
      apply_invalidation(core, flit);
    end
  endfunction

  function automatic void respond_tracked(input logic [79:0] flit);
    logic [LINE_W-1:0] line;
    int forwarder;
    int requester;
    line = flit[53:14];
    forwarder = int'(flit[13:11]);
    requester = int'(flit[56:54]);
    if (flit[1:0] == PROBE_FWD_S || flit[1:0] == PROBE_FWD_U) begin
      touch_copy(forwarder, line);
      if (copies[copy_key(forwarder, line)].holds) begin
        serve_probe(forwarder, flit);
      end else if (copies[copy_key(forwarder, line)].reading == 2) begin
        after_fill.push_back('{core: forwarder, flit: flit});
        forwards_waited++;
      end else begin
        schedule_response(make_request(OP_PMISS, 3'(requester), flit[64:57], line, 3'(forwarder),
                                       copies[copy_key(forwarder, line)].reading == 1));
        if (copies[copy_key(forwarder, line)].reading == 1) begin
          pmiss_reading++;
        end
      end
      if (flit[1:0] == PROBE_FWD_U) begin
        for (int core = 0; core < CORES; core++) begin
          if (flit[3 + core] && core != forwarder && core != requester) begin
            invalidate_target(core, flit);
          end
        end
      end
    end else if (flit[1:0] == PROBE_BINV) begin
      for (int core = 0; core < CORES; core++) begin
        if (flit[3 + core]) begin
          invalidate_target(core, flit);
        end
      end
    end
  endfunction

  // Complete a read
  function automatic void complete_fill(input fill_t fill);
    logic [LINE_W+2:0] key;
    key = copy_key(fill.core, fill.line);
    touch_copy(fill.core, fill.line);
    copies[key].reading = 0;
    copies[key].holds = 1'b1;
    copies[key].unique_copy = fill.unique_copy;

    // A line obtained by RDU is installed modified, as the directory records it
    copies[key].dirty = fill.dirty || fill.unique_copy;
    for (int index = 0; index < after_fill.size(); index++) begin
      if (after_fill[index].core == fill.core && after_fill[index].flit[53:14] == fill.line) begin
        logic [79:0] flit;
        flit = after_fill[index].flit;
        after_fill.delete(index);
        index--;
        if (flit[1:0] == PROBE_BINV || int'(flit[13:11]) != fill.core) begin
          apply_invalidation(fill.core, flit);
        end else if (copies[key].holds) begin
          serve_probe(fill.core, flit);
        end else begin
          schedule_response(make_request(OP_PMISS, flit[56:54], flit[64:57], fill.line, 3'(fill.core), 1'b0));
        end
      end
    end
  endfunction

  // A core uses a fill only once its read is ordered, so a fill from memory that overtakes the ORDER probe waits
  function automatic bit fill_unordered(input fill_t fill);
    logic [LINE_W+2:0] key;
    key = copy_key(fill.core, fill.line);
    return copies.exists(key) && copies[key].reading == 1;
  endfunction

  function automatic void release_fills();
    for (int index = 0; index < fills.size(); index++) begin
      if (fills[index].due <= cycle && !fill_unordered(fills[index])) begin
        fill_t fill;
        fill = fills[index];
        fills.delete(index);
        index--;
        complete_fill(fill);
      end
    end
  endfunction

  // Home agent on tracked lines. Each BINV result awaits one write-back of its line from the victim's owner. A
  // READ waits only for the write-backs awaited by earlier BINV results of its line, and a READ with the
  // redirect mark (bit 57) waits for none, because its lookup is older than those victims.
  function automatic void home_agent(input logic [63:0] flit, input bit probe_writeback);
    logic [LINE_W-1:0] line;
    int core;
    line = flit[53:14];
    core = int'(flit[5:3]);
    if (flit[2:0] == RESULT_BINV) begin
      ha_binv.push_back('{due: ha_binv_next, core: core, line: line, unique_copy: 1'b0, dirty: 1'b0});
      ha_binv_next++;
    end else if (flit[2:0] == RESULT_WRITEBACK) begin
      bit awaited;
      awaited = 1'b0;
      foreach (ha_binv[index]) begin
        if (ha_binv[index].line == line && ha_binv[index].core == core) begin
          ha_binv.delete(index);
          awaited = 1'b1;
          break;
        end
      end

      // A core writes back in answer to a probe only for a dirty BINV that names it as owner
      if (probe_writeback && !awaited) begin
        fail("unawaited_writeback", $sformatf("PWB of core %0d for line %010h follows no BINV result", core, line));
      end
      for (int index = 0; index < ha_held.size(); index++) begin
        if (ha_held[index].line == line && !ha_waits(ha_held[index])) begin
          schedule_fill(ha_held[index].core, line, ha_held[index].unique_copy, 1'b0);
          ha_held.delete(index);
          index--;
        end
      end
    end else if (flit[2:0] == RESULT_READ) begin
      fill_t held_read;
      touch_copy(core, line);
      held_read.due = ha_binv_next;
      held_read.core = core;
      held_read.line = line;
      held_read.unique_copy = copies[copy_key(core, line)].read_unique;
      held_read.dirty = 1'b0;
      if (!flit[57] && ha_waits(held_read)) begin
        ha_held.push_back(held_read);
      end else begin
        schedule_fill(core, line, held_read.unique_copy, 1'b0);
      end
    end
  endfunction

  // A held READ keeps the number of BINV results before it in its due field
  function automatic bit ha_waits(input fill_t held_read);
    foreach (ha_binv[index]) begin
      if (ha_binv[index].line == held_read.line && ha_binv[index].due < held_read.due) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void respond(input logic [79:0] flit);
    logic [LINE_W-1:0] line;
    line = flit[53:14];
    if (flit[1:0] != PROBE_BINV) begin
      mark_ordered(int'(flit[56:54]), line, flit[64:57]);
    end
    if (flit[1:0] == PROBE_TYPE_ORDER) begin
      return;
    end
    if (tracked.exists(line)) begin
      respond_tracked(flit);
    end else begin
      respond_untracked(flit);
    end
  endfunction

  function automatic void log_pin(input int channel, input logic [79:0] flit);
    if (pin_log_on) begin
      pin_log.push_back('{cycle: cycle, channel: channel, flit: flit});
    end
  endfunction

  // First logged probe of a line. A negative type matches any forward or ORDER probe, and a negative requester
  // matches any requester.
  function automatic int probe_at(input int kind, input logic [LINE_W-1:0] line, input int requester);
    foreach (pin_log[index]) begin
      logic [79:0] flit;
      flit = pin_log[index].flit;
      if (pin_log[index].channel != HA && flit[53:14] == line &&
          ((kind < 0) ? flit[1:0] != PROBE_BINV : int'(flit[1:0]) == kind) &&
          (requester < 0 || int'(flit[56:54]) == requester)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Logged results of a line, and the first of them. A negative core matches any core.
  function automatic int results_of(input int kind, input logic [LINE_W-1:0] line, input int core);
    int count;
    count = 0;
    foreach (pin_log[index]) begin
      if (pin_log[index].channel == HA && int'(pin_log[index].flit[2:0]) == kind &&
          pin_log[index].flit[53:14] == line && (core < 0 || int'(pin_log[index].flit[5:3]) == core)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int result_at(input int kind, input logic [LINE_W-1:0] line, input int core);
    foreach (pin_log[index]) begin
      if (pin_log[index].channel == HA && int'(pin_log[index].flit[2:0]) == kind &&
          pin_log[index].flit[53:14] == line && (core < 0 || int'(pin_log[index].flit[5:3]) == core)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Check that two logged outputs of one channel left in the given order
  function automatic void expect_order(input string check, input int first, input int second, input string text);
    if (first < 0 || second < 0) begin
      fail(check, $sformatf("%s: output not seen (log positions %0d and %0d)", text, first, second));
    end else if (first > second) begin
      fail(check, $sformatf("%s: order reversed, cycles %0d and %0d", text, pin_log[first].cycle,
                            pin_log[second].cycle));
    end else begin
      note($sformatf("%s: cycles %0d and %0d", text, pin_log[first].cycle, pin_log[second].cycle));
    end
  endfunction

  function automatic void start_pin_log();
    pin_log.delete();
    pin_log_on = 1'b1;
  endfunction

  // Scoreboard for probes. A slice's forward and ORDER probes leave in lookup order, so a BINV probe left
  // too early when another probe of its slice follows it ahead of its own lookup's probe.
  function automatic void on_probe(input int channel, input logic [79:0] flit);
    logic [LINE_W-1:0] line;
    int key;
    int slice;
    expect_t entry;
    recv_count[channel]++;
    if (recv_count[channel] > recv_granted[channel]) begin
      fail("probe_credit", $sformatf("probe %0d sent without a credit: %s", channel, describe(flit, 1'b1)));
    end
    recv_pending[channel]++;
    log_pin(channel, flit);
    line = flit[53:14];
    key = key_of(line);
    slice = int'(line_slice(line));
    if (slice / 2 != channel) begin
      fail("probe_channel", $sformatf("probe on channel %0d for slice %0d: %s", channel, slice, describe(flit, 1'b1)));
    end
    if (flit[1:0] == PROBE_BINV) begin
      if (exp_binv[key].size() == 0) begin
        fail("unexpected_probe", $sformatf("channel %0d: %s", channel, describe(flit, 1'b1)));
        return;
      end
      entry = exp_binv[key].pop_front();
      if (fwd_pending.exists(entry.id)) begin
        binv_early[slice].push_back(entry.id);
      end
    end else begin
      if (exp_fwd[key].size() == 0) begin
        fail("unexpected_probe", $sformatf("channel %0d: %s", channel, describe(flit, 1'b1)));
        return;
      end
      entry = exp_fwd[key].pop_front();
      for (int index = 0; index < exp_binv[key].size(); index++) begin
        if (exp_binv[key][index].line == line && exp_binv[key][index].seq < entry.seq) begin
          fail("binv_order", $sformatf("probe type %0d passed the back-invalidation of line %010h", flit[1:0], line));
        end
      end
      fwd_pending.delete(entry.id);
      for (int index = 0; index < binv_early[slice].size(); index++) begin
        if (binv_early[slice][index] == entry.id) begin
          binv_early[slice].delete(index);
          index--;
        end else begin
          fail("binv_before_older", $sformatf("slice %0d probe of an older lookup (%s) left after a BINV probe",
                                              slice, describe(flit, 1'b1)));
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
    bit probe_writeback;
    recv_count[HA]++;
    if (recv_count[HA] > recv_granted[HA]) begin
      fail("ha_credit", $sformatf("result sent without a credit: %s", describe({16'd0, flit}, 1'b0)));
    end
    recv_pending[HA]++;
    log_pin(HA, {16'd0, flit});
    if (flit[2:0] == RESULT_ERROR) begin
      key = int'(flit[23:22]) * SETS + int'(flit[21:14]);
    end else begin
      key = key_of(flit[53:14]);
    end
    if (flit[2:0] == RESULT_ERROR && accept_error_keys.exists(key)) begin
      accepted_errors.push_back((key * WAYS) + int'(flit[56:54]));
      accept_error_keys.delete(key);
      note($sformatf("ERROR result for slice %0d set %0d way %0d", flit[23:22], flit[21:14], flit[56:54]));
      return;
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
    probe_writeback = info.exists(entry.id) && info[entry.id].opcode == OP_PWB;
    output_seen(entry);
    if (flit[2:0] != RESULT_ERROR && tracked.exists(flit[53:14])) begin
      home_agent(flit, probe_writeback);
    end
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

  // A miss in a full set of pair 0, and right after it a read of the line that it displaced
  function automatic bit gen_reread(input int link, output tx_t item);
    item.back_to_back = 1'b0;
    item.measure = 1'b0;
    if (reread_next[link].size() > 0) begin
      item.flit = reread_next[link].pop_front();
      return 1'b1;
    end
    if (reread_budget <= 0) begin
      return 1'b0;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      logic [LINE_W-1:0] line;
      line = reread_sets[rand_below(reread_sets.size())];
      if (link_of(line) != link) begin
        continue;
      end
      line = make_line(int'(line_slice(line)), int'(line[9:2]), reread_tag_next);
      if (!may_send(link, 0, {10'd0, line, 14'd0})) begin
        continue;
      end
      reread_tag_next++;
      reread_budget--;
      item.flit = make_flit(OP_RDS, rand_below(CORES), link, line, 0);
      return 1'b1;
    end
    return 1'b0;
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
      GEN_REREAD: return gen_reread(link, item);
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
        bit again;
        again = reread_next[link].size() > 0;
        if (generate_flit(link, item)) begin
          send(link, 0, item);
          if (gen_mode == GEN_REREAD && !again && model.victim) begin
            reread_next[link].push_back(make_flit(OP_RDS, other_core(int'(model.victim_entry.owner)), link,
                                                  line_from(line_slice(item.flit[53:14]), model.victim_entry.tag,
                                                            item.flit[23:16]), 0));
          end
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
      if (rst_n && cycle >= credit_start_cycle && (!recv_starve[channel] || recv_one[channel]) &&
          recv_pending[channel] > 0) begin
        recv_one[channel] = 1'b0;
        channel_credit[channel] = 1'b1;
        recv_pending[channel]--;
        recv_granted[channel]++;
      end
      if ((!rst_n && cycle == junk_credit_cycle) ||
          (edge_credit && rst_n && cycle >= rst_release_cycle && cycle < credit_start_cycle)) begin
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
    copies.delete();
    unordered.delete();
    after_fill.delete();
    fills.delete();
    ha_held.delete();
    ha_binv.delete();
    fwd_pending.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      binv_early[slice].delete();
    end
    directed.delete();
    later.delete();
    for (int link = 0; link < LINKS; link++) begin
      reread_next[link].delete();
    end
    alloc_inflight = 0;
    pair_victims = 0;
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
    // Start and end a planned rst_n pulse
    if (cycle == pulse_fall_cycle) begin
      rst_request = 1'b1;
    end
    if (cycle == pulse_rise_cycle) begin
      rst_request = 1'b0;
    end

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

    release_later();
    while (directed.size() > 0) begin
      tx_t item;
      item = directed.pop_front();
      tx_q[link_of(item.flit[53:14])][class_of(item.flit)].push_back(item);
    end
    drive_receivers();
    release_fills();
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
      @(posedge pclk);
      apb_done_cycle = cycle;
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
    cfg_write(REG_ERR_INJECT, inject_data(slice, bit_a, enable_a, bit_b, enable_b));
    model.arm_inject(slice, inject_mask(bit_a, enable_a, bit_b, enable_b));
  endtask

  function automatic logic [31:0] inject_data(input int slice, input int bit_a, input bit enable_a, input int bit_b,
                                              input bit enable_b);
    logic [31:0] data;
    data = '0;
    data[5:0] = 6'(bit_a);
    data[6] = enable_a;
    data[13:8] = 6'(bit_b);
    data[14] = enable_b;
    data[17:16] = 2'(slice);
    data[31] = 1'b1;
    return data;
  endfunction

  function automatic logic [63:0] inject_mask(input int bit_a, input bit enable_a, input int bit_b, input bit enable_b);
    logic [63:0] mask;
    mask = '0;
    if (enable_a) begin
      mask[bit_a] = 1'b1;
    end
    if (enable_b) begin
      mask[bit_b] = 1'b1;
    end
    return mask;
  endfunction

  // Arm one injection without the long configuration wait
  task automatic arm_fast(input int slice, input int bit_a, input bit enable_a, input int bit_b, input bit enable_b);
    logic [31:0] data;
    while (slice_queued(slice)) begin
      @(posedge clk);
    end
    data = inject_data(slice, bit_a, enable_a, bit_b, enable_b);
    apb_write(REG_ERR_INJECT, data);
    shadow_inject = data & INJECT_FIELDS;
    repeat (ARM_PCLK) @(posedge pclk);
    model.arm_inject(slice, inject_mask(bit_a, enable_a, bit_b, enable_b));
  endtask

  function automatic bit slice_queued(input int slice);
    foreach (later[index]) begin
      if (int'(line_slice(later[index].flit[53:14])) == slice) begin
        return 1'b1;
      end
    end
    foreach (directed[index]) begin
      if (int'(line_slice(directed[index].flit[53:14])) == slice) begin
        return 1'b1;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      for (int cls = 0; cls < 2; cls++) begin
        foreach (tx_q[link][cls][index]) begin
          if (int'(line_slice(tx_q[link][cls][index].flit[53:14])) == slice) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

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

  // Queue a flit later, out of the forwarding slot of an earlier write
  function automatic void enqueue_after(input int delay, input logic [63:0] flit, input bit back_to_back = 1'b0);
    later.push_back('{due: cycle + delay, flit: flit, group: 0, back_to_back: back_to_back});
  endfunction

  function automatic void release_later();
    for (int index = 0; index < later.size(); index++) begin
      if (later[index].due <= cycle) begin
        enqueue(later[index].flit, later[index].back_to_back);
        later.delete(index);
        index--;
      end
    end
  endfunction

  function automatic bit traffic_pending();
    if (exp_total != 0 || (rsp_sched.size() != 0 && !quiet_outputs_only) || directed.size() != 0 || later.size() != 0 ||
        fills.size() != 0) begin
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
    note($sformatf("final: probes ORDER %0d, FWD_S %0d, FWD_U %0d, BINV %0d", probes_seen[0], probes_seen[1],
                   probes_seen[2], probes_seen[3]));
    note($sformatf("final: results READ %0d, WRITEBACK %0d, BINV %0d, ERROR %0d", results_seen[1], results_seen[2],
                   results_seen[3], results_seen[4]));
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

  // Eight misses fill every set of every slice, five evict, a hit touches way 0 and three more evict. Each
  // lookup writes back the bits that it read, so a bit read inverted flips to and fro, and the hit breaks
  // the eviction order that would hide it. Lookups of one set are a round apart, clear of forwarding.
  task automatic sweep_plru();
    note("miss_stream: pseudo-LRU sweep over every set of every slice");
    pwb_percent = 0;
    for (int round = 0; round < 2 * WAYS + 1; round++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          logic [LINE_W-1:0] line;
          if (round == WAYS + 5) begin
            entry_t entry;
            entry = model.entry[slice][set][0];
            line = make_line(slice, set, 30'(entry.tag));
            enqueue(make_flit(OP_RDS, other_core(int'(entry.owner)), link_of(line), line, 0));
          end else begin
            line = make_line(slice, set, 30'h0C00_0000 + 30'(round));
            enqueue(make_flit(OP_RDS, (set + round) % CORES, link_of(line), line, 0));
          end
        end
      end
      wait_quiet(6000);
      if (round % 4 == 3) begin
        note($sformatf("miss_stream: sweep round %0d of %0d done", round + 1, 2 * WAYS + 1));
      end
    end
  endtask

  // Read misses with victims, then a measured stream of misses
  task automatic test_miss_stream();
    sweep_plru();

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

  function automatic int pick_core(input int start, input logic [CORES-1:0] avoid);
    for (int step = 0; step < CORES; step++) begin
      if (!avoid[(start + step) % CORES]) begin
        return (start + step) % CORES;
      end
    end
    return start % CORES;
  endfunction

  // One correctable error at every code bit of every way. The lines are kept shared clean, where any state
  // flip is invalid, and the read-unique that takes the error shows the tag, owner and sharers. Its own
  // sharer bit is hidden, so the requester is never the core of the sharer bit under test.
  task automatic sweep_code_bits(input int first_slice, input int last_slice, input int set);
    int owner[SLICES][WAYS];
    int other[SLICES][WAYS];

    note($sformatf("errors: code bit sweep of slices %0d to %0d in set %0d", first_slice, last_slice, set));
    for (int round = 0; round < 2; round++) begin
      for (int slice = first_slice; slice <= last_slice; slice++) begin
        for (int way = 0; way < WAYS; way++) begin
          logic [LINE_W-1:0] line;
          line = make_line(slice, set, 30'h0D00_0000 + way);
          enqueue(make_flit(OP_RDS, (way + round) % CORES, link_of(line), line, 0));
          owner[slice][way] = (way + 1) % CORES;
          other[slice][way] = way;
        end
      end
      wait_quiet();
    end

    for (int code_bit = 0; code_bit < CODE_W; code_bit++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int slice = first_slice; slice <= last_slice; slice++) begin
          logic [LINE_W-1:0] line;
          logic [CORES-1:0] avoid;
          int evicting;
          int reader;
          int sharer;
          line = make_line(slice, set, 30'h0D00_0000 + way);
          avoid = (CORES'(1) << owner[slice][way]) | (CORES'(1) << other[slice][way]);
          evicting = pick_core(code_bit + way, avoid);
          avoid = CORES'(1) << owner[slice][way];
          if (code_bit >= 36 && code_bit < ENTRY_W) begin
            avoid[code_bit - 36] = 1'b1;
          end
          reader = pick_core(owner[slice][way] + 1 + code_bit % 5, avoid);
          sharer = pick_core(reader + 1 + code_bit % 3, CORES'(1) << reader);
          arm_fast(slice, code_bit, 1'b1, 0, 1'b0);
          enqueue(make_flit(OP_EVC, evicting, link_of(line), line, 0));
          enqueue_after(8, make_flit(OP_RDU, reader, link_of(line), line, 0));
          enqueue_after(8, make_flit(OP_RDS, sharer, link_of(line), line, 0));
          enqueue_after(8, make_flit(OP_WB, reader, link_of(line), line, 0));
          owner[slice][way] = reader;
          other[slice][way] = sharer;
        end
      end
      if (code_bit % 10 == 9) begin
        note($sformatf("errors: code bits 0 to %0d done", code_bit));
      end
    end
    wait_quiet();
    check_counters();
  endtask

  // Sets that differ in every bit between the ways of a slice
  function automatic int scrub_set(input int slice, input int way);
    int set;
    set = 8'h80 | (way << 4) | (slice << 1) | (way % 2);
    return ((way ^ (way >> 1)) % 2 == 0) ? set : (~set & 8'hFF);
  endfunction

  // Single and double errors in every way, taken by a lookup that writes another way
  task automatic scrub_every_way();
    for (int way = 0; way < WAYS; way++) begin
      int other_way;
      other_way = (way == 0) ? 1 : 0;
      note($sformatf("errors: scrub and ERROR result for way %0d of every slice", way));

      // Fill the ways below, so that the line lands in this way
      for (int fill = 0; fill <= ((way == 0) ? 1 : way); fill++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          logic [LINE_W-1:0] line;
          line = make_line(slice, scrub_set(slice, way), 30'h0E00_0000 + fill);
          enqueue(make_flit(OP_RDS, fill % CORES, link_of(line), line, 0));
        end
        wait_quiet();
      end

      for (int double_error = 0; double_error < 2; double_error++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          logic [LINE_W-1:0] line;
          line = make_line(slice, scrub_set(slice, way), 30'h0E00_0000 + way);
          if (double_error == 1) begin
            arm_fast(slice, 0, 1'b1, 1, 1'b1);
          end else begin
            arm_fast(slice, 5 + way, 1'b1, 0, 1'b0);
          end
          enqueue(make_flit(OP_WB, 7, link_of(line), line, 0));

          // Read the set back to back, through the write register
          enqueue(make_flit(OP_EVC, 6, link_of(line), make_line(slice, scrub_set(slice, way), 30'h0E00_00F0), 0),
                  1'b1);
        end
        cycles(10);
        for (int pass = 0; pass < 2; pass++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            logic [LINE_W-1:0] line;
            line = make_line(slice, scrub_set(slice, way), 30'h0E00_0000 + other_way);
            enqueue(make_flit(OP_WB, 7, link_of(line), line, 0));
          end
          wait_quiet();
          cycles(50);
        end
      end

      // Allocate the lost line again
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [LINE_W-1:0] line;
        line = make_line(slice, scrub_set(slice, way), 30'h0E00_0000 + way);
        enqueue(make_flit(OP_RDS, 3, link_of(line), line, 0));
      end
      wait_quiet();
    end
    check_counters();
  endtask

  // Error selection and the pending scrub, in slice 0
  task automatic error_selection();
    logic [LINE_W-1:0] line[4];

    note("errors: the written way's error is taken before a lower one");
    for (int way = 0; way < 3; way++) begin
      line[way] = make_line(0, 60, 30'h0F00_0000 + way);
      do_one(make_flit(OP_RDS, way, link_of(line[way]), line[way], 0));
    end
    line[3] = make_line(0, 60, 30'h0F00_0003);
    do_one(make_flit(OP_RDS, 3, link_of(line[3]), line[3], 0));
    inject(0, 4, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_WB, 6, link_of(line[1]), line[1], 0));
    inject(0, 2, 1'b1, 9, 1'b1);
    do_one(make_flit(OP_WB, 6, link_of(line[3]), line[3], 0));
    do_one(make_flit(OP_RDS, 5, link_of(line[3]), make_line(0, 60, 30'h0F00_0010), 0));
    do_one(make_flit(OP_EVC, 5, link_of(line[3]), make_line(0, 60, 30'h0F00_0011), 0));
    check_counters();

    // Keep the scrub waiting with back-to-back writes, then write its way, or look up other lines of its set
    for (int slice = 0; slice < SLICES; slice++) begin
      note($sformatf("errors: lookups of a set whose scrub waits, slice %0d", slice));
      for (int way = 0; way < 3; way++) begin
        line[way] = make_line(slice, 62, 30'h0F00_0100 + way);
        do_one(make_flit(OP_RDS, way, link_of(line[way]), line[way], 0));
      end
      for (int other = 0; other < 2; other++) begin
        arm_fast(slice, 20, 1'b1, 0, 1'b0);
        do_one(make_flit(OP_WB, 6, link_of(line[2]), line[2], 0));
        enqueue(make_flit(OP_WB, 6, link_of(line[0]), line[0], 0));
        if (other == 0) begin
          enqueue(make_flit(OP_WB, 6, link_of(line[2]), line[2], 0), 1'b1);
        end else begin
          enqueue(make_flit(OP_RDS, 3, link_of(line[0]), make_line(slice, 62, 30'h0F00_0110), 0), 1'b1);
          enqueue(make_flit(OP_WB, 6, link_of(line[1]), line[1], 0), 1'b1);
        end
        wait_quiet();
        do_one(make_flit(OP_WB, 6, link_of(line[1]), line[1], 0));
        do_one(make_flit(OP_RDS, 5, link_of(line[2]), line[2], 0));
      end
    end
    check_counters();
  endtask

  // Protocol model case "Correctable error counted twice while the scrub waits"
  task automatic case_error_counted_twice();
    logic [LINE_W-1:0] line[2];
    note("errors: model case, error in an invalid way allocated while its scrub waits");
    for (int way = 0; way < 2; way++) begin
      line[way] = make_line(0, 112, 30'h0F00_0600 + way);
      do_one(make_flit(OP_RDS, 1 + way, link_of(line[way]), line[way], 0));
    end
    inject(0, 7, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_EVC, 2, link_of(line[1]), line[1], 0));
    do_one(make_flit(OP_EVC, 1, link_of(line[0]), line[0], 0));
    enqueue(make_flit(OP_RDS, 3, link_of(line[0]), make_line(0, 112, 30'h0F00_0610), 0));
    enqueue(make_flit(OP_RDS, 4, link_of(line[0]), make_line(0, 112, 30'h0F00_0611), 0), 1'b1);
    wait_quiet();
    check_counters();
  endtask

  // Protocol model case "Scrub writes back an entry that a later lookup treated as lost". Injected bits flip
  // only in lookup writes, so the second flip between two reads cannot be made, and the case keeps one flip.
  task automatic case_scrub_restores_lost_entry();
    logic [LINE_W-1:0] kept;
    logic [LINE_W-1:0] other;
    note("errors: model case, clean eviction of an entry that waits for its scrub");
    kept = make_line(0, 114, 30'h0F00_0700);
    other = make_line(0, 114, 30'h0F00_0701);
    do_one(make_flit(OP_RDS, 1, link_of(kept), kept, 0));
    inject(0, 3, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_WB, 1, link_of(kept), kept, 0));
    enqueue(make_flit(OP_RDS, 2, link_of(other), other, 0));
    enqueue(make_flit(OP_EVC, 1, link_of(kept), kept, 0), 1'b1);
    wait_quiet();
    do_one(make_flit(OP_RDS, 3, link_of(kept), kept, 0));
    do_one(make_flit(OP_RDU, 4, link_of(kept), kept, 0));
    check_counters();
  endtask

  // Injection across hits that write nothing
  task automatic inject_after_non_writes();
    logic [LINE_W-1:0] hit_line[SLICES];
    logic [LINE_W-1:0] written[SLICES];
    for (int slice = 0; slice < SLICES; slice++) begin
      hit_line[slice] = make_line(slice, 64, 30'h0F00_0200);
      written[slice] = make_line(slice, 66, 30'h0F00_0201);
      enqueue(make_flit(OP_RDS, 1, link_of(hit_line[slice]), hit_line[slice], 0));
      enqueue(make_flit(OP_RDS, 2, link_of(written[slice]), written[slice], 0));
    end
    wait_quiet();
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 0) begin
        note("errors: injection armed across a PWB hit in every slice");
      end else if (kind == 1) begin
        note("errors: injection armed across an opcode 7 hit in every slice");
      end else begin
        note("errors: injection armed across a PMISS hit of a core that is still reading, in every slice");
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        arm_fast(slice, 0, 1'b1, 1, 1'b1);
        if (kind == 0) begin
          enqueue(make_flit(OP_PWB, 1, link_of(hit_line[slice]), hit_line[slice], 0));
        end else if (kind == 1) begin
          enqueue(make_flit(OP_NONE, 1, link_of(hit_line[slice]), hit_line[slice], 0));
        end else begin
          enqueue(make_request(OP_PMISS, 3'd5, 8'h44, hit_line[slice], 3'd1, 1'b1));
        end
        enqueue_after(12, make_flit(OP_WB, 2, link_of(written[slice]), written[slice], 0));
      end
      wait_quiet();
      for (int slice = 0; slice < SLICES; slice++) begin
        enqueue(make_flit(OP_EVC, 4, link_of(written[slice]), make_line(slice, 66, 30'h0F00_0210 + kind), 0));
        enqueue_after(8, make_flit(OP_EVC, 4, link_of(hit_line[slice]), make_line(slice, 64, 30'h0F00_0210 + kind), 0));
        enqueue_after(16, make_flit(OP_RDS, 2, link_of(written[slice]), written[slice], 0));
      end
      wait_quiet();
    end
    check_counters();
  endtask

  // One arming gives one injection even while the slice writes during the transfer. Which write takes it is
  // free, so the ERROR result may come from any of the written sets, and the model learns it afterwards.
  task automatic arm_during_writes();
    logic [LINE_W-1:0] line[40];
    int key;
    int set;

    note("errors: one injection from one arming while the slice writes");
    for (int index = 0; index < 40; index++) begin
      line[index] = make_line(0, 200 + index, 30'h0F00_0300 + index);
      enqueue(make_flit(OP_RDS, index % CORES, link_of(line[index]), line[index], 0));
    end
    wait_quiet();
    apb_write(REG_ERR_INJECT, inject_data(0, 0, 1'b1, 1, 1'b1));
    shadow_inject = inject_data(0, 0, 1'b1, 1, 1'b1) & INJECT_FIELDS;
    for (int index = 0; index < 40; index++) begin
      enqueue_after(2 * index, make_flit(OP_WB, index % CORES, link_of(line[index]), line[index], 0));
    end
    wait_quiet();
    cycles(20);
    accepted_errors.delete();
    for (int index = 0; index < 40; index++) begin
      accept_error_keys[key_of(line[index])] = 1'b1;
      enqueue_after(4 * index, make_flit(OP_EVC, 7, link_of(line[index]), make_line(0, 200 + index, 30'h0F00_0400), 0));
    end
    wait_quiet();
    accept_error_keys.delete();
    if (accepted_errors.size() != 1) begin
      fail("inject_once", $sformatf("%0d ERROR results from one arming, expected 1", accepted_errors.size()));
    end

    // Update the model and allocate the lost line again
    foreach (accepted_errors[index]) begin
      key = accepted_errors[index] % (SLICES * SETS * WAYS);
      set = (key / WAYS) % SETS;
      model.entry[0][set][key % WAYS] = '0;
      model.count_error(2);
      for (int which = 0; which < 40; which++) begin
        if (int'(line[which][9:2]) == set) begin
          do_one(make_flit(OP_RDS, 1, link_of(line[which]), line[which], 0));
        end
      end
    end
    check_counters();
  endtask

  // Scrub hold after 16 cycles without a free update slot
  task automatic scrub_hold_timing();
    logic [LINE_W-1:0] first;
    logic [LINE_W-1:0] second;
    logic [LINE_W-1:0] line[30];
    int gap_after;
    longint times[$];

    note("errors: scrub_hold after a pending scrub waited 16 cycles");
    first = make_line(0, 8, 30'h0F00_0500);
    second = make_line(0, 8, 30'h0F00_0501);
    do_one(make_flit(OP_RDS, 1, link_of(first), first, 0));
    do_one(make_flit(OP_RDS, 2, link_of(second), second, 0));
    for (int index = 0; index < 30; index++) begin
      line[index] = make_line(0, 10 + index, 30'h0F00_0510 + index);
      enqueue(make_flit(OP_RDS, index % CORES, link_of(line[index]), line[index], 0));
    end
    wait_quiet();
    inject(0, 12, 1'b1, 0, 1'b0);
    do_one(make_flit(OP_WB, 2, link_of(second), second, 0));
    cycles(10);

    watched.delete();
    watch_ids = 1'b1;
    enqueue(make_flit(OP_WB, 1, link_of(first), first, 0));
    for (int index = 0; index < 30; index++) begin
      enqueue(make_flit(OP_WB, index % CORES, link_of(line[index]), line[index], 0));
    end
    while (slice_queued(0)) begin
      @(posedge clk);
    end
    watch_ids = 1'b0;
    wait_quiet();

    // Count results before the first gap
    times.delete();
    foreach (watched[index]) begin
      times.push_back(watch_seen[watched[index]]);
    end
    times.sort();
    gap_after = -1;
    for (int index = 1; index < times.size() && gap_after < 0; index++) begin
      if (times[index] > watch_seen[watched[0]] && times[index] - times[index - 1] > 2) begin
        gap_after = 0;
        foreach (times[earlier]) begin
          if (times[earlier] > watch_seen[watched[0]] && times[earlier] < times[index]) begin
            gap_after++;
          end
        end
      end
    end
    note($sformatf("errors: T1 left a slot after %0d write-backs behind the scrub", gap_after));
    if (gap_after < SCRUB_HOLD_LOOKUPS - 1 || gap_after > SCRUB_HOLD_LOOKUPS + 1) begin
      fail("scrub_hold", $sformatf("slot left after %0d lookups, expected %0d", gap_after, SCRUB_HOLD_LOOKUPS));
    end
    check_counters();
  endtask

  // Review case "scrub register against a newer entry". R1 hits way 0 of a set whose way 3 has an error, which
  // loads the scrub register with way 3, and R2 reads the set two cycles later and allocates way 3. R2's write
  // cancels the scrub, so neither the invalid entry nor the corrected old entry may come back over R2's entry.
  task automatic scrub_against_newer_entry();
    for (int double_error = 1; double_error >= 0; double_error--) begin
      logic [LINE_W-1:0] line[4];
      logic [LINE_W-1:0] newer;
      int set;
      int forward;
      set = double_error ? 46 : 48;
      note($sformatf("errors: review case, %s error in way 3 while a newer entry allocates way 3",
                     double_error ? "double-bit" : "single-bit"));
      for (int way = 0; way < 4; way++) begin
        line[way] = make_line(2, set, 30'h1100_0400 + 4 * double_error + way);
        do_one(make_flit(OP_RDS, way, link_of(line[way]), line[way], 0));
      end

      // Keep only ways 0 and 3 allocatable for the single-bit case, where way 3 stays valid
      if (!double_error) begin
        set_way_mask(32'hF6);
      end
      if (double_error) begin
        inject(2, 0, 1'b1, 1, 1'b1);
      end else begin
        inject(2, 5, 1'b1, 0, 1'b0);
      end
      do_one(make_flit(OP_WB, 3, link_of(line[3]), line[3], 0));

      // R1 hits way 0 and R2 allocates way 3 in the next read slot
      newer = make_line(2, set, 30'h1100_0410 + double_error);
      enqueue(make_flit(OP_RDS, 5, link_of(line[0]), line[0], 0));
      enqueue_after(1, make_flit(OP_RDS, 6, link_of(newer), newer, 0), 1'b1);
      wait_quiet();
      if (model.find_way(newer) != 3) begin
        fail("scrub_setup", $sformatf("newer entry in way %0d, expected way 3", model.find_way(newer)));
      end
      cycles(40);

      // R2's entry is still there, with core 6 as owner
      start_pin_log();
      do_one(make_flit(OP_RDS, 7, link_of(newer), newer, 0));
      forward = probe_at(PROBE_FWD_S, newer, 7);
      if (forward < 0 || pin_log[forward].flit[13:11] != 3'd6) begin
        fail("scrub_cancel", "read of the newer line did not hit with core 6 as owner");
      end else begin
        note("errors: newer entry kept after the cancelled scrub");
      end

      // The corrected old entry was displaced and stays so
      if (!double_error) begin
        do_one(make_flit(OP_RDS, 4, link_of(line[3]), line[3], 0));
        if (result_at(RESULT_READ, line[3], 4) < 0) begin
          fail("scrub_cancel", "the displaced entry came back through the scrub");
        end
        set_way_mask(32'h0);
      end
      pin_log_on = 1'b0;
    end
    check_counters();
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

    scrub_every_way();
    sweep_code_bits(0, SLICES - 1, 150);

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

    error_selection();
    case_error_counted_twice();
    case_scrub_restores_lost_entry();
    inject_after_non_writes();
    arm_during_writes();
    scrub_hold_timing();
    scrub_against_newer_entry();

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

    // Each channel had a credit in cycles r and r+1, which must not count, and one in cycle r+2, which must
    note("reset_clk: one probe and one home-agent credit counted per channel");
    pmiss_percent = 0;
    pwb_percent = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      recv_starve[channel] = 1'b1;
    end
    for (int index = 0; index < 2; index++) begin
      logic [LINE_W-1:0] line;
      line = make_line(0, 41 + index, 30'h0500_0010 + index);
      enqueue(make_flit(OP_RDS, 1 + index, link_of(line), line, 0));
      line = make_line(2, 41 + index, 30'h0500_0020 + index);
      enqueue(make_flit(OP_RDS, 3 + index, link_of(line), line, 0));
    end
    cycles(80);
    if (exp_total != 5 || recv_count[0] != 1 || recv_count[1] != 1 || recv_count[HA] != 1) begin
      fail("first_credit", $sformatf("outputs sent per channel %0d %0d %0d and %0d pending, expected 1 1 1 and 5",
                                     recv_count[0], recv_count[1], recv_count[HA], exp_total));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      recv_starve[channel] = 1'b0;
    end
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

  // Read CTRL with the setup phase in pclk cycle r + setup_cycle, called in cycle r
  task automatic apb_after_release(input int setup_cycle);
    repeat (setup_cycle) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_CTRL;
    @(negedge pclk);
    apb_penable = 1'b1;
    #4.5;
    if (setup_cycle == 1) begin
      if (apb_pready !== 1'b0) begin
        fail("apb_after_reset", "access phase in cycle r+2 completed, expected a wait state");
      end
      @(negedge pclk);
      #4.5;
    end
    if (apb_pready !== 1'b1 || apb_prdata !== 32'h1) begin
      fail("apb_after_reset", $sformatf("setup in cycle r+%0d read %08h ready %0d in cycle r+3, expected 00000001 1",
                                        setup_cycle, apb_prdata, apb_pready));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // With test_mode at 1 the raw presetn pin is the reset, so an access whose setup phase starts with the reset
  // is not answered. The clk domain runs on, because rst_n stays high.
  task automatic presetn_in_test_mode();
    note("reset_pclk: presetn low with test_mode at 1, access in the first cycle of the reset");
    @(negedge pclk);
    test_mode = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_CTRL;
    @(negedge pclk);
    apb_penable = 1'b1;
    #4.5;
    if (apb_pready !== 1'b0) begin
      fail("test_mode_reset", "APB answered in the first cycle of a reset that bypasses the synchronizer");
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // Leave test mode while the reset is still held, then release it as usual
    repeat (4) @(negedge pclk);
    test_mode = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    reg_expect(REG_CTRL, 32'h1, "CTRL after presetn in test mode");
    reg_expect(REG_WAY_MASK, 32'h0, "WAY_MASK after presetn in test mode");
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

    // Release presetn in pclk cycle r
    presetn = 1'b1;
    note("reset_pclk: presetn high, setup phase in the first cycle after release");
    apb_after_release(1);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (9) @(negedge pclk);
    presetn = 1'b1;
    note("reset_pclk: presetn high again, setup phase in the second cycle after release");
    apb_after_release(2);
    reg_expect(REG_WAY_MASK, 32'h0, "WAY_MASK after presetn");
    reg_expect(REG_ERR_INJECT, 32'h0, "ERR_INJECT after presetn");
    presetn_in_test_mode();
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

  // Count the credits seen on both links
  function automatic longint credits_total();
    longint total;
    total = 0;
    for (int link = 0; link < LINKS; link++) begin
      for (int cls = 0; cls < 2; cls++) begin
        total += credits_seen[link][cls];
      end
    end
    return total;
  endfunction

  // Read one register with the setup phase in the current pclk cycle, called at a falling pclk edge. It returns
  // at the falling edge where the next setup phase may start, so reads follow each other without an idle cycle.
  task automatic read_back_to_back(input logic [11:0] addr, output logic [31:0] value);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    @(negedge pclk);
    apb_penable = 1'b1;
    #4.5;
    if (apb_pready !== 1'b1) begin
      fail("apb_pready", $sformatf("no ready in a back-to-back read of %03h after presetn", addr));
    end
    value = apb_prdata;
    @(negedge pclk);
  endtask

  // End a series of reads
  task automatic end_reads();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Return the register shadows to their reset values
  function automatic void presetn_defaults();
    shadow_ctrl = 32'h1;
    shadow_mask = 32'h0;
    shadow_inject = 32'h0;
  endfunction

  // Allocate a line for core 1 and arm one flip for its slice
  task automatic arm_on_line(input logic [LINE_W-1:0] line, input int bit_a);
    do_one(make_flit(OP_RDS, 1, link_of(line), line, 0));
    inject(int'(line_slice(line)), bit_a, 1'b1, 0, 1'b0);
  endtask

  // Write the line's way, then read it back
  task automatic write_then_read(input logic [LINE_W-1:0] line);
    do_one(make_flit(OP_WB, 2, link_of(line), line, 0));
    do_one(make_flit(OP_WB, 2, link_of(line), line, 0));
  endtask

  // presetn alone is held for longer than the copy may lag, and a correctable error is taken early in it. From
  // the first access after the release the count must read 0 or the new value, never the one from before.
  task automatic stale_count_after_presetn();
    logic [LINE_W-1:0] early_line;
    logic [LINE_W-1:0] reset_line;
    logic [31:0] value;
    longint count_before;
    longint count_after;
    int zeros;
    int first_new;
    int stale;

    // Take one error before the reset
    note("reset_pclk: one correctable error before a long presetn");
    early_line = make_line(2, 54, 30'h0600_0400);
    reset_line = make_line(2, 56, 30'h0600_0410);
    arm_on_line(early_line, 19);
    write_then_read(early_line);
    check_counters();
    count_before = model.corrected;

    // Arm the next error well before the reset, so that the reset cannot lose the arming
    note("reset_pclk: next injection armed, presetn low, error taken in the reset");
    arm_on_line(reset_line, 23);
    @(negedge pclk);
    presetn = 1'b0;
    presetn_defaults();
    write_then_read(reset_line);
    count_after = model.corrected;
    if (count_after != count_before + 1 || count_before == 0) begin
      fail("presetn_count", $sformatf("model counts %0d before the reset and %0d after its error, expected n > 0, n+1",
                                      count_before, count_after));
    end

    // Hold the reset past the lag
    note($sformatf("reset_pclk: ERR_CORRECTED %0d to %0d on the clk side, presetn held %0d pclk cycles more",
                   count_before, count_after, PRESETN_HOLD_PCLK));
    repeat (PRESETN_HOLD_PCLK) @(negedge pclk);
    presetn = 1'b1;

    // Read at every access from the setup phase in cycle r+2
    note("reset_pclk: presetn high, ERR_CORRECTED read at every access from pclk cycle r+3");
    repeat (2) @(negedge pclk);
    zeros = 0;
    first_new = -1;
    stale = 0;
    for (int access = 0; access < COPY_READS; access++) begin
      read_back_to_back(REG_ERR_CORRECTED, value);
      if (value == 32'(count_after)) begin
        if (first_new < 0) begin
          first_new = 3 + 2 * access;
        end
      end else if (value == 32'h0 && first_new < 0) begin
        zeros++;
      end else begin
        stale++;
        if (stale == 1) begin
          fail("presetn_count", $sformatf("ERR_CORRECTED read %0d in pclk cycle r+%0d, expected 0 or %0d, not %0d",
                                          value, 3 + 2 * access, count_after, count_before));
        end
      end
    end
    end_reads();

    // Report the reads
    if (first_new < 0) begin
      fail("presetn_count", $sformatf("ERR_CORRECTED never read %0d in %0d pclk cycles after presetn", count_after,
                                      2 * COPY_READS));
    end else begin
      note($sformatf("reset_pclk: ERR_CORRECTED read 0 %0d times, then %0d from pclk cycle r+%0d", zeros,
                     count_after, first_new));
    end
    if (stale > 1) begin
      note($sformatf("reset_pclk: %0d reads of %0d gave neither 0 nor %0d", stale, COPY_READS, count_after));
    end
  endtask

  // Read STATUS at every second access and the two counts in between, from the first access after presetn, while
  // the clk side comes out of rst_n. STATUS may read 1 only once a credit has come, and the counts read 0.
  task automatic poll_status_after_resets(input string label, input longint credit_mark);
    logic [11:0] addresses[4];
    string names[4];
    logic [31:0] value;
    int access;
    int credited_at;
    int ready_at;
    int early;
    int counts_wrong;
    bit done;

    addresses = '{REG_STATUS, REG_ERR_CORRECTED, REG_STATUS, REG_ERR_UNCORRECTED};
    names = '{"STATUS", "ERR_CORRECTED", "STATUS", "ERR_UNCORRECTED"};
    access = 0;
    credited_at = -1;
    ready_at = -1;
    early = 0;
    counts_wrong = 0;
    done = 1'b0;
    repeat (2) @(negedge pclk);
    while (!done) begin
      int pclk_cycle;
      logic [11:0] addr;
      addr = addresses[access % 4];
      pclk_cycle = 3 + 2 * access;
      read_back_to_back(addr, value);
      if (credited_at < 0 && credits_total() > credit_mark) begin
        credited_at = pclk_cycle;
      end

      // Check STATUS against the first credit
      if (addr == REG_STATUS) begin
        if ((value & ~32'h1) != 32'h0) begin
          fail("status_bits", $sformatf("%s, STATUS read %08h", label, value));
        end
        if (value[0] && credited_at < 0) begin
          early++;
          if (early == 1) begin
            fail("status_before_init", $sformatf("%s, STATUS read 1 in pclk cycle r+%0d, before the first credit",
                                                 label, pclk_cycle));
          end
        end else if (value[0] && ready_at < 0) begin
          ready_at = access;
        end else if (!value[0] && ready_at >= 0) begin
          fail("status_after_init", $sformatf("%s, STATUS read 0 in pclk cycle r+%0d after reading 1", label,
                                              pclk_cycle));
        end
      end else if (value != 32'h0) begin
        counts_wrong++;
        if (counts_wrong == 1) begin
          fail("count_after_rst_n", $sformatf("%s, %s read %0d in pclk cycle r+%0d, expected 0", label,
                                              names[access % 4], value, pclk_cycle));
        end
      end
      access++;

      // Stop four reads after STATUS reads 1, or when it is late
      if (ready_at >= 0 && access >= ready_at + 4) begin
        done = 1'b1;
      end else if (credited_at >= 0 && pclk_cycle - credited_at > SNAPSHOT_PCLK) begin
        fail("status_late", $sformatf("%s, STATUS still 0 in pclk cycle r+%0d, first credit seen by r+%0d", label,
                                      pclk_cycle, credited_at));
        done = 1'b1;
      end else if (access >= STATUS_READS_MAX) begin
        fail("status_late", $sformatf("%s, no credit and no STATUS 1 by pclk cycle r+%0d", label, pclk_cycle));
        done = 1'b1;
      end
    end
    end_reads();

    // Report the reads
    note($sformatf("reset_pclk: %s, %0d reads, first credit by pclk cycle r+%0d, STATUS 1 from r+%0d", label, access,
                   credited_at, 3 + 2 * ready_at));
    if (early > 1 || counts_wrong > 1) begin
      note($sformatf("reset_pclk: %s, %0d early STATUS reads of 1 and %0d nonzero count reads", label, early,
                     counts_wrong));
    end
  endtask

  // STATUS and the counts after rst_n asserted inside a presetn reset, with either reset released first
  task automatic status_with_both_resets();
    logic [LINE_W-1:0] line;
    longint credit_mark;

    // Release presetn while rst_n is still low
    note("reset_pclk: presetn low, then rst_n, presetn released while rst_n is still low");
    @(negedge pclk);
    presetn = 1'b0;
    presetn_defaults();
    repeat (4) @(negedge pclk);
    rst_request = 1'b1;
    wait (!rst_n);
    credit_mark = credits_total();
    repeat (6) @(negedge pclk);
    pulse_rise_cycle = cycle + RST_AFTER_PRESETN;
    presetn = 1'b1;
    poll_status_after_resets("presetn released first", credit_mark);
    if (!rst_n) begin
      fail("reset_order", "rst_n still low after the reads");
    end
    pulse_rise_cycle = -1;
    wait_credits();
    note($sformatf("reset_pclk: rst_n released in cycle %0d, %0d clk cycles after presetn", rst_release_cycle,
                   RST_AFTER_PRESETN));

    // Take one error so that the counts are not 0 before the next pair
    note("reset_pclk: one correctable error before the next pair of resets");
    line = make_line(2, 58, 30'h0600_0420);
    arm_on_line(line, 27);
    write_then_read(line);
    check_counters();

    // Release rst_n first, then presetn while the slices initialize
    note("reset_pclk: presetn low, then an rst_n pulse, presetn released while the slices initialize");
    @(negedge pclk);
    presetn = 1'b0;
    presetn_defaults();
    repeat (4) @(negedge pclk);
    rst_request = 1'b1;
    wait (!rst_n);
    credit_mark = credits_total();
    cycles(ARM_PULSE);
    rst_request = 1'b0;
    wait (rst_n);
    repeat (PRESETN_AFTER_RST_PCLK) @(negedge pclk);
    if (credits_total() != credit_mark) begin
      fail("reset_order", "a credit came before presetn was released");
    end
    presetn = 1'b1;
    note($sformatf("reset_pclk: rst_n released in cycle %0d, presetn %0d pclk cycles later", rst_release_cycle,
                   PRESETN_AFTER_RST_PCLK));
    poll_status_after_resets("rst_n released first", credit_mark);
    wait_credits();
  endtask

  // Measure the pclk phase
  task automatic measure_pclk_offset(output int offset_ps);
    realtime clk_edge;
    @(posedge clk);
    clk_edge = $realtime;
    @(posedge pclk);
    offset_ps = int'(($realtime - clk_edge) * 1000.0) % (clk_high_ps + clk_low_ps);
  endtask

  // Move pclk against clk
  task automatic set_pclk_phase(input int offset_ps);
    int period_ps;
    int now_ps;
    period_ps = clk_high_ps + clk_low_ps;
    measure_pclk_offset(now_ps);

    // Stretch one low phase of pclk. Each pclk period already moves the edge by 10 ns modulo the clk period,
    // so the stretch leaves that part out.
    pclk_stretch_ps = ((offset_ps - now_ps - PCLK_PS % period_ps) % period_ps + period_ps) % period_ps;

    // Check the new phase
    measure_pclk_offset(now_ps);
    if (now_ps < offset_ps - 1 || now_ps > offset_ps + 1) begin
      fail("pclk_phase", $sformatf("pclk edge %0d ps after clk, expected %0d ps", now_ps, offset_ps));
    end
  endtask

  // Pick a pclk phase
  function automatic int random_phase();
    return PHASE_MARGIN_PS + rand_below(clk_high_ps + clk_low_ps - 2 * PHASE_MARGIN_PS);
  endfunction

  // Name a cycle after the write
  function automatic string from_write(input longint offset);
    return (offset < 0) ? $sformatf("w-%0d", -offset) : $sformatf("w+%0d", offset);
  endfunction

  // Wait out the planned pulse
  task automatic wait_pulse(output longint release_cycle);
    wait (cycle > pulse_rise_cycle);
    release_cycle = rst_release_cycle;
    if (rst_assert_cycle != pulse_fall_cycle || release_cycle != pulse_rise_cycle) begin
      fail("arm_timing", $sformatf("rst_n low from cycle %0d and released in cycle %0d, planned %0d and %0d",
                                   rst_assert_cycle, release_cycle, pulse_fall_cycle, pulse_rise_cycle));
    end
    pulse_fall_cycle = -1;
    pulse_rise_cycle = -1;
  endtask

  // Wait for the first request credit of link 0
  task automatic wait_first_credit(input longint release_cycle, output longint credit_cycle);
    longint mark;
    mark = credits_seen[0][0];
    wait (credits_seen[0][0] > mark || cycle > release_cycle + INIT_CYCLES + 200);
    credit_cycle = cycle;
    if (credits_seen[0][0] == mark) begin
      fail("first_credit", $sformatf("no request credit on link 0 by cycle r+%0d", cycle - release_cycle));
    end
  endtask

  // Send RDU of core 2 in the next cycle and RDS of core 3 twenty cycles later
  task automatic send_arm_pair(output longint rdu_cycle, output longint rds_cycle);
    int first_id;
    first_id = next_id;
    enqueue(make_request(OP_RDU, 3'd2, 8'h00, ARM_LINE, 3'd0));
    wait (next_id > first_id);
    rdu_cycle = cycle;
    enqueue_after(ARM_READ_GAP, make_request(OP_RDS, 3'd3, 8'h01, ARM_LINE, 3'd0));
    wait (next_id > first_id + 1);
    rds_cycle = cycle;
    if (rds_cycle - rdu_cycle != ARM_READ_GAP) begin
      fail("arm_timing", $sformatf("RDS sent %0d cycles after RDU, planned %0d", rds_cycle - rdu_cycle,
                                   ARM_READ_GAP));
    end
    wait_quiet();
  endtask

  // Check the outputs of the pair. An armed injection puts a double error into the RDU's write, so the RDS
  // misses and gets an ERROR result instead of a forward from core 2.
  function automatic void check_arm_pair(input string label, input bit armed);
    int forward;
    int errors;
    forward = probe_at(PROBE_FWD_S, ARM_LINE, 3);
    errors = 0;
    foreach (pin_log[index]) begin
      if (pin_log[index].channel == HA && pin_log[index].flit[2:0] == RESULT_ERROR) begin
        errors++;
      end
    end
    pin_log_on = 1'b0;

    // Expect a forward without an arming
    if (!armed) begin
      if (forward < 0 || pin_log[forward].flit[13:11] != 3'd2 || pin_log[forward].flit[10:3] != 8'h0C) begin
        fail("arm_dropped", $sformatf("%s, RDS of core 3 got no FWD_S with forwarder 2 and targets {2, 3}", label));
      end
      if (errors != 0) begin
        fail("arm_dropped", $sformatf("%s, %0d ERROR results, expected none", label, errors));
      end
      if (forward >= 0 && errors == 0) begin
        note($sformatf("reset_arm: %s, RDS forwarded by core 2, no ERROR result", label));
      end
      return;
    end

    // Expect a miss and one error with it
    if (forward >= 0) begin
      fail("arm_used", $sformatf("%s, RDS of core 3 hit although the injection was armed", label));
    end
    if (errors != 1) begin
      fail("arm_used", $sformatf("%s, %0d ERROR results, expected 1", label, errors));
    end
    if (forward < 0 && errors == 1) begin
      note($sformatf("reset_arm: %s, RDS missed and got one ERROR result", label));
    end
  endfunction

  // Write one arming around a pulse
  task automatic arm_around_reset(input int delay, input string label, output int credit_offset);
    int phase_ps;
    longint write_cycle;
    longint release_cycle;
    longint credit_cycle;
    longint rdu_cycle;
    longint rds_cycle;

    phase_ps = random_phase();
    set_pclk_phase(phase_ps);

    // Plan the pulse against the write. The APB master starts the setup phase at the next falling edge, so the
    // access phase ends two pclk periods after this edge. A negative delay puts the write inside the pulse.
    @(posedge pclk);
    write_cycle = cycle + (phase_ps + 2 * PCLK_PS) / (clk_high_ps + clk_low_ps);
    pulse_fall_cycle = write_cycle + delay;
    pulse_rise_cycle = pulse_fall_cycle + ARM_PULSE;

    // Write the arming
    apb_write(REG_ERR_INJECT, inject_data(0, 3, 1'b1, 45, 1'b1));
    shadow_inject = inject_data(0, 3, 1'b1, 45, 1'b1) & INJECT_FIELDS;
    if (apb_done_cycle != write_cycle) begin
      fail("arm_timing", $sformatf("%s, access phase ended in cycle %0d, planned %0d", label, apb_done_cycle,
                                   write_cycle));
    end

    wait_pulse(release_cycle);
    note($sformatf("reset_arm: %s, pclk %0d ps after clk, write in cycle %0d, rst_n low in cycles %0d to %0d, r = %0d",
                   label, phase_ps, write_cycle, release_cycle - ARM_PULSE, release_cycle - 1, release_cycle));

    // Read the kept fields
    reg_expect(REG_ERR_INJECT, shadow_inject, "ERR_INJECT after rst_n");

    // Send the pair after the first credit
    wait_first_credit(release_cycle, credit_cycle);
    credit_offset = int'(credit_cycle - release_cycle);
    start_pin_log();
    send_arm_pair(rdu_cycle, rds_cycle);
    note($sformatf("reset_arm: %s, first request credit in cycle r+%0d, RDU in r+%0d, RDS in r+%0d", label,
                   credit_offset, rdu_cycle - release_cycle, rds_cycle - release_cycle));
    if (rdu_cycle != credit_cycle + 1) begin
      fail("arm_timing", $sformatf("%s, RDU sent %0d cycles after the first credit", label, rdu_cycle - credit_cycle));
    end

    check_arm_pair(label, 1'b0);
    check_counters();
  endtask

  // Arm after the first request credit
  task automatic arm_after_reset();
    logic [LINE_W-1:0] stream[ARM_STREAM];
    longint sent[ARM_STREAM];
    int phase_ps;
    int period_ps;
    int first_id;
    int taken;
    int set;
    int way;
    longint write_cycle;
    longint release_cycle;
    longint credit_cycle;
    longint rdu_cycle;
    longint rds_cycle;

    // Pulse rst_n without an arming
    period_ps = clk_high_ps + clk_low_ps;
    note("reset_arm: control, arming written after the first request credit");
    pulse_fall_cycle = cycle + 4;
    pulse_rise_cycle = pulse_fall_cycle + ARM_PULSE;
    wait_pulse(release_cycle);
    wait_first_credit(release_cycle, credit_cycle);
    note($sformatf("reset_arm: control, r = %0d, first request credit in cycle r+%0d", release_cycle,
                   credit_cycle - release_cycle));

    // Plan a lookup write to a new set of slice 0 every second cycle, from four cycles before the access phase
    phase_ps = random_phase();
    set_pclk_phase(phase_ps);
    @(posedge pclk);
    write_cycle = cycle + (phase_ps + 2 * PCLK_PS) / period_ps;
    for (int index = 0; index < ARM_STREAM; index++) begin
      stream[index] = make_line(0, 62 + 2 * index, 30'h0C00_0000 + index);
      enqueue_after(int'(write_cycle - 4 + 2 * index - cycle),
                    make_request(OP_RDU, 3'(index % 7), 8'(index), stream[index], 3'd0));
    end

    // Write the arming and log the lookups
    first_id = next_id;
    fork
      apb_write(REG_ERR_INJECT, inject_data(0, 3, 1'b1, 45, 1'b1));
      for (int index = 0; index < ARM_STREAM; index++) begin
        wait (next_id > first_id + index);
        sent[index] = cycle;
      end
    join
    shadow_inject = inject_data(0, 3, 1'b1, 45, 1'b1) & INJECT_FIELDS;

    // Check the plan
    if (apb_done_cycle != write_cycle) begin
      fail("arm_timing", $sformatf("control, access phase ended in cycle %0d, planned %0d", apb_done_cycle,
                                   write_cycle));
    end
    for (int index = 0; index < ARM_STREAM; index++) begin
      if (sent[index] != write_cycle - 4 + 2 * index) begin
        fail("arm_timing", $sformatf("control, lookup %0d sent in cycle %s, planned %s", index,
                                     from_write(sent[index] - write_cycle), from_write(2 * index - 4)));
      end
    end
    note($sformatf("reset_arm: control, pclk %0d ps after clk, write in cycle w = %0d, %0d lookups from cycle %s",
                   phase_ps, write_cycle, ARM_STREAM, from_write(sent[0] - write_cycle)));
    wait_quiet();

    // Read each set by a clean eviction that misses
    accepted_errors.delete();
    for (int index = 0; index < ARM_STREAM; index++) begin
      accept_error_keys[key_of(stream[index])] = 1'b1;
      enqueue_after(2 * index, make_request(OP_EVC, 3'd7, 8'(index), make_line(0, 62 + 2 * index,
                                                                                30'h0C00_0100 + index), 3'd0));
    end
    wait_quiet();
    accept_error_keys.delete();
    if (accepted_errors.size() != 1) begin
      fail("arm_used", $sformatf("control, %0d ERROR results from one arming written after the reset, expected 1",
                                 accepted_errors.size()));
    end

    // Find the lookup that took the injection. A lookup sent in cycle s writes in cycle s+6, or in s+7 after a
    // slot wait, so the arming came into use between the writes of that lookup and the one before it.
    foreach (accepted_errors[index]) begin
      set = (accepted_errors[index] / WAYS) % SETS;
      way = accepted_errors[index] % WAYS;
      taken = (set - 62) / 2;
      model.entry[0][set][way] = '0;
      model.count_error(2);
      note($sformatf("reset_arm: control, injection taken by lookup %0d sent in cycle %s, set %0d way %0d", taken,
                     from_write(sent[taken] - write_cycle), set, way));
      if (taken == 0) begin
        note("reset_arm: control, arming in use by the first lookup write after the access phase");
      end else begin
        note($sformatf("reset_arm: control, arming came into use %0d to %0d clk cycles after the access phase",
                       sent[taken - 1] + 6 - write_cycle, sent[taken] + 7 - write_cycle));
        note($sformatf("reset_arm: control, that is %0.1f to %0.1f pclk cycles",
                       real'(sent[taken - 1] + 6 - write_cycle) * period_ps / PCLK_PS,
                       real'(sent[taken] + 7 - write_cycle) * period_ps / PCLK_PS));
      end
    end
    check_counters();

    // Send the pair with the injection armed
    note("reset_arm: control, the RDU and RDS pair with the injection armed");
    inject(0, 3, 1'b1, 45, 1'b1);
    start_pin_log();
    send_arm_pair(rdu_cycle, rds_cycle);
    check_arm_pair("control", 1'b1);
    check_counters();
  endtask

  // Armings before and during an rst_n pulse
  task automatic test_reset_arm();
    int offset;
    int offsets[$];

    // Check the line of the pair
    note($sformatf("reset_arm: arming word %08h, line %010h", inject_data(0, 3, 1'b1, 45, 1'b1), ARM_LINE));
    if (line_slice(ARM_LINE) != 2'd0 || ARM_LINE[9:2] != 8'(ARM_SET) || link_of(ARM_LINE) != 0) begin
      fail("arm_line", $sformatf("line %010h is in slice %0d set %0d on link %0d", ARM_LINE, line_slice(ARM_LINE),
                                 ARM_LINE[9:2], link_of(ARM_LINE)));
    end

    // Pulse 0 to 18 cycles after the write
    for (int delay = 0; delay <= ARM_DELAY_MAX; delay++) begin
      arm_around_reset(delay, $sformatf("delay %0d", delay), offset);
      offsets.push_back(offset);
    end

    // Write inside the pulse
    foreach (ARM_INSIDE[index]) begin
      arm_around_reset(-ARM_INSIDE[index], $sformatf("write in reset cycle %0d of %0d", ARM_INSIDE[index] + 1,
                                                    ARM_PULSE), offset);
      offsets.push_back(offset);
    end

    // Pulse after the arming is in use
    arm_around_reset(CONFIG_PCLK * PCLK_PS / (clk_high_ps + clk_low_ps), "armed before the reset", offset);
    offsets.push_back(offset);

    // Report the credit figures
    offsets.sort();
    note($sformatf("reset_arm: first request credit from r+%0d to r+%0d over %0d cases", offsets[0],
                   offsets[offsets.size() - 1], offsets.size()));

    arm_after_reset();
  endtask

  // Review case "forwards without probe misses". Every forward probe reserves a result entry for the PMISS that
  // it may cause, so forwards that are all served must give those entries back.
  task automatic forwards_without_misses();
    int slice;
    int misses;
    int sent;
    logic [LINE_W-1:0] line;
    entry_t entry;
    int requester;
    int read;

    slice = 1;
    misses = pmiss_sent;
    note("starve: 72 forwarded read-shared hits to slice 1, every forwarder serving its probe");
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 12; index++) begin
        for (int link = 0; link < LINKS; link++) begin
          line = pool[slice * LINKS + link][index];
          entry = model.get_entry(line);
          enqueue(make_flit(OP_RDS, (round == 0) ? other_core(int'(entry.owner)) : (index + round) % CORES, link,
                            line, 0));
        end
      end
    end
    wait_quiet();

    // Measure the issue rate of a stream of further forwards to the slice
    note("starve: issue rate to slice 1 after the forwards");
    for (int round = 3; round < 7; round++) begin
      for (int index = 0; index < 12; index++) begin
        for (int link = 0; link < LINKS; link++) begin
          line = pool[slice * LINKS + link][index];
          enqueue(make_flit(OP_RDS, (index + round) % CORES, link, line, 0));
        end
      end
    end
    cycles(30);
    sent = int'(window_slice[slice]);
    window_on = 1'b1;
    cycles(100);
    window_on = 1'b0;
    sent = int'(window_slice[slice]) - sent;
    note($sformatf("starve: %0d lookups issued to slice 1 in 100 cycles", sent));
    if (sent < 49) begin
      fail("forward_credits", $sformatf("slice 1 took %0d lookups in 100 cycles after 72 forwards, expected 50", sent));
    end
    wait_quiet();
    if (pmiss_sent != misses) begin
      fail("forward_credits", $sformatf("%0d probe misses sent by forwarders that hold the line", pmiss_sent - misses));
    end

    // A probe miss still gets its READ
    note("starve: probe miss after the forwards");
    line = pool[slice * LINKS][0];
    entry = model.get_entry(line);
    requester = other_core(int'(entry.owner));
    start_pin_log();
    do_one(make_flit(OP_PMISS, requester, link_of(line), line, int'(entry.owner)));
    pin_log_on = 1'b0;
    read = result_at(RESULT_READ, line, requester);
    if (read < 0 || !pin_log[read].flit[57]) begin
      fail("forward_credits", "probe miss after the forwards gave no READ with the redirect mark");
    end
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

    forwards_without_misses();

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

  // Starve a probe channel and use up the filter's credits
  task automatic exhaust_with(input int channel, input logic [LINE_W-1:0] lines[$]);
    longint start;
    recv_starve[channel] = 1'b1;
    wait_quiet();
    start = cycle;
    while (recv_count[channel] < recv_granted[channel]) begin
      int credits;
      credits = int'(recv_granted[channel] - recv_count[channel]);
      foreach (lines[index]) begin
        if (credits > 0 && model.find_way(lines[index]) >= 0) begin
          entry_t entry;
          entry = model.get_entry(lines[index]);
          enqueue(make_flit(OP_RDS, other_core(int'(entry.owner)), link_of(lines[index]), lines[index], 0));
          credits--;
        end
      end
      wait_quiet(200);
      if (cycle - start > 1500) begin
        fail("credit_exhaust", "probe credits not used up");
        return;
      end
    end
  endtask

  // Key of the n-th victim of pair 0, whose slot is n modulo 64. Over four passes each slot sees every key
  // bit at both values, and each batch of four has one victim per slice and link, so that every held
  // request is at the head of its T1 queue.
  function automatic void victim_key(input int n, output int slice, output int set, output int tag_low);
    int slot;
    int pass;
    slot = n % BIQ_DEPTH;
    pass = (n / BIQ_DEPTH) % 4;
    slice = (slot % 2) ^ (pass % 2);
    set = ((pass < 2) ? slot : (~slot & 7'h7F)) * 2 + (((slot / 2) % 2) ^ (pass % 2));
    tag_low = (pass < 2) ? slot : (~slot & 6'h3F);
  endfunction

  // Every slot of the victim copy. Write-backs for the queued victims' lines must give no result while
  // probe channel 0 is starved.
  task automatic sweep_victim_copy();
    int batch;
    int first;
    logic [LINE_W-1:0] filled[$];
    logic [LINE_W-1:0] victims[$];

    note("binv: victim copy sweep, every slot with both values of every key bit");
    batch = 4;
    first = pair_victims;
    for (int n = first; n < first + 4 * BIQ_DEPTH; n += batch) begin
      filled.delete();
      for (int way = 0; way < WAYS; way++) begin
        for (int index = 0; index < batch; index++) begin
          int slice;
          int set;
          int tag_low;
          logic [LINE_W-1:0] line;
          victim_key(n + index, slice, set, tag_low);
          line = make_line(slice, set, 30'h0100_0000 | ((n + index) * WAYS + way) << 6 | tag_low);
          enqueue(make_flit(OP_RDS, way, link_of(line), line, 0));
          filled.push_back(line);
          sweep_lines.push_back(line);
        end
      end
      wait_quiet();
      exhaust_with(0, filled);

      for (int index = 0; index < batch; index++) begin
        int slice;
        int set;
        int tag_low;
        logic [LINE_W-1:0] line;
        victim_key(n + index, slice, set, tag_low);
        line = make_line(slice, set, 30'h0200_0000 | (n + index) << 6 | (tag_low ^ 1));
        enqueue_after(3 * index, make_flit(OP_RDS, index % CORES, link_of(line), line, 0));
        sweep_full.push_back(line);
      end
      while (later.size() != 0 || directed.size() != 0 || tx_q[0][0].size() != 0 || tx_q[1][0].size() != 0) begin
        cycles(1);
      end
      cycles(HOLD_MARGIN + 16);
      victims.delete();
      for (int key = 0; key < 2 * SETS; key++) begin
        foreach (exp_binv[key][index]) begin
          victims.push_back(exp_binv[key][index].line);
        end
      end
      if (victims.size() != batch) begin
        fail("victim_copy", $sformatf("%0d back-invalidations queued, expected %0d", victims.size(), batch));
      end

      track_ids = 1'b1;
      foreach (victims[index]) begin
        enqueue(make_flit(OP_WB, (index + 3) % CORES, link_of(victims[index]), victims[index], 0));
      end
      cycles(40);
      track_ids = 1'b0;
      foreach (tracked_ids[index]) begin
        if (!info.exists(tracked_ids[index]) || info[tracked_ids[index]].seen) begin
          fail("victim_hold", $sformatf("write-back for queued victim %010h was not held", victims[index]));
        end
      end
      tracked_ids.delete();
      recv_starve[0] = 1'b0;
      wait_quiet();
      if ((n - first) % BIQ_DEPTH == BIQ_DEPTH - batch) begin
        note($sformatf("binv: victim copy sweep, pass %0d of 4 done", (n - first) / BIQ_DEPTH + 1));
      end
    end
  endtask

  // BINV probe behind older probes of its slice
  task automatic binv_after_older(input logic [LINE_W-1:0] lines[$], input logic [LINE_W-1:0] full_sets[$]);
    for (int older = 1; older <= 6; older++) begin
      int sent;
      note($sformatf("binv: BINV probe behind %0d older forward probes", older));
      exhaust_with(0, lines);
      sent = 0;
      foreach (lines[index]) begin
        if (sent < older + 2 && model.find_way(lines[index]) >= 0) begin
          entry_t entry;
          entry = model.get_entry(lines[index]);
          enqueue(make_flit(OP_RDS, other_core(int'(entry.owner)), link_of(lines[index]), lines[index], 0));
          sent++;
        end
      end
      cycles(30);
      begin
        logic [LINE_W-1:0] line;
        line = full_sets[older % full_sets.size()];
        line = make_line(int'(line_slice(line)), int'(line[9:2]), 30'h0300_0000 + older);
        enqueue(make_flit(OP_RDS, older, link_of(line), line, 0));
      end
      cycles(30);
      recv_starve[0] = 1'b0;
      wait_quiet();
    end
  endtask

  // Victims read again before the victim copy has them
  task automatic reread_victims(input logic [LINE_W-1:0] full_sets[$], input int count);
    note($sformatf("binv: %0d victims read again at once, with the queue busy", count));
    reread_sets = full_sets;
    reread_budget = count;
    random_stalls = 1'b1;
    gen_mode = GEN_REREAD;
    while (reread_budget > 0) begin
      cycles(1);
    end
    gen_mode = GEN_NONE;
    random_stalls = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      recv_starve[channel] = 1'b0;
    end
    wait_quiet();
  endtask

  // Wait until T1 has taken every directed request, so that later requests to the slice are looked up after them
  task automatic wait_taken(input string label);
    longint start;
    start = cycle;
    while (directed.size() != 0 || later.size() != 0 || tx_q[0][0].size() != 0 || tx_q[1][0].size() != 0 ||
           held[0][0] != REQ_CREDITS || held[1][0] != REQ_CREDITS) begin
      if (cycle - start > 200) begin
        fail("victim_window", $sformatf("%s: requests not taken by T1 within 200 cycles", label));
        return;
      end
      cycles(1);
    end
  endtask

  // Wait for a logged READ result. The lookup pushed its probe into the slice's probe FIFO along with it.
  task automatic wait_read(input logic [LINE_W-1:0] line, input int core, input string label);
    longint start;
    start = cycle;
    while (result_at(RESULT_READ, line, core) < 0) begin
      if (cycle - start > 200) begin
        fail("victim_window", $sformatf("%s: no READ for core %0d, line %010h, within 200 cycles", label, core,
                                        line));
        return;
      end
      cycles(1);
    end
  endtask

  // Feed probe channel 0 one credit at a time until the given probe has left. The filter then holds no credit,
  // so whatever is queued behind it waits.
  task automatic release_until(input int kind, input logic [LINE_W-1:0] line, input string label);
    longint start;
    start = cycle;
    while (probe_at(kind, line, -1) < 0) begin
      if (cycle - start > 200) begin
        fail("victim_window", $sformatf("%s: probe type %0d for line %010h not seen within 200 cycles", label, kind,
                                        line));
        break;
      end
      if (recv_count[0] == recv_granted[0]) begin
        recv_one[0] = 1'b1;
      end
      cycles(1);
    end
    recv_one[0] = 1'b0;
  endtask

  // Count the channel 0 probes logged between two log positions
  function automatic int probes_between(input int first, input int second);
    int count;
    count = 0;
    for (int index = first + 1; index < second; index++) begin
      if (pin_log[index].channel == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Check that a stalled run hit its window. W's BINV probe leaves behind its marker and the older probes
  // alone, V's BINV probe takes the slot after V's marker, and core 3's probe, queued before that marker left,
  // follows directly.
  function automatic void check_window(input string label, input int ahead, input logic [LINE_W-1:0] earlier,
                                       input logic [LINE_W-1:0] line, input logic [LINE_W-1:0] victim);
    int early_binv;
    int marker;
    int binv;
    int probe;
    int read;
    early_binv = probe_at(PROBE_BINV, earlier, -1);
    marker = probe_at(PROBE_ORDER, line, 4);
    binv = probe_at(PROBE_BINV, victim, -1);
    probe = probe_at(-1, victim, 3);
    read = result_at(RESULT_READ, victim, 3);
    if (early_binv < 0 || marker < 0 || binv < 0 || probe < 0 || read < 0) begin
      fail("victim_window", $sformatf("%s: outputs not seen (log positions %0d, %0d, %0d, %0d and %0d)", label,
                                      early_binv, marker, binv, probe, read));
      return;
    end
    note($sformatf("%s: V's BINV probe %0d cycles and %0d probes after W's, core 3's probe %0d cycles after it",
                   label, pin_log[binv].cycle - pin_log[early_binv].cycle, probes_between(early_binv, binv) + 1,
                   pin_log[probe].cycle - pin_log[binv].cycle));
    if (probes_between(-1, early_binv) != ahead + 1) begin
      fail("victim_window", $sformatf("%s: W's BINV probe left after %0d probes, expected %0d", label,
                                      probes_between(-1, early_binv), ahead + 1));
    end
    if (marker < early_binv || binv < marker || probes_between(early_binv, binv) != 1) begin
      fail("victim_window", $sformatf("%s: V's BINV probe left %0d probes after W's, expected 2, behind V's marker",
                                      label, probes_between(early_binv, binv) + 1));
    end
    if (read > marker) begin
      fail("victim_window", $sformatf("%s: core 3's probe not queued when V's marker left in cycle %0d", label,
                                      pin_log[marker].cycle));
    end
    if (probe < binv || probes_between(binv, probe) != 0) begin
      fail("victim_window", $sformatf("%s: core 3's probe left %0d probes after V's BINV probe, expected 1", label,
                                      probes_between(binv, probe) + 1));
    end
  endfunction

  // Review case "victim window". Line V is shared clean by cores 1 and 2, and a read of core 4 in its set takes
  // it as victim. Core 3's read-unique of V follows 1 to 4 cycles later and passes T1 before the victim copy
  // holds V, so only the T2 history keeps core 3's ORDER probe behind V's BINV probe. A core that uses its fill
  // only once its read is ordered then never writes V before the BINV has reached cores 1 and 2. With the
  // channel open the BINV probe leaves first anyway, so each spacing also runs with probe channel 0 stalled.
  // The stalled runs are paced by what the pins show, not by cycle counts. The channel is fed one credit at a
  // time until an earlier victim W of slice 0 has left behind 0 to 3 older forward probes. W's BINV probe leaves
  // as the only probe waiting, so the queue has just been served whatever the arbiter's share. V's marker and
  // core 3's probe are queued while the channel is stalled again, and once it opens, V's BINV probe competes
  // with core 3's probe one slot after W's. check_window fails the run if that order is not seen.
  task automatic victim_window();
    logic [LINE_W-1:0] spare[$];
    logic [LINE_W-1:0] older[$];

    set_way_mask(32'hFE);
    for (int index = 0; index < 4; index++) begin
      logic [LINE_W-1:0] line;
      line = make_line(1, 100 + 2 * index, 30'h1100_0040 + index);
      spare.push_back(line);
      enqueue(make_flit(OP_RDS, index, link_of(line), line, 0));
      line = make_line(0, 160 + index, 30'h1100_0060 + index);
      older.push_back(line);
      enqueue(make_flit(OP_RDS, index, link_of(line), line, 0));
    end
    wait_quiet();

    for (int spacing = 1; spacing <= 4; spacing++) begin
      for (int ahead = -1; ahead < 4; ahead++) begin
        logic [LINE_W-1:0] victim;
        logic [LINE_W-1:0] line;
        logic [LINE_W-1:0] earlier;
        logic [LINE_W-1:0] successor;
        string label;
        int set;
        set = 100 + 5 * spacing + ahead;
        victim = make_line(0, set, 30'h1100_0100 + 8 * spacing + ahead + 1);
        line = make_line(0, set, 30'h1100_0200 + 8 * spacing + ahead + 1);
        earlier = make_line(0, set + 70, 30'h1100_0280 + 8 * spacing + ahead + 1);
        successor = make_line(0, set + 70, 30'h1100_02C0 + 8 * spacing + ahead);
        label = $sformatf("binv: victim window %0d, older probes %0d", spacing, ahead);
        tracked[victim] = 1'b1;
        tracked[line] = 1'b1;
        if (ahead < 0) begin
          note($sformatf("binv: victim window, read-unique of the victim %0d cycles after the evicting read", spacing));
        end else begin
          note($sformatf("binv: victim window, read-unique of the victim %0d cycles after the evicting read, %s %0d",
                         spacing, "probe channel 0 stalled, older probes", ahead));
        end

        // Share V between cores 1 and 2
        do_one(make_flit(OP_RDS, 1, link_of(victim), victim, 0));
        do_one(make_flit(OP_RDS, 2, link_of(victim), victim, 0));

        // Stall the channel behind older forward probes of slice 0 and the eviction of W
        if (ahead >= 0) begin
          do_one(make_flit(OP_RDS, 5, link_of(earlier), earlier, 0));
          exhaust_with(0, spare);
          start_pin_log();
          for (int index = 0; index < ahead; index++) begin
            entry_t entry;
            entry = model.get_entry(older[index]);
            enqueue(make_flit(OP_RDS, other_core(int'(entry.owner)), link_of(older[index]), older[index], 0));
          end
          wait_taken(label);
          enqueue(make_flit(OP_RDS, 6, link_of(successor), successor, 0));
          wait_read(successor, 6, label);

          // Let the older probes and W's marker out, then W's BINV probe as the only one left
          release_until(PROBE_BINV, earlier, label);
        end else begin
          start_pin_log();
        end

        // Evict V and read it at once. Spacings 1 and 2 reach the slice two cycles after the evicting read,
        // while its write is forwarded.
        enqueue(make_flit(OP_RDS, 4, link_of(line), line, 0));
        enqueue_after(spacing, make_flit(OP_RDU, 3, link_of(victim), victim, 0), spacing <= 2);

        // Open the channel once V's marker and core 3's probe are queued
        if (ahead >= 0) begin
          wait_read(line, 4, label);
          wait_read(victim, 3, label);
          recv_starve[0] = 1'b0;
        end
        check_cores("binv: victim window");
        pin_log_on = 1'b0;
        expect_order("victim_window", probe_at(PROBE_BINV, victim, -1), probe_at(-1, victim, 3),
                     $sformatf("binv: victim window %0d: BINV of the victim, then core 3's probe", spacing));
        if (ahead >= 0) begin
          check_window(label, ahead, earlier, line, victim);
        end
      end
    end
    set_way_mask(32'h0);
  endtask

  // Review case "unique clean victim". A line obtained by RDS is never written, so its victim gets a clean BINV
  // probe and no BINV result. A victim in UD or SD gets a dirty BINV probe and a BINV result, which awaits
  // exactly one write-back of the owner. The last two kinds have the owner write back or evict the line while
  // the BINV probe waits, and that write-back is the awaited one.
  task automatic victim_dirty_bit();
    string states[6] = '{"UC", "SC", "UD", "SD", "UD written back", "UD evicted"};
    logic [LINE_W-1:0] spare[$];

    set_way_mask(32'hFE);
    for (int index = 0; index < 4; index++) begin
      logic [LINE_W-1:0] other;
      other = make_line(0, 140 + index, 30'h1100_0050 + index);
      spare.push_back(other);
      enqueue(make_flit(OP_RDS, index, link_of(other), other, 0));
    end
    wait_quiet();

    for (int kind = 0; kind < 6; kind++) begin
      logic [LINE_W-1:0] victim;
      logic [LINE_W-1:0] line;
      bit dirty;
      int binv;
      victim = make_line(1, 130 + kind, 30'h1100_0300 + kind);
      line = make_line(1, 130 + kind, 30'h1100_0310 + kind);
      tracked[victim] = 1'b1;
      tracked[line] = 1'b1;
      dirty = kind >= 2;
      note($sformatf("binv: victim in state %s", states[kind]));

      // Build the state, then evict it
      do_one(make_flit(dirty ? OP_RDU : OP_RDS, 1, link_of(victim), victim, 0));
      if (kind == 1 || kind == 3) begin
        do_one(make_flit(OP_RDS, 2, link_of(victim), victim, 0));
      end
      if (kind >= 4) begin
        exhaust_with(0, spare);
      end
      start_pin_log();
      enqueue(make_flit(OP_RDS, 7, link_of(line), line, 0));
      if (kind >= 4) begin
        cycles(20);
        enqueue(make_flit((kind == 4) ? OP_WB : OP_EVD, 1, link_of(victim), victim, 0));
        cycles(20);
        recv_starve[0] = 1'b0;
      end
      check_cores("binv: victim state");
      pin_log_on = 1'b0;

      binv = probe_at(PROBE_BINV, victim, -1);
      if (binv < 0) begin
        fail("victim_probe", $sformatf("no BINV probe for the %s victim %010h", states[kind], victim));
      end else if (pin_log[binv].flit[2] != dirty) begin
        fail("victim_probe", $sformatf("BINV probe of the %s victim has dirty bit %0d", states[kind],
                                       pin_log[binv].flit[2]));
      end
      if (results_of(RESULT_BINV, victim, -1) != int'(dirty) ||
          results_of(RESULT_WRITEBACK, victim, 1) != int'(dirty)) begin
        fail("victim_result", $sformatf("%0d BINV results and %0d write-backs for the %s victim, expected %0d and %0d",
                                        results_of(RESULT_BINV, victim, -1), results_of(RESULT_WRITEBACK, victim, 1),
                                        states[kind], dirty, dirty));
      end
      note($sformatf("binv: %s victim gave BINV probe dirty %0d, %0d BINV results and %0d write-backs", states[kind],
                     (binv < 0) ? 0 : pin_log[binv].flit[2], results_of(RESULT_BINV, victim, -1),
                     results_of(RESULT_WRITEBACK, victim, 1)));
    end
    set_way_mask(32'h0);
  endtask

  task automatic test_binv();
    logic [LINE_W-1:0] victim_line;
    logic [LINE_W-1:0] line;
    entry_t entry;
    int queued;
    int blocked_id;

    sweep_victim_copy();
    binv_after_older(sweep_lines, sweep_full);
    reread_victims(sweep_full, 300);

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

    // Every miss sends an ORDER probe, so a starved channel fills the FIFOs long before the queue. The queue
    // fills from its share of an open channel.
    note("binv: filling the back-invalidation queue with the channel open");
    gen_budget = 1_000_000;
    miss_rdu_percent = 30;
    gen_mode = GEN_MISS;
    queued = 0;
    for (int step = 0; step < 800; step++) begin
      int now_queued;
      cycles(1);
      now_queued = 0;
      for (int key = 0; key < 2 * SETS; key++) begin
        foreach (exp_binv[key][index]) begin
          if (exp_binv[key][index].queued_cycle >= 0) begin
            now_queued++;
          end
        end
      end
      if (now_queued > queued) begin
        queued = now_queued;
      end
    end
    recv_starve[0] = 1'b1;
    gen_mode = GEN_NONE;
    note($sformatf("binv: at most %0d back-invalidations queued", queued));
    if (queued <= 48 || queued > BIQ_DEPTH) begin
      fail("biq_fill", $sformatf("queue held at most %0d entries, expected 49 to %0d", queued, BIQ_DEPTH));
    end
    cycles(40);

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

    victim_window();
    victim_dirty_bit();
    tracked.delete();
    copies.delete();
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

  // A core drops a clean copy without telling the filter
  function automatic void drop_silently(input int core, input logic [LINE_W-1:0] line);
    touch_copy(core, line);
    copies[copy_key(core, line)].holds = 1'b0;
  endfunction

  // Check that every read completed and every copy is listed
  task automatic check_cores(input string label);
    wait_quiet();
    foreach (copies[key]) begin
      logic [LINE_W-1:0] line;
      int core;
      entry_t entry;
      line = key[LINE_W-1:0];
      core = int'(key[LINE_W+2:LINE_W]);
      entry = model.get_entry(line);
      if (copies[key].reading != 0) begin
        fail("read_incomplete", $sformatf("%s: read of core %0d for line %010h never completed", label, core, line));
      end
      if (copies[key].holds && (model.find_way(line) < 0 || !entry.sharers[core])) begin
        fail("copy_not_listed", $sformatf("%s: core %0d holds line %010h, sharers %02h", label, core, line,
                                          entry.sharers));
      end
      if (copies[key].dirty && !((entry.state == ST_UD || entry.state == ST_SD) && int'(entry.owner) == core)) begin
        fail("dirty_not_owner", $sformatf("%s: core %0d holds line %010h dirty, state %0d owner %0d", label, core,
                                          line, entry.state, entry.owner));
      end
    end
    if (after_fill.size() != 0 || ha_held.size() != 0) begin
      fail("read_incomplete", $sformatf("%s: %0d probes wait for fills and %0d READs are held", label,
                                        after_fill.size(), ha_held.size()));
    end
    foreach (ha_binv[index]) begin
      fail("writeback_missing", $sformatf("%s: BINV result for line %010h still awaits a write-back of core %0d",
                                          label, ha_binv[index].line, ha_binv[index].core));
    end
    note($sformatf("%s: reads complete; so far %0d forwards waited for a fill, %0d PMISS while reading, %0d stale BINV",
                   label, forwards_waited, pmiss_reading, stale_ignored));
  endtask

  // A forwarder that dropped its line reads it again while another core's read is forwarded to it. Without
  // the order markers the two cores waited for each other, in either lookup order.
  task automatic stale_forwarder(input int slice, input int set, input bit unique_read, input bit c_first);
    logic [LINE_W-1:0] line;
    int stale;
    int reader;
    stale = 2;
    reader = 5;
    line = make_line(slice, set, 30'h0A10_0000 + 2 * unique_read + c_first);
    tracked[line] = 1'b1;
    if (c_first) begin
      note($sformatf("probe_miss: stale forwarder, read %s of core %0d before the forwarder's own read",
                     unique_read ? "unique" : "shared", reader));
    end else begin
      note($sformatf("probe_miss: stale forwarder, read %s of core %0d after the forwarder's own read",
                     unique_read ? "unique" : "shared", reader));
    end
    do_one(make_flit(OP_RDS, stale, link_of(line), line, 0));
    drop_silently(stale, line);
    if (c_first) begin
      enqueue(make_flit(unique_read ? OP_RDU : OP_RDS, reader, link_of(line), line, 0));
      enqueue(make_flit(OP_RDS, stale, link_of(line), line, 0));
    end else begin
      enqueue(make_flit(OP_RDS, stale, link_of(line), line, 0));
      enqueue(make_flit(unique_read ? OP_RDU : OP_RDS, reader, link_of(line), line, 0));
    end
    check_cores("probe_miss: stale forwarder");
  endtask

  // Back-invalidation of a line that its owner dropped and reads again
  task automatic stale_binv(input int set, input bit read_first);
    logic [LINE_W-1:0] lines[$];
    logic [LINE_W-1:0] spare[$];
    logic [LINE_W-1:0] victim;
    logic [LINE_W-1:0] line;
    int owner;
    if (read_first) begin
      note("probe_miss: back-invalidation after the owner's new read is ordered");
    end else begin
      note("probe_miss: back-invalidation before the owner's new read is ordered");
    end
    for (int way = 0; way < WAYS; way++) begin
      line = make_line(2, set, 30'h0A20_0000 + way);
      lines.push_back(line);
      tracked[line] = 1'b1;
      enqueue(make_flit(OP_RDS, way, link_of(line), line, 0));
    end
    for (int index = 0; index < 4; index++) begin
      line = make_line(3, set, 30'h0A20_0020 + index);
      spare.push_back(line);
      enqueue(make_flit(OP_RDS, index, link_of(line), line, 0));
    end
    wait_quiet();
    exhaust_with(1, spare);
    victim = lines[plru_victim(model.plru[2][set], '1)];
    owner = int'(model.get_entry(victim).owner);
    drop_silently(owner, victim);
    line = make_line(2, set, 30'h0A20_0010);
    if (read_first) begin
      enqueue(make_flit(OP_RDS, owner, link_of(victim), victim, 0));
      enqueue_after(4, make_flit(OP_RDS, (owner + 3) % CORES, link_of(line), line, 0));
    end else begin
      enqueue(make_flit(OP_RDS, (owner + 3) % CORES, link_of(line), line, 0));
      enqueue_after(HOLD_MARGIN + 20, make_flit(OP_RDS, owner, link_of(victim), victim, 0));
    end
    cycles(HOLD_MARGIN + 60);
    recv_starve[1] = 1'b0;
    check_cores("probe_miss: back-invalidation");
  endtask

  // Wait until a core holds a line, or until it does not
  task automatic wait_copy(input int core, input logic [LINE_W-1:0] line, input bit holds);
    longint start;
    start = cycle;
    touch_copy(core, line);
    while (copies[copy_key(core, line)].holds != holds) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail("core_model", $sformatf("core %0d %s line %010h after 400 cycles", core,
                                     holds ? "never got" : "still holds", line));
        return;
      end
    end
  endtask

  function automatic logic [LINE_W-1:0] tracked_line(input int slice, input int set, input int tag);
    logic [LINE_W-1:0] line;
    line = make_line(slice, set, 30'h0A40_0000 + tag);
    tracked[line] = 1'b1;
    return line;
  endfunction

  // Protocol model case "Forward answered from the write-back buffer while the core's own read is pending"
  task automatic case_eviction_then_read();
    logic [LINE_W-1:0] line;
    note("probe_miss: model case, forward to a core whose own read-unique is ordered first");
    line = tracked_line(1, 96, 0);
    enqueue(make_flit(OP_RDU, 1, link_of(line), line, 0));
    enqueue(make_flit(OP_RDS, 0, link_of(line), line, 0));
    wait_quiet();
    fill_delay = 60;
    enqueue(make_flit(OP_EVD, 1, link_of(line), line, 0));
    enqueue(make_flit(OP_RDU, 1, link_of(line), line, 0));
    wait_copy(0, line, 1'b0);
    enqueue(make_flit(OP_RDU, 0, link_of(line), line, 0));
    check_cores("probe_miss: model case");
    fill_delay = 3;
  endtask

  // Protocol model case "Read-unique from a held copy crosses another read-unique". A core reads only a line
  // that it does not hold, so core 0 drops its copy first.
  task automatic case_upgrade_race();
    logic [LINE_W-1:0] line;
    note("probe_miss: model case, read-unique after a dropped shared copy crosses another read-unique");
    line = tracked_line(2, 98, 1);
    do_one(make_flit(OP_RDS, 0, link_of(line), line, 0));
    wait_copy(0, line, 1'b1);
    drop_silently(0, line);
    enqueue(make_flit(OP_RDU, 0, link_of(line), line, 0));
    enqueue(make_flit(OP_RDU, 1, link_of(line), line, 0));
    check_cores("probe_miss: model case");
  endtask

  // Protocol model case "Write-back buffer survives a FWD_U"
  task automatic case_writeback_after_forward();
    logic [LINE_W-1:0] line;
    note("probe_miss: model case, write-back that arrives after the line moved on");
    line = tracked_line(3, 100, 2);
    enqueue(make_flit(OP_RDU, 0, link_of(line), line, 0));
    enqueue(make_flit(OP_RDU, 1, link_of(line), line, 0));
    wait_copy(1, line, 1'b1);
    enqueue(make_flit(OP_EVD, 1, link_of(line), line, 0));
    enqueue(make_flit(OP_WB, 0, link_of(line), line, 0));
    check_cores("probe_miss: model case");
  endtask

  // Protocol model case "Parked read waits for a write-back announced after it", with one allocatable way
  task automatic case_read_parked_behind_later_victim();
    logic [LINE_W-1:0] first;
    logic [LINE_W-1:0] second;
    note("probe_miss: model case, parked READ and a later victim of the same line");
    set_way_mask(32'hFE);
    first = tracked_line(0, 102, 3);
    second = tracked_line(0, 102, 4);
    enqueue(make_flit(OP_RDU, 1, link_of(first), first, 0));
    enqueue(make_flit(OP_RDU, 0, link_of(second), second, 0));
    wait_copy(0, second, 1'b1);
    enqueue(make_flit(OP_EVD, 0, link_of(second), second, 0));
    enqueue(make_flit(OP_RDU, 0, link_of(first), first, 0));
    wait_copy(1, first, 1'b0);
    enqueue(make_flit(OP_RDS, 1, link_of(first), first, 0));
    enqueue(make_flit(OP_RDS, 0, link_of(second), second, 0));
    check_cores("probe_miss: model case");
    set_way_mask(32'h0);
  endtask

  // Protocol model case "Home agent parks the read that the victim's owner is waiting for", with one
  // allocatable way. The READ that core 0's PMISS makes carries the redirect mark, and the home agent serves it
  // at once.
  task automatic case_victim_owner_read_parked();
    logic [LINE_W-1:0] first;
    logic [LINE_W-1:0] second;
    logic [LINE_W-1:0] spare[$];
    note("probe_miss: model case, READ of a PMISS behind a BINV result that names the reader");
    set_way_mask(32'hFE);
    first = tracked_line(0, 104, 5);
    second = tracked_line(0, 104, 6);
    for (int index = 0; index < 4; index++) begin
      logic [LINE_W-1:0] line;
      line = make_line(1, 105 + index, 30'h0A40_0100 + index);
      spare.push_back(line);
      enqueue(make_flit(OP_RDS, index, link_of(line), line, 0));
    end
    wait_quiet();
    exhaust_with(0, spare);
    enqueue(make_flit(OP_RDS, 0, link_of(second), second, 0));
    enqueue(make_flit(OP_RDU, 1, link_of(second), second, 0));

    // Let only core 0's ORDER probe through, so that core 0 installs its fill while the forward waits
    cycles(30);
    recv_one[0] = 1'b1;
    wait_copy(0, second, 1'b1);
    drop_silently(0, second);
    enqueue(make_flit(OP_RDS, 0, link_of(second), second, 0));
    enqueue(make_flit(OP_RDS, 1, link_of(first), first, 0));
    cycles(40);
    recv_starve[0] = 1'b0;
    check_cores("probe_miss: model case");
    set_way_mask(32'h0);
  endtask

  // Protocol model case "Back-invalidation overtakes an older probe of its line at T3", with one allocatable way.
  // Core 1's ORDER probe for L1 waits in the probe FIFO while core 0's read displaces L1.
  task automatic case_binv_overtakes_marker();
    logic [LINE_W-1:0] first;
    logic [LINE_W-1:0] second;
    logic [LINE_W-1:0] spare[$];
    note("probe_miss: model case, back-invalidation of a line whose ORDER probe is still in the probe FIFO");
    set_way_mask(32'hFE);
    first = tracked_line(0, 140, 16);
    second = tracked_line(0, 140, 17);
    for (int index = 0; index < 4; index++) begin
      logic [LINE_W-1:0] line;
      line = make_line(1, 141 + index, 30'h0A40_0110 + index);
      spare.push_back(line);
      enqueue(make_flit(OP_RDS, index, link_of(line), line, 0));
    end
    wait_quiet();
    exhaust_with(0, spare);
    start_pin_log();
    enqueue(make_flit(OP_RDU, 1, link_of(second), second, 0));
    enqueue(make_flit(OP_RDU, 0, link_of(first), first, 0));
    cycles(40);
    recv_starve[0] = 1'b0;
    check_cores("probe_miss: model case");
    pin_log_on = 1'b0;
    expect_order("binv_after_marker", probe_at(PROBE_ORDER, second, 1), probe_at(PROBE_BINV, second, -1),
                 "probe_miss: ORDER probe of core 1, then the BINV of its line");
    set_way_mask(32'h0);
  endtask

  // Protocol model case "Probe miss removes the sharer bit of the core's newer read". The forward probe for
  // core 1 reaches core 0 late, here because probe channel 0 is stalled, after core 0 has evicted the line and
  // read it again. Core 0 answers PMISS with the reading flag, and the filter must keep it as a sharer.
  task automatic case_probe_miss_new_reader();
    logic [LINE_W-1:0] line;
    logic [LINE_W-1:0] spare[$];
    int reading_before;
    note("probe_miss: model case, probe miss from a core whose new read is not yet ordered");
    line = tracked_line(0, 146, 18);
    for (int index = 0; index < 4; index++) begin
      logic [LINE_W-1:0] other;
      other = make_line(1, 147 + index, 30'h0A40_0120 + index);
      spare.push_back(other);
      enqueue(make_flit(OP_RDS, index, link_of(other), other, 0));
    end
    do_one(make_flit(OP_RDU, 0, link_of(line), line, 0));
    wait_copy(0, line, 1'b1);
    exhaust_with(0, spare);
    reading_before = pmiss_reading;
    enqueue(make_flit(OP_RDS, 1, link_of(line), line, 0));
    cycles(20);
    enqueue(make_flit(OP_EVD, 0, link_of(line), line, 0));
    enqueue(make_flit(OP_RDS, 0, link_of(line), line, 0));
    cycles(30);
    recv_starve[0] = 1'b0;
    check_cores("probe_miss: model case");
    if (pmiss_reading != reading_before + 1) begin
      fail("pmiss_reading", $sformatf("%0d probe misses with the reading flag, expected 1",
                                      pmiss_reading - reading_before));
    end

    // Show the sharers through the targets of a read-unique
    do_one(make_flit(OP_RDU, 2, link_of(line), line, 0));
    check_cores("probe_miss: model case");
  endtask

  // Protocol model case "Two back-invalidations of one line share one awaited write-back", with one
  // allocatable way. The model's cores upgrade a held line with RDU, which the cores no longer do, so core 0
  // evicts L0 with EVD before it reads it again, and that EVD is the write-back that the first BINV result
  // awaits. The read of core 1 must then wait for the PWB that answers the second BINV.
  task automatic case_two_victims_one_writeback();
    logic [LINE_W-1:0] first;
    logic [LINE_W-1:0] second;
    logic [LINE_W-1:0] spare[$];
    int stale_before;
    note("probe_miss: model case, two back-invalidations of one line with the same dirty owner");
    set_way_mask(32'hFE);
    first = tracked_line(0, 152, 19);
    second = tracked_line(0, 152, 20);
    for (int index = 0; index < 4; index++) begin
      logic [LINE_W-1:0] other;
      other = make_line(1, 153 + index, 30'h0A40_0130 + index);
      spare.push_back(other);
      enqueue(make_flit(OP_RDS, index, link_of(other), other, 0));
    end

    // L0 shared with a dirty owner, core 0, and dropped by core 1
    do_one(make_flit(OP_RDU, 0, link_of(first), first, 0));
    do_one(make_flit(OP_RDS, 1, link_of(first), first, 0));
    drop_silently(1, first);

    // First victim of L0, answered by the EVD that core 0 sends before its BINV probe arrives
    exhaust_with(0, spare);
    stale_before = stale_ignored;
    start_pin_log();
    enqueue(make_flit(OP_RDS, 0, link_of(second), second, 0));
    enqueue(make_flit(OP_EVD, 0, link_of(first), first, 0));
    enqueue(make_flit(OP_RDU, 0, link_of(first), first, 0));
    cycles(40);
    recv_starve[0] = 1'b0;
    wait_copy(0, first, 1'b1);
    wait_quiet();
    if (stale_ignored == stale_before) begin
      fail("stale_binv", "core 0 did not see the first BINV of L0 as stale");
    end

    // Second victim of L0, with core 1's read right behind it
    if (copies[copy_key(0, second)].holds) begin
      drop_silently(0, second);
    end
    enqueue(make_flit(OP_RDU, 0, link_of(second), second, 0));
    enqueue_after(1, make_flit(OP_RDU, 1, link_of(first), first, 0));
    check_cores("probe_miss: model case");
    pin_log_on = 1'b0;
    if (results_of(RESULT_BINV, first, 0) != 2 || results_of(RESULT_WRITEBACK, first, 0) != 2) begin
      fail("writeback_count", $sformatf("L0 had %0d BINV results and %0d write-backs of core 0, expected 2 and 2",
                                        results_of(RESULT_BINV, first, 0), results_of(RESULT_WRITEBACK, first, 0)));
    end
    do_one(make_flit(OP_RDS, 2, link_of(first), first, 0));
    check_cores("probe_miss: model case");
    set_way_mask(32'h0);
  endtask

  // Review case "probe before fill". Core 6's read is forwarded to core 5 before core 5's own fill has come
  // from memory. Core 5's read is already ordered, so it waits for the fill and serves the probe.
  task automatic probe_before_fill();
    logic [LINE_W-1:0] line;
    entry_t entry;
    int waited;
    int misses;
    int forward;
    note("probe_miss: review case, forward probe that reaches its forwarder before the forwarder's fill");
    line = tracked_line(1, 158, 21);
    waited = forwards_waited;
    misses = pmiss_sent;
    fill_delay = 80;
    start_pin_log();
    enqueue(make_flit(OP_RDU, 5, link_of(line), line, 0));
    enqueue(make_flit(OP_RDS, 6, link_of(line), line, 0));
    wait_quiet();
    fill_delay = 3;
    expect_order("order_before_forward", probe_at(PROBE_ORDER, line, 5), probe_at(PROBE_FWD_S, line, 6),
                 "probe_miss: ORDER probe of core 5, then the forward probe to it");
    if (forwards_waited != waited + 1 || pmiss_sent != misses) begin
      fail("forward_wait", $sformatf("%0d forwards waited for a fill and %0d PMISS sent, expected 1 and 0",
                                     forwards_waited - waited, pmiss_sent - misses));
    end
    entry = model.get_entry(line);
    if (entry.state != ST_SD || entry.owner != 3'd5 || entry.sharers != 8'h60) begin
      fail("forward_wait", $sformatf("entry state %0d owner %0d sharers %02h, expected SD, 5, 60", entry.state,
                                     entry.owner, entry.sharers));
    end

    // Probe core 5 as owner
    do_one(make_flit(OP_RDU, 7, link_of(line), line, 0));
    pin_log_on = 1'b0;
    forward = probe_at(PROBE_FWD_U, line, 7);
    if (forward < 0 || pin_log[forward].flit[13:11] != 3'd5 || pin_log[forward].flit[10:3] != 8'hE0) begin
      fail("forward_wait", "read-unique of core 7 did not probe core 5 as owner with targets 5, 6 and 7");
    end
    check_cores("probe_miss: review case");
  endtask

  // Review case "dirty owner wants to write". Core 1 owns the line dirty and shares it with core 2, which has
  // dropped it. Core 1 evicts with EVD and then reads unique, and core 2 answers the forward with PMISS.
  task automatic dirty_owner_writes();
    logic [LINE_W-1:0] line;
    entry_t entry;
    int misses;
    int read;
    int forward;
    note("probe_miss: review case, dirty owner of a shared line evicts it and reads it unique");
    line = tracked_line(2, 160, 22);
    do_one(make_flit(OP_RDU, 1, link_of(line), line, 0));
    do_one(make_flit(OP_RDS, 2, link_of(line), line, 0));
    drop_silently(2, line);
    misses = pmiss_sent;
    start_pin_log();
    enqueue(make_flit(OP_EVD, 1, link_of(line), line, 0));
    enqueue(make_flit(OP_RDU, 1, link_of(line), line, 0));
    wait_quiet();
    read = result_at(RESULT_READ, line, 1);
    expect_order("writeback_before_read", result_at(RESULT_WRITEBACK, line, 1), read,
                 "probe_miss: WRITEBACK of core 1, then the READ after core 2's PMISS");
    if (pmiss_sent != misses + 1 || read < 0 || !pin_log[read].flit[57]) begin
      fail("dirty_owner", "the READ of core 1 did not come from a PMISS with the redirect mark");
    end
    entry = model.get_entry(line);
    if (entry.state != ST_UD || entry.owner != 3'd1) begin
      fail("dirty_owner", $sformatf("entry state %0d owner %0d, expected UD and 1", entry.state, entry.owner));
    end
    do_one(make_flit(OP_RDS, 3, link_of(line), line, 0));
    forward = probe_at(PROBE_FWD_S, line, 3);
    if (forward < 0 || pin_log[forward].flit[13:11] != 3'd1) begin
      fail("dirty_owner", "read of core 3 did not probe core 1 as owner");
    end
    check_cores("probe_miss: review case");

    // The cores never send this: an owner that wants to write a line that it shares must evict it first. It
    // only checks the table row of an RDU hit by the owner, on a line that no core model follows.
    note("probe_miss: review case, read-unique of the recorded dirty owner without an eviction");
    line = make_line(2, 162, 30'h0A40_0140);
    do_one(make_flit(OP_RDU, 1, link_of(line), line, 0));
    do_one(make_flit(OP_RDS, 2, link_of(line), line, 0));
    do_one(make_flit(OP_RDU, 1, link_of(line), line, 0));
    forward = probe_at(PROBE_FWD_U, line, 1);
    if (forward < 0 || pin_log[forward].flit[13:11] != 3'd2 || pin_log[forward].flit[10:3] != 8'h06) begin
      fail("owner_upgrade", "read-unique of the owner did not forward from core 2 with targets 1 and 2");
    end
    do_one(make_flit(OP_RDS, 3, link_of(line), line, 0));
    pin_log_on = 1'b0;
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

    note("probe_miss: probe misses with and without the reading flag");
    do_one(make_flit(OP_RDS, 1, link_of(b), b, 0));
    do_one(make_request(OP_PMISS, 3'd2, 8'h41, b, 3'd1, 1'b1));
    do_one(make_flit(OP_RDS, 4, link_of(b), b, 0));
    do_one(make_request(OP_PMISS, 3'd4, 8'h42, b, 3'd1, 1'b0));
    do_one(make_request(OP_PMISS, 3'd4, 8'h43, b, 3'd4, 1'b1));
    do_one(make_flit(OP_RDU, 6, link_of(b), b, 0));

    for (int unique_read = 0; unique_read < 2; unique_read++) begin
      for (int c_first = 0; c_first < 2; c_first++) begin
        stale_forwarder(1, 80 + 2 * unique_read + c_first, unique_read, c_first);
      end
    end
    stale_binv(90, 1'b0);
    stale_binv(92, 1'b1);
    case_eviction_then_read();
    case_upgrade_race();
    case_writeback_after_forward();
    case_read_parked_behind_later_victim();
    case_victim_owner_read_parked();
    case_binv_overtakes_marker();
    case_probe_miss_new_reader();
    case_two_victims_one_writeback();
    probe_before_fill();
    dirty_owner_writes();
    if (stale_ignored == 0) begin
      fail("stale_binv", "no back-invalidation reached a core whose read was unordered");
    end
    tracked.delete();
    copies.delete();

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
    edge_credit = 1'b1;
    pulse_fall_cycle = -1;
    pulse_rise_cycle = -1;
    pclk_stretch_ps = 0;
    apb_done_cycle = -1;
    fill_delay = 3;
    ha_binv_next = 0;
    stale_ignored = 0;
    forwards_waited = 0;
    pmiss_reading = 0;
    pmiss_sent = 0;
    pin_log_on = 1'b0;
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
    watch_ids = 1'b0;
    gen_mode = GEN_NONE;
    gen_budget = 0;
    alloc_allowed = 1'b1;
    miss_rdu_percent = 0;
    miss_tag_next = 0;
    reread_budget = 0;
    reread_tag_next = 30'h0400_0000;
    pair_victims = 0;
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
      recv_one[channel] = 1'b0;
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
    cycle_limit = (test_name == "errors") ? 200_000 :
                  (test_name == "miss_stream" || test_name == "reset_clk") ? 60_000 : 40_000;
    $display("[0] test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    clocks_on = 1'b1;

    boot();
    case (test_name)
      "workload": test_workload();
      "miss_stream": test_miss_stream();
      "same_set": test_same_set();
      "errors": test_errors();
      "reset_clk": begin
        test_reset_clk();

        // Arm around further pulses from the default configuration
        // The sign-off command takes at most twelve runs, so the armings share the clk reset's run.
        wait_quiet();
        pmiss_percent = 0;
        pwb_percent = 0;
        set_way_mask(32'h0);
        test_reset_arm();
      end
      "reset_pclk": begin
        test_reset_pclk();

        // Read the status copy across resets of both domains
        // The sign-off command takes at most twelve runs, so these cases share the pclk reset's run.
        wait_quiet();
        stale_count_after_presetn();
        status_with_both_resets();
      end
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
