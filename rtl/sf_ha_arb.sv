// Home-agent channel arbiter

module sf_ha_arb
  import sf_pkg::*;
#(
  localparam int RESULT_W = 1 + 3 + CORE_W + 8 + SET_W + TAG_W
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               slice_ready,
  input  logic [3:0][RESULT_W-1:0] slice_head,
  output logic [3:0]               slice_pop,
  input  logic                     channel_credit,
  output logic                     channel_valid,
  output logic [63:0]              channel_flit
);

  localparam int CREDIT_W = 4;

  logic                credit_in;
  logic [CREDIT_W-1:0] credits;
  logic [1:0]          last;
  logic [1:0]          pick;
  logic                grant;
  logic [RESULT_W-1:0] result;
  logic                error;
  logic [LINE_W-1:0]   line;
  logic [57:0]         result_flit;
  logic                flit_clk;
  logic [57:0]         flit;

  // Credit port register and counter
  always_ff @(posedge clk) begin
    credit_in <= channel_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (credit_in && !grant && (credits != '1)) begin
      credits <= credits + 1'b1;
    end else if (!credit_in && grant) begin
      credits <= credits - 1'b1;
    end
  end

  // Round robin from the slice after the last one served
  always_comb begin
    pick = last;
    for (int step = 3; step >= 0; step--) begin
      if (slice_ready[2'(last + 2'(step) + 2'd1)]) begin
        pick = 2'(last + 2'(step) + 2'd1);
      end
    end
  end

  assign grant = (credits != '0) && (slice_ready != 4'd0);

  always_comb begin
    slice_pop = '0;
    slice_pop[pick] = grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (grant) begin
      last <= pick;
    end
  end

  // Result flit
  // An error result carries its way in the tag field and gets the slice
  // number above its set. T2 sets the probe-miss mark on main results only.
  assign result = slice_head[pick];
  assign error = (result[2:0] == RESULT_ERROR);
  assign line = line_of(pick, result[51:22], result[21:14]);
  assign result_flit[57] = result[RESULT_W-1];
  assign result_flit[56:0] = error ? {result[22 +: WAY_W], (LINE_W - SET_W - 2)'(0), pick, result[21:0]}
                                   : {WAY_W'(0), line, result[13:0]};

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= grant;
    end
  end

  sf_clock_gate u_flit_gate (
    .clk      (clk),
    .enable   (grant),
    .scan_en  (scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit <= result_flit;
  end

  assign channel_flit = {6'd0, flit};

endmodule
