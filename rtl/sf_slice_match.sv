// Slice match stage

module sf_slice_match
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [WAYS-1:0]              cfg_way_mask,
  input  logic                         s3_valid,
  input  logic [2:0]                   s3_opcode,
  input  logic [CORE_W-1:0]            s3_core,
  input  logic [TXN_W-1:0]             s3_txn,
  input  logic [SET_W-1:0]             s3_set,
  input  logic [TAG_W-1:0]             s3_tag,
  input  logic [CORE_W-1:0]            s3_miss_core,
  input  logic                         s3_reading,
  input  logic [PLRU_W-1:0]            s3_plru,
  input  logic [WAYS-1:0][ENTRY_W-1:0] s3_entries,
  input  logic [WAYS-1:0]              s3_live,
  input  logic [WAYS-1:0]              s3_corrected,
  input  logic [WAYS-1:0]              s3_uncorrected,
  input  logic [WAYS-1:0]              s3_forward_ways,
  input  logic                         s3_forward_plru,
  input  logic [WAYS-1:0]              s3_scrub_ways,
  input  logic                         s3_scrub_live,
  input  logic                         s3_scrub_hit,
  input  logic [ENTRY_W-1:0]           write_entry,
  input  logic                         scrub_valid,
  input  logic [ENTRY_W-1:0]           scrub_entry,
  output logic                         scrub_load,
  output logic [WAYS-1:0]              scrub_load_way,
  output logic [ENTRY_W-1:0]           scrub_load_entry,
  output logic                         s4_valid,
  output logic                         s4_write,
  output logic [2:0]                   s4_opcode,
  output logic [CORE_W-1:0]            s4_core,
  output logic [TXN_W-1:0]             s4_txn,
  output logic [SET_W-1:0]             s4_set,
  output logic [TAG_W-1:0]             s4_tag,
  output logic [CORE_W-1:0]            s4_miss_core,
  output logic                         s4_hit,
  output logic                         s4_victim,
  output logic [WAYS-1:0]              s4_way,
  output logic [ENTRY_W-1:0]           s4_entry,
  output logic                         s4_touch,
  output logic [PLRU_W-1:0]            s4_plru,
  output logic                         s4_corrected,
  output logic                         s4_uncorrected,
  output logic [WAY_W-1:0]             s4_error_way
);

  logic [WAYS-1:0]              candidates;
  logic                         write_live;
  logic                         write_tag_match;
  logic [WAYS-1:0][ENTRY_W-1:0] entries;
  logic [WAYS-1:0]              live;
  logic [WAYS-1:0]              hits;
  logic [PLRU_W-1:0]            plru;
  logic                         hit;
  logic                         is_read;
  logic                         keeps_sharer;
  logic                         writes;
  logic [WAYS-1:0]              free;
  logic [WAYS-1:0]              first_free;
  logic [WAYS-1:0]              plru_victim;
  logic [PLRU_W-1:0]            plru_touched;
  logic [WAYS-1:0]              way;
  logic                         victim;
  logic [ENTRY_W-1:0]           entry;
  logic [WAYS-1:0]              errors;
  logic [WAYS-1:0]              first_error;
  logic                         first_uncorrectable;
  logic [ENTRY_W-1:0]           first_entry;
  logic                         error_written;
  logic [WAYS-1:0]              error_ways;
  logic                         error_uncorrectable;
  logic                         error_taken;
  logic [WAY_W-1:0]             error_way;
  logic                         s4_clk;

  // Register allocation candidates
  always_ff @(posedge clk) begin
    candidates <= {~cfg_way_mask[WAYS-1:1], 1'b1};
  end

  // The SRAM word of a way written in the previous update slot was read before that
  // write landed, so the way takes the write register instead. A way waiting for its
  // scrub takes the scrub register, never at the same time as the write register.
  assign write_live = (write_entry[32:30] >= ST_UD) & (write_entry[32:30] <= ST_SC);
  assign write_tag_match = write_entry[TAG_W-1:0] == s3_tag;

  for (genvar index = 0; index < WAYS; index++) begin : g_way
    logic stored_match;

    assign stored_match = s3_live[index] & (s3_entries[index][TAG_W-1:0] == s3_tag);
    assign entries[index] = s3_forward_ways[index] ? write_entry : s3_entries[index];
    assign live[index] = s3_forward_ways[index] ? write_live :
                         s3_scrub_ways[index] ? s3_scrub_live : s3_live[index];
    assign hits[index] = s3_forward_ways[index] ? write_live & write_tag_match :
                         s3_scrub_ways[index] ? s3_scrub_hit : stored_match;
  end

  assign plru = s3_forward_plru ? s4_plru : s3_plru;

  // Decide hit, allocation and write
  assign hit = |hits;
  assign is_read = (s3_opcode == OP_RDS) | (s3_opcode == OP_RDU);

  // A PMISS with reading set comes from a core whose own read of the line is not yet
  // ordered. It only returns the READ and leaves the entry unchanged.
  assign keeps_sharer = (s3_opcode == OP_PMISS) & s3_reading;
  assign writes = hit ? (s3_opcode != OP_PWB) & (s3_opcode != OP_NONE) & ~keeps_sharer : is_read;

  // Choose the allocated way
  assign free = candidates & ~live;
  assign first_free = free & (~free + WAYS'(1));

  sf_plru_tree u_tree (
    .bits      (plru),
    .candidates(candidates),
    .touch_way (way),
    .victim    (plru_victim),
    .touched   (plru_touched)
  );

  assign way = hit ? hits : (|free ? first_free : plru_victim);
  assign victim = ~hit & is_read & ~|free;

  // Select the chosen entry
  // The scrub register joins the final AND-OR rather than a mux per way, to save area.
  always_comb begin
    entry = scrub_entry & {ENTRY_W{|(way & s3_scrub_ways)}};
    for (int index = 0; index < WAYS; index++) begin
      entry = entry | (entries[index] & {ENTRY_W{way[index] & ~s3_scrub_ways[index]}});
    end
  end

  // Find the lowest error
  assign errors = s3_corrected | s3_uncorrected;
  assign first_error = errors & (~errors + WAYS'(1));
  assign first_uncorrectable = |(first_error & s3_uncorrected);

  always_comb begin
    first_entry = '0;
    for (int index = 0; index < WAYS; index++) begin
      first_entry = first_entry | (s3_entries[index] & {ENTRY_W{first_error[index]}});
    end
  end

  // An error in the written way is chosen ahead of the lowest one and is always taken,
  // because a word waiting for its scrub already shows no error.
  assign error_written = writes & |(errors & way);
  assign error_ways = error_written ? way : first_error;
  assign error_uncorrectable = |(error_ways & s3_uncorrected);
  assign error_taken = error_written | (|errors & ~scrub_valid & (~first_uncorrectable | ~victim));

  always_comb begin
    error_way = '0;
    for (int index = 0; index < WAYS; index++) begin
      error_way = error_way | (WAY_W'(index) & {WAY_W{error_ways[index]}});
    end
  end

  // Load the scrub register
  assign scrub_load = s3_valid & error_taken & ~error_written;
  assign scrub_load_way = first_error;
  assign scrub_load_entry = first_uncorrectable ? '0 : first_entry;

  // S3 to S4 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_write <= s3_valid & writes;
    end
  end

  sf_clock_gate u_s4_gate (
    .clk      (clk),
    .enable   (s3_valid),
    .scan_en  (scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_opcode <= s3_opcode;
    s4_core <= s3_core;
    s4_txn <= s3_txn;
    s4_set <= s3_set;
    s4_tag <= s3_tag;
    s4_miss_core <= s3_miss_core;
    s4_hit <= hit;
    s4_victim <= victim;
    s4_way <= way;
    s4_entry <= entry;
    s4_touch <= is_read;
    s4_plru <= plru_touched;
    s4_corrected <= error_taken & ~error_uncorrectable;
    s4_uncorrected <= error_taken & error_uncorrectable;
    s4_error_way <= error_way;
  end

endmodule
