// Slice request input and read stage

module sf_slice_accept
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              slot_read,
  input  logic              req_valid,
  input  logic [2:0]        req_opcode,
  input  logic [CORE_W-1:0] req_core,
  input  logic [TXN_W-1:0]  req_txn,
  input  logic [SET_W-1:0]  req_set,
  input  logic [TAG_W-1:0]  req_tag,
  input  logic [CORE_W-1:0] req_miss_core,
  input  logic              req_reading,
  output logic              read_active,
  output logic [SET_W-1:0]  read_set,
  input  logic [PLRU_W-1:0] read_plru,
  output logic              s2_valid,
  output logic [2:0]        s2_opcode,
  output logic [CORE_W-1:0] s2_core,
  output logic [TXN_W-1:0]  s2_txn,
  output logic [SET_W-1:0]  s2_set,
  output logic [TAG_W-1:0]  s2_tag,
  output logic [CORE_W-1:0] s2_miss_core,
  output logic              s2_reading,
  output logic [PLRU_W-1:0] s2_plru
);

  logic              in_valid;
  logic              in_clk;
  logic [2:0]        in_opcode;
  logic [CORE_W-1:0] in_core;
  logic [TXN_W-1:0]  in_txn;
  logic [SET_W-1:0]  in_set;
  logic [TAG_W-1:0]  in_tag;
  logic [CORE_W-1:0] in_miss_core;
  logic              in_reading;
  logic              s2_clk;

  // Wait out an update slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid | (in_valid & ~slot_read);
    end
  end

  // Input register
  sf_clock_gate u_in_gate (
    .clk      (clk),
    .enable   (req_valid),
    .scan_en  (scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_opcode <= req_opcode;
    in_core <= req_core;
    in_txn <= req_txn;
    in_set <= req_set;
    in_tag <= req_tag;
    in_miss_core <= req_miss_core;
    in_reading <= req_reading;
  end

  // Read every way
  assign read_active = in_valid & slot_read;
  assign read_set = in_set;

  // S1 to S2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= read_active;
    end
  end

  sf_clock_gate u_s2_gate (
    .clk      (clk),
    .enable   (read_active),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_opcode <= in_opcode;
    s2_core <= in_core;
    s2_txn <= in_txn;
    s2_set <= in_set;
    s2_tag <= in_tag;
    s2_miss_core <= in_miss_core;
    s2_reading <= in_reading;
    s2_plru <= read_plru;
  end

endmodule
