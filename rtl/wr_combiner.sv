// Write combiner for header lines shared by the packets of one queue.
module wr_combiner
  import hse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [15:0]         flush_timeout,

  // HEADER PIECES FROM THE REALIGNER
  input  logic                hdr_piece_valid,
  output logic                hdr_piece_ready,
  input  logic [511:0]        hdr_piece_data,
  input  logic [57:0]         hdr_piece_line,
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

  localparam int SLOTS = 8;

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
  logic                 tph [SLOTS];
  logic [7:0]           steer [SLOTS];
  logic [5:0]           record [SLOTS];        // earliest packet with bytes in the line

  logic [3:0]           free_q;
  logic [2:0]           victim_q;
  logic [2:0]           output_pointer;
  logic [SLOTS-1:0]     output_select;         // one-hot slot on the output, registered
  logic [2:0]           output_index;
  logic                 output_valid;
  logic [3:0]           spare_q;               // free slots plus closed slots

  // ==========================================================================
  // PIECE MATCH
  // ==========================================================================

  logic                 accept;
  logic [6:0]           piece_end;
  logic                 spans;
  logic [6:0]           first_end;
  logic [57:0]          second_line;
  logic [SLOTS-1:0]     same_queue;
  logic [SLOTS-1:0]     continues;
  logic [SLOTS-1:0]     free;
  logic [SLOTS-1:0]     first_free;
  logic [SLOTS-1:0]     second_free;
  logic                 need_first;
  logic                 need_second;
  logic [SLOTS-1:0]     open_first;
  logic [SLOTS-1:0]     open_second;
  logic [SLOTS-1:0]     stop;                  // the queue moved on, so its line closes
  logic [63:0]          piece_mask;

  assign accept = hdr_piece_valid && hdr_piece_ready;
  assign piece_end = {1'b0, hdr_piece_start} + hdr_piece_count;
  assign spans = piece_end > 7'd64;
  assign first_end = spans ? 7'd64 : piece_end;
  assign second_line = hdr_piece_line + 58'd1;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      same_queue[i] = state[i] == SLOT_OPEN && queue[i] == hdr_piece_queue;
      continues[i] = same_queue[i] && line[i] == hdr_piece_line && next[i] == {1'b0, hdr_piece_start};
      free[i] = state[i] == SLOT_FREE;
    end
  end

  assign need_first = !(|continues);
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

  assign open_first = need_first ? first_free : '0;
  assign open_second = need_second ? (need_first ? second_free : first_free) : '0;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      piece_mask[b] = 7'(b) >= {1'b0, hdr_piece_start} && 7'(b) < first_end;
    end
  end

  // ==========================================================================
  // SLOT UPDATE
  // ==========================================================================

  logic [SLOTS-1:0]     timed_out;
  logic [SLOTS-1:0]     evict;
  logic [SLOTS-1:0]     leave;
  logic                 output_leaves;
  logic [2:0]           pointer_next;
  logic [2:0]           select_index;
  logic                 select_found;
  slot_state_t          state_next [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      timed_out[i] = state[i] == SLOT_OPEN && age[i] >= flush_timeout;
      evict[i] = 1'b0;
    end

    // Close the oldest line early while pieces keep coming, so that a new
    // queue finds two free slots without waiting for the eviction to drain.
    if (hdr_piece_valid && spare_q < 4'd3 && queue[victim_q] != hdr_piece_queue) begin
      evict[victim_q] = 1'b1;
    end
  end

  // ROUND-ROBIN OUTPUT
  // The next output slot is chosen from the next slot states and held as a
  // one-hot, so that the line buffer sees the slot data straight from flops.
  // A line still leaves in the cycle after it closes.
  assign output_leaves = output_valid && hdr_line_ready;
  assign leave = output_leaves ? output_select : '0;
  assign pointer_next = output_leaves ? 3'(output_index + 3'd1) : output_pointer;

  always_comb begin
    select_index = pointer_next;
    select_found = 1'b0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (state_next[3'(pointer_next + 3'(k))] == SLOT_CLOSED) begin
        select_index = 3'(pointer_next + 3'(k));
        select_found = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      state_next[i] = state[i];
      if (state[i] == SLOT_OPEN && (timed_out[i] || evict[i])) begin
        state_next[i] = SLOT_CLOSED;
      end
      if (leave[i]) begin
        state_next[i] = SLOT_FREE;
      end
      if (accept) begin
        if (stop[i]) begin
          state_next[i] = SLOT_CLOSED;
        end
        if (continues[i] && first_end == 7'd64) begin
          state_next[i] = SLOT_CLOSED;
        end
        if (open_first[i] && first_end == 7'd64) begin
          state_next[i] = SLOT_CLOSED;
        end else if (open_first[i]) begin
          state_next[i] = SLOT_OPEN;
        end
        if (open_second[i]) begin
          state_next[i] = SLOT_OPEN;
        end
      end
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (state[i] == SLOT_OPEN && age[i] != 16'hffff) begin
        age[i] <= age[i] + 16'd1;
      end
      if (accept && continues[i]) begin
        next[i] <= first_end;
        tph[i] <= tph[i] || hdr_piece_tph[0];
      end
      if (accept && open_first[i]) begin
        next[i] <= first_end;
        age[i] <= '0;
        tph[i] <= hdr_piece_tph[0];
      end
      if (accept && open_second[i]) begin
        next[i] <= piece_end - 7'd64;
        age[i] <= '0;
        tph[i] <= hdr_piece_tph[1];
      end
    end
  end

  // LINE DATA AND KEY
  // Every byte has its own gate, so a merge writes only the piece's bytes
  // and the data flops need no hold path.
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic               opening;
    logic               key_clk;
    logic [5:0]         slot_first;
    logic [57:0]        slot_line;
    logic [8:0]         slot_queue;
    logic [7:0]         slot_steer;
    logic [5:0]         slot_record;

    assign opening = accept && (open_first[i] || open_second[i]);

    clock_gate u_key_gate (
      .clk     (clk),
      .en      (opening),
      .test_en (scan_en),
      .gclk    (key_clk)
    );

    always_ff @(posedge key_clk) begin
      slot_first <= open_second[i] ? 6'd0 : hdr_piece_start;
      slot_line <= open_second[i] ? second_line : hdr_piece_line;
      slot_queue <= hdr_piece_queue;
      slot_steer <= hdr_piece_steer;
      slot_record <= hdr_piece_record;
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
        .en      (opening || (accept && continues[i] && piece_mask[b])),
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
  // READY, VICTIM AND OUTPUT POINTER
  // ==========================================================================

  logic [3:0]           free_next;
  logic [3:0]           spare_next;
  logic [2:0]           oldest;

  always_comb begin
    free_next = '0;
    spare_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      free_next = free_next + {3'd0, state_next[i] == SLOT_FREE};
      spare_next = spare_next + {3'd0, state_next[i] != SLOT_OPEN};
    end
  end

  // OLDEST OPEN SLOT
  // Every open slot is compared with every other at once. The previous
  // victim is kept while it is still among the oldest, otherwise the lowest
  // such slot is taken. The victim is one cycle stale, which only matters
  // if it has closed meanwhile.
  logic [SLOTS-1:0]     open_slot;
  logic [SLOTS-1:0]     eldest;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      open_slot[i] = state[i] == SLOT_OPEN;
    end
    for (int i = 0; i < SLOTS; i++) begin
      eldest[i] = open_slot[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (open_slot[j] && age[j] > age[i]) begin
          eldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest = victim_q;
    if (!eldest[victim_q]) begin
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (eldest[i]) begin
          oldest = 3'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '0;
      spare_q <= '0;
      output_pointer <= '0;
      output_valid <= 1'b0;
    end else begin
      free_q <= free_next;
      spare_q <= spare_next;
      output_pointer <= pointer_next;
      output_valid <= select_found;
    end
  end

  always_ff @(posedge clk) begin
    output_index <= select_index;
    for (int i = 0; i < SLOTS; i++) begin
      output_select[i] <= select_found && select_index == 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    victim_q <= oldest;
  end

  // ==========================================================================
  // OUTPUTS
  // ==========================================================================

  // A piece needs at most one slot, or two when it spans a line end.
  assign hdr_piece_ready = (free_q >= 4'd2 || (free_q == 4'd1 && !spans)) && !rst;

  logic [511:0]         output_data;
  logic [57:0]          output_line;
  logic [5:0]           output_first;
  logic [6:0]           output_next;
  logic                 output_tph;
  logic [7:0]           output_steer;
  logic [5:0]           output_record;

  // AND-OR read of the output slot
  always_comb begin
    output_data = '0;
    output_line = '0;
    output_first = '0;
    output_next = '0;
    output_tph = 1'b0;
    output_steer = '0;
    output_record = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (output_select[i]) begin
        output_data = output_data | data[i];
        output_line = output_line | line[i];
        output_first = output_first | first[i];
        output_next = output_next | next[i];
        output_tph = output_tph | tph[i];
        output_steer = output_steer | steer[i];
        output_record = output_record | record[i];
      end
    end
  end

  assign hdr_line_valid = output_valid && !rst;
  assign hdr_line_data = output_data;
  assign hdr_line_addr = output_line;
  assign hdr_line_first = output_first;
  assign hdr_line_last = 6'(output_next - 7'd1);
  assign hdr_line_tph = output_tph;
  assign hdr_line_steer = output_steer;
  assign hdr_line_record = output_record;

  assign hdr_open_valid = accept && (need_first || need_second) && !rst;
  assign hdr_open_record = hdr_piece_record;
  assign hdr_open_count = {1'b0, need_first} + {1'b0, need_second};
  assign hdr_merged_valid = accept && hdr_piece_last && !rst;
  assign hdr_merged_record = hdr_piece_record;

endmodule
