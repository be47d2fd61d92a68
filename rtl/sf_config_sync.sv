// Configuration transfer from pclk to clk

module sf_config_sync #(
  parameter int WIDTH = 8,
  parameter int EVENTS = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic              pclk,
  input  logic              presetn,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clk_presetn,
  input  logic              scan_en,
  input  logic [WIDTH-1:0]  config_in,
  input  logic              config_write,
  input  logic [EVENTS-1:0] events_in,
  output logic [WIDTH-1:0]  config_out,
  output logic [EVENTS-1:0] events_out,
  output logic              received
);

  logic                     request;
  logic                     pending;
  logic [EVENTS-1:0]        events_pending;
  logic                     acknowledge_synced;
  logic                     received_synced;
  logic                     start;
  logic                     hold_clk;
  logic [EVENTS+WIDTH-1:0]  hold;
  logic                     request_synced;
  logic                     acknowledge;
  logic                     capture;
  logic                     out_clk;

  // Start a transfer after a write, or while the clk side has no configuration
  assign start = presetn && !request && !acknowledge_synced && (pending || !received_synced);

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      pending <= 1'b1;
      events_pending <= '0;
    end else begin
      pending <= config_write || (pending && !start);
      events_pending <= events_in | (start ? '0 : events_pending);
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // Held word, stable while the request is high
  // It has no reset, so a pclk reset in mid-transfer cannot change it under the capture.
  sf_clock_gate u_hold_gate (
    .clk      (pclk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= {events_pending, config_in};
  end

  sf_sync2 u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  sf_sync2 u_received_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (received),
    .q    (received_synced)
  );

  // Capture on clk
  // The clk side of the handshake is reset by presetn only, so that both ends
  // of it always reset together. A transfer in flight when rst_n falls is then
  // taken once, in the reset or after it, and never taken again.
  sf_sync2 u_request_sync (
    .clk  (clk),
    .rst_n(clk_presetn),
    .d    (request),
    .q    (request_synced)
  );

  assign capture = request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    if (!clk_presetn) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // Drop the events of the first transfer after an rst_n reset
  // That transfer can carry armings written before or during the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= 1'b0;
      events_out <= '0;
    end else begin
      events_out <= capture && received ? hold[EVENTS+WIDTH-1:WIDTH] : '0;
      if (capture) begin
        received <= 1'b1;
      end
    end
  end

  // Load the configuration on a capture, or its reset value in reset
  sf_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (!rst_n || capture),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    config_out <= rst_n ? hold[WIDTH-1:0] : RESET_VALUE;
  end

endmodule
