// Dual-clock beat FIFO from the MAC clock into the core clock.
module rx_fifo
  import hse_pkg::*;
(
  input  logic                scan_en,

  // rx side
  input  logic                rx_clk,
  input  logic                rx_rst,
  input  logic                rx_rst_next,
  input  logic                push,
  input  logic [DATA_W-1:0]   push_data,
  input  logic [SIDE_W-1:0]   push_side,
  output logic                full,
  output logic                fifo_reset_rx,
  output logic                fifo_reset_rx_next,

  // core side
  input  logic                core_clk,
  input  logic                core_rst,
  output logic                fifo_in_reset,

  // policy lookahead
  output logic                ahead_valid,
  output logic [QUEUE_W-1:0]  ahead_queue,
  output logic [LEN_W-1:0]    ahead_len,
  input  logic                ahead_take,
  input  logic                start_allow,
  output logic                start_taken,
  input  logic                beat_allow,

  // beats to beat_pipe
  output logic                rd_valid,
  output logic                rd_first,
  output logic                rd_last,
  output logic [5:0]          rd_nbytes,
  output logic [DATA_W-1:0]   rd_data,
  output logic                rd_abort
);

  localparam int DEPTH = 64;
  localparam int ADDR_W = 6;
  localparam int PTR_W = ADDR_W + 1;
  localparam int SLICES = DATA_W / 64;
  localparam int INDEX_W = $clog2(GATE_BEATS + 1);

  // Sideband fields, {last, nbytes[5:0], len[13:0], queue[8:0]}
  localparam int SIDE_LAST = SIDE_W - 1;
  localparam int SIDE_NBYTES = LEN_W + QUEUE_W;
  localparam int SIDE_LEN = QUEUE_W;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // RESET HANDSHAKE
  // Each side holds its reset request until the other side has answered,
  // and each side keeps its pointers cleared while a request or an answer
  // of either side is still up, so whichever side is released first sees
  // an empty FIFO.
  logic rx_request;                           // rx reset seen, waiting for the core answer
  logic core_request;                         // core reset seen, waiting for the rx answer
  logic core_answer;                          // rx_request seen in the core domain
  logic rx_answer;                            // core_request seen in the rx domain
  logic core_answer_rx;                       // core_answer back in the rx domain
  logic rx_answer_core;                       // rx_answer back in the core domain

  always_ff @(posedge rx_clk) begin
    rx_request <= rx_rst || (rx_request && !core_answer_rx);
  end

  // CORE VIEW OF THE FIFO RESET
  // The core side's unit copy of the reset is left out of fifo_in_reset.
  // core_request follows it one cycle later and holds until the answer, and
  // every core unit is in reset in that first cycle anyway, so the FIFO
  // enters its reset one cycle behind the copy and leaves it in the same
  // cycle as before. This keeps the copy's net off the read, walker and
  // lookahead logic. core_request is kept in one copy per group of users.
  localparam int REQUEST_COPIES = 3;
  localparam int FOR_READ = 0;
  localparam int FOR_WALK = 1;
  localparam int FOR_PORT = 2;

  logic [REQUEST_COPIES-1:0] request_copy;
  logic [REQUEST_COPIES-1:0] in_reset;

  for (genvar c = 0; c < REQUEST_COPIES; c++) begin : g_request_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      request_copy[c] <= core_rst || (request_copy[c] && !rx_answer_core);
    end

    assign in_reset[c] = request_copy[c] || rx_answer_core || core_answer;
  end

  assign core_request = request_copy[FOR_PORT];

  sync_bit u_sync_rx_request (
    .clk (core_clk),
    .d   (rx_request),
    .q   (core_answer)
  );

  sync_bit u_sync_core_answer (
    .clk (rx_clk),
    .d   (core_answer),
    .q   (core_answer_rx)
  );

  sync_bit u_sync_core_request (
    .clk (rx_clk),
    .d   (core_request),
    .q   (rx_answer)
  );

  sync_bit u_sync_rx_answer (
    .clk (core_clk),
    .d   (rx_answer),
    .q   (rx_answer_core)
  );

  // The rx view is a flop, so that rx_ingress can form s_axis_tready as a
  // flop from its next value. A reset from the core side therefore reaches
  // the rx pointers one rx cycle after rx_answer, and the release is one
  // cycle later too.
  assign fifo_reset_rx_next = rx_rst_next || rx_rst || rx_request || core_answer_rx || rx_answer;

  always_ff @(posedge rx_clk) begin
    fifo_reset_rx <= fifo_reset_rx_next;
  end

  assign fifo_in_reset = in_reset[FOR_PORT];

  // WRITE POINTER
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_ptr_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_rx;
  logic [PTR_W-1:0] rd_ptr_rx;
  logic [PTR_W-1:0] fill_next;

  assign wr_ptr_next = wr_ptr + PTR_W'(push);
  assign fill_next = wr_ptr_next - rd_ptr_rx;

  always_ff @(posedge rx_clk) begin
    if (fifo_reset_rx) begin
      wr_ptr <= '0;
      wr_gray <= '0;
      full <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
      full <= fill_next[PTR_W-1];
    end
  end

  always_ff @(posedge rx_clk) begin
    rd_ptr_rx <= from_gray(rd_gray_rx);
  end

  // SIDEBAND STORE
  // The core side reads these flops directly. An entry is read only after
  // the write pointer that covers it has crossed, which is at least three
  // core cycles after the write. Every pointer into the store has a one-hot
  // copy, so no access needs an address decoder.
  logic [DEPTH-1:0][SIDE_W-1:0] side_mem;
  logic [DEPTH-1:0]             side_last;
  logic [DEPTH-1:0]             wr_select;

  always_ff @(posedge rx_clk) begin
    if (fifo_reset_rx)
      wr_select <= DEPTH'(1);
    else if (push)
      wr_select <= {wr_select[DEPTH-2:0], wr_select[DEPTH-1]};
  end

  // Each entry has its own gated clock. The entry flops sit in a block
  // named side_entry, because the crossing constraints find them by the
  // side_ prefix, and the gates sit apart so that the pattern misses them.
  logic [DEPTH-1:0]             entry_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_side_gate
    clock_gate u_gate (
      .clk     (rx_clk),
      .en      (push && wr_select[e]),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );
  end

  for (genvar e = 0; e < DEPTH; e++) begin : side_entry
    logic [SIDE_W-1:0] fields;

    always_ff @(posedge entry_clk[e]) begin
      fields <= push_side;
    end

    assign side_mem[e] = fields;
    assign side_last[e] = fields[SIDE_LAST];
  end

  function automatic logic [SIDE_W-1:0] side_at(input logic [DEPTH-1:0] select, input logic [DEPTH-1:0][SIDE_W-1:0] store);
    logic [SIDE_W-1:0] result;
    result = '0;
    for (int e = 0; e < DEPTH; e++)
      result = result | (store[e] & {SIDE_W{select[e]}});
    return result;
  endfunction

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select, input int amount);
    return (select << amount) | (select >> (DEPTH - amount));
  endfunction

  // POINTER CROSSINGS
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_core;

  for (genvar i = 0; i < PTR_W; i++) begin : g_ptr_sync
    sync_bit u_sync_wr (
      .clk (core_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_core[i])
    );

    sync_bit u_sync_rd (
      .clk (rx_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_rx[i])
    );
  end

  logic [PTR_W-1:0] wr_ptr_core;

  always_ff @(posedge core_clk) begin
    wr_ptr_core <= from_gray(wr_gray_core);
  end

  // READ CONTROL
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_ptr_next;
  logic [DEPTH-1:0] rd_select;
  logic [PTR_W-1:0] rd_avail;
  logic             rd_at_start;              // next beat to read is a packet's first
  logic [INDEX_W-1:0] rd_index;               // next beat's number, saturating at GATE_BEATS
  logic             gate_open;                // registered window gate for the packet at rd_ptr
  logic             read_now;
  logic [SIDE_W-1:0] rd_side;

  assign rd_avail = wr_ptr_core - rd_ptr;
  assign rd_side = side_at(rd_select, side_mem);

  always_comb begin
    read_now = 1'b0;
    if (!in_reset[FOR_READ] && rd_ptr != wr_ptr_core) begin
      if (rd_at_start)
        read_now = start_allow && gate_open;
      else
        read_now = (32'(rd_index) < GATE_BEATS) || beat_allow;
    end
  end

  assign start_taken = read_now && rd_at_start;
  assign rd_ptr_next = rd_ptr + PTR_W'(read_now);

  // WINDOW GATE
  // The gate is formed for the current entry and the one after it, and the
  // read picks which one is registered. A beat written in the meantime only
  // opens the gate a cycle later, which is outside the latency target.
  logic [GATE_BEATS-1:0] ahead_last;
  logic gate_here;
  logic gate_after;

  always_comb begin
    for (int k = 0; k < GATE_BEATS; k++)
      ahead_last[k] = |(rotate(rd_select, k) & side_last);
  end

  always_comb begin
    gate_here = 32'(rd_avail) >= GATE_BEATS;
    gate_after = 32'(rd_avail) >= GATE_BEATS + 1;
    for (int k = 0; k < GATE_BEATS - 1; k++) begin
      if (32'(rd_avail) > k && ahead_last[k])
        gate_here = 1'b1;
      if (32'(rd_avail) > k + 1 && ahead_last[k+1])
        gate_after = 1'b1;
    end
  end

  // ONE-HOT SELECT CLEAR
  // The 128 one-hot select flops clear a cycle behind the FIFO reset, which
  // keeps them off the late reset net. Neither pointer moves in that cycle,
  // because the window gate and the walker both wait for select_clear.
  // The clear is kept in one copy per quarter of both selects.
  localparam int CLEAR_COPIES = 4;
  localparam int QUARTER = DEPTH / CLEAR_COPIES;

  logic                    select_clear;
  logic [CLEAR_COPIES-1:0] clear_copy;
  logic [DEPTH-1:0]        rd_rotated;

  always_ff @(posedge core_clk) begin
    select_clear <= fifo_in_reset;
  end

  assign rd_rotated = rotate(rd_select, 1);

  for (genvar q = 0; q < CLEAR_COPIES; q++) begin : g_clear_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      clear_copy[q] <= in_reset[FOR_WALK];
    end

    always_ff @(posedge core_clk) begin
      if (clear_copy[q]) begin
        rd_select[QUARTER*q +: QUARTER] <= QUARTER'(q == 0);
      end else if (read_now) begin
        rd_select[QUARTER*q +: QUARTER] <= rd_rotated[QUARTER*q +: QUARTER];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_reset[FOR_READ]) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_at_start <= 1'b1;
      rd_index <= '0;
      gate_open <= 1'b0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
      gate_open <= !select_clear && (read_now ? gate_after : gate_here);
      if (read_now) begin
        rd_at_start <= rd_side[SIDE_LAST];
        if (rd_side[SIDE_LAST])
          rd_index <= '0;
        else if (32'(rd_index) < GATE_BEATS)
          rd_index <= rd_index + 1'b1;
      end
    end
  end

  // ABORT OF A PARTLY READ PACKET
  // Only a FIFO reset that the core side did not share needs the closing
  // pseudo-beat. A core reset clears the whole pipeline instead.
  logic in_reset_seen;
  logic abort_now;

  always_ff @(posedge core_clk) begin
    in_reset_seen <= in_reset[FOR_READ];
  end

  assign abort_now = in_reset[FOR_READ] && !in_reset_seen && !core_rst && !rd_at_start;

  // BEAT OUTPUT
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      rd_abort <= 1'b0;
    end else begin
      rd_valid <= read_now || abort_now;
      rd_first <= start_taken;
      rd_last <= abort_now || (read_now && rd_side[SIDE_LAST]);
      rd_abort <= abort_now;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_nbytes <= abort_now ? 6'd0 : rd_side[SIDE_NBYTES +: 6];
  end

  // DATA MACROS
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    ram_fifo_64x64 u_ram (
      .wclk  (rx_clk),
      .wen   (push),
      .waddr (wr_ptr[ADDR_W-1:0]),
      .wdata (push_data[64*i +: 64]),
      .rclk  (core_clk),
      .ren   (read_now),
      .raddr (rd_ptr[ADDR_W-1:0]),
      .rdata (rd_data[64*i +: 64])
    );
  end

  // POLICY LOOKAHEAD
  // The walker visits every written entry once, in order, and stops on a
  // packet's first beat until the announcement register is free.
  logic [PTR_W-1:0]  walk_ptr;
  logic [DEPTH-1:0]  walk_select;
  logic              walk_at_start;
  logic [SIDE_W-1:0] walk_side;
  logic              walk_ready;
  logic              walk_load;
  logic              walk_step;
  logic              announce_valid;
  logic              announce_taken;

  assign walk_side = side_at(walk_select, side_mem);
  assign announce_taken = ahead_valid && ahead_take;
  assign walk_ready = walk_ptr != wr_ptr_core && !select_clear;
  assign walk_load = walk_ready && walk_at_start && (!announce_valid || announce_taken);
  assign walk_step = walk_load || (walk_ready && !walk_at_start);

  // WALK SELECT GROUPS
  // The one-hot walk select moves in four groups of 16, each stepped from
  // its own copies of the walker flags. The late announce_taken then meets
  // four small gates instead of one 64-load enable.
  localparam int WALK_GROUPS = 4;
  localparam int GROUP_BITS = DEPTH / WALK_GROUPS;

  logic [WALK_GROUPS-1:0] walk_at_start_held;
  logic [WALK_GROUPS-1:0] announce_held;
  logic [WALK_GROUPS-1:0] group_step;
  logic [DEPTH-1:0]       walk_rotated;

  assign walk_rotated = rotate(walk_select, 1);

  for (genvar g = 0; g < WALK_GROUPS; g++) begin : g_walk_group
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (in_reset[FOR_WALK]) begin
        walk_at_start_held[g] <= 1'b1;
        announce_held[g] <= 1'b0;
      end else begin
        if (walk_step)
          walk_at_start_held[g] <= walk_side[SIDE_LAST];
        if (walk_load)
          announce_held[g] <= 1'b1;
        else if (announce_taken)
          announce_held[g] <= 1'b0;
      end
    end

    assign group_step[g] = walk_ready && (!walk_at_start_held[g] || !announce_held[g] || announce_taken);

    always_ff @(posedge core_clk) begin
      if (clear_copy[g]) begin
        walk_select[GROUP_BITS*g +: GROUP_BITS] <= GROUP_BITS'(g == 0);
      end else if (group_step[g]) begin
        walk_select[GROUP_BITS*g +: GROUP_BITS] <= walk_rotated[GROUP_BITS*g +: GROUP_BITS];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_reset[FOR_WALK]) begin
      walk_ptr <= '0;
      walk_at_start <= 1'b1;
      announce_valid <= 1'b0;
    end else begin
      if (walk_step) begin
        walk_ptr <= walk_ptr + 1'b1;
        walk_at_start <= walk_side[SIDE_LAST];
      end
      if (walk_load)
        announce_valid <= 1'b1;
      else if (announce_taken)
        announce_valid <= 1'b0;
    end
  end

  logic announce_clk;

  clock_gate u_announce_gate (
    .clk     (core_clk),
    .en      (walk_load),
    .test_en (scan_en),
    .gclk    (announce_clk)
  );

  always_ff @(posedge announce_clk) begin
    ahead_len <= walk_side[SIDE_LEN +: LEN_W];
    ahead_queue <= walk_side[QUEUE_W-1:0];
  end

  assign ahead_valid = announce_valid && !fifo_in_reset;

endmodule
