// Line buffer and write-request egress.
module line_buffer
  import hse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_next,
  input  logic                scan_en,

  // BEAT PIPE TAPS
  input  logic [9:1]          tap_valid,
  input  logic [9:1]          tap_last,

  // PAYLOAD LINES FROM THE REALIGNER
  input  logic                pay_main_valid,
  input  logic [511:0]        pay_main_data,
  input  logic [57:0]         pay_main_addr,
  input  logic [5:0]          pay_main_first,
  input  logic [5:0]          pay_main_last,
  input  logic                pay_main_tph,
  input  logic                pay_tail_valid,
  input  logic [511:0]        pay_tail_data,
  input  logic [57:0]         pay_tail_addr,
  input  logic [5:0]          pay_tail_first,
  input  logic [5:0]          pay_tail_last,
  input  logic                pay_tail_tph,
  input  logic [7:0]          pay_steer,
  input  logic [5:0]          pay_record,

  // HEADER LINES FROM THE COMBINER
  input  logic                hdr_line_valid,
  output logic                hdr_line_ready,
  input  logic [511:0]        hdr_line_data,
  input  logic [57:0]         hdr_line_addr,
  input  logic [5:0]          hdr_line_first,
  input  logic [5:0]          hdr_line_last,
  input  logic                hdr_line_tph,
  input  logic [7:0]          hdr_line_steer,
  input  logic [5:0]          hdr_line_record,

  // WRITE REQUESTS
  output logic                wr_req_valid,
  input  logic                wr_req_ready,
  output logic [63:6]         wr_req_addr,
  output logic [511:0]        wr_req_data,
  output logic [63:0]         wr_req_be,
  output logic                wr_req_tph,
  output logic [7:0]          wr_req_st,

  // SENT LINES TO THE TRACKER
  output logic                line_sent_valid,
  output logic [5:0]          line_sent_record,

  // FLOW CONTROL AND COUNTER
  output logic                line_credit,
  output logic [31:0]         cnt_lines
);

  localparam int ROWS = 64;                    // per bank
  localparam int LINES = 2 * ROWS;
  localparam int SEGMENTS = 32;
  localparam int INVISIBLE_LINES = 10;         // reads the credit cannot see yet
  localparam int PENDING_LINES = 3;            // realigner select stage plus one header line
  localparam int AGE_LIMIT = 32;

  // ==========================================================================
  // STATE
  // ==========================================================================

  // banks
  logic [5:0]           write_row [2];
  logic [5:0]           read_row [2];
  logic [6:0]           bank_lines [2];
  logic [511:0]         bank_rdata [2];

  // order of stored lines, one bank bit per line
  logic                 order_bank [LINES];
  logic [6:0]           order_head;
  logic [6:0]           order_tail;
  logic [7:0]           order_count;

  // segments
  typedef struct packed {
    logic [57:0]        base;
    logic [5:0]         first;
    logic [7:0]         steer;
    logic [5:0]         record;
  } segment_key_t;

  typedef struct packed {
    logic [7:0]         lines;
    logic [5:0]         last;
    logic [7:0]         tph_lines;
  } segment_count_t;

  segment_key_t         segment_key [SEGMENTS];
  segment_count_t       segment_size [SEGMENTS];
  segment_key_t         head_key;
  segment_count_t       head_size;
  logic [4:0]           segment_head;
  logic [4:0]           segment_tail;          // next free record
  logic [5:0]           segment_count;
  logic [7:0]           segment_read;          // next line to read in the head segment

  // prefetched line, data held on the bank's read port
  logic                 prefetch_valid;
  logic                 prefetch_bank;
  logic [57:0]          prefetch_addr;
  logic [5:0]           prefetch_first;
  logic [5:0]           prefetch_last;
  logic                 prefetch_tph;
  logic [7:0]           prefetch_steer;
  logic [5:0]           prefetch_record;
  logic [5:0]           prefetch_age;

  // egress register and skid
  logic                 out_valid;
  logic [511:0]         out_data;
  logic [57:0]          out_addr;
  logic [63:0]          out_be;
  logic                 out_tph;
  logic [7:0]           out_steer;
  logic [5:0]           out_record;
  logic                 skid_valid;
  logic [511:0]         skid_data;
  logic [57:0]          skid_addr;
  logic [63:0]          skid_be;
  logic                 skid_tph;
  logic [7:0]           skid_steer;
  logic [5:0]           skid_record;

  // ==========================================================================
  // EGRESS CHOICE
  // ==========================================================================

  // New lines go straight out ahead of stored ones, so that the banks carry
  // only the excess and one write plus one read per cycle is enough. Once a
  // stored line has waited AGE_LIMIT cycles, stored lines go first until the
  // banks are empty, which bounds their delay under steady traffic.
  logic                 egress_room;
  logic                 draining;
  logic                 take_prefetch;
  logic                 take_main;
  logic                 take_tail;
  logic                 take_header;
  logic                 write_main;
  logic                 write_tail;
  logic                 write_header;

  assign egress_room = !skid_valid;
  // A main line and its tail together would need both banks, which would
  // stall the next read, so the main line goes out first even when draining.
  assign take_prefetch = egress_room && prefetch_valid
                         && ((draining && !(pay_main_valid && pay_tail_valid)) || !(pay_main_valid || pay_tail_valid || hdr_line_valid));
  assign take_main = egress_room && !take_prefetch && pay_main_valid;
  assign take_tail = egress_room && !take_prefetch && !pay_main_valid && pay_tail_valid;
  assign take_header = egress_room && !take_prefetch && !pay_main_valid && !pay_tail_valid && hdr_line_valid;
  assign write_main = pay_main_valid && !take_main;
  assign write_tail = pay_tail_valid && !take_tail;

  // ==========================================================================
  // BANK PLAN
  // ==========================================================================

  logic                 read_want;
  logic                 read_bank;
  logic                 read_go;
  logic [1:0]           full;
  logic                 preferred;
  logic                 single_bank;
  logic                 main_bank;
  logic                 tail_bank;
  logic [1:0]           payload_uses;
  logic [1:0]           header_free;
  logic                 header_bank;
  logic                 header_room;

  assign full[0] = bank_lines[0] == 7'(ROWS);
  assign full[1] = bank_lines[1] == 7'(ROWS);
  assign read_want = order_count != 8'd0 && (!prefetch_valid || take_prefetch);
  assign read_bank = order_bank[order_head];

  // Payload lines cannot wait, so they take their banks first. A single
  // payload write avoids the bank that the read wants.
  assign preferred = read_want ? !read_bank : (bank_lines[1] < bank_lines[0]);
  assign single_bank = full[preferred] ? !preferred : preferred;
  assign main_bank = write_tail ? 1'b0 : single_bank;
  assign tail_bank = write_main ? 1'b1 : single_bank;
  assign payload_uses[0] = (write_main && !main_bank) || (write_tail && !tail_bank);
  assign payload_uses[1] = (write_main && main_bank) || (write_tail && tail_bank);
  assign read_go = read_want && !payload_uses[read_bank];

  assign header_free[0] = !payload_uses[0] && !(read_go && !read_bank) && !full[0];
  assign header_free[1] = !payload_uses[1] && !(read_go && read_bank) && !full[1];
  assign header_bank = !header_free[0];
  // A header line is stored only in a cycle without payload writes, so that
  // at most one segment opens per cycle. It waits in its combiner slot.
  assign write_header = hdr_line_valid && !take_header && header_room && !write_main && !write_tail && (|header_free);
  assign hdr_line_ready = take_header || write_header;

  // ==========================================================================
  // MACROS
  // ==========================================================================

  logic [1:0]           bank_write;
  logic [1:0]           bank_read;
  logic [511:0]         bank_wdata [2];
  logic [5:0]           bank_addr [2];

  // A main line and its tail always go to different banks, so the three
  // write sources form a one-hot AND-OR, which maps smaller than a chain of
  // selects.
  logic [1:0]           main_to;
  logic [1:0]           tail_to;
  logic [1:0]           header_to;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = payload_uses[b] || (write_header && header_bank == 1'(b));
      bank_read[b] = read_go && read_bank == 1'(b);
      bank_addr[b] = bank_write[b] ? write_row[b] : read_row[b];
      main_to[b] = write_main && main_bank == 1'(b);
      tail_to[b] = write_tail && tail_bank == 1'(b);
      header_to[b] = !main_to[b] && !tail_to[b];
      bank_wdata[b] = ({512{main_to[b]}} & pay_main_data)
                      | ({512{tail_to[b]}} & pay_tail_data)
                      | ({512{header_to[b]}} & hdr_line_data);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar h = 0; h < 2; h++) begin : gen_half
      ram_line_64x256 u_ram (
        .clk   (clk),
        .ce    (bank_write[b] || bank_read[b]),
        .we    (bank_write[b]),
        .addr  (bank_addr[b]),
        .wdata (bank_wdata[b][256*h +: 256]),
        .rdata (bank_rdata[b][256*h +: 256])
      );
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        write_row[b] <= '0;
        read_row[b] <= '0;
        bank_lines[b] <= '0;
      end else begin
        if (bank_write[b]) begin
          write_row[b] <= write_row[b] + 6'd1;
        end
        if (bank_read[b]) begin
          read_row[b] <= read_row[b] + 6'd1;
        end
        bank_lines[b] <= bank_lines[b] + {6'd0, bank_write[b]} - {6'd0, bank_read[b]};
      end
    end
  end

  // ==========================================================================
  // WRITE ORDER
  // ==========================================================================

  // At most two writes per cycle: a payload main line and its tail, or one
  // line alone.
  logic                 first_valid;
  logic                 first_bank;
  logic [57:0]          first_addr;
  logic [5:0]           first_first;
  logic [5:0]           first_last;
  logic                 first_tph;
  logic [7:0]           first_steer;
  logic [5:0]           first_record;
  logic                 first_header;
  logic                 second_valid;

  always_comb begin
    first_valid = write_main || write_tail || write_header;
    first_header = !write_main && !write_tail;
    if (write_main) begin
      first_bank = main_bank;
      first_addr = pay_main_addr;
      first_first = pay_main_first;
      first_last = pay_main_last;
      first_tph = pay_main_tph;
      first_steer = pay_steer;
      first_record = pay_record;
    end else if (write_tail) begin
      first_bank = tail_bank;
      first_addr = pay_tail_addr;
      first_first = pay_tail_first;
      first_last = pay_tail_last;
      first_tph = pay_tail_tph;
      first_steer = pay_steer;
      first_record = pay_record;
    end else begin
      first_bank = header_bank;
      first_addr = hdr_line_addr;
      first_first = hdr_line_first;
      first_last = hdr_line_last;
      first_tph = hdr_line_tph;
      first_steer = hdr_line_steer;
      first_record = hdr_line_record;
    end
    second_valid = write_main && write_tail;
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      order_bank[order_tail] <= first_bank;
    end
    if (second_valid) begin
      order_bank[order_tail + 7'd1] <= tail_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      order_tail <= order_tail + {6'd0, first_valid} + {6'd0, second_valid};
      if (read_go) begin
        order_head <= order_head + 7'd1;
      end
      order_count <= order_count + {7'd0, first_valid} + {7'd0, second_valid} - {7'd0, read_go};
    end
  end

  // ==========================================================================
  // SEGMENTS
  // ==========================================================================

  logic                 extend;
  logic                 open;
  logic [4:0]           newest;
  logic [7:0]           run_lines;
  logic [5:0]           run_last;
  logic [7:0]           run_tph_lines;

  // The newest segment's key is kept apart from the records, so that the
  // extension test needs neither a record mux nor an address adder.
  logic [57:0]          newest_next;           // line after its last line
  logic [7:0]           newest_lines;
  logic [7:0]           newest_tph_lines;
  logic                 newest_hinted;         // every line so far carries the hint
  logic [7:0]           newest_steer;
  logic [5:0]           newest_record;
  logic                 newest_header;

  assign newest = segment_tail - 5'd1;

  // A line extends the newest segment only if it continues the same part of
  // the same packet with the same steering, and keeps the hint lines leading.
  // Only the last line of a part can end before byte 63, so no line can
  // follow a short one. A header line always opens a segment. The test is
  // made for the main line and for the tail in parallel with the bank plan,
  // which then only picks one.
  logic                 extend_ready;          // newest segment can take a payload line
  logic                 extend_main;
  logic                 extend_tail;

  assign extend_ready = segment_count != 6'd0 && !newest_header && newest_record == pay_record
                        && newest_steer == pay_steer && newest_lines < 8'd254;
  assign extend_main = extend_ready && pay_main_first == 6'd0 && pay_main_addr == newest_next
                       && (!pay_main_tph || newest_hinted);
  assign extend_tail = extend_ready && pay_tail_first == 6'd0 && pay_tail_addr == newest_next
                       && (!pay_tail_tph || newest_hinted);
  assign extend = write_main ? extend_main : (write_tail && extend_tail);
  assign open = first_valid && !extend;

  // A tail written beside its main line always continues it.
  assign run_lines = 8'd1 + {7'd0, second_valid};
  assign run_last = second_valid ? pay_tail_last : first_last;
  assign run_tph_lines = {7'd0, first_tph} + {7'd0, second_valid && pay_tail_tph};

  // Hint lines lead, so the newest segment carries the hint on every line
  // exactly when its two counts agree.
  assign newest_hinted = newest_tph_lines == newest_lines;

  // Log-depth increment. Left as an adder, it is mapped as a ripple chain
  // that does not fit the period at 58 bits.
  function automatic logic [57:0] line_increment(logic [57:0] value);
    logic [57:0] ones;                         // bits 0 to i all set
    ones = value;
    for (int d = 1; d < 58; d = 2 * d) begin
      ones = ones & ~(~ones << d);
    end
    return value ^ {ones[56:0], 1'b1};
  endfunction

  // LINE AFTER THE RUN
  // An extension starts at newest_next, so the line after the run is always
  // first_addr plus the run. Every sum is formed from the inputs, and the
  // bank plan only selects one.
  logic [57:0]          main_plus_one;
  logic [57:0]          main_plus_two;
  logic [57:0]          tail_plus_one;
  logic [57:0]          header_plus_one;
  logic [57:0]          main_pair;
  logic [57:0]          first_addr_next;

  assign main_pair = line_increment({1'b0, pay_main_addr[57:1]});
  assign main_plus_one = line_increment(pay_main_addr);
  assign main_plus_two = {main_pair[56:0], pay_main_addr[0]};
  assign tail_plus_one = line_increment(pay_tail_addr);
  assign header_plus_one = line_increment(hdr_line_addr);

  always_comb begin
    if (write_main) begin
      first_addr_next = write_tail ? main_plus_two : main_plus_one;
    end else if (write_tail) begin
      first_addr_next = tail_plus_one;
    end else begin
      first_addr_next = header_plus_one;
    end
  end

  // Counts of the newest segment after a run of one or two lines
  logic [7:0]           lines_plus_one;
  logic [7:0]           lines_plus_two;
  logic [7:0]           tph_plus_one;
  logic [7:0]           tph_plus_two;

  assign lines_plus_one = newest_lines + 8'd1;
  assign lines_plus_two = newest_lines + 8'd2;
  assign tph_plus_one = newest_tph_lines + 8'd1;
  assign tph_plus_two = newest_tph_lines + 8'd2;

  logic                 newest_clk;
  logic                 grow_clk;
  segment_key_t         key_in;
  segment_count_t       size_in;

  clock_gate u_newest_gate (
    .clk     (clk),
    .en      (open),
    .test_en (scan_en),
    .gclk    (newest_clk)
  );

  clock_gate u_grow_gate (
    .clk     (clk),
    .en      (open || extend),
    .test_en (scan_en),
    .gclk    (grow_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest_steer <= first_steer;
    newest_record <= first_record;
    newest_header <= first_header;
  end

  always_ff @(posedge grow_clk) begin
    newest_next <= first_addr_next;
    newest_lines <= size_in.lines;
    newest_tph_lines <= size_in.tph_lines;
  end

  // The newest segment's record is written from the newest_ copies, so the
  // extension needs no read of the record array.
  always_comb begin
    key_in.base = first_addr;
    key_in.first = first_first;
    key_in.steer = first_steer;
    key_in.record = first_record;
    if (open) begin
      size_in.lines = run_lines;
      size_in.tph_lines = run_tph_lines;
    end else begin
      size_in.lines = second_valid ? lines_plus_two : lines_plus_one;
      case (run_tph_lines[1:0])
        2'd1: size_in.tph_lines = tph_plus_one;
        2'd2: size_in.tph_lines = tph_plus_two;
        default: size_in.tph_lines = newest_tph_lines;
      endcase
    end
    size_in.last = run_last;
  end

  for (genvar k = 0; k < SEGMENTS; k++) begin : gen_segment
    logic               key_clk;
    logic               size_clk;
    segment_key_t       record_key;
    segment_count_t     record_size;

    clock_gate u_key_gate (
      .clk     (clk),
      .en      (open && segment_tail == 5'(k)),
      .test_en (scan_en),
      .gclk    (key_clk)
    );

    clock_gate u_size_gate (
      .clk     (clk),
      .en      ((open && segment_tail == 5'(k)) || (extend && newest == 5'(k))),
      .test_en (scan_en),
      .gclk    (size_clk)
    );

    always_ff @(posedge key_clk) begin
      record_key <= key_in;
    end

    always_ff @(posedge size_clk) begin
      record_size <= size_in;
    end

    assign segment_key[k] = record_key;
    assign segment_size[k] = record_size;
  end

  // Decoded AND-OR read of the head segment
  always_comb begin
    head_key = '0;
    head_size = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (segment_head == 5'(k)) begin
        head_key = head_key | segment_key[k];
        head_size = head_size | segment_size[k];
      end
    end
  end

  // READ SIDE
  logic                 last_of_segment;
  logic                 segment_pop;

  assign last_of_segment = segment_read == head_size.lines - 8'd1;
  assign segment_pop = read_go && last_of_segment && !(extend && newest == segment_head);

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_head <= '0;
      segment_tail <= '0;
      segment_count <= '0;
      segment_read <= '0;
    end else begin
      if (open) begin
        segment_tail <= segment_tail + 5'd1;
      end
      if (segment_pop) begin
        segment_head <= segment_head + 5'd1;
      end
      segment_count <= segment_count + {5'd0, open} - {5'd0, segment_pop};
      if (segment_pop) begin
        segment_read <= '0;
      end else if (read_go) begin
        segment_read <= segment_read + 8'd1;
      end
    end
  end

  // ==========================================================================
  // PREFETCH
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
    end else if (prefetch_valid && prefetch_age == 6'(AGE_LIMIT)) begin
      draining <= 1'b1;
    end else if (order_count == 8'd0) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_valid <= 1'b0;
    end else if (read_go) begin
      prefetch_valid <= 1'b1;
    end else if (take_prefetch) begin
      prefetch_valid <= 1'b0;
    end
  end

  logic                 prefetch_clk;

  clock_gate u_prefetch_gate (
    .clk     (clk),
    .en      (read_go),
    .test_en (scan_en),
    .gclk    (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_bank <= read_bank;
    prefetch_addr <= head_key.base + {50'd0, segment_read};
    prefetch_first <= (segment_read == 8'd0) ? head_key.first : 6'd0;
    prefetch_last <= last_of_segment ? head_size.last : 6'd63;
    prefetch_tph <= segment_read < head_size.tph_lines;
    prefetch_steer <= head_key.steer;
    prefetch_record <= head_key.record;
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      prefetch_age <= '0;
    end else if (prefetch_age != 6'(AGE_LIMIT)) begin
      prefetch_age <= prefetch_age + 6'd1;
    end
  end

  // ==========================================================================
  // EGRESS REGISTER AND SKID
  // ==========================================================================

  logic                 in_valid;
  logic [511:0]         in_data;
  logic [57:0]          in_addr;
  logic [5:0]           in_first;
  logic [5:0]           in_last;
  logic [63:0]          in_be;
  logic                 in_tph;
  logic [7:0]           in_steer;
  logic [5:0]           in_record;
  logic                 out_load;

  // The take signals are exclusive, and the header line is the default
  // source, so the egress input is a one-hot AND-OR.
  logic [4:0]           in_from;               // bank 0, bank 1, main, tail, header

  always_comb begin
    in_valid = take_prefetch || take_main || take_tail || take_header;
    in_from[0] = take_prefetch && !prefetch_bank;
    in_from[1] = take_prefetch && prefetch_bank;
    in_from[2] = take_main;
    in_from[3] = take_tail;
    in_from[4] = !take_prefetch && !take_main && !take_tail;
    in_data = ({512{in_from[0]}} & bank_rdata[0]) | ({512{in_from[1]}} & bank_rdata[1])
              | ({512{in_from[2]}} & pay_main_data) | ({512{in_from[3]}} & pay_tail_data)
              | ({512{in_from[4]}} & hdr_line_data);
    in_addr = ({58{take_prefetch}} & prefetch_addr) | ({58{in_from[2]}} & pay_main_addr)
              | ({58{in_from[3]}} & pay_tail_addr) | ({58{in_from[4]}} & hdr_line_addr);
    in_first = ({6{take_prefetch}} & prefetch_first) | ({6{in_from[2]}} & pay_main_first)
               | ({6{in_from[3]}} & pay_tail_first) | ({6{in_from[4]}} & hdr_line_first);
    in_last = ({6{take_prefetch}} & prefetch_last) | ({6{in_from[2]}} & pay_main_last)
              | ({6{in_from[3]}} & pay_tail_last) | ({6{in_from[4]}} & hdr_line_last);
    in_tph = (take_prefetch && prefetch_tph) || (in_from[2] && pay_main_tph)
             || (in_from[3] && pay_tail_tph) || (in_from[4] && hdr_line_tph);
    in_steer = ({8{take_prefetch && prefetch_tph}} & prefetch_steer) | ({8{in_from[2] && pay_main_tph}} & pay_steer)
               | ({8{in_from[3] && pay_tail_tph}} & pay_steer) | ({8{in_from[4] && hdr_line_tph}} & hdr_line_steer);
    in_record = ({6{take_prefetch}} & prefetch_record) | ({6{in_from[2] || in_from[3]}} & pay_record)
                | ({6{in_from[4]}} & hdr_line_record);
    for (int b = 0; b < 64; b++) begin
      in_be[b] = 6'(b) >= in_first && 6'(b) <= in_last;
    end
  end

  // wr_req_ready reaches the egress register and skid enables only.
  assign out_load = !out_valid || wr_req_ready;

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  logic                 out_clk;
  logic                 skid_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (!out_load && in_valid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  // SKID SELECT COPIES
  // The skid flag selects 650 egress bits, so it is held in one copy per 64
  // data bits, one for the byte enables and one for the rest. Copies 0 to 7
  // serve the data, 8 the byte enables and 9 the address and sideband.
  localparam int SKID_COPIES = 10;

  logic [SKID_COPIES-1:0] skid_held;

  for (genvar c = 0; c < SKID_COPIES; c++) begin : gen_skid_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        skid_held[c] <= 1'b0;
      end else if (out_load) begin
        skid_held[c] <= 1'b0;
      end else if (in_valid) begin
        skid_held[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    for (int g = 0; g < 8; g++) begin
      out_data[64*g +: 64] <= skid_held[g] ? skid_data[64*g +: 64] : in_data[64*g +: 64];
    end
    out_be <= skid_held[8] ? skid_be : in_be;
    out_addr <= skid_held[9] ? skid_addr : in_addr;
    out_tph <= skid_held[9] ? skid_tph : in_tph;
    out_steer <= skid_held[9] ? skid_steer : in_steer;
    out_record <= skid_held[9] ? skid_record : in_record;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_addr <= in_addr;
    skid_be <= in_be;
    skid_tph <= in_tph;
    skid_steer <= in_steer;
    skid_record <= in_record;
  end

  // out_valid clears on rst_next too, so wr_req_valid is a plain flop output
  // that is already low in the first cycle of the reset.
  assign wr_req_valid = out_valid;
  assign wr_req_addr = out_addr;
  assign wr_req_data = out_data;
  assign wr_req_be = out_be;
  assign wr_req_tph = out_tph;
  assign wr_req_st = out_steer;

  // ==========================================================================
  // SENT LINES, COUNTER AND CREDIT
  // ==========================================================================

  logic                 sent_q;
  logic [5:0]           sent_record_q;
  logic [31:0]          line_count;
  logic [4:0]           visible_lines;
  logic [4:0]           visible_later;         // taps 2 to 8, counted a cycle early
  logic [4:0]           visible_later_next;
  logic [7:0]           reserved;
  logic [6:0]           min_free;
  logic [5:0]           free_segments;
  logic                 credit_q;

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= out_valid && wr_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && wr_req_ready) begin
      sent_record_q <= out_record;
    end
  end

  // Every beat between the FIFO and the select stage may still make one
  // payload line, and a last beat one more. The taps move every cycle, so
  // taps 2 to 8 are counted from taps 1 to 7 a cycle ahead, which keeps the
  // count off the header ready path.
  always_comb begin
    visible_later_next = '0;
    for (int k = 1; k <= 7; k++) begin
      visible_later_next = visible_later_next + {4'd0, tap_valid[k]} + {4'd0, tap_valid[k] && tap_last[k]};
    end
  end

  // Cleared a cycle early as well, so that it reads 0 throughout the reset.
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      visible_later <= '0;
    end else begin
      visible_later <= visible_later_next;
    end
  end

  assign visible_lines = visible_later + {4'd0, tap_valid[1]} + {4'd0, tap_valid[1] && tap_last[1]};

  assign reserved = {3'd0, visible_lines} + {7'd0, pay_main_valid} + {7'd0, pay_tail_valid} + 8'(PENDING_LINES + INVISIBLE_LINES);
  assign min_free = 7'(ROWS) - ((bank_lines[0] > bank_lines[1]) ? bank_lines[0] : bank_lines[1]);
  assign free_segments = 6'(SEGMENTS) - segment_count;

  // HEADER ROOM
  // The part of the reservation held in flops is compared for each of the
  // five values that tap 1 and the payload lines can add, so the header
  // ready path only selects one.
  logic [7:0]           reserved_base;
  logic [4:0]           fits;                  // room with k more lines reserved
  logic [2:0]           reserved_more;

  assign reserved_base = {3'd0, visible_later} + 8'(PENDING_LINES + INVISIBLE_LINES);
  assign reserved_more = {2'd0, tap_valid[1]} + {2'd0, tap_valid[1] && tap_last[1]} + {2'd0, pay_main_valid}
                         + {2'd0, pay_tail_valid};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      fits[k] = {1'b0, min_free} > reserved_base + 8'(k) && {2'd0, free_segments} > reserved_base + 8'(k);
    end
  end

  assign header_room = fits[reserved_more];

  always_ff @(posedge clk) begin
    if (rst) begin
      line_count <= '0;
      credit_q <= 1'b0;
    end else begin
      if (sent_q) begin
        line_count <= line_count + 32'd1;
      end
      credit_q <= {1'b0, min_free} >= reserved && {2'd0, free_segments} >= reserved;
    end
  end

  assign line_sent_valid = sent_q;
  assign line_sent_record = sent_record_q;
  assign line_credit = credit_q;
  assign cnt_lines = line_count;

endmodule
