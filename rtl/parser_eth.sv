// Ethernet header decode with up to two VLAN tags.
module parser_eth #(
  parameter int FIRST = 0,                   // lowest possible base / 4
  parameter int LAST = 0,                    // highest possible base / 4
  parameter int LOW = 0                      // base mod 4
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0][7:0]   win,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]          base,
  input  logic [LAST:FIRST]   select,        // one-hot base / 4
  input  logic signed [8:0]   room,          // bytes of the packet from base on
  input  logic                recog,
  input  logic                len_long,
  output logic [7:0]          hdr_end,
  output logic signed [8:0]   room_out,
  output logic                found,
  output logic                over,
  output logic                ipv4,
  output logic                ipv6
);

  logic [15:0]  type0;
  logic [15:0]  type1;
  logic [15:0]  type2;
  logic [15:0]  ether_type;
  logic         tag0;
  logic         tag1;
  logic         fit0;
  logic         fit1;
  logic         fit2;

  // TYPE FIELDS AT 12, 16 AND 20
  always_comb begin
    type0 = '0;
    type1 = '0;
    type2 = '0;
    for (int q = FIRST; q <= LAST; q++) begin
      type0 = type0 | ({16{select[q]}} & {win[4 * q + LOW + 12], win[4 * q + LOW + 13]});
      type1 = type1 | ({16{select[q]}} & {win[4 * q + LOW + 16], win[4 * q + LOW + 17]});
      type2 = type2 | ({16{select[q]}} & {win[4 * q + LOW + 20], win[4 * q + LOW + 21]});
    end
  end

  assign tag0 = (type0 == 16'h8100) | (type0 == 16'h88A8);
  assign tag1 = (type1 == 16'h8100) | (type1 == 16'h88A8);

  // END AND FIT
  // Each fit test also proves that the type fields it used lie inside the
  // packet, so bytes past the end never reach the flags.
  assign fit0 = ~tag0 & (room >= 9'sd14);
  assign fit1 = tag0 & ~tag1 & (room >= 9'sd18);
  assign fit2 = tag0 & tag1 & (room >= 9'sd22);

  always_comb begin
    if (!tag0) begin
      hdr_end = base + 8'd14;
      room_out = room - 9'sd14;
      ether_type = type0;
    end else if (!tag1) begin
      hdr_end = base + 8'd18;
      room_out = room - 9'sd18;
      ether_type = type1;
    end else begin
      hdr_end = base + 8'd22;
      room_out = room - 9'sd22;
      ether_type = type2;
    end
  end

  assign found = recog & (fit0 | fit1 | fit2);
  assign over = recog & len_long & ~(fit0 | fit1 | fit2);
  assign ipv4 = ether_type == 16'h0800;
  assign ipv6 = ether_type == 16'h86DD;

endmodule
