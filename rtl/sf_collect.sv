// Slice output collection

module sf_collect
  import sf_pkg::*;
#(
  localparam int PROBE_W = 2 + CORES + CORE_W + SET_W + TAG_W + CORE_W + TXN_W + 2,
  localparam int RESULT_W = 1 + 3 + CORE_W + 8 + SET_W + TAG_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                out_valid,
  input  logic                out_class_rsp,
  input  logic                probe_valid,
  input  logic [1:0]          probe_type,
  input  logic [CORES-1:0]    probe_targets,
  input  logic [CORE_W-1:0]   probe_forwarder,
  input  logic                result_valid,
  input  logic                result_redirect,
  input  logic [2:0]          result_type,
  input  logic [CORE_W-1:0]   out_core,
  input  logic [TXN_W-1:0]    out_txn,
  input  logic [SET_W-1:0]    out_set,
  input  logic [TAG_W-1:0]    out_tag,
  input  logic                victim_valid,
  input  logic [TAG_W-1:0]    victim_tag,
  input  logic [CORES-1:0]    victim_sharers,
  input  logic [CORE_W-1:0]   victim_owner,
  input  logic                victim_dirty,
  input  logic                error_valid,
  input  logic [WAY_W-1:0]    error_way,
  output logic                probe_ready,
  output logic [PROBE_W-1:0]  probe_head,
  input  logic                probe_pop,
  output logic                result_ready,
  output logic [RESULT_W-1:0] result_head,
  input  logic                result_pop,
  output logic [1:0]          probe_return,
  output logic [1:0]          result_return,
  output logic                queue_return
);

  // A request issued before its line's victim is valid in the victim copy
  // lands here at most ten cycles after that victim, and the slice lands a
  // victim at most every other cycle, so five entries cover it.
  localparam int HISTORY = 5;

  logic                            probe_empty;
  logic                            result_empty;
  logic [HISTORY-1:0]              history_valid;
  logic [HISTORY-1:0][SET_W-1:0]   history_set;
  logic [HISTORY-1:0][5:0]         history_tag;
  logic                            history_clk;
  logic                            follows_victim;
  logic [PROBE_W-1:0]              probe_entry;
  logic                            second_valid;
  logic [RESULT_W-1:0]             main_entry;
  logic [RESULT_W-1:0]             binv_entry;
  logic [RESULT_W-1:0]             error_entry;
  logic [RESULT_W-1:0]             second_entry;
  logic                            result_push;
  logic [RESULT_W-1:0]             result_push_data;
  logic                            second_pending;
  logic                            second_clk;
  logic [RESULT_W-1:0]             second_held;
  logic [1:0]                      result_count;
  logic                            probe_unused;
  logic [1:0]                      result_unused;

  // Match probes against recent victims
  // A lookup issued before its line's victim reached the victim copy can still
  // be behind that victim's back-invalidation. Such a probe is marked, and at
  // T3 it waits until no older victim of this slice is queued. The match uses
  // the victim copy's key (set and tag bits 5:0) and ignores whether the victim
  // has left already, so a false match only delays the probe.
  always_comb begin
    follows_victim = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      if (history_valid[i] && (history_set[i] == out_set) && (history_tag[i] == out_tag[5:0])) begin
        follows_victim = 1'b1;
      end
    end
  end

  // Victim history, newest in entry 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (victim_valid) begin
      history_valid <= {history_valid[HISTORY-2:0], 1'b1};
    end
  end

  sf_clock_gate u_history_gate (
    .clk      (clk),
    .enable   (victim_valid),
    .scan_en  (scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_set <= {history_set[HISTORY-2:0], out_set};
    history_tag <= {history_tag[HISTORY-2:0], victim_tag[5:0]};
  end

  // Probe FIFO
  // A probe pushed with a victim is that victim's marker. The back-invalidation
  // leaves the queue only after its marker, and so after every older probe of
  // this slice.
  assign probe_entry = {victim_valid, follows_victim, out_txn, out_core, out_tag, out_set, probe_forwarder,
                        probe_targets, probe_type};

  sf_fifo #(
    .WIDTH(PROBE_W),
    .DEPTH(PROBE_FIFO_DEPTH)
  ) u_probe_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (probe_valid),
    .push_data(probe_entry),
    .pop      (probe_pop),
    .empty    (probe_empty),
    .head     (probe_head)
  );

  assign probe_ready = !probe_empty;

  // Result entries
  // An error result carries its way in the tag field, which is otherwise zero
  // for it. The home-agent arbiter adds the slice number. The top bit is the
  // probe-miss mark, set only on a main result.
  assign main_entry = {result_redirect, out_tag, out_set, out_txn, out_core, result_type};
  assign binv_entry = {1'b0, victim_tag, out_set, victim_sharers, victim_owner, RESULT_BINV};
  assign error_entry = {1'b0, TAG_W'(error_way), out_set, out_txn, out_core, RESULT_ERROR};
  assign second_valid = (victim_valid && victim_dirty) || error_valid;
  assign second_entry = error_valid ? error_entry : binv_entry;

  // Result FIFO, main result first
  // A lookup with two results writes the second one in the next cycle, which
  // is always free because a slice lands at most every other cycle.
  assign result_push = (result_valid || second_valid) || second_pending;
  assign result_push_data = second_pending ? second_held : (result_valid ? main_entry : second_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= result_valid && second_valid;
    end
  end

  sf_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (result_valid && second_valid),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_held <= second_entry;
  end

  sf_fifo #(
    .WIDTH(RESULT_W),
    .DEPTH(RESULT_FIFO_DEPTH)
  ) u_result_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (result_push),
    .push_data(result_push_data),
    .pop      (result_pop),
    .empty    (result_empty),
    .head     (result_head)
  );

  assign result_ready = !result_empty;

  // Return unused reservations and freed entries to T1
  assign result_count = 2'(result_valid) + 2'(second_valid);
  assign probe_unused = out_valid && !out_class_rsp && !probe_valid;
  assign result_unused = out_valid ? 2'd2 - result_count : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_return <= '0;
      result_return <= '0;
      queue_return <= 1'b0;
    end else begin
      probe_return <= 2'(probe_unused) + 2'(probe_pop);
      result_return <= result_unused + 2'(result_pop);
      queue_return <= out_valid && !out_class_rsp && !victim_valid;
    end
  end

endmodule
