// Shift testbench that pushes a random pattern through every scan chain.
`timescale 1ns / 1ps

module shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 256;
  localparam int CYCLES = MAX_LENGTH + MARGIN;

  // PORTS
  logic        rx_clk = 0;
  logic        core_clk = 0;
  logic        cfg_clk = 0;
  logic        scan_clk = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  kithara_hse dut (
    .rx_clk     (rx_clk),
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .rx_rst_n   (1'b1),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // FUNCTIONAL CLOCKS
  // The controllers clear their pulse counters outside scan_mode and switch
  // their domains to scan_clk through synchronizers on the functional clocks,
  // so those clocks run for a few cycles before shifting and stop after.
  task automatic run_functional(int count);
    repeat (count) begin
      #1 {rx_clk, core_clk, cfg_clk} = 3'b111;
      #1 {rx_clk, core_clk, cfg_clk} = 3'b000;
    end
  endtask

  // SHIFT
  // sent[c][t] is applied before rising edge t and seen[c][t] is sampled just
  // before it, so a chain of n flops gives seen[t + n] = sent[t] ^ parity.
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  function automatic bit follows(int chain, int delay, bit parity, int from);
    for (int t = from; t < CYCLES; t++)
      if (seen[chain][t] != (sent[chain][t - delay] ^ parity))
        return 0;
    return 1;
  endfunction

  int failures = 0;

  initial begin
    run_functional(8);
    scan_mode = 1;
    scan_en = 1;
    run_functional(8);
    #5;

    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][t] = 1'($urandom);
        scan_in[c] = sent[c][t];
      end
      #5;
      for (int c = 0; c < CHAINS; c++)
        seen[c][t] = scan_out[c];
      scan_clk = 1;
      #5 scan_clk = 0;
    end

    // CHECK
    // A chain that misses its listed length and parity is searched for the
    // length it has, over the last half of the margin.
    for (int c = 0; c < CHAINS; c++) begin
      if (follows(c, LENGTH[c], PARITY[c], LENGTH[c])) begin
        $display("chain %0d: %0d flops, parity %0d, as listed", c, LENGTH[c], PARITY[c]);
        continue;
      end
      failures++;
      begin
        int found = -1;
        bit found_parity;
        for (int delay = 1; delay <= CYCLES - MARGIN / 2 && found < 0; delay++)
          for (int p = 0; p < 2 && found < 0; p++)
            if (follows(c, delay, 1'(p), CYCLES - MARGIN / 2)) begin
              found = delay;
              found_parity = 1'(p);
            end
        if (found < 0)
          $display("chain %0d: listed %0d flops, parity %0d; scan_out does not follow scan_in",
                   c, LENGTH[c], PARITY[c]);
        else
          $display("chain %0d: listed %0d flops, parity %0d; measured %0d flops, parity %0d",
                   c, LENGTH[c], PARITY[c], found, found_parity);
      end
    end

    if (failures) begin
      $display("FAIL scan shift: %0d of %0d chains wrong", failures, CHAINS);
      $fatal(1);
    end
    $display("PASS scan shift: %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
