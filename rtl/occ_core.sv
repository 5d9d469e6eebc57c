// On-chip clock controller for the core clock domain.
module occ_core (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  output logic domain_clk
);

  // CAPTURE SEQUENCE
  // These flops run on the functional clock in every mode and stay out of
  // the scan chains.
  logic       scan_en_sync;
  logic       scan_en_seen;
  logic       capture_start;
  logic [1:0] pulses_left;
  logic       pulse_busy;

  sync_bit u_sync_scan_en (
    .clk (func_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  always_ff @(posedge func_clk) begin
    scan_en_seen <= scan_en_sync;
  end

  assign capture_start = scan_en_seen && !scan_en_sync;

  always_ff @(posedge func_clk) begin
    if (!scan_mode)
      pulses_left <= '0;
    else if (capture_start)
      pulses_left <= 2'd2;
    else if (pulse_busy)
      pulses_left <= pulses_left - 2'd1;
  end

  assign pulse_busy = pulses_left != '0;

  // BRANCH SELECTS
  // The functional select follows scan_mode through a synchronizer and
  // changes only on a falling edge, so the functional branch is never cut
  // mid-pulse when the mode changes. The pulse gate opens only in capture,
  // and the scan gate only in shift once the other two branches are closed,
  // so no two branches overlap.
  logic scan_mode_sync;
  logic func_select;
  logic pulse_enable;
  logic scan_enable;

  sync_bit u_sync_scan_mode (
    .clk (func_clk),
    .d   (scan_mode),
    .q   (scan_mode_sync)
  );

  always_ff @(negedge func_clk) begin
    func_select <= !scan_mode_sync;
  end

  assign pulse_enable = pulse_busy && scan_mode && !scan_en;
  assign scan_enable = !pulse_busy && !func_select && scan_mode && scan_en;

  // CLOCK PATH
  logic pulse_clk;
  logic scan_gated_clk;

  ICGx2_ASAP7_75t_SL u_pulse_gate (
    .CLK  (func_clk),
    .ENA  (pulse_enable),
    .SE   (1'b0),
    .GCLK (pulse_clk)
  );

  ICGx2_ASAP7_75t_SL u_scan_gate (
    .CLK  (scan_clk),
    .ENA  (scan_enable),
    .SE   (1'b0),
    .GCLK (scan_gated_clk)
  );

  // The functional clock passes one AND-OR level and no gate, because the
  // insertion budget has no room for more.
  AO211x2_ASAP7_75t_SL u_clock_out (
    .A1 (func_clk),
    .A2 (func_select),
    .B  (scan_gated_clk),
    .C  (pulse_clk),
    .Y  (domain_clk)
  );

endmodule
