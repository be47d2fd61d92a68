// Four-state output check

`timescale 1ns/1ps

module fourstate_tb;

  import sf_pkg::*;

  localparam int CONTROLS = 9;
  localparam int WATCHDOG_CYCLES = 5000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req0_valid = 1'b0;
  logic [63:0] req0_flit = '0;
  logic req1_valid = 1'b0;
  logic [63:0] req1_flit = '0;
  logic probe0_credit = 1'b0;
  logic probe1_credit = 1'b0;
  logic ha_credit = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;

  wire req0_credit;
  wire req0_rsp_credit;
  wire req1_credit;
  wire req1_rsp_credit;
  wire probe0_valid;
  wire [79:0] probe0_flit;
  wire probe1_valid;
  wire [79:0] probe1_flit;
  wire ha_valid;
  wire [63:0] ha_flit;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [TOP_SCAN_CHAINS-1:0] scan_out;

  snoop_filter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .req0_valid     (req0_valid),
    .req0_flit      (req0_flit),
    .req0_credit    (req0_credit),
    .req0_rsp_credit(req0_rsp_credit),
    .req1_valid     (req1_valid),
    .req1_flit      (req1_flit),
    .req1_credit    (req1_credit),
    .req1_rsp_credit(req1_rsp_credit),
    .probe0_valid   (probe0_valid),
    .probe0_flit    (probe0_flit),
    .probe0_credit  (probe0_credit),
    .probe1_valid   (probe1_valid),
    .probe1_flit    (probe1_flit),
    .probe1_credit  (probe1_credit),
    .ha_valid       (ha_valid),
    .ha_flit        (ha_flit),
    .ha_credit      (ha_credit),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs
  // The last two are in the pclk domain.
  logic controls [CONTROLS];
  string names [CONTROLS] = '{"req0_credit", "req0_rsp_credit", "req1_credit", "req1_rsp_credit",
                              "probe0_valid", "probe1_valid", "ha_valid", "apb_pready", "apb_pslverr"};
  assign controls[0] = req0_credit;
  assign controls[1] = req0_rsp_credit;
  assign controls[2] = req1_credit;
  assign controls[3] = req1_rsp_credit;
  assign controls[4] = probe0_valid;
  assign controls[5] = probe1_valid;
  assign controls[6] = ha_valid;
  assign controls[7] = apb_pready;
  assign controls[8] = apb_pslverr;

  // Clocks
  always #0.5555 clk = ~clk;
  always #5.0 pclk = ~pclk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Find the edge at which each domain's reset takes effect
  // The slices take the core reset one cycle after the top, so the clk outputs are
  // judged from the first edge at which the slices' copy is low.
  bit clk_armed = 1'b0;
  bit pclk_armed = 1'b0;
  always @(posedge clk) begin
    if (!clk_armed && dut.slice_rst_n === 1'b0) begin
      clk_armed <= 1'b1;
      $display("fourstate: clk reset in effect at cycle %0d", cycle);
    end
  end
  always @(posedge pclk) begin
    if (!pclk_armed && dut.apb_rst_n === 1'b0) begin
      pclk_armed <= 1'b1;
      $display("fourstate: pclk reset in effect at %0.3f ns", $realtime);
    end
  end

  // Sample every control output in the middle of each clock phase
  int samples = 0;
  int unknowns = 0;
  task automatic sample(input string clock);
    for (int index = 0; index < CONTROLS; index++) begin
      if (index >= CONTROLS - 2 ? !pclk_armed : !clk_armed) begin
        continue;
      end
      samples++;
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("fourstate: %s is %b at %0.3f ns (%s cycle %0d)", names[index], controls[index], $realtime,
                   clock, cycle);
        end
      end
    end
  endtask
  always @(negedge clk) sample("clk");
  always @(negedge pclk) sample("pclk");

  // Count what comes out
  int request_credits[2] = '{0, 0};
  int probes = 0;
  int results = 0;
  always @(posedge clk) begin
    if (clk_armed) begin
      request_credits[0] += (req0_credit === 1'b1);
      request_credits[1] += (req1_credit === 1'b1);
      probes += (probe0_valid === 1'b1) + (probe1_valid === 1'b1);
      results += (ha_valid === 1'b1);
    end
  end

  // APB access, zero wait states
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Send one request on a link when it holds a credit
  int sent[2] = '{0, 0};
  task automatic send(input int link, input logic [2:0] opcode, input logic [2:0] core,
                      input logic [7:0] txn, input logic [LINE_W-1:0] line);
    while (request_credits[link] <= sent[link]) @(negedge clk);
    @(negedge clk);
    if (link == 0) begin
      req0_valid = 1'b1;
      req0_flit = {10'b0, line, txn, core, opcode};
    end else begin
      req1_valid = 1'b1;
      req1_flit = {10'b0, line, txn, core, opcode};
    end
    sent[link]++;
    @(negedge clk);
    req0_valid = 1'b0;
    req1_valid = 1'b0;
  endtask

  // Give one credit pulse on each output channel
  task automatic output_credits(input int count);
    repeat (count) begin
      @(negedge clk);
      probe0_credit = 1'b1;
      probe1_credit = 1'b1;
      ha_credit = 1'b1;
      @(negedge clk);
      probe0_credit = 1'b0;
      probe1_credit = 1'b0;
      ha_credit = 1'b0;
    end
  endtask

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("fourstate: %0d requests sent, %0d probes and %0d results seen, %0d samples", sent[0] + sent[1],
             probes, results, samples);
    $display("fourstate: FAIL, run still busy after %0d cycles, %0d unknown samples", WATCHDOG_CYCLES, unknowns);
    $finish;
  end

  // Reset both domains
  initial begin
    fork
      begin
        repeat (10) @(negedge clk);
        if (!clk_armed) begin
          $display("fourstate: FAIL, the clk reset has not taken effect after 10 cycles");
          $finish;
        end
        rst_n = 1'b1;
        $display("fourstate: rst_n released at cycle %0d", cycle);
      end
      begin
        repeat (5) @(negedge pclk);
        if (!pclk_armed) begin
          $display("fourstate: FAIL, the pclk reset has not taken effect after 5 cycles");
          $finish;
        end
        presetn = 1'b1;
        $display("fourstate: presetn released at %0.3f ns", $realtime);
      end
    join

    // Wait for the initial request credits
    wait (request_credits[0] >= REQ_CREDITS && request_credits[1] >= REQ_CREDITS);
    $display("fourstate: initial request credits at cycle %0d", cycle);

    // Feed an unknown request valid for the self-test
    if ($test$plusargs("x_request_valid")) begin
      $display("fourstate: driving req0_valid unknown");
      @(negedge clk);
      req0_valid = 1'bx;
      repeat (20) @(negedge clk);
      req0_valid = 1'b0;
    end

    // Send read misses, then reads of the same lines from other cores
    output_credits(12);
    apb(1'b1, REG_CTRL, 32'h1);
    for (int index = 0; index < 4; index++) begin
      send(0, OP_RDS, 3'd1, 8'(index), 40'h1234500 + 40'(index * 1029));
      send(1, OP_RDU, 3'd2, 8'(16 + index), 40'h5432100 + 40'(index * 517));
    end
    repeat (40) @(negedge clk);
    for (int index = 0; index < 4; index++) begin
      send(1, OP_RDS, 3'd5, 8'(32 + index), 40'h1234500 + 40'(index * 1029));
      send(0, OP_WB, 3'd2, 8'(48 + index), 40'h5432100 + 40'(index * 517));
    end
    apb(1'b0, REG_STATUS, 32'h0);
    apb(1'b0, REG_ERR_CORRECTED, 32'h0);
    apb(1'b1, REG_WAY_MASK, 32'h6);
    repeat (200) @(negedge clk);

    // Give the verdict
    $display("fourstate: %0d requests sent, %0d probes and %0d results seen, %0d samples", sent[0] + sent[1],
             probes, results, samples);
    if (probes == 0 || results == 0) begin
      $display("fourstate: FAIL, the traffic gave no probe or no result");
    end else if (unknowns > 0) begin
      $display("fourstate: FAIL %0d unknown samples of %0d control outputs, limit 0", unknowns, CONTROLS);
    end else begin
      $display("fourstate: PASS 0 unknown samples of %0d control outputs in %0d samples, limit 0", CONTROLS,
               samples);
    end
    $finish;
  end

endmodule
