// TCP and UDP header decode.
module parser_l4 #(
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
  input  logic                recog_tcp,
  input  logic                recog_udp,
  input  logic                len_long,
  output logic [7:0]          hdr_end,
  output logic signed [8:0]   room_out,
  output logic                found,
  output logic                over,
  output logic [15:0]         dst_port
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  offset_byte;                  // low nibble is reserved
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  data_offset;
  logic [7:0]  hdr_len;
  logic        recog;
  logic        valid;
  logic        field_in;
  logic        fits;

  // DESTINATION PORT AND DATA OFFSET BYTES
  always_comb begin
    offset_byte = '0;
    dst_port = '0;
    for (int q = FIRST; q <= LAST; q++) begin
      dst_port = dst_port | ({16{select[q]}} & {win[4 * q + LOW + 2], win[4 * q + LOW + 3]});
      offset_byte = offset_byte | ({8{select[q]}} & win[4 * q + LOW + 12]);
    end
  end

  assign data_offset = offset_byte[7:4];

  // LENGTH
  assign recog = recog_tcp | recog_udp;
  assign valid = recog_udp | (data_offset >= 4'd5);
  assign hdr_len = recog_tcp ? {2'b00, data_offset, 2'b00} : 8'd8;
  assign hdr_end = base + hdr_len;
  assign room_out = room - $signed({1'b0, hdr_len});

  assign field_in = recog_udp | (room >= 9'sd13);
  assign fits = ~room_out[8];
  assign found = recog & field_in & valid & fits;
  assign over = recog & len_long & (~field_in | (valid & ~fits));

endmodule
