// Probe channel arbiter

module sf_probe_arb
  import sf_pkg::*;
#(
  parameter int PAIR = 0,
  localparam int PTR_W = $clog2(BIQ_DEPTH) + 1,
  localparam int PROBE_W = 2 + CORES + CORE_W + SET_W + TAG_W + CORE_W + TXN_W + 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              slice_ready,
  input  logic [1:0][PROBE_W-1:0] slice_head,
  output logic [1:0]              slice_pop,
  input  logic                    queue_ready,
  input  logic [LINE_W-1:0]       queue_line,
  input  logic [CORES-1:0]        queue_targets,
  input  logic [CORE_W-1:0]       queue_owner,
  input  logic                    queue_dirty,
  input  logic                    queue_slice,
  input  logic                    queue_with_probe,
  output logic                    queue_pop,
  input  logic [PTR_W-1:0]        live,
  input  logic                    channel_credit,
  output logic                    channel_valid,
  output logic [79:0]             channel_flit
);

  localparam int CREDIT_W = 4;
  localparam logic [PTR_W-1:0] CROWDED = PTR_W'(48);

  logic                  credit_in;
  logic [CREDIT_W-1:0]   credits;
  logic [1:0]            marker;
  logic [1:0]            follows;
  logic [1:0][PTR_W-1:0] ahead;
  logic [1:0]            older_queued;
  logic [1:0]            slice_want;
  logic                  queue_want;
  logic [1:0]            slices_since_queue;
  logic                  queue_turn;
  logic                  queue_grant;
  logic                  slice_grant;
  logic                  pick;
  logic                  pointer;
  logic                  grant;
  logic [61:0]           forward;
  logic [64:0]           forward_flit;
  logic [64:0]           binv_flit;
  logic                  flit_clk;
  logic [64:0]           flit;

  // Credit port register and counter
  always_ff @(posedge clk) begin
    credit_in <= channel_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (credit_in && !grant && (credits != '1)) begin
      credits <= credits + 1'b1;
    end else if (!credit_in && grant) begin
      credits <= credits - 1'b1;
    end
  end

  // Order between each slice's probes and its queued victims
  // A queued victim leaves only after its marker, the probe pushed with it, and
  // a slice's victims leave in order. So ahead counts the slice's queued victims
  // whose markers have left, which at a FIFO head are the queued victims older
  // than that probe. Both sides wait only for older entries, so they never
  // wait for each other.
  assign marker = {slice_head[1][PROBE_W-1], slice_head[0][PROBE_W-1]};
  assign follows = {slice_head[1][PROBE_W-2], slice_head[0][PROBE_W-2]};

  for (genvar i = 0; i < 2; i++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead[i] <= '0;
      end else if (slice_pop[i] && marker[i]) begin
        ahead[i] <= ahead[i] + 1'b1;
      end else if (queue_pop && queue_with_probe && (queue_slice == 1'(i))) begin
        ahead[i] <= ahead[i] - 1'b1;
      end
    end

    assign older_queued[i] = (ahead[i] != '0);

    // Hold a probe that follows a recent victim while older victims are queued
    assign slice_want[i] = slice_ready[i] && !(follows[i] && older_queued[i]);
  end

  // Hold the queue head until its marker has left
  assign queue_want = queue_ready && (!queue_with_probe || older_queued[queue_slice]);

  // Queue share, counted in slice probes sent
  // The queue takes every fourth probe, every second one above 48 entries, and
  // any probe slot that no slice wants.
  assign queue_turn = (slices_since_queue == 2'd3) || ((live > CROWDED) && (slices_since_queue != 2'd0));
  assign queue_grant = (credits != '0) && queue_want && (queue_turn || (slice_want == 2'b00));
  assign slice_grant = (credits != '0) && (slice_want != 2'b00) && !queue_grant;
  assign pick = slice_want[pointer] ? pointer : !pointer;
  assign grant = queue_grant || slice_grant;

  assign queue_pop = queue_grant;
  assign slice_pop = {slice_grant && pick, slice_grant && !pick};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_since_queue <= '0;
      pointer <= 1'b0;
    end else begin
      if (queue_grant) begin
        slices_since_queue <= '0;
      end else if (slice_grant && (slices_since_queue != 2'd3)) begin
        slices_since_queue <= slices_since_queue + 1'b1;
      end
      if (slice_grant) begin
        pointer <= !pick;
      end
    end
  end

  // Probe flits
  // Forward and order probes take the same fields from the slice.
  assign forward = pick ? slice_head[1][61:0] : slice_head[0][61:0];
  assign forward_flit = {forward[61:54], forward[53:51],
                         line_of({PAIR[0], pick}, forward[50:21], forward[20:13]),
                         forward[12:10], forward[9:2], 1'b0, forward[1:0]};
  assign binv_flit = {TXN_W'(0), CORE_W'(0), queue_line, queue_owner, queue_targets, queue_dirty, PROBE_BINV};

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= grant;
    end
  end

  sf_clock_gate u_flit_gate (
    .clk      (clk),
    .enable   (grant),
    .scan_en  (scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit <= queue_grant ? binv_flit : forward_flit;
  end

  assign channel_flit = {15'd0, flit};

endmodule
