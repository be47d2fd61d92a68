// Directory slice

module sf_slice
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         req_valid,
  input  logic [2:0]                   req_opcode,
  input  logic [CORE_W-1:0]            req_core,
  input  logic [TXN_W-1:0]             req_txn,
  input  logic [SET_W-1:0]             req_set,
  input  logic [TAG_W-1:0]             req_tag,
  input  logic [CORE_W-1:0]            req_miss_core,
  input  logic                         req_reading,
  input  logic [WAYS-1:0]              cfg_way_mask,
  input  logic                         cfg_inject,
  input  logic [WORD_W-1:0]            cfg_inject_mask,
  output logic                         init_done,
  output logic                         scrub_hold,
  output logic                         err_corrected,
  output logic                         err_uncorrected,
  output logic                         out_valid,
  output logic                         out_class_rsp,
  output logic                         probe_valid,
  output logic [1:0]                   probe_type,
  output logic [CORES-1:0]             probe_targets,
  output logic [CORE_W-1:0]            probe_forwarder,
  output logic                         result_valid,
  output logic                         result_redirect,
  output logic [2:0]                   result_type,
  output logic [CORE_W-1:0]            out_core,
  output logic [TXN_W-1:0]             out_txn,
  output logic [SET_W-1:0]             out_set,
  output logic [TAG_W-1:0]             out_tag,
  output logic                         victim_valid,
  output logic [TAG_W-1:0]             victim_tag,
  output logic [CORES-1:0]             victim_sharers,
  output logic [CORE_W-1:0]            victim_owner,
  output logic                         victim_dirty,
  output logic                         error_valid,
  output logic [WAY_W-1:0]             error_way
);

  logic                         slot_read;

  logic                         read_active;
  logic [SET_W-1:0]             read_set;
  logic [PLRU_W-1:0]            read_plru;
  logic                         s2_valid;
  logic [2:0]                   s2_opcode;
  logic [CORE_W-1:0]            s2_core;
  logic [TXN_W-1:0]             s2_txn;
  logic [SET_W-1:0]             s2_set;
  logic [TAG_W-1:0]             s2_tag;
  logic [CORE_W-1:0]            s2_miss_core;
  logic                         s2_reading;
  logic [PLRU_W-1:0]            s2_plru;

  logic [WAYS-1:0][WORD_W-1:0]  read_data;
  logic                         s3_valid;
  logic [2:0]                   s3_opcode;
  logic [CORE_W-1:0]            s3_core;
  logic [TXN_W-1:0]             s3_txn;
  logic [SET_W-1:0]             s3_set;
  logic [TAG_W-1:0]             s3_tag;
  logic [CORE_W-1:0]            s3_miss_core;
  logic                         s3_reading;
  logic [PLRU_W-1:0]            s3_plru;
  logic [WAYS-1:0][ENTRY_W-1:0] s3_entries;
  logic [WAYS-1:0]              s3_live;
  logic [WAYS-1:0]              s3_corrected;
  logic [WAYS-1:0]              s3_uncorrected;
  logic [WAYS-1:0]              s3_forward_ways;
  logic                         s3_forward_plru;
  logic [WAYS-1:0]              s3_scrub_ways;
  logic                         s3_scrub_live;
  logic                         s3_scrub_hit;

  logic                         s4_valid;
  logic                         s4_write;
  logic [2:0]                   s4_opcode;
  logic [CORE_W-1:0]            s4_core;
  logic [TXN_W-1:0]             s4_txn;
  logic [SET_W-1:0]             s4_set;
  logic [TAG_W-1:0]             s4_tag;
  logic [CORE_W-1:0]            s4_miss_core;
  logic                         s4_hit;
  logic                         s4_victim;
  logic [WAYS-1:0]              s4_way;
  logic [ENTRY_W-1:0]           s4_entry;
  logic                         s4_touch;
  logic [PLRU_W-1:0]            s4_plru;
  logic                         s4_corrected;
  logic                         s4_uncorrected;
  logic [WAY_W-1:0]             s4_error_way;
  logic [ENTRY_W-1:0]           next_entry;

  logic                         scrub_load;
  logic [WAYS-1:0]              scrub_load_way;
  logic [ENTRY_W-1:0]           scrub_load_entry;
  logic                         scrub_valid;
  logic [SET_W-1:0]             scrub_set;
  logic [WAYS-1:0]              scrub_way;
  logic [ENTRY_W-1:0]           scrub_entry;
  logic                         scrub_write;

  logic [SET_W-1:0]             update_set;
  logic [WAYS-1:0]              update_ways;
  logic                         plru_touch;
  logic                         plru_write;
  logic [PLRU_W-1:0]            plru_write_bits;
  logic [ENTRY_W-1:0]           write_entry;
  logic [WAYS-1:0]              sram_enable;
  logic [WAYS-1:0]              sram_write;
  logic [SET_W-1:0]             sram_address;
  logic [WORD_W-1:0]            sram_data;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Alternate read and update slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read <= 1'b1;
    end else begin
      slot_read <= ~slot_read;
    end
  end

  // S0 and S1
  sf_slice_accept u_accept (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_read    (slot_read),
    .req_valid    (req_valid),
    .req_opcode   (req_opcode),
    .req_core     (req_core),
    .req_txn      (req_txn),
    .req_set      (req_set),
    .req_tag      (req_tag),
    .req_miss_core(req_miss_core),
    .req_reading  (req_reading),
    .read_active  (read_active),
    .read_set     (read_set),
    .read_plru    (read_plru),
    .s2_valid     (s2_valid),
    .s2_opcode    (s2_opcode),
    .s2_core      (s2_core),
    .s2_txn       (s2_txn),
    .s2_set       (s2_set),
    .s2_tag       (s2_tag),
    .s2_miss_core (s2_miss_core),
    .s2_reading   (s2_reading),
    .s2_plru      (s2_plru)
  );

  sf_plru_store u_plru (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_set    (read_set),
    .read_bits   (read_plru),
    .write_enable(plru_write),
    .write_set   (update_set),
    .write_bits  (plru_write_bits)
  );

  // One SRAM per way
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    sf_sram_256x64 u_sram (
      .clk         (clk),
      .scan_en     (scan_en),
      .chip_enable (sram_enable[way]),
      .write_enable(sram_write[way]),
      .address     (sram_address),
      .write_data  (sram_data),
      .read_data   (read_data[way])
    );
  end

  // S2
  sf_slice_correct u_correct (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_data      (read_data),
    .s2_valid       (s2_valid),
    .s2_opcode      (s2_opcode),
    .s2_core        (s2_core),
    .s2_txn         (s2_txn),
    .s2_set         (s2_set),
    .s2_tag         (s2_tag),
    .s2_miss_core   (s2_miss_core),
    .s2_reading     (s2_reading),
    .s2_plru        (s2_plru),
    .update_set     (update_set),
    .update_ways    (update_ways),
    .plru_touch     (plru_touch),
    .scrub_valid    (scrub_valid),
    .scrub_set      (scrub_set),
    .scrub_way      (scrub_way),
    .scrub_state    (scrub_entry[32:30]),
    .scrub_tag      (scrub_entry[TAG_W-1:0]),
    .s3_valid       (s3_valid),
    .s3_opcode      (s3_opcode),
    .s3_core        (s3_core),
    .s3_txn         (s3_txn),
    .s3_set         (s3_set),
    .s3_tag         (s3_tag),
    .s3_miss_core   (s3_miss_core),
    .s3_reading     (s3_reading),
    .s3_plru        (s3_plru),
    .s3_entries     (s3_entries),
    .s3_live        (s3_live),
    .s3_corrected   (s3_corrected),
    .s3_uncorrected (s3_uncorrected),
    .s3_forward_ways(s3_forward_ways),
    .s3_forward_plru(s3_forward_plru),
    .s3_scrub_ways  (s3_scrub_ways),
    .s3_scrub_live  (s3_scrub_live),
    .s3_scrub_hit   (s3_scrub_hit)
  );

  // S3
  sf_slice_match u_match (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_way_mask    (cfg_way_mask),
    .s3_valid        (s3_valid),
    .s3_opcode       (s3_opcode),
    .s3_core         (s3_core),
    .s3_txn          (s3_txn),
    .s3_set          (s3_set),
    .s3_tag          (s3_tag),
    .s3_miss_core    (s3_miss_core),
    .s3_reading      (s3_reading),
    .s3_plru         (s3_plru),
    .s3_entries      (s3_entries),
    .s3_live         (s3_live),
    .s3_corrected    (s3_corrected),
    .s3_uncorrected  (s3_uncorrected),
    .s3_forward_ways (s3_forward_ways),
    .s3_forward_plru (s3_forward_plru),
    .s3_scrub_ways   (s3_scrub_ways),
    .s3_scrub_live   (s3_scrub_live),
    .s3_scrub_hit    (s3_scrub_hit),
    .write_entry     (write_entry),
    .scrub_valid     (scrub_valid),
    .scrub_entry     (scrub_entry),
    .scrub_load      (scrub_load),
    .scrub_load_way  (scrub_load_way),
    .scrub_load_entry(scrub_load_entry),
    .s4_valid        (s4_valid),
    .s4_write        (s4_write),
    .s4_opcode       (s4_opcode),
    .s4_core         (s4_core),
    .s4_txn          (s4_txn),
    .s4_set          (s4_set),
    .s4_tag          (s4_tag),
    .s4_miss_core    (s4_miss_core),
    .s4_hit          (s4_hit),
    .s4_victim       (s4_victim),
    .s4_way          (s4_way),
    .s4_entry        (s4_entry),
    .s4_touch        (s4_touch),
    .s4_plru         (s4_plru),
    .s4_corrected    (s4_corrected),
    .s4_uncorrected  (s4_uncorrected),
    .s4_error_way    (s4_error_way)
  );

  sf_slice_scrub u_scrub (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .init_done  (init_done),
    .s3_valid   (s3_valid),
    .s3_set     (s3_set),
    .load       (scrub_load),
    .load_way   (scrub_load_way),
    .load_entry (scrub_load_entry),
    .s4_write   (s4_write),
    .s4_set     (s4_set),
    .s4_way     (s4_way),
    .scrub_write(scrub_write),
    .scrub_valid(scrub_valid),
    .scrub_set  (scrub_set),
    .scrub_way  (scrub_way),
    .scrub_entry(scrub_entry),
    .scrub_hold (scrub_hold)
  );

  // S4
  sf_slice_update u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s4_valid       (s4_valid),
    .s4_opcode      (s4_opcode),
    .s4_core        (s4_core),
    .s4_txn         (s4_txn),
    .s4_set         (s4_set),
    .s4_tag         (s4_tag),
    .s4_miss_core   (s4_miss_core),
    .s4_hit         (s4_hit),
    .s4_victim      (s4_victim),
    .s4_entry       (s4_entry),
    .s4_corrected   (s4_corrected),
    .s4_uncorrected (s4_uncorrected),
    .s4_error_way   (s4_error_way),
    .next_entry     (next_entry),
    .err_corrected  (err_corrected),
    .err_uncorrected(err_uncorrected),
    .out_valid      (out_valid),
    .out_class_rsp  (out_class_rsp),
    .probe_valid    (probe_valid),
    .probe_type     (probe_type),
    .probe_targets  (probe_targets),
    .probe_forwarder(probe_forwarder),
    .result_valid   (result_valid),
    .result_redirect(result_redirect),
    .result_type    (result_type),
    .out_core       (out_core),
    .out_txn        (out_txn),
    .out_set        (out_set),
    .out_tag        (out_tag),
    .victim_valid   (victim_valid),
    .victim_tag     (victim_tag),
    .victim_sharers (victim_sharers),
    .victim_owner   (victim_owner),
    .victim_dirty   (victim_dirty),
    .error_valid    (error_valid),
    .error_way      (error_way)
  );

  sf_slice_port u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_read      (slot_read),
    .read_active    (read_active),
    .read_set       (read_set),
    .s4_valid       (s4_valid),
    .s4_write       (s4_write),
    .s4_set         (s4_set),
    .s4_way         (s4_way),
    .s4_touch       (s4_touch),
    .s4_plru        (s4_plru),
    .next_entry     (next_entry),
    .scrub_valid    (scrub_valid),
    .scrub_set      (scrub_set),
    .scrub_way      (scrub_way),
    .scrub_entry    (scrub_entry),
    .cfg_inject     (cfg_inject),
    .cfg_inject_mask(cfg_inject_mask),
    .scrub_write    (scrub_write),
    .init_done      (init_done),
    .update_set     (update_set),
    .update_ways    (update_ways),
    .plru_touch     (plru_touch),
    .plru_write     (plru_write),
    .plru_write_bits(plru_write_bits),
    .write_entry    (write_entry),
    .sram_enable    (sram_enable),
    .sram_write     (sram_write),
    .sram_address   (sram_address),
    .sram_data      (sram_data)
  );

endmodule
