// Slice correction stage

module sf_slice_correct
  import sf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [WAYS-1:0][WORD_W-1:0]     read_data,
  input  logic                            s2_valid,
  input  logic [2:0]                      s2_opcode,
  input  logic [CORE_W-1:0]               s2_core,
  input  logic [TXN_W-1:0]                s2_txn,
  input  logic [SET_W-1:0]                s2_set,
  input  logic [TAG_W-1:0]                s2_tag,
  input  logic [CORE_W-1:0]               s2_miss_core,
  input  logic                            s2_reading,
  input  logic [PLRU_W-1:0]               s2_plru,
  input  logic [SET_W-1:0]                update_set,
  input  logic [WAYS-1:0]                 update_ways,
  input  logic                            plru_touch,
  input  logic                            scrub_valid,
  input  logic [SET_W-1:0]                scrub_set,
  input  logic [WAYS-1:0]                 scrub_way,
  input  logic [2:0]                      scrub_state,
  input  logic [TAG_W-1:0]                scrub_tag,
  output logic                            s3_valid,
  output logic [2:0]                      s3_opcode,
  output logic [CORE_W-1:0]               s3_core,
  output logic [TXN_W-1:0]                s3_txn,
  output logic [SET_W-1:0]                s3_set,
  output logic [TAG_W-1:0]                s3_tag,
  output logic [CORE_W-1:0]               s3_miss_core,
  output logic                            s3_reading,
  output logic [PLRU_W-1:0]               s3_plru,
  output logic [WAYS-1:0][ENTRY_W-1:0]    s3_entries,
  output logic [WAYS-1:0]                 s3_live,
  output logic [WAYS-1:0]                 s3_corrected,
  output logic [WAYS-1:0]                 s3_uncorrected,
  output logic [WAYS-1:0]                 s3_forward_ways,
  output logic                            s3_forward_plru,
  output logic [WAYS-1:0]                 s3_scrub_ways,
  output logic                            s3_scrub_live,
  output logic                            s3_scrub_hit
);

  logic [WAYS-1:0][ENTRY_W-1:0] entries;
  logic [WAYS-1:0]              live;
  logic [WAYS-1:0]              corrected;
  logic [WAYS-1:0]              uncorrected;
  logic                         same_set;
  logic [WAYS-1:0]              forward_ways;
  logic [WAYS-1:0]              scrub_ways;
  logic                         scrub_live;
  logic                         scrub_hit;
  logic [WAYS-1:0]              shown;
  logic                         s3_clk;

  // Correct each way
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [2:0] state;

    sf_secded_decode u_decode (
      .code       (read_data[way][CODE_W-1:0]),
      .entry      (entries[way]),
      .corrected  (corrected[way]),
      .uncorrected(uncorrected[way])
    );

    assign state = entries[way][32:30];
    assign live[way] = (state >= ST_UD) & (state <= ST_SC) & ~uncorrected[way];
  end

  // Compare with the set being written
  assign same_set = update_set == s2_set;
  assign forward_ways = update_ways & {WAYS{same_set}};

  // A word waiting for its scrub takes the scrub register's entry in S3, with no error.
  // The register holds still until that S3. A scrub that retires at the end of this cycle
  // is left to the write register, which then holds the same or a newer entry.
  assign scrub_ways = scrub_way & ~forward_ways & {WAYS{scrub_valid & (scrub_set == s2_set)}};
  assign scrub_live = (scrub_state >= ST_UD) & (scrub_state <= ST_SC);
  assign scrub_hit = scrub_live & (scrub_tag == s2_tag);

  // Mask the errors of forwarded ways
  assign shown = ~(forward_ways | scrub_ways);

  // S2 to S3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  sf_clock_gate u_s3_gate (
    .clk      (clk),
    .enable   (s2_valid),
    .scan_en  (scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_opcode <= s2_opcode;
    s3_core <= s2_core;
    s3_txn <= s2_txn;
    s3_set <= s2_set;
    s3_tag <= s2_tag;
    s3_miss_core <= s2_miss_core;
    s3_reading <= s2_reading;
    s3_plru <= s2_plru;
    s3_entries <= entries;
    s3_live <= live;
    s3_corrected <= corrected & shown;
    s3_uncorrected <= uncorrected & shown;
    s3_forward_ways <= forward_ways;
    s3_forward_plru <= plru_touch & same_set;
    s3_scrub_ways <= scrub_ways;
    s3_scrub_live <= scrub_live;
    s3_scrub_hit <= scrub_hit;
  end

endmodule
