// Request link ingress

module sf_ingress
  import sf_pkg::*;
#(
  localparam int REQ_W = 3 + CORE_W + TXN_W + SET_W + TAG_W,
  localparam int RSP_W = REQ_W + CORE_W + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ready,
  input  logic                  enable,
  input  logic                  link_valid,
  input  logic [63:0]           link_flit,
  output logic                  link_credit,
  output logic                  link_rsp_credit,
  output logic [3:0]            req_valid,
  output logic [3:0][REQ_W-1:0] req_data,
  input  logic [3:0]            req_take,
  output logic [3:0]            rsp_valid,
  output logic [3:0][RSP_W-1:0] rsp_data,
  input  logic [3:0]            rsp_take
);

  localparam int REQ_INDEX_W = (REQ_CREDITS > 1) ? $clog2(REQ_CREDITS) : 1;
  localparam int RSP_INDEX_W = (RSP_CREDITS > 1) ? $clog2(RSP_CREDITS) : 1;
  localparam int REQ_OWED_W = $clog2(REQ_CREDITS + 1);
  localparam int RSP_OWED_W = $clog2(RSP_CREDITS + 1);

  logic                                    port_valid;
  logic [57:0]                             port_flit;
  logic [LINE_W-1:0]                       port_line;
  logic [1:0]                              port_slice;
  logic                                    port_rsp;
  logic                                    port_reading;
  logic [RSP_W-1:0]                        port_fields;

  logic [REQ_CREDITS-1:0]                  req_used;
  logic [REQ_INDEX_W-1:0]                  req_free;
  logic [REQ_CREDITS-1:0][REQ_W-1:0]       req_store;
  logic [3:0]                              req_push;
  logic [3:0]                              req_empty;
  logic [3:0][REQ_INDEX_W-1:0]             req_index;
  logic [REQ_CREDITS-1:0]                  req_release;
  logic                                    req_bypass;

  logic [RSP_CREDITS-1:0]                  rsp_used;
  logic [RSP_INDEX_W-1:0]                  rsp_free;
  logic [RSP_CREDITS-1:0][RSP_W-1:0]       rsp_store;
  logic [3:0]                              rsp_push;
  logic [3:0]                              rsp_empty;
  logic [3:0][RSP_INDEX_W-1:0]             rsp_index;
  logic [RSP_CREDITS-1:0]                  rsp_release;
  logic                                    rsp_bypass;

  logic [REQ_OWED_W-1:0]                   req_owed;
  logic [REQ_OWED_W-1:0]                   req_taken;
  logic                                    req_emit;
  logic [RSP_OWED_W-1:0]                   rsp_owed;
  logic [RSP_OWED_W-1:0]                   rsp_taken;
  logic                                    rsp_emit;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_flit <= link_flit[57:0];
  end

  // Decode and hash
  assign port_line = port_flit[53:14];
  assign port_slice = slice_of(port_line);
  assign port_rsp = (port_flit[2:0] == OP_PMISS) || (port_flit[2:0] == OP_PWB);
  assign port_reading = port_flit[57] && (port_flit[2:0] == OP_PMISS);
  assign port_fields = {port_reading, port_flit[56:54], port_line[39:10], port_line[9:2], port_flit[13:3],
                        port_flit[2:0]};

  // Lowest free entry of each class
  // The link's credits bound the flits held, so a free entry always exists when a flit arrives.
  always_comb begin
    req_free = '0;
    for (int i = REQ_CREDITS - 1; i >= 0; i--) begin
      if (!req_used[i]) begin
        req_free = REQ_INDEX_W'(i);
      end
    end
    rsp_free = '0;
    for (int i = RSP_CREDITS - 1; i >= 0; i--) begin
      if (!rsp_used[i]) begin
        rsp_free = RSP_INDEX_W'(i);
      end
    end
  end

  // Flit storage, shared by the slices of each class
  // Every arriving flit is written into a free entry and queued for its slice.
  // When that queue is empty and T1 takes the flit in the same cycle, the pop
  // drops it again, which keeps the write enables off the arbitration path.
  for (genvar i = 0; i < REQ_CREDITS; i++) begin : g_req_entry
    logic             gated_clk;
    logic [REQ_W-1:0] word;

    sf_clock_gate u_gate (
      .clk      (clk),
      .enable   (port_valid && !port_rsp && (req_free == REQ_INDEX_W'(i))),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= port_fields[REQ_W-1:0];
    end

    assign req_store[i] = word;
  end

  for (genvar i = 0; i < RSP_CREDITS; i++) begin : g_rsp_entry
    logic             gated_clk;
    logic [RSP_W-1:0] word;

    sf_clock_gate u_gate (
      .clk      (clk),
      .enable   (port_valid && port_rsp && (rsp_free == RSP_INDEX_W'(i))),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= port_fields;
    end

    assign rsp_store[i] = word;
  end

  // Entry order per slice and class
  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign req_push[s] = port_valid && !port_rsp && (port_slice == 2'(s));
    assign rsp_push[s] = port_valid && port_rsp && (port_slice == 2'(s));

    sf_fifo #(
      .WIDTH        (REQ_INDEX_W),
      .DEPTH        (REQ_CREDITS),
      .GATED        (1'b0),
      .HEAD_REGISTER(1'b1)
    ) u_req_order (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (req_push[s]),
      .push_data(req_free),
      .pop      (req_take[s]),
      .empty    (req_empty[s]),
      .head     (req_index[s])
    );

    sf_fifo #(
      .WIDTH        (RSP_INDEX_W),
      .DEPTH        (RSP_CREDITS),
      .GATED        (1'b0),
      .HEAD_REGISTER(1'b1)
    ) u_rsp_order (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (rsp_push[s]),
      .push_data(rsp_free),
      .pop      (rsp_take[s]),
      .empty    (rsp_empty[s]),
      .head     (rsp_index[s])
    );

    // Offer the oldest queued flit, or the port flit when none is queued
    assign req_valid[s] = !req_empty[s] || req_push[s];
    assign req_data[s] = req_empty[s] ? port_fields[REQ_W-1:0] : req_store[req_index[s]];
    assign rsp_valid[s] = !rsp_empty[s] || rsp_push[s];
    assign rsp_data[s] = rsp_empty[s] ? port_fields : rsp_store[rsp_index[s]];
  end

  // Entries released by T1, and port flits taken straight through
  always_comb begin
    req_release = '0;
    rsp_release = '0;
    req_bypass = 1'b0;
    rsp_bypass = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (req_take[s] && !req_empty[s]) begin
        req_release[req_index[s]] = 1'b1;
      end
      if (rsp_take[s] && !rsp_empty[s]) begin
        rsp_release[rsp_index[s]] = 1'b1;
      end
      if (req_take[s] && req_empty[s]) begin
        req_bypass = 1'b1;
      end
      if (rsp_take[s] && rsp_empty[s]) begin
        rsp_bypass = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_used <= '0;
      rsp_used <= '0;
    end else begin
      req_used <= (req_used & ~req_release)
                  | ((port_valid && !port_rsp && !req_bypass) ? REQ_CREDITS'(1) << req_free : '0);
      rsp_used <= (rsp_used & ~rsp_release)
                  | ((port_valid && port_rsp && !rsp_bypass) ? RSP_CREDITS'(1) << rsp_free : '0);
    end
  end

  // Count flits taken by T1
  always_comb begin
    req_taken = '0;
    rsp_taken = '0;
    for (int s = 0; s < 4; s++) begin
      req_taken = req_taken + REQ_OWED_W'(req_take[s]);
      rsp_taken = rsp_taken + RSP_OWED_W'(rsp_take[s]);
    end
  end

  // Return credits one per cycle
  // The owed counts start at the full credit allowance, which gives the initial credits once the block is ready.
  assign req_emit = ready && enable && ((req_owed != '0) || (req_take != '0));
  assign rsp_emit = ready && ((rsp_owed != '0) || (rsp_take != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_owed <= REQ_OWED_W'(REQ_CREDITS);
      rsp_owed <= RSP_OWED_W'(RSP_CREDITS);
      link_credit <= 1'b0;
      link_rsp_credit <= 1'b0;
    end else begin
      req_owed <= req_owed + req_taken - REQ_OWED_W'(req_emit);
      rsp_owed <= rsp_owed + rsp_taken - RSP_OWED_W'(rsp_emit);
      link_credit <= req_emit;
      link_rsp_credit <= rsp_emit;
    end
  end

endmodule
