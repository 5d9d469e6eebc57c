// Two-flop synchronizer for one level signal.
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;                               // may go metastable

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
