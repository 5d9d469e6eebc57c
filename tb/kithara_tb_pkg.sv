// Packet model, expected behaviour and shared state of the top-level testbench.
package kithara_tb_pkg;

  // ENCODINGS
  localparam int WINDOW = hse_pkg::HDR_WINDOW_BYTES;

  localparam int MODE_NONE = 0;
  localparam int MODE_L2 = 1;
  localparam int MODE_L3 = 2;
  localparam int MODE_L4 = 3;
  localparam int MODE_INNER_L4 = 4;
  localparam int MODE_FIXED = 5;

  localparam int STATUS_SPLIT = 0;
  localparam int STATUS_WHOLE_HEADER = 1;
  localparam int STATUS_WHOLE_PAYLOAD = 2;
  localparam int STATUS_DROP_BUFFER = 3;
  localparam int STATUS_DROP_HEADER = 4;
  localparam int STATUS_TRUNCATED = 5;

  localparam int REG_ID = 'h000;
  localparam int REG_STATUS = 'h004;
  localparam int REG_FLUSH_TIMEOUT = 'h008;
  localparam int REG_TABLE_INDEX = 'h010;
  localparam int REG_TABLE_DATA_LO = 'h014;
  localparam int REG_TABLE_DATA_HI = 'h018;
  localparam int REG_TABLE_CMD = 'h01C;
  localparam int REG_CNT_PACKETS = 'h020;
  localparam int REG_CNT_DROP_BUFFER = 'h024;
  localparam int REG_CNT_DROP_HEADER = 'h028;
  localparam int REG_CNT_COMPLETIONS = 'h02C;
  localparam int REG_CNT_LINES = 'h030;

  localparam logic [31:0] ID_VALUE = 32'h4853_4531;
  localparam int TIMEOUT_FLOOR = 8;
  localparam int TIMEOUT_DEFAULT = 256;

  // HOST ADDRESS MAP
  // Payload buffers sit 64 KB apart above bit 63, header rings 16 MB apart,
  // so that every address bit of the write port toggles.
  localparam logic [63:0] PAY_BASE = 64'hC300_0000_0000_0000;
  localparam int PAY_SHIFT = 16;
  localparam logic [63:0] HDR_BASE = 64'h0000_5A00_0000_0000;
  localparam int HDR_SHIFT = 24;

  localparam int QUEUES = 512;

  // Everything the bench drives changes this long after the clock edge.
  // The block's domain clocks pass through its clock controllers, so an
  // input that changed exactly at the edge could be seen on either side.
  localparam real HOLD = 0.05;

  // PACKET STATES
  localparam int PKT_PENDING = 0;
  localparam int PKT_UNCERTAIN = 1;
  localparam int PKT_LOST = 2;
  localparam int PKT_DONE = 3;
  localparam int PKT_VANISHED = 4;

  // TABLE ENTRY
  function automatic logic [63:0] make_entry(int mode, bit tph, int fixed_offset, int threshold,
                                             int hdr_stash, int pay_stash, int steer);
    logic [63:0] entry;
    entry = '0;
    entry[2:0] = 3'(mode);
    entry[3] = tph;
    entry[11:4] = 8'(fixed_offset);
    entry[19:12] = 8'(threshold);
    entry[27:20] = 8'(hdr_stash);
    entry[41:28] = 14'(pay_stash);
    entry[49:42] = 8'(steer);
    return entry;
  endfunction

  function automatic int entry_mode(logic [63:0] entry);
    return int'(entry[2:0]);
  endfunction

  function automatic int entry_threshold(logic [63:0] entry);
    return int'(entry[19:12]);
  endfunction

  // RANDOM SOURCE
  // A private xorshift generator keeps every run's stimulus fixed by its
  // seed alone, whatever seed the simulator itself is given.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // PACKET LAYOUT
  typedef struct {
    int tags;
    int third_tag;
    int l3;                    // 0 other, 4 IPv4, 6 IPv6
    int ip_options;
    int l4;                    // 0 other, 6 TCP, 17 UDP
    int tcp_options;
    bit vxlan;
    int inner_tags;
    int inner_l3;
    int inner_ip_options;
    int inner_l4;
    int inner_tcp_options;
    int payload;
    int corrupt;               // 1 IPv4 version, 2 IHL, 3 IPv6 version, 4 data offset, 5 fragment
  } layout_t;

  function automatic layout_t plain_layout(int l3, int l4, int payload);
    layout_t layout;
    layout = '{default: 0};
    layout.l3 = l3;
    layout.l4 = l4;
    layout.payload = payload;
    return layout;
  endfunction

  // PACKET
  class packet;
    int id;
    int queue;
    int length;
    byte unsigned data[];

    // parser model: ends of L2, L3, L4 and inner L4
    int ends[4];
    bit found[4];
    bit beyond;

    // bench state
    int state;
    int epoch;
    bit whole;                 // every beat was accepted
    longint first_cycle;
    logic [63:0] entry;
    logic [63:0] alt_entry;
    bit has_alt;
    int choice;                // -1 open, 0 entry, 1 alt_entry
    int buf_grant;             // grant id, -1 none
    int hdr_grant;
    bit hdr_checked;

    function new();
      id = -1;
      queue = 0;
      length = 0;
      beyond = 0;
      state = PKT_PENDING;
      epoch = 0;
      whole = 0;
      first_cycle = 0;
      entry = '0;
      alt_entry = '0;
      has_alt = 0;
      choice = -1;
      buf_grant = -1;
      hdr_grant = -1;
      hdr_checked = 0;
      foreach (ends[i]) begin
        ends[i] = 0;
        found[i] = 0;
      end
    endfunction

    // PARSER MODEL
    // The limit is the smaller of the length and the window. A recognised
    // header whose checked field or end lies past it stops the parse, and
    // flags beyond only for a packet longer than the window.
    function int limit();
      return length < WINDOW ? length : WINDOW;
    endfunction

    function int byte16(int index);
      return (int'(data[index]) << 8) | int'(data[index + 1]);
    endfunction

    function bit past_limit(int index_or_end);
      if (index_or_end > limit()) begin
        if (length > WINDOW)
          beyond = 1;
        return 1;
      end
      return 0;
    endfunction

    function bit parse_l2(int start, output int stop, output int ethertype);
      int tags;
      tags = 0;
      stop = start + 14;
      ethertype = 0;
      forever begin
        if (past_limit(stop))
          return 0;
        ethertype = byte16(stop - 2);
        if ((ethertype == 'h8100 || ethertype == 'h88A8) && tags < 2) begin
          stop += 4;
          tags++;
        end
        else
          return 1;
      end
    endfunction

    function bit parse_l3(int start, int ethertype, output int stop, output int protocol);
      stop = 0;
      protocol = -1;
      if (ethertype == 'h0800) begin
        if (past_limit(start + 1))
          return 0;
        if (int'(data[start][7:4]) != 4 || int'(data[start][3:0]) < 5)
          return 0;
        stop = start + 4 * int'(data[start][3:0]);
        if (past_limit(stop))
          return 0;
        if ((byte16(start + 6) & 'h1FFF) == 0)
          protocol = int'(data[start + 9]);
        return 1;
      end
      if (ethertype == 'h86DD) begin
        if (past_limit(start + 1))
          return 0;
        if (int'(data[start][7:4]) != 6)
          return 0;
        stop = start + 40;
        if (past_limit(stop))
          return 0;
        protocol = int'(data[start + 6]);
        return 1;
      end
      return 0;
    endfunction

    function bit parse_l4(int start, int protocol, output int stop, output bit tunnel);
      stop = 0;
      tunnel = 0;
      if (protocol == 6) begin
        if (past_limit(start + 13))
          return 0;
        if (int'(data[start + 12][7:4]) < 5)
          return 0;
        stop = start + 4 * int'(data[start + 12][7:4]);
        return !past_limit(stop);
      end
      if (protocol == 17) begin
        stop = start + 8;
        if (past_limit(stop))
          return 0;
        tunnel = byte16(start + 2) == 4789;
        return 1;
      end
      return 0;
    endfunction

    function void parse();
      int stop;
      int ethertype;
      int protocol;
      bit tunnel;
      beyond = 0;
      foreach (ends[i]) begin
        ends[i] = 0;
        found[i] = 0;
      end

      // outer headers
      if (!parse_l2(0, stop, ethertype))
        return;
      ends[0] = stop;
      found[0] = 1;
      if (!parse_l3(stop, ethertype, stop, protocol))
        return;
      ends[1] = stop;
      found[1] = 1;
      if (!parse_l4(stop, protocol, stop, tunnel))
        return;
      ends[2] = stop;
      found[2] = 1;
      if (!tunnel)
        return;

      // VXLAN and inner headers, with no tunnel inside
      stop = stop + 8;
      if (past_limit(stop))
        return;
      if (!parse_l2(stop, stop, ethertype))
        return;
      if (!parse_l3(stop, ethertype, stop, protocol))
        return;
      if (!parse_l4(stop, protocol, stop, tunnel))
        return;
      ends[3] = stop;
      found[3] = 1;
    endfunction

    function bit is_small(logic [63:0] table_entry);
      return length < entry_threshold(table_entry) && length <= WINDOW;
    endfunction

    // A mode that names a header not found splits at the last of the four
    // candidate ends found before it.
    function int split_point(logic [63:0] table_entry);
      int mode;
      int fixed;
      mode = entry_mode(table_entry);
      if (mode >= MODE_L2 && mode <= MODE_INNER_L4) begin
        for (int level = mode - 1; level >= 0; level--)
          if (found[level])
            return ends[level];
        return 0;
      end
      if (mode == MODE_FIXED) begin
        fixed = int'(table_entry[11:4]);
        if (fixed > WINDOW)
          fixed = WINDOW;
        if (fixed > length)
          fixed = length;
        return fixed;
      end
      return 0;
    endfunction

    // Bytes that the header space request must ask for, 0 for none.
    function int header_request_len(logic [63:0] table_entry, bit buffer_dropped);
      if (is_small(table_entry))
        return length;
      if (buffer_dropped)
        return 0;
      return split_point(table_entry);
    endfunction

    function logic [63:0] used_entry();
      return choice == 1 ? alt_entry : entry;
    endfunction
  endclass

  // PACKET BUILDER
  class packet_builder;
    byte unsigned bytes[$];
    random_source random;

    function new(random_source source);
      random = source;
      bytes = {};
    endfunction

    function void put8(int value);
      bytes.push_back(8'(value));
    endfunction

    function void put16(int value);
      put8(value >> 8);
      put8(value);
    endfunction

    function void fill(int count);
      repeat (count) put8(random.next());
    endfunction

    function int pick_port();
      int port;
      do port = random.range(1, 65535); while (port == 4789);
      return port;
    endfunction

    function void headers(int tags, int third_tag, int l3, int ip_options, int l4, int tcp_options, bit vxlan,
                          int corrupt);
      int ethertype;
      int protocol;
      fill(12);
      for (int tag = 0; tag < tags; tag++) begin
        put16(random.chance(50) ? 'h8100 : 'h88A8);
        put16(random.next());
      end
      if (third_tag != 0) begin
        put16('h8100);
        put16(random.next());
      end
      case (l3)
        4: ethertype = 'h0800;
        6: ethertype = 'h86DD;
        default: ethertype = random.chance(50) ? 'h0806 : 'h88CC;
      endcase
      put16(ethertype);
      protocol = l4 == 6 ? 6 : l4 == 17 ? 17 : (l3 == 6 ? 59 : 1);
      if (l3 == 4) begin
        put8(corrupt == 1 ? 'h55 : corrupt == 2 ? 'h44 : 'h40 | (5 + ip_options / 4));
        put8(random.next());
        put16(random.range(20, 9000));
        put16(random.next());
        put16(corrupt == 5 ? 'h2001 : 'h4000);
        put8(64);
        put8(protocol);
        fill(10);
        fill(ip_options);
      end
      else if (l3 == 6) begin
        put8(corrupt == 3 ? 'h40 : 'h60);
        fill(3);
        put16(random.range(8, 9000));
        put8(protocol);
        put8(64);
        fill(32);
      end
      else
        return;
      if (l4 == 6) begin
        put16(pick_port());
        put16(pick_port());
        fill(8);
        put8(corrupt == 4 ? 'h40 : (5 + tcp_options / 4) << 4);
        put8(random.next());
        fill(6);
        fill(tcp_options);
      end
      else if (l4 == 17) begin
        put16(pick_port());
        put16(vxlan ? 4789 : pick_port());
        put16(random.range(8, 9000));
        put16(random.next());
        if (vxlan) begin
          put8('h08);
          fill(3);
          fill(3);
          put8(0);
        end
      end
    endfunction

    // A packet of the layout, cut to length when cut is not zero.
    function packet build(layout_t layout, int queue, int cut);
      packet result;
      bytes = {};
      headers(layout.tags, layout.third_tag, layout.l3, layout.ip_options, layout.l4, layout.tcp_options,
              layout.vxlan && layout.l4 == 17, layout.vxlan ? 0 : layout.corrupt);
      if (layout.vxlan && layout.l4 == 17)
        headers(layout.inner_tags, 0, layout.inner_l3, layout.inner_ip_options, layout.inner_l4,
                layout.inner_tcp_options, 0, layout.corrupt);
      fill(layout.payload);
      if (bytes.size() == 0)
        fill(1);
      result = new();
      result.queue = queue;
      result.length = bytes.size();
      if (cut > 0 && cut < result.length)
        result.length = cut;
      if (result.length > 16383)
        result.length = 16383;
      result.data = new[result.length];
      foreach (result.data[i])
        result.data[i] = bytes[i];
      result.parse();
      return result;
    endfunction

    // Random bytes with no recognised structure beyond Ethernet.
    function packet raw(int queue, int length);
      layout_t layout;
      layout = plain_layout(0, 0, length > 14 ? length - 14 : 0);
      return build(layout, queue, length);
    endfunction
  endclass

  // GRANTS
  // One buffer or header space handed out by the descriptor source.
  class grant;
    int id;
    bit header;
    int queue;
    logic [63:0] addr;
    int len;
    int tag;
    bit drop;
    bit dead;                  // lost in a core reset
    bit closed;                // its completion has been seen
    int owner;                 // packet id bound by request order, -1 none
    packet owner_packet;
    longint request_cycle;
    longint last_write;
    int low_written;
    int high_written;

    function new();
      id = 0;
      header = 0;
      queue = 0;
      addr = '0;
      len = 0;
      tag = 0;
      drop = 0;
      dead = 0;
      closed = 0;
      owner = -1;
      owner_packet = null;
      request_cycle = 0;
      last_write = -1;
      low_written = 1 << 30;
      high_written = -1;
    endfunction
  endclass

  // RUN SETTINGS
  // Written by the test sequence, read by the bench components every cycle.
  class bench_knobs;
    int mac_gap_percent;
    int mac_idle;
    int wr_ready_percent;
    int cpl_ready_percent;
    int desc_ready_percent;
    int hdr_ready_percent;
    int rsp_latency_low;
    int rsp_latency_high;
    int hdr_latency_low;
    int hdr_latency_high;
    int buffer_drop_percent;
    int header_drop_percent;
    bit unaligned_buffers;
    bit aligned_rings;
    int rsp_ready_percent;
    int bready_percent;
    int wr_hold_percent;       // chance of a stall when the write port runs dry
    int wr_hold_cycles;
    bit buffer_responses_held;

    function new();
      mac_gap_percent = 0;
      mac_idle = 0;
      wr_ready_percent = 100;
      cpl_ready_percent = 100;
      desc_ready_percent = 100;
      hdr_ready_percent = 100;
      rsp_latency_low = 1;
      rsp_latency_high = 1;
      hdr_latency_low = 1;
      hdr_latency_high = 1;
      buffer_drop_percent = 0;
      header_drop_percent = 0;
      unaligned_buffers = 1;
      aligned_rings = 0;
      rsp_ready_percent = 100;
      bready_percent = 100;
      wr_hold_percent = 0;
      wr_hold_cycles = 0;
      buffer_responses_held = 0;
    endfunction
  endclass

endpackage
