// Six-stage header parser reading the packet window from the beat taps.
module hdr_parser
  import hse_pkg::*;
#(
  parameter int WINDOW_BYTES = HDR_WINDOW_BYTES
) (
  input  logic                    clk,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:1][DATA_W-1:0]  tap_data,     // beat 0 in tap s during stage s
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]              len_limit,    // min(len, window), cycle 2
  input  logic                    len_long,     // len > window, cycle 2

  // RESULTS, cycle 8
  output logic [7:0]              l2_end,
  output logic [7:0]              l3_end,
  output logic [7:0]              l4_end,
  output logic [7:0]              vx_end,
  output logic [7:0]              in_l2_end,
  output logic [7:0]              in_l3_end,
  output logic [7:0]              in_l4_end,
  output logic                    l2_ok,
  output logic                    l3_ok,
  output logic                    l4_ok,
  output logic                    vx_ok,
  output logic                    in_l2_ok,
  output logic                    in_l3_ok,
  output logic                    in_l4_ok,
  output logic                    beyond
);

  localparam logic [15:0] VXLAN_PORT = 16'd4789;

  // WINDOW AS SEEN BY EACH STAGE
  // Stage s finds beat b of the packet in tap s - b. Bytes past the window
  // read as zero, and the length tests keep them out of every result.
  wire [6:1][255:0][7:0] win;

  for (genvar s = 1; s <= 6; s++) begin : g_stage
    for (genvar i = 0; i < 256; i++) begin : g_byte
      if (i < WINDOW_BYTES && s - i / 64 >= 1) begin : g_tap
        assign win[s][i] = tap_data[s - i / 64][8 * (i % 64) +: 8];
      end else begin : g_zero
        assign win[s][i] = 8'd0;
      end
    end
  end

  // STAGE 1: OUTER ETHERNET
  logic [7:0]         eth_end;
  logic signed [8:0]  eth_room;
  logic               eth_found;
  logic               eth_over;
  logic               eth_ipv4;
  logic               eth_ipv6;

  logic [7:0]         s1_l2_end;
  logic               s1_l2_ok;
  logic signed [8:0]  s1_room;
  logic               s1_ipv4;
  logic               s1_ipv6;
  logic               s1_long;
  logic               s1_over;
  logic [5:3]         s1_select;

  parser_eth #(.FIRST(0), .LAST(0), .LOW(0)) outer_eth (
    .win       (win[1]),
    .base      (8'd0),
    .select    (1'b1),
    .room      ($signed({1'b0, len_limit})),
    .recog     (1'b1),
    .len_long  (len_long),
    .hdr_end   (eth_end),
    .room_out  (eth_room),
    .found     (eth_found),
    .over      (eth_over),
    .ipv4      (eth_ipv4),
    .ipv6      (eth_ipv6)
  );

  always_ff @(posedge clk) begin
    s1_l2_end <= eth_end;
    s1_l2_ok <= eth_found;
    s1_room <= eth_room;
    s1_ipv4 <= eth_ipv4;
    s1_ipv6 <= eth_ipv6;
    s1_long <= len_long;
    s1_over <= eth_over;
    for (int q = 3; q <= 5; q++) begin
      s1_select[q] <= eth_end[7:2] == 6'(q);
    end
  end

  // STAGE 2: OUTER IP
  logic [7:0]         ip_end;
  logic signed [8:0]  ip_room;
  logic               ip_found;
  logic               ip_over;
  logic               ip_tcp;
  logic               ip_udp;

  logic [7:0]         s2_l2_end;
  logic               s2_l2_ok;
  logic [7:0]         s2_l3_end;
  logic [20:8]        s2_select;               // one-hot s2_l3_end / 4
  logic               s2_l3_ok;
  logic signed [8:0]  s2_room;
  logic               s2_tcp;
  logic               s2_udp;
  logic               s2_long;
  logic               s2_over;

  parser_ip #(.FIRST(3), .LAST(5), .LOW(2)) outer_ip (
    .win       (win[2]),
    .base      (s1_l2_end),
    .select    (s1_select),
    .room      (s1_room),
    .recog_v4  (s1_l2_ok & s1_ipv4),
    .recog_v6  (s1_l2_ok & s1_ipv6),
    .len_long  (s1_long),
    .hdr_end   (ip_end),
    .room_out  (ip_room),
    .found     (ip_found),
    .over      (ip_over),
    .tcp       (ip_tcp),
    .udp       (ip_udp)
  );

  always_ff @(posedge clk) begin
    s2_l2_end <= s1_l2_end;
    s2_l2_ok <= s1_l2_ok;
    s2_l3_end <= ip_end;
    for (int q = 8; q <= 20; q++) begin
      s2_select[q] <= ip_end[7:2] == 6'(q);
    end
    s2_l3_ok <= ip_found;
    s2_room <= ip_room;
    s2_tcp <= ip_tcp;
    s2_udp <= ip_udp;
    s2_long <= s1_long;
    s2_over <= s1_over | ip_over;
  end

  // STAGE 3: OUTER TCP OR UDP, AND VXLAN
  // The VXLAN header follows an 8-byte UDP header, so its end and room are
  // taken from the L3 end in parallel with the L4 decode.
  logic [7:0]         tp_end;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [8:0]  tp_room;                 // VXLAN room is taken from L3
  /* verilator lint_on UNUSEDSIGNAL */
  logic               tp_found;
  logic               tp_over;
  logic [15:0]        tp_port;
  logic signed [8:0]  vx_room;
  logic               vx_recog;
  logic               vx_found;
  logic               vx_over;

  logic [7:0]         s3_l2_end;
  logic               s3_l2_ok;
  logic [7:0]         s3_l3_end;
  logic               s3_l3_ok;
  logic [7:0]         s3_l4_end;
  logic               s3_l4_ok;
  logic [7:0]         s3_vx_end;
  logic               s3_vx_ok;
  logic [24:12]       s3_select;
  logic signed [8:0]  s3_room;
  logic               s3_long;
  logic               s3_over;

  parser_l4 #(.FIRST(8), .LAST(20), .LOW(2)) outer_l4 (
    .win        (win[3]),
    .base       (s2_l3_end),
    .select     (s2_select),
    .room       (s2_room),
    .recog_tcp  (s2_l3_ok & s2_tcp),
    .recog_udp  (s2_l3_ok & s2_udp),
    .len_long   (s2_long),
    .hdr_end    (tp_end),
    .room_out   (tp_room),
    .found      (tp_found),
    .over       (tp_over),
    .dst_port   (tp_port)
  );

  assign vx_room = s2_room - 9'sd16;
  assign vx_recog = tp_found & s2_udp & (tp_port == VXLAN_PORT);
  assign vx_found = vx_recog & ~vx_room[8];
  assign vx_over = vx_recog & s2_long & vx_room[8];

  always_ff @(posedge clk) begin
    s3_l2_end <= s2_l2_end;
    s3_l2_ok <= s2_l2_ok;
    s3_l3_end <= s2_l3_end;
    s3_l3_ok <= s2_l3_ok;
    s3_l4_end <= tp_end;
    s3_l4_ok <= tp_found;
    s3_vx_end <= s2_l3_end + 8'd16;
    s3_select <= s2_select;                   // 16 bytes on is four positions up
    s3_vx_ok <= vx_found;
    s3_room <= vx_room;
    s3_long <= s2_long;
    s3_over <= s2_over | tp_over | vx_over;
  end

  // STAGE 4: INNER ETHERNET
  logic [7:0]         ieth_end;
  logic signed [8:0]  ieth_room;
  logic               ieth_found;
  logic               ieth_over;
  logic               ieth_ipv4;
  logic               ieth_ipv6;

  logic [7:0]         s4_l2_end;
  logic               s4_l2_ok;
  logic [7:0]         s4_l3_end;
  logic               s4_l3_ok;
  logic [7:0]         s4_l4_end;
  logic               s4_l4_ok;
  logic [7:0]         s4_vx_end;
  logic               s4_vx_ok;
  logic [7:0]         s4_in_l2_end;
  logic               s4_in_l2_ok;
  logic signed [8:0]  s4_room;
  logic               s4_ipv4;
  logic               s4_ipv6;
  logic               s4_long;
  logic               s4_over;

  parser_eth #(.FIRST(12), .LAST(24), .LOW(2)) inner_eth (
    .win       (win[4]),
    .base      (s3_vx_end),
    .select    (s3_select),
    .room      (s3_room),
    .recog     (s3_vx_ok),
    .len_long  (s3_long),
    .hdr_end   (ieth_end),
    .room_out  (ieth_room),
    .found     (ieth_found),
    .over      (ieth_over),
    .ipv4      (ieth_ipv4),
    .ipv6      (ieth_ipv6)
  );

  always_ff @(posedge clk) begin
    s4_l2_end <= s3_l2_end;
    s4_l2_ok <= s3_l2_ok;
    s4_l3_end <= s3_l3_end;
    s4_l3_ok <= s3_l3_ok;
    s4_l4_end <= s3_l4_end;
    s4_l4_ok <= s3_l4_ok;
    s4_vx_end <= s3_vx_end;
    s4_vx_ok <= s3_vx_ok;
    s4_in_l2_end <= ieth_end;
    s4_in_l2_ok <= ieth_found;
    s4_room <= ieth_room;
    s4_ipv4 <= ieth_ipv4;
    s4_ipv6 <= ieth_ipv6;
    s4_long <= s3_long;
    s4_over <= s3_over | ieth_over;
  end

  // STAGE 5: INNER IP
  logic [7:0]         iip_end;
  logic signed [8:0]  iip_room;
  logic               iip_found;
  logic               iip_over;
  logic               iip_tcp;
  logic               iip_udp;

  logic [7:0]         s5_l2_end;
  logic               s5_l2_ok;
  logic [7:0]         s5_l3_end;
  logic               s5_l3_ok;
  logic [7:0]         s5_l4_end;
  logic               s5_l4_ok;
  logic [7:0]         s5_vx_end;
  logic               s5_vx_ok;
  logic [7:0]         s5_in_l2_end;
  logic               s5_in_l2_ok;
  logic [7:0]         s5_in_l3_end;
  logic               s5_in_l3_ok;
  logic signed [8:0]  s5_room;
  logic               s5_tcp;
  logic               s5_udp;
  logic               s5_long;
  logic               s5_over;

  logic [30:16]       in_l2_select;

  always_comb begin
    for (int q = 16; q <= 30; q++) begin
      in_l2_select[q] = s4_in_l2_end[7:2] == 6'(q);
    end
  end

  parser_ip #(.FIRST(16), .LAST(30), .LOW(0)) inner_ip (
    .win       (win[5]),
    .base      (s4_in_l2_end),
    .select    (in_l2_select),
    .room      (s4_room),
    .recog_v4  (s4_in_l2_ok & s4_ipv4),
    .recog_v6  (s4_in_l2_ok & s4_ipv6),
    .len_long  (s4_long),
    .hdr_end   (iip_end),
    .room_out  (iip_room),
    .found     (iip_found),
    .over      (iip_over),
    .tcp       (iip_tcp),
    .udp       (iip_udp)
  );

  always_ff @(posedge clk) begin
    s5_l2_end <= s4_l2_end;
    s5_l2_ok <= s4_l2_ok;
    s5_l3_end <= s4_l3_end;
    s5_l3_ok <= s4_l3_ok;
    s5_l4_end <= s4_l4_end;
    s5_l4_ok <= s4_l4_ok;
    s5_vx_end <= s4_vx_end;
    s5_vx_ok <= s4_vx_ok;
    s5_in_l2_end <= s4_in_l2_end;
    s5_in_l2_ok <= s4_in_l2_ok;
    s5_in_l3_end <= iip_end;
    s5_in_l3_ok <= iip_found;
    s5_room <= iip_room;
    s5_tcp <= iip_tcp;
    s5_udp <= iip_udp;
    s5_long <= s4_long;
    s5_over <= s4_over | iip_over;
  end

  // STAGE 6: INNER TCP OR UDP
  logic [7:0]         itp_end;
  logic               itp_found;
  logic               itp_over;

  // Room after the last header and the inner port are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [8:0]  itp_room;
  logic [15:0]        itp_port;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [45:21]       in_l3_select;

  always_comb begin
    for (int q = 21; q <= 45; q++) begin
      in_l3_select[q] = s5_in_l3_end[7:2] == 6'(q);
    end
  end

  parser_l4 #(.FIRST(21), .LAST(45), .LOW(0)) inner_l4 (
    .win        (win[6]),
    .base       (s5_in_l3_end),
    .select     (in_l3_select),
    .room       (s5_room),
    .recog_tcp  (s5_in_l3_ok & s5_tcp),
    .recog_udp  (s5_in_l3_ok & s5_udp),
    .len_long   (s5_long),
    .hdr_end    (itp_end),
    .room_out   (itp_room),
    .found      (itp_found),
    .over       (itp_over),
    .dst_port   (itp_port)
  );

  always_ff @(posedge clk) begin
    l2_end <= s5_l2_end;
    l2_ok <= s5_l2_ok;
    l3_end <= s5_l3_end;
    l3_ok <= s5_l3_ok;
    l4_end <= s5_l4_end;
    l4_ok <= s5_l4_ok;
    vx_end <= s5_vx_end;
    vx_ok <= s5_vx_ok;
    in_l2_end <= s5_in_l2_end;
    in_l2_ok <= s5_in_l2_ok;
    in_l3_end <= s5_in_l3_end;
    in_l3_ok <= s5_in_l3_ok;
    in_l4_end <= itp_end;
    in_l4_ok <= itp_found;
    beyond <= s5_over | itp_over;
  end

endmodule
