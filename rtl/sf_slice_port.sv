// Slice SRAM port and update slot

module sf_slice_port
  import sf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot_read,
  input  logic               read_active,
  input  logic [SET_W-1:0]   read_set,
  input  logic               s4_valid,
  input  logic               s4_write,
  input  logic [SET_W-1:0]   s4_set,
  input  logic [WAYS-1:0]    s4_way,
  input  logic               s4_touch,
  input  logic [PLRU_W-1:0]  s4_plru,
  input  logic [ENTRY_W-1:0] next_entry,
  input  logic               scrub_valid,
  input  logic [SET_W-1:0]   scrub_set,
  input  logic [WAYS-1:0]    scrub_way,
  input  logic [ENTRY_W-1:0] scrub_entry,
  input  logic               cfg_inject,
  input  logic [WORD_W-1:0]  cfg_inject_mask,
  output logic               scrub_write,
  output logic               init_done,
  output logic [SET_W-1:0]   update_set,
  output logic [WAYS-1:0]    update_ways,
  output logic               plru_touch,
  output logic               plru_write,
  output logic [PLRU_W-1:0]  plru_write_bits,
  output logic [ENTRY_W-1:0] write_entry,
  output logic [WAYS-1:0]    sram_enable,
  output logic [WAYS-1:0]    sram_write,
  output logic [SET_W-1:0]   sram_address,
  output logic [WORD_W-1:0]  sram_data
);

  logic               init_write;
  logic [SET_W-1:0]   init_set;
  logic               any_write;
  logic [ENTRY_W-1:0] update_entry;
  logic [CODE_W-1:0]  code;
  logic [WORD_W-1:0]  inject_mask;
  logic               write_clk;

  // Assign the update slot
  assign scrub_write = ~slot_read & scrub_valid & ~s4_write;
  assign init_write = ~slot_read & ~init_done & ~s4_write;
  assign any_write = s4_write | scrub_write | init_write;

  always_comb begin
    if (s4_write) begin
      update_set = s4_set;
      update_ways = s4_way;
      update_entry = next_entry;
    end else if (scrub_write) begin
      update_set = scrub_set;
      update_ways = scrub_way;
      update_entry = scrub_entry;
    end else begin
      update_set = init_set;
      update_ways = {WAYS{init_write}};
      update_entry = '0;
    end
  end

  // Initialize one set per slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_set <= '0;
    end else if (init_write) begin
      init_set <= init_set + SET_W'(1);
      init_done <= init_set == '1;
    end
  end

  // Arm one error injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mask <= '0;
    end else if (cfg_inject) begin
      inject_mask <= cfg_inject_mask;
    end else if (s4_write) begin
      inject_mask <= '0;
    end
  end

  // Encode the write word
  sf_secded_encode u_encode (
    .entry(update_entry),
    .code (code)
  );

  assign sram_data = {{(WORD_W - CODE_W){1'b0}}, code} ^ (inject_mask & {WORD_W{s4_write}});

  // Drive the SRAM pins
  assign sram_address = slot_read ? read_set : update_set;
  assign sram_enable = {WAYS{read_active}} | update_ways;
  assign sram_write = update_ways;

  // Write register for forwarding
  sf_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (any_write),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= update_entry;
  end

  // Write the pseudo-LRU bits
  assign plru_touch = s4_valid & s4_touch;
  assign plru_write = plru_touch | init_write;
  assign plru_write_bits = init_write ? '0 : s4_plru;

endmodule
