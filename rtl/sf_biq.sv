// Back-invalidation queue

module sf_biq
  import sf_pkg::*;
#(
  parameter int PAIR = 0,
  localparam int SLOT_W = $clog2(BIQ_DEPTH),
  localparam int PTR_W = SLOT_W + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             victim_valid,
  input  logic [1:0][TAG_W-1:0]  victim_tag,
  input  logic [1:0][SET_W-1:0]  victim_set,
  input  logic [1:0][CORES-1:0]  victim_sharers,
  input  logic [1:0][CORE_W-1:0] victim_owner,
  input  logic [1:0]             victim_dirty,
  input  logic [1:0]             victim_with_probe,
  output logic                   head_valid,
  output logic [LINE_W-1:0]      head_line,
  output logic [CORES-1:0]       head_targets,
  output logic [CORE_W-1:0]      head_owner,
  output logic                   head_dirty,
  output logic                   head_slice,
  output logic                   head_with_probe,
  input  logic                   pop,
  output logic [PTR_W-1:0]       live,
  output logic                   leave
);

  localparam int STAGE_W = 1 + 1 + CORE_W + CORES + LINE_W;

  logic [1:0]                 stage_clk;
  logic [1:0][STAGE_W-1:0]    stage;
  logic [1:0]                 stage_valid;
  logic                       stage_second_first;
  logic                       write_second;
  logic                       write;
  logic [63:0]                write_word;
  logic [PTR_W-1:0]           alloc_ptr;
  logic [PTR_W-1:0]           write_ptr;
  logic [PTR_W-1:0]           read_ptr;
  logic [PTR_W-1:0]           leave_ptr;
  logic                       fetch;
  logic [63:0]                read_word;

  // Staging, one victim per slice
  // A slice lands at most one victim every two cycles and the older victim is
  // written first, so one staging register per slice never overflows. The
  // line address is completed here, off the write path.
  for (genvar i = 0; i < 2; i++) begin : g_stage
    sf_clock_gate u_gate (
      .clk      (clk),
      .enable   (victim_valid[i]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[i])
    );

    always_ff @(posedge stage_clk[i]) begin
      stage[i] <= {victim_with_probe[i], victim_dirty[i], victim_owner[i], victim_sharers[i],
                   line_of({PAIR[0], 1'(i)}, victim_tag[i], victim_set[i])};
    end
  end

  assign write_second = stage_valid[1] && (!stage_valid[0] || stage_second_first);
  assign write = |stage_valid;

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

  // Queue word with the slice that sent the victim
  always_comb begin
    write_word = '0;
    write_word[STAGE_W-1:0] = write_second ? stage[1] : stage[0];
    write_word[STAGE_W] = write_second;
  end

  // Read ahead into the macro's output register
  assign fetch = (!head_valid || pop) && (read_ptr != write_ptr);

  sf_regfile_64x64 u_queue (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (fetch),
    .read_address (read_ptr[SLOT_W-1:0]),
    .read_data    (read_word),
    .write_enable (write),
    .write_address(write_ptr[SLOT_W-1:0]),
    .write_data   (write_word)
  );

  assign head_line = read_word[LINE_W-1:0];
  assign head_targets = read_word[LINE_W +: CORES];
  assign head_owner = read_word[LINE_W + CORES +: CORE_W];
  assign head_dirty = read_word[LINE_W + CORES + CORE_W];
  assign head_with_probe = read_word[STAGE_W-1];
  assign head_slice = read_word[STAGE_W];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      leave_ptr <= '0;
      head_valid <= 1'b0;
      leave <= 1'b0;
    end else begin
      alloc_ptr <= alloc_ptr + PTR_W'(victim_valid[0]) + PTR_W'(victim_valid[1]);
      write_ptr <= write_ptr + PTR_W'(write);
      read_ptr <= read_ptr + PTR_W'(fetch);
      leave_ptr <= leave_ptr + PTR_W'(pop);
      head_valid <= fetch || (head_valid && !pop);
      leave <= pop;
    end
  end

  assign live = alloc_ptr - leave_ptr;

endmodule
