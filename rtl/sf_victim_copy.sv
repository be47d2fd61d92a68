// Victim copy beside T1

module sf_victim_copy
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            victim_valid,
  input  logic [1:0][SET_W-1:0] victim_set,
  input  logic [1:0][5:0]       victim_tag,
  input  logic                  leave,
  input  logic [1:0][SET_W-1:0] hold_set,
  input  logic [1:0][5:0]       hold_tag,
  output logic [1:0]            hold_turn,
  output logic [1:0]            hold_match,
  output logic                  hold_active,
  input  logic [1:0]            queue_issued,
  input  logic [1:0]            queue_return,
  output logic                  queue_credit_ok
);

  localparam int PTR_W = $clog2(BIQ_DEPTH) + 1;
  localparam int INDEX_W = $clog2(BIQ_DEPTH);
  localparam int POOL_W = $clog2(BIQ_DEPTH + 1);
  localparam int KEY_W = 1 + SET_W + 6;

  logic [1:0]                      stage_clk;
  logic [1:0][KEY_W-2:0]           stage_key;
  logic [1:0]                      stage_valid;
  logic                            stage_second_first;
  logic                            write_second;
  logic                            stage_write;
  logic                            write;
  logic                            write_clk;
  logic [KEY_W-1:0]                write_key;
  logic [PTR_W-1:0]                write_ptr;
  logic [PTR_W-1:0]                clear_ptr;
  logic [BIQ_DEPTH-1:0]            valid;
  logic [BIQ_DEPTH-1:0]            entry_clk;
  logic [BIQ_DEPTH-1:0][KEY_W-1:0] key;
  logic                            turn;
  logic [KEY_W-1:0]                candidate;
  logic                            match;
  logic [POOL_W-1:0]               pool;

  // Staging, one victim per slice
  // The keys come straight from the slice output registers. The queue stages
  // the same victims in the same cycle and writes them in the same order, older
  // first, even slice first on a tie.
  for (genvar i = 0; i < 2; i++) begin : g_stage
    sf_clock_gate u_gate (
      .clk      (clk),
      .enable   (victim_valid[i]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[i])
    );

    always_ff @(posedge stage_clk[i]) begin
      stage_key[i] <= {victim_set[i], victim_tag[i]};
    end
  end

  assign write_second = stage_valid[1] && (!stage_valid[0] || stage_second_first);
  assign stage_write = |stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_second_first <= 1'b0;
    end else begin
      stage_valid[0] <= victim_valid[0] || (stage_valid[0] && write_second);
      stage_valid[1] <= victim_valid[1] || (stage_valid[1] && !write_second);
      stage_second_first <= stage_valid[1] && !write_second && victim_valid[0];
    end
  end

  // Write register
  // The staging registers sit wherever the placer puts them between the slice
  // outputs and this strip, so the entry to be written is registered once more
  // here, and neither the keys nor the compare see the long wires. The copy
  // writes one cycle after the queue, and the victim history at T2 is sized
  // for that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= stage_write;
    end
  end

  sf_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (stage_write),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_key <= write_second ? {1'b1, stage_key[1]} : {1'b0, stage_key[0]};
  end

  // Pointers and valid bits
  assign hold_active = (write_ptr != clear_ptr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      clear_ptr <= '0;
      valid <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
        valid[write_ptr[INDEX_W-1:0]] <= 1'b1;
      end
      if (leave) begin
        clear_ptr <= clear_ptr + 1'b1;
        valid[clear_ptr[INDEX_W-1:0]] <= 1'b0;
      end
    end
  end

  // Keys on gated clocks
  for (genvar i = 0; i < BIQ_DEPTH; i++) begin : g_entry
    sf_clock_gate u_gate (
      .clk      (clk),
      .enable   (write && (write_ptr[INDEX_W-1:0] == INDEX_W'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [KEY_W-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= write_key;
    end

    assign key[i] = word;
  end

  // Compare turns, even slice then odd slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  assign hold_turn = {turn, !turn};

  // Compare the slice in turn with the valid entries
  assign candidate = turn ? {1'b1, hold_set[1], hold_tag[1]} : {1'b0, hold_set[0], hold_tag[0]};

  always_comb begin
    match = 1'b0;
    for (int i = 0; i < BIQ_DEPTH; i++) begin
      if (valid[i] && (key[i] == candidate)) begin
        match = 1'b1;
      end
    end
  end

  assign hold_match = {2{match}};

  // Queue credits of the pair
  // The pool takes each issue from the request registers, one cycle late, so
  // that no path runs from the grants into it. Both slices may take in one
  // cycle, and the other slice's issue of the last cycle may not be counted
  // yet, so a slice needs three credits left.
  assign queue_credit_ok = (pool >= POOL_W'(3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool <= POOL_W'(BIQ_DEPTH);
    end else begin
      pool <= pool + POOL_W'(queue_return[0]) + POOL_W'(queue_return[1]) + POOL_W'(leave)
              - POOL_W'(queue_issued[0]) - POOL_W'(queue_issued[1]);
    end
  end

endmodule
