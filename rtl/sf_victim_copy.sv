// Victim copy beside T1

module sf_victim_copy
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            stage_valid,
  input  logic                  stage_second_first,
  input  logic [1:0][SET_W-1:0] stage_set,
  input  logic [1:0][5:0]       stage_tag,
  input  logic                  leave,
  input  logic [1:0][SET_W-1:0] hold_set,
  input  logic [1:0][5:0]       hold_tag,
  output logic [1:0]            hold_match,
  output logic                  hold_active,
  input  logic [1:0]            queue_take,
  input  logic [1:0]            queue_return,
  output logic                  queue_credit_ok
);

  localparam int PTR_W = $clog2(BIQ_DEPTH) + 1;
  localparam int INDEX_W = $clog2(BIQ_DEPTH);
  localparam int POOL_W = $clog2(BIQ_DEPTH + 1);
  localparam int KEY_W = 1 + SET_W + 6;

  logic                          write_second;
  logic                          write;
  logic [KEY_W-1:0]              write_key;
  logic [PTR_W-1:0]              write_ptr;
  logic [PTR_W-1:0]              clear_ptr;
  logic [BIQ_DEPTH-1:0]          valid;
  logic [BIQ_DEPTH-1:0]          entry_clk;
  logic [BIQ_DEPTH-1:0][KEY_W-1:0] key;
  logic [POOL_W-1:0]             pool;
  logic [POOL_W-1:0]             pool_returned;

  // Follow the queue's write order
  // The queue writes the older of the two staged victims first, and this copy
  // decides the same way from the same staging registers.
  assign write_second = stage_valid[1] && (!stage_valid[0] || stage_second_first);
  assign write = |stage_valid;
  assign write_key = write_second ? {1'b1, stage_set[1], stage_tag[1]} : {1'b0, stage_set[0], stage_tag[0]};
  assign hold_active = (write_ptr != clear_ptr);

  // Pointers and valid bits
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

  // Compare one candidate per slice, including the entry written this cycle
  always_comb begin
    hold_match = '0;
    for (int p = 0; p < 2; p++) begin
      if (write && (write_key == {1'(p), hold_set[p], hold_tag[p]})) begin
        hold_match[p] = 1'b1;
      end
      for (int i = 0; i < BIQ_DEPTH; i++) begin
        if (valid[i] && (key[i] == {1'(p), hold_set[p], hold_tag[p]})) begin
          hold_match[p] = 1'b1;
        end
      end
    end
  end

  // Queue credits of the pair
  // Both slices may take in one cycle, so each needs two credits left.
  assign queue_credit_ok = (pool >= POOL_W'(2));

  assign pool_returned = pool + POOL_W'(queue_return[0]) + POOL_W'(queue_return[1]) + POOL_W'(leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool <= POOL_W'(BIQ_DEPTH);
    end else begin
      case (queue_take)
        2'b00: pool <= pool_returned;
        2'b11: pool <= pool_returned - POOL_W'(2);
        default: pool <= pool_returned - POOL_W'(1);
      endcase
    end
  end

endmodule
