// Slice request steering

module sf_steer
  import sf_pkg::*;
#(
  localparam int REQ_W = 3 + CORE_W + TXN_W + SET_W + TAG_W,
  localparam int RSP_W = REQ_W + CORE_W + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            req_valid,
  input  logic [1:0][REQ_W-1:0] req_data,
  output logic [1:0]            req_take,
  input  logic [1:0]            rsp_valid,
  input  logic [1:0][RSP_W-1:0] rsp_data,
  output logic [1:0]            rsp_take,
  output logic [SET_W-1:0]      hold_set,
  output logic [5:0]            hold_tag,
  input  logic                  hold_turn,
  input  logic                  hold_match,
  input  logic                  hold_active,
  input  logic                  queue_credit_ok,
  output logic                  issued_request,
  input  logic [1:0]            probe_return,
  input  logic [1:0]            result_return,
  input  logic                  scrub_hold,
  output logic                  slice_valid,
  output logic [2:0]            slice_opcode,
  output logic [CORE_W-1:0]     slice_core,
  output logic [TXN_W-1:0]      slice_txn,
  output logic [SET_W-1:0]      slice_set,
  output logic [TAG_W-1:0]      slice_tag,
  output logic [CORE_W-1:0]     slice_miss_core,
  output logic                  slice_reading
);

  localparam int PROBE_CREDIT_W = $clog2(PROBE_FIFO_DEPTH + 1);
  localparam int RESULT_CREDIT_W = $clog2(RESULT_FIFO_DEPTH + 1);

  logic                       open;
  logic                       rsp_any;
  logic                       rsp_link;
  logic                       rsp_grant;
  logic                       rsp_pointer;
  logic                       req_pointer;
  logic                       pointer_ready;
  logic                       other_ready;
  logic                       req_link;
  logic                       req_grant;
  logic                       grant;
  logic                       cleared;
  logic [PROBE_CREDIT_W-1:0]  probe_credits;
  logic [RESULT_CREDIT_W-1:0] result_credits;
  logic [RSP_W-1:0]           issue_data;
  logic [RSP_W-1:0]           slice_fields;
  logic                       issue_clk;

  // Issue slot
  // slice_valid doubles as the record of last cycle's issue, for the one-in-two rule.
  assign open = !slice_valid && !scrub_hold;

  // Probe responses first, round robin between links
  assign rsp_any = |rsp_valid;
  assign rsp_link = rsp_valid[rsp_pointer] ? rsp_pointer : !rsp_pointer;
  assign rsp_grant = open && rsp_any && (result_credits >= RESULT_CREDIT_W'(2));

  // Victim hold, checked one cycle ahead
  // The pointer link's candidate is compared with the victim copy in this
  // slice's turn, and the registered result lets it issue in the next cycle.
  // This keeps the 64-entry compare off the grant path. The two slices of a
  // pair share one compare on alternate cycles, which still allows an issue
  // every other cycle. While the copy is empty no request can be held, so
  // either link may go at once.
  assign hold_set = req_pointer ? req_data[1][21:14] : req_data[0][21:14];
  assign hold_tag = req_pointer ? req_data[1][27:22] : req_data[0][27:22];
  assign pointer_ready = req_valid[req_pointer] && (!hold_active || cleared);
  assign other_ready = req_valid[!req_pointer] && !hold_active;
  assign req_link = pointer_ready ? req_pointer : !req_pointer;
  assign req_grant = open && !rsp_any && (pointer_ready || other_ready)
                     && (result_credits >= RESULT_CREDIT_W'(3)) && (probe_credits != '0) && queue_credit_ok;
  assign grant = rsp_grant || req_grant;

  assign rsp_take = {rsp_grant && rsp_link, rsp_grant && !rsp_link};
  assign req_take = {req_grant && req_link, req_grant && !req_link};

  // Pointers and hold clearance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_pointer <= 1'b0;
      req_pointer <= 1'b0;
      cleared <= 1'b0;
    end else begin
      if (rsp_grant) begin
        rsp_pointer <= !rsp_link;
      end
      if (req_grant) begin
        req_pointer <= !req_link;
      end else if (hold_active && hold_turn && !(req_valid[req_pointer] && !hold_match)) begin
        req_pointer <= !req_pointer;
      end
      cleared <= hold_turn && req_valid[req_pointer] && !hold_match && !grant;
    end
  end

  // Internal credits towards T2
  // The counters take each issue from the request register, one cycle late, so
  // that no path runs from the grant into them wherever they are placed. A
  // slice issues at most every other cycle, so in a cycle that may grant, the
  // request register holds no issue and the counters are exact.
  assign issued_request = slice_valid && (slice_opcode != OP_PMISS) && (slice_opcode != OP_PWB);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_credits <= PROBE_CREDIT_W'(PROBE_FIFO_DEPTH);
      result_credits <= RESULT_CREDIT_W'(RESULT_FIFO_DEPTH);
    end else begin
      probe_credits <= probe_credits + PROBE_CREDIT_W'(probe_return) - PROBE_CREDIT_W'(issued_request);
      result_credits <= result_credits + RESULT_CREDIT_W'(result_return) - (slice_valid ? RESULT_CREDIT_W'(2) : '0);
    end
  end

  // Request register
  assign issue_data = rsp_grant ? rsp_data[rsp_link] : RSP_W'(req_data[req_link]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= grant;
    end
  end

  sf_clock_gate u_issue_gate (
    .clk      (clk),
    .enable   (grant),
    .scan_en  (scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    slice_fields <= issue_data;
  end

  assign slice_opcode = slice_fields[2:0];
  assign slice_core = slice_fields[5:3];
  assign slice_txn = slice_fields[13:6];
  assign slice_set = slice_fields[21:14];
  assign slice_tag = slice_fields[51:22];
  assign slice_miss_core = slice_fields[54:52];
  assign slice_reading = slice_fields[55];

endmodule
