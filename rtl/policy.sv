// Per-packet policy: table lookup, buffer requests and the split record.
module policy
  import hse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_next,
  input  logic                    scan_en,
  input  logic                    fifo_in_reset,

  // LOOKAHEAD FROM RX_FIFO
  input  logic                    ahead_valid,
  input  logic [QUEUE_W-1:0]      ahead_queue,
  input  logic [LEN_W-1:0]        ahead_len,
  output logic                    ahead_take,

  // PACKET START
  output logic                    start_allow,  // registered
  input  logic                    start_taken,  // cycle 0
  output logic                    flush_beat,   // to beat_pipe, cycle 1

  // CREDITS
  input  logic                    line_credit,
  input  logic                    hdr_credit,
  input  logic                    cpl_credit,

  // BEAT TAPS
  input  logic [7:1]              tap_valid,
  input  logic [7:1]              tap_last,
  input  logic [7:1]              tap_abort,

  // PARSER
  output logic [7:0]              len_limit,    // cycle 2
  output logic                    len_long,     // cycle 2
  input  logic [7:0]              l2_end,
  input  logic [7:0]              l3_end,
  input  logic [7:0]              l4_end,
  input  logic [7:0]              vx_end,
  input  logic [7:0]              in_l2_end,
  input  logic [7:0]              in_l3_end,
  input  logic [7:0]              in_l4_end,
  input  logic                    l2_ok,
  input  logic                    l3_ok,
  input  logic                    l4_ok,
  input  logic                    vx_ok,
  input  logic                    in_l2_ok,
  input  logic                    in_l3_ok,
  input  logic                    in_l4_ok,
  input  logic                    beyond,

  // SPLIT RECORD, cycle 9
  output logic                    rec_valid,
  output logic [QUEUE_W-1:0]      rec_queue,
  output logic [LEN_W-1:0]        rec_len,
  output logic [1:0]              rec_kind,
  output logic [7:0]              rec_hdr_len,
  output logic [63:0]             rec_pay_addr,
  output logic [15:0]             rec_tag,
  output logic [5:0]              rec_pay_shift_sel,
  output logic [1:0]              rec_pay_beat,
  output logic [7:0]              rec_hdr_stash,
  output logic [13:0]             rec_pay_stash,
  output logic [7:0]              rec_steer,
  output logic                    rec_tph_en,
  output logic                    rec_beyond,
  output logic                    rec_abort,
  output logic                    rec_pay_expected,  // payload lines follow
  output logic                    rec_hdr_expected,  // header bytes follow
  output logic                    rec_start_wrap,    // buffer offset below the split's line offset

  // BUFFER REQUEST AND RESPONSE
  output logic                    desc_req_valid,
  input  logic                    desc_req_ready,
  output logic [QUEUE_W-1:0]      desc_req_queue,
  input  logic                    desc_rsp_valid,
  output logic                    desc_rsp_ready,
  input  logic [63:0]             desc_rsp_addr,
  input  logic [15:0]             desc_rsp_tag,
  input  logic                    desc_rsp_drop,

  // HEADER SPACE REQUEST
  output logic                    desc_hdr_req_valid,
  input  logic                    desc_hdr_req_ready,
  output logic [QUEUE_W-1:0]      desc_hdr_req_queue,
  output logic [LEN_W-1:0]        desc_hdr_req_len,

  // TABLE COMMAND FROM CFG_REGS
  input  logic                    tbl_req,
  input  logic                    tbl_write,
  input  logic [QUEUE_W-1:0]      tbl_index,
  input  logic [ENTRY_W-1:0]      tbl_wdata,
  output logic                    tbl_ack,
  output logic [ENTRY_W-1:0]      tbl_rdata,

  // COUNTERS
  output logic [31:0]             cnt_packets,
  output logic [31:0]             cnt_drop_buffer
);

  // Sixteen records keep one packet per cycle with responses up to ten
  // cycles after their request.
  localparam int RECORDS = 2 * OUTSTANDING_REQUESTS;
  localparam int SLOT_W = $clog2(RECORDS);
  localparam int RSP_DEPTH = 4;
  localparam int RSP_W = $clog2(RSP_DEPTH);
  localparam int HDR_QUEUE_DEPTH = 16;
  localparam int HDR_COUNT_W = $clog2(HDR_QUEUE_DEPTH) + 1;
  localparam logic [7:0] WINDOW = 8'(HDR_WINDOW_BYTES);

  typedef struct packed {
    logic [QUEUE_W-1:0]  queue_id;
    logic [LEN_W-1:0]    len;
    logic [2:0]          mode;
    logic                tph_en;
    logic [7:0]          fixed;
    logic [7:0]          hdr_stash;
    logic [13:0]         pay_stash;
    logic [7:0]          steer;
  } record_t;

  typedef struct packed {
    record_t             rec;
    logic                whole;
    logic                drop;
    logic                flush;
    logic [63:0]         addr;
    logic [15:0]         tag;
    logic                fixed_nonzero;
    logic [5:0]          fixed_shift;
  } flight_t;

  logic                 start;
  logic                 flush_go;

  // TABLE COMMAND AND ANNOUNCEMENT INTAKE
  // A table command takes the lookup slot of one announcement.
  logic                 tbl_busy;
  logic                 tbl_ack_q;
  logic                 tbl_start;
  logic                 room;
  logic [SLOT_W-1:0]    tail;

  logic                 l1_valid;
  logic                 l1_cmd;
  logic                 l1_write;
  logic [QUEUE_W-1:0]   l1_queue;
  logic [LEN_W-1:0]     l1_len;
  logic [SLOT_W-1:0]    l1_slot;

  // RESET COPY FOR THE TAKE
  // The take and the table start are gated by a flop that loads rst_next
  // beside the unit's copy. It switches in the same cycle as rst and keeps
  // the unit's reset net, which reaches every flop here, off the walker's
  // step path in rx_fifo.
  logic                 take_rst;

  (* keep *)
  always_ff @(posedge clk) begin
    take_rst <= rst_next;
  end

  assign tbl_start = tbl_req & ~tbl_busy & ~take_rst;
  // ahead_valid is already low while the FIFO is in reset, so the take
  // leaves fifo_in_reset out and stays short on the walker's step path.
  assign ahead_take = ahead_valid & room & ~tbl_start & ~take_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
      tail <= '0;
    end else begin
      l1_valid <= tbl_start | ahead_take;
      if (ahead_take) begin
        tail <= tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    l1_cmd <= tbl_start;
    l1_write <= tbl_write;
    l1_queue <= tbl_start ? tbl_index : ahead_queue;
    l1_len <= ahead_len;
    l1_slot <= tail;
  end

  // TABLE READ
  logic                 table_we;
  logic                 ce_low;
  logic                 ce_high;
  logic [ENTRY_W-1:0]   rdata_low;
  logic [ENTRY_W-1:0]   rdata_high;

  assign table_we = l1_cmd & l1_write;
  assign ce_low = l1_valid & ~l1_queue[8] & ~rst;
  assign ce_high = l1_valid & l1_queue[8] & ~rst;

  ram_table_256x64 table_low (
    .clk    (clk),
    .ce     (ce_low),
    .we     (table_we),
    .addr   (l1_queue[7:0]),
    .wdata  (tbl_wdata),
    .rdata  (rdata_low)
  );

  ram_table_256x64 table_high (
    .clk    (clk),
    .ce     (ce_high),
    .we     (table_we),
    .addr   (l1_queue[7:0]),
    .wdata  (tbl_wdata),
    .rdata  (rdata_high)
  );

  logic                 l2_valid;
  logic                 l2_cmd;
  logic                 l2_write;
  logic                 l2_high;
  logic [QUEUE_W-1:0]   l2_queue;
  logic [LEN_W-1:0]     l2_len;
  logic                 l2_in_window;          // also below 256 bytes
  logic [SLOT_W-1:0]    l2_slot;
  logic [1:0]           l2_high_held;          // one copy per 32 entry bits

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    l2_cmd <= l1_cmd;
    l2_write <= l1_write;
    l2_high <= l1_queue[8];
    l2_queue <= l1_queue;
    l2_len <= l1_len;
    l2_in_window <= l1_len <= LEN_W'(HDR_WINDOW_BYTES) && l1_len[13:8] == '0;
    l2_slot <= l1_slot;
  end

  for (genvar c = 0; c < 2; c++) begin : gen_high_copy
    (* keep *)
    always_ff @(posedge clk) begin
      l2_high_held[c] <= l1_queue[8];
    end
  end

  // ENTRY DECODE AND SMALL-PACKET TEST
  logic [ENTRY_W-1:0]   entry;
  logic [2:0]           entry_mode;
  logic                 entry_whole;
  logic                 l2_fill;
  logic                 req_push;
  record_t              l2_record;

  logic                 whole_low;
  logic                 whole_high;

  assign entry[31:0] = l2_high_held[0] ? rdata_high[31:0] : rdata_low[31:0];
  assign entry[63:32] = l2_high_held[1] ? rdata_high[63:32] : rdata_low[63:32];
  assign entry_mode = (entry[2:0] > 3'(MODE_FIXED)) ? 3'(MODE_NONE) : entry[2:0];

  // The threshold is compared on both macros' outputs, so that the late
  // read data meets one comparator and the bank select comes last.
  assign whole_low = l2_len[7:0] < rdata_low[19:12];
  assign whole_high = l2_len[7:0] < rdata_high[19:12];
  assign entry_whole = l2_in_window & (l2_high ? whole_high : whole_low);
  assign l2_fill = l2_valid & ~l2_cmd;
  assign req_push = l2_fill & ~entry_whole;

  always_comb begin
    l2_record.queue_id = l2_queue;
    l2_record.len = l2_len;
    l2_record.mode = entry_mode;
    l2_record.tph_en = entry[3];
    l2_record.fixed = entry[11:4];
    l2_record.hdr_stash = entry[27:20];
    l2_record.pay_stash = entry[41:28];
    l2_record.steer = entry[49:42];
  end

  // TABLE COMMAND ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_busy <= 1'b0;
      tbl_ack_q <= 1'b0;
    end else begin
      if (tbl_start) begin
        tbl_busy <= 1'b1;
      end
      if (l2_valid && l2_cmd) begin
        tbl_ack_q <= 1'b1;
      end else if (tbl_ack_q && !tbl_req) begin
        tbl_ack_q <= 1'b0;
        tbl_busy <= 1'b0;
      end
    end
  end

  logic                 rdata_clk;

  clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (l2_valid && l2_cmd && !l2_write),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    tbl_rdata <= entry;
  end

  assign tbl_ack = tbl_ack_q & ~rst;

  // BUFFER REQUESTS
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 req_moved;
  /* verilator lint_on UNUSEDSIGNAL */

  policy_queue #(.WIDTH(QUEUE_W), .DEPTH(RECORDS)) request_queue (
    .clk        (clk),
    .rst        (rst),
    .rst_next   (rst_next),
    .scan_en    (scan_en),
    .push       (req_push),
    .push_data  (l2_queue),
    .out_valid  (desc_req_valid),
    .out_ready  (desc_req_ready),
    .out_data   (desc_req_queue),
    .moved      (req_moved)
  );

  // RECORD SLOTS
  record_t              slots [RECORDS];
  logic [RECORDS-1:0]   slot_whole;
  logic [RECORDS-1:0]   filled;
  logic [SLOT_W-1:0]    head;
  logic [RECORDS-1:0]   head_select;           // head, one-hot, for the record read
  logic [SLOT_W:0]      used;
  logic [SLOT_W:0]      used_next;
  logic [RECORDS-1:0]   filled_next;

  for (genvar k = 0; k < RECORDS; k++) begin : gen_slot
    logic               slot_clk;
    record_t            slot_record;
    logic               slot_is_whole;

    clock_gate u_gate (
      .clk     (clk),
      .en      (l2_fill && l2_slot == SLOT_W'(k)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_record <= l2_record;
      slot_is_whole <= entry_whole;
    end

    assign slots[k] = slot_record;
    assign slot_whole[k] = slot_is_whole;
  end

  always_comb begin
    filled_next = filled;
    if (l2_fill) begin
      filled_next[l2_slot] = 1'b1;
    end
    if (start) begin
      filled_next[head] = 1'b0;
    end
  end

  // The count, and whether it leaves room, are formed for each step before
  // the late take and start pick one.
  logic                 room_next;
  logic                 below_full;
  logic                 below_full_less;
  logic [SLOT_W:0]      used_up;
  logic [SLOT_W:0]      used_down;

  assign below_full = used < (SLOT_W + 1)'(RECORDS);
  assign below_full_less = used < (SLOT_W + 1)'(RECORDS - 1);
  assign used_up = used + 1'b1;
  assign used_down = used - 1'b1;

  always_comb begin
    case ({ahead_take, start})
      2'b10: begin
        used_next = used_up;
        room_next = below_full_less;
      end
      2'b01: begin
        used_next = used_down;
        room_next = 1'b1;
      end
      default: begin
        used_next = used;
        room_next = below_full;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      head <= '0;
      head_select <= RECORDS'(1);
      used <= '0;
      room <= 1'b0;
    end else begin
      filled <= filled_next;
      head <= head + SLOT_W'(start);
      if (start) begin
        head_select <= {head_select[RECORDS-2:0], head_select[RECORDS-1]};
      end
      used <= used_next;
      room <= room_next;
    end
  end

  // BUFFER RESPONSES
  // Responses arrive in request order and wait here for their records.
  logic [63:0]          rsp_addr [RSP_DEPTH];
  logic [15:0]          rsp_tag [RSP_DEPTH];
  logic                 rsp_drop [RSP_DEPTH];
  logic [RSP_W-1:0]     rsp_write_ptr;
  logic [1:0][RSP_DEPTH-1:0] rsp_read_select;  // one-hot, address copy and tag copy
  logic [RSP_W:0]       rsp_count;
  logic [RSP_W:0]       rsp_count_next;
  logic                 rsp_ready_q;
  logic                 rsp_push;
  logic                 rsp_pop;
  record_t              head_record;
  logic                 head_whole;
  logic                 head_wants_rsp;

  // Decoded AND-OR read of the oldest record
  always_comb begin
    head_record = '0;
    for (int k = 0; k < RECORDS; k++) begin
      if (head_select[k]) begin
        head_record = head_record | slots[k];
      end
    end
  end

  assign head_whole = slot_whole[head];
  assign head_wants_rsp = ~head_whole;
  assign desc_rsp_ready = rsp_ready_q;
  assign rsp_push = desc_rsp_valid & desc_rsp_ready;
  assign rsp_pop = start & head_wants_rsp;
  assign rsp_count_next = rsp_count + (RSP_W + 1)'(rsp_push) - (RSP_W + 1)'(rsp_pop);

  for (genvar k = 0; k < RSP_DEPTH; k++) begin : gen_rsp
    logic               entry_clk;
    logic [63:0]        entry_addr;
    logic [15:0]        entry_tag;
    logic               entry_drop;

    clock_gate u_gate (
      .clk     (clk),
      .en      (rsp_push && rsp_write_ptr == RSP_W'(k)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= desc_rsp_addr;
      entry_tag <= desc_rsp_tag;
      entry_drop <= desc_rsp_drop;
    end

    assign rsp_addr[k] = entry_addr;
    assign rsp_tag[k] = entry_tag;
    assign rsp_drop[k] = entry_drop;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_write_ptr <= '0;
      rsp_count <= '0;
    end else begin
      rsp_write_ptr <= rsp_write_ptr + RSP_W'(rsp_push);
      rsp_count <= rsp_count_next;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : gen_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_read_select[c] <= RSP_DEPTH'(1);
      end else if (rsp_pop) begin
        rsp_read_select[c] <= {rsp_read_select[c][RSP_DEPTH-2:0], rsp_read_select[c][RSP_DEPTH-1]};
      end
    end
  end

  // The ready flop clears a cycle ahead of rst, so desc_rsp_ready is low in
  // every cycle of the reset without a gate behind the flop.
  // The input valid and the late start only pick between compares of the
  // registered count.
  logic                 rsp_ready_next;

  always_comb begin
    case ({rsp_push, rsp_pop})
      2'b10:   rsp_ready_next = rsp_count < (RSP_W + 1)'(RSP_DEPTH - 1);
      2'b01:   rsp_ready_next = 1'b1;
      default: rsp_ready_next = rsp_count < (RSP_W + 1)'(RSP_DEPTH);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      rsp_ready_q <= 1'b0;
    end else begin
      rsp_ready_q <= rsp_ready_next;
    end
  end

  // FLUSH OF NEVER-READ RECORDS
  // Records held while the FIFO is reset belong to packets that were lost,
  // so they leave as flush beats. The first cycle of the FIFO reset is
  // skipped to keep a flush beat clear of the abort beat from rx_fifo.
  // While the FIFO is in reset it offers no announcement and starts no
  // packet, so used then changes by the flush alone. Writing that out keeps
  // ahead_take and start_taken off these flops and the start permission.
  logic                 reset_seen;
  logic [SLOT_W:0]      stale;
  logic [SLOT_W:0]      stale_next;
  logic [SLOT_W:0]      stale_base;

  assign stale_base = fifo_in_reset ? used : stale;
  assign stale_next = stale_base - (SLOT_W + 1)'(flush_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b0;
      stale <= '0;
    end else begin
      reset_seen <= fifo_in_reset;
      stale <= stale_next;
    end
  end

  // START PERMISSION
  // Both permissions look at the record that will be oldest after this
  // cycle, so packets can start back to back. The two candidates are
  // prepared before the late start_taken picks one.
  logic [SLOT_W-1:0]    second;
  logic                 second_whole;
  logic [RSP_W:0]       rsp_count_kept;
  logic [RSP_W:0]       rsp_count_popped;
  logic                 head_ready;
  logic                 second_ready;
  logic                 head_ready_next;
  logic                 credit_ok;
  logic                 hdr_room;
  logic                 start_allow_q;
  logic                 flush_allow_q;

  assign second = head + 1'b1;

  always_comb begin
    second_whole = slot_whole[second];
    if (l2_fill && l2_slot == second) begin
      second_whole = entry_whole;
    end
  end

  assign rsp_count_kept = rsp_count + (RSP_W + 1)'(rsp_push);
  assign rsp_count_popped = rsp_count_kept - (RSP_W + 1)'(head_wants_rsp);
  assign head_ready = filled[head] & (head_whole | (rsp_count_kept != '0));
  assign second_ready = (filled[second] | (l2_fill & (l2_slot == second))) & (second_whole | (rsp_count_popped != '0));
  assign head_ready_next = start ? second_ready : head_ready;
  assign credit_ok = line_credit & hdr_credit & cpl_credit;

  // Both permission flops clear on rst_next too, so they are low in every
  // cycle of the reset without a gate behind them.
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      start_allow_q <= 1'b0;
      flush_allow_q <= 1'b0;
    end else begin
      start_allow_q <= head_ready_next & credit_ok & hdr_room & (stale == (SLOT_W + 1)'(flush_go)) & ~fifo_in_reset;
      flush_allow_q <= head_ready_next & credit_ok & hdr_room & (stale_next != '0) & ~(fifo_in_reset & ~reset_seen);
    end
  end

  assign start_allow = start_allow_q;
  assign flush_go = flush_allow_q;
  assign start = start_taken | flush_go;

  // PACKETS IN FLIGHT, CYCLES 1 TO 8
  logic [8:1]           flight_valid;
  flight_t              launch;
  flight_t              flight_1;
  flight_t              flight_2;
  flight_t              flight_3;
  logic [$bits(flight_t)-1:0] flight_4_n;
  flight_t              flight_5;
  logic [$bits(flight_t)-1:0] flight_6_n;
  flight_t              flight_7;
  logic [$bits(flight_t)-1:0] flight_8_n;
  flight_t              entering_2;
  flight_t              entering_3;
  logic [7:0]           limit;
  logic [7:0]           fixed_offset;

  always_comb begin
    launch = '0;
    launch.rec = head_record;
    launch.whole = head_whole;
    launch.flush = flush_go;
    for (int k = 0; k < RSP_DEPTH; k++) begin
      if (rsp_read_select[0][k]) begin
        launch.addr = launch.addr | rsp_addr[k];
      end
      if (rsp_read_select[1][k]) begin
        launch.drop = launch.drop | (rsp_drop[k] & ~head_whole);
        launch.tag = launch.tag | rsp_tag[k];
      end
    end
  end

  // The fixed split point and its shift do not wait for the parser.
  assign limit = (flight_1.rec.len > LEN_W'(HDR_WINDOW_BYTES)) ? WINDOW : flight_1.rec.len[7:0];
  assign fixed_offset = (flight_1.rec.fixed < limit) ? flight_1.rec.fixed : limit;

  always_comb begin
    entering_2 = flight_1;
    entering_2.rec.fixed = fixed_offset;
    entering_2.fixed_nonzero = fixed_offset != '0;
  end

  always_comb begin
    entering_3 = flight_2;
    entering_3.fixed_shift = flight_2.addr[5:0] - flight_2.rec.fixed[5:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[7:1], start};
    end
  end

  // Stages 4 to 8 only delay the packet, and every second one holds it
  // inverted. The library's flops have only an inverting output, so a plain
  // chain would need an inverter per bit at every stage.
  always_ff @(posedge clk) begin
    flight_1 <= launch;
    flight_2 <= entering_2;
    flight_3 <= entering_3;
    flight_4_n <= ~flight_3;
    flight_5 <= ~flight_4_n;
    flight_6_n <= ~flight_5;
    flight_7 <= ~flight_6_n;
    flight_8_n <= ~flight_7;
  end

  always_ff @(posedge clk) begin
    len_limit <= limit;
    len_long <= flight_1.rec.len > LEN_W'(HDR_WINDOW_BYTES);
  end

  assign flush_beat = flight_valid[1] & flight_1.flush & ~rst;

  // SPLIT STAGE, CYCLE 8
  flight_t              pkt;
  logic [7:1]           level_ok;
  logic [7:1]           level_allowed;
  logic [7:1]           level_use;
  logic [7:1]           level_sel;
  logic [7:1][7:0]      level_end;
  logic [7:1][5:0]      level_low;
  logic [5:0]           pay_offset;
  logic                 mode_fixed;
  logic [7:0]           split;
  logic [5:0]           shift;
  logic                 split_nonzero;
  logic [1:0]           kind;
  logic [7:0]           hdr_len;
  logic                 hdr_push;
  logic [7:1]           tap_end;
  logic                 abort_seen;
  logic                 packet_ended;

  assign pkt = ~flight_8_n;
  assign level_ok = {in_l4_ok, in_l3_ok, in_l2_ok, vx_ok, l4_ok, l3_ok, l2_ok};
  assign level_end = {in_l4_end, in_l3_end, in_l2_end, vx_end, l4_end, l3_end, l2_end};
  assign mode_fixed = pkt.rec.mode == 3'(MODE_FIXED);

  always_comb begin
    case (pkt.rec.mode)
      3'(MODE_L2): level_allowed = 7'b0000001;
      3'(MODE_L3): level_allowed = 7'b0000011;
      3'(MODE_L4): level_allowed = 7'b0000111;
      3'(MODE_INNER_L4): level_allowed = in_l4_ok ? 7'b1000000 : 7'b0000111;
      default: level_allowed = 7'b0000000;
    endcase
  end

  // Found headers form a chain from L2 inward, so the deepest allowed one
  // is the split point and the selects are one-hot. Inner L4 mode falls
  // back to the outer ends only, never to a partial inner chain. The shift for every
  // candidate is formed beside the selects.
  assign level_use = level_ok & level_allowed;
  assign level_sel = level_use & ~{1'b0, level_use[7:2]};
  assign split_nonzero = (level_sel != '0) | (mode_fixed & pkt.fixed_nonzero);

  assign pay_offset = pkt.addr[5:0];
  assign level_low = {in_l4_end[5:0], in_l3_end[5:0], in_l2_end[5:0], vx_end[5:0], l4_end[5:0], l3_end[5:0], l2_end[5:0]};

  always_comb begin
    split = mode_fixed ? pkt.rec.fixed : 8'd0;
    shift = mode_fixed ? pkt.fixed_shift : 6'd0;
    for (int k = 1; k <= 7; k++) begin
      split = split | ({8{level_sel[k]}} & level_end[k]);
      shift = shift | ({6{level_sel[k]}} & (pay_offset - level_low[k]));
    end
    if (!split_nonzero) begin
      shift = pay_offset;
    end
  end

  always_comb begin
    if (pkt.drop) begin
      kind = 2'd3;
    end else if (pkt.whole) begin
      kind = 2'd1;
    end else if (split_nonzero && !pkt.flush) begin
      kind = 2'd0;
    end else begin
      kind = 2'd2;
    end
  end

  always_comb begin
    if (pkt.flush || pkt.drop || abort_seen) begin
      hdr_len = 8'd0;
    end else if (pkt.whole) begin
      hdr_len = pkt.rec.len[7:0];
    end else begin
      hdr_len = split;
    end
  end

  // RECORD FLAGS
  // The back end tests the record's lengths and offsets in its first stage.
  // The same tests are made here on every candidate split point beside the
  // selects, and the selects then pick finished results.
  logic [7:1]           len_over_level;
  logic [7:1]           offset_below_level;
  logic                 len_over_split;
  logic                 offset_below_split;
  logic                 pay_expected;
  logic                 hdr_expected;
  logic                 start_wrap;

  always_comb begin
    for (int k = 1; k <= 7; k++) begin
      len_over_level[k] = pkt.rec.len[7:0] > level_end[k];
      offset_below_level[k] = pay_offset < level_low[k];
    end
  end

  assign len_over_split = mode_fixed ? pkt.rec.len[7:0] > pkt.rec.fixed : |(level_sel & len_over_level);
  assign offset_below_split = mode_fixed ? pay_offset < pkt.rec.fixed[5:0] : |(level_sel & offset_below_level);

  assign pay_expected = ~pkt.flush & ~abort_seen & ~pkt.drop & ~pkt.whole
                        & (~split_nonzero | (pkt.rec.len[13:8] != '0) | len_over_split);
  assign hdr_expected = ~pkt.flush & ~abort_seen & ~pkt.drop
                        & (pkt.whole ? pkt.rec.len[7:0] != '0 : split_nonzero & split != '0);
  assign start_wrap = ~pkt.flush & ~abort_seen & ~pkt.drop
                      & (pkt.whole ? pay_offset < pkt.rec.len[5:0] : split_nonzero & offset_below_split);

  // FIFO RESET SEEN BEHIND BEAT 0
  // Beat 0 sits in tap 7. An abort beat ahead of any other last beat ends
  // this packet.
  assign tap_end = tap_valid & tap_last;

  always_comb begin
    abort_seen = 1'b0;
    packet_ended = tap_end[7];
    for (int j = 6; j >= 1; j--) begin
      if (tap_end[j] && !packet_ended) begin
        abort_seen = tap_abort[j];
      end
      packet_ended = packet_ended | tap_end[j];
    end
  end

  // A packet already cut by a FIFO reset sends no header space request,
  // because the back end consumes responses only for packets that are not
  // aborted. Its completion then carries no header length or address.
  assign hdr_push = flight_valid[8] & ~pkt.flush & ~pkt.drop & ~abort_seen & (pkt.whole | split_nonzero);

  // SPLIT RECORD
  logic                 rec_valid_q;

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= flight_valid[8];
    end
  end

  always_ff @(posedge clk) begin
    rec_queue <= pkt.rec.queue_id;
    rec_len <= pkt.rec.len;
    rec_kind <= kind;
    rec_hdr_len <= hdr_len;
    rec_pay_addr <= pkt.addr;
    rec_tag <= kind[0] ? 16'd0 : pkt.tag;
    rec_pay_shift_sel <= kind[0] ? 6'd0 : shift;
    rec_pay_beat <= (kind == 2'd0) ? split[7:6] : 2'd0;
    rec_hdr_stash <= pkt.rec.hdr_stash;
    rec_pay_stash <= pkt.rec.pay_stash;
    rec_steer <= pkt.rec.steer;
    rec_tph_en <= pkt.rec.tph_en;
    rec_beyond <= beyond & ~pkt.flush;
    rec_abort <= (pkt.flush | abort_seen) & ~pkt.drop;
    rec_pay_expected <= pay_expected;
    rec_hdr_expected <= hdr_expected;
    rec_start_wrap <= start_wrap;
  end

  assign rec_valid = rec_valid_q;

  // HEADER SPACE REQUESTS
  // Requests are queued from the split record registers, so the split
  // stage logic stays off the queue storage. Every started packet holds a
  // queue entry until its request enters the output stage or the split
  // stage finds it needs none, so the queue never overflows. Releases are
  // counted a cycle late to keep the split stage off the path to
  // start_allow.
  logic [HDR_COUNT_W-1:0]  hdr_reserved;
  logic                    hdr_push_q;
  logic                    hdr_moved;
  logic                    hdr_skip;
  logic                    hdr_moved_q;
  logic                    hdr_skip_q;
  logic [QUEUE_W+7:0]      hdr_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_push_q <= 1'b0;
    end else begin
      hdr_push_q <= hdr_push;
    end
  end

  policy_queue #(.WIDTH(QUEUE_W + 8), .DEPTH(HDR_QUEUE_DEPTH)) header_queue (
    .clk        (clk),
    .rst        (rst),
    .rst_next   (rst_next),
    .scan_en    (scan_en),
    .push       (hdr_push_q),
    .push_data  ({rec_queue, rec_hdr_len}),
    .out_valid  (desc_hdr_req_valid),
    .out_ready  (desc_hdr_req_ready),
    .out_data   (hdr_out),
    .moved      (hdr_moved)
  );

  assign desc_hdr_req_queue = hdr_out[QUEUE_W+7:8];
  assign desc_hdr_req_len = {6'd0, hdr_out[7:0]};
  assign hdr_skip = flight_valid[8] & ~hdr_push;
  assign hdr_room = hdr_reserved < HDR_COUNT_W'(HDR_QUEUE_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_reserved <= '0;
      hdr_moved_q <= 1'b0;
      hdr_skip_q <= 1'b0;
    end else begin
      hdr_reserved <= hdr_reserved + HDR_COUNT_W'(start) - HDR_COUNT_W'(hdr_moved_q) - HDR_COUNT_W'(hdr_skip_q);
      hdr_moved_q <= hdr_moved;
      hdr_skip_q <= hdr_skip;
    end
  end

  // COUNTERS
  // Both events are registered before the increment, because start_taken
  // arrives late in its cycle. Each counter counts in bytes, and a byte
  // takes its carry from registered all-ones flags of the bytes below, so
  // no carry runs through more than one byte in a cycle.
  logic                 packet_read;
  logic                 drop_counted;
  logic [1:0]           count_event;
  logic [1:0][31:0]     count_value;
  logic [1:0][3:0]      byte_full;             // byte holds all ones

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_read <= 1'b0;
      drop_counted <= 1'b0;
    end else begin
      packet_read <= start_taken;
      drop_counted <= flight_valid[8] & pkt.drop;
    end
  end

  assign count_event = {drop_counted, packet_read};

  function automatic logic [3:0] byte_carry(input logic count, input logic [3:0] full);
    logic [3:0] result;
    result[0] = count;
    for (int j = 1; j < 4; j++) begin
      result[j] = result[j-1] & full[j-1];
    end
    return result;
  endfunction

  for (genvar c = 0; c < 2; c++) begin : gen_counter
    logic [3:0]         carry;

    assign carry = byte_carry(count_event[c], byte_full[c]);

    always_ff @(posedge clk) begin
      for (int j = 0; j < 4; j++) begin
        if (rst) begin
          count_value[c][8*j +: 8] <= '0;
          byte_full[c][j] <= 1'b0;
        end else begin
          count_value[c][8*j +: 8] <= count_value[c][8*j +: 8] + 8'(carry[j]);
          byte_full[c][j] <= (count_value[c][8*j +: 8] == (carry[j] ? 8'hfe : 8'hff));
        end
      end
    end
  end

  assign cnt_packets = count_value[0];
  assign cnt_drop_buffer = count_value[1];

endmodule
