// Status transfer from clk to pclk

module sf_status_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_presetn,
  input  logic             pclk,
  input  logic             presetn,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status_in,
  output logic [WIDTH-1:0] status_out
);

  logic             request;
  logic             acknowledge_synced;
  logic             start;
  logic             hold_clk;
  logic [WIDTH-1:0] hold;
  logic             request_synced;
  logic             acknowledge;
  logic             capture;
  logic             cleared;
  logic             out_clk;

  // Take a new snapshot as soon as the previous one is acknowledged
  // The clk side of the handshake is reset by presetn only, so that both ends
  // of it always reset together. The snapshot holds through an rst_n reset, and
  // a transfer in flight then ends with the word that it started with.
  assign start = rst_n && clk_presetn && !request && !acknowledge_synced;

  always_ff @(posedge clk) begin
    if (!clk_presetn) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  sf_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= status_in;
  end

  sf_sync2 u_acknowledge_sync (
    .clk  (clk),
    .rst_n(clk_presetn),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  // Capture on pclk
  sf_sync2 u_request_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (request),
    .q    (request_synced)
  );

  assign capture = request_synced && !acknowledge;
  assign cleared = !presetn;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // Load the copy on a capture, or clear it
  sf_clock_gate u_out_gate (
    .clk      (pclk),
    .enable   (cleared || capture),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    status_out <= cleared ? '0 : hold;
  end

endmodule
