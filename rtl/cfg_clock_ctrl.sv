// Clock switch for the register file domain.
module cfg_clock_ctrl (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  output logic domain_clk
);

  // SELECTS
  // The functional select follows scan_mode through a synchronizer and
  // changes only on a falling edge, so the functional branch is never cut
  // mid-pulse. The scan branch is a plain AND with scan_en, which stops the
  // domain in capture so that it keeps its shifted state. A gate cell with a
  // constant enable is avoided here, because timing analysis passes no clock
  // through it in shift. The tester holds scan_clk low while scan_en changes.
  logic scan_mode_sync;
  logic func_select;
  logic scan_select;

  sync_bit u_sync_scan_mode (
    .clk (func_clk),
    .d   (scan_mode),
    .q   (scan_mode_sync)
  );

  always_ff @(negedge func_clk) begin
    func_select <= !scan_mode_sync;
  end

  assign scan_select = !func_select && scan_mode && scan_en;

  // CLOCK PATH
  AO22x2_ASAP7_75t_SL u_clock_out (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_select),
    .Y  (domain_clk)
  );

endmodule
