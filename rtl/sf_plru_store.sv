// Pseudo-LRU bit store

module sf_plru_store
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic [SET_W-1:0]  read_set,
  output logic [PLRU_W-1:0] read_bits,
  input  logic              write_enable,
  input  logic [SET_W-1:0]  write_set,
  input  logic [PLRU_W-1:0] write_bits
);

  logic [PLRU_W-1:0] set_bits [SETS];

  // Each set is clocked through its own gate when written, in place of a load multiplexer.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic              set_clk;
    logic [PLRU_W-1:0] stored;

    sf_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_enable & (write_set == SET_W'(set))),
      .scan_en  (scan_en),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      stored <= write_bits;
    end

    assign set_bits[set] = stored;
  end

  assign read_bits = set_bits[read_set];

endmodule
