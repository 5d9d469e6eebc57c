// Behavioural model of the fakeram_256x64 single-port SRAM.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [63:0] wd_in,
  input      [7:0]  addr_in,
  input             we_in,
  input             ce_in,
  input             clk
);

  reg [63:0] mem [0:255];

  // ACCESS
  // A write leaves rd_out as it was. Unknown controls corrupt the addressed
  // word and the output.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1)
      mem[addr_in] <= wd_in;
    else if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= mem[addr_in];
    else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0)
        mem[addr_in] <= {64{1'bx}};
      if (we_in !== 1'b1)
        rd_out <= {64{1'bx}};
    end
  end

endmodule
