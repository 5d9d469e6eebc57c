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
  input  logic [18:0]         pay_main_held,   // copies of the valids, one per select group
  input  logic [18:0]         pay_tail_held,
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
  logic [LINES-1:0]     order_bank;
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
  // SELECT COPIES
  // ==========================================================================

  // The egress input and the bank write data are selected over 512 bits by
  // flags held in flops. Each flag is held in one copy per 32 data bits
  // (copies 0 to 15), two for the address halves (copies 16 and 17) and
  // one for the rest of the sideband (copy 18), so that every select is
  // formed next to its bits from a flop of its own.
  localparam int GROUPS = 16;
  localparam int WIDTH = 512 / GROUPS;
  localparam int ADDR = GROUPS;
  localparam int SIDE = GROUPS + 2;
  localparam int COPIES = GROUPS + 3;

  // The skid flag selects 650 egress bits, so it has more copies: 0 to 15
  // serve the data, 16 and 17 the byte enables, 18 and 19 the address and
  // 20 the rest of the sideband.
  localparam int SKID_BE = GROUPS;
  localparam int SKID_ADDR = GROUPS + 2;
  localparam int SKID_SIDE = GROUPS + 4;
  localparam int SKID_COPIES = GROUPS + 5;

  logic [SKID_COPIES-1:0] skid_held;           // skid_valid
  logic [COPIES-1:0]    prefetch_held;         // prefetch_valid
  logic [COPIES-1:0]    draining_held;         // draining
  logic [COPIES-1:0]    prefetch_from;         // prefetch_bank
  logic [GROUPS-1:0]    single_held;           // single_bank, data copies only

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
  logic                 both_payload;
  logic                 any_new;

  assign both_payload = pay_main_valid && pay_tail_valid;
  assign any_new = pay_main_valid || pay_tail_valid || hdr_line_valid;
  assign egress_room = !skid_valid;
  // A main line and its tail together would need both banks, which would
  // stall the next read, so the main line goes out first even when draining.
  assign take_prefetch = egress_room && prefetch_valid && ((draining && !both_payload) || !any_new);
  assign take_main = egress_room && !take_prefetch && pay_main_valid;
  assign take_tail = egress_room && !take_prefetch && !pay_main_valid && pay_tail_valid;
  assign take_header = egress_room && !take_prefetch && !pay_main_valid && !pay_tail_valid && hdr_line_valid;
  assign write_main = pay_main_valid && !take_main;
  assign write_tail = pay_tail_valid && !take_tail;

  // take_prefetch again in each copy's group, from skid copies 0 to 15 and 18 to 20
  logic [COPIES-1:0]    prefetch_go;
  logic [COPIES-1:0]    skid_group;

  assign skid_group = {skid_held[SKID_SIDE], skid_held[SKID_ADDR+1:SKID_ADDR], skid_held[GROUPS-1:0]};

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      prefetch_go[c] = !skid_group[c] && prefetch_held[c]
                       && ((draining_held[c] && !(pay_main_held[c] && pay_tail_held[c]))
                           || !(pay_main_held[c] || pay_tail_held[c] || hdr_line_valid));
    end
  end

  // ==========================================================================
  // BANK PLAN
  // ==========================================================================

  // Writes reach the macros one cycle after the plan, from the write stage,
  // so a read only has to avoid the bank that the write stage holds. The
  // bank of the oldest line, the fill comparison and the bank for a single
  // write are kept in flops, formed a cycle ahead from the next state.
  logic                 read_want;
  logic                 read_bank;             // bank of the oldest line
  logic                 read_go;
  logic [1:0]           full;
  logic                 single_bank;
  logic                 main_bank;
  logic                 tail_bank;
  logic [1:0]           payload_uses;
  logic                 header_bank;
  logic [1:0]           stage_write;           // write stage holds a line for the bank
  logic [1:0]           almost_full;
  logic [1:0]           full_next;
  logic                 draining_next;
  logic                 prefetch_valid_next;
  logic                 skid_next;

  assign read_want = order_count != 8'd0 && (!prefetch_valid || take_prefetch);
  assign read_go = read_want && !stage_write[read_bank];

  // Payload lines cannot wait, so they take their banks first. A single
  // write avoids the bank of the oldest line, which the next read wants.
  assign main_bank = write_tail ? 1'b0 : single_bank;
  assign tail_bank = write_main ? 1'b1 : single_bank;
  assign payload_uses[0] = (write_main && !main_bank) || (write_tail && !tail_bank);
  assign payload_uses[1] = (write_main && main_bank) || (write_tail && tail_bank);
  assign header_bank = single_bank;

  // A header line is stored only in a cycle without payload writes, so that
  // at most one segment opens per cycle. It waits in its combiner slot.
  // The same rule in terms of the inputs: the header line goes out when no
  // payload line or drain holds the egress, and is stored when it fits
  // beside at most one payload line that goes out. This keeps the ready
  // output a few gates from the payload valids.
  logic                 egress_free;           // a new line would go out
  logic                 header_fits_alone;
  logic                 header_fits_beside;

  assign egress_free = egress_room && !(prefetch_valid && draining);
  assign hdr_line_ready = hdr_line_valid && ((pay_main_valid || pay_tail_valid)
                            ? (!both_payload && egress_free && header_fits_beside)
                            : (egress_free || header_fits_alone));
  assign write_header = hdr_line_ready && !take_header;

  // ==========================================================================
  // MACROS
  // ==========================================================================

  logic [1:0]           bank_write;
  logic [1:0]           bank_read;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = payload_uses[b] || (write_header && header_bank == 1'(b));
      bank_read[b] = read_go && read_bank == 1'(b);
    end
  end

  // WRITE DATA SELECTS
  // Formed in each copy's group from its own flags. A main line and its
  // tail always go to different banks, so the three sources form a one-hot
  // AND-OR.
  logic [1:0]           main_to [GROUPS];      // by group, bank bit
  logic [1:0]           tail_to [GROUPS];
  logic [1:0]           header_to [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_write_select
    logic               group_main;
    logic               group_tail;
    logic               group_main_bank;
    logic               group_tail_bank;

    assign group_main = pay_main_held[g] && (skid_held[g] || prefetch_go[g]);
    assign group_tail = pay_tail_held[g] && (skid_held[g] || prefetch_go[g] || pay_main_held[g]);
    assign group_main_bank = group_tail ? 1'b0 : single_held[g];
    assign group_tail_bank = group_main ? 1'b1 : single_held[g];
    assign main_to[g] = {group_main && group_main_bank, group_main && !group_main_bank};
    assign tail_to[g] = {group_tail && group_tail_bank, group_tail && !group_tail_bank};
    assign header_to[g] = ~main_to[g] & ~tail_to[g];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= '0;
    end else begin
      stage_write <= bank_write;
    end
  end

  // WRITE STAGE
  // The write data and row are registered right before the macros.
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic               stage_clk;
    logic [511:0]       stage_data;
    logic [5:0]         stage_row;

    clock_gate u_stage_gate (
      .clk     (clk),
      .en      (bank_write[b]),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      always_ff @(posedge stage_clk) begin
        stage_data[WIDTH*g +: WIDTH] <= ({WIDTH{main_to[g][b]}} & pay_main_data[WIDTH*g +: WIDTH])
                                        | ({WIDTH{tail_to[g][b]}} & pay_tail_data[WIDTH*g +: WIDTH])
                                        | ({WIDTH{header_to[g][b]}} & hdr_line_data[WIDTH*g +: WIDTH]);
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_row <= write_row[b];
    end

    for (genvar h = 0; h < 2; h++) begin : gen_half
      ram_line_64x256 u_ram (
        .clk   (clk),
        .ce    (stage_write[b] || bank_read[b]),
        .we    (stage_write[b]),
        .addr  (stage_write[b] ? stage_row : read_row[b]),
        .wdata (stage_data[256*h +: 256]),
        .rdata (bank_rdata[b][256*h +: 256])
      );
    end
  end

  logic [6:0]           lines_next [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (bank_write[b] && !bank_read[b]) begin
        lines_next[b] = bank_lines[b] + 7'd1;
      end else if (bank_read[b] && !bank_write[b]) begin
        lines_next[b] = bank_lines[b] - 7'd1;
      end else begin
        lines_next[b] = bank_lines[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        write_row[b] <= '0;
        read_row[b] <= '0;
        bank_lines[b] <= '0;
        full[b] <= 1'b0;
      end else begin
        if (bank_write[b]) begin
          write_row[b] <= write_row[b] + 6'd1;
        end
        if (bank_read[b]) begin
          read_row[b] <= read_row[b] + 6'd1;
        end
        bank_lines[b] <= lines_next[b];
        full[b] <= full_next[b];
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

  // The line address is picked in halves, each by the write flags formed
  // again from its own address select copies, so that no pick reaches more
  // than about 60 flops.
  logic [1:0]           addr_main;             // write_main, by address half
  logic [1:0]           addr_tail;

  for (genvar h = 0; h < 2; h++) begin : gen_address_write
    assign addr_main[h] = pay_main_held[ADDR + h] && (skid_group[ADDR + h] || prefetch_go[ADDR + h]);
    assign addr_tail[h] = pay_tail_held[ADDR + h] && (skid_group[ADDR + h] || prefetch_go[ADDR + h] || pay_main_held[ADDR + h]);
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (addr_main[h]) begin
        first_addr[29*h +: 29] = pay_main_addr[29*h +: 29];
      end else if (addr_tail[h]) begin
        first_addr[29*h +: 29] = pay_tail_addr[29*h +: 29];
      end else begin
        first_addr[29*h +: 29] = hdr_line_addr[29*h +: 29];
      end
    end
  end

  always_comb begin
    first_valid = write_main || write_tail || write_header;
    first_header = !write_main && !write_tail;
    if (write_main) begin
      first_bank = main_bank;
      first_first = pay_main_first;
      first_last = pay_main_last;
      first_tph = pay_main_tph;
      first_steer = pay_steer;
      first_record = pay_record;
    end else if (write_tail) begin
      first_bank = tail_bank;
      first_first = pay_tail_first;
      first_last = pay_tail_last;
      first_tph = pay_tail_tph;
      first_steer = pay_steer;
      first_record = pay_record;
    end else begin
      first_bank = header_bank;
      first_first = hdr_line_first;
      first_last = hdr_line_last;
      first_tph = hdr_line_tph;
      first_steer = hdr_line_steer;
      first_record = hdr_line_record;
    end
    second_valid = write_main && write_tail;
  end

  // ORDER STAGE
  // The bank bits enter the order array a cycle late from flops, which
  // keeps the late bank choice off the 128 entry enables. A read of the
  // entry in the stage takes it from there.
  logic                 order_first_q;
  logic                 order_second_q;
  logic [6:0]           order_slot_q;          // order_tail of the staged writes
  logic [1:0]           order_first_bank_q;    // one copy per half of the array
  logic [1:0]           order_second_bank_q;
  logic [6:0]           order_next_head;       // line after the oldest
  logic [6:0]           order_second_head;     // line two after the oldest

  always_ff @(posedge clk) begin
    if (rst) begin
      order_first_q <= 1'b0;
      order_second_q <= 1'b0;
    end else begin
      order_first_q <= first_valid;
      order_second_q <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    order_slot_q <= order_tail;
  end

  for (genvar c = 0; c < 2; c++) begin : gen_order_copy
    (* keep *)
    always_ff @(posedge clk) begin
      order_first_bank_q[c] <= first_bank;
      order_second_bank_q[c] <= tail_bank;
    end
  end

  for (genvar i = 0; i < LINES; i++) begin : gen_order
    always_ff @(posedge clk) begin
      if (order_first_q && order_slot_q == 7'(i)) begin
        order_bank[i] <= order_first_bank_q[i / ROWS];
      end else if (order_second_q && order_slot_q + 7'd1 == 7'(i)) begin
        order_bank[i] <= order_second_bank_q[i / ROWS];
      end
    end
  end

  // The reads of the array take their rows from two copies, one per half.
  logic [1:0][5:0]      order_next_half;
  logic [1:0][5:0]      order_second_half;

  for (genvar c = 0; c < 2; c++) begin : gen_head_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        order_next_half[c] <= 6'd1;
        order_second_half[c] <= 6'd2;
      end else if (read_go) begin
        order_next_half[c] <= order_next_half[c] + 6'd1;
        order_second_half[c] <= order_second_half[c] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_next_head <= 7'd1;
      order_second_head <= 7'd2;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      order_tail <= order_tail + {6'd0, first_valid} + {6'd0, second_valid};
      if (read_go) begin
        order_next_head <= order_next_head + 7'd1;
        order_second_head <= order_second_head + 7'd1;
      end
      order_count <= order_count + {7'd0, first_valid} + {7'd0, second_valid} - {7'd0, read_go};
    end
  end

  // READ BANK AHEAD
  // With one line stored, the line after the head is this cycle's first
  // write. With none, the head itself is.
  logic                 after_head_bank;
  logic                 read_bank_next;

  always_comb begin
    if (order_first_q && order_slot_q == order_next_head) begin
      after_head_bank = order_first_bank_q[0];
    end else if (order_second_q && order_slot_q + 7'd1 == order_next_head) begin
      after_head_bank = order_second_bank_q[0];
    end else if (order_next_head[6]) begin
      after_head_bank = order_bank[{1'b1, order_next_half[1]}];
    end else begin
      after_head_bank = order_bank[{1'b0, order_next_half[0]}];
    end
    if (read_go) begin
      read_bank_next = (order_count == 8'd1) ? first_bank : after_head_bank;
    end else begin
      read_bank_next = (order_count == 8'd0) ? first_bank : read_bank;
    end
  end

  // The single-write bank for the next cycle, from the next state. The
  // fill comparison is made from the flops for each of the five changes
  // that this cycle's reads and writes can make to the difference. The
  // choice is formed with and without a header write, which selects one
  // last.
  logic [4:0]           fewer_by;              // bank 1 fewer with k - 2 more lines in it
  logic                 single_next;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      fewer_by[k] = {1'b0, bank_lines[1]} + 8'(k) < {1'b0, bank_lines[0]} + 8'd2;
    end
    for (int b = 0; b < 2; b++) begin
      almost_full[b] = bank_lines[b] == 7'(ROWS - 1);
      full_next[b] = (full[b] && (bank_write[b] || !bank_read[b])) || (almost_full[b] && bank_write[b] && !bank_read[b]);
    end
  end

  // A single write lands in its bank a cycle late, so it avoids the bank
  // that the read of the next cycle is expected to want: the line after the
  // oldest when a read is likely, else the oldest. The next read is not
  // likely when this cycle's writes take its bank, because the write stage
  // then blocks it. Guessing the line after the oldest in that case would
  // steer every later single write into the blocked bank, and the read
  // would wait for as long as writes come. The guess only steers the bank
  // choice, so the line two after the oldest is taken from the array alone.
  logic                 second_bank;
  logic                 expected_ahead;
  logic                 read_likely_next;
  logic [1:0]           single_case;           // without and with a header write

  assign second_bank = order_second_head[6] ? order_bank[{1'b1, order_second_half[1]}]
                                             : order_bank[{1'b0, order_second_half[0]}];
  assign read_likely_next = !(read_go ? order_count == 8'd1 : order_count == 8'd0)
                            && (!prefetch_valid_next || (!skid_next && draining_next));
  assign expected_ahead = read_go ? second_bank : after_head_bank;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [1:0] writes;
      logic [2:0] change;
      logic [1:0] full_case;
      logic       empty_case;
      logic       preferred;
      logic       expected;
      writes = payload_uses | ((h == 1) ? (header_bank ? 2'b10 : 2'b01) : 2'b00);
      change = 3'd2 + {2'd0, writes[1]} + {2'd0, bank_read[0]} - {2'd0, bank_read[1]} - {2'd0, writes[0]};
      for (int b = 0; b < 2; b++) begin
        full_case[b] = (full[b] && (writes[b] || !bank_read[b])) || (almost_full[b] && writes[b] && !bank_read[b]);
      end
      empty_case = (h == 0) && !write_main && !write_tail && (read_go ? order_count == 8'd1 : order_count == 8'd0);
      expected = (read_likely_next && !writes[read_bank_next]) ? expected_ahead : read_bank_next;
      preferred = empty_case ? fewer_by[change] : !expected;
      single_case[h] = full_case[preferred] ? !preferred : preferred;
    end
  end

  assign single_next = write_header ? single_case[1] : single_case[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
      single_bank <= 1'b0;
    end else begin
      read_bank <= read_bank_next;
      single_bank <= single_next;
    end
  end

  for (genvar c = 0; c < GROUPS; c++) begin : gen_single_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        single_held[c] <= 1'b0;
      end else begin
        single_held[c] <= single_next;
      end
    end
  end

  // ==========================================================================
  // SEGMENTS
  // ==========================================================================

  logic                 extend;
  logic                 open;
  logic                 last_of_segment;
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

  // A head segment whose last stored line may be read in this cycle is not
  // extended, and the line opens a segment of its own. The pop of the head
  // then does not wait for the address compare.
  assign extend_ready = segment_count != 6'd0 && !newest_header && newest_record == pay_record
                        && newest_steer == pay_steer && newest_lines < 8'd254
                        && !(last_of_segment && newest == segment_head);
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
    for (int h = 0; h < 2; h++) begin
      if (addr_main[h]) begin
        first_addr_next[29*h +: 29] = addr_tail[h] ? main_plus_two[29*h +: 29] : main_plus_one[29*h +: 29];
      end else if (addr_tail[h]) begin
        first_addr_next[29*h +: 29] = tail_plus_one[29*h +: 29];
      end else begin
        first_addr_next[29*h +: 29] = header_plus_one[29*h +: 29];
      end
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

  // RECORD STAGE
  // Records are written a cycle after the segment decision, from flops, so
  // that the extension test does not reach the 32 records. A segment opened
  // in this cycle holds only lines that are still in the write stage in the
  // next one, so no read needs its record then. A head segment extended in
  // this cycle only grows, so its stale size must not end it (see
  // segment_pop).
  logic                 key_write_q;
  logic                 size_write_q;
  logic [4:0]           record_slot_q;
  segment_key_t         key_q;
  segment_count_t       size_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_write_q <= 1'b0;
      size_write_q <= 1'b0;
    end else begin
      key_write_q <= open;
      size_write_q <= open || extend;
    end
  end

  always_ff @(posedge clk) begin
    record_slot_q <= open ? segment_tail : newest;
    key_q <= key_in;
    size_q <= size_in;
  end

  for (genvar k = 0; k < SEGMENTS; k++) begin : gen_segment
    logic               key_clk;
    logic               size_clk;
    segment_key_t       record_key;
    segment_count_t     record_size;

    clock_gate u_key_gate (
      .clk     (clk),
      .en      (key_write_q && record_slot_q == 5'(k)),
      .test_en (scan_en),
      .gclk    (key_clk)
    );

    clock_gate u_size_gate (
      .clk     (clk),
      .en      (size_write_q && record_slot_q == 5'(k)),
      .test_en (scan_en),
      .gclk    (size_clk)
    );

    always_ff @(posedge key_clk) begin
      record_key <= key_q;
    end

    always_ff @(posedge size_clk) begin
      record_size <= size_q;
    end

    assign segment_key[k] = record_key;
    assign segment_size[k] = record_size;
  end

  // AND-OR read of the head segment, from one-hot copies of segment_head,
  // two for the halves of the key and one for the sizes
  localparam int KEY_BITS = $bits(segment_key_t);
  localparam int KEY_HALF = KEY_BITS / 2;

  logic [2:0][SEGMENTS-1:0] head_select;
  logic                 segment_pop;
  logic [5:0]           pop_group;             // segment_pop by 16 head_select bits

  always_comb begin
    head_key = '0;
    head_size = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (head_select[0][k]) begin
        head_key[KEY_HALF-1:0] = head_key[KEY_HALF-1:0] | segment_key[k][KEY_HALF-1:0];
      end
      if (head_select[1][k]) begin
        head_key[KEY_BITS-1:KEY_HALF] = head_key[KEY_BITS-1:KEY_HALF] | segment_key[k][KEY_BITS-1:KEY_HALF];
      end
      if (head_select[2][k]) begin
        head_size = head_size | segment_size[k];
      end
    end
  end

  // Each half of a copy rotates on its own pop signal, formed from the
  // prefetch and skid flag copies of data groups 0 to 5. The six are then
  // different logic that synthesis cannot merge, and no pop net reaches
  // more than 16 of these flops.
  for (genvar c = 0; c < 3; c++) begin : gen_head_select
    for (genvar h = 0; h < 2; h++) begin : gen_half
      localparam int LOW = h * SEGMENTS / 2;
      localparam int HIGH = LOW + SEGMENTS / 2 - 1;
      localparam int BELOW = (LOW + SEGMENTS - 1) % SEGMENTS;

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          head_select[c][HIGH:LOW] <= (h == 0) ? (SEGMENTS / 2)'(1) : '0;
        end else if (pop_group[2 * c + h]) begin
          head_select[c][HIGH:LOW] <= {head_select[c][HIGH-1:LOW], head_select[c][BELOW]};
        end
      end
    end
  end

  // READ SIDE
  logic                 pop_allowed;

  assign last_of_segment = segment_read == head_size.lines - 8'd1;
  assign pop_allowed = last_of_segment && !(size_write_q && record_slot_q == segment_head);
  assign segment_pop = read_go && pop_allowed;

  for (genvar p = 0; p < 6; p++) begin : gen_pop_group
    assign pop_group[p] = order_count != 8'd0 && (!prefetch_held[p] || prefetch_go[p])
                          && !stage_write[read_bank] && pop_allowed;
  end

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

  always_comb begin
    draining_next = draining;
    if (prefetch_valid && prefetch_age == 6'(AGE_LIMIT)) begin
      draining_next = 1'b1;
    end else if (order_count == 8'd0) begin
      draining_next = 1'b0;
    end
    prefetch_valid_next = prefetch_valid;
    if (read_go) begin
      prefetch_valid_next = 1'b1;
    end else if (take_prefetch) begin
      prefetch_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      draining <= draining_next;
      prefetch_valid <= prefetch_valid_next;
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : gen_prefetch_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        draining_held[c] <= 1'b0;
        prefetch_held[c] <= 1'b0;
      end else begin
        draining_held[c] <= draining_next;
        prefetch_held[c] <= prefetch_valid_next;
      end
    end
  end

  // Line address of the read: the low byte is added, and the carry selects
  // the upper part or its increment.
  logic                 read_carry;
  logic [7:0]           read_low;
  logic [57:0]          base_upper_next;       // bits 57 to 8, plus one

  assign {read_carry, read_low} = {1'b0, head_key.base[7:0]} + {1'b0, segment_read};
  assign base_upper_next = line_increment({8'd0, head_key.base[57:8]});

  logic                 prefetch_clk;

  clock_gate u_prefetch_gate (
    .clk     (clk),
    .en      (read_go),
    .test_en (scan_en),
    .gclk    (prefetch_clk)
  );

  for (genvar c = 0; c < COPIES; c++) begin : gen_bank_copy
    (* keep *)
    always_ff @(posedge prefetch_clk) begin
      prefetch_from[c] <= read_bank;
    end
  end

  always_ff @(posedge prefetch_clk) begin
    prefetch_addr <= {read_carry ? base_upper_next[49:0] : head_key.base[57:8], read_low};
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
  // source, so the egress input is a one-hot AND-OR. Only the selected
  // source matters, and only while the skid is empty, so the selects leave
  // out the egress room.
  logic [4:0]           in_from [COPIES];      // bank 0, bank 1, main, tail, header

  for (genvar c = 0; c < COPIES; c++) begin : gen_egress_select
    assign in_from[c][0] = prefetch_go[c] && !prefetch_from[c];
    assign in_from[c][1] = prefetch_go[c] && prefetch_from[c];
    assign in_from[c][2] = !prefetch_go[c] && pay_main_held[c];
    assign in_from[c][3] = !prefetch_go[c] && !pay_main_held[c] && pay_tail_held[c];
    assign in_from[c][4] = !prefetch_go[c] && !pay_main_held[c] && !pay_tail_held[c];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_egress_data
    assign in_data[WIDTH*g +: WIDTH] = ({WIDTH{in_from[g][0]}} & bank_rdata[0][WIDTH*g +: WIDTH])
                                       | ({WIDTH{in_from[g][1]}} & bank_rdata[1][WIDTH*g +: WIDTH])
                                       | ({WIDTH{in_from[g][2]}} & pay_main_data[WIDTH*g +: WIDTH])
                                       | ({WIDTH{in_from[g][3]}} & pay_tail_data[WIDTH*g +: WIDTH])
                                       | ({WIDTH{in_from[g][4]}} & hdr_line_data[WIDTH*g +: WIDTH]);
  end

  always_comb begin
    in_valid = take_prefetch || take_main || take_tail || take_header;
    for (int h = 0; h < 2; h++) begin
      in_addr[29*h +: 29] = ({29{prefetch_go[ADDR + h]}} & prefetch_addr[29*h +: 29])
                            | ({29{in_from[ADDR + h][2]}} & pay_main_addr[29*h +: 29])
                            | ({29{in_from[ADDR + h][3]}} & pay_tail_addr[29*h +: 29])
                            | ({29{in_from[ADDR + h][4]}} & hdr_line_addr[29*h +: 29]);
    end
    in_first = ({6{prefetch_go[SIDE]}} & prefetch_first) | ({6{in_from[SIDE][2]}} & pay_main_first)
               | ({6{in_from[SIDE][3]}} & pay_tail_first) | ({6{in_from[SIDE][4]}} & hdr_line_first);
    in_last = ({6{prefetch_go[SIDE]}} & prefetch_last) | ({6{in_from[SIDE][2]}} & pay_main_last)
              | ({6{in_from[SIDE][3]}} & pay_tail_last) | ({6{in_from[SIDE][4]}} & hdr_line_last);
    in_tph = (prefetch_go[SIDE] && prefetch_tph) || (in_from[SIDE][2] && pay_main_tph)
             || (in_from[SIDE][3] && pay_tail_tph) || (in_from[SIDE][4] && hdr_line_tph);
    in_steer = ({8{prefetch_go[SIDE] && prefetch_tph}} & prefetch_steer) | ({8{in_from[SIDE][2] && pay_main_tph}} & pay_steer)
               | ({8{in_from[SIDE][3] && pay_tail_tph}} & pay_steer) | ({8{in_from[SIDE][4] && hdr_line_tph}} & hdr_line_steer);
    in_record = ({6{prefetch_go[SIDE]}} & prefetch_record) | ({6{in_from[SIDE][2] || in_from[SIDE][3]}} & pay_record)
                | ({6{in_from[SIDE][4]}} & hdr_line_record);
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

  assign skid_next = !out_load && (skid_valid || in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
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
    for (int g = 0; g < GROUPS; g++) begin
      out_data[WIDTH*g +: WIDTH] <= skid_held[g] ? skid_data[WIDTH*g +: WIDTH] : in_data[WIDTH*g +: WIDTH];
    end
    out_be[31:0] <= skid_held[SKID_BE] ? skid_be[31:0] : in_be[31:0];
    out_be[63:32] <= skid_held[SKID_BE + 1] ? skid_be[63:32] : in_be[63:32];
    out_addr[28:0] <= skid_held[SKID_ADDR] ? skid_addr[28:0] : in_addr[28:0];
    out_addr[57:29] <= skid_held[SKID_ADDR + 1] ? skid_addr[57:29] : in_addr[57:29];
    out_tph <= skid_held[SKID_SIDE] ? skid_tph : in_tph;
    out_steer <= skid_held[SKID_SIDE] ? skid_steer : in_steer;
    out_record <= skid_held[SKID_SIDE] ? skid_record : in_record;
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
  // The room test is held in flops for each of the four values that tap 1
  // and one payload line can add, so the header ready path only selects
  // one. A header line is never stored beside two payload lines.
  // The flags are formed a cycle ahead. Each bank and the segment count
  // can move by one either way, so the room is compared for every step,
  // and this cycle's writes, reads and segment changes pick one last. The
  // lines of taps 2 to 7 are taken off the limits a cycle earlier still,
  // from taps 1 to 6, which is exact because the taps move every cycle and
  // clear in reset.
  localparam int RESERVED_FIXED = PENDING_LINES + INVISIBLE_LINES;

  logic [4:0]           ahead_lines_next;      // taps 1 to 6
  logic [6:0]           bank_limit;            // lines a bank may hold beside taps 2 to 7
  logic [6:0]           segment_limit;
  logic                 reserve_cleared;
  logic [1:0]           tap_lines;
  logic [6:0]           bank_limit_now;
  logic [6:0]           segment_limit_now;
  logic [7:0]           bank_fit [2];          // fits with j more lines
  logic [7:0]           segment_fit;
  logic [5:0]           bank_room [2];         // fits with m - 1 more lines after this cycle
  logic [5:0]           segment_room;
  logic [1:0]           bank_step [2];         // 0 read, 1 no change, 2 write
  logic [1:0]           segment_step;
  logic [3:0]           fits_next;
  logic [3:0]           fits;                  // room with k more lines reserved

  always_comb begin
    ahead_lines_next = '0;
    for (int k = 1; k <= 6; k++) begin
      ahead_lines_next = ahead_lines_next + {4'd0, tap_valid[k]} + {4'd0, tap_valid[k] && tap_last[k]};
    end
  end

  always_ff @(posedge clk) begin
    bank_limit <= 7'(ROWS - RESERVED_FIXED) - {2'd0, ahead_lines_next};
    segment_limit <= 7'(SEGMENTS - RESERVED_FIXED) - {2'd0, ahead_lines_next};
  end

  // visible_later reads 0 in the next cycle when the reset is near
  assign reserve_cleared = rst || rst_next;
  assign tap_lines = reserve_cleared ? 2'd0 : {1'b0, tap_valid[1]} + {1'b0, tap_valid[1] && tap_last[1]};
  assign bank_limit_now = reserve_cleared ? 7'(ROWS - RESERVED_FIXED) : bank_limit;
  assign segment_limit_now = reserve_cleared ? 7'(SEGMENTS - RESERVED_FIXED) : segment_limit;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int b = 0; b < 2; b++) begin
        bank_fit[b][j] = {1'b0, bank_lines[b]} + 8'(j) <= {1'b0, bank_limit_now};
      end
      segment_fit[j] = {2'd0, segment_count} + 8'(j) <= {1'b0, segment_limit_now};
    end
    for (int m = 0; m < 6; m++) begin
      for (int b = 0; b < 2; b++) begin
        bank_room[b][m] = bank_fit[b][m + int'(tap_lines)];
      end
      segment_room[m] = segment_fit[m + int'(tap_lines)];
    end
    for (int b = 0; b < 2; b++) begin
      bank_step[b] = 2'd1 + {1'b0, bank_write[b] && !bank_read[b]} - {1'b0, bank_read[b] && !bank_write[b]};
    end
    segment_step = 2'd1 + {1'b0, open && !segment_pop} - {1'b0, segment_pop && !open};
    for (int k = 0; k < 4; k++) begin
      fits_next[k] = bank_room[0][k + int'(bank_step[0])] && bank_room[1][k + int'(bank_step[1])]
                     && segment_room[k + int'(segment_step)];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fits <= '1;
    end else begin
      fits <= fits_next;
    end
  end

  logic [1:0]           reserved_taps;

  assign reserved_taps = {1'b0, tap_valid[1]} + {1'b0, tap_valid[1] && tap_last[1]};
  assign header_fits_alone = fits[reserved_taps] && !(full[0] && full[1]);
  assign header_fits_beside = fits[reserved_taps + 2'd1] && !(full[0] && full[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= {1'b0, min_free} >= reserved && {2'd0, free_segments} >= reserved;
    end
  end

  // LINE COUNTER
  // Counted in bytes, each taking its carry from registered all-ones flags
  // of the bytes below, so no carry runs through more than one byte.
  logic [3:0]           count_carry;
  logic [3:0]           count_byte_full;       // byte holds all ones

  always_comb begin
    count_carry[0] = sent_q;
    for (int j = 1; j < 4; j++) begin
      count_carry[j] = count_carry[j-1] && count_byte_full[j-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (rst) begin
        line_count[8*j +: 8] <= '0;
        count_byte_full[j] <= 1'b0;
      end else begin
        line_count[8*j +: 8] <= line_count[8*j +: 8] + 8'(count_carry[j]);
        count_byte_full[j] <= (line_count[8*j +: 8] == (count_carry[j] ? 8'hfe : 8'hff));
      end
    end
  end

  assign line_sent_valid = sent_q;
  assign line_sent_record = sent_record_q;
  assign line_credit = credit_q;
  assign cnt_lines = line_count;

endmodule
