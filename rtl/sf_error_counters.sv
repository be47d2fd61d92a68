// Error counters

module sf_error_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  corrected,
  input  logic [3:0]  uncorrected,
  input  logic        clear_corrected,
  input  logic        clear_uncorrected,
  output logic [31:0] count_corrected,
  output logic [31:0] count_uncorrected
);

  logic [2:0] corrected_taken;
  logic [2:0] uncorrected_taken;

  function automatic logic [2:0] events(input logic [3:0] pulses);
    return 3'(pulses[0]) + 3'(pulses[1]) + 3'(pulses[2]) + 3'(pulses[3]);
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [2:0] taken);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(taken);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // Count the slice pulses beside the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_taken <= '0;
      uncorrected_taken <= '0;
    end else begin
      corrected_taken <= events(corrected);
      uncorrected_taken <= events(uncorrected);
    end
  end

  // Add, restarting from zero on a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_corrected <= '0;
      count_uncorrected <= '0;
    end else begin
      count_corrected <= clear_corrected ? '0 : saturating_add(count_corrected, corrected_taken);
      count_uncorrected <= clear_uncorrected ? '0 : saturating_add(count_uncorrected, uncorrected_taken);
    end
  end

endmodule
