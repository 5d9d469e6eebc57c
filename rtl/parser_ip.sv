// IPv4 (with options) and IPv6 base header decode.
module parser_ip #(
  parameter int FIRST = 0,
  parameter int LAST = 0,
  parameter int LOW = 0
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0][7:0]   win,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]          base,
  input  logic [LAST:FIRST]   select,        // one-hot base / 4
  input  logic signed [8:0]   room,
  input  logic                recog_v4,
  input  logic                recog_v6,
  input  logic                len_long,
  output logic [7:0]          hdr_end,
  output logic signed [8:0]   room_out,
  output logic                found,
  output logic                over,
  output logic                tcp,
  output logic                udp
);

  logic [7:0]  first_byte;
  logic [7:0]  next_header;
  logic [7:0]  protocol;
  logic [7:0]  fragment_low;
  logic        fragment;
  logic [7:0]  hdr_len;
  logic [7:0]  l4_type;
  logic        recog;
  logic        valid;
  logic        field_in;
  logic        fits;

  // VERSION, NEXT HEADER AND PROTOCOL BYTES
  always_comb begin
    first_byte = '0;
    next_header = '0;
    protocol = '0;
    fragment_low = '0;
    for (int q = FIRST; q <= LAST; q++) begin
      first_byte = first_byte | ({8{select[q]}} & win[4 * q + LOW]);
      next_header = next_header | ({8{select[q]}} & win[4 * q + LOW + 6]);
      protocol = protocol | ({8{select[q]}} & win[4 * q + LOW + 9]);
      fragment_low = fragment_low | ({8{select[q]}} & win[4 * q + LOW + 7]);
    end
  end

  // LENGTH
  assign recog = recog_v4 | recog_v6;
  assign valid = recog_v4 ? (first_byte[7:4] == 4'd4) & (first_byte[3:0] >= 4'd5) : (first_byte[7:4] == 4'd6);
  assign hdr_len = recog_v4 ? {2'b00, first_byte[3:0], 2'b00} : 8'd40;
  assign hdr_end = base + hdr_len;
  assign room_out = room - $signed({1'b0, hdr_len});

  assign field_in = room >= 9'sd1;
  assign fits = ~room_out[8];
  assign found = recog & field_in & valid & fits;
  assign over = recog & len_long & (~field_in | (valid & ~fits));

  // TRANSPORT TYPE
  // A later IPv4 fragment carries no transport header, so its protocol is
  // not followed. Byte 6 holds the flags and the offset's top five bits.
  assign fragment = recog_v4 & ((next_header[4:0] != 5'd0) | (fragment_low != 8'd0));
  assign l4_type = fragment ? 8'd0 : recog_v4 ? protocol : next_header;
  assign tcp = l4_type == 8'd6;
  assign udp = l4_type == 8'd17;

endmodule
