// Policy lookahead, split records and descriptor traffic through the front end.
module policy_tb;
  import hse_pkg::*;
  import front_tb_pkg::*;

  parameter int RSP_DELAY = 1;                // response cycles after acceptance
  parameter int SEED = 1;

  localparam int WINDOW = HDR_WINDOW_BYTES;
  localparam int QUEUES = 16;

  // DUT SIGNALS
  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   rst_next = 1'b1;
  logic                   fifo_in_reset = 1'b0;

  logic                   ahead_valid = 1'b0;
  logic [QUEUE_W-1:0]     ahead_queue = '0;
  logic [LEN_W-1:0]       ahead_len = '0;
  logic                   ahead_take;
  logic                   start_allow;
  logic                   start_taken;
  logic                   flush_beat;
  logic                   line_credit = 1'b1;
  logic                   hdr_credit = 1'b1;
  logic                   cpl_credit = 1'b1;

  logic                   rd_valid = 1'b0;
  logic                   rd_first = 1'b0;
  logic                   rd_last = 1'b0;
  logic [5:0]             rd_nbytes = '0;
  logic [DATA_W-1:0]      rd_data = '0;
  logic                   rd_abort = 1'b0;

  logic [9:1]             tap_valid;
  logic [9:1]             tap_first;
  logic [9:1]             tap_last;
  logic [9:1]             tap_abort;
  logic [9:1][5:0]        tap_nbytes;
  logic [9:1][1:0]        tap_index;
  logic [9:1][DATA_W-1:0] tap_data;

  logic [7:0]             len_limit;
  logic                   len_long;
  logic [7:1][7:0]        ends;
  logic [7:1]             oks;
  logic                   beyond;

  logic                   rec_valid;
  logic [QUEUE_W-1:0]     rec_queue;
  logic [LEN_W-1:0]       rec_len;
  logic [1:0]             rec_kind;
  logic [7:0]             rec_hdr_len;
  logic [63:0]            rec_pay_addr;
  logic [15:0]            rec_tag;
  logic [5:0]             rec_pay_shift_sel;
  logic [1:0]             rec_pay_beat;
  logic [7:0]             rec_hdr_stash;
  logic [13:0]            rec_pay_stash;
  logic [7:0]             rec_steer;
  logic                   rec_tph_en;
  logic                   rec_beyond;
  logic                   rec_abort;

  logic                   desc_req_valid;
  logic                   desc_req_ready = 1'b1;
  logic [QUEUE_W-1:0]     desc_req_queue;
  logic                   desc_rsp_valid = 1'b0;
  logic                   desc_rsp_ready;
  logic [63:0]            desc_rsp_addr = '0;
  logic [15:0]            desc_rsp_tag = '0;
  logic                   desc_rsp_drop = 1'b0;
  logic                   desc_hdr_req_valid;
  logic                   desc_hdr_req_ready = 1'b1;
  logic [QUEUE_W-1:0]     desc_hdr_req_queue;
  logic [LEN_W-1:0]       desc_hdr_req_len;

  logic                   tbl_req = 1'b0;
  logic                   tbl_write = 1'b0;
  logic [QUEUE_W-1:0]     tbl_index = '0;
  logic [ENTRY_W-1:0]     tbl_wdata = '0;
  logic                   tbl_ack;
  logic [ENTRY_W-1:0]     tbl_rdata;
  logic [31:0]            cnt_packets;
  logic [31:0]            cnt_drop_buffer;

  always #5 clk = ~clk;

  // FRONT END
  beat_pipe pipe (
    .clk         (clk),
    .rst         (rst),
    .rd_valid    (rd_valid),
    .rd_first    (rd_first),
    .rd_last     (rd_last),
    .rd_nbytes   (rd_nbytes),
    .rd_data     (rd_data),
    .rd_abort    (rd_abort),
    .flush_beat  (flush_beat),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap_abort   (tap_abort),
    .tap_nbytes  (tap_nbytes),
    .tap_index   (tap_index),
    .tap_data    (tap_data)
  );

  hdr_parser parser (
    .clk        (clk),
    .tap_data   (tap_data[6:1]),
    .len_limit  (len_limit),
    .len_long   (len_long),
    .l2_end     (ends[1]),
    .l3_end     (ends[2]),
    .l4_end     (ends[3]),
    .vx_end     (ends[4]),
    .in_l2_end  (ends[5]),
    .in_l3_end  (ends[6]),
    .in_l4_end  (ends[7]),
    .l2_ok      (oks[1]),
    .l3_ok      (oks[2]),
    .l4_ok      (oks[3]),
    .vx_ok      (oks[4]),
    .in_l2_ok   (oks[5]),
    .in_l3_ok   (oks[6]),
    .in_l4_ok   (oks[7]),
    .beyond     (beyond)
  );

  policy dut (
    .clk                 (clk),
    .rst                 (rst),
    .rst_next            (rst_next),
    .scan_en             (1'b0),
    .fifo_in_reset       (fifo_in_reset),
    .ahead_valid         (ahead_valid),
    .ahead_queue         (ahead_queue),
    .ahead_len           (ahead_len),
    .ahead_take          (ahead_take),
    .start_allow         (start_allow),
    .start_taken         (start_taken),
    .flush_beat          (flush_beat),
    .line_credit         (line_credit),
    .hdr_credit          (hdr_credit),
    .cpl_credit          (cpl_credit),
    .tap_valid           (tap_valid[7:1]),
    .tap_last            (tap_last[7:1]),
    .tap_abort           (tap_abort[7:1]),
    .len_limit           (len_limit),
    .len_long            (len_long),
    .l2_end              (ends[1]),
    .l3_end              (ends[2]),
    .l4_end              (ends[3]),
    .vx_end              (ends[4]),
    .in_l2_end           (ends[5]),
    .in_l3_end           (ends[6]),
    .in_l4_end           (ends[7]),
    .l2_ok               (oks[1]),
    .l3_ok               (oks[2]),
    .l4_ok               (oks[3]),
    .vx_ok               (oks[4]),
    .in_l2_ok            (oks[5]),
    .in_l3_ok            (oks[6]),
    .in_l4_ok            (oks[7]),
    .beyond              (beyond),
    .rec_valid           (rec_valid),
    .rec_queue           (rec_queue),
    .rec_len             (rec_len),
    .rec_kind            (rec_kind),
    .rec_hdr_len         (rec_hdr_len),
    .rec_pay_addr        (rec_pay_addr),
    .rec_tag             (rec_tag),
    .rec_pay_shift_sel   (rec_pay_shift_sel),
    .rec_pay_beat        (rec_pay_beat),
    .rec_hdr_stash       (rec_hdr_stash),
    .rec_pay_stash       (rec_pay_stash),
    .rec_steer           (rec_steer),
    .rec_tph_en          (rec_tph_en),
    .rec_beyond          (rec_beyond),
    .rec_abort           (rec_abort),
    .desc_req_valid      (desc_req_valid),
    .desc_req_ready      (desc_req_ready),
    .desc_req_queue      (desc_req_queue),
    .desc_rsp_valid      (desc_rsp_valid),
    .desc_rsp_ready      (desc_rsp_ready),
    .desc_rsp_addr       (desc_rsp_addr),
    .desc_rsp_tag        (desc_rsp_tag),
    .desc_rsp_drop       (desc_rsp_drop),
    .desc_hdr_req_valid  (desc_hdr_req_valid),
    .desc_hdr_req_ready  (desc_hdr_req_ready),
    .desc_hdr_req_queue  (desc_hdr_req_queue),
    .desc_hdr_req_len    (desc_hdr_req_len),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_index           (tbl_index),
    .tbl_wdata           (tbl_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata),
    .cnt_packets         (cnt_packets),
    .cnt_drop_buffer     (cnt_drop_buffer)
  );

  // MODEL STATE
  typedef struct {
    int           id;
    int           queue_id;
    int           len;
    int           template_id;
    int           ends[8];
    logic [63:0]  entry;
    bit           whole;
    int           response;                   // index into responses, -1 when none
    int           start_cycle;
    int           abort_cycle;
    bit           flushed;
  } packet_t;

  typedef struct {
    logic [63:0]  addr;
    logic [15:0]  tag;
    bit           drop;
    int           due;
  } response_t;

  packet_t      waiting[$];                   // in the FIFO, not yet started
  packet_t      started[$];                   // started or flushed, record not yet seen
  bytes_t       packet_bytes[int];
  response_t    responses[$];                 // every response in request order
  int           requests_accepted = 0;
  int           responses_sent = 0;
  int           answer_next = 0;              // next response owner among non-whole packets
  int           hdr_expected[$];
  logic [63:0]  ref_table[512];
  int           queue_list[QUEUES];

  int           cycle = 0;
  int           errors = 0;
  int           announced = 0;                // taken announcements still in waiting
  int           next_id = 0;
  bit           supply = 1'b0;
  int           supply_percent = 100;
  int           gap_percent = 0;
  int           min_len = 1;
  int           max_len = 300;
  int           rsp_ready_percent = 100;
  int           hdr_ready_percent = 100;
  int           req_ready_percent = 100;
  int           drop_percent = 0;
  bit           random_credit = 1'b0;
  bit           offer_in_reset = 1'b1;        // drive valids into the first reset

  bit           reading = 1'b0;
  packet_t      current;
  int           beat_next;
  int           beats_total;
  bit           read_free = 1'b0;

  int           starts = 0;
  int           first_start = 0;
  int           last_start = -1;
  int           records_seen = 0;
  int           flushed_expected = 0;
  int           flush_beats = 0;
  int           kind_seen[4];
  int           aborted_seen = 0;
  int           drops_seen = 0;
  int           hdr_seen = 0;
  int           count_starts = 0;             // since the last core reset
  int           count_drops = 0;

  assign start_taken = start_allow & read_free & ~fifo_in_reset;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // PACKET SUPPLY
  function automatic packet_t new_packet();
    packet_t p;
    bytes_t  b;
    p.id = next_id;
    next_id++;
    p.queue_id = queue_list[$urandom_range(QUEUES - 1)];
    p.template_id = $urandom_range(TEMPLATES - 1);
    p.len = $urandom_range(min_len, max_len);
    template_headers(p.template_id, b, p.ends);
    while (b.size() < p.len) begin
      b.push_back(8'($urandom));
    end
    packet_bytes[p.id] = b;
    p.response = -1;
    p.start_cycle = -1;
    p.abort_cycle = -1;
    p.flushed = 1'b0;
    return p;
  endfunction

  // CYCLE MODEL OF RX_FIFO, DESCRIPTOR SOURCE AND CHECKS
  // DUT outputs are sampled at the clock edge and model outputs change
  // after it.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      if (ahead_take || desc_rsp_ready || desc_req_valid || desc_hdr_req_valid || rec_valid ||
          start_allow || flush_beat || tbl_ack) begin
        fail("a valid or ready output is high during reset");
      end
    end

    // Announcement taken
    if (ahead_valid && ahead_take) begin
      waiting[announced].entry = ref_table[waiting[announced].queue_id];
      waiting[announced].whole = (waiting[announced].len < int'(waiting[announced].entry[19:12])) &&
                                 (waiting[announced].len <= WINDOW);
      if (!waiting[announced].whole) begin
        waiting[announced].response = answer_next;
        answer_next++;
      end
      announced++;
    end

    // Buffer request and response
    if (desc_req_valid && desc_req_ready) begin
      response_t r;
      r.addr = {$urandom, $urandom};
      r.tag = 16'(requests_accepted + 1);
      r.drop = $urandom_range(99) < drop_percent;
      r.due = cycle + RSP_DELAY;
      responses.push_back(r);
      requests_accepted++;
    end
    if (desc_rsp_valid && desc_rsp_ready) begin
      responses_sent++;
    end
    if (rst) begin
      desc_rsp_valid <= offer_in_reset;
    end else if (responses_sent < requests_accepted && responses[responses_sent].due <= cycle + 1 &&
                 $urandom_range(99) < rsp_ready_percent) begin
      desc_rsp_valid <= 1'b1;
      desc_rsp_addr <= responses[responses_sent].addr;
      desc_rsp_tag <= responses[responses_sent].tag;
      desc_rsp_drop <= responses[responses_sent].drop;
    end else if (!(desc_rsp_valid && !desc_rsp_ready)) begin
      desc_rsp_valid <= 1'b0;
    end
    desc_req_ready <= $urandom_range(99) < req_ready_percent;

    // Split records
    if (rec_valid) begin
      check_record();
    end

    // Header space requests
    if (desc_hdr_req_valid && desc_hdr_req_ready) begin
      if (hdr_expected.size() == 0) begin
        fail("unexpected header space request");
      end else begin
        int want;
        want = hdr_expected.pop_front();
        if (int'({desc_hdr_req_queue, desc_hdr_req_len}) != want) begin
          fail($sformatf("header request queue %0d len %0d, expected queue %0d len %0d",
                         desc_hdr_req_queue, desc_hdr_req_len, want >> LEN_W, want % (1 << LEN_W)));
        end
      end
      hdr_seen++;
    end
    desc_hdr_req_ready <= $urandom_range(99) < hdr_ready_percent;

    if (flush_beat) begin
      flush_beats++;
    end

    // FIFO read port: beats reach rd_* in the cycle after their read
    rd_valid <= 1'b0;
    rd_first <= 1'b0;
    rd_last <= 1'b0;
    rd_abort <= 1'b0;
    if (fifo_in_reset && reading) begin
      rd_valid <= 1'b1;
      rd_last <= 1'b1;
      rd_abort <= 1'b1;
      rd_nbytes <= '0;
      rd_data <= {16{$urandom}};
      for (int i = 0; i < started.size(); i++) begin
        if (started[i].id == current.id) begin
          started[i].abort_cycle = cycle + 1;
        end
      end
      reading = 1'b0;
    end else if (start_taken) begin
      if (waiting.size() == 0 || announced == 0) begin
        fail("start with no announced packet");
      end else begin
        current = waiting.pop_front();
        announced--;
        current.start_cycle = cycle;
        started.push_back(current);
        beats_total = (current.len + 63) / 64;
        beat_next = 0;
        reading = 1'b1;
        starts++;
        count_starts++;
        if (starts == 20) begin
          first_start = cycle;
        end
        last_start = cycle;
        drive_beat();
      end
    end else if (reading && !fifo_in_reset) begin
      if (beat_next < GATE_BEATS || $urandom_range(99) >= gap_percent) begin
        drive_beat();
      end
    end

    // Lost packets at a FIFO reset: taken ones leave as flush records
    if (fifo_in_reset) begin
      for (int i = 0; i < announced; i++) begin
        packet_t p;
        p = waiting[i];
        p.flushed = 1'b1;
        started.push_back(p);
        flushed_expected++;
      end
      waiting.delete();
      announced = 0;
    end

    // New packets and the next announcement
    if (supply && !fifo_in_reset && waiting.size() < 48 && $urandom_range(99) < supply_percent) begin
      waiting.push_back(new_packet());
    end
    if (rst) begin
      ahead_valid <= offer_in_reset;
    end else if (!fifo_in_reset && announced < waiting.size()) begin
      ahead_valid <= 1'b1;
      ahead_queue <= QUEUE_W'(waiting[announced].queue_id);
      ahead_len <= LEN_W'(waiting[announced].len);
    end else begin
      ahead_valid <= 1'b0;
    end
    read_free <= !fifo_in_reset && !(reading && beat_next < beats_total) && waiting.size() != 0;

    if (random_credit) begin
      line_credit <= $urandom_range(9) != 0;
      hdr_credit <= $urandom_range(9) != 0;
      cpl_credit <= $urandom_range(9) != 0;
    end
  end

  task automatic drive_beat();
    bytes_t b;
    b = packet_bytes[current.id];
    rd_valid <= 1'b1;
    rd_first <= beat_next == 0;
    rd_last <= beat_next == beats_total - 1;
    rd_nbytes <= 6'(current.len - 64 * beat_next);
    for (int i = 0; i < 64; i++) begin
      rd_data[8 * i +: 8] <= (64 * beat_next + i < current.len) ? b[64 * beat_next + i] : 8'($urandom);
    end
    beat_next++;
    if (beat_next == beats_total) begin
      reading = 1'b0;
    end
  endtask

  // REFERENCE SPLIT RECORD
  task automatic check_record();
    packet_t     p;
    bit          found[8];
    bit          want_beyond;
    int          split;
    int          want_kind;
    int          want_hdr;
    logic [63:0] addr;
    logic [15:0] tag;
    bit          drop;
    bit          want_abort;

    records_seen++;
    if (started.size() == 0) begin
      fail("split record with no started packet");
      return;
    end
    p = started.pop_front();
    if (rec_queue != QUEUE_W'(p.queue_id) || rec_len != LEN_W'(p.len)) begin
      fail($sformatf("record queue %0d len %0d, expected packet %0d queue %0d len %0d",
                     rec_queue, rec_len, p.id, p.queue_id, p.len));
      return;
    end

    addr = '0;
    tag = '0;
    drop = 1'b0;
    if (p.response >= 0) begin
      addr = responses[p.response].addr;
      tag = responses[p.response].tag;
      drop = responses[p.response].drop;
    end

    reference_found(p.ends, p.len, WINDOW, found, want_beyond);
    split = reference_split(int'(p.entry[2:0]), int'(p.entry[11:4]), p.ends, found, p.len, WINDOW);
    if (drop) begin
      want_kind = 3;
      want_hdr = 0;
    end else if (p.whole) begin
      want_kind = 1;
      want_hdr = p.len;
    end else if (p.flushed) begin
      want_kind = 2;
      want_hdr = 0;
    end else begin
      want_kind = (split > 0) ? 0 : 2;
      want_hdr = split;
    end
    if (p.flushed) begin
      want_hdr = 0;
      want_beyond = 1'b0;
    end
    want_abort = p.flushed || (p.abort_cycle >= 0 && p.abort_cycle <= p.start_cycle + 7);

    if (rec_abort !== want_abort) begin
      fail($sformatf("packet %0d abort %b expected %b", p.id, rec_abort, want_abort));
    end
    if (rec_hdr_stash != p.entry[27:20] || rec_pay_stash != p.entry[41:28] || rec_steer != p.entry[49:42] ||
        rec_tph_en != p.entry[3]) begin
      fail($sformatf("packet %0d stash or steering fields differ from the entry", p.id));
    end

    // A packet cut by the FIFO reset carries whatever the parser saw.
    if (p.abort_cycle < 0) begin
      if (rec_kind != 2'(want_kind) || rec_hdr_len != 8'(want_hdr) || rec_beyond !== want_beyond) begin
        fail($sformatf("packet %0d template %0d len %0d mode %0d: kind %0d hdr_len %0d beyond %b, expected %0d %0d %b",
                       p.id, p.template_id, p.len, p.entry[2:0], rec_kind, rec_hdr_len, rec_beyond,
                       want_kind, want_hdr, want_beyond));
      end
      if (want_kind == 0 || want_kind == 2) begin
        if (rec_pay_addr != addr || rec_tag != tag) begin
          fail($sformatf("packet %0d buffer %h tag %0d, expected %h tag %0d", p.id, rec_pay_addr, rec_tag, addr, tag));
        end
        if (!p.flushed && (rec_pay_shift_sel != 6'(addr[5:0] - 6'(split)) || rec_pay_beat != 2'(split / 64))) begin
          fail($sformatf("packet %0d shift %0d beat %0d, expected %0d %0d", p.id, rec_pay_shift_sel, rec_pay_beat,
                         6'(addr[5:0] - 6'(split)), split / 64));
        end
      end else if (rec_tag != 16'd0) begin
        fail($sformatf("packet %0d without buffer has tag %0d", p.id, rec_tag));
      end
    end

    if ((rec_kind == 2'd0 || rec_kind == 2'd1) && rec_hdr_len != 8'd0) begin
      hdr_expected.push_back(int'({rec_queue, LEN_W'(rec_hdr_len)}));
    end
    kind_seen[rec_kind]++;
    aborted_seen += int'(rec_abort);
    drops_seen += int'(drop && !p.flushed);
    count_drops += int'(drop && !p.flushed);
  endtask

  // TABLE COMMANDS
  task automatic table_command(input bit write, input int index, input logic [63:0] data,
                               output logic [63:0] read_data);
    @(posedge clk);
    tbl_req <= 1'b1;
    tbl_write <= write;
    tbl_index <= QUEUE_W'(index);
    tbl_wdata <= data;
    @(posedge clk);
    if (write) begin
      ref_table[index] = data;
    end
    while (!tbl_ack) begin
      @(posedge clk);
    end
    read_data = tbl_rdata;
    tbl_req <= 1'b0;
    @(posedge clk);
    while (tbl_ack) begin
      @(posedge clk);
    end
  endtask

  function automatic logic [63:0] random_entry(input int threshold_kind);
    logic [63:0] e;
    e = {$urandom, $urandom};
    e[63:50] = '0;
    e[2:0] = 3'($urandom_range(7));
    case (threshold_kind)
      0: e[19:12] = 8'd0;
      1: e[19:12] = 8'd255;
      default: e[19:12] = 8'($urandom_range(3) == 0 ? 0 : $urandom_range(255));
    endcase
    if ($urandom_range(3) == 0) begin
      e[11:4] = 8'($urandom_range(WINDOW + 20));
    end
    return e;
  endfunction

  task automatic load_table(input int threshold_kind);
    logic [63:0] unused;
    for (int q = 0; q < QUEUES; q++) begin
      table_command(1'b1, queue_list[q], random_entry(threshold_kind), unused);
    end
  endtask

  task automatic drain();
    supply = 1'b0;
    while (waiting.size() != 0 || started.size() != 0 || reading) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_next <= 1'b1;
    @(posedge clk);
    rst <= 1'b1;
    supply = 1'b0;
    repeat (6) @(posedge clk);
    waiting.delete();
    started.delete();
    announced = 0;
    reading = 1'b0;
    hdr_expected.delete();
    responses.delete();
    requests_accepted = 0;
    responses_sent = 0;
    answer_next = 0;
    desc_rsp_valid <= 1'b0;
    count_starts = 0;
    count_drops = 0;
    rst_next <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
  endtask

  // TEST SEQUENCE
  initial begin
    logic [63:0] data;
    int          rate_milli;

    void'($urandom(SEED));
    for (int q = 0; q < QUEUES; q++) begin
      queue_list[q] = (q < QUEUES / 2) ? q * 3 : 256 + q * 5;
    end
    for (int q = 0; q < 512; q++) begin
      ref_table[q] = 'x;
    end

    // Reset with traffic offered
    repeat (5) @(posedge clk);
    offer_in_reset = 1'b0;
    repeat (2) @(posedge clk);
    rst_next <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // One-beat packets, every ready high, every packet asks for a buffer
    load_table(0);
    min_len = 40;
    max_len = 64;
    supply = 1'b1;
    repeat (600) @(posedge clk);
    rate_milli = 1000 * (starts - 20) / (last_start - first_start);
    $display("rate with buffer requests, response after %0d cycles: %0d starts in %0d cycles after the first 20 (%0d.%03d per cycle)",
             RSP_DELAY, starts - 20, last_start - first_start, rate_milli / 1000, rate_milli % 1000);
    if (rate_milli < 995) begin
      fail("one packet per cycle not sustained with buffer requests");
    end
    drain();

    // One-beat packets below the threshold
    load_table(1);
    starts = 0;
    supply = 1'b1;
    repeat (600) @(posedge clk);
    rate_milli = 1000 * (starts - 20) / (last_start - first_start);
    $display("rate below threshold: %0d starts in %0d cycles after the first 20 (%0d.%03d per cycle)",
             starts - 20, last_start - first_start, rate_milli / 1000, rate_milli % 1000);
    if (rate_milli < 995) begin
      fail("one packet per cycle not sustained below the threshold");
    end
    drain();

    // Random traffic with back-pressure, drops and table commands
    load_table(2);
    min_len = 1;
    max_len = 400;
    supply_percent = 70;
    gap_percent = 30;
    rsp_ready_percent = 70;
    hdr_ready_percent = 70;
    req_ready_percent = 70;
    drop_percent = 10;
    random_credit = 1'b1;
    supply = 1'b1;
    for (int n = 0; n < 40; n++) begin
      int q;
      logic [63:0] entry;
      repeat ($urandom_range(20, 80)) @(posedge clk);
      q = queue_list[$urandom_range(QUEUES - 1)];
      entry = random_entry(2);
      table_command(1'b1, q, entry, data);
      table_command(1'b0, q, '0, data);
      if (data !== entry) begin
        fail($sformatf("table read of queue %0d gave %h, expected %h", q, data, entry));
      end
    end

    // Long stalls on each descriptor channel
    hdr_ready_percent = 0;
    repeat (300) @(posedge clk);
    hdr_ready_percent = 70;
    req_ready_percent = 0;
    repeat (300) @(posedge clk);
    req_ready_percent = 70;
    rsp_ready_percent = 0;
    repeat (300) @(posedge clk);
    rsp_ready_percent = 70;

    // FIFO resets in mid-traffic
    for (int n = 0; n < 12; n++) begin
      repeat ($urandom_range(30, 120)) @(posedge clk);
      @(posedge clk);
      fifo_in_reset <= 1'b1;
      repeat (24) @(posedge clk);
      fifo_in_reset <= 1'b0;
    end
    drain();

    // Core reset in mid-traffic, table contents kept
    supply = 1'b1;
    repeat (200) @(posedge clk);
    core_reset();
    supply = 1'b1;
    repeat (400) @(posedge clk);
    drain();

    $display("policy_tb response delay %0d: %0d records, kinds %0d/%0d/%0d/%0d, %0d aborted, %0d flush beats (%0d expected), %0d drops, %0d header requests, counters %0d packets %0d drops, %0d errors",
             RSP_DELAY, records_seen, kind_seen[0], kind_seen[1], kind_seen[2], kind_seen[3], aborted_seen,
             flush_beats, flushed_expected, drops_seen, hdr_seen, cnt_packets, cnt_drop_buffer, errors);
    if (cnt_packets != 32'(count_starts) || cnt_drop_buffer != 32'(count_drops)) begin
      fail($sformatf("counters %0d packets %0d drops, expected %0d and %0d", cnt_packets, cnt_drop_buffer,
                     count_starts, count_drops));
    end
    if (flush_beats != flushed_expected) begin
      fail("flush beat count differs from the flushed records");
    end
    if (hdr_expected.size() != 0) begin
      fail($sformatf("%0d header requests never sent", hdr_expected.size()));
    end
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
