// Write combiner for header lines shared by the packets of one queue.
module wr_combiner
  import hse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_next,
  input  logic                scan_en,
  input  logic [15:0]         flush_timeout,

  // HEADER PIECES FROM THE REALIGNER
  input  logic                hdr_piece_valid,
  output logic                hdr_piece_ready,
  input  logic [511:0]        hdr_piece_data,
  input  logic [57:0]         hdr_piece_line,
  input  logic [57:0]         hdr_piece_line_next,
  input  logic [5:0]          hdr_piece_start,
  input  logic [6:0]          hdr_piece_count,
  input  logic [8:0]          hdr_piece_queue,
  input  logic [5:0]          hdr_piece_record,
  input  logic                hdr_piece_last,
  input  logic [1:0]          hdr_piece_tph,
  input  logic [7:0]          hdr_piece_steer,

  // CLOSED HEADER LINES TO THE LINE BUFFER
  output logic                hdr_line_valid,
  input  logic                hdr_line_ready,
  output logic [511:0]        hdr_line_data,
  output logic [57:0]         hdr_line_addr,
  output logic [5:0]          hdr_line_first,
  output logic [5:0]          hdr_line_last,
  output logic                hdr_line_tph,
  output logic [7:0]          hdr_line_steer,
  output logic [5:0]          hdr_line_record,

  // LINE EVENTS TO THE TRACKER
  output logic                hdr_open_valid,
  output logic [5:0]          hdr_open_record,
  output logic [1:0]          hdr_open_count,
  output logic                hdr_merged_valid,
  output logic [5:0]          hdr_merged_record
);

  // Eight lines may be open. Two more slots hold closed lines until the line
  // buffer takes them, so a header that opens two lines never waits for an
  // eviction to drain.
  localparam int SLOTS = 10;
  localparam int COPIES = 5;                   // ready copies, two slots each
  localparam int OUTPUT_COPIES = 10;           // output select copies, see below

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_CLOSED
  } slot_state_t;

  // ==========================================================================
  // OPEN LINES
  // ==========================================================================

  slot_state_t          state [SLOTS];
  logic [511:0]         data [SLOTS];
  logic [5:0]           first [SLOTS];
  logic [6:0]           next [SLOTS];          // first free byte, 64 when the line is full
  logic [57:0]          line [SLOTS];
  logic [8:0]           queue [SLOTS];
  logic [15:0]          age [SLOTS];
  logic [SLOTS-1:0]     aged;                  // age reached the timeout
  logic                 tph [SLOTS];
  logic [7:0]           steer [SLOTS];
  logic [5:0]           record [SLOTS];        // earliest packet with bytes in the line
  logic [SLOTS-1:0]     earlier [SLOTS];       // earlier[i][j]: slot j opened before slot i

  logic [SLOTS-1:0]     output_mask;           // slots at or after the round-robin pointer
  logic [OUTPUT_COPIES-1:0][SLOTS-1:0] output_select;  // one-hot slot on the output
  logic                 output_valid;
  logic                 all_open;              // eight lines are open
  logic [15:0]          timeout_less;          // FLUSH_TIMEOUT - 1

  // ==========================================================================
  // READY
  // ==========================================================================

  // Free-slot flags are kept in one copy per pair of slots and one for the
  // port, because each copy gates the merge of 128 bytes.
  logic [COPIES-1:0]    room_two;              // two or more free slots
  logic [COPIES-1:0]    room_one;              // one or more free slots
  logic                 port_room_two;
  logic                 port_room_one;
  logic [SLOTS-1:0]     accept_slot;
  logic                 accept;
  logic [6:0]           piece_end;
  logic                 spans;

  assign piece_end = {1'b0, hdr_piece_start} + hdr_piece_count;
  assign spans = piece_end > 7'd64;

  // A piece needs at most one slot, or two when it spans a line end.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      accept_slot[i] = hdr_piece_valid && (room_two[i / 2] || (room_one[i / 2] && !spans));
    end
  end

  assign hdr_piece_ready = (port_room_two || (port_room_one && !spans)) && !rst;
  assign accept = hdr_piece_valid && hdr_piece_ready;

  // ==========================================================================
  // PIECE MATCH
  // ==========================================================================

  logic [6:0]           first_end;
  logic [57:0]          second_line;
  logic [SLOTS-1:0]     open_slot;
  logic [SLOTS-1:0]     timed_out;
  logic [SLOTS-1:0]     same_queue;
  logic [SLOTS-1:0]     fits;                  // continues the open line if the line matches
  logic [SLOTS-1:0]     line_equal;
  logic                 merge;                 // the piece continues its queue's open line
  logic [SLOTS-1:0]     continues;
  logic [SLOTS-1:0]     free;
  logic [SLOTS-1:0]     first_free;
  logic [SLOTS-1:0]     second_free;
  logic                 need_first;
  logic                 need_second;
  logic [SLOTS-1:0]     open_second;
  logic [SLOTS-1:0]     stop;                  // the queue moved on, so its line closes

  assign first_end = spans ? 7'd64 : piece_end;

  // The realigner forms the next line a stage early, so no carry runs here.
  assign second_line = hdr_piece_line_next;

  // A line that times out takes no more bytes, and the header opens a new one.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      open_slot[i] = state[i] == SLOT_OPEN;
      timed_out[i] = open_slot[i] && aged[i];
      same_queue[i] = open_slot[i] && queue[i] == hdr_piece_queue;
      fits[i] = same_queue[i] && !aged[i] && next[i] == {1'b0, hdr_piece_start};
      free[i] = state[i] == SLOT_FREE;
    end
  end

  // LINE COMPARE
  // Each slot compares its line in eight parts, kept as separate nets, so
  // that synthesis builds a balanced tree instead of a chain of wide ORs.
  localparam int PARTS = 8;
  localparam int PART_BITS = 8;

  for (genvar i = 0; i < SLOTS; i++) begin : gen_line_compare
    (* keep *) logic [PARTS-1:0] part_equal;

    for (genvar p = 0; p < PARTS; p++) begin : gen_part
      localparam int LOW = PART_BITS * p;
      localparam int WIDTH = (p == PARTS - 1) ? 58 - LOW : PART_BITS;

      assign part_equal[p] = line[i][LOW +: WIDTH] == hdr_piece_line[LOW +: WIDTH];
    end

    assign line_equal[i] = &part_equal;
  end

  // The line compare arrives last. A queue has at most one open line, so
  // the match is one bit. The slot update and the output pick are formed
  // for both outcomes below, and the match only picks between them.
  assign merge = |(fits & line_equal);
  assign continues = merge ? fits : '0;
  assign need_first = !merge;
  assign need_second = spans;
  assign stop = same_queue & ~continues;

  // TWO LOWEST FREE SLOTS
  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free[i]) begin
        second_free = first_free;
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  // The second line of a piece always goes to the second free slot, also
  // when the first line continues an open one. A spanning piece is taken
  // only with two free slots, so that slot exists, and each candidate's
  // role is then known from registered state.
  assign open_second = need_second ? second_free : '0;

  // Every valid piece is written into both candidate slots, whether or not
  // it opens them, so their gate enables come from registered state only.
  // A slot that is not opened stays free and its contents do not matter.
  logic [SLOTS-1:0]     candidate;
  logic [SLOTS-1:0]     second_role;           // a candidate opened here takes the second line

  assign candidate = first_free | second_free;
  assign second_role = second_free;

  // ==========================================================================
  // EVICTION
  // ==========================================================================

  // A piece of a queue without an open line, which leaves a line open, is a
  // ninth queue when eight lines are open. The line opened earliest is then
  // closed, unless a timeout closes one in the same cycle. The eviction does
  // not wait for the piece to be accepted.
  logic                 own_open;
  logic                 leaves_open;
  logic                 evict_now;
  logic [SLOTS-1:0]     eldest;
  logic [SLOTS-1:0]     evict;

  assign own_open = |same_queue;
  assign leaves_open = piece_end != 7'd64;
  assign evict_now = hdr_piece_valid && all_open && !own_open && leaves_open && !(|timed_out);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      eldest[i] = open_slot[i] && !(|(open_slot & earlier[i]));
    end
  end

  assign evict = evict_now ? eldest : '0;

  // ==========================================================================
  // SLOT UPDATE
  // ==========================================================================

  // Outcome 0 is a piece that opens its first line (or none is valid),
  // outcome 1 a piece that merges into its queue's open line.
  localparam int OUTCOMES = 2;

  logic [SLOTS-1:0]     leave;
  logic [SLOTS-1:0]     made_open;
  slot_state_t          state_next [SLOTS];
  slot_state_t          outcome_state [OUTCOMES][SLOTS];
  logic [OUTCOMES-1:0][SLOTS-1:0] outcome_closed;
  logic [OUTCOMES-1:0][SLOTS-1:0] outcome_open;

  assign leave = (output_valid && hdr_line_ready) ? output_select[OUTPUT_COPIES-1] : '0;

  // Each outcome is formed in its own variables and handed out by
  // continuous assignments, so that no process reads an array that
  // another process writes.
  for (genvar m = 0; m < OUTCOMES; m++) begin : gen_outcome
    logic [SLOTS-1:0]   merging;
    logic [SLOTS-1:0]   opening;
    slot_state_t        next_state [SLOTS];
    logic [SLOTS-1:0]   next_closed;
    logic [SLOTS-1:0]   next_open;

    assign merging = (m == 1) ? fits : '0;
    assign opening = (m == 1) ? '0 : first_free;

    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        next_state[i] = state[i];
        if (state[i] == SLOT_OPEN && (timed_out[i] || evict[i])) begin
          next_state[i] = SLOT_CLOSED;
        end
        if (leave[i]) begin
          next_state[i] = SLOT_FREE;
        end
        if (accept_slot[i]) begin
          if (same_queue[i] && !merging[i]) begin
            next_state[i] = SLOT_CLOSED;
          end
          if (merging[i] && first_end == 7'd64) begin
            next_state[i] = SLOT_CLOSED;
          end
          if (opening[i] && first_end == 7'd64) begin
            next_state[i] = SLOT_CLOSED;
          end else if (opening[i]) begin
            next_state[i] = SLOT_OPEN;
          end
          if (open_second[i]) begin
            next_state[i] = SLOT_OPEN;
          end
        end
        next_closed[i] = next_state[i] == SLOT_CLOSED;
        next_open[i] = next_state[i] == SLOT_OPEN;
      end
    end

    for (genvar i = 0; i < SLOTS; i++) begin : gen_slot_out
      assign outcome_state[m][i] = next_state[i];
    end

    assign outcome_closed[m] = next_closed;
    assign outcome_open[m] = next_open;
  end

  // The order flags and timers of the first free slot are written as if
  // the piece opened it. When the piece merges instead, that slot stays
  // free, and its flags and timers are written again when it opens, so the
  // match stays off them.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (merge) begin
        state_next[i] = outcome_state[1][i];
      end else begin
        state_next[i] = outcome_state[0][i];
      end
      made_open[i] = accept_slot[i] && ((first_free[i] && first_end != 7'd64) || open_second[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        state[i] <= SLOT_FREE;
      end else begin
        state[i] <= state_next[i];
      end
    end
  end

  // OPENING ORDER
  // At most one line is left open per cycle, so the order is total.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (rst) begin
          earlier[i][j] <= 1'b0;
        end else if (made_open[i] && i != j) begin
          earlier[i][j] <= 1'b1;
        end else if (made_open[j]) begin
          earlier[i][j] <= 1'b0;
        end
      end
    end
  end

  // TIMERS
  // The timeout test is registered. Age reaches the timeout one cycle after
  // it reaches the timeout less one, and a slot that opens was not open.
  always_ff @(posedge clk) begin
    timeout_less <= flush_timeout - 16'd1;
    for (int i = 0; i < SLOTS; i++) begin
      aged[i] <= state[i] == SLOT_OPEN && age[i] >= timeout_less;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (state[i] == SLOT_OPEN && age[i] != 16'hffff) begin
        age[i] <= age[i] + 16'd1;
      end
      if (accept_slot[i] && continues[i]) begin
        next[i] <= first_end;
        tph[i] <= tph[i] || hdr_piece_tph[0];
      end
      if (accept_slot[i] && first_free[i]) begin
        next[i] <= first_end;
        age[i] <= '0;
        tph[i] <= hdr_piece_tph[0];
      end
      if (accept_slot[i] && open_second[i]) begin
        next[i] <= piece_end - 7'd64;
        age[i] <= '0;
        tph[i] <= hdr_piece_tph[1];
      end
    end
  end

  // LINE DATA AND KEY
  // Every byte has its own gate. An open line of the piece's queue takes the
  // piece into every byte from its first free byte on, and only the bytes
  // below the new first free byte are kept. Bytes outside the line's range
  // are never read, so no gate enable waits for the match.
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic               prepare;
    logic               extend;
    logic               first_hint;            // a merge may bring the line's first hint
    logic [63:0]        unfilled;
    logic               key_clk;
    logic               steer_clk;
    logic [5:0]         slot_first;
    logic [57:0]        slot_line;
    logic [8:0]         slot_queue;
    logic [7:0]         slot_steer;
    logic [5:0]         slot_record;

    assign prepare = hdr_piece_valid && candidate[i];
    assign extend = hdr_piece_valid && same_queue[i];
    assign first_hint = extend && hdr_piece_tph[0] && !tph[i];

    always_comb begin
      for (int b = 0; b < 64; b++) begin
        unfilled[b] = 7'(b) >= next[i];
      end
    end

    clock_gate u_key_gate (
      .clk     (clk),
      .en      (prepare),
      .test_en (scan_en),
      .gclk    (key_clk)
    );

    always_ff @(posedge key_clk) begin
      slot_first <= second_role[i] ? 6'd0 : hdr_piece_start;
      slot_line <= second_role[i] ? second_line : hdr_piece_line;
      slot_queue <= hdr_piece_queue;
      slot_record <= hdr_piece_record;
    end

    // A line takes the tag of its earliest packet that asks for a hint, so
    // a merge that brings the first hint replaces the opener's tag.
    clock_gate u_steer_gate (
      .clk     (clk),
      .en      (prepare || first_hint),
      .test_en (scan_en),
      .gclk    (steer_clk)
    );

    always_ff @(posedge steer_clk) begin
      if (prepare || (accept_slot[i] && continues[i])) begin
        slot_steer <= hdr_piece_steer;
      end
    end

    assign first[i] = slot_first;
    assign line[i] = slot_line;
    assign queue[i] = slot_queue;
    assign steer[i] = slot_steer;
    assign record[i] = slot_record;

    for (genvar b = 0; b < 64; b++) begin : gen_byte
      logic             byte_clk;
      logic [7:0]       byte_data;

      clock_gate u_byte_gate (
        .clk     (clk),
        .en      (prepare || (extend && unfilled[b])),
        .test_en (scan_en),
        .gclk    (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_data <= hdr_piece_data[8*b +: 8];
      end

      assign data[i][8*b +: 8] = byte_data;
    end
  end

  // ==========================================================================
  // FREE SLOTS AND OPEN LINES
  // ==========================================================================

  // The free slots of the next cycle are counted from the registered state:
  // those free now, plus a line that leaves, less the lines that the piece
  // opens. Only the last term waits for the match.
  logic                 two_next;
  logic                 one_next;
  logic [3:0]           free_count;
  logic [4:0]           free_after;            // free now plus a leaving line

  always_comb begin
    free_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      free_count = free_count + {3'd0, free[i]};
    end
  end

  assign free_after = {1'b0, free_count} + {4'd0, output_valid && hdr_line_ready};

  // The lines that the piece opens, and so the room, are formed for both
  // outcomes too.
  (* keep *) logic [OUTCOMES-1:0] outcome_two;
  (* keep *) logic [OUTCOMES-1:0] outcome_one;
  (* keep *) logic [OUTCOMES-1:0] outcome_shut;  // three or more slots not open

  for (genvar m = 0; m < OUTCOMES; m++) begin : gen_outcome_room
    logic [1:0]         opened;
    logic               shut_one;
    logic               shut_two;
    logic               shut_three;

    logic               room_two_next;
    logic               room_one_next;

    always_comb begin
      opened = (hdr_piece_valid && (port_room_two || (port_room_one && !spans)))
               ? {1'b0, m == 0} + {1'b0, need_second} : 2'd0;
      case (opened)
        2'd0:    room_two_next = free_after >= 5'd2;
        2'd1:    room_two_next = free_after >= 5'd3;
        default: room_two_next = free_after >= 5'd4;
      endcase
      case (opened)
        2'd0:    room_one_next = free_after >= 5'd1;
        2'd1:    room_one_next = free_after >= 5'd2;
        default: room_one_next = free_after >= 5'd3;
      endcase
    end

    assign outcome_two[m] = room_two_next;
    assign outcome_one[m] = room_one_next;

    // At most eight lines are open, so eight are open exactly when no more
    // than two of the ten slots are not. A threshold is shallower than a count.
    always_comb begin
      shut_one = 1'b0;
      shut_two = 1'b0;
      shut_three = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        shut_three = shut_three || (shut_two && !outcome_open[m][i]);
        shut_two = shut_two || (shut_one && !outcome_open[m][i]);
        shut_one = shut_one || !outcome_open[m][i];
      end
    end

    assign outcome_shut[m] = shut_three;
  end

  assign two_next = merge ? outcome_two[1] : outcome_two[0];
  assign one_next = merge ? outcome_one[1] : outcome_one[0];

  for (genvar c = 0; c < COPIES; c++) begin : gen_room
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        room_two[c] <= 1'b0;
        room_one[c] <= 1'b0;
      end else begin
        room_two[c] <= two_next;
        room_one[c] <= one_next;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      port_room_two <= 1'b0;
      port_room_one <= 1'b0;
      all_open <= 1'b0;
    end else begin
      port_room_two <= two_next;
      port_room_one <= one_next;
      all_open <= !(merge ? outcome_shut[1] : outcome_shut[0]);
    end
  end

  // ==========================================================================
  // ROUND-ROBIN OUTPUT
  // ==========================================================================

  // The next output slot is chosen from the next slot states and held as a
  // one-hot, so that the line buffer sees the slot data straight from flops.
  // A line still leaves in the cycle after it closes.
  logic [SLOTS-1:0]     mask_next;
  logic [SLOTS-1:0]     after_select;
  logic [SLOTS-1:0]     pick;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      after_select[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        after_select[i] = after_select[i] || output_select[OUTPUT_COPIES-1][j];
      end
    end
  end

  assign mask_next = (output_valid && hdr_line_ready) ? after_select : output_mask;

  // Both lowest-slot picks are formed in parallel, then one is taken, and
  // this is done for both outcomes of the piece match. The keep holds the
  // outcome select as the last gate ahead of the select copies, because
  // synthesis otherwise folds the late match back into the pick.
  (* keep *) logic [OUTCOMES-1:0][SLOTS-1:0] outcome_pick;
  (* keep *) logic [OUTCOMES-1:0] outcome_any;

  for (genvar m = 0; m < OUTCOMES; m++) begin : gen_outcome_pick
    logic [SLOTS-1:0]   closed_after;
    logic [SLOTS-1:0]   pick_after;
    logic [SLOTS-1:0]   pick_any;

    assign closed_after = outcome_closed[m] & mask_next;

    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        pick_after[i] = closed_after[i];
        pick_any[i] = outcome_closed[m][i];
        for (int j = 0; j < i; j++) begin
          pick_after[i] = pick_after[i] && !closed_after[j];
          pick_any[i] = pick_any[i] && !outcome_closed[m][j];
        end
      end
    end

    assign outcome_pick[m] = (|closed_after) ? pick_after : pick_any;
    assign outcome_any[m] = |outcome_closed[m];
  end

  assign pick = merge ? outcome_pick[1] : outcome_pick[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      output_mask <= '1;
      output_valid <= 1'b0;
    end else begin
      output_mask <= mask_next;
      output_valid <= (merge ? outcome_any[1] : outcome_any[0]) && !rst_next;
    end
  end

  // OUTPUT SELECT COPIES
  // The output slot selects about 600 bits, so its one-hot select is kept in
  // ten copies: 0 to 7 for 64 data bits each, 8 for the line address and
  // first byte, and 9 for the other fields and the round robin.
  for (genvar c = 0; c < OUTPUT_COPIES; c++) begin : gen_select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        output_select[c] <= '0;
      end else begin
        output_select[c] <= pick;
      end
    end
  end

  // ==========================================================================
  // OUTPUTS
  // ==========================================================================

  logic [511:0]         output_data;
  logic [57:0]          output_line;
  logic [5:0]           output_first;
  logic [6:0]           output_next;
  logic                 output_tph;
  logic [7:0]           output_steer;
  logic [5:0]           output_record;

  // AND-OR read of the output slot
  for (genvar c = 0; c < 8; c++) begin : gen_data_read
    logic [63:0]        part;

    always_comb begin
      part = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (output_select[c][i]) begin
          part = part | data[i][64*c +: 64];
        end
      end
    end

    assign output_data[64*c +: 64] = part;
  end

  always_comb begin
    output_line = '0;
    output_first = '0;
    output_next = '0;
    output_tph = 1'b0;
    output_steer = '0;
    output_record = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (output_select[8][i]) begin
        output_line = output_line | line[i];
        output_first = output_first | first[i];
      end
      if (output_select[9][i]) begin
        output_next = output_next | next[i];
        output_tph = output_tph | tph[i];
        output_steer = output_steer | steer[i];
        output_record = output_record | record[i];
      end
    end
  end

  assign hdr_line_valid = output_valid;
  assign hdr_line_data = output_data;
  assign hdr_line_addr = output_line;
  assign hdr_line_first = output_first;
  assign hdr_line_last = 6'(output_next - 7'd1);
  assign hdr_line_tph = output_tph;
  assign hdr_line_steer = output_steer;
  assign hdr_line_record = output_record;

  assign hdr_open_valid = accept && (need_first || need_second);
  assign hdr_open_record = hdr_piece_record;
  assign hdr_open_count = {1'b0, need_first} + {1'b0, need_second};
  assign hdr_merged_valid = accept && hdr_piece_last;
  assign hdr_merged_record = hdr_piece_record;

endmodule
