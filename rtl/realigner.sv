// Byte realigner with a header lane and a payload lane.
module realigner
  import hse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_next,
  input  logic                scan_en,

  // BEAT PIPE TAPS
  input  logic [9:1]          tap_valid,
  input  logic [9:1]          tap_last,
  input  logic [9:1][5:0]     tap_nbytes,
  input  logic [9:1]          tap_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:1][511:0]   tap_data,     // taps 8 down to 9 - PAY_TAPS only
  /* verilator lint_on UNUSEDSIGNAL */

  // SPLIT RECORD
  input  logic                rec_valid,
  input  logic [8:0]          rec_queue,
  input  logic [1:0]          rec_kind,
  input  logic [7:0]          rec_hdr_len,
  input  logic [63:0]         rec_pay_addr,
  input  logic [5:0]          rec_pay_shift_sel,
  input  logic [1:0]          rec_pay_beat,
  input  logic [7:0]          rec_hdr_stash,
  input  logic [13:0]         rec_pay_stash,
  input  logic [7:0]          rec_steer,
  input  logic                rec_tph_en,
  input  logic                rec_pay_expected,
  input  logic                rec_hdr_expected,
  input  logic                rec_start_wrap,
  input  logic [5:0]          alloc_record,

  // HEADER SPACE RESPONSE
  input  logic                desc_hdr_rsp_valid,
  output logic                desc_hdr_rsp_ready,
  input  logic [63:0]         desc_hdr_rsp_addr,
  input  logic                desc_hdr_rsp_drop,

  // HEADER PIECES TO THE COMBINER
  output logic                hdr_piece_valid,
  input  logic                hdr_piece_ready,
  output logic [511:0]        hdr_piece_data,
  output logic [57:0]         hdr_piece_line,
  output logic [57:0]         hdr_piece_line_next, // hdr_piece_line + 1
  output logic [5:0]          hdr_piece_start,
  output logic [6:0]          hdr_piece_count,
  output logic [8:0]          hdr_piece_queue,
  output logic [5:0]          hdr_piece_record,
  output logic                hdr_piece_last,
  output logic [1:0]          hdr_piece_tph,
  output logic [7:0]          hdr_piece_steer,

  // PAYLOAD LINES
  output logic                pay_main_valid,
  output logic [18:0]         pay_main_held,   // copies of pay_main_valid, one per line buffer select group
  output logic [18:0]         pay_tail_held,
  output logic [511:0]        pay_main_data,
  output logic [57:0]         pay_main_addr,
  output logic [5:0]          pay_main_first,
  output logic [5:0]          pay_main_last,
  output logic                pay_main_tph,
  output logic                pay_tail_valid,
  output logic [511:0]        pay_tail_data,
  output logic [57:0]         pay_tail_addr,
  output logic [5:0]          pay_tail_first,
  output logic [5:0]          pay_tail_last,
  output logic                pay_tail_tph,
  output logic [7:0]          pay_steer,
  output logic [5:0]          pay_record,
  output logic                pay_done,
  output logic                pay_truncated,

  // HEADER RESULT TO THE TRACKER
  output logic                hdr_result_valid,
  output logic [5:0]          hdr_result_record,
  output logic [63:0]         hdr_result_addr,
  output logic                hdr_result_drop,
  output logic                hdr_result_truncated,

  // FLOW CONTROL AND COUNTER
  output logic                hdr_credit,
  output logic [31:0]         cnt_drop_header
);

  localparam int PAY_TAPS = GATE_BEATS;        // payload may start in taps 8 down to 9 - PAY_TAPS
  // The last packet that a credit sample admits reaches the split record
  // eleven cycles after the sample. Twelve records can arrive from the
  // sampled cycle on, and twelve header beats from the cycle whose count
  // the beat term takes, the last packet's second beat included. Both
  // queues keep that many entries spare, so the header lane may stall for
  // any time without losing a beat. A second credit term counts the beats
  // in the taps in place of part of that reserve (below). The beat queue
  // holds seven beats more for headers that wait on their space responses,
  // which keeps one packet per cycle with responses up to four cycles after
  // their request.
  localparam int BEAT_SLOTS = 19;
  localparam int PACKET_SLOTS = 24;
  localparam int BEATS_IN_FLIGHT = 12;
  localparam int PACKETS_IN_FLIGHT = 12;
  localparam int BEATS_UNSEEN = 5;             // read stage, this read and the next three
  localparam int PACKETS_UNSEEN = 4;           // read stage, this read and the next two
  localparam int GROUPS = 8;                   // select copies, one per 64 data bits
  localparam int SHIFT_GROUPS = 32;            // rotation copies, one per 16 data bits
  localparam int SHIFT_WIDTH = 512 / SHIFT_GROUPS;
  localparam int HIGH_SEGMENTS = 7;            // of a line's high part, the last one 4 bits
  localparam int LINE_COPY = GROUPS;           // two lane_active copies for the s1_line halves
  localparam int FIELD_COPY = GROUPS + 2;      // s1 flags, count and offset
  localparam int MOVE_COPY = GROUPS + 3;       // two for the lane_line halves
  localparam int STATE_COPY = GROUPS + 5;      // lane_first and lane_pos
  localparam int ACTIVE_COPIES = GROUPS + 6;

  // ==========================================================================
  // PAYLOAD LANE, SELECT STAGE (cycle of the split record)
  // ==========================================================================

  logic                 pay_start;
  logic [5:0]           start_split;
  logic                 start_wrap;
  logic [57:0]          start_line;
  logic [57:0]          start_line_next;
  logic signed [15:0]   start_pos;
  logic [PAY_TAPS-1:0]  start_watch;

  logic                 lane_active;
  logic [ACTIVE_COPIES-1:0] lane_held;         // lane_active, by load group
  logic [PAY_TAPS-1:0]  lane_watch;            // bit j watches tap 8 - j
  logic [5:0]           lane_shift;
  logic                 lane_first;
  logic [5:0]           lane_split;
  logic [57:0]          lane_line;             // line that takes the next beat's upper part
  logic [57:0]          lane_line_next;
  logic [51:0]          lane_high_up;          // lane_line[57:6] + 1, exact whenever lane_line[5:0] is 63
  logic [51:0]          start_high_up;
  logic [57:0]          record_line;
  logic                 low_ones;              // record_line[5:0] all ones
  logic                 low_zeros;
  (* keep *) logic [HIGH_SEGMENTS-2:0] record_ones;  // segments of record_line[57:6]
  (* keep *) logic [HIGH_SEGMENTS-2:0] record_zeros;
  (* keep *) logic [HIGH_SEGMENTS-1:0] high_carry;
  (* keep *) logic [HIGH_SEGMENTS-1:0] high_borrow;
  logic [51:0]          record_high_up;        // record_line[57:6] + 1
  logic [51:0]          record_high_down;      // record_line[57:6] - 1
  logic [51:0]          start_high_held;       // start_high_up of the cycle before
  logic [51:0]          high_up;               // lane_high_up, or the start's while start_held
  logic [25:0]          high_low_up;           // lane_line[31:6] + 1
  logic                 high_low_full;
  logic [25:0]          high_top;
  logic [25:0]          high_top_up;           // lane_line[57:32] + 1
  logic [3:0]           start_held;            // copies for the halves of lane_high_up and high_up
  logic signed [15:0]   lane_pos;              // payload offset of that line's byte 0
  logic [5:0]           lane_record;
  logic [7:0]           lane_steer;
  logic                 lane_tph_en;
  logic [13:0]          lane_stash;

  logic [GROUPS-1:0][PAY_TAPS-1:0] lane_watch_copy;
  logic [SHIFT_GROUPS-1:0][5:0] lane_shift_copy; // rotation and merge
  logic [511:0]         beat;
  logic                 beat_last;
  logic                 beat_abort;
  logic [5:0]           beat_nbytes;
  logic                 start_valid;           // the record's first beat is in its tap
  logic                 start_last;
  logic                 start_abort;
  logic [5:0]           start_nbytes;
  logic                 lane_step;             // the lane's tap holds a beat
  logic                 lane_last;
  logic                 lane_abort;
  logic [5:0]           lane_nbytes;
  logic                 step;
  logic                 first;
  logic [57:0]          line;
  logic [57:0]          start_line_moved;      // lane_line after a start
  logic [57:0]          lane_line_moved;       // lane_line after a lane cycle
  logic signed [15:0]   pos;
  logic signed [15:0]   start_pos_moved;
  logic signed [15:0]   lane_pos_moved;

  function automatic logic [25:0] half_increment(logic [25:0] value);
    logic [25:0] ones;
    ones = value;
    for (int d = 1; d < 26; d = 2 * d) begin
      ones = ones & ~(~ones << d);
    end
    return value ^ {ones[24:0], 1'b1};
  endfunction

  // The policy makes the length and offset compares a cycle ahead, so that
  // pay_start and start_wrap come straight from its flops.
  assign pay_start = rec_valid && rec_pay_expected;
  assign start_split = (rec_kind == 2'd2) ? 6'd0 : rec_hdr_len[5:0];
  assign start_wrap = rec_start_wrap;

  // START LINE STEPS
  // The record's line plus and minus one, with the high part in 8-bit
  // segments. The segment flags and carries are kept as nets, because
  // synthesis otherwise folds a prefix carry back into a ripple chain.
  assign record_line = rec_pay_addr[63:6];
  assign low_ones = &record_line[5:0];
  assign low_zeros = record_line[5:0] == 6'd0;

  for (genvar k = 0; k < HIGH_SEGMENTS; k++) begin : gen_record_segment
    localparam int WIDTH = (k == HIGH_SEGMENTS - 1) ? 4 : 8;

    if (k == 0) begin : gen_bottom
      assign high_carry[k] = 1'b1;
      assign high_borrow[k] = 1'b1;
    end else begin : gen_above
      assign high_carry[k] = &record_ones[k - 1:0];
      assign high_borrow[k] = &record_zeros[k - 1:0];
    end

    if (k < HIGH_SEGMENTS - 1) begin : gen_flags
      assign record_ones[k] = &record_line[6 + 8*k +: 8];
      assign record_zeros[k] = record_line[6 + 8*k +: 8] == 8'd0;
    end

    assign record_high_up[8*k +: WIDTH] = record_line[6 + 8*k +: WIDTH] + WIDTH'(high_carry[k]);
    assign record_high_down[8*k +: WIDTH] = record_line[6 + 8*k +: WIDTH] - WIDTH'(high_borrow[k]);
  end

  // A buffer offset below the split offset means the first beat's payload
  // lands wholly in the next line, so the lane starts one line earlier.
  assign start_line = start_wrap ? {low_zeros ? record_high_down : record_line[57:6], record_line[5:0] - 6'd1}
                                 : record_line;

  // Both steps are formed ahead of the lane select, because pay_start
  // arrives late from the record compare.
  assign start_line_next = start_wrap ? record_line
                                      : {low_ones ? record_high_up : record_line[57:6], record_line[5:0] + 6'd1};

  // The lane's carry into bit 6 of the line comes from lane_high_up, which
  // is formed a cycle ahead, so the lane loop holds only a 6-bit increment.
  // A start line one below a buffer line whose low six bits are 0 lies in
  // the high part below the buffer's, so that high part is the buffer's own.
  assign lane_line_next = {(&lane_line[5:0]) ? high_up : lane_line[57:6], lane_line[5:0] + 6'd1};
  assign start_high_up = (start_wrap && low_zeros) ? record_line[57:6] : record_high_up;
  assign start_pos = start_wrap ? -16'sd64 - $signed({10'd0, rec_pay_addr[5:0]}) : -$signed({10'd0, rec_pay_addr[5:0]});

  always_comb begin
    start_watch = '0;
    for (int j = 0; j < PAY_TAPS; j++) begin
      if (rec_pay_beat == 2'(j)) begin
        start_watch[j] = 1'b1;
      end
    end
  end

  // BEAT FLAGS
  // Formed for the record's tap and the lane's tap side by side, so that
  // the last pick is between finished values.
  always_comb begin
    start_valid = 1'b0;
    start_last = 1'b0;
    start_abort = 1'b0;
    start_nbytes = '0;
    lane_step = 1'b0;
    lane_last = 1'b0;
    lane_abort = 1'b0;
    lane_nbytes = '0;
    for (int j = 0; j < PAY_TAPS; j++) begin
      if (start_watch[j]) begin
        start_valid = start_valid | tap_valid[8 - j];
        start_last = start_last | tap_last[8 - j];
        start_abort = start_abort | tap_abort[8 - j];
        start_nbytes = start_nbytes | tap_nbytes[8 - j];
      end
      if (lane_watch[j]) begin
        lane_step = lane_step | tap_valid[8 - j];
        lane_last = lane_last | tap_last[8 - j];
        lane_abort = lane_abort | tap_abort[8 - j];
        lane_nbytes = lane_nbytes | tap_nbytes[8 - j];
      end
    end
    lane_step = lane_step && lane_active;
  end

  // A start always finds the lane idle, because the previous packet's
  // beats pass the lane's tap ahead of the new packet's first beat. The
  // stage registers load only on a step, so every field below is picked by
  // a copy of lane_active rather than by the late pay_start.
  assign step = pay_start ? start_valid : lane_step;
  assign beat_last = lane_held[FIELD_COPY] ? lane_last : start_last;
  assign beat_abort = lane_held[FIELD_COPY] ? lane_abort : start_abort;
  assign beat_nbytes = lane_held[FIELD_COPY] ? lane_nbytes : start_nbytes;

  // BEAT SELECT BY GROUP
  // Each 64-bit group has its own copy of the lane's tap select, so that no
  // select net carries the whole beat.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_beat_group
    logic [PAY_TAPS-1:0] group_watch;
    logic [PAY_TAPS-1:0][63:0] group_taps;
    logic [63:0]         group_beat;

    assign group_watch = lane_held[g] ? lane_watch_copy[g] : start_watch;

    for (genvar j = 0; j < PAY_TAPS; j++) begin : gen_tap
      assign group_taps[j] = tap_data[8 - j][64*g +: 64];
    end

    always_comb begin
      group_beat = '0;
      for (int j = 0; j < PAY_TAPS; j++) begin
        if (group_watch[j]) begin
          group_beat = group_beat | group_taps[j];
        end
      end
    end

    assign beat[64*g +: 64] = group_beat;
  end

  // LANE MOVE
  // The moved line and offset are formed for a start and for the lane
  // apart, each from its own beat flag, and a lane_active copy picks one.
  assign start_line_moved = start_valid ? start_line_next : start_line;
  assign lane_line_moved = lane_step ? lane_line_next : lane_line;
  assign start_pos_moved = start_valid ? start_pos + 16'sd64 : start_pos;
  assign lane_pos_moved = lane_step ? lane_pos + 16'sd64 : lane_pos;

  assign first = !lane_held[FIELD_COPY] || lane_first;
  assign line[28:0] = lane_held[LINE_COPY] ? lane_line[28:0] : start_line[28:0];
  assign line[57:29] = lane_held[LINE_COPY + 1] ? lane_line[57:29] : start_line[57:29];
  assign pos = lane_held[FIELD_COPY] ? lane_pos : start_pos;

  // LANE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_active <= 1'b0;
    end else if (pay_start) begin
      lane_active <= !(start_valid && (start_last || start_abort));
    end else if (lane_step && (lane_last || lane_abort)) begin
      lane_active <= 1'b0;
    end
  end

  for (genvar c = 0; c < ACTIVE_COPIES; c++) begin : gen_active_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_held[c] <= 1'b0;
      end else if (pay_start) begin
        lane_held[c] <= !(start_valid && (start_last || start_abort));
      end else if (lane_step && (lane_last || lane_abort)) begin
        lane_held[c] <= 1'b0;
      end
    end
  end

  logic                 lane_clk;
  logic                 move_clk;

  clock_gate u_lane_gate (
    .clk     (clk),
    .en      (pay_start),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  clock_gate u_move_gate (
    .clk     (clk),
    .en      (pay_start || lane_step),
    .test_en (scan_en),
    .gclk    (move_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : gen_watch_copy
    (* keep *)
    always_ff @(posedge lane_clk) begin
      lane_watch_copy[g] <= start_watch;
    end
  end

  for (genvar g = 0; g < SHIFT_GROUPS; g++) begin : gen_shift_copy
    (* keep *)
    always_ff @(posedge lane_clk) begin
      lane_shift_copy[g] <= rec_pay_shift_sel;
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_watch <= start_watch;
    lane_shift <= rec_pay_shift_sel;
    lane_split <= start_split;
    lane_record <= alloc_record;
    lane_steer <= rec_steer;
    lane_tph_en <= rec_tph_en;
    lane_stash <= rec_pay_stash;
  end

  always_ff @(posedge move_clk) begin
    lane_first <= lane_held[STATE_COPY] ? lane_first && !lane_step : !start_valid;
    lane_line[28:0] <= lane_held[MOVE_COPY] ? lane_line_moved[28:0] : start_line_moved[28:0];
    lane_line[57:29] <= lane_held[MOVE_COPY + 1] ? lane_line_moved[57:29] : start_line_moved[57:29];
    lane_pos <= lane_held[STATE_COPY] ? lane_pos_moved : start_pos_moved;
  end

  // HIGH PART INCREMENT
  // Formed in two halves over two cycles. The high part changes only at a
  // start or when the low six bits wrap, and the increment is next needed
  // when they reach 63 again, so it may lag two cycles behind the lane. For
  // the two cycles after a start, while the halves still show the previous
  // packet, the start's own increment is used instead. It is registered
  // every cycle and taken up a cycle late, so that pay_start selects none
  // of the 52 bits.
  always_ff @(posedge clk) begin
    high_low_up <= half_increment(lane_line[31:6]);
    high_low_full <= &lane_line[31:6];
    high_top <= lane_line[57:32];
    high_top_up <= half_increment(lane_line[57:32]);
  end

  for (genvar c = 0; c < 4; c++) begin : gen_start_held
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        start_held[c] <= 1'b0;
      end else begin
        start_held[c] <= pay_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    start_high_held <= start_high_up;
    if (start_held[0]) begin
      lane_high_up[25:0] <= start_high_held[25:0];
    end else begin
      lane_high_up[25:0] <= high_low_up;
    end
    if (start_held[1]) begin
      lane_high_up[51:26] <= start_high_held[51:26];
    end else begin
      lane_high_up[51:26] <= high_low_full ? high_top_up : high_top;
    end
  end

  assign high_up[25:0] = start_held[2] ? start_high_held[25:0] : lane_high_up[25:0];
  assign high_up[51:26] = start_held[3] ? start_high_held[51:26] : lane_high_up[51:26];

  // SELECT STAGE REGISTER
  // The packet's own fields, the shift and the split are read from the lane
  // registers in the line stage. They were loaded at the start, and the
  // next start loads them only at the end of that stage. The next line and
  // the offset one beat on are lane_line and lane_pos there for the same
  // reason.
  logic                 s1_valid;
  logic [511:0]         s1_data;
  logic                 s1_first;
  logic [6:0]           s1_count;
  logic                 s1_last;
  logic                 s1_abort;
  logic [57:0]          s1_line;
  logic signed [15:0]   s1_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= step;
    end
  end

  logic                 s1_clk;

  clock_gate u_s1_gate (
    .clk     (clk),
    .en      (step),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= beat;
    s1_first <= first;
    s1_count <= beat_abort ? 7'd0 : (beat_nbytes == 6'd0 ? 7'd64 : {1'b0, beat_nbytes});
    s1_last <= beat_last || beat_abort;
    s1_abort <= beat_abort;
    s1_line <= line;
    s1_pos <= pos;
  end

  // ==========================================================================
  // PAYLOAD LANE, LINE STAGE
  // ==========================================================================

  logic [6:0][511:0]    rotate_step;
  logic [511:0]         rotated;
  logic                 has_bytes;
  logic [6:0]           low_pos;
  logic [6:0]           high_pos;
  logic                 upper_valid;
  logic [5:0]           upper_first;
  logic [5:0]           upper_last;
  logic                 lower_valid;
  logic [5:0]           lower_first;
  logic [5:0]           lower_last;
  logic [63:0]          from_previous;
  logic [511:0]         merged;
  logic signed [15:0]   tail_pos;
  logic [5:0]           s1_low;

  logic                 prev_valid;            // lower part of the previous beat is waiting in the tail register
  logic [5:0]           prev_first;
  logic [5:0]           prev_last;

  logic                 main_valid_q;
  logic [511:0]         main_data_q;
  logic [57:0]          main_addr_q;
  logic [5:0]           main_first_q;
  logic [5:0]           main_last_q;
  logic                 main_tph_q;
  logic                 tail_valid_q;
  logic [511:0]         tail_data_q;
  logic [57:0]          tail_addr_q;
  logic [5:0]           tail_first_q;
  logic [5:0]           tail_last_q;
  logic                 tail_tph_q;
  logic [7:0]           steer_q;
  logic [5:0]           record_q;
  logic                 done_q;
  logic                 truncated_q;

  // ROTATION
  // Toward higher byte numbers, so that source byte b lands on byte
  // (b + shift) mod 64. Every step of a group takes its select from that
  // group's copy of the shift.
  assign rotate_step[6] = s1_data;

  for (genvar k = 5; k >= 0; k--) begin : gen_rotate
    localparam int AMOUNT = 8 << k;
    logic [511:0] rolled;

    assign rolled = {rotate_step[k + 1][511-AMOUNT:0], rotate_step[k + 1][511:512-AMOUNT]};

    for (genvar g = 0; g < SHIFT_GROUPS; g++) begin : gen_group
      assign rotate_step[k][SHIFT_WIDTH*g +: SHIFT_WIDTH] = lane_shift_copy[g][k] ? rolled[SHIFT_WIDTH*g +: SHIFT_WIDTH]
                                                                            : rotate_step[k + 1][SHIFT_WIDTH*g +: SHIFT_WIDTH];
    end
  end

  assign rotated = rotate_step[0];

  // BYTE RANGES
  assign s1_low = s1_first ? lane_split : 6'd0;
  assign has_bytes = s1_count > {1'b0, s1_low};
  assign low_pos = {1'b0, s1_low} + {1'b0, lane_shift};
  assign high_pos = s1_count - 7'd1 + {1'b0, lane_shift};
  assign upper_valid = has_bytes && !low_pos[6];
  assign upper_first = low_pos[5:0];
  assign upper_last = high_pos[6] ? 6'd63 : high_pos[5:0];
  assign lower_valid = has_bytes && high_pos[6];
  assign lower_first = low_pos[6] ? low_pos[5:0] : 6'd0;
  assign lower_last = high_pos[5:0];
  assign tail_pos = lane_pos;

  // MERGE WITH THE PREVIOUS BEAT
  for (genvar b = 0; b < 64; b++) begin : gen_merge
    assign from_previous[b] = 7'(b) < {1'b0, lane_shift_copy[8 * b / SHIFT_WIDTH]};
    assign merged[8*b +: 8] = from_previous[b] ? tail_data_q[8*b +: 8] : rotated[8*b +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= 1'b0;
      main_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (s1_valid) begin
        prev_valid <= lower_valid && !s1_last;
      end
      main_valid_q <= s1_valid && (prev_valid || upper_valid) && !rst_next;
      tail_valid_q <= s1_valid && s1_last && lower_valid && !rst_next;
      done_q <= s1_valid && s1_last && !rst_next;
    end
  end

  logic                 line_clk;

  clock_gate u_line_gate (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  // Copies of the two valids, one for each select group of the line buffer
  for (genvar c = 0; c < 19; c++) begin : gen_valid_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        pay_main_held[c] <= 1'b0;
        pay_tail_held[c] <= 1'b0;
      end else begin
        pay_main_held[c] <= s1_valid && (prev_valid || upper_valid) && !rst_next;
        pay_tail_held[c] <= s1_valid && s1_last && lower_valid && !rst_next;
      end
    end
  end

  always_ff @(posedge line_clk) begin
    prev_first <= lower_first;
    prev_last <= lower_last;
    main_data_q <= merged;
    main_addr_q <= s1_line;
    main_first_q <= prev_valid ? prev_first : upper_first;
    main_last_q <= upper_valid ? upper_last : prev_last;
    main_tph_q <= lane_tph_en && lane_stash != 14'd0 && s1_pos < $signed({2'd0, lane_stash});
    tail_data_q <= rotated;
    tail_addr_q <= lane_line;
    tail_first_q <= lower_first;
    tail_last_q <= lower_last;
    tail_tph_q <= lane_tph_en && lane_stash != 14'd0 && tail_pos < $signed({2'd0, lane_stash});
    steer_q <= lane_steer;
    record_q <= lane_record;
    truncated_q <= s1_abort;
  end

  assign pay_main_valid = main_valid_q;
  assign pay_main_data = main_data_q;
  assign pay_main_addr = main_addr_q;
  assign pay_main_first = main_first_q;
  assign pay_main_last = main_last_q;
  assign pay_main_tph = main_tph_q;
  assign pay_tail_valid = tail_valid_q;
  assign pay_tail_data = tail_data_q;
  assign pay_tail_addr = tail_addr_q;
  assign pay_tail_first = tail_first_q;
  assign pay_tail_last = tail_last_q;
  assign pay_tail_tph = tail_tph_q;
  assign pay_steer = steer_q;
  assign pay_record = record_q;
  assign pay_done = done_q;
  assign pay_truncated = truncated_q;

  // ==========================================================================
  // HEADER LANE, QUEUES
  // ==========================================================================

  logic                 hdr_expected;
  logic [2:0]           hdr_beats;
  logic                 hdr_truncated;
  logic                 hdr_room;
  logic                 hdr_keep;

  logic [511:0]         beat_slot [BEAT_SLOTS];
  logic [4:0]           beat_write;
  logic [4:0]           beat_read;
  logic [4:0]           beat_write_slot;
  logic [4:0]           beat_read_slot;
  logic [WINDOW_BEATS:0][4:0] read_ahead;      // beat_read_slot plus each pop, wrapped
  logic [GROUPS-1:0][4:0] beat_read_copy;      // slot read select, one per 64 data bits
  logic [4:0]           beat_written;          // pushed and not yet taken
  logic [4:0]           beat_count;            // taken up, including beats still to push
  logic [4:0]           beat_taken;            // beats taken up since reset, modulo 32
  logic [4:0]           beat_pop;
  logic                 beat_push;
  logic [1:0]           push_left;

  typedef struct packed {
    logic [5:0]         record;
    logic [8:0]         queue_id;
    logic [7:0]         len;
    logic [2:0]         beats;
    logic               tph_en;
    logic [7:0]         stash;
    logic [7:0]         steer;
    logic               dropped;               // no room for its beats
    logic               truncated;
  } packet_t;

  typedef struct packed {
    logic [63:0]        addr;
    logic               drop;
  } response_t;

  packet_t              packet [PACKET_SLOTS];
  packet_t              packet_in;
  packet_t              head;
  logic [4:0]           packet_write;
  logic [4:0]           packet_read;
  logic [4:0]           packet_count;
  logic                 packet_pop;

  response_t            response [2];
  response_t            response_head;
  logic                 response_write;
  logic [1:0]           response_read;         // one copy per 32 address bits
  response_t            response_low;
  /* verilator lint_off UNUSEDSIGNAL */
  response_t            response_high;         // address bits 63:32 only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]           response_count;
  logic [1:0]           response_count_next;
  logic                 response_ready_q;
  logic                 response_take;
  logic                 response_push;

  assign hdr_expected = rec_valid && rec_hdr_expected;
  assign hdr_beats = {1'b0, rec_hdr_len[7:6]} + {2'd0, rec_hdr_len[5:0] != 6'd0};
  assign hdr_room = {2'd0, hdr_beats} <= 5'(BEAT_SLOTS) - beat_count;
  assign hdr_keep = hdr_room && !hdr_truncated;

  always_comb begin
    hdr_truncated = 1'b0;
    for (int b = 0; b < WINDOW_BEATS; b++) begin
      if (3'(b) < hdr_beats && !(tap_valid[8 - b] && !tap_abort[8 - b])) begin
        hdr_truncated = 1'b1;
      end
    end
  end

  // BEAT QUEUE
  // Header beats are adjacent, so beat m of a header reaches tap 8 in the m-th
  // cycle after the split record and every slot loads from tap 8 alone.
  assign beat_push = (hdr_expected && hdr_keep) || push_left != 2'd0;
  assign beat_written = beat_write - beat_read;

  // The count is the difference of two running totals, so the record's
  // beats and the head's pops are added in separate registers.
  assign beat_count = beat_taken - beat_read;

  for (genvar s = 0; s < BEAT_SLOTS; s++) begin : gen_beat_slot
    logic               slot_clk;
    logic [511:0]       slot_data;

    clock_gate u_gate (
      .clk     (clk),
      .en      (beat_push && beat_write_slot == 5'(s)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= tap_data[8];
    end

    assign beat_slot[s] = slot_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_left <= '0;
      beat_write <= '0;
      beat_read <= '0;
      beat_write_slot <= '0;
      beat_read_slot <= '0;
      beat_taken <= '0;
    end else begin
      if (hdr_expected && hdr_keep) begin
        push_left <= 2'(hdr_beats - 3'd1);
      end else if (push_left != 2'd0) begin
        push_left <= push_left - 2'd1;
      end
      if (beat_push) begin
        beat_write <= beat_write + 5'd1;
        beat_write_slot <= (beat_write_slot == 5'(BEAT_SLOTS - 1)) ? 5'd0 : beat_write_slot + 5'd1;
      end
      beat_read <= beat_read + beat_pop;
      for (int p = 0; p <= WINDOW_BEATS; p++) begin
        if (beat_pop == 5'(p)) begin
          beat_read_slot <= read_ahead[p];
        end
      end
      if (hdr_expected && hdr_keep) begin
        beat_taken <= beat_taken + {2'd0, hdr_beats};
      end
    end
  end

  // PACKET QUEUE
  always_comb begin
    packet_in.record = alloc_record;
    packet_in.queue_id = rec_queue;
    packet_in.len = rec_hdr_len;
    packet_in.beats = hdr_keep ? hdr_beats : 3'd0;
    packet_in.tph_en = rec_tph_en;
    packet_in.stash = rec_hdr_stash;
    packet_in.steer = rec_steer;
    packet_in.dropped = !hdr_room && !hdr_truncated;
    packet_in.truncated = hdr_truncated;
  end

  for (genvar s = 0; s < PACKET_SLOTS; s++) begin : gen_packet_slot
    logic               slot_clk;
    packet_t            slot_entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (hdr_expected && packet_write == 5'(s)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= packet_in;
    end

    assign packet[s] = slot_entry;
  end

  // Decoded AND-OR read of the head packet
  always_comb begin
    head = '0;
    for (int k = 0; k < PACKET_SLOTS; k++) begin
      head = head | (packet[k] & {$bits(packet_t){packet_read == 5'(k)}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_write <= '0;
      packet_read <= '0;
      packet_count <= '0;
    end else begin
      if (hdr_expected) begin
        packet_write <= (packet_write == 5'(PACKET_SLOTS - 1)) ? 5'd0 : packet_write + 5'd1;
      end
      if (packet_pop) begin
        packet_read <= (packet_read == 5'(PACKET_SLOTS - 1)) ? 5'd0 : packet_read + 5'd1;
      end
      packet_count <= packet_count + {4'd0, hdr_expected} - {4'd0, packet_pop};
    end
  end

  // RESPONSE QUEUE
  assign desc_hdr_rsp_ready = response_ready_q;
  assign response_push = desc_hdr_rsp_valid && desc_hdr_rsp_ready;
  assign response_count_next = response_count + {1'b0, response_push} - {1'b0, response_take};

  for (genvar s = 0; s < 2; s++) begin : gen_response
    logic               slot_clk;
    response_t          slot_entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (response_push && response_write == 1'(s)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= {desc_hdr_rsp_addr, desc_hdr_rsp_drop};
    end

    assign response[s] = slot_entry;
  end

  assign response_low = response[response_read[0]];
  assign response_high = response[response_read[1]];
  assign response_head = {response_high.addr[63:32], response_low.addr[31:0], response_low.drop};

  for (genvar c = 0; c < 2; c++) begin : gen_response_read
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        response_read[c] <= 1'b0;
      end else if (response_take) begin
        response_read[c] <= !response_read[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_write <= 1'b0;
      response_count <= '0;
    end else begin
      if (response_push) begin
        response_write <= !response_write;
      end
      response_count <= response_count_next;
    end
  end

  // The ready flop clears a cycle ahead of rst. In the last cycle of the
  // reset the queue is known to be empty, so the flop is loaded high and
  // ready is already high in the first cycle after the reset.
  always_ff @(posedge clk) begin
    response_ready_q <= !rst_next && (rst || response_count_next != 2'd2);
  end

  // ==========================================================================
  // HEADER LANE, ISSUE AND ROTATION
  // ==========================================================================

  logic                 head_valid;
  logic [1:0]           head_beat;              // next beat of the head packet
  logic [1:0]           head_zero;              // head_beat is 0, one copy per 32 address bits
  logic [63:0]          head_addr;
  logic                 head_discard;
  logic                 head_last_beat;
  logic [63:0]          piece_addr;
  logic [6:0]           piece_count;
  logic [7:0]           piece_offset;
  logic                 issue;
  logic                 discard;

  logic                 h1_valid;
  logic [511:0]         h1_data;
  logic [57:0]          h1_line;               // line of the header's first beat
  logic [1:0]           h1_beat;
  logic [5:0]           h1_full;               // 8-bit segments of h1_line[49:2] all ones
  logic [6:0]           segment_carry;
  logic [57:0]          beat_line;
  logic [6:0]           segment_carry_next;
  logic [57:0]          beat_line_next;        // beat_line + 1
  logic [5:0]           h1_start;
  logic [SHIFT_GROUPS-1:0][5:0] h1_start_copy; // rotation
  logic [6:0]           h1_count;
  logic [8:0]           h1_queue;
  logic [5:0]           h1_record;
  logic                 h1_last;
  logic [1:0]           h1_tph;
  logic [7:0]           h1_steer;
  logic                 h1_move;

  logic                 h2_valid;
  logic [511:0]         h2_data;
  logic [57:0]          h2_line;
  logic [57:0]          h2_line_next;
  logic [5:0]           h2_start;
  logic [6:0]           h2_count;
  logic [8:0]           h2_queue;
  logic [5:0]           h2_record;
  logic                 h2_last;
  logic [1:0]           h2_tph;
  logic [7:0]           h2_steer;

  logic [511:0]         head_data;
  logic [6:0][511:0]    h1_step;
  logic [511:0]         h1_rotated;

  logic                 result_valid_q;
  logic [5:0]           result_record_q;
  logic [63:0]          result_addr_q;
  logic                 result_drop_q;
  logic                 result_truncated_q;
  logic [31:0]          drop_count;
  logic                 drop_low_full;         // drop_count[15:0] is all ones
  logic                 credit_q;
  logic [2:0]           push_beats;
  logic [2*WINDOW_BEATS:0] room_after;         // index WINDOW_BEATS + pop - push
  logic [WINDOW_BEATS:0] room_by_pop;
  logic [2*WINDOW_BEATS:0] room_seen;          // index WINDOW_BEATS + pop - push
  logic [4:0]           seen_beat_limit;       // beat slots beside the beats of taps 2 to 7
  logic [4:0]           seen_packet_limit;     // packet slots beside the first beats of taps 2 to 8
  logic [2:0]           taps_early_beats;
  logic [2:0]           taps_early_packets;
  logic                 beat_credit;
  logic                 packet_credit;

  assign head_valid = packet_count != 5'd0;
  assign head_discard = head.dropped || head.truncated || response_head.drop;
  assign head_last_beat = {1'b0, head_beat} == head.beats - 3'd1;
  assign piece_addr[31:0] = head_zero[0] ? response_head.addr[31:0] : head_addr[31:0];
  assign piece_addr[63:32] = head_zero[1] ? response_head.addr[63:32] : head_addr[63:32];
  assign piece_offset = {head_beat, 6'd0};
  assign piece_count = head_last_beat ? 7'(head.len - piece_offset) : 7'd64;

  assign h1_move = h1_valid && (!h2_valid || hdr_piece_ready);
  // The response queue head belongs to the head packet only before its first beat issues.
  assign discard = head_valid && head_beat == 2'd0 && response_count != 2'd0 && head_discard
                   && beat_written >= {2'd0, head.beats};
  assign issue = head_valid && (head_beat != 2'd0 || (response_count != 2'd0 && !head_discard))
                 && beat_written != 5'd0 && (!h1_valid || h1_move);
  assign response_take = discard || (issue && head_beat == 2'd0);
  assign packet_pop = discard || (issue && head_last_beat);
  assign beat_pop = discard ? {2'd0, head.beats} : {4'd0, issue};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_beat <= '0;
    end else if (issue) begin
      head_beat <= head_last_beat ? 2'd0 : head_beat + 2'd1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : gen_head_zero
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        head_zero[c] <= 1'b1;
      end else if (issue) begin
        head_zero[c] <= head_last_beat;
      end
    end
  end

  logic                 head_clk;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (issue && head_beat == 2'd0),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_addr <= response_head.addr;
  end

  // SLOT READ
  // Slots are read through a decoded AND-OR, which maps to far fewer cells
  // than the indexed read. The slot after each possible pop is wrapped
  // ahead of the late pop, which then only picks one.
  for (genvar p = 0; p <= WINDOW_BEATS; p++) begin : gen_read_ahead
    assign read_ahead[p] = (32'(beat_read_slot) + p >= BEAT_SLOTS) ? 5'(32'(beat_read_slot) + p - BEAT_SLOTS)
                                                                   : 5'(32'(beat_read_slot) + p);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        beat_read_copy[g] <= '0;
      end else begin
        for (int p = 0; p <= WINDOW_BEATS; p++) begin
          if (beat_pop == 5'(p)) begin
            beat_read_copy[g] <= read_ahead[p];
          end
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_read_group
    logic [63:0] group_data;

    always_comb begin
      group_data = '0;
      for (int k = 0; k < BEAT_SLOTS; k++) begin
        if (beat_read_copy[g] == 5'(k)) begin
          group_data = group_data | beat_slot[k][64*g +: 64];
        end
      end
    end

    assign head_data[64*g +: 64] = group_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
    end else if (issue || h1_move) begin
      h1_valid <= issue;
    end
  end

  logic                 h1_clk;

  clock_gate u_h1_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (h1_clk)
  );

  for (genvar g = 0; g < SHIFT_GROUPS; g++) begin : gen_start_copy
    (* keep *)
    always_ff @(posedge h1_clk) begin
      h1_start_copy[g] <= piece_addr[5:0];
    end
  end

  always_ff @(posedge h1_clk) begin
    h1_data <= head_data;
    h1_line <= piece_addr[63:6];
    h1_beat <= head_beat;
    for (int k = 0; k < 6; k++) begin
      h1_full[k] <= &piece_addr[8 + 8*k +: 8];
    end
    h1_start <= piece_addr[5:0];
    h1_count <= piece_count;
    h1_queue <= head.queue_id;
    h1_record <= head.record;
    h1_last <= head_last_beat;
    h1_tph[0] <= head.tph_en && piece_offset < head.stash;
    h1_tph[1] <= head.tph_en && (piece_offset + 8'd64 - {2'd0, piece_addr[5:0]}) < head.stash;
    h1_steer <= head.steer;
  end

  // LINE OF THE BEAT
  // The first line plus the beat number, added in 8-bit segments. Each
  // segment's carry comes from the all-ones flags registered with the line,
  // so the add has no carry chain across the 58 bits.
  assign {segment_carry[0], beat_line[1:0]} = {1'b0, h1_line[1:0]} + {1'b0, h1_beat};

  for (genvar k = 0; k < 7; k++) begin : gen_line_segment
    assign beat_line[2 + 8*k +: 8] = h1_line[2 + 8*k +: 8] + {7'd0, segment_carry[k]};
  end

  for (genvar k = 0; k < 6; k++) begin : gen_segment_carry
    assign segment_carry[k + 1] = segment_carry[k] && h1_full[k];
  end

  // The line after it, for a piece that spans a line end, is formed the
  // same way. The low two bits take at most one carry, because h1_line[1:0]
  // plus h1_beat plus one is at most 7.
  assign {segment_carry_next[0], beat_line_next[1:0]} = {1'b0, h1_line[1:0]} + {1'b0, h1_beat} + 3'd1;

  for (genvar k = 0; k < 7; k++) begin : gen_line_next_segment
    assign beat_line_next[2 + 8*k +: 8] = h1_line[2 + 8*k +: 8] + {7'd0, segment_carry_next[k]};
  end

  for (genvar k = 0; k < 6; k++) begin : gen_segment_carry_next
    assign segment_carry_next[k + 1] = segment_carry_next[k] && h1_full[k];
  end

  // ROTATE BY THE HEADER ADDRESS
  assign h1_step[6] = h1_data;

  for (genvar k = 5; k >= 0; k--) begin : gen_header_rotate
    localparam int AMOUNT = 8 << k;
    logic [511:0] rolled;

    assign rolled = {h1_step[k + 1][511-AMOUNT:0], h1_step[k + 1][511:512-AMOUNT]};

    for (genvar g = 0; g < SHIFT_GROUPS; g++) begin : gen_group
      assign h1_step[k][SHIFT_WIDTH*g +: SHIFT_WIDTH] = h1_start_copy[g][k] ? rolled[SHIFT_WIDTH*g +: SHIFT_WIDTH]
                                                                      : h1_step[k + 1][SHIFT_WIDTH*g +: SHIFT_WIDTH];
    end
  end

  assign h1_rotated = h1_step[0];

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      h2_valid <= 1'b0;
    end else if (h1_move || hdr_piece_ready) begin
      h2_valid <= h1_move;
    end
  end

  logic                 h2_clk;

  clock_gate u_h2_gate (
    .clk     (clk),
    .en      (h1_move),
    .test_en (scan_en),
    .gclk    (h2_clk)
  );

  always_ff @(posedge h2_clk) begin
    h2_data <= h1_rotated;
    h2_line <= beat_line;
    h2_line_next <= beat_line_next;
    h2_start <= h1_start;
    h2_count <= h1_count;
    h2_queue <= h1_queue;
    h2_record <= h1_record;
    h2_last <= h1_last;
    h2_tph <= h1_tph;
    h2_steer <= h1_steer;
  end

  assign hdr_piece_valid = h2_valid;
  assign hdr_piece_data = h2_data;
  assign hdr_piece_line = h2_line;
  assign hdr_piece_line_next = h2_line_next;
  assign hdr_piece_start = h2_start;
  assign hdr_piece_count = h2_count;
  assign hdr_piece_queue = h2_queue;
  assign hdr_piece_record = h2_record;
  assign hdr_piece_last = h2_last;
  assign hdr_piece_tph = h2_tph;
  assign hdr_piece_steer = h2_steer;

  // ==========================================================================
  // HEADER RESULT, COUNTER AND CREDIT
  // ==========================================================================

  // CREDIT TERMS
  // The beat term is taken from the count of the next cycle, which shortens
  // the credit's lag by one cycle. The count is compared for every step that
  // this cycle's push and pop can make, so the late pop only picks a result.
  assign push_beats = (hdr_expected && hdr_keep) ? hdr_beats : 3'd0;

  for (genvar j = 0; j <= 2 * WINDOW_BEATS; j++) begin : gen_room_after
    assign room_after[j] = 32'(beat_count) + WINDOW_BEATS <= BEAT_SLOTS - BEATS_IN_FLIGHT + j;
    assign room_seen[j] = 32'(beat_count) + WINDOW_BEATS + 32'(tap_valid[1]) <= 32'(seen_beat_limit) + j;
  end

  // TAPS IN FLIGHT
  // The fixed reserve is also the worst case when the queue stalls while
  // the taps are full. A second term counts every beat in taps 1 to 7 as
  // a header beat of a record still to come and keeps a fixed reserve only
  // for the beats that the taps do not show yet. Either term alone is safe.
  // Without the second term the credit stays low after a burst of starts
  // until the whole burst has been taken, and payload lines stop meanwhile.
  // Taps 2 to 8 are counted from taps 1 to 7 a cycle ahead, which is exact
  // because the taps move every cycle and clear in reset.
  always_comb begin
    taps_early_beats = '0;
    for (int k = 1; k <= 6; k++) begin
      taps_early_beats = taps_early_beats + 3'(tap_valid[k]);
    end
    taps_early_packets = taps_early_beats + 3'(tap_valid[7]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_beat_limit <= 5'(BEAT_SLOTS - BEATS_UNSEEN);
      seen_packet_limit <= 5'(PACKET_SLOTS - PACKETS_UNSEEN);
    end else begin
      seen_beat_limit <= 5'(BEAT_SLOTS - BEATS_UNSEEN) - {2'd0, taps_early_beats};
      seen_packet_limit <= 5'(PACKET_SLOTS - PACKETS_UNSEEN) - {2'd0, taps_early_packets};
    end
  end

  always_comb begin
    room_by_pop = '0;
    for (int p = 0; p <= WINDOW_BEATS; p++) begin
      for (int q = 0; q <= WINDOW_BEATS; q++) begin
        if (push_beats == 3'(q)) begin
          room_by_pop[p] = room_by_pop[p] | room_after[WINDOW_BEATS + p - q] | room_seen[WINDOW_BEATS + p - q];
        end
      end
    end
    beat_credit = 1'b0;
    for (int p = 0; p <= WINDOW_BEATS; p++) begin
      if (beat_pop == 5'(p)) begin
        beat_credit = beat_credit | room_by_pop[p];
      end
    end
  end

  assign packet_credit = packet_count <= 5'(PACKET_SLOTS - PACKETS_IN_FLIGHT)
                         || 6'(packet_count) + 6'(tap_valid[1]) <= {1'b0, seen_packet_limit};

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
      drop_count <= '0;
      drop_low_full <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      result_valid_q <= response_take && !rst_next;

      // Counted from the result register, a cycle after the response is
      // taken, to keep the drop test off the queue read path. The upper
      // half takes its carry from a flag, so no carry runs through all 32 bits.
      if (result_valid_q && result_drop_q) begin
        drop_count[15:0] <= drop_count[15:0] + 16'd1;
        if (drop_low_full) begin
          drop_count[31:16] <= drop_count[31:16] + 16'd1;
        end
      end
      drop_low_full <= (result_valid_q && result_drop_q) ? drop_count[15:0] == 16'hfffe : drop_count[15:0] == 16'hffff;
      credit_q <= packet_credit && beat_credit;
    end
  end

  logic                 result_clk;

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (response_take),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_record_q <= head.record;
    result_addr_q <= discard ? 64'd0 : response_head.addr;
    result_drop_q <= response_head.drop || head.dropped;
    result_truncated_q <= head.truncated;
  end

  assign hdr_result_valid = result_valid_q;
  assign hdr_result_record = result_record_q;
  assign hdr_result_addr = result_addr_q;
  assign hdr_result_drop = result_drop_q;
  assign hdr_result_truncated = result_truncated_q;
  assign hdr_credit = credit_q;
  assign cnt_drop_header = drop_count;

  // HEADER ROOM CHECK
  // The credit keeps room for every header beat in flight, so a header that
  // is not truncated always finds its beats free.
  always @(posedge clk) begin
    assert (rst || !hdr_expected || hdr_truncated || hdr_room)
      else $error("realigner: a header of %0d beats finds %0d of %0d beat slots in use", hdr_beats, beat_count, BEAT_SLOTS);
  end

endmodule
