`timescale 1ps/1fs

module occ_tb;

  // CLOCKS
  localparam realtime RX_HALF = 640.0;
  localparam realtime CORE_HALF = 470.588;
  localparam realtime CFG_HALF = 941.176;
  localparam realtime SCAN_HALF = 5000.0;
  localparam int CAPTURES = 6;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rx_domain;
  logic core_domain;
  logic cfg_domain;

  always #(RX_HALF) rx_clk = !rx_clk;
  always #(CORE_HALF) core_clk = !core_clk;
  always #(CFG_HALF) cfg_clk = !cfg_clk;

  occ_rx u_occ_rx (
    .func_clk   (rx_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .domain_clk (rx_domain)
  );

  occ_core u_occ_core (
    .func_clk   (core_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .domain_clk (core_domain)
  );

  cfg_clock_ctrl u_cfg_clock_ctrl (
    .func_clk   (cfg_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .domain_clk (cfg_domain)
  );

  // EVENT LOG
  always @(rx_domain) $display("EVENT %0.3f occ_rx %b", $realtime, rx_domain);
  always @(core_domain) $display("EVENT %0.3f occ_core %b", $realtime, core_domain);
  always @(cfg_domain) $display("EVENT %0.3f cfg_clock_ctrl %b", $realtime, cfg_domain);
  always @(scan_en) $display("EVENT %0.3f scan_en %b", $realtime, scan_en);
  always @(scan_mode) $display("EVENT %0.3f scan_mode %b", $realtime, scan_mode);
  always @(scan_clk) $display("EVENT %0.3f scan_clk %b", $realtime, scan_clk);

  task automatic shift_cycles(input int count);
    repeat (count) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
  endtask

  // TEST SEQUENCE
  // Every scan_en change and every scan_mode change lands at a random phase
  // of the functional clocks. scan_clk is held low while scan_en changes,
  // and scan_en waits 10 ns after a scan_mode change, which is more than
  // the four cycles of cfg_clk that the controllers need to switch.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Controller flops are unknown until the functional clocks have run
    #10000.0;
    $display("READY %0.3f", $realtime);

    #(10000.0 + $urandom_range(0, 3000));
    scan_mode = 1'b1;
    #(10000.0 + $urandom_range(0, 3000));
    scan_en = 1'b1;
    shift_cycles(4);

    for (int i = 0; i < CAPTURES; i++) begin
      #(2000.0 + $urandom_range(0, 3000));
      scan_en = 1'b0;
      #(20000.0 + $urandom_range(0, 3000));
      scan_en = 1'b1;
      #(2000.0 + $urandom_range(0, 3000));
      shift_cycles(3);
    end

    #(3000.0 + $urandom_range(0, 3000));
    scan_mode = 1'b0;
    #(10000.0 + $urandom_range(0, 3000));
    scan_en = 1'b0;
    #20000.0;
    $display("END %0.3f", $realtime);
    $finish;
  end

endmodule
