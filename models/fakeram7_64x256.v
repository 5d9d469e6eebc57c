// Behavioural model of the fakeram7_64x256 single-port SRAM.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [255:0] wd_in,
  input      [5:0]   addr_in,
  input              we_in,
  input              ce_in,
  input              clk
);

  reg [255:0] mem [0:63];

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
        mem[addr_in] <= {256{1'bx}};
      if (we_in !== 1'b1)
        rd_out <= {256{1'bx}};
    end
  end

endmodule
