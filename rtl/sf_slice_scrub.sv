// Slice scrub register

module sf_slice_scrub
  import sf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               init_done,
  input  logic               s3_valid,
  input  logic [SET_W-1:0]   s3_set,
  input  logic               load,
  input  logic [WAYS-1:0]    load_way,
  input  logic [ENTRY_W-1:0] load_entry,
  input  logic               s4_write,
  input  logic [SET_W-1:0]   s4_set,
  input  logic [WAYS-1:0]    s4_way,
  input  logic               scrub_write,
  output logic               scrub_valid,
  output logic [SET_W-1:0]   scrub_set,
  output logic [WAYS-1:0]    scrub_way,
  output logic [ENTRY_W-1:0] scrub_entry,
  output logic               scrub_hold
);

  localparam int HOLD_CYCLES = 16;
  localparam int WAIT_W = $clog2(HOLD_CYCLES);

  logic              cancel;
  logic              done;
  logic [WAIT_W-1:0] waited;
  logic              data_clk;

  // Retire a written or overwritten scrub
  assign cancel = s4_write & (s4_set == scrub_set) & |(s4_way & scrub_way);
  assign done = scrub_write | cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_valid <= 1'b0;
    end else if (load) begin
      scrub_valid <= 1'b1;
    end else if (done) begin
      scrub_valid <= 1'b0;
    end
  end

  // Count the cycles waited
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= '0;
    end else if (~scrub_valid | done) begin
      waited <= '0;
    end else if (waited != WAIT_W'(HOLD_CYCLES - 1)) begin
      waited <= waited + WAIT_W'(1);
    end
  end

  // The hold also covers initialization, so that no request can meet an uncleared directory.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_hold <= 1'b1;
    end else begin
      scrub_hold <= ~init_done | (scrub_valid & ~done & (waited == WAIT_W'(HOLD_CYCLES - 1)));
    end
  end

  // Load the data on every lookup while the register is empty. The gate enable then comes
  // from flops and not from the end of the match logic.
  sf_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (s3_valid & ~scrub_valid),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    scrub_set <= s3_set;
    scrub_way <= load_way;
    scrub_entry <= load_entry;
  end

endmodule
