// Slice update stage and output register

module sf_slice_update
  import sf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               s4_valid,
  input  logic [2:0]         s4_opcode,
  input  logic [CORE_W-1:0]  s4_core,
  input  logic [TXN_W-1:0]   s4_txn,
  input  logic [SET_W-1:0]   s4_set,
  input  logic [TAG_W-1:0]   s4_tag,
  input  logic [CORE_W-1:0]  s4_miss_core,
  input  logic               s4_hit,
  input  logic               s4_victim,
  input  logic [ENTRY_W-1:0] s4_entry,
  input  logic               s4_corrected,
  input  logic               s4_uncorrected,
  input  logic [WAY_W-1:0]   s4_error_way,
  output logic [ENTRY_W-1:0] next_entry,
  output logic               err_corrected,
  output logic               err_uncorrected,
  output logic               out_valid,
  output logic               out_class_rsp,
  output logic               probe_valid,
  output logic [1:0]         probe_type,
  output logic [CORES-1:0]   probe_targets,
  output logic [CORE_W-1:0]  probe_forwarder,
  output logic               result_valid,
  output logic               result_redirect,
  output logic [2:0]         result_type,
  output logic [CORE_W-1:0]  out_core,
  output logic [TXN_W-1:0]   out_txn,
  output logic [SET_W-1:0]   out_set,
  output logic [TAG_W-1:0]   out_tag,
  output logic               victim_valid,
  output logic [TAG_W-1:0]   victim_tag,
  output logic [CORES-1:0]   victim_sharers,
  output logic [CORE_W-1:0]  victim_owner,
  output logic               victim_dirty,
  output logic               error_valid,
  output logic [WAY_W-1:0]   error_way
);

  // Next sharer after a core
  function automatic logic [CORE_W-1:0] next_core(input logic [CORE_W-1:0] core,
                                                  input logic [CORES-1:0] sharers);
    logic [CORES-1:0] above;
    logic [CORES-1:0] pick;
    above = sharers & ~((CORES'(2) << core) - CORES'(1));
    pick = |above ? above & (~above + CORES'(1)) : sharers & (~sharers + CORES'(1));
    next_core = '0;
    for (int index = 0; index < CORES; index++) begin
      next_core = next_core | (CORE_W'(index) & {CORE_W{pick[index]}});
    end
  endfunction

  logic [TAG_W-1:0]   tag;
  logic [2:0]         state;
  logic [CORE_W-1:0]  owner;
  logic [CORES-1:0]   sharers;
  logic [CORES-1:0]   core_bit;
  logic [CORES-1:0]   others;
  logic               self;
  logic               is_read;
  logic               read_unique;
  logic [CORE_W-1:0]  leaving;
  logic [CORES-1:0]   remaining;
  logic [ENTRY_W-1:0] claimed_entry;
  logic [ENTRY_W-1:0] shared_entry;
  logic [ENTRY_W-1:0] removed_entry;
  logic [ENTRY_W-1:0] cleaned_entry;
  logic [2:0]         shared_state;
  logic [2:0]         cleaned_state;
  logic               forward;
  logic               read_result;
  logic               writeback_result;
  logic [CORE_W-1:0]  forwarder;
  logic [CORES-1:0]   forward_targets;
  logic               out_clk;

  assign tag = s4_entry[29:0];
  assign state = s4_entry[32:30];
  assign owner = s4_entry[35:33];
  assign sharers = s4_entry[43:36];
  assign core_bit = CORES'(1) << s4_core;
  assign others = sharers & ~core_bit;
  assign self = owner == s4_core;
  assign is_read = (s4_opcode == OP_RDS) | (s4_opcode == OP_RDU);
  assign read_unique = s4_opcode == OP_RDU;

  // Requester as sole owner
  assign claimed_entry = {core_bit, s4_core, read_unique ? ST_UD : ST_UC, s4_tag};

  // Read-shared by another core
  assign shared_state = (state == ST_UD) | (state == ST_SD) ? ST_SD : ST_SC;
  assign shared_entry = {sharers | core_bit, (state == ST_UC) | (state == ST_SC) ? s4_core : owner,
                         shared_state, tag};

  // Remove a sharer
  assign leaving = s4_opcode == OP_PMISS ? s4_miss_core : s4_core;
  assign remaining = sharers & ~(CORES'(1) << leaving);

  always_comb begin
    if (remaining == '0) begin
      removed_entry = '0;
    end else if (owner == leaving) begin
      removed_entry = {remaining, next_core(leaving, sharers), state == ST_SD ? ST_SC : state, tag};
    end else begin
      removed_entry = {remaining, owner, state, tag};
    end
  end

  // Owner write-back cleans the line
  always_comb begin
    cleaned_state = state;
    if (self & (state == ST_UD)) begin
      cleaned_state = ST_UC;
    end
    if (self & (state == ST_SD)) begin
      cleaned_state = ST_SC;
    end
  end

  assign cleaned_entry = {sharers, owner, cleaned_state, tag};

  // Select the entry to write
  always_comb begin
    case (s4_opcode)
      OP_RDS: next_entry = ~s4_hit ? claimed_entry : (self ? s4_entry : shared_entry);
      OP_RDU: next_entry = claimed_entry;
      OP_EVC, OP_EVD, OP_PMISS: next_entry = removed_entry;
      OP_WB: next_entry = cleaned_entry;
      default: next_entry = s4_entry;
    endcase
  end

  // Form the probe and the result
  assign forward = s4_hit & is_read & (others != '0);
  assign forwarder = self ? next_core(s4_core, sharers) : owner;
  assign forward_targets = read_unique ? others : CORES'(1) << forwarder;
  assign read_result = (is_read & ~forward) | (s4_opcode == OP_PMISS);
  assign writeback_result = (s4_opcode == OP_EVD) | (s4_opcode == OP_WB) | (s4_opcode == OP_PWB);

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      probe_valid <= 1'b0;
      result_valid <= 1'b0;
      result_redirect <= 1'b0;
      victim_valid <= 1'b0;
      error_valid <= 1'b0;
      err_corrected <= 1'b0;
    end else begin
      out_valid <= s4_valid;
      probe_valid <= s4_valid & is_read;
      result_valid <= s4_valid & (read_result | writeback_result);
      result_redirect <= s4_valid & (s4_opcode == OP_PMISS);
      victim_valid <= s4_valid & s4_victim;
      error_valid <= s4_valid & s4_uncorrected;
      err_corrected <= s4_valid & s4_corrected;
    end
  end

  sf_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (s4_valid),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_class_rsp <= (s4_opcode == OP_PMISS) | (s4_opcode == OP_PWB);
    // Every RDS and RDU sends one probe. A read that the home agent answers gets an ORDER
    // probe to the requester alone, and a forward probe also names the requester.
    probe_type <= forward ? (read_unique ? PROBE_FWD_U : PROBE_FWD_S) : PROBE_ORDER;
    probe_targets <= core_bit | (forward_targets & {CORES{forward}});
    probe_forwarder <= forwarder & {CORE_W{forward}};
    result_type <= read_result ? RESULT_READ : RESULT_WRITEBACK;
    out_core <= s4_core;
    out_txn <= s4_txn;
    out_set <= s4_set;
    out_tag <= s4_tag;
    victim_tag <= tag;
    victim_sharers <= sharers;
    victim_owner <= owner;
    victim_dirty <= (state == ST_UD) | (state == ST_SD);
    error_way <= s4_error_way;
  end

  // An ERROR result is exactly one uncorrectable error taken, so one flop drives both.
  assign err_uncorrected = error_valid;

endmodule
