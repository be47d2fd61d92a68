// Cluster snoop filter

module snoop_filter
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,
  input  logic                       req0_valid,
  input  logic [63:0]                req0_flit,
  output logic                       req0_credit,
  output logic                       req0_rsp_credit,
  input  logic                       req1_valid,
  input  logic [63:0]                req1_flit,
  output logic                       req1_credit,
  output logic                       req1_rsp_credit,
  output logic                       probe0_valid,
  output logic [79:0]                probe0_flit,
  input  logic                       probe0_credit,
  output logic                       probe1_valid,
  output logic [79:0]                probe1_flit,
  input  logic                       probe1_credit,
  output logic                       ha_valid,
  output logic [63:0]                ha_flit,
  input  logic                       ha_credit,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int REQ_W = 3 + CORE_W + TXN_W + SET_W + TAG_W;
  localparam int RSP_W = REQ_W + CORE_W + 1;
  localparam int PTR_W = $clog2(BIQ_DEPTH) + 1;
  localparam int PROBE_W = 2 + CORES + CORE_W + SET_W + TAG_W + CORE_W + TXN_W + 2;
  localparam int RESULT_W = 1 + 3 + CORE_W + 8 + SET_W + TAG_W;
  localparam int INJECT_W = 16;
  localparam int CONFIG_W = 1 + (WAYS - 1) + INJECT_W;
  localparam logic [CONFIG_W-1:0] CONFIG_RESET = CONFIG_W'(1);

  // Resets
  logic core_rst_n;
  logic core_reset_west_n;
  logic core_reset_east_n;
  logic slice_rst_n;
  logic apb_rst_n;
  logic apb_reset_clk_n;

  // Configuration and status
  logic                  apb_enable;
  logic [WAYS-1:1]       apb_way_mask;
  logic [INJECT_W-1:0]   apb_inject;
  logic                  apb_config_write;
  logic                  apb_arm;
  logic                  apb_clear_corrected;
  logic                  apb_clear_uncorrected;
  logic [CONFIG_W-1:0]   config_word;
  logic [2:0]            config_events;
  logic                  config_received;
  logic                  enable;
  logic [WAYS-1:1]       way_mask;
  logic [INJECT_W-1:0]   inject;
  logic [WORD_W-1:0]     inject_mask;
  logic [3:0]            inject_arm;
  logic                  block_ready;
  logic [31:0]           count_corrected;
  logic [31:0]           count_uncorrected;
  logic [64:0]           status_word;
  logic [64:0]           apb_status_word;

  // Ingress to steering, per link
  logic [1:0][3:0]            link_req_valid;
  logic [1:0][3:0][REQ_W-1:0] link_req_data;
  logic [1:0][3:0]            link_req_take;
  logic [1:0][3:0]            link_rsp_valid;
  logic [1:0][3:0][RSP_W-1:0] link_rsp_data;
  logic [1:0][3:0]            link_rsp_take;

  // Per slice
  logic [3:0][1:0]            steer_req_valid;
  logic [3:0][1:0][REQ_W-1:0] steer_req_data;
  logic [3:0][1:0]            steer_req_take;
  logic [3:0][1:0]            steer_rsp_valid;
  logic [3:0][1:0][RSP_W-1:0] steer_rsp_data;
  logic [3:0][1:0]            steer_rsp_take;
  logic [3:0][SET_W-1:0]      hold_set;
  logic [3:0][5:0]            hold_tag;
  logic [3:0]                 hold_turn;
  logic [3:0]                 hold_match;
  logic [3:0]                 queue_issued;
  logic [3:0][1:0]            probe_return;
  logic [3:0][1:0]            result_return;
  logic [3:0]                 queue_return;

  logic [3:0]                 t1_valid;
  logic [3:0][2:0]            t1_opcode;
  logic [3:0][CORE_W-1:0]     t1_core;
  logic [3:0][TXN_W-1:0]      t1_txn;
  logic [3:0][SET_W-1:0]      t1_set;
  logic [3:0][TAG_W-1:0]      t1_tag;
  logic [3:0][CORE_W-1:0]     t1_miss_core;
  logic [3:0]                 t1_reading;

  logic [3:0]                 init_done;
  logic [3:0]                 scrub_hold;
  logic [3:0]                 err_corrected;
  logic [3:0]                 err_uncorrected;
  logic [3:0]                 out_valid;
  logic [3:0]                 out_class_rsp;
  logic [3:0]                 probe_valid;
  logic [3:0][1:0]            probe_type;
  logic [3:0][CORES-1:0]      probe_targets;
  logic [3:0][CORE_W-1:0]     probe_forwarder;
  logic [3:0]                 result_valid;
  logic [3:0]                 result_redirect;
  logic [3:0][2:0]            result_type;
  logic [3:0][CORE_W-1:0]     out_core;
  logic [3:0][TXN_W-1:0]      out_txn;
  logic [3:0][SET_W-1:0]      out_set;
  logic [3:0][TAG_W-1:0]      out_tag;
  logic [3:0]                 victim_valid;
  logic [3:0][TAG_W-1:0]      victim_tag;
  logic [3:0][CORES-1:0]      victim_sharers;
  logic [3:0][CORE_W-1:0]     victim_owner;
  logic [3:0]                 victim_dirty;
  logic [3:0]                 error_valid;
  logic [3:0][WAY_W-1:0]      error_way;

  logic [3:0][5:0]            victim_key_tag;
  logic [3:0]                 probe_ready;
  logic [3:0][PROBE_W-1:0]    probe_head;
  logic [3:0]                 probe_pop;
  logic [3:0]                 result_ready;
  logic [3:0][RESULT_W-1:0]   result_head;
  logic [3:0]                 result_pop;

  // Per slice pair
  logic [1:0]                 hold_active;
  logic [1:0]                 queue_credit_ok;
  logic [1:0]                 queue_head_valid;
  logic [1:0][LINE_W-1:0]     queue_head_line;
  logic [1:0][CORES-1:0]      queue_head_targets;
  logic [1:0][CORE_W-1:0]     queue_head_owner;
  logic [1:0]                 queue_head_dirty;
  logic [1:0]                 queue_head_slice;
  logic [1:0]                 queue_head_with_probe;
  logic [1:0]                 queue_pop;
  logic [1:0][PTR_W-1:0]      queue_live;
  logic [1:0]                 queue_leave;

  // Reset synchronizers
  sf_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  sf_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // presetn on clk, for the clk side of the two handshakes
  sf_reset_sync u_apb_reset_clk (
    .clk      (clk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_reset_clk_n)
  );

  // Registered reset copies
  // The west strip, the east strip and the slices each take their own copy, so
  // the reset crosses the die between registers only. The keep attribute stops
  // synthesis from merging these equal flops into one.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_west_n <= core_rst_n;
    core_reset_east_n <= core_rst_n;
    slice_rst_n <= core_rst_n;
  end

  // Registers
  sf_apb_regs u_regs (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .enable           (apb_enable),
    .way_mask         (apb_way_mask),
    .inject           (apb_inject),
    .config_write     (apb_config_write),
    .arm              (apb_arm),
    .clear_corrected  (apb_clear_corrected),
    .clear_uncorrected(apb_clear_uncorrected),
    .count_corrected  (apb_status_word[31:0]),
    .count_uncorrected(apb_status_word[63:32]),
    .status_ready     (apb_status_word[64])
  );

  // Configuration to clk
  sf_config_sync #(
    .WIDTH      (CONFIG_W),
    .EVENTS     (3),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_sync (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .clk         (clk),
    .rst_n       (core_reset_west_n),
    .clk_presetn (apb_reset_clk_n),
    .scan_en     (scan_en),
    .config_in   ({apb_inject, apb_way_mask, apb_enable}),
    .config_write(apb_config_write),
    .events_in   ({apb_clear_uncorrected, apb_clear_corrected, apb_arm}),
    .config_out  (config_word),
    .events_out  (config_events),
    .received    (config_received)
  );

  assign enable = config_word[0];
  assign way_mask = config_word[WAYS-1:1];
  assign inject = config_word[CONFIG_W-1 -: INJECT_W];

  // Error injection, one arming to the chosen slice
  always_comb begin
    inject_mask = '0;
    inject_mask[inject[5:0]] = inject[6];
    if (inject[13]) begin
      inject_mask[inject[12:7]] = 1'b1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_arm
    assign inject_arm[s] = config_events[0] && (inject[15:14] == 2'(s));
  end

  // Error counters and status to pclk
  sf_error_counters u_error_counters (
    .clk              (clk),
    .rst_n            (core_reset_west_n),
    .corrected        (err_corrected),
    .uncorrected      (err_uncorrected),
    .clear_corrected  (config_events[1]),
    .clear_uncorrected(config_events[2]),
    .count_corrected  (count_corrected),
    .count_uncorrected(count_uncorrected)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_west_n) begin
      block_ready <= 1'b0;
    end else begin
      block_ready <= config_received && (&init_done);
    end
  end

  assign status_word = {block_ready, count_uncorrected, count_corrected};

  sf_status_sync #(
    .WIDTH(65)
  ) u_status_sync (
    .clk        (clk),
    .rst_n      (core_reset_west_n),
    .clk_presetn(apb_reset_clk_n),
    .pclk       (pclk),
    .presetn    (apb_rst_n),
    .scan_en    (scan_en),
    .status_in  (status_word),
    .status_out (apb_status_word)
  );

  // T0, request link ingress
  sf_ingress u_ingress0 (
    .clk            (clk),
    .rst_n          (core_reset_west_n),
    .scan_en        (scan_en),
    .ready          (block_ready),
    .enable         (enable),
    .link_valid     (req0_valid),
    .link_flit      (req0_flit),
    .link_credit    (req0_credit),
    .link_rsp_credit(req0_rsp_credit),
    .req_valid      (link_req_valid[0]),
    .req_data       (link_req_data[0]),
    .req_take       (link_req_take[0]),
    .rsp_valid      (link_rsp_valid[0]),
    .rsp_data       (link_rsp_data[0]),
    .rsp_take       (link_rsp_take[0])
  );

  sf_ingress u_ingress1 (
    .clk            (clk),
    .rst_n          (core_reset_west_n),
    .scan_en        (scan_en),
    .ready          (block_ready),
    .enable         (enable),
    .link_valid     (req1_valid),
    .link_flit      (req1_flit),
    .link_credit    (req1_credit),
    .link_rsp_credit(req1_rsp_credit),
    .req_valid      (link_req_valid[1]),
    .req_data       (link_req_data[1]),
    .req_take       (link_req_take[1]),
    .rsp_valid      (link_rsp_valid[1]),
    .rsp_data       (link_rsp_data[1]),
    .rsp_take       (link_rsp_take[1])
  );

  // Regroup the candidates by slice
  for (genvar s = 0; s < 4; s++) begin : g_regroup
    for (genvar l = 0; l < 2; l++) begin : g_link
      assign steer_req_valid[s][l] = link_req_valid[l][s];
      assign steer_req_data[s][l] = link_req_data[l][s];
      assign link_req_take[l][s] = steer_req_take[s][l];
      assign steer_rsp_valid[s][l] = link_rsp_valid[l][s];
      assign steer_rsp_data[s][l] = link_rsp_data[l][s];
      assign link_rsp_take[l][s] = steer_rsp_take[s][l];
    end
  end

  // T1, slices and T2
  for (genvar s = 0; s < 4; s++) begin : g_slice
    sf_steer u_steer (
      .clk            (clk),
      .rst_n          (core_reset_west_n),
      .scan_en        (scan_en),
      .req_valid      (steer_req_valid[s]),
      .req_data       (steer_req_data[s]),
      .req_take       (steer_req_take[s]),
      .rsp_valid      (steer_rsp_valid[s]),
      .rsp_data       (steer_rsp_data[s]),
      .rsp_take       (steer_rsp_take[s]),
      .hold_set       (hold_set[s]),
      .hold_tag       (hold_tag[s]),
      .hold_turn      (hold_turn[s]),
      .hold_match     (hold_match[s]),
      .hold_active    (hold_active[s/2]),
      .queue_credit_ok(queue_credit_ok[s/2]),
      .issued_request (queue_issued[s]),
      .probe_return   (probe_return[s]),
      .result_return  (result_return[s]),
      .scrub_hold     (scrub_hold[s]),
      .slice_valid    (t1_valid[s]),
      .slice_opcode   (t1_opcode[s]),
      .slice_core     (t1_core[s]),
      .slice_txn      (t1_txn[s]),
      .slice_set      (t1_set[s]),
      .slice_tag      (t1_tag[s]),
      .slice_miss_core(t1_miss_core[s]),
      .slice_reading  (t1_reading[s])
    );

    sf_collect u_collect (
      .clk            (clk),
      .rst_n          (core_reset_east_n),
      .scan_en        (scan_en),
      .out_valid      (out_valid[s]),
      .out_class_rsp  (out_class_rsp[s]),
      .probe_valid    (probe_valid[s]),
      .probe_type     (probe_type[s]),
      .probe_targets  (probe_targets[s]),
      .probe_forwarder(probe_forwarder[s]),
      .result_valid   (result_valid[s]),
      .result_redirect(result_redirect[s]),
      .result_type    (result_type[s]),
      .out_core       (out_core[s]),
      .out_txn        (out_txn[s]),
      .out_set        (out_set[s]),
      .out_tag        (out_tag[s]),
      .victim_valid   (victim_valid[s]),
      .victim_tag     (victim_tag[s]),
      .victim_sharers (victim_sharers[s]),
      .victim_owner   (victim_owner[s]),
      .victim_dirty   (victim_dirty[s]),
      .error_valid    (error_valid[s]),
      .error_way      (error_way[s]),
      .probe_ready    (probe_ready[s]),
      .probe_head     (probe_head[s]),
      .probe_pop      (probe_pop[s]),
      .result_ready   (result_ready[s]),
      .result_head    (result_head[s]),
      .result_pop     (result_pop[s]),
      .probe_return   (probe_return[s]),
      .result_return  (result_return[s]),
      .queue_return   (queue_return[s])
    );

    assign victim_key_tag[s] = victim_tag[s][5:0];
  end

  sf_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .req_valid      (t1_valid[0]),
    .req_opcode     (t1_opcode[0]),
    .req_core       (t1_core[0]),
    .req_txn        (t1_txn[0]),
    .req_set        (t1_set[0]),
    .req_tag        (t1_tag[0]),
    .req_miss_core  (t1_miss_core[0]),
    .req_reading    (t1_reading[0]),
    .cfg_way_mask   ({way_mask, 1'b0}),
    .cfg_inject     (inject_arm[0]),
    .cfg_inject_mask(inject_mask),
    .init_done      (init_done[0]),
    .scrub_hold     (scrub_hold[0]),
    .err_corrected  (err_corrected[0]),
    .err_uncorrected(err_uncorrected[0]),
    .out_valid      (out_valid[0]),
    .out_class_rsp  (out_class_rsp[0]),
    .probe_valid    (probe_valid[0]),
    .probe_type     (probe_type[0]),
    .probe_targets  (probe_targets[0]),
    .probe_forwarder(probe_forwarder[0]),
    .result_valid   (result_valid[0]),
    .result_redirect(result_redirect[0]),
    .result_type    (result_type[0]),
    .out_core       (out_core[0]),
    .out_txn        (out_txn[0]),
    .out_set        (out_set[0]),
    .out_tag        (out_tag[0]),
    .victim_valid   (victim_valid[0]),
    .victim_tag     (victim_tag[0]),
    .victim_sharers (victim_sharers[0]),
    .victim_owner   (victim_owner[0]),
    .victim_dirty   (victim_dirty[0]),
    .error_valid    (error_valid[0]),
    .error_way      (error_way[0])
  );

  sf_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .req_valid      (t1_valid[1]),
    .req_opcode     (t1_opcode[1]),
    .req_core       (t1_core[1]),
    .req_txn        (t1_txn[1]),
    .req_set        (t1_set[1]),
    .req_tag        (t1_tag[1]),
    .req_miss_core  (t1_miss_core[1]),
    .req_reading    (t1_reading[1]),
    .cfg_way_mask   ({way_mask, 1'b0}),
    .cfg_inject     (inject_arm[1]),
    .cfg_inject_mask(inject_mask),
    .init_done      (init_done[1]),
    .scrub_hold     (scrub_hold[1]),
    .err_corrected  (err_corrected[1]),
    .err_uncorrected(err_uncorrected[1]),
    .out_valid      (out_valid[1]),
    .out_class_rsp  (out_class_rsp[1]),
    .probe_valid    (probe_valid[1]),
    .probe_type     (probe_type[1]),
    .probe_targets  (probe_targets[1]),
    .probe_forwarder(probe_forwarder[1]),
    .result_valid   (result_valid[1]),
    .result_redirect(result_redirect[1]),
    .result_type    (result_type[1]),
    .out_core       (out_core[1]),
    .out_txn        (out_txn[1]),
    .out_set        (out_set[1]),
    .out_tag        (out_tag[1]),
    .victim_valid   (victim_valid[1]),
    .victim_tag     (victim_tag[1]),
    .victim_sharers (victim_sharers[1]),
    .victim_owner   (victim_owner[1]),
    .victim_dirty   (victim_dirty[1]),
    .error_valid    (error_valid[1]),
    .error_way      (error_way[1])
  );

  sf_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .req_valid      (t1_valid[2]),
    .req_opcode     (t1_opcode[2]),
    .req_core       (t1_core[2]),
    .req_txn        (t1_txn[2]),
    .req_set        (t1_set[2]),
    .req_tag        (t1_tag[2]),
    .req_miss_core  (t1_miss_core[2]),
    .req_reading    (t1_reading[2]),
    .cfg_way_mask   ({way_mask, 1'b0}),
    .cfg_inject     (inject_arm[2]),
    .cfg_inject_mask(inject_mask),
    .init_done      (init_done[2]),
    .scrub_hold     (scrub_hold[2]),
    .err_corrected  (err_corrected[2]),
    .err_uncorrected(err_uncorrected[2]),
    .out_valid      (out_valid[2]),
    .out_class_rsp  (out_class_rsp[2]),
    .probe_valid    (probe_valid[2]),
    .probe_type     (probe_type[2]),
    .probe_targets  (probe_targets[2]),
    .probe_forwarder(probe_forwarder[2]),
    .result_valid   (result_valid[2]),
    .result_redirect(result_redirect[2]),
    .result_type    (result_type[2]),
    .out_core       (out_core[2]),
    .out_txn        (out_txn[2]),
    .out_set        (out_set[2]),
    .out_tag        (out_tag[2]),
    .victim_valid   (victim_valid[2]),
    .victim_tag     (victim_tag[2]),
    .victim_sharers (victim_sharers[2]),
    .victim_owner   (victim_owner[2]),
    .victim_dirty   (victim_dirty[2]),
    .error_valid    (error_valid[2]),
    .error_way      (error_way[2])
  );

  sf_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .req_valid      (t1_valid[3]),
    .req_opcode     (t1_opcode[3]),
    .req_core       (t1_core[3]),
    .req_txn        (t1_txn[3]),
    .req_set        (t1_set[3]),
    .req_tag        (t1_tag[3]),
    .req_miss_core  (t1_miss_core[3]),
    .req_reading    (t1_reading[3]),
    .cfg_way_mask   ({way_mask, 1'b0}),
    .cfg_inject     (inject_arm[3]),
    .cfg_inject_mask(inject_mask),
    .init_done      (init_done[3]),
    .scrub_hold     (scrub_hold[3]),
    .err_corrected  (err_corrected[3]),
    .err_uncorrected(err_uncorrected[3]),
    .out_valid      (out_valid[3]),
    .out_class_rsp  (out_class_rsp[3]),
    .probe_valid    (probe_valid[3]),
    .probe_type     (probe_type[3]),
    .probe_targets  (probe_targets[3]),
    .probe_forwarder(probe_forwarder[3]),
    .result_valid   (result_valid[3]),
    .result_redirect(result_redirect[3]),
    .result_type    (result_type[3]),
    .out_core       (out_core[3]),
    .out_txn        (out_txn[3]),
    .out_set        (out_set[3]),
    .out_tag        (out_tag[3]),
    .victim_valid   (victim_valid[3]),
    .victim_tag     (victim_tag[3]),
    .victim_sharers (victim_sharers[3]),
    .victim_owner   (victim_owner[3]),
    .victim_dirty   (victim_dirty[3]),
    .error_valid    (error_valid[3]),
    .error_way      (error_way[3])
  );

  // Back-invalidation queues, victim copies and probe channels per slice pair
  for (genvar p = 0; p < 2; p++) begin : g_pair
    sf_biq #(
      .PAIR(p)
    ) u_biq (
      .clk               (clk),
      .rst_n             (core_reset_east_n),
      .scan_en           (scan_en),
      .victim_valid      (victim_valid[2*p +: 2]),
      .victim_tag        (victim_tag[2*p +: 2]),
      .victim_set        (out_set[2*p +: 2]),
      .victim_sharers    (victim_sharers[2*p +: 2]),
      .victim_owner      (victim_owner[2*p +: 2]),
      .victim_dirty      (victim_dirty[2*p +: 2]),
      .victim_with_probe (probe_valid[2*p +: 2]),
      .head_valid        (queue_head_valid[p]),
      .head_line         (queue_head_line[p]),
      .head_targets      (queue_head_targets[p]),
      .head_owner        (queue_head_owner[p]),
      .head_dirty        (queue_head_dirty[p]),
      .head_slice        (queue_head_slice[p]),
      .head_with_probe   (queue_head_with_probe[p]),
      .pop               (queue_pop[p]),
      .live              (queue_live[p]),
      .leave             (queue_leave[p])
    );

    // The copy takes its victims from the slice output registers, not from the queue
    sf_victim_copy u_victim_copy (
      .clk            (clk),
      .rst_n          (core_reset_west_n),
      .scan_en        (scan_en),
      .victim_valid   (victim_valid[2*p +: 2]),
      .victim_set     (out_set[2*p +: 2]),
      .victim_tag     (victim_key_tag[2*p +: 2]),
      .leave          (queue_leave[p]),
      .hold_set       (hold_set[2*p +: 2]),
      .hold_tag       (hold_tag[2*p +: 2]),
      .hold_turn      (hold_turn[2*p +: 2]),
      .hold_match     (hold_match[2*p +: 2]),
      .hold_active    (hold_active[p]),
      .queue_issued   (queue_issued[2*p +: 2]),
      .queue_return   (queue_return[2*p +: 2]),
      .queue_credit_ok(queue_credit_ok[p])
    );
  end

  // T3, probe channels
  sf_probe_arb #(
    .PAIR(0)
  ) u_probe_arb0 (
    .clk             (clk),
    .rst_n           (core_reset_east_n),
    .scan_en         (scan_en),
    .slice_ready     (probe_ready[1:0]),
    .slice_head      (probe_head[1:0]),
    .slice_pop       (probe_pop[1:0]),
    .queue_ready     (queue_head_valid[0]),
    .queue_line      (queue_head_line[0]),
    .queue_targets   (queue_head_targets[0]),
    .queue_owner     (queue_head_owner[0]),
    .queue_dirty     (queue_head_dirty[0]),
    .queue_slice     (queue_head_slice[0]),
    .queue_with_probe(queue_head_with_probe[0]),
    .queue_pop       (queue_pop[0]),
    .live            (queue_live[0]),
    .channel_credit  (probe0_credit),
    .channel_valid   (probe0_valid),
    .channel_flit    (probe0_flit)
  );

  sf_probe_arb #(
    .PAIR(1)
  ) u_probe_arb1 (
    .clk             (clk),
    .rst_n           (core_reset_east_n),
    .scan_en         (scan_en),
    .slice_ready     (probe_ready[3:2]),
    .slice_head      (probe_head[3:2]),
    .slice_pop       (probe_pop[3:2]),
    .queue_ready     (queue_head_valid[1]),
    .queue_line      (queue_head_line[1]),
    .queue_targets   (queue_head_targets[1]),
    .queue_owner     (queue_head_owner[1]),
    .queue_dirty     (queue_head_dirty[1]),
    .queue_slice     (queue_head_slice[1]),
    .queue_with_probe(queue_head_with_probe[1]),
    .queue_pop       (queue_pop[1]),
    .live            (queue_live[1]),
    .channel_credit  (probe1_credit),
    .channel_valid   (probe1_valid),
    .channel_flit    (probe1_flit)
  );

  // T3, home-agent channel
  sf_ha_arb u_ha_arb (
    .clk           (clk),
    .rst_n         (core_reset_east_n),
    .scan_en       (scan_en),
    .slice_ready   (result_ready),
    .slice_head    (result_head),
    .slice_pop     (result_pop),
    .channel_credit(ha_credit),
    .channel_valid (ha_valid),
    .channel_flit  (ha_flit)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
