// Unit testbench for the four back-end units.
module tb_back;
  import hse_pkg::*;

  localparam int MAX_PACKETS = 4096;
  localparam longint PAYLOAD_BASE = 64'h0000_4000_0000_0000;
  localparam longint HEADER_BASE = 64'h0000_2000_0000_0000;

  // ==========================================================================
  // CLOCK, RESET, TEST SELECTION
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_next = 1'b1;                       // rst one cycle ahead
  logic rst_upper;

  assign rst_upper = rst;
  longint cycle = 0;
  string test_name;
  int errors = 0;

  always #1 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // PACKET TABLE
  // ==========================================================================

  int     packet_total = 0;
  int     p_len [MAX_PACKETS];
  int     p_queue [MAX_PACKETS];
  int     p_kind [MAX_PACKETS];
  int     p_split [MAX_PACKETS];
  longint p_pay_addr [MAX_PACKETS];
  int     p_tph_en [MAX_PACKETS];
  int     p_hdr_stash [MAX_PACKETS];
  int     p_pay_stash [MAX_PACKETS];
  int     p_steer [MAX_PACKETS];
  int     p_gap [MAX_PACKETS];             // chance in percent of an idle cycle before a later beat
  int     p_hdr_delay [MAX_PACKETS];       // extra cycles before the header space response
  int     p_hdr_drop [MAX_PACKETS];
  int     p_hdr_skip [MAX_PACKETS];        // header ring bytes left unused before this header
  longint p_hdr_addr [MAX_PACKETS];
  longint p_read_cycle [MAX_PACKETS];
  longint p_first_write [MAX_PACKETS];
  longint p_response_cycle [MAX_PACKETS];
  longint p_done_cycle [MAX_PACKETS];
  int     p_written [MAX_PACKETS];
  int     p_header_written [MAX_PACKETS];

  longint hdr_ring [512];
  int     queue_expect [512][$];

  function automatic logic [7:0] packet_byte(int id, int offset);
    return 8'((id * 131) ^ (offset * 7) ^ (offset >> 5) ^ 8'h5a);
  endfunction

  function automatic int header_bytes(int id);
    if (p_kind[id] == 1) return p_len[id];
    if (p_kind[id] == 0) return p_split[id];
    return 0;
  endfunction

  function automatic int payload_bytes(int id);
    if (p_kind[id] == 2) return p_len[id];
    if (p_kind[id] == 0) return p_len[id] - p_split[id];
    return 0;
  endfunction

  task automatic add_packet(int queue, int len, int kind, int split, int pay_offset);
    int id;
    id = packet_total;
    packet_total++;
    p_len[id] = len;
    p_queue[id] = queue;
    p_kind[id] = kind;
    p_split[id] = (kind == 2) ? 0 : ((kind == 1 || split > len) ? len : split);
    p_pay_addr[id] = PAYLOAD_BASE + 64'(id) * 64'h10000 + 64'(pay_offset);
    p_tph_en[id] = (id % 3) != 0;
    p_hdr_stash[id] = (id * 17) % 100;
    p_pay_stash[id] = (id * 53) % 300;
    p_steer[id] = (queue * 29 + 3) % 256;
    p_gap[id] = 0;
    p_hdr_delay[id] = 0;
    p_hdr_drop[id] = 0;
    p_hdr_skip[id] = 0;
    p_hdr_addr[id] = 0;
    p_read_cycle[id] = -1;
    p_first_write[id] = -1;
    p_response_cycle[id] = -1;
    p_done_cycle[id] = -1;
    p_written[id] = 0;
    p_header_written[id] = 0;
    queue_expect[queue].push_back(id);
  endtask

  // ==========================================================================
  // FIFO READ, BEAT PIPE AND SPLIT RECORD MODEL
  // ==========================================================================

  logic [9:1]          tap_valid;
  logic [9:1]          tap_first;
  logic [9:1]          tap_last;
  logic [9:1][5:0]     tap_nbytes;
  logic [9:1]          tap_abort;
  logic [9:1][1:0]     tap_index;
  logic [9:1][511:0]   tap_data;
  int                  tap_id [10];

  logic                line_credit;
  logic                hdr_credit;
  logic                cpl_credit;
  logic                start_allow = 1'b0;
  int                  next_packet = 0;
  int                  reading = -1;
  int                  read_beat = 0;
  int                  release_gate = 0;   // packets with an id below it may start
  bit                  read_valid;
  int                  read_id;
  int                  read_index;

  logic                rd_valid;
  logic                rd_first;
  logic                rd_last;
  logic [5:0]          rd_nbytes;
  logic [1:0]          rd_index;
  logic [511:0]        rd_data;
  int                  rd_id;

  function automatic logic [511:0] beat_data(int id, int index);
    logic [511:0] value;
    for (int b = 0; b < 64; b++) begin
      value[8*b +: 8] = packet_byte(id, 64 * index + b);
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    int beats;
    if (rst) begin
      start_allow <= 1'b0;
      rd_valid <= 1'b0;
      tap_valid <= '0;
      reading = -1;
    end else begin
      start_allow <= line_credit && hdr_credit && cpl_credit;

      // FIFO READ
      read_valid = 1'b0;
      if (reading >= 0) begin
        beats = (p_len[reading] + 63) / 64;
        if (read_beat < GATE_BEATS || (line_credit && ($urandom % 100) >= p_gap[reading])) begin
          read_valid = 1'b1;
          read_id = reading;
          read_index = read_beat;
          read_beat = read_beat + 1;
          if (read_beat == beats) begin
            reading = -1;
          end
        end
      end else if (next_packet < packet_total && next_packet < release_gate && start_allow) begin
        read_valid = 1'b1;
        read_id = next_packet;
        read_index = 0;
        p_read_cycle[next_packet] = cycle;
        beats = (p_len[next_packet] + 63) / 64;
        if (beats > 1) begin
          reading = next_packet;
          read_beat = 1;
        end
        next_packet = next_packet + 1;
      end

      rd_valid <= read_valid;
      if (read_valid) begin
        beats = (p_len[read_id] + 63) / 64;
        rd_first <= read_index == 0;
        rd_last <= read_index == beats - 1;
        rd_nbytes <= (read_index == beats - 1) ? 6'(p_len[read_id] % 64) : 6'd0;
        rd_index <= (read_index > 3) ? 2'd3 : 2'(read_index);
        rd_data <= beat_data(read_id, read_index);
        rd_id <= read_id;
      end

      // TAPS
      tap_valid <= {tap_valid[8:1], rd_valid};
      tap_first <= {tap_first[8:1], rd_first};
      tap_last <= {tap_last[8:1], rd_last};
      tap_nbytes <= {tap_nbytes[8:1], rd_nbytes};
      tap_abort <= '0;
      tap_index <= {tap_index[8:1], rd_index};
      tap_data <= {tap_data[8:1], rd_data};
      for (int k = 9; k > 1; k--) begin
        tap_id[k] <= tap_id[k - 1];
      end
      tap_id[1] <= rd_id;
    end
  end

  // split record, valid in the cycle that beat 0 sits in tap 8
  logic                rec_valid;
  logic [8:0]          rec_queue;
  logic [13:0]         rec_len;
  logic [1:0]          rec_kind;
  logic [7:0]          rec_hdr_len;
  logic [63:0]         rec_pay_addr;
  logic [15:0]         rec_tag;
  logic [5:0]          rec_pay_shift_sel;
  logic [1:0]          rec_pay_beat;
  logic [7:0]          rec_hdr_stash;
  logic [13:0]         rec_pay_stash;
  logic [7:0]          rec_steer;
  logic                rec_tph_en;
  logic                rec_beyond;
  logic                rec_abort;
  logic                rec_pay_expected;
  logic                rec_hdr_expected;
  logic                rec_start_wrap;
  int                  rec_id;

  always_comb begin
    rec_id = tap_id[8];
    rec_valid = !rst && tap_valid[8] && tap_first[8];
    rec_queue = 9'(p_queue[rec_id]);
    rec_len = 14'(p_len[rec_id]);
    rec_kind = 2'(p_kind[rec_id]);
    rec_hdr_len = 8'(header_bytes(rec_id));
    rec_pay_addr = (p_kind[rec_id] == 0 || p_kind[rec_id] == 2) ? p_pay_addr[rec_id] : 64'd0;
    rec_tag = 16'(rec_id);
    rec_pay_shift_sel = 6'(int'(rec_pay_addr[5:0]) - p_split[rec_id]);
    rec_pay_beat = 2'(p_split[rec_id] / 64);
    rec_hdr_stash = 8'(p_hdr_stash[rec_id]);
    rec_pay_stash = 14'(p_pay_stash[rec_id]);
    rec_steer = 8'(p_steer[rec_id]);
    rec_tph_en = p_tph_en[rec_id] != 0;
    rec_beyond = (rec_id % 7) == 3;
    rec_abort = 1'b0;
    rec_pay_expected = !rec_abort && (rec_kind == 2'd2 || (rec_kind == 2'd0 && rec_len > 14'(rec_hdr_len)));
    rec_hdr_expected = !rec_abort && (rec_kind == 2'd0 || rec_kind == 2'd1) && rec_hdr_len != 8'd0;
    rec_start_wrap = rec_pay_addr[5:0] < ((rec_kind == 2'd2) ? 6'd0 : rec_hdr_len[5:0]);
  end

  // ==========================================================================
  // HEADER SPACE RESPONSES
  // ==========================================================================

  logic                desc_hdr_rsp_valid;
  logic                desc_hdr_rsp_ready;
  logic [63:0]         desc_hdr_rsp_addr;
  logic                desc_hdr_rsp_drop;
  int                  response_id [$];
  longint              response_time [$];

  always_ff @(posedge clk) begin
    if (rst) begin
      response_id.delete();
      response_time.delete();
    end
    if (desc_hdr_rsp_valid && desc_hdr_rsp_ready) begin
      p_response_cycle[response_id[0]] = cycle;
      void'(response_id.pop_front());
      void'(response_time.pop_front());
    end
    if (rec_valid && (rec_kind == 2'd0 || rec_kind == 2'd1) && rec_hdr_len != 8'd0) begin
      response_id.push_back(rec_id);
      response_time.push_back(cycle + 1 + p_hdr_delay[rec_id]);
      if (p_hdr_drop[rec_id] == 0) begin
        hdr_ring[p_queue[rec_id]] = hdr_ring[p_queue[rec_id]] + 64'(p_hdr_skip[rec_id]);
        p_hdr_addr[rec_id] = hdr_ring[p_queue[rec_id]];
        hdr_ring[p_queue[rec_id]] = hdr_ring[p_queue[rec_id]] + 64'(header_bytes(rec_id));
      end
    end
    desc_hdr_rsp_valid <= !rst && response_id.size() != 0 && response_time[0] <= cycle + 1;
    desc_hdr_rsp_addr <= (response_id.size() != 0) ? p_hdr_addr[response_id[0]] : 64'd0;
    desc_hdr_rsp_drop <= (response_id.size() != 0) ? p_hdr_drop[response_id[0]] != 0 : 1'b0;
  end

  // ==========================================================================
  // DESIGN
  // ==========================================================================

  logic                scan_en = 1'b0;
  logic [15:0]         flush_timeout = 16'd64;
  logic [5:0]          alloc_record;

  logic                hdr_piece_valid;
  logic                hdr_piece_ready;
  logic [511:0]        hdr_piece_data;
  logic [57:0]         hdr_piece_line;
  logic [57:0]         hdr_piece_line_next;
  logic [5:0]          hdr_piece_start;
  logic [6:0]          hdr_piece_count;
  logic [8:0]          hdr_piece_queue;
  logic [5:0]          hdr_piece_record;
  logic                hdr_piece_last;
  logic [1:0]          hdr_piece_tph;
  logic [7:0]          hdr_piece_steer;

  logic                pay_main_valid;
  logic [511:0]        pay_main_data;
  logic [57:0]         pay_main_addr;
  logic [5:0]          pay_main_first;
  logic [5:0]          pay_main_last;
  logic                pay_main_tph;
  logic                pay_tail_valid;
  logic [511:0]        pay_tail_data;
  logic [57:0]         pay_tail_addr;
  logic [5:0]          pay_tail_first;
  logic [5:0]          pay_tail_last;
  logic                pay_tail_tph;
  logic [18:0]         pay_main_held;
  logic [18:0]         pay_tail_held;
  logic [7:0]          pay_steer;
  logic [5:0]          pay_record;
  logic                pay_done;
  logic                pay_truncated;

  logic                hdr_result_valid;
  logic [5:0]          hdr_result_record;
  logic [63:0]         hdr_result_addr;
  logic                hdr_result_drop;
  logic                hdr_result_truncated;
  logic [31:0]         cnt_drop_header;

  logic                hdr_line_valid;
  logic                hdr_line_ready;
  logic [511:0]        hdr_line_data;
  logic [57:0]         hdr_line_addr;
  logic [5:0]          hdr_line_first;
  logic [5:0]          hdr_line_last;
  logic                hdr_line_tph;
  logic [7:0]          hdr_line_steer;
  logic [5:0]          hdr_line_record;
  logic                hdr_open_valid;
  logic [5:0]          hdr_open_record;
  logic [1:0]          hdr_open_count;
  logic                hdr_merged_valid;
  logic [5:0]          hdr_merged_record;

  logic                wr_req_valid;
  logic                wr_req_ready;
  logic [63:6]         wr_req_addr;
  logic [511:0]        wr_req_data;
  logic [63:0]         wr_req_be;
  logic                wr_req_tph;
  logic [7:0]          wr_req_st;
  logic                line_sent_valid;
  logic [5:0]          line_sent_record;
  logic [31:0]         cnt_lines;

  logic                cpl_valid;
  logic                cpl_ready;
  logic [127:0]        cpl_data;
  logic [31:0]         cnt_completions;

  realigner u_realigner (.*);
  wr_combiner u_combiner (.*);
  line_buffer u_line_buffer (.*);
  cpl_tracker u_tracker (.*);

  // ==========================================================================
  // HOST MEMORY SCOREBOARD
  // ==========================================================================

  bit     byte_written [longint];
  int     write_ready_percent = 100;
  int     cpl_ready_percent = 100;
  longint lines_seen = 0;

  always_ff @(posedge clk) begin
    wr_req_ready <= ($urandom % 100) < write_ready_percent;
    cpl_ready <= ($urandom % 100) < cpl_ready_percent;
  end

  // owner of a host byte: packet, part (0 header, 1 payload) and offset in the part
  function automatic bit find_owner(longint addr, output int id, output int part, output int offset);
    for (int i = 0; i < packet_total; i++) begin
      if (p_read_cycle[i] >= 0 && payload_bytes(i) != 0) begin
        if (addr >= p_pay_addr[i] && addr < p_pay_addr[i] + 64'(payload_bytes(i))) begin
          id = i;
          part = 1;
          offset = int'(addr - p_pay_addr[i]);
          return 1'b1;
        end
      end
      if (p_response_cycle[i] >= 0 && p_hdr_drop[i] == 0 && header_bytes(i) != 0) begin
        if (addr >= p_hdr_addr[i] && addr < p_hdr_addr[i] + 64'(header_bytes(i))) begin
          id = i;
          part = 0;
          offset = int'(addr - p_hdr_addr[i]);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst && wr_req_valid && wr_req_ready) begin
      bit expect_tph;
      int line_owner;
      int line_part;
      lines_seen++;
      expect_tph = 1'b0;
      line_owner = -1;
      line_part = -1;
      for (int b = 0; b < 64; b++) begin
        if (wr_req_be[b]) begin
          longint addr;
          int id;
          int part;
          int offset;
          addr = {wr_req_addr, 6'd0} + 64'(b);
          if (byte_written.exists(addr)) begin
            $display("ERROR cycle %0d: byte 0x%0h written twice", cycle, addr);
            errors++;
          end
          byte_written[addr] = 1'b1;
          if (!find_owner(addr, id, part, offset)) begin
            $display("ERROR cycle %0d: byte 0x%0h written but owned by no packet", cycle, addr);
            errors++;
          end else begin
            if (wr_req_data[8*b +: 8] != packet_byte(id, part == 0 ? offset : offset + p_split[id])) begin
              $display("ERROR cycle %0d: packet %0d part %0d offset %0d wrong data", cycle, id, part, offset);
              errors++;
            end
            if (p_done_cycle[id] >= 0) begin
              $display("ERROR cycle %0d: packet %0d written after its completion", cycle, id);
              errors++;
            end
            if (part == 1 && line_part == 1 && line_owner != id) begin
              $display("ERROR cycle %0d: payload line mixes packets", cycle);
              errors++;
            end
            if (part != line_part && line_part >= 0) begin
              $display("ERROR cycle %0d: line mixes header and payload", cycle);
              errors++;
            end
            line_owner = id;
            line_part = part;
            p_written[id]++;
            if (part == 0) begin
              p_header_written[id]++;
            end
            if (p_first_write[id] < 0 && part == 1) begin
              p_first_write[id] = cycle;
            end
            if (p_tph_en[id] != 0 && offset < (part == 0 ? p_hdr_stash[id] : p_pay_stash[id])) begin
              expect_tph = 1'b1;
            end
          end
        end
      end
      if (wr_req_tph != expect_tph || (expect_tph && wr_req_st != 8'(p_steer[line_owner])) || (!expect_tph && wr_req_st != 8'd0)) begin
        $display("ERROR cycle %0d: line 0x%0h tph %0d st %0d, expected tph %0d", cycle, wr_req_addr, wr_req_tph, wr_req_st, expect_tph);
        errors++;
      end
    end
  end

  // TRACE
  bit trace = 0;

  always_ff @(posedge clk) begin
    if (trace && wr_req_valid && wr_req_ready) begin
      $display("trace %0d write line 0x%0h be %h", cycle, wr_req_addr, wr_req_be);
    end
    if (trace && hdr_result_valid) begin
      $display("trace %0d result record %0d addr 0x%0h drop %0d", cycle, hdr_result_record, hdr_result_addr, hdr_result_drop);
    end
    if (trace && hdr_piece_valid && hdr_piece_ready) begin
      $display("trace %0d piece record %0d line 0x%0h start %0d count %0d last %0d q %0d byte0 %0h", cycle, hdr_piece_record, hdr_piece_line, hdr_piece_start, hdr_piece_count, hdr_piece_last, hdr_piece_queue, hdr_piece_data[8*hdr_piece_start +: 8]);
    end
    if (trace && rec_valid) begin
      $display("trace %0d rec id %0d record %0d kind %0d hdr_len %0d", cycle, rec_id, alloc_record, rec_kind, rec_hdr_len);
    end
    if (trace && hdr_open_valid) begin
      $display("trace %0d open record %0d count %0d", cycle, hdr_open_record, hdr_open_count);
    end
    if (trace && cpl_valid && cpl_ready) begin
      $display("trace %0d completion queue %0d tag %0d", cycle, cpl_data[24:16], cpl_data[15:0]);
    end
    if (trace && u_tracker.grant_fire) begin
      $display("trace %0d grant record %0d queue %0d", cycle, u_tracker.grant_index, u_tracker.queue[u_tracker.grant_index]);
    end
    if (trace && line_sent_valid) begin
      $display("trace %0d sent record %0d", cycle, line_sent_record);
    end
  end

  // ==========================================================================
  // COMPLETION CHECK
  // ==========================================================================

  int completions = 0;
  int abandoned = 0;

  always_ff @(posedge clk) begin
    if (!rst && cpl_valid && cpl_ready) begin
      int queue;
      int id;
      int status;
      int expect_status;
      int expect_bytes;
      queue = int'(cpl_data[24:16]);
      completions++;
      if (queue_expect[queue].size() == 0) begin
        $display("ERROR cycle %0d: completion for queue %0d with nothing pending", cycle, queue);
        errors++;
      end else begin
        id = queue_expect[queue].pop_front();
        p_done_cycle[id] = cycle;
        status = int'(cpl_data[49:47]);
        expect_status = p_kind[id];
        if (p_hdr_drop[id] != 0) begin
          expect_status = STATUS_DROP_HEADER;
        end
        expect_bytes = ((p_hdr_drop[id] != 0) ? 0 : header_bytes(id)) + payload_bytes(id);
        if (cpl_data[15:0] != ((p_kind[id] == 1 || p_kind[id] == 3) ? 16'd0 : 16'(id))) begin
          $display("ERROR packet %0d: tag 0x%0h", id, cpl_data[15:0]);
          errors++;
        end
        if (cpl_data[38:25] != 14'(p_len[id]) || status != expect_status || cpl_data[50] != ((id % 7) == 3)) begin
          $display("ERROR packet %0d: completion length %0d status %0d", id, cpl_data[38:25], status);
          errors++;
        end
        if (cpl_data[46:39] != 8'((p_hdr_drop[id] != 0) ? 0 : header_bytes(id)) || cpl_data[127:64] != p_hdr_addr[id]) begin
          $display("ERROR packet %0d: header length %0d address 0x%0h", id, cpl_data[46:39], cpl_data[127:64]);
          errors++;
        end
        if (p_written[id] != expect_bytes) begin
          $display("ERROR cycle %0d: packet %0d completed with %0d of %0d bytes written", cycle, id, p_written[id], expect_bytes);
          errors++;
        end
      end
    end
  end

  // no handshake may be offered while the back end is in reset
  always_ff @(posedge clk) begin
    if (rst && cycle > 2 && (wr_req_valid || cpl_valid || desc_hdr_rsp_ready || hdr_piece_valid || hdr_piece_ready
                             || hdr_line_valid || hdr_line_ready || pay_main_valid || pay_tail_valid || pay_done)) begin
      $display("ERROR cycle %0d: a valid or ready is high during reset", cycle);
      errors++;
    end
  end

  // ==========================================================================
  // TESTS
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_until_done(int limit);
    longint start;
    start = cycle;
    release_gate = packet_total;
    while (completions < packet_total - abandoned && cycle - start < limit) begin
      @(posedge clk);
    end
    if (completions < packet_total - abandoned) begin
      $display("ERROR: %0d of %0d completions after %0d cycles", completions, packet_total - abandoned, limit);
      errors++;
    end
  endtask

  // one packet at a time, so that each sees an empty back end
  task automatic run_one_by_one(int spacing);
    for (int i = 0; i < packet_total; i++) begin
      release_gate = i + 1;
      wait_cycles(spacing);
    end
  endtask

  task automatic test_shift();
    // every shift amount, with and without a split, short and long payloads
    for (int offset = 0; offset < 64; offset++) begin
      add_packet(offset % 5, 300 + offset, 0, 54, offset);
      add_packet(5 + offset % 3, 70 + offset * 3, 2, 0, offset);
      add_packet(9, 64 + (offset * 7) % 64, 0, 1 + offset, 63 - offset);
    end
    run_until_done(20000);
  endtask

  task automatic test_beats();
    int splits [6] = '{54, 64, 100, 104, 127, 128};
    int offsets [4] = '{0, 10, 54, 63};
    int latency_max;
    flush_timeout = 16'd8;
    for (int s = 0; s < 6; s++) begin
      for (int o = 0; o < 4; o++) begin
        add_packet(1, 400, 0, splits[s], offsets[o]);
      end
    end
    add_packet(1, 200, 2, 0, 0);
    add_packet(1, 200, 2, 0, 33);
    run_one_by_one(60);
    run_until_done(5000);
    latency_max = 0;
    $display("latency  split  buffer offset  first payload write (cycles after the first read)");
    for (int i = 0; i < packet_total; i++) begin
      int latency;
      latency = int'(p_first_write[i] - p_read_cycle[i]);
      $display("latency  %5d  %13d  %0d", p_split[i], p_pay_addr[i] % 64, latency);
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    $display("latency maximum %0d", latency_max);
    if (latency_max > 15) begin
      errors++;
    end
  endtask

  task automatic test_merge();
    // back-to-back headers of one queue that share lines and cross line ends
    int lengths [8] = '{54, 30, 70, 14, 64, 90, 42, 66};
    hdr_ring[2] = HEADER_BASE + 64'd40;
    for (int i = 0; i < 24; i++) begin
      add_packet(2, 200 + i, 0, lengths[i % 8], i * 5);
    end
    for (int i = 0; i < 8; i++) begin
      add_packet(2, 20 + i * 13, 1, 0, 0);
    end
    // headers that leave a gap in the ring must not join the open line
    for (int i = 0; i < 6; i++) begin
      add_packet(2, 100, 0, 20, 0);
      p_hdr_skip[packet_total - 1] = (i % 2) * 3;
    end
    run_until_done(5000);
    $display("merge  %0d packets of one queue in %0d lines", packet_total, cnt_lines);
  endtask

  task automatic test_timeout();
    // Queues 20 to 31 each leave one open line. Lines closed to make room
    // complete at once, the others at the timeout.
    int early;
    flush_timeout = 16'd2000;
    for (int q = 0; q < 12; q++) begin
      add_packet(20 + q, 100, 0, 30, 0);
    end
    run_until_done(4000);
    early = 0;
    for (int q = 0; q < 12; q++) begin
      longint waited;
      waited = p_done_cycle[q] - p_read_cycle[q];
      $display("timeout  queue %0d completed after %0d cycles", 20 + q, waited);
      if (waited < 200) begin
        early++;
      end else if (waited < 2000 || waited > 2100) begin
        $display("ERROR: queue %0d closed at neither an eviction nor the timeout", 20 + q);
        errors++;
      end
    end
    $display("timeout  %0d lines evicted, %0d closed by the timeout", early, 12 - early);
    if (early < 4 || early > 6) begin
      $display("ERROR: %0d evictions, expected 4 to 6", early);
      errors++;
    end

    // a short timeout closes a lone line
    flush_timeout = 16'd40;
    add_packet(40, 100, 0, 30, 0);
    run_until_done(500);
    $display("timeout  lone line completed after %0d cycles with timeout 40", p_done_cycle[12] - p_read_cycle[12]);
    if (p_done_cycle[12] - p_read_cycle[12] < 40 || p_done_cycle[12] - p_read_cycle[12] > 80) begin
      errors++;
    end
  endtask

  task automatic test_release();
    // a late header space response holds the completion
    flush_timeout = 16'd8;
    add_packet(3, 100, 0, 54, 0);
    p_hdr_delay[0] = 60;
    add_packet(3, 80, 0, 54, 0);
    // a long packet whose later beats arrive with gaps
    add_packet(4, 3000, 0, 54, 17);
    p_gap[2] = 70;
    add_packet(4, 2000, 2, 0, 5);
    p_gap[3] = 50;
    run_until_done(10000);
    if (p_done_cycle[0] <= p_response_cycle[0] || p_done_cycle[1] <= p_done_cycle[0]) begin
      $display("ERROR: completion before its header response");
      errors++;
    end
    $display("release  late header: response at %0d, completion at %0d", p_response_cycle[0], p_done_cycle[0]);
  endtask

  task automatic test_pressure();
    flush_timeout = 16'd30;
    write_ready_percent = 60;
    cpl_ready_percent = 70;
    for (int i = 0; i < 600; i++) begin
      int kind;
      int len;
      kind = $urandom % 10;
      kind = (kind < 5) ? 0 : (kind < 7 ? 1 : (kind < 9 ? 2 : 3));
      len = (kind == 1) ? 1 + $urandom % 128 : 60 + $urandom % 700;
      add_packet($urandom % 12, len, kind, 14 + $urandom % 115, $urandom % 64);
      p_gap[i] = $urandom % 40;
      p_hdr_delay[i] = ($urandom % 8 == 0) ? $urandom % 20 : 0;
      p_hdr_drop[i] = ($urandom % 25 == 0) && kind != 2 && kind != 3;
    end
    run_until_done(60000);
  endtask

  task automatic test_rate(int kind, int len, int split, int queues, real lines_goal, real packets_goal);
    longint start_lines;
    longint start_cycle;
    int start_packets;
    flush_timeout = 16'd64;
    for (int i = 0; i < 2000; i++) begin
      add_packet(i % queues, len, kind, split, 5 + (i * 11) % 50);
    end
    release_gate = packet_total;
    wait_cycles(300);
    start_lines = lines_seen;
    start_cycle = cycle;
    start_packets = next_packet;
    wait_cycles(1000);
    $display("rate  kind %0d length %0d over %0d queues: %0.3f lines and %0.3f packets per cycle", kind, len, queues,
             real'(lines_seen - start_lines) / real'(cycle - start_cycle),
             real'(next_packet - start_packets) / real'(cycle - start_cycle));
    if (real'(lines_seen - start_lines) / real'(cycle - start_cycle) < lines_goal
        || real'(next_packet - start_packets) / real'(cycle - start_cycle) < packets_goal) begin
      $display("ERROR: rate below its goal");
      errors++;
    end
    run_until_done(20000);
  endtask

  task automatic test_reset();
    // reset in mid-traffic; packets caught in flight are lost, later ones pass
    flush_timeout = 16'd30;
    write_ready_percent = 80;
    for (int i = 0; i < 300; i++) begin
      int kind;
      kind = $urandom % 4;
      kind = (kind == 3) ? 2 : kind;
      add_packet($urandom % 6, (kind == 1) ? 1 + $urandom % 128 : 60 + $urandom % 400, kind, 14 + $urandom % 100, $urandom % 64);
    end
    release_gate = packet_total;
    wait_cycles(249);
    rst_next = 1'b1;
    wait_cycles(1);
    rst = 1'b1;
    for (int i = 0; i < packet_total; i++) begin
      if (p_read_cycle[i] >= 0 && p_done_cycle[i] < 0) begin
        p_done_cycle[i] = cycle;
        abandoned++;
      end
    end
    for (int q = 0; q < 512; q++) begin
      queue_expect[q].delete();
    end
    for (int i = next_packet; i < packet_total; i++) begin
      queue_expect[p_queue[i]].push_back(i);
    end
    $display("reset  at cycle %0d, %0d packets abandoned in flight, %0d to go", cycle, abandoned, packet_total - next_packet);
    wait_cycles(15);
    rst_next = 1'b0;
    wait_cycles(1);
    rst = 1'b0;
    if (line_credit || hdr_credit || cpl_credit) begin
      $display("ERROR: a credit is high in the first cycle after reset");
      errors++;
    end
    run_until_done(40000);
  endtask

  task automatic test_choke();
    // A nearly closed write port under one-beat split packets with late
    // header space responses stalls the header lane for long stretches.
    flush_timeout = 16'd20;
    write_ready_percent = 15;
    for (int i = 0; i < 800; i++) begin
      add_packet(i % 40, 64, 0, 10 + $urandom % 50, $urandom % 64);
      p_hdr_delay[i] = ($urandom % 4 == 0) ? $urandom % 12 : 0;
    end
    run_until_done(60000);
    if (cnt_drop_header != 32'd0) begin
      $display("ERROR: %0d headers dropped inside the block", cnt_drop_header);
      errors++;
    end
  endtask

  task automatic test_records();
    // A nearly closed completion port keeps the records close to exhaustion.
    flush_timeout = 16'd20;
    cpl_ready_percent = 5;
    for (int i = 0; i < 500; i++) begin
      add_packet(i % 48, 1 + $urandom % 64, 2, 0, $urandom % 64);
    end
    run_until_done(60000);
  endtask

  task automatic test_starve();
    // Lines stored during a write-port stall must not wait behind steady
    // traffic that could bypass them for ever.
    longint worst;
    flush_timeout = 16'd30;
    for (int i = 0; i < 1200; i++) begin
      add_packet(i % 16, 256, 2, 0, 0);
    end
    release_gate = packet_total;
    wait_cycles(100);
    write_ready_percent = 0;
    wait_cycles(60);
    write_ready_percent = 100;
    run_until_done(20000);
    worst = 0;
    for (int i = 0; i < packet_total; i++) begin
      if (p_done_cycle[i] - p_read_cycle[i] > worst) begin
        worst = p_done_cycle[i] - p_read_cycle[i];
      end
    end
    $display("starve  longest time from first read to completion %0d cycles", worst);
    if (worst > 600) begin
      $display("ERROR: stored lines waited too long");
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "shift";
    end
    trace = $test$plusargs("trace");
    for (int q = 0; q < 512; q++) begin
      hdr_ring[q] = HEADER_BASE + 64'(q) * 64'h100000 + 64'((q * 23) % 64);
    end
    for (int k = 0; k < 10; k++) begin
      tap_id[k] = 0;
    end
    wait_cycles(3);
    rst_next = 1'b0;
    wait_cycles(1);
    rst = 1'b0;
    case (test_name)
      "shift": test_shift();
      "beats": test_beats();
      "merge": test_merge();
      "timeout": test_timeout();
      "release": test_release();
      "pressure": test_pressure();
      "rate_lines": test_rate(0, 64, 54, 64, 0.995, 0.0);
      "rate_packets": test_rate(1, 64, 0, 64, 0.0, 0.0);
      "rate_packed": test_rate(1, 64, 0, 2, 0.0, 0.995);
      "reset": test_reset();
      "starve": test_starve();
      "choke": test_choke();
      "records": test_records();
      "rate_beats": test_rate(2, 256, 0, 64, 0.995, 0.0);
      default: begin
        $display("ERROR: unknown test %s", test_name);
        errors++;
      end
    endcase
    wait_cycles(10);
    $display("%s: %0d packets, %0d completions, %0d lines, %0d errors", test_name, packet_total, completions, cnt_lines, errors);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s", test_name);
    end
    $finish;
  end

endmodule
