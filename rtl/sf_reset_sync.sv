// Reset synchronizer

module sf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced;

  // Release and assert on clk, so every user can take it as a synchronous reset
  sf_sync2 u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n_in),
    .q    (synced)
  );

  // Take the pin directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
