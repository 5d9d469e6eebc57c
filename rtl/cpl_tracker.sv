// Completion records, released in order within each queue.
module cpl_tracker
  import hse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,          // records 0 to 31 and the shared logic
  input  logic                rst_upper,    // records 32 to 63
  input  logic                rst_next,
  input  logic                scan_en,

  // BEAT PIPE TAPS
  input  logic [9:1]          tap_valid,
  input  logic [9:1]          tap_first,

  // SPLIT RECORD
  input  logic                rec_valid,
  input  logic [8:0]          rec_queue,
  input  logic [13:0]         rec_len,
  input  logic [1:0]          rec_kind,
  input  logic [7:0]          rec_hdr_len,
  input  logic [15:0]         rec_tag,
  input  logic                rec_beyond,
  input  logic                rec_abort,
  input  logic                rec_pay_expected,
  input  logic                rec_hdr_expected,
  output logic [5:0]          alloc_record,

  // HEADER RESULT FROM THE REALIGNER
  input  logic                hdr_result_valid,
  input  logic [5:0]          hdr_result_record,
  input  logic [63:0]         hdr_result_addr,
  input  logic                hdr_result_drop,
  input  logic                hdr_result_truncated,

  // PAYLOAD LINES FROM THE REALIGNER
  input  logic                pay_main_valid,
  input  logic                pay_tail_valid,
  input  logic [5:0]          pay_record,
  input  logic                pay_done,
  input  logic                pay_truncated,

  // HEADER LINE EVENTS FROM THE COMBINER
  input  logic                hdr_open_valid,
  input  logic [5:0]          hdr_open_record,
  input  logic [1:0]          hdr_open_count,
  input  logic                hdr_merged_valid,
  input  logic [5:0]          hdr_merged_record,

  // SENT LINES FROM THE LINE BUFFER
  input  logic                line_sent_valid,
  input  logic [5:0]          line_sent_record,

  // COMPLETIONS
  output logic                cpl_valid,
  input  logic                cpl_ready,
  output logic [127:0]        cpl_data,

  // FLOW CONTROL AND COUNTER
  output logic                cpl_credit,
  output logic [31:0]         cnt_completions
);

  localparam int RECORDS = CPL_RECORDS;
  localparam int INVISIBLE_PACKETS = 4;        // starts the credit cannot see yet
  localparam int FREE_LAG = 1;                 // a record freed in cycle t is allocated from cycle t + 2

  // ==========================================================================
  // RECORDS
  // ==========================================================================

  logic [RECORDS-1:0]   record_rst;
  logic [RECORDS-1:0]   used;
  logic [RECORDS-1:0]   youngest;              // youngest pending record of its queue
  logic [RECORDS-1:0]   waiting;               // an older record of its queue is pending
  logic [RECORDS-1:0]   waiting_now;           // waiting, less a release in the last cycle
  logic [RECORDS-1:0]   eligible;              // complete, so it may go once its queue allows
  logic [RECORDS-1:0]   eligible_next;
  logic [RECORDS-1:0]   payload_done;
  logic [RECORDS-1:0]   header_done;
  logic [RECORDS-1:0]   addr_valid;            // the header address has been written
  logic [RECORDS-1:0]   header_cut;            // the header part was dropped or truncated
  logic [8:0]           lines [RECORDS];
  logic [2:0]           status [RECORDS];

  // Fields written once at allocation
  typedef struct packed {
    logic [15:0]        tag;
    logic [8:0]         queue_id;
    logic [13:0]        length;
    logic [7:0]         header_length;
    logic               beyond;
  } fields_t;

  fields_t              fields [RECORDS];
  fields_t              fields_in;
  logic [8:0]           queue [RECORDS];
  logic [5:0]           older [RECORDS];
  logic [63:0]          header_addr [RECORDS];

  // The records' reset flops are split over two copies of the reset to
  // halve the fan-out of each. Both copies switch in the same cycle.
  for (genvar i = 0; i < RECORDS; i++) begin : gen_record_rst
    assign record_rst[i] = (i < RECORDS / 2) ? rst : rst_upper;
  end

  // ==========================================================================
  // ALLOCATION
  // ==========================================================================

  logic [RECORDS-1:0]   same_queue;
  logic                 older_found;
  logic [5:0]           older_index;
  logic [RECORDS-1:0]   candidates;
  logic [5:0]           next_free;
  logic [5:0]           alloc_q;

  logic                 grant_fire;
  logic [5:0]           grant_index;           // for the unit testbench trace only
  logic [RECORDS-1:0]   grant;                 // one-hot grant_index
  logic                 released_valid;        // a record was granted in the last cycle
  logic [5:0]           released_index;
  logic                 fresh_valid;           // a record was allocated in the last cycle
  logic [5:0]           fresh_record;
  logic [5:0]           fresh_older;
  logic                 fresh_found;           // it had an older record of its queue
  logic                 fresh_release;         // its older record was granted then
  logic [RECORDS-1:0]   fresh;

  always_comb begin
    older_found = 1'b0;
    older_index = '0;
    for (int i = 0; i < RECORDS; i++) begin
      same_queue[i] = used[i] && youngest[i] && queue[i] == rec_queue;
      if (same_queue[i]) begin
        older_found = 1'b1;
        older_index = older_index | 6'(i);
      end
    end
  end

  always_comb begin
    candidates = ~used;
    if (rec_valid) begin
      candidates[alloc_q] = 1'b0;
    end
    next_free = alloc_q;
    for (int i = RECORDS - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        next_free = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= '0;
    end else begin
      alloc_q <= next_free;
    end
  end

  // NEW RECORD
  // A record takes its older index one cycle after allocation, so that the
  // queue compare does not drive the index flops of all 64 records. In that
  // cycle its release test uses the registered index instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_valid <= 1'b0;
    end else begin
      fresh_valid <= rec_valid;
    end
    fresh_record <= alloc_q;
    fresh_older <= older_index;
    fresh_found <= older_found;
  end

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      fresh[i] = fresh_valid && fresh_record == 6'(i);
    end
  end

  assign alloc_record = alloc_q;

  // ==========================================================================
  // RELEASE
  // ==========================================================================

  logic [RECORDS-1:0]   ready;
  logic [RECORDS-1:0]   successor;             // its older record was granted in the last cycle
  logic [RECORDS-1:0]   ahead;
  logic [RECORDS-1:0]   ahead_mask;            // records at or after the round-robin pointer
  logic [RECORDS-1:0]   ahead_mask_next;
  logic                 ready_found;
  logic                 successor_found;
  logic                 grant_found;
  logic [2*RECORDS-1:0] request;
  logic [2*RECORDS-1:0] request_before;
  logic [2*RECORDS-1:0] request_first;
  logic                 hold_valid;
  logic                 skid_valid_next;
  logic                 hold_move;
  logic                 skid_valid;
  logic                 out_load;              // the output register takes a completion

  // HOLD SELECT COPIES
  // The held record selects about 120 bits of the completion, so its one-hot
  // select is kept in three copies: 0 for the release logic, 1 for the header
  // address and 2 for the other fields. The flag that the holding stage takes
  // a grant is registered in one copy for each, one for the queue order and
  // one for the round-robin pointer.
  localparam int SELECT_COPIES = 3;
  localparam int OPEN_ORDER = SELECT_COPIES;
  localparam int OPEN_POINTER = SELECT_COPIES + 1;

  logic [SELECT_COPIES-1:0][RECORDS-1:0] hold_select;
  logic [SELECT_COPIES+1:0] hold_open;         // the holding stage can take a grant

  // RELEASE COPIES
  // The grant is registered one-hot and encoded in the next cycle, so that no
  // encoder sits at the end of the grant path. Each copy serves a quarter of the
  // records' index compares.
  localparam int RELEASE_COPIES = 4;
  localparam int RELEASE_GROUP = RECORDS / RELEASE_COPIES;

  logic [RELEASE_COPIES-1:0]              released_copy_valid;
  logic [RELEASE_COPIES-1:0][RECORDS-1:0] released_copy_grant;
  logic [RELEASE_COPIES-1:0][5:0]         released_copy_index;
  logic [RECORDS-1:0]                     older_released;

  for (genvar c = 0; c < RELEASE_COPIES; c++) begin : gen_release_index
    logic [5:0] index;

    always_comb begin
      index = '0;
      for (int i = 0; i < RECORDS; i++) begin
        if (released_copy_grant[c][i]) begin
          index = index | 6'(i);
        end
      end
    end

    assign released_copy_index[c] = index;

    for (genvar i = c * RELEASE_GROUP; i < (c + 1) * RELEASE_GROUP; i++) begin : gen_compare
      assign older_released[i] = released_copy_valid[c] && older[i] == index;
    end
  end

  assign released_valid = released_copy_valid[0];
  assign released_index = released_copy_index[0];

  // A record that waits on the one granted in the last cycle is free to go.
  // The compare is made here, against registered values, to keep it off the
  // end of the grant path.
  assign fresh_release = released_valid && fresh_older == released_index;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      if (fresh[i]) begin
        waiting_now[i] = fresh_found && !fresh_release;
      end else begin
        waiting_now[i] = waiting[i] && !older_released[i];
      end
    end
  end

  // READY RECORDS
  // Completeness is registered from the next state of the record's counters,
  // so the arbiter starts from flops, and a record is not eligible in the cycle
  // after its allocation. The record whose older record was granted in the
  // last cycle (its queue's successor) joins the round robin one cycle later.
  // In that cycle it is granted only when no other record is ready, which keeps
  // the index compare out of the round robin and still lets one queue release
  // a completion in every cycle. hold_select is zero whenever the holding
  // stage is empty, so it masks the held record without hold_valid, and used
  // masks it once it has left.
  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      ready[i] = eligible[i] && used[i] && !waiting[i] && !hold_select[0][i];
      successor[i] = eligible[i] && waiting[i] && older_released[i];
      ahead[i] = ready[i] && ahead_mask[i];
    end
  end

  // Round robin from the pointer, so that no queue can starve another.
  // The records ahead of the pointer come first in one priority vector, so
  // the grant is a single first-one search with no select between two.
  assign request = {ready, ahead};
  assign ready_found = |ready;
  assign successor_found = |successor;
  assign grant_found = ready_found || successor_found;

  // Log-depth prefix OR
  always_comb begin
    request_before = request << 1;
    for (int d = 1; d < 2 * RECORDS; d = 2 * d) begin
      request_before = request_before | (request_before << d);
    end
  end

  assign request_first = request & ~request_before;
  assign grant = request_first[RECORDS-1:0] | request_first[2*RECORDS-1:RECORDS]
                 | (ready_found ? '0 : successor);

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < RECORDS; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | 6'(i);
      end
    end
  end

  // The pointer moves just past the round-robin grant. Past the last record
  // the mask is empty, which grants the same record as a full one. The records
  // after the grant are those with a request before them in the half that
  // holds the grant, so the prefix OR of the requests gives the mask. With no
  // ready record the mask is empty too, which is harmless because no record
  // then waits for its turn.
  assign ahead_mask_next = request_before[RECORDS] ? request_before[RECORDS-1:0]
                                                   : request_before[2*RECORDS-1:RECORDS];

  assign hold_move = hold_valid && !skid_valid;
  assign grant_fire = grant_found && hold_open[OPEN_ORDER];
  assign skid_valid_next = !out_load && (hold_valid || skid_valid);

  // HOLD STAGE ROOM
  // The stage is full next cycle when the skid will be full and the stage
  // keeps its record or takes one. Whether it takes one is bounded here
  // without the successor compare, which is the deepest part of the grant:
  // a grant in the last cycle may leave a successor, so the stage is then
  // taken as full. That closes it for one cycle at most, and only while the
  // completion port is stalled. The grant itself is still gated by the
  // exact flag.
  logic                 take_bound;
  logic                 full_bound;

  assign take_bound = hold_open[OPEN_ORDER] && (ready_found || released_valid);
  assign full_bound = (take_bound || (hold_valid && skid_valid)) && skid_valid_next;

  for (genvar c = 0; c <= OPEN_POINTER; c++) begin : gen_hold_open
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_open[c] <= 1'b1;
      end else begin
        hold_open[c] <= !full_bound;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (grant_fire || hold_move) begin
      hold_valid <= grant_fire;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (record_rst[i]) begin
        ahead_mask[i] <= 1'b1;
      end else if (hold_open[OPEN_POINTER]) begin
        ahead_mask[i] <= ahead_mask_next[i];
      end
    end
  end

  // The copies load whenever the holding stage is open. Without a grant
  // they load zero, which nothing reads while hold_valid is low.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : gen_hold_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (hold_open[c]) begin
        hold_select[c] <= grant;
      end
    end
  end

  for (genvar c = 0; c < RELEASE_COPIES; c++) begin : gen_release_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        released_copy_valid[c] <= 1'b0;
      end else begin
        released_copy_valid[c] <= grant_fire;
      end
      released_copy_grant[c] <= hold_open[OPEN_ORDER] ? grant : '0;
    end
  end

  // ==========================================================================
  // HEADER LINE EVENTS
  // ==========================================================================

  // The combiner's events come straight from its piece match, so they are
  // registered here. The merge event takes the same delay as the open
  // event, so a record cannot look complete before its header lines count.
  logic                 open_valid_q;
  logic [5:0]           open_record_q;
  logic [1:0]           open_count_q;
  logic                 merged_valid_q;
  logic [5:0]           merged_record_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid_q <= 1'b0;
      merged_valid_q <= 1'b0;
    end else begin
      open_valid_q <= hdr_open_valid;
      merged_valid_q <= hdr_merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    open_record_q <= hdr_open_record;
    open_count_q <= hdr_open_count;
    merged_record_q <= hdr_merged_record;
  end

  // ==========================================================================
  // RECORD UPDATE
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (record_rst[i]) begin
        used[i] <= 1'b0;
        youngest[i] <= 1'b0;
      end else begin
        // A granted record leaves the queue order at once but stays in use
        // until its fields have been copied out of the holding stage.
        if (hold_open[OPEN_ORDER] && grant[i]) begin
          youngest[i] <= 1'b0;
        end
        if (hold_move && hold_select[0][i]) begin
          used[i] <= 1'b0;
        end
        if (rec_valid && same_queue[i]) begin
          youngest[i] <= 1'b0;
        end
        if (rec_valid && alloc_q == 6'(i)) begin
          used[i] <= 1'b1;
          youngest[i] <= 1'b1;
        end
      end
    end
  end

  // NEXT STATE
  logic [RECORDS-1:0]   allocate;
  logic [RECORDS-1:0]   payload_done_next;
  logic [RECORDS-1:0]   header_done_next;
  logic [RECORDS-1:0]   lines_zero_next;
  logic [8:0]           lines_next [RECORDS];

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      logic [2:0] added;
      logic       removed;

      allocate[i] = rec_valid && alloc_q == 6'(i);

      payload_done_next[i] = payload_done[i] || (pay_done && pay_record == 6'(i));
      header_done_next[i] = header_done[i] || (merged_valid_q && merged_record_q == 6'(i))
                            || (hdr_result_valid && hdr_result_record == 6'(i)
                                && (hdr_result_drop || hdr_result_truncated));

      added = ((open_valid_q && open_record_q == 6'(i)) ? {1'b0, open_count_q} : 3'd0)
              + ((pay_record == 6'(i)) ? {2'd0, pay_main_valid} + {2'd0, pay_tail_valid} : 3'd0);
      removed = line_sent_valid && line_sent_record == 6'(i);
      lines_next[i] = lines[i] + {6'd0, added} - {8'd0, removed};

      // zero test without the adder
      if (removed) begin
        lines_zero_next[i] = (lines[i] == 9'd0 && added == 3'd1) || (lines[i] == 9'd1 && added == 3'd0);
      end else begin
        lines_zero_next[i] = lines[i] == 9'd0 && added == 3'd0;
      end

      eligible_next[i] = !allocate[i] && used[i] && payload_done_next[i] && header_done_next[i]
                         && lines_zero_next[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (record_rst[i]) begin
        eligible[i] <= 1'b0;
      end else begin
        eligible[i] <= eligible_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      waiting[i] <= waiting_now[i];
      payload_done[i] <= payload_done_next[i];
      header_done[i] <= header_done_next[i];
      lines[i] <= lines_next[i];
      if (pay_done && pay_truncated && pay_record == 6'(i)) begin
        status[i] <= 3'(STATUS_TRUNCATED);
      end
      if (hdr_result_valid && hdr_result_record == 6'(i)) begin
        addr_valid[i] <= 1'b1;
        if (hdr_result_drop || hdr_result_truncated) begin
          header_cut[i] <= 1'b1;
        end
        if (hdr_result_truncated) begin
          status[i] <= 3'(STATUS_TRUNCATED);
        end else if (hdr_result_drop && status[i] != 3'(STATUS_TRUNCATED)) begin
          status[i] <= 3'(STATUS_DROP_HEADER);
        end
      end

      // allocation last, so that it wins over stale events
      // The record's wait is settled in the next cycle from fresh_found.
      if (allocate[i]) begin
        waiting[i] <= 1'b1;
        payload_done[i] <= !rec_pay_expected;
        header_done[i] <= !rec_hdr_expected;
        addr_valid[i] <= 1'b0;
        header_cut[i] <= 1'b0;
        lines[i] <= '0;
        status[i] <= rec_abort ? 3'(STATUS_TRUNCATED) : {1'b0, rec_kind};
      end
    end
  end

  // FIELD STORAGE
  // The address flops load only on a header result, and allocation clears
  // addr_valid instead, which makes the address read as 0 until its result.
  always_comb begin
    fields_in.tag = (rec_kind == 2'd1 || rec_kind == 2'd3) ? 16'd0 : rec_tag;
    fields_in.queue_id = rec_queue;
    fields_in.length = rec_len;
    fields_in.header_length = (rec_kind == 2'd0 || rec_kind == 2'd1) ? rec_hdr_len : 8'd0;
    fields_in.beyond = rec_beyond;
  end

  for (genvar i = 0; i < RECORDS; i++) begin : gen_record
    logic               fields_clk;
    logic               addr_clk;
    fields_t            record_fields;
    logic [5:0]         record_older;
    logic [63:0]        record_addr;

    clock_gate u_fields_gate (
      .clk     (clk),
      .en      (rec_valid && alloc_q == 6'(i)),
      .test_en (scan_en),
      .gclk    (fields_clk)
    );

    clock_gate u_addr_gate (
      .clk     (clk),
      .en      (hdr_result_valid && hdr_result_record == 6'(i)),
      .test_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge fields_clk) begin
      record_fields <= fields_in;
    end

    always_ff @(posedge clk) begin
      if (fresh[i]) begin
        record_older <= fresh_older;
      end
    end

    always_ff @(posedge addr_clk) begin
      record_addr <= hdr_result_addr;
    end

    assign fields[i] = record_fields;
    assign queue[i] = record_fields.queue_id;
    assign older[i] = record_older;
    assign header_addr[i] = record_addr;
  end

  // ==========================================================================
  // COMPLETION OUTPUT
  // ==========================================================================

  logic [127:0]         hold_data;
  logic                 out_valid;
  logic [127:0]         out_data;
  logic [127:0]         skid_data;
  logic                 sent_q;
  logic [15:0]          count_low;
  logic [15:0]          count_high;
  logic                 low_full;              // count_low is all ones

  fields_t              hold_fields;
  logic [63:0]          hold_addr;
  logic [2:0]           hold_status;
  logic                 hold_addr_valid;
  logic                 hold_cut;

  // AND-OR read of the held record
  always_comb begin
    hold_fields = '0;
    hold_addr = '0;
    hold_status = '0;
    hold_addr_valid = 1'b0;
    hold_cut = 1'b0;
    for (int i = 0; i < RECORDS; i++) begin
      if (hold_select[1][i]) begin
        hold_addr = hold_addr | header_addr[i];
      end
      if (hold_select[2][i]) begin
        hold_fields = hold_fields | fields[i];
        hold_status = hold_status | status[i];
        hold_addr_valid = hold_addr_valid | addr_valid[i];
        hold_cut = hold_cut | header_cut[i];
      end
    end
  end

  assign hold_data = {hold_addr_valid ? hold_addr : 64'd0, 13'd0, hold_fields.beyond, hold_status,
                      hold_cut ? 8'd0 : hold_fields.header_length, hold_fields.length,
                      hold_fields.queue_id, hold_fields.tag};

  // cpl_ready reaches the output register and skid enables only.
  assign out_load = !out_valid || cpl_ready;

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid || hold_move;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (hold_move) begin
      skid_valid <= 1'b1;
    end
  end

  // OUTPUT GROUP COPIES
  // Each group of 32 completion bits has its own copy of out_valid and
  // skid_valid, so cpl_ready and the skid select each reach 64 flops at most.
  localparam int GROUPS = 4;

  logic [GROUPS-1:0]    out_valid_group;
  logic [GROUPS-1:0]    skid_group;
  logic [GROUPS-1:0]    group_load;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_output_group
    assign group_load[g] = !out_valid_group[g] || cpl_ready;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || rst_next) begin
        out_valid_group[g] <= 1'b0;
      end else if (group_load[g]) begin
        out_valid_group[g] <= skid_valid || hold_move;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        skid_group[g] <= 1'b0;
      end else if (group_load[g]) begin
        skid_group[g] <= 1'b0;
      end else if (hold_move) begin
        skid_group[g] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (group_load[g]) begin
        out_data[32*g +: 32] <= skid_group[g] ? skid_data[32*g +: 32] : hold_data[32*g +: 32];
      end
      if (!group_load[g] && hold_move) begin
        skid_data[32*g +: 32] <= hold_data[32*g +: 32];
      end
    end
  end

  // out_valid clears on rst_next too, so cpl_valid is a plain flop output
  // that is already low in the first cycle of the reset.
  assign cpl_valid = out_valid;
  assign cpl_data = out_data;

  // ==========================================================================
  // COUNTER AND CREDIT
  // ==========================================================================

  logic [6:0]           free_records;
  logic [6:0]           free_next;
  logic [3:0]           starts_seen;
  logic                 credit_q;

  always_comb begin
    starts_seen = '0;
    for (int k = 1; k <= 8; k++) begin
      starts_seen = starts_seen + {3'd0, tap_valid[k] && tap_first[k]};
    end
  end

  assign free_next = free_records - {6'd0, rec_valid} + {6'd0, hold_move};

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= 1'b0;
      count_low <= '0;
      count_high <= '0;
      low_full <= 1'b0;
      free_records <= 7'(RECORDS);
      credit_q <= 1'b0;
    end else begin
      sent_q <= out_valid && cpl_ready;
      if (sent_q) begin
        count_low <= count_low + 16'd1;
      end
      if (sent_q && low_full) begin
        count_high <= count_high + 16'd1;
      end
      low_full <= sent_q ? count_low == 16'hfffe : count_low == 16'hffff;
      free_records <= free_next;
      credit_q <= free_next > {3'd0, starts_seen} + 7'(INVISIBLE_PACKETS + FREE_LAG);
    end
  end

  assign cpl_credit = credit_q;
  assign cnt_completions = {count_high, count_low};

endmodule
