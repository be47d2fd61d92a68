// Reset crossing bench for the status and configuration handshakes

`timescale 1ns/1ps

module sf_crossing_tb;

  localparam int STATUS_W = 65;
  localparam int CONFIG_W = 24;
  localparam int EVENTS = 3;
  localparam logic [CONFIG_W-1:0] CONFIG_RESET = CONFIG_W'(1);

  // Crossings and phases
  localparam int STATUS = 0;
  localparam int CONFIG = 1;
  localparam int STARTUP = 0;
  localparam int RESET_CLK = 1;
  localparam int RESET_PCLK = 2;

  // Event token classes
  localparam int NONE = 0;
  localparam int FRESH = 1;
  localparam int LOOSE = 2;
  localparam int STALE = 3;

  // Check kinds
  localparam int CHECK_STATUS_WINDOW = 0;
  localparam int CHECK_CONFIG_WINDOW = 1;
  localparam int CHECK_TWICE = 2;
  localparam int CHECK_STALE = 3;
  localparam int CHECK_LOST = 4;
  localparam int CHECK_UNKNOWN = 5;
  localparam int CHECKS = 6;
  localparam int TRACES_PER_CHECK = 3;

  // Trace entry kinds
  localparam int LOG_RST_PIN = 0;
  localparam int LOG_CORE_RESET = 1;
  localparam int LOG_PRESET_PIN = 2;
  localparam int LOG_APB_RESET = 3;
  localparam int LOG_APB_RESET_CLK = 4;
  localparam int LOG_STATUS_REQUEST = 10;
  localparam int LOG_STATUS_REQUEST_SYNCED = 11;
  localparam int LOG_STATUS_ACKNOWLEDGE = 12;
  localparam int LOG_STATUS_ACKNOWLEDGE_SYNCED = 13;
  localparam int LOG_STATUS_HOLD = 14;
  localparam int LOG_STATUS_COPY = 15;
  localparam int LOG_STATUS_CLEAR = 16;
  localparam int LOG_CONFIG_REQUEST = 20;
  localparam int LOG_CONFIG_REQUEST_SYNCED = 21;
  localparam int LOG_CONFIG_ACKNOWLEDGE = 22;
  localparam int LOG_CONFIG_ACKNOWLEDGE_SYNCED = 23;
  localparam int LOG_CONFIG_HOLD = 24;
  localparam int LOG_CONFIG_COPY = 25;
  localparam int LOG_CONFIG_RECEIVED = 26;
  localparam int LOG_EVENT_WRITE = 27;
  localparam int LOG_EVENT_DELIVERY = 28;
  localparam int LOG_SIZE = 256;

  // Settings
  int seed = 1;
  int resets = 4000;
  int presets = 1000;
  int window_ps = 200;
  int jitter_ps = 20;
  int gap_min_ns = 50;
  int gap_max_ns = 1000;
  int preset_gap_min_ns = 100;
  int preset_gap_max_ns = 1500;

  // An event is expected within two handshakes, and one already in flight can add a third
  real latency_ns = 200.0;
  real settle_ns = 100.0;
  real preset_settle_ns = 200.0;
  real retire_ns = 300.0;

  int seed_clock;
  int seed_pulse;
  int seed_write;

  // Pins, resets and the two crossings
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic core_rst_n;
  logic core_reset_west_n;
  logic apb_rst_n;
  logic apb_reset_clk_n;

  logic [STATUS_W-1:0] status_word;
  logic [STATUS_W-1:0] status_copy;
  logic [CONFIG_W-1:0] config_in;
  logic                config_write;
  logic [EVENTS-1:0]   events_in;
  logic [CONFIG_W-1:0] config_word;
  logic [EVENTS-1:0]   config_events;
  logic                config_received;

  // Reset wiring of the top
  sf_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  sf_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(1'b0),
    .rst_n_out(apb_rst_n)
  );

`ifdef CLK_PRESETN
  sf_reset_sync u_apb_reset_clk (
    .clk      (clk),
    .rst_n_in (presetn),
    .test_mode(1'b0),
    .rst_n_out(apb_reset_clk_n)
  );
`else
  assign apb_reset_clk_n = 1'b1;
`endif

  always_ff @(posedge clk) begin
    core_reset_west_n <= core_rst_n;
  end

  // Crossings under test
  sf_config_sync #(
    .WIDTH      (CONFIG_W),
    .EVENTS     (EVENTS),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_sync (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .clk         (clk),
    .rst_n       (core_reset_west_n),
`ifdef CLK_PRESETN
    .clk_presetn (apb_reset_clk_n),
`endif
    .scan_en     (1'b0),
    .config_in   (config_in),
    .config_write(config_write),
    .events_in   (events_in),
    .config_out  (config_word),
    .events_out  (config_events),
    .received    (config_received)
  );

  sf_status_sync #(
    .WIDTH(STATUS_W)
  ) u_status_sync (
    .clk        (clk),
    .rst_n      (core_reset_west_n),
`ifdef CLK_PRESETN
    .clk_presetn(apb_reset_clk_n),
`endif
    .pclk       (pclk),
    .presetn    (apb_rst_n),
    .scan_en    (1'b0),
    .status_in  (status_word),
    .status_out (status_copy)
  );

  // Status word that changes on every clk edge
  initial status_word = '0;

  always_ff @(posedge clk) begin
    status_word <= status_word + STATUS_W'(1);
  end

  // Run state
  int phase = STARTUP;
  int pulse = 0;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  realtime preset_fall_time = 0.0;
  realtime preset_rise_time = 0.0;
  realtime next_fall_time = 0.0;
  realtime received_rise_time = 0.0;
  bit core_released = 1'b1;
  bit writing = 1'b0;

  // Window statistics per crossing and phase
  longint copy_loads [2][3];
  longint hold_loads [2][3];
  longint within_window [2][3];
  longint closest_ps [2][3];

  // Event statistics per phase
  longint events_written [3];
  longint events_fresh [3];
  longint events_delivered [3];
  longint events_fresh_delivered [3];
  longint events_stale [3];
  longint events_dropped [3];
  longint failures [CHECKS][3];
  int traces [CHECKS];

  // Event scoreboard, one token per bit
  int token_class [EVENTS];
  realtime token_time [EVENTS];

  // Trace ring
  realtime log_time [LOG_SIZE];
  int log_kind [LOG_SIZE];
  logic [STATUS_W-1:0] log_value [LOG_SIZE];
  int log_next = 0;
  int log_count = 0;

  task automatic log_entry(input int kind, input logic [STATUS_W-1:0] value);
    log_time[log_next] = $realtime;
    log_kind[log_next] = kind;
    log_value[log_next] = value;
    log_next = (log_next + 1) % LOG_SIZE;
    if (log_count < LOG_SIZE) begin
      log_count++;
    end
  endtask

  function automatic string log_name(input int kind);
    case (kind)
      LOG_RST_PIN: return "rst_n pin";
      LOG_CORE_RESET: return "core_reset_west_n";
      LOG_PRESET_PIN: return "presetn pin";
      LOG_APB_RESET: return "apb_rst_n";
      LOG_APB_RESET_CLK: return "apb_reset_clk_n";
      LOG_STATUS_REQUEST: return "status request";
      LOG_STATUS_REQUEST_SYNCED: return "status request_synced";
      LOG_STATUS_ACKNOWLEDGE: return "status acknowledge";
      LOG_STATUS_ACKNOWLEDGE_SYNCED: return "status acknowledge_synced";
      LOG_STATUS_HOLD: return "status hold load";
      LOG_STATUS_COPY: return "status_out load";
      LOG_STATUS_CLEAR: return "status_out clear";
      LOG_CONFIG_REQUEST: return "config request";
      LOG_CONFIG_REQUEST_SYNCED: return "config request_synced";
      LOG_CONFIG_ACKNOWLEDGE: return "config acknowledge";
      LOG_CONFIG_ACKNOWLEDGE_SYNCED: return "config acknowledge_synced";
      LOG_CONFIG_HOLD: return "config hold load";
      LOG_CONFIG_COPY: return "config_out load";
      LOG_CONFIG_RECEIVED: return "received";
      LOG_EVENT_WRITE: return "event write";
      LOG_EVENT_DELIVERY: return "events_out";
      default: return "unknown";
    endcase
  endfunction

  // Print the trace entries of the last span_ns
  task automatic print_trace(input real span_ns);
    int index;
    $display("    trace from %0.3f ns (time ns, signal, value)", $realtime - span_ns);
    for (int i = 0; i < log_count; i++) begin
      index = (log_next - log_count + i + LOG_SIZE) % LOG_SIZE;
      if (log_time[index] >= $realtime - span_ns) begin
        $display("    %12.3f  %-26s 0x%0h", log_time[index], log_name(log_kind[index]), log_value[index]);
      end
    end
  endtask

  function automatic string phase_name(input int which);
    case (which)
      STARTUP: return "startup";
      RESET_CLK: return "rst_n";
      RESET_PCLK: return "presetn";
      default: return "unknown";
    endcase
  endfunction

  function automatic string check_name(input int check);
    case (check)
      CHECK_STATUS_WINDOW: return "status_out loaded near a change of hold";
      CHECK_CONFIG_WINDOW: return "config_out loaded near a change of hold";
      CHECK_TWICE: return "event delivered with no undelivered write";
      CHECK_STALE: return "event from before or during rst_n delivered after it";
      CHECK_LOST: return "event written well after a reset not delivered";
      CHECK_UNKNOWN: return "unknown value loaded or delivered";
      default: return "unknown";
    endcase
  endfunction

  // Count a failure and trace the first few of each kind
  task automatic fail(input int check, input string detail);
    failures[check][phase]++;
    if (traces[check] < TRACES_PER_CHECK) begin
      traces[check]++;
      $display("FAIL at %0.3f ns, %s pulse %0d: %s", $realtime, phase_name(phase), pulse, check_name(check));
      $display("    %s", detail);
      $display("    rst_n pin fell %0.3f rose %0.3f, presetn pin fell %0.3f rose %0.3f",
               rst_fall_time, rst_rise_time, preset_fall_time, preset_rise_time);
      print_trace(120.0);
    end
  endtask

  // Reduce to one bit, since this simulator's $isunknown misreads concatenations
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic longint to_ps(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Trace sources
  always @(rst_n) log_entry(LOG_RST_PIN, rst_n);
  always @(core_reset_west_n) log_entry(LOG_CORE_RESET, core_reset_west_n);
  always @(presetn) log_entry(LOG_PRESET_PIN, presetn);
  always @(apb_rst_n) log_entry(LOG_APB_RESET, apb_rst_n);
`ifdef CLK_PRESETN
  always @(apb_reset_clk_n) log_entry(LOG_APB_RESET_CLK, apb_reset_clk_n);
`endif
  always @(u_status_sync.request) log_entry(LOG_STATUS_REQUEST, u_status_sync.request);
  always @(u_status_sync.request_synced) log_entry(LOG_STATUS_REQUEST_SYNCED, u_status_sync.request_synced);
  always @(u_status_sync.acknowledge) log_entry(LOG_STATUS_ACKNOWLEDGE, u_status_sync.acknowledge);
  always @(u_status_sync.acknowledge_synced) log_entry(LOG_STATUS_ACKNOWLEDGE_SYNCED, u_status_sync.acknowledge_synced);
  always @(u_config_sync.request) log_entry(LOG_CONFIG_REQUEST, u_config_sync.request);
  always @(u_config_sync.request_synced) log_entry(LOG_CONFIG_REQUEST_SYNCED, u_config_sync.request_synced);
  always @(u_config_sync.acknowledge) log_entry(LOG_CONFIG_ACKNOWLEDGE, u_config_sync.acknowledge);
  always @(u_config_sync.acknowledge_synced) log_entry(LOG_CONFIG_ACKNOWLEDGE_SYNCED, u_config_sync.acknowledge_synced);
  always @(config_received) log_entry(LOG_CONFIG_RECEIVED, config_received);

  // Status window
  realtime status_hold_time = -1.0e9;
  realtime status_copy_time = -1.0e9;
  realtime status_copy_distance = 1.0e9;

  always @(posedge u_status_sync.hold_clk) begin
    log_entry(LOG_STATUS_HOLD, u_status_sync.status_in);
    status_hold_time = $realtime;
    hold_loads[STATUS][phase]++;
    if ($realtime - status_copy_time < status_copy_distance) begin
      status_copy_distance = $realtime - status_copy_time;
    end
  end

  // Close each copy load one window after its edge, once a following hold load could have been seen
  always @(posedge u_status_sync.out_clk) begin
    if (u_status_sync.cleared) begin
      log_entry(LOG_STATUS_CLEAR, '0);
    end else begin
      log_entry(LOG_STATUS_COPY, u_status_sync.hold);
      if (unknown(u_status_sync.hold) && phase != STARTUP) begin
        fail(CHECK_UNKNOWN, $sformatf("status_out load takes hold 0x%0h", u_status_sync.hold));
      end
      status_copy_time = $realtime;
      status_copy_distance = $realtime - status_hold_time;
      #(window_ps / 1000.0 + 0.001);
      close_load(STATUS, status_copy_time, status_copy_distance);
    end
  end

  // Configuration window
  realtime config_hold_time = -1.0e9;
  realtime config_copy_time = -1.0e9;
  realtime config_copy_distance = 1.0e9;

  always @(posedge u_config_sync.hold_clk) begin
    log_entry(LOG_CONFIG_HOLD, {u_config_sync.events_pending, u_config_sync.config_in});
    config_hold_time = $realtime;
    hold_loads[CONFIG][phase]++;
    if ($realtime - config_copy_time < config_copy_distance) begin
      config_copy_distance = $realtime - config_copy_time;
    end
  end

  // Take only the loads outside rst_n, where config_out and events_out take hold
  always @(posedge u_config_sync.out_clk) begin
    if (u_config_sync.rst_n) begin
      log_entry(LOG_CONFIG_COPY, u_config_sync.hold);
      if (unknown(u_config_sync.hold) && phase != STARTUP) begin
        fail(CHECK_UNKNOWN, $sformatf("config_out load takes hold 0x%0h", u_config_sync.hold));
      end
      config_copy_time = $realtime;
      config_copy_distance = $realtime - config_hold_time;
      #(window_ps / 1000.0 + 0.001);
      close_load(CONFIG, config_copy_time, config_copy_distance);
    end
  end

  task automatic close_load(input int crossing, input realtime edge_time, input realtime distance);
    longint distance_ps;
    distance_ps = to_ps(distance);
    if (phase != STARTUP) begin
      copy_loads[crossing][phase]++;
      if (distance_ps < closest_ps[crossing][phase]) begin
        closest_ps[crossing][phase] = distance_ps;
      end
      if (distance_ps <= window_ps) begin
        within_window[crossing][phase]++;
        fail(crossing == STATUS ? CHECK_STATUS_WINDOW : CHECK_CONFIG_WINDOW,
             $sformatf("%s load at %0.3f ns is %0d ps from a load of hold",
                       crossing == STATUS ? "status_out" : "config_out", edge_time, distance_ps));
      end
    end
  endtask

  // Track the configuration arrival and the internal rst_n release
  always @(posedge config_received) begin
    received_rise_time = $realtime;
  end

  always @(posedge core_reset_west_n) begin
    core_released = 1'b1;
  end

  // Sample the writes that the pclk side takes
  always @(posedge pclk) begin
    if (config_write && apb_rst_n && phase != STARTUP) begin
      for (int b = 0; b < EVENTS; b++) begin
        if (events_in[b]) begin
          take_write(b);
        end
      end
    end
    retire_tokens();
  end

  task automatic take_write(input int b);
    int class_now;
    if (token_class[b] != NONE) begin
      $display("ERROR: bench wrote event %0d with a token outstanding", b);
      $fatal(1);
    end
    log_entry(LOG_EVENT_WRITE, b);
    if (phase == RESET_CLK && (!rst_n || $realtime == rst_rise_time)) begin
      class_now = STALE;
    end else if (phase == RESET_CLK && config_received && received_rise_time > rst_rise_time
                 && $realtime - received_rise_time >= settle_ns && $realtime + latency_ns <= next_fall_time) begin
      class_now = FRESH;
    end else if (phase == RESET_PCLK && presetn && config_received && $realtime - preset_rise_time >= preset_settle_ns
                 && $realtime + latency_ns <= next_fall_time) begin
      class_now = FRESH;
    end else begin
      class_now = LOOSE;
    end
    token_class[b] = class_now;
    token_time[b] = $realtime;
    events_written[phase]++;
    if (class_now == FRESH) begin
      events_fresh[phase]++;
    end
    if (class_now == STALE) begin
      events_stale[phase]++;
    end
  endtask

  // Drop the tokens that a reset may have lost, once no transfer can still carry them
  task automatic retire_tokens();
    bit settled;
    settled = phase == RESET_CLK ? rst_n && $realtime - rst_rise_time >= retire_ns
                                 : presetn && $realtime - preset_rise_time >= retire_ns;
    for (int b = 0; b < EVENTS; b++) begin
      if ((token_class[b] == LOOSE || token_class[b] == STALE) && settled
          && $realtime - token_time[b] >= retire_ns) begin
        token_class[b] = NONE;
        events_dropped[phase]++;
      end
    end
  endtask

  // Check each delivery against the scoreboard
  always @(negedge clk) begin
    if (config_events != '0) begin
      log_entry(LOG_EVENT_DELIVERY, config_events);
    end
    if (unknown({config_events, config_received, u_status_sync.request, u_config_sync.request})
        && phase != STARTUP) begin
      fail(CHECK_UNKNOWN, $sformatf("events_out %b received %b status request %b config request %b",
                                    config_events, config_received, u_status_sync.request, u_config_sync.request));
    end
    for (int b = 0; b < EVENTS; b++) begin
      if (config_events[b] && phase != STARTUP) begin
        events_delivered[phase]++;
        case (token_class[b])
          NONE: fail(CHECK_TWICE, $sformatf("event %0d delivered, last write at %0.3f ns already delivered or dropped",
                                            b, token_time[b]));
          STALE: begin
            if (core_released) begin
              fail(CHECK_STALE, $sformatf("event %0d written at %0.3f ns delivered after the reset", b, token_time[b]));
            end
          end
          FRESH: events_fresh_delivered[phase]++;
          default: ;
        endcase
        token_class[b] = NONE;
      end
    end
  end

  // Turn the outstanding tokens at a reset pin fall
  task automatic mark_fall();
    for (int b = 0; b < EVENTS; b++) begin
      if (token_class[b] == FRESH) begin
        fail(CHECK_LOST, $sformatf("event %0d written at %0.3f ns not delivered by the reset", b, token_time[b]));
      end
      if (token_class[b] != NONE && phase == RESET_CLK) begin
        token_class[b] = STALE;
        events_stale[phase]++;
      end else if (token_class[b] != NONE) begin
        token_class[b] = LOOSE;
      end
    end
  endtask

  // Stop writing, let the last transfers arrive, then check and clear the board
  task automatic close_phase();
    #1000.0;
    writing = 1'b0;
    #1000.0;
    for (int b = 0; b < EVENTS; b++) begin
      if (token_class[b] == FRESH && $realtime - token_time[b] >= latency_ns) begin
        fail(CHECK_LOST, $sformatf("event %0d written at %0.3f ns not delivered by the end of the phase",
                                   b, token_time[b]));
      end
      token_class[b] = NONE;
    end
  endtask

  // Write random configurations and events on pclk, one write in two cycles at most
  bit wrote_last = 1'b0;

  always @(negedge pclk) begin : write_driver
    int b;
    config_write <= 1'b0;
    events_in <= '0;
    if (writing && presetn && apb_rst_n && !wrote_last && ({$random(seed_write)} % 3) == 0) begin
      config_write <= 1'b1;
      config_in <= CONFIG_W'($random(seed_write));
      b = {$random(seed_write)} % (2 * EVENTS);
      if (b < EVENTS && token_class[b] == NONE) begin
        events_in[b] <= 1'b1;
      end
      wrote_last = 1'b1;
    end else begin
      wrote_last = 1'b0;
    end
  end

  // Clocks with a random phase, pclk with a little jitter
  // Split the clk period as 556 and 555 ps, since the time step is 1 ps.
  task automatic run_clk();
    #({$random(seed_clock)} % 1111 / 1000.0);
    forever begin
      clk = 1'b1;
      #0.556;
      clk = 1'b0;
      #0.555;
    end
  endtask

  task automatic run_pclk();
    int jitter;
    #({$random(seed_clock)} % 10000 / 1000.0);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      jitter = int'({$random(seed_clock)} % (2 * jitter_ps + 1)) - jitter_ps;
      #(5.0 + jitter / 1000.0);
    end
  endtask

  task automatic draw(inout int state, input int low, input int high, output int value);
    value = low + int'({$random(state)} % (high - low + 1));
  endtask

  task automatic print_progress(input int total);
    $display("  %s pulse %0d/%0d at %0.1f us: status loads %0d closest %0d ps within %0d, config loads %0d closest %0d ps within %0d, events %0d delivered, failures %0d",
             phase_name(phase), pulse, total, $realtime / 1000.0,
             copy_loads[STATUS][phase], closest_ps[STATUS][phase], within_window[STATUS][phase],
             copy_loads[CONFIG][phase], closest_ps[CONFIG][phase], within_window[CONFIG][phase],
             events_delivered[phase], phase_failures(phase));
  endtask

  function automatic longint phase_failures(input int which);
    longint total = 0;
    for (int c = 0; c < CHECKS; c++) begin
      total += failures[c][which];
    end
    return total;
  endfunction

  task automatic print_phase(input int which, input int count);
    $display("%s phase, %0d pulses alone", phase_name(which), count);
    $display("  status crossing: %0d status_out loads from hold, %0d hold loads, closest %0d ps, %0d within %0d ps",
             copy_loads[STATUS][which], hold_loads[STATUS][which], closest_ps[STATUS][which],
             within_window[STATUS][which], window_ps);
    $display("  config crossing: %0d config_out loads from hold, %0d hold loads, closest %0d ps, %0d within %0d ps",
             copy_loads[CONFIG][which], hold_loads[CONFIG][which], closest_ps[CONFIG][which],
             within_window[CONFIG][which], window_ps);
    $display("  events: %0d written, %0d of them well after a reset and %0d caught by an rst_n pulse, %0d delivered, %0d of the well-after ones delivered, %0d dropped by a reset",
             events_written[which], events_fresh[which], events_stale[which], events_delivered[which],
             events_fresh_delivered[which], events_dropped[which]);
    for (int c = 0; c < CHECKS; c++) begin
      $display("  %-54s %s (%0d)", check_name(c), failures[c][which] == 0 ? "pass" : "FAIL", failures[c][which]);
    end
  endtask

  // Stimulus
  initial begin
    int low_ps;
    int gap_ps;
    longint total_failures;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("presets=%d", presets));
    void'($value$plusargs("window_ps=%d", window_ps));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    seed_clock = seed * 3 + 1;
    seed_pulse = seed * 5 + 2;
    seed_write = seed * 7 + 3;
    for (int w = 0; w < 3; w++) begin
      closest_ps[STATUS][w] = 1000000000;
      closest_ps[CONFIG][w] = 1000000000;
    end
`ifdef CLK_PRESETN
    $display("bench: clk side of the handshakes on presetn synchronized to clk");
`else
    $display("bench: clk side of the handshakes on rst_n");
`endif
    $display("bench: seed %0d, %0d rst_n pulses, %0d presetn pulses, window %0d ps, pclk jitter %0d ps",
             seed, resets, presets, window_ps, jitter_ps);

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    config_in = '0;
    config_write = 1'b0;
    events_in = '0;
    fork
      run_clk();
      run_pclk();
    join_none

    // Leave both resets and let the first configuration arrive
    #200.0;
    presetn = 1'b1;
    preset_rise_time = $realtime;
    draw(seed_pulse, 0, 9999, low_ps);
    #(low_ps / 1000.0);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    #2000.0;
    if (config_received !== 1'b1 || unknown(status_copy)) begin
      $display("ERROR: the crossings did not start, received %b status_out %h", config_received, status_copy);
      $fatal(1);
    end

    // Pulse rst_n alone
    phase = RESET_CLK;
    writing = 1'b1;
    for (pulse = 1; pulse <= resets; pulse++) begin
      draw(seed_pulse, gap_min_ns * 1000, gap_max_ns * 1000, gap_ps);
      draw(seed_pulse, 8888, 17 * 1111, low_ps);
      next_fall_time = $realtime + gap_ps / 1000.0;
      #(gap_ps / 1000.0);
      rst_n = 1'b0;
      rst_fall_time = $realtime;
      core_released = 1'b0;
      mark_fall();
      #(low_ps / 1000.0);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      if (pulse % (resets / 10 > 0 ? resets / 10 : 1) == 0) begin
        print_progress(resets);
      end
    end
    pulse = resets;
    next_fall_time = $realtime + 2000.0;
    close_phase();

    // Pulse presetn alone
    phase = RESET_PCLK;
    writing = 1'b1;
    for (pulse = 1; pulse <= presets; pulse++) begin
      draw(seed_pulse, preset_gap_min_ns * 1000, preset_gap_max_ns * 1000, gap_ps);
      draw(seed_pulse, 80500, 200000, low_ps);
      next_fall_time = $realtime + gap_ps / 1000.0;
      #(gap_ps / 1000.0);
      presetn = 1'b0;
      preset_fall_time = $realtime;
      mark_fall();
      #(low_ps / 1000.0);
      presetn = 1'b1;
      preset_rise_time = $realtime;
      if (pulse % (presets / 10 > 0 ? presets / 10 : 1) == 0) begin
        print_progress(presets);
      end
    end
    pulse = presets;
    next_fall_time = $realtime + 2000.0;
    close_phase();

    // Summary
    $display("");
    print_phase(RESET_CLK, resets);
    print_phase(RESET_PCLK, presets);
    total_failures = phase_failures(RESET_CLK) + phase_failures(RESET_PCLK);
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (resets > 0 && (copy_loads[STATUS][RESET_CLK] == 0 || copy_loads[CONFIG][RESET_CLK] == 0
                       || events_fresh_delivered[RESET_CLK] == 0)
        || presets > 0 && (copy_loads[STATUS][RESET_PCLK] == 0 || copy_loads[CONFIG][RESET_PCLK] == 0
                           || events_fresh_delivered[RESET_PCLK] == 0)) begin
      $display("crossing bench: FAIL, a phase saw no loads or no delivered events");
    end else if (total_failures == 0) begin
      $display("crossing bench: PASS");
    end else begin
      $display("crossing bench: FAIL, %0d failures", total_failures);
    end
    $finish;
  end

endmodule
