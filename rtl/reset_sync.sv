// Reset synchronizer with synchronous assertion and release.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              scan_mode,
  output logic              rst_next,         // rst one cycle ahead, for port flops
  output logic [COPIES-1:0] rst               // one copy per unit
);

  logic              stage1;
  logic              stage2;
  logic [COPIES-1:0] copy;

  always_ff @(posedge clk) begin
    stage1 <= !rst_n_in;
    stage2 <= stage1;
  end

  // FAN-OUT STAGE
  // Each unit gets its own copy, so no reset net spans the block. The keep
  // stops synthesis from merging the equal copies back into one flop.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      copy[i] <= stage2;
    end
  end

  // In test mode the reset port drives the domain directly, so that the
  // tester controls it during shift and capture.
  assign rst_next = scan_mode ? !rst_n_in : stage2;
  assign rst = scan_mode ? {COPIES{!rst_n_in}} : copy;

endmodule
