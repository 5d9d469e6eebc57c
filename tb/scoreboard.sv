// Scoreboard that predicts host memory, write lines and completions.
package kithara_tb_board;
  import kithara_tb_pkg::*;

  class scoreboard;
    random_source random;
    bench_knobs knobs;
    longint now;               // core cycle, set between core edges
    int errors;
    int printed;
    int error_kinds[string];
    bit strict;                // match descriptor requests to packets in order
    int epoch;
    bit core_blocked;
    bit rx_blocked;
    bit rx_defined;            // the domain has entered reset since power-up
    bit core_defined;
    bit cfg_defined;

    // POLICY TABLE AS CONFIGURED
    logic [63:0] table_shadow[QUEUES];
    logic [63:0] table_next[QUEUES];
    bit table_changing[QUEUES];
    bit table_new_seen[QUEUES];

    // PACKETS
    packet mac_queue[$];
    packet pending[QUEUES][$];
    packet order[$];
    packet buffer_expect[$];
    int next_packet_id;
    int mac_beat;              // beat index of the packet on the MAC port, 0 between packets
    int beats_accepted;
    int packets_accepted;

    // GRANTS
    grant grants[int];
    grant buffers[int];
    grant buf_grants[QUEUES][$];
    grant hdr_grants[QUEUES][$];
    int next_grant_id;
    int next_buffer_index;
    logic [63:0] ring[QUEUES];
    int ring_generation;

    // HOST MEMORY
    logic [511:0] mem_data[logic [57:0]];
    logic [63:0] mem_written[logic [57:0]];
    logic [63:0] mem_closed[logic [57:0]];
    logic [63:0][19:0] hdr_owner[logic [57:0]];

    // COUNTS SINCE THE LAST CORE RESET
    int count_packets;
    int count_lines;
    int count_completions;
    int count_drop_buffer;
    int count_drop_header;
    int count_status[8];
    int count_beyond;
    int seen_status[8];

    // STATISTICS
    longint completion_cycle[QUEUES];
    logic [127:0] completion_last[QUEUES];
    int completions_of[QUEUES];
    int hdr_line_writes[QUEUES];
    bit hdr_lines_seen[logic [57:0]];
    int hdr_lines_distinct[QUEUES];
    int hdr_line_count[logic [57:0]];
    logic [8:0] hdr_line_hint[logic [57:0]];   // {tph, st} of the line's last write
    int uncertain_done_max;
    int vanished;
    int truncated;

    function new(longint unsigned seed);
      random = new(seed);
      knobs = new();
      now = 0;
      errors = 0;
      printed = 0;
      strict = 1;
      epoch = 0;
      core_blocked = 0;
      rx_blocked = 0;
      rx_defined = 0;
      core_defined = 0;
      cfg_defined = 0;
      next_packet_id = 0;
      mac_beat = 0;
      beats_accepted = 0;
      packets_accepted = 0;
      next_grant_id = 1;
      next_buffer_index = 1;
      ring_generation = 0;
      uncertain_done_max = -1;
      vanished = 0;
      truncated = 0;
      for (int q = 0; q < QUEUES; q++) begin
        table_shadow[q] = '0;
        table_next[q] = '0;
        table_changing[q] = 0;
        table_new_seen[q] = 0;
        completion_cycle[q] = 0;
        completion_last[q] = '0;
        completions_of[q] = 0;
        hdr_line_writes[q] = 0;
        hdr_lines_distinct[q] = 0;
      end
      clear_counts();
      place_rings();
    endfunction

    function void clear_counts();
      count_packets = 0;
      count_lines = 0;
      count_completions = 0;
      count_drop_buffer = 0;
      count_drop_header = 0;
      count_beyond = 0;
      foreach (count_status[i]) begin
        count_status[i] = 0;
        seen_status[i] = 0;
      end
    endfunction

    // Each core reset moves every header ring to fresh lines, so that no
    // byte written before the reset is mistaken for a later one.
    function void place_rings();
      for (int q = 0; q < QUEUES; q++) begin
        ring[q] = HDR_BASE + (64'(q) << HDR_SHIFT) + (64'(ring_generation % 16) << 20);
        if (!knobs.aligned_rings)
          ring[q] += 64'(random.range(0, 63));
      end
      ring_generation++;
    endfunction

    // At most five reports of each kind are printed, judged by the words
    // of the message without its numbers.
    function void fail(string text);
      string kind;
      errors++;
      kind = "";
      for (int i = 0; i < text.len() && kind.len() < 24; i++)
        if (!(text[i] inside {["0":"9"], ["a":"f"]}) || (i > 0 && !(text[i - 1] inside {" ", ["0":"9"]})))
          kind = {kind, text.substr(i, i)};
      if (!error_kinds.exists(kind))
        error_kinds[kind] = 0;
      error_kinds[kind]++;
      if (error_kinds[kind] <= 5 && printed < 60) begin
        $display("ERROR cycle %0d: %s", now, text);
        printed++;
      end
    endfunction

    // TABLE
    function void set_entry(int queue, logic [63:0] entry);
      table_shadow[queue] = entry;
      table_next[queue] = entry;
      table_changing[queue] = 0;
    endfunction

    // Called just before the table command is issued. A packet whose buffer
    // request (or header request below the threshold) has not yet been seen
    // may use either entry until the write response, and once one packet of
    // the queue uses the new entry every later one must.
    function void table_change_begin(int queue, logic [63:0] entry);
      table_next[queue] = entry;
      table_changing[queue] = 1;
      table_new_seen[queue] = 0;
      foreach (pending[queue][i])
        if (!strict || (pending[queue][i].buf_grant < 0 && pending[queue][i].hdr_grant < 0)) begin
          pending[queue][i].alt_entry = entry;
          pending[queue][i].has_alt = 1;
        end
    endfunction

    function void table_change_end(int queue);
      table_shadow[queue] = table_next[queue];
      table_changing[queue] = 0;
    endfunction

    // MAC EVENTS
    function void packet_started(packet p);
      p.id = next_packet_id++;
      p.first_cycle = now;
      p.epoch = epoch;
      packets_accepted++;
      if (core_blocked) begin
        p.state = PKT_LOST;
        return;
      end
      p.entry = table_shadow[p.queue];
      if (table_changing[p.queue]) begin
        p.alt_entry = table_next[p.queue];
        p.has_alt = 1;
      end
      if (rx_blocked)
        p.state = PKT_UNCERTAIN;
      pending[p.queue].push_back(p);
      count_packets++;
      if (strict) begin
        order.push_back(p);
        if (!p.is_small(p.entry))
          buffer_expect.push_back(p);
      end
    endfunction

    function void packet_ended(packet p);
      p.whole = 1;
    endfunction

    // RESETS
    function void core_reset_begins();
      core_blocked = 1;
    endfunction

    // Called at the first core edge at which the synchronized reset holds
    // the ports, so that handshakes of the three edges before it still count.
    function void core_reset_acts();
      for (int q = 0; q < QUEUES; q++) begin
        foreach (pending[q][i])
          pending[q][i].state = PKT_LOST;
        pending[q] = {};
        foreach (buf_grants[q][i])
          buf_grants[q][i].dead = 1;
        foreach (hdr_grants[q][i])
          hdr_grants[q][i].dead = 1;
        buf_grants[q] = {};
        hdr_grants[q] = {};
      end
      foreach (grants[id])
        if (!grants[id].closed)
          grants[id].dead = 1;
      order = {};
      buffer_expect = {};
      place_rings();
      clear_counts();
    endfunction

    function void core_reset_ends();
      core_blocked = 0;
    endfunction

    // Every packet not yet completed may now complete, be truncated, or
    // vanish with the FIFO.
    function void rx_reset_begins();
      if (strict)
        fail("an rx reset needs relaxed matching of descriptor requests");
      rx_blocked = 1;
      for (int q = 0; q < QUEUES; q++)
        foreach (pending[q][i])
          if (pending[q][i].state == PKT_PENDING)
            pending[q][i].state = PKT_UNCERTAIN;
      epoch++;
    endfunction

    function void rx_reset_ends();
      rx_blocked = 0;
    endfunction

    // After a drain, packets that an rx reset left without a completion
    // have vanished. They must be the youngest of their epoch, because the
    // FIFO announces packets in order, and they must hold no grant.
    function void resolve_uncertain();
      for (int q = 0; q < QUEUES; q++) begin
        while (pending[q].size() > 0 && pending[q][0].state == PKT_UNCERTAIN) begin
          if (pending[q][0].id < uncertain_done_max)
            fail($sformatf("packet %0d of queue %0d vanished after a rx reset, but the younger packet %0d completed",
                           pending[q][0].id, q, uncertain_done_max));
          pending[q][0].state = PKT_VANISHED;
          vanished++;
          void'(pending[q].pop_front());
        end
        if (pending[q].size() > 0)
          fail($sformatf("queue %0d still holds %0d packets after the drain", q, pending[q].size()));
        if (buf_grants[q].size() > 0)
          fail($sformatf("queue %0d: buffer tag %0h was given but never returned in a completion", q, buf_grants[q][0].tag));
        if (hdr_grants[q].size() > 0)
          fail($sformatf("queue %0d: header space at %h was given but never returned", q, hdr_grants[q][0].addr));
      end
      uncertain_done_max = -1;
    endfunction

    // DESCRIPTOR REQUESTS
    function grant buffer_request(int queue);
      grant g;
      packet p;
      g = new();
      g.id = next_grant_id++;
      g.queue = queue;
      g.request_cycle = now;
      g.drop = random.chance(knobs.buffer_drop_percent);
      if (g.drop) begin
        g.addr = {random.next(), random.next()};
        g.tag = int'(random.next() & 'hFFFF);
      end
      else begin
        g.addr = PAY_BASE + (64'(next_buffer_index) << PAY_SHIFT) + (64'(buffer_scramble(next_buffer_index)) << 36);
        if (knobs.unaligned_buffers)
          g.addr += 64'(random.range(0, 63));
        g.tag = next_buffer_index & 'hFFFF;
        buffers[next_buffer_index] = g;
        next_buffer_index++;
        if ((next_buffer_index & 'hFFFF) == 0)
          next_buffer_index++;
      end
      grants[g.id] = g;
      buf_grants[queue].push_back(g);
      if (strict) begin
        if (buffer_expect.size() == 0)
          fail($sformatf("buffer request for queue %0d, but no packet needs one", queue));
        else begin
          p = buffer_expect.pop_front();
          if (p.queue != queue)
            fail($sformatf("buffer request for queue %0d, but the next packet that needs one (%0d) is of queue %0d",
                           queue, p.id, p.queue));
          g.owner = p.id;
          g.owner_packet = p;
          p.buf_grant = g.id;
        end
      end
      return g;
    endfunction

    function grant header_request(int queue, int len);
      grant h;
      logic [63:0] addr;
      logic [63:0][19:0] owners;
      h = new();
      h.header = 1;
      h.id = next_grant_id++;
      h.queue = queue;
      h.len = len;
      h.request_cycle = now;
      h.drop = random.chance(knobs.header_drop_percent);
      if (len <= 0 || len > 255)
        fail($sformatf("header space request of %0d bytes for queue %0d", len, queue));
      if (h.drop)
        h.addr = {random.next(), random.next()};
      else begin
        h.addr = ring[queue];
        ring[queue] += 64'(len);
        for (int i = 0; i < len; i++) begin
          addr = h.addr + 64'(i);
          owners = hdr_owner.exists(addr[63:6]) ? hdr_owner[addr[63:6]] : '0;
          owners[addr[5:0]] = 20'(h.id);
          hdr_owner[addr[63:6]] = owners;
        end
      end
      grants[h.id] = h;
      hdr_grants[queue].push_back(h);
      if (strict)
        match_header_request(h);
      return h;
    endfunction

    function int request_len_of(packet p, logic [63:0] entry);
      bit dropped;
      dropped = p.buf_grant >= 0 && grants[p.buf_grant].drop;
      return p.header_request_len(entry, dropped);
    endfunction

    function void match_header_request(grant h);
      packet p;
      int need;
      int need_alt;
      while (order.size() > 0) begin
        p = order[0];
        if (!p.is_small(p.entry) && p.buf_grant < 0) begin
          fail($sformatf("header space request for queue %0d before the buffer request of packet %0d", h.queue, p.id));
          return;
        end
        need = request_len_of(p, p.entry);
        need_alt = p.has_alt ? request_len_of(p, p.alt_entry) : need;
        if (need == 0 && need_alt == 0) begin
          void'(order.pop_front());
          continue;
        end
        void'(order.pop_front());
        if (p.queue != h.queue) begin
          fail($sformatf("header space request for queue %0d, but the next packet that needs one (%0d) is of queue %0d",
                         h.queue, p.id, p.queue));
          return;
        end
        if (h.len == need && (!p.has_alt || need != need_alt))
          p.choice = 0;
        else if (p.has_alt && h.len == need_alt && need != need_alt)
          p.choice = 1;
        else if (h.len != need) begin
          fail($sformatf("header space request of %0d bytes for packet %0d (queue %0d, %0d bytes), expected %0d",
                         h.len, p.id, p.queue, p.length, need));
        end
        check_choice(p);
        h.owner = p.id;
        h.owner_packet = p;
        p.hdr_grant = h.id;
        return;
      end
      fail($sformatf("header space request for queue %0d of %0d bytes, but no packet needs one", h.queue, h.len));
    endfunction

    function void check_choice(packet p);
      if (p.choice == 0 && table_new_seen[p.queue] && p.has_alt)
        fail($sformatf("packet %0d of queue %0d used the old table entry after an earlier packet used the new one",
                       p.id, p.queue));
      if (p.choice == 1)
        table_new_seen[p.queue] = 1;
    endfunction

    // HOST MEMORY
    // Bits 55:36 of a payload buffer address are a fixed function of its
    // index, so that the upper address bits of the buffer path toggle too.
    function logic [19:0] buffer_scramble(int index);
      return 20'(32'(index) * 32'h9E377);
    endfunction

    function grant owner_of(logic [63:0] addr);
      logic [63:0] index;
      int id;
      if (addr >= PAY_BASE) begin
        index = 64'(addr[35:PAY_SHIFT]);
        if (index < 64'(next_buffer_index) && buffers.exists(int'(index)) && addr >= buffers[int'(index)].addr &&
            addr < buffers[int'(index)].addr + (64'd1 << PAY_SHIFT))
          return buffers[int'(index)];
        return null;
      end
      if (addr >= HDR_BASE && addr < HDR_BASE + (64'(QUEUES) << HDR_SHIFT) && hdr_owner.exists(addr[63:6])) begin
        id = int'(hdr_owner[addr[63:6]][addr[5:0]]);
        if (id != 0 && grants.exists(id))
          return grants[id];
      end
      return null;
    endfunction

    // The entry that the grant's packet was looked up with. Where the packet
    // is not known, or a table write left it either entry, the entry as it
    // stands now is taken.
    function logic [63:0] entry_of(grant g);
      packet p;
      p = g.owner_packet;
      if (p == null || (p.has_alt && p.choice < 0))
        return table_shadow[g.queue];
      return p.used_entry();
    endfunction

    function void write_line(logic [57:0] line, logic [511:0] data, logic [63:0] be, logic tph, logic [7:0] st);
      grant first;
      grant g;
      logic [63:0] addr;
      logic [63:0] entry;
      int offset;
      int stash;
      bit want_tph;
      logic [7:0] want_st;
      logic [7:0] value;
      count_lines++;
      if (be == 0) begin
        fail($sformatf("write request to line %h with no byte enabled", line));
        return;
      end
      if (!mem_written.exists(line)) begin
        mem_written[line] = '0;
        mem_closed[line] = '0;
        mem_data[line] = '0;
      end
      first = null;
      want_tph = 0;
      want_st = '0;
      for (int b = 0; b < 64; b++) begin
        if (!be[b])
          continue;
        addr = {line, 6'(b)};
        value = data[8 * b +: 8];
        g = owner_of(addr);
        if (g == null) begin
          fail($sformatf("write to byte %h, which lies in no buffer or header space", addr));
          return;
        end
        if (g.dead) begin
          fail($sformatf("write to byte %h of a grant lost in a core reset", addr));
          return;
        end
        if (first == null)
          first = g;
        else if (g.header != first.header) begin
          fail($sformatf("write line %h mixes header and payload bytes", line));
          return;
        end
        else if (!g.header && g != first) begin
          fail($sformatf("payload line %h carries bytes of two buffers (tags %0h and %0h)", line, first.tag, g.tag));
          return;
        end
        else if (g.header && g.queue != first.queue) begin
          fail($sformatf("header line %h carries header bytes of queues %0d and %0d", line, first.queue, g.queue));
          return;
        end
        offset = int'(addr - g.addr);
        if (g.closed || mem_closed[line][b])
          fail($sformatf("write to byte %h after the completion of its packet", addr));
        else if (mem_written[line][b])
          fail($sformatf("byte %h carried by a second write request", addr));
        mem_written[line][b] = 1'b1;
        mem_data[line][8 * b +: 8] = value;
        g.last_write = now;
        if (!g.header) begin
          if (offset < g.low_written)
            g.low_written = offset;
          if (offset > g.high_written)
            g.high_written = offset;
        end
        entry = entry_of(g);
        stash = g.header ? int'(entry[27:20]) : int'(entry[41:28]);
        if (entry[3] && offset < stash && !want_tph) begin
          want_tph = 1;
          want_st = entry[49:42];
        end
      end
      if (tph !== want_tph || st !== want_st)
        fail($sformatf("%s line %h of queue %0d: tph %0b st %0h, expected tph %0b st %0h",
                       first.header ? "header" : "payload", line, first.queue, tph, st, want_tph, want_st));
      if (first.header) begin
        hdr_line_writes[first.queue]++;
        hdr_line_count[line] = hdr_line_count.exists(line) ? hdr_line_count[line] + 1 : 1;
        hdr_line_hint[line] = {tph, st};
        if (!hdr_lines_seen.exists(line)) begin
          hdr_lines_seen[line] = 1;
          hdr_lines_distinct[first.queue]++;
        end
      end
    endfunction

    // Every byte must be in host memory with its value. Returns the number
    // of bytes missing or wrong, and closes them for later writes.
    function int check_bytes(logic [63:0] base, packet p, int from, int count, bit must, string part);
      logic [63:0] addr;
      int bad;
      bad = 0;
      for (int i = 0; i < count; i++) begin
        addr = base + 64'(i);
        if (!mem_written.exists(addr[63:6]) || !mem_written[addr[63:6]][addr[5:0]]) begin
          if (must) begin
            if (bad == 0)
              fail($sformatf("packet %0d (queue %0d): %s byte %0d at %h was not written before the completion",
                             p.id, p.queue, part, i, addr));
            bad++;
          end
        end
        else begin
          if (mem_data[addr[63:6]][8 * addr[5:0] +: 8] != p.data[from + i]) begin
            if (bad == 0)
              fail($sformatf("packet %0d (queue %0d): %s byte %0d at %h is %h, expected %h", p.id, p.queue, part, i,
                             addr, mem_data[addr[63:6]][8 * addr[5:0] +: 8], p.data[from + i]));
            bad++;
          end
          mem_closed[addr[63:6]][addr[5:0]] = 1'b1;
        end
      end
      return bad;
    endfunction

    // COMPLETIONS
    function void completion(logic [127:0] cpl);
      int queue;
      packet p;
      queue = int'(cpl[24:16]);
      count_completions++;
      seen_status[cpl[49:47]]++;
      completions_of[queue]++;
      completion_cycle[queue] = now;
      completion_last[queue] = cpl;
      if (cpl[63:51] != 0)
        fail($sformatf("completion of queue %0d has reserved bits %h", queue, cpl[63:51]));
      if (pending[queue].size() == 0) begin
        fail($sformatf("completion %h for queue %0d, which has no packet pending", cpl, queue));
        return;
      end
      p = pending[queue].pop_front();
      if (p.state == PKT_UNCERTAIN && p.id > uncertain_done_max)
        uncertain_done_max = p.id;
      if (int'(cpl[49:47]) == STATUS_TRUNCATED) begin
        if (p.state != PKT_UNCERTAIN)
          fail($sformatf("packet %0d of queue %0d completed as truncated with no reset", p.id, queue));
        check_truncated(p, cpl);
      end
      else begin
        if (p.state == PKT_UNCERTAIN && !p.whole && int'(cpl[49:47]) != STATUS_DROP_BUFFER)
          fail($sformatf("packet %0d of queue %0d lost beats in a reset but completed with status %0d",
                         p.id, queue, cpl[49:47]));
        check_normal(p, cpl);
      end
      p.state = PKT_DONE;
    endfunction

    // Status 5: the buffer tag if a buffer was taken, the requested length
    // and address if a header request was sent. A packet that completes was
    // looked up, so one above the threshold took the head buffer grant.
    function void check_truncated(packet p, logic [127:0] cpl);
      grant g;
      grant h;
      int queue;
      int hlen;
      truncated++;
      count_status[STATUS_TRUNCATED]++;
      queue = p.queue;
      hlen = int'(cpl[46:39]);
      if (int'(cpl[38:25]) != p.length)
        fail($sformatf("truncated packet %0d of queue %0d: length %0d, expected %0d", p.id, queue, cpl[38:25], p.length));
      if (!p.is_small(p.entry)) begin
        if (buf_grants[queue].size() == 0) begin
          fail($sformatf("truncated packet %0d of queue %0d completed, but no buffer was requested for it", p.id, queue));
          return;
        end
        g = buf_grants[queue].pop_front();
        if (g.drop)
          fail($sformatf("packet %0d of queue %0d had a buffer drop but completed as truncated", p.id, queue));
        else if (int'(cpl[15:0]) != g.tag)
          fail($sformatf("truncated packet %0d of queue %0d returns tag %0h, expected its buffer %0h", p.id, queue,
                         cpl[15:0], g.tag));
      end
      else if (cpl[15:0] != 0)
        fail($sformatf("truncated packet %0d of queue %0d below the threshold returns tag %0h", p.id, queue, cpl[15:0]));
      h = null;
      if (cpl[127:64] != 0) begin
        if (hdr_grants[queue].size() == 0 || hdr_grants[queue][0].addr != cpl[127:64])
          fail($sformatf("truncated packet %0d of queue %0d returns header address %h, which is not its space",
                         p.id, queue, cpl[127:64]));
        else begin
          h = hdr_grants[queue].pop_front();
          if (hlen != h.len)
            fail($sformatf("truncated packet %0d: header length %0d, but %0d bytes were requested", p.id, hlen, h.len));
          void'(check_bytes(h.addr, p, 0, h.len, 0, "header"));
          close_grant(p, h);
        end
      end
      else if (hlen != 0)
        fail($sformatf("truncated packet %0d of queue %0d: header length %0d with no header address", p.id, queue, hlen));
      if (g != null && !g.drop) begin
        void'(check_bytes(g.addr, p, h != null ? h.len : 0, g.high_written + 1, 0, "payload"));
        close_grant(p, g);
      end
    endfunction

    function void check_normal(packet p, logic [127:0] cpl);
      grant g;
      grant h;
      logic [63:0] entry;
      int queue;
      int split;
      bit to_header;
      bit buf_drop;
      bit hdr_drop;
      bit need_hdr;
      int want_status;
      int want_tag;
      int want_hlen;
      logic [63:0] want_haddr;
      int pay_len;
      bit beyond_known;
      queue = p.queue;

      // table entry
      if (p.has_alt && p.choice < 0) begin
        if (predicted_hlen(p, p.entry) == int'(cpl[46:39]))
          p.choice = 0;
        else
          p.choice = 1;
        check_choice(p);
      end
      entry = p.used_entry();
      to_header = p.is_small(entry);

      // grants in request order
      g = null;
      h = null;
      if (!to_header) begin
        if (buf_grants[queue].size() == 0) begin
          fail($sformatf("packet %0d of queue %0d completed, but no buffer was requested for it", p.id, queue));
          return;
        end
        g = buf_grants[queue].pop_front();
        if (g.owner >= 0 && g.owner != p.id)
          fail($sformatf("packet %0d of queue %0d completed with the buffer of packet %0d", p.id, queue, g.owner));
      end
      buf_drop = g != null && g.drop;
      split = to_header ? p.length : buf_drop ? 0 : p.split_point(entry);
      need_hdr = to_header || (!buf_drop && split > 0);
      if (need_hdr) begin
        if (hdr_grants[queue].size() == 0) begin
          fail($sformatf("packet %0d of queue %0d completed, but no header space was requested for it", p.id, queue));
          return;
        end
        h = hdr_grants[queue].pop_front();
        if (h.owner >= 0 && h.owner != p.id)
          fail($sformatf("packet %0d of queue %0d completed with the header space of packet %0d", p.id, queue, h.owner));
        if (h.len != split)
          fail($sformatf("packet %0d of queue %0d: header space request of %0d bytes, expected %0d",
                         p.id, queue, h.len, split));
      end
      hdr_drop = h != null && h.drop;

      // expected completion
      if (to_header)
        want_status = hdr_drop ? STATUS_DROP_HEADER : STATUS_WHOLE_HEADER;
      else if (buf_drop)
        want_status = STATUS_DROP_BUFFER;
      else if (split == 0)
        want_status = STATUS_WHOLE_PAYLOAD;
      else
        want_status = hdr_drop ? STATUS_DROP_HEADER : STATUS_SPLIT;
      want_tag = (g != null && !g.drop) ? g.tag : 0;
      want_hlen = (need_hdr && !hdr_drop) ? split : 0;
      want_haddr = (need_hdr && !hdr_drop) ? h.addr : '0;
      count_status[want_status]++;

      // A buffer drop that an rx reset ended may have had its window cut, so
      // its bit 50 is judged by the test that knows whether a beat was read.
      beyond_known = !(p.state == PKT_UNCERTAIN && want_status == STATUS_DROP_BUFFER);
      if (want_status == STATUS_DROP_BUFFER)
        count_drop_buffer++;
      if (want_status == STATUS_DROP_HEADER)
        count_drop_header++;

      if (int'(cpl[49:47]) != want_status || int'(cpl[15:0]) != want_tag || int'(cpl[38:25]) != p.length
          || int'(cpl[46:39]) != want_hlen || cpl[127:64] != want_haddr
          || (beyond_known && cpl[50] != p.beyond)) begin
        fail($sformatf("packet %0d (queue %0d, %0d bytes, mode %0d, threshold %0d): %s, expected %s", p.id, queue,
                       p.length, entry_mode(entry), entry_threshold(entry),
                       describe(int'(cpl[49:47]), int'(cpl[15:0]), int'(cpl[38:25]), int'(cpl[46:39]), cpl[127:64], cpl[50]),
                       describe(want_status, want_tag, p.length, want_hlen, want_haddr, p.beyond)));
        if (errors <= 25)
          show_packet(p);
      end
      if (cpl[50])
        count_beyond++;

      // host memory
      if (h != null) begin
        if (!h.drop)
          void'(check_bytes(h.addr, p, 0, split, 1, "header"));
        close_grant(p, h);
      end
      if (g != null) begin
        if (!g.drop) begin
          pay_len = p.length - split;
          void'(check_bytes(g.addr, p, split, pay_len, 1, "payload"));
          if (g.high_written >= pay_len)
            fail($sformatf("packet %0d (queue %0d): payload written up to offset %0d of a %0d-byte payload",
                           p.id, queue, g.high_written, pay_len));
        end
        close_grant(p, g);
      end
    endfunction

    // The first bytes and the model's header ends, printed with a mismatch.
    function void show_packet(packet p);
      string text;
      text = "";
      for (int i = 0; i < p.length && i < WINDOW + 16; i++)
        text = {text, $sformatf("%02h", p.data[i]), i % 16 == 15 ? " " : ""};
      $display("  packet %0d: header ends %p found %p beyond %0b, bytes %s", p.id, p.ends, p.found, p.beyond, text);
    endfunction

    function string describe(int status, int tag, int length, int hlen, logic [63:0] haddr, bit beyond);
      return $sformatf("status %0d tag %0h length %0d header %0d at %h beyond %0b", status, tag, length, hlen, haddr, beyond);
    endfunction

    // A completion must follow the cycle of the last write that carries a
    // byte of its packet.
    function void close_grant(packet p, grant g);
      if (g.last_write >= now)
        fail($sformatf("packet %0d (queue %0d) completed in the cycle of its last write request", p.id, p.queue));
      g.closed = 1;
    endfunction

    function int predicted_hlen(packet p, logic [63:0] entry);
      if (p.is_small(entry))
        return p.length;
      return p.split_point(entry);
    endfunction

    // END OF RUN
    function bit idle();
      if (mac_queue.size() > 0 || mac_beat != 0)
        return 0;
      for (int q = 0; q < QUEUES; q++)
        foreach (pending[q][i])
          if (pending[q][i].state == PKT_PENDING)
            return 0;
      return 1;
    endfunction

    function void final_check();
      logic [63:0] addr;
      grant g;
      int stray;
      resolve_uncertain();
      if (strict && buffer_expect.size() > 0)
        fail($sformatf("%0d buffer requests never came, the first for packet %0d", buffer_expect.size(), buffer_expect[0].id));
      stray = 0;
      foreach (mem_written[line]) begin
        for (int b = 0; b < 64; b++) begin
          if (!mem_written[line][b])
            continue;
          addr = {line, 6'(b)};
          g = owner_of(addr);
          if (g != null && !g.dead && !g.closed && !mem_closed[line][b])
            stray++;
        end
      end
      if (stray > 0)
        fail($sformatf("%0d bytes were written for packets that never completed", stray));
    endfunction
  endclass

  scoreboard board;

endpackage
