// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 20000;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold scan_en, and at the top test_mode, for the whole run
  // Both clocks of the top shift together, as in the shift mode.
`ifdef SCAN_TOP_LEVEL
  `SCAN_DUT dut (
    .clk      (clk),
    .pclk     (clk),
    .rst_n    (1'b1),
    .presetn  (1'b1),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int lengths [CHAINS];
  int inverts [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    int cycles;
    int chains;
    int longest;
    int failures;

    // Read the traced lengths
    failures = 0;
    longest = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("shift: FAIL, the trace gives %0d chains, the netlist has %0d", chains, CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), inverts[chain])) begin
        $display("shift: FAIL, no traced length for chain %0d", chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      lfsr[chain] = 32'hACE1_0001 + 32'(chain) * 32'h9E37_79B9;
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("shift: FAIL, chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("shift: shifting %0d cycles through %0d chains, longest %0d", cycles, CHAINS, longest);

    // Shift a pseudo-random pattern into every chain
    // Inputs change and outputs are sampled with the clock low.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #3 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // Find the delay at which each output repeats its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int found_invert;
      found = -1;
      found_invert = 0;
      for (int delay = 0; delay + 128 <= cycles && found < 0; delay++) begin
        for (int invert = 0; invert < 2 && found < 0; invert++) begin
          bit match;
          match = 1'b1;
          for (int cycle = delay; cycle < cycles && match; cycle++) begin
            match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ 1'(invert));
          end
          if (match) begin
            found = delay;
            found_invert = invert;
          end
        end
      end
      if (found == lengths[chain] && found_invert == inverts[chain]) begin
        $display("shift: chain %0d shifts through %0d flops, %0s, %0d bits checked", chain, found,
                 found_invert ? "inverting" : "not inverting", cycles - found);
      end else if (found < 0) begin
        $display("shift: chain %0d never repeats its input (traced %0d flops)", chain, lengths[chain]);
        failures++;
      end else begin
        $display("shift: chain %0d shifts through %0d flops, %0s, but the trace gives %0d, %0s", chain, found,
                 found_invert ? "inverting" : "not inverting", lengths[chain],
                 inverts[chain] ? "inverting" : "not inverting");
        failures++;
      end
    end

    if (failures > 0) begin
      $display("shift: FAIL %0d of %0d chains wrong", failures, CHAINS);
    end else begin
      $display("shift: PASS %0d chains shift as traced, longest %0d flops", CHAINS, longest);
    end
    $finish;
  end

endmodule
