// Reset synchronizer with synchronous assertion and release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= !rst_n_in;
    stage2 <= stage1;
  end

  // In test mode the reset port drives the domain directly, so that the
  // tester controls it during shift and capture.
  assign rst = scan_mode ? !rst_n_in : stage2;

endmodule
