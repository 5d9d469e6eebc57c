// Packet templates and the reference split rules for the front-end tests.
package front_tb_pkg;

  typedef byte unsigned bytes_t[$];

  localparam int TEMPLATES = 15;

  // HEADER BUILDERS
  function automatic void put16(ref bytes_t b, input int value);
    b.push_back(8'(value >> 8));
    b.push_back(8'(value));
  endfunction

  function automatic void fill(ref bytes_t b, input int count, input int value);
    for (int i = 0; i < count; i++) begin
      b.push_back(8'(value));
    end
  endfunction

  function automatic void eth(ref bytes_t b, input int ether_type);
    fill(b, 6, 8'h02);
    fill(b, 6, 8'h04);
    put16(b, ether_type);
  endfunction

  function automatic void vlan(ref bytes_t b, input int ether_type);
    put16(b, 16'h0123);
    put16(b, ether_type);
  endfunction

  function automatic void ipv4(ref bytes_t b, input int ihl, input int protocol);
    b.push_back(8'(8'h40 | ihl));
    fill(b, 8, 8'h00);
    b.push_back(8'(protocol));
    fill(b, 10, 8'h11);
    fill(b, (ihl > 5) ? (ihl - 5) * 4 : 0, 8'h01);
  endfunction

  function automatic void ipv6(ref bytes_t b, input int next_header);
    b.push_back(8'h60);
    fill(b, 5, 8'h00);
    b.push_back(8'(next_header));
    b.push_back(8'h40);
    fill(b, 32, 8'h22);
  endfunction

  function automatic void tcp(ref bytes_t b, input int data_offset);
    put16(b, 1234);
    put16(b, 80);
    fill(b, 8, 8'h33);
    b.push_back(8'(data_offset << 4));
    fill(b, 7, 8'h00);
    fill(b, (data_offset > 5) ? (data_offset - 5) * 4 : 0, 8'h01);
  endfunction

  function automatic void udp(ref bytes_t b, input int port);
    put16(b, 5555);
    put16(b, port);
    fill(b, 4, 8'h00);
  endfunction

  function automatic void vxlan(ref bytes_t b);
    b.push_back(8'h08);
    fill(b, 7, 8'h00);
  endfunction

  // TEMPLATES
  // Header ends are written out by hand per template: index 1 to 7 are
  // L2, L3, L4, VXLAN, inner L2, inner L3, inner L4, and 0 means absent.
  function automatic void template_headers(input int t, ref bytes_t b, ref int ends[8]);
    b.delete();
    ends = '{default: 0};
    case (t)
      0: begin
        eth(b, 16'h0800);
        ipv4(b, 5, 6);
        tcp(b, 5);
        ends[1] = 14;
        ends[2] = 34;
        ends[3] = 54;
      end
      1: begin
        eth(b, 16'h88A8);
        vlan(b, 16'h8100);
        vlan(b, 16'h0800);
        ipv4(b, 5, 17);
        udp(b, 53);
        ends[1] = 22;
        ends[2] = 42;
        ends[3] = 50;
      end
      2: begin
        eth(b, 16'h8100);
        vlan(b, 16'h0800);
        ipv4(b, 8, 6);
        tcp(b, 8);
        ends[1] = 18;
        ends[2] = 50;
        ends[3] = 82;
      end
      3: begin
        eth(b, 16'h86DD);
        ipv6(b, 6);
        tcp(b, 5);
        ends[1] = 14;
        ends[2] = 54;
        ends[3] = 74;
      end
      4: begin
        eth(b, 16'h86DD);
        ipv6(b, 17);
        udp(b, 1000);
        ends[1] = 14;
        ends[2] = 54;
        ends[3] = 62;
      end
      5: begin
        eth(b, 16'h0800);
        ipv4(b, 5, 17);
        udp(b, 4789);
        vxlan(b);
        eth(b, 16'h0800);
        ipv4(b, 5, 6);
        tcp(b, 5);
        ends[1] = 14;
        ends[2] = 34;
        ends[3] = 42;
        ends[4] = 50;
        ends[5] = 64;
        ends[6] = 84;
        ends[7] = 104;
      end
      6: begin
        eth(b, 16'h0800);
        ipv4(b, 5, 17);
        udp(b, 4789);
        vxlan(b);
        eth(b, 16'h0800);
        ipv4(b, 15, 6);
        tcp(b, 15);
        ends[1] = 14;
        ends[2] = 34;
        ends[3] = 42;
        ends[4] = 50;
        ends[5] = 64;
        ends[6] = 124;
        ends[7] = 184;
      end
      7: begin
        eth(b, 16'h0806);
        fill(b, 28, 8'h00);
        ends[1] = 14;
      end
      8: begin
        eth(b, 16'h8100);
        vlan(b, 16'h8100);
        vlan(b, 16'h8100);
        vlan(b, 16'h0800);
        ipv4(b, 5, 6);
        ends[1] = 22;
      end
      9: begin
        eth(b, 16'h0800);
        ipv4(b, 5, 17);
        udp(b, 4789);
        vxlan(b);
        eth(b, 16'h8100);
        vlan(b, 16'h86DD);
        ipv6(b, 17);
        udp(b, 7);
        ends[1] = 14;
        ends[2] = 34;
        ends[3] = 42;
        ends[4] = 50;
        ends[5] = 68;
        ends[6] = 108;
        ends[7] = 116;
      end
      10: begin
        eth(b, 16'h88A8);
        vlan(b, 16'h8100);
        vlan(b, 16'h0800);
        ipv4(b, 15, 6);
        tcp(b, 15);
        ends[1] = 22;
        ends[2] = 82;
        ends[3] = 142;
      end
      11: begin
        eth(b, 16'h0800);
        ipv4(b, 5, 1);
        fill(b, 8, 8'h00);
        ends[1] = 14;
        ends[2] = 34;
      end
      12: begin
        eth(b, 16'h0800);
        ipv4(b, 5, 17);
        udp(b, 4789);
        vxlan(b);
        eth(b, 16'h0806);
        fill(b, 28, 8'h00);
        ends[1] = 14;
        ends[2] = 34;
        ends[3] = 42;
        ends[4] = 50;
        ends[5] = 64;
      end
      13: begin
        eth(b, 16'h0800);
        ipv4(b, 3, 6);
        tcp(b, 5);
        ends[1] = 14;
      end
      default: begin
        eth(b, 16'h88A8);
        vlan(b, 16'h8100);
        vlan(b, 16'h0800);
        ipv4(b, 15, 17);
        udp(b, 4789);
        vxlan(b);
        eth(b, 16'h88A8);
        vlan(b, 16'h8100);
        vlan(b, 16'h0800);
        ipv4(b, 15, 6);
        tcp(b, 15);
        ends[1] = 22;
        ends[2] = 82;
        ends[3] = 90;
        ends[4] = 98;
        ends[5] = 120;
        ends[6] = 180;
        ends[7] = 240;
      end
    endcase
  endfunction

  // REFERENCE RESULTS
  // A header is found when every header before it was found and it ends
  // within the packet and the window. The beyond flag needs a packet
  // longer than the window.
  function automatic void reference_found(input int ends[8], input int len, input int window,
                                          ref bit found[8], ref bit beyond);
    int limit;
    bit chain;
    limit = (len < window) ? len : window;
    chain = 1'b1;
    beyond = 1'b0;
    found = '{default: 1'b0};
    for (int k = 1; k <= 7; k++) begin
      if (chain && ends[k] != 0) begin
        if (ends[k] <= limit) begin
          found[k] = 1'b1;
        end else if (len > window) begin
          beyond = 1'b1;
        end
      end
      chain = found[k];
    end
  endfunction

  // Split point per mode: deepest found header up to the mode's level,
  // or the fixed offset limited to window and length. The VXLAN, inner L2
  // and inner L3 ends are no split candidates, so inner L4 falls back to
  // the outer L4 end.
  function automatic int reference_split(input int mode, input int fixed_offset, input int ends[8],
                                         input bit found[8], input int len, input int window);
    int deepest;
    int split;
    case (mode)
      1: deepest = 1;
      2: deepest = 2;
      3: deepest = 3;
      4: deepest = 7;
      default: deepest = 0;
    endcase
    split = 0;
    for (int k = 1; k <= deepest; k++) begin
      if (found[k] && (k <= 3 || k == 7)) begin
        split = ends[k];
      end
    end
    if (mode == 5) begin
      split = fixed_offset;
      if (split > window) split = window;
      if (split > len) split = len;
    end
    return split;
  endfunction

endpackage
