// Top-level testbench of the header-split and stash engine.
`timescale 1ns/1ps

module kithara_hse_tb;
  import kithara_tb_pkg::*;
  import kithara_tb_board::*;

  // CLOCKS AND RESETS
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  real core_period = 0.941176;
  real rx_period = 1.28;
  real rx_phase = 0.217;
  bit scan_clock_on = 0;
  longint core_cycle = 0;
  longint rx_cycle = 0;

  // PORTS
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic [22:0]  s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [63:6]  wr_req_addr;
  logic [511:0] wr_req_data;
  logic [63:0]  wr_req_be;
  logic         wr_req_tph;
  logic [7:0]   wr_req_st;

  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;

  logic         desc_req_valid;
  logic         desc_req_ready;
  logic [8:0]   desc_req_queue;
  logic         desc_rsp_valid;
  logic         desc_rsp_ready;
  logic [63:0]  desc_rsp_addr;
  logic [15:0]  desc_rsp_tag;
  logic         desc_rsp_drop;
  logic         desc_hdr_req_valid;
  logic         desc_hdr_req_ready;
  logic [8:0]   desc_hdr_req_queue;
  logic [13:0]  desc_hdr_req_len;
  logic         desc_hdr_rsp_valid;
  logic         desc_hdr_rsp_ready;
  logic [63:0]  desc_hdr_rsp_addr;
  logic         desc_hdr_rsp_drop;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // TEST MODE
  // The port checks and the models that take the block's requests and
  // completions run on clocks that stop while scan_mode is 1. In shift every
  // output flop takes its scan input, and capture gives a domain only two
  // edges, so no port rule holds in test mode.
  logic monitor_rx_clk;
  logic monitor_core_clk;
  logic monitor_cfg_clk;

  assign monitor_rx_clk = rx_clk && !scan_mode;
  assign monitor_core_clk = core_clk && !scan_mode;
  assign monitor_cfg_clk = cfg_clk && !scan_mode;

  // DESIGN
  kithara_hse dut (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .wr_req_valid       (wr_req_valid),
    .wr_req_ready       (wr_req_ready),
    .wr_req_addr        (wr_req_addr),
    .wr_req_data        (wr_req_data),
    .wr_req_be          (wr_req_be),
    .wr_req_tph         (wr_req_tph),
    .wr_req_st          (wr_req_st),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .desc_req_valid     (desc_req_valid),
    .desc_req_ready     (desc_req_ready),
    .desc_req_queue     (desc_req_queue),
    .desc_rsp_valid     (desc_rsp_valid),
    .desc_rsp_ready     (desc_rsp_ready),
    .desc_rsp_addr      (desc_rsp_addr),
    .desc_rsp_tag       (desc_rsp_tag),
    .desc_rsp_drop      (desc_rsp_drop),
    .desc_hdr_req_valid (desc_hdr_req_valid),
    .desc_hdr_req_ready (desc_hdr_req_ready),
    .desc_hdr_req_queue (desc_hdr_req_queue),
    .desc_hdr_req_len   (desc_hdr_req_len),
    .desc_hdr_rsp_valid (desc_hdr_rsp_valid),
    .desc_hdr_rsp_ready (desc_hdr_rsp_ready),
    .desc_hdr_rsp_addr  (desc_hdr_rsp_addr),
    .desc_hdr_rsp_drop  (desc_hdr_rsp_drop),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // BENCH COMPONENTS
  mac_driver u_mac (
    .clk    (rx_clk),
    .rst_n  (rx_rst_n),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tuser  (s_axis_tuser),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  desc_source u_desc (
    .clk                (monitor_core_clk),
    .rst_n              (core_rst_n),
    .cycle              (core_cycle),
    .desc_req_valid     (desc_req_valid),
    .desc_req_ready     (desc_req_ready),
    .desc_req_queue     (desc_req_queue),
    .desc_rsp_valid     (desc_rsp_valid),
    .desc_rsp_ready     (desc_rsp_ready),
    .desc_rsp_addr      (desc_rsp_addr),
    .desc_rsp_tag       (desc_rsp_tag),
    .desc_rsp_drop      (desc_rsp_drop),
    .desc_hdr_req_valid (desc_hdr_req_valid),
    .desc_hdr_req_ready (desc_hdr_req_ready),
    .desc_hdr_req_queue (desc_hdr_req_queue),
    .desc_hdr_req_len   (desc_hdr_req_len),
    .desc_hdr_rsp_valid (desc_hdr_rsp_valid),
    .desc_hdr_rsp_ready (desc_hdr_rsp_ready),
    .desc_hdr_rsp_addr  (desc_hdr_rsp_addr),
    .desc_hdr_rsp_drop  (desc_hdr_rsp_drop)
  );

  host_memory u_host (
    .clk          (monitor_core_clk),
    .wr_req_valid (wr_req_valid),
    .wr_req_ready (wr_req_ready),
    .wr_req_addr  (wr_req_addr),
    .wr_req_data  (wr_req_data),
    .wr_req_be    (wr_req_be),
    .wr_req_tph   (wr_req_tph),
    .wr_req_st    (wr_req_st)
  );

  cpl_checker u_cpl (
    .clk       (monitor_core_clk),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  axil_master u_axil (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  port_checks u_checks (
    .rx_clk   (monitor_rx_clk),
    .core_clk (monitor_core_clk),
    .cfg_clk  (monitor_cfg_clk),
    .*
  );

  // CLOCK GENERATION
  // Edges are placed at absolute times, so that rounding to the picosecond
  // never accumulates. cfg_clk toggles on every rising core_clk edge, so
  // its rising edges fall on every second one.
  task automatic run_core_clock();
    longint edges;
    real next;
    edges = 0;
    forever begin
      next = real'(edges + 1) * core_period / 2.0;
      #(next - $realtime);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
      edges++;
    end
  endtask

  task automatic run_rx_clock();
    real next;
    next = rx_phase;
    forever begin
      next = next + rx_period / 2.0;
      #(next - $realtime);
      rx_clk = ~rx_clk;
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      #5.0;
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  endtask

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge rx_clk)
    rx_cycle <= rx_cycle + 1;

  always @(negedge core_clk)
    if (board != null)
      board.now = core_cycle;

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  packet_builder builder;
  int default_timeout = 32;
  int header_latency = 4;      // longest header space response latency that keeps one packet per cycle
  int cfg_flush_timeout = TIMEOUT_DEFAULT;

  // SMALL HELPERS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  function automatic void check(bit condition, string text);
    if (!condition)
      board.fail(text);
  endfunction

  function automatic void send(packet p);
    board.mac_queue.push_back(p);
  endfunction

  function automatic real ratio(longint count, longint cycles);
    return cycles == 0 ? 0.0 : real'(count) / real'(cycles);
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(int addr, logic [31:0] data, logic [3:0] strb = 4'hF, int want = 0);
    logic [1:0] resp;
    bit aborted;
    @(posedge cfg_clk);
    u_axil.write(12'(addr), data, strb, resp, aborted);
    if (aborted)
      board.fail($sformatf("register write to %03h abandoned by a reset", addr));
    else if (want >= 0 && int'(resp) != want)
      board.fail($sformatf("register write to %03h answered %0d, expected %0d", addr, resp, want));
  endtask

  task automatic reg_read(int addr, output logic [31:0] data, input int want = 0);
    logic [1:0] resp;
    bit aborted;
    @(posedge cfg_clk);
    u_axil.read(12'(addr), data, resp, aborted);
    if (aborted)
      board.fail($sformatf("register read of %03h abandoned by a reset", addr));
    else if (want >= 0 && int'(resp) != want)
      board.fail($sformatf("register read of %03h answered %0d, expected %0d", addr, resp, want));
  endtask

  task automatic reg_expect(int addr, logic [31:0] want, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== want)
      board.fail($sformatf("%s reads %08h, expected %08h", name, data, want));
  endtask

  task automatic table_write(int queue, logic [63:0] entry);
    reg_write(REG_TABLE_INDEX, 32'(queue));
    reg_write(REG_TABLE_DATA_LO, entry[31:0]);
    reg_write(REG_TABLE_DATA_HI, entry[63:32]);
    reg_write(REG_TABLE_CMD, 32'h1);
    board.set_entry(queue, entry);
  endtask

  task automatic table_read(int queue, output logic [63:0] entry);
    logic [31:0] word;
    reg_write(REG_TABLE_INDEX, 32'(queue));
    reg_write(REG_TABLE_CMD, 32'h2);
    reg_read(REG_TABLE_DATA_LO, word);
    entry[31:0] = word;
    reg_read(REG_TABLE_DATA_HI, word);
    entry[63:32] = word;
  endtask

  task automatic set_timeout(int value);
    reg_write(REG_FLUSH_TIMEOUT, 32'(value));
    cfg_flush_timeout = value < TIMEOUT_FLOOR ? TIMEOUT_FLOOR : value;
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    reg_read(REG_CNT_PACKETS, value);
    check(value == 32'(board.count_packets), $sformatf("%s: CNT_PACKETS %0d, expected %0d", when, value, board.count_packets));
    reg_read(REG_CNT_DROP_BUFFER, value);
    check(value == 32'(board.count_drop_buffer),
          $sformatf("%s: CNT_DROP_BUFFER %0d, expected %0d", when, value, board.count_drop_buffer));
    reg_read(REG_CNT_DROP_HEADER, value);
    check(value == 32'(board.count_drop_header),
          $sformatf("%s: CNT_DROP_HEADER %0d, expected %0d", when, value, board.count_drop_header));
    reg_read(REG_CNT_COMPLETIONS, value);
    check(value == 32'(board.count_completions),
          $sformatf("%s: CNT_COMPLETIONS %0d, expected %0d", when, value, board.count_completions));
    reg_read(REG_CNT_LINES, value);
    check(value == 32'(board.count_lines), $sformatf("%s: CNT_LINES %0d, expected %0d", when, value, board.count_lines));
  endtask

  // RESET SEQUENCES
  // Each reset is held for its minimum length (Kithara-HSE interface,
  // Resets), counted in edges at which the block samples it low.
  function automatic int core_reset_cycles();
    return int'($ceil(16.0 * rx_period / core_period));
  endfunction

  task automatic pulse_rx_reset();
    @(posedge rx_clk);
    rx_rst_n <= #(HOLD) 1'b0;
    if (!board.strict)
      board.rx_reset_begins();
    repeat (16) @(posedge rx_clk);
    rx_rst_n <= #(HOLD) 1'b1;
    board.rx_reset_ends();
  endtask

  task automatic pulse_core_reset();
    @(posedge core_clk);
    core_rst_n <= #(HOLD) 1'b0;
    board.core_reset_begins();
    fork
      begin
        core_cycles(4);
        board.core_reset_acts();
      end
    join_none
    core_cycles(core_reset_cycles());
    core_rst_n <= #(HOLD) 1'b1;
    board.core_reset_ends();
  endtask

  task automatic pulse_cfg_reset();
    @(posedge cfg_clk);
    cfg_rst_n <= #(HOLD) 1'b0;
    cfg_cycles(8);
    cfg_rst_n <= #(HOLD) 1'b1;
    cfg_flush_timeout = TIMEOUT_DEFAULT;
  endtask

  // At the start every domain is held for longer than its minimum, and
  // nothing the block drives is judged before its reset has acted.
  task automatic first_reset();
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_cycles(40);
    fork
      begin
        @(posedge rx_clk);
        rx_rst_n <= #(HOLD) 1'b1;
      end
      begin
        @(posedge core_clk);
        core_rst_n <= #(HOLD) 1'b1;
      end
      begin
        @(posedge cfg_clk);
        cfg_rst_n <= #(HOLD) 1'b1;
      end
    join
    check(board.rx_defined && board.core_defined && board.cfg_defined,
          "bench fault: a domain was released before the bench saw it enter reset");
    core_cycles(20);
  endtask

  // PACKET STIMULUS
  function automatic layout_t random_layout(int payload_low, int payload_high);
    layout_t layout;
    int pick;
    layout = '{default: 0};
    pick = board.random.range(0, 99);
    layout.tags = pick < 60 ? 0 : pick < 85 ? 1 : 2;
    pick = board.random.range(0, 99);
    layout.l3 = pick < 60 ? 4 : pick < 88 ? 6 : 0;
    if (layout.l3 == 4 && board.random.chance(30))
      layout.ip_options = 4 * board.random.range(1, 10);
    pick = board.random.range(0, 99);
    layout.l4 = pick < 45 ? 6 : pick < 92 ? 17 : 0;
    if (layout.l4 == 6 && board.random.chance(40))
      layout.tcp_options = 4 * board.random.range(1, 10);
    if (layout.l4 == 17 && board.random.chance(35)) begin
      layout.vxlan = 1;
      layout.inner_tags = board.random.chance(20) ? 1 : 0;
      layout.inner_l3 = board.random.chance(65) ? 4 : 6;
      if (layout.inner_l3 == 4 && board.random.chance(20))
        layout.inner_ip_options = 4 * board.random.range(1, 4);
      layout.inner_l4 = board.random.chance(55) ? 6 : 17;
      if (layout.inner_l4 == 6 && board.random.chance(30))
        layout.inner_tcp_options = 4 * board.random.range(1, 5);
    end
    layout.payload = board.random.range(payload_low, payload_high);
    return layout;
  endfunction

  function automatic packet make_packet(int queue, layout_t layout, int cut = 0);
    return builder.build(layout, queue, cut);
  endfunction

  function automatic packet random_packet(int queue, int payload_low = 0, int payload_high = 600);
    int pick;
    layout_t layout;
    pick = board.random.range(0, 99);
    if (pick < 15)
      payload_high = payload_high > 64 ? 64 : payload_high;
    else if (pick > 90)
      payload_high = payload_high * 3;
    layout = random_layout(payload_low, payload_high);
    return make_packet(queue, layout);
  endfunction

  function automatic logic [63:0] random_entry(int mode);
    int thresholds[6] = '{0, 0, 60, 100, 129, 255};
    return make_entry(mode, board.random.chance(60), board.random.range(0, 200),
                      thresholds[board.random.range(0, 5)], board.random.range(0, 140),
                      board.random.range(0, 700), board.random.range(1, 255));
  endfunction

  task automatic send_mixed(int count, int queues[$], int payload_high = 600);
    for (int i = 0; i < count; i++)
      send(random_packet(queues[board.random.range(0, queues.size() - 1)], 0, payload_high));
  endtask

  // Waits for every packet to complete. Header lines close at the timeout,
  // so the wait is bounded by it.
  task automatic drain(string when, int limit = 0);
    int waited;
    if (limit == 0)
      limit = 2000 + 2 * cfg_flush_timeout;
    waited = 0;
    while (!board.idle() && waited < limit) begin
      core_cycles(10);
      waited += 10;
    end
    if (!board.idle())
      board.fail($sformatf("%s: packets still pending after %0d cycles", when, limit));
    core_cycles(cfg_flush_timeout + 40);
  endtask

  task automatic wait_mid_packet(int limit);
    int waited;
    waited = 0;
    while (board.mac_beat < 2 && waited < limit) begin
      @(posedge rx_clk);
      waited++;
    end
    if (board.mac_beat < 2)
      board.fail("bench fault: no packet of three beats or more to reset in");
  endtask

  // WORKLOAD
  task automatic test_workload();
    int queues[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
    longint start;
    logic [31:0] value;
    table_write(0, make_entry(MODE_NONE, 0, 0, 0, 0, 0, 0));
    for (int q = 1; q <= 11; q++)
      table_write(q, random_entry(q == 9 ? 7 : q == 10 ? MODE_L4 : q == 11 ? MODE_INNER_L4 : (q - 1) % 5 + 1));
    set_timeout(64);
    board.knobs.mac_gap_percent = 20;
    board.knobs.wr_ready_percent = 92;
    board.knobs.cpl_ready_percent = 90;
    board.knobs.desc_ready_percent = 90;
    board.knobs.hdr_ready_percent = 90;
    board.knobs.rsp_latency_high = 4;
    board.knobs.hdr_latency_high = 4;
    board.knobs.buffer_drop_percent = 2;
    board.knobs.header_drop_percent = 2;
    send_mixed(260, queues);
    start = core_cycle;
    $display("FIGURE workload_start_ns %0.1f", $realtime);

    // register traffic beside the packets
    while (board.mac_queue.size() > 0) begin
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_read(REG_CNT_PACKETS, value);
      reg_write(REG_FLUSH_TIMEOUT, 32'd64);
      reg_read(REG_CNT_LINES, value);
      table_write(200 + board.random.range(0, 40), random_entry(board.random.range(0, 5)));
    end
    drain("workload");
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("workload: %0d packets, %0d lines, %0d completions in %0d core cycles", board.count_packets,
             board.count_lines, board.count_completions, core_cycle - start);
    check_counters("workload");
  endtask

  // SATURATING RUNS
  localparam real RATE_GOAL = 0.995;

  // The MAC runs faster than the core, every ready is high and every
  // response comes in the cycle after its request, so the FIFO stays full.
  task automatic saturate();
    board.knobs.mac_gap_percent = 0;
    board.knobs.rsp_latency_high = 1;
    board.knobs.hdr_latency_high = 1;
  endtask

  task automatic measure(string what, bit completions, int warm, int window, output real rate, output longint beats);
    longint lines0;
    longint cpl0;
    longint beats0;
    core_cycles(warm);
    lines0 = board.count_lines;
    cpl0 = board.count_completions;
    beats0 = board.beats_accepted;
    core_cycles(window);
    if (board.mac_queue.size() == 0)
      board.fail($sformatf("%s: the MAC ran dry inside the window", what));
    beats = board.beats_accepted - beats0;
    if (completions)
      rate = ratio(board.count_completions - cpl0, window);
    else
      rate = ratio(board.count_lines - lines0, window);
  endtask

  task automatic test_beats();
    real rate;
    longint beats;
    for (int q = 0; q < 4; q++)
      table_write(q, make_entry(MODE_NONE, 0, 0, 0, 0, 0, 0));
    saturate();
    board.knobs.unaligned_buffers = 0;
    for (int i = 0; i < 150; i++)
      send(builder.raw(i % 4, board.random.range(65, 1500)));

    // With mode none at line offset 0 every beat leaves as exactly one
    // write line, so beats per cycle is write handshakes per core cycle.
    measure("beats", 0, 300, 1000, rate, beats);
    $display("FIGURE beats_per_cycle %0.4f", rate);
    check(rate >= RATE_GOAL, $sformatf("beats: %0.4f beats per cycle, below %0.3f", rate, RATE_GOAL));
    $display("beats accepted on s_axis per core cycle in the window: %0.4f", ratio(beats, 1000));
    drain("beats");
  endtask

  task automatic test_packets();
    real rate;
    longint beats;
    board.knobs.aligned_rings = 1;
    board.place_rings();
    for (int q = 0; q < 4; q++)
      table_write(q, make_entry(MODE_L4, 0, 0, 200, 0, 0, 0));
    saturate();
    for (int i = 0; i < 1400; i++)
      send(builder.raw(i % 4, 64));

    // Completions per core cycle while every packet is 64 bytes below the
    // threshold, so that each one fills exactly one header line.
    measure("packets", 1, 200, 1000, rate, beats);
    $display("FIGURE packets_per_cycle %0.4f", rate);
    check(rate >= RATE_GOAL, $sformatf("packets: %0.4f packets per cycle, below %0.3f", rate, RATE_GOAL));
    drain("packets");
  endtask

  task automatic test_lines();
    real rate;
    longint beats;
    int stalls;
    layout_t layout;
    for (int q = 0; q < 24; q++)
      table_write(q, make_entry(MODE_L4, 1, 0, 0, 32, 4, q + 1));
    saturate();
    for (int i = 0; i < 900; i++) begin
      layout = plain_layout(4, 6, board.random.range(2, 10));
      send(make_packet(board.random.range(0, 23), layout));
    end

    // Write handshakes per core cycle. A one-beat packet split after its
    // TCP header makes more than one line, so lines always wait.
    stalls = 0;
    fork
      begin
        measure("lines", 0, 200, 1000, rate, beats);
      end
      repeat (1000) begin
        @(posedge rx_clk);
        if (s_axis_tvalid && !s_axis_tready)
          stalls++;
      end
    join
    $display("FIGURE lines_per_cycle %0.4f", rate);
    check(rate >= RATE_GOAL, $sformatf("lines: %0.4f lines per cycle, below %0.3f", rate, RATE_GOAL));
    $display("lines: s_axis_tready held low in %0d of 1000 rx cycles", stalls);
    check(stalls > 0, "lines: the MAC was never held back, so the port was not the bound");
    drain("lines");
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int queues[$] = '{0, 1, 2, 3, 4, 5};
    int latencies[2] = '{8, 16};
    int held;
    int completed;
    int mac_stalls;
    int busy;
    int idle;
    real rate;
    longint beats;
    for (int q = 0; q < 6; q++)
      table_write(q, random_entry(q));
    table_write(8, make_entry(MODE_NONE, 0, 0, 0, 0, 0, 0));
    set_timeout(default_timeout);
    board.knobs.mac_gap_percent = 10;
    board.knobs.wr_ready_percent = 55;
    board.knobs.cpl_ready_percent = 50;
    board.knobs.desc_ready_percent = 60;
    board.knobs.hdr_ready_percent = 60;
    board.knobs.rsp_latency_high = 20;
    board.knobs.hdr_latency_high = 20;
    board.knobs.buffer_drop_percent = 4;
    board.knobs.header_drop_percent = 4;
    board.knobs.bready_percent = 50;
    send_mixed(140, queues);
    drain("back-pressure");

    // desc_req_ready is held low until every policy record waits on its
    // buffer request. Each round adds nine requests, so the request queue is
    // full once at every pointer position.
    board.knobs = new();
    for (int q = 8; q < 16; q++)
      table_write(q, make_entry(MODE_NONE, 0, 0, 0, 0, 0, 0));
    for (int round = 0; round < 8; round++) begin
      board.knobs.desc_ready_percent = 0;
      for (int n = 0; n < 9; n++)
        send(builder.raw(8 + (n + round) % 8, 64 + 16 * n));
      core_cycles(120);
      board.knobs.desc_ready_percent = 100;
      drain("held buffer requests", 600);
    end

    // Queue 13's completions wait behind its first header line, which stays
    // open until the timeout, so that its records hold the lowest 33 and
    // the packets after them take the high records. The write port then
    // stalls whenever it has just run dry, so the last line of a packet
    // that follows a gap waits while its completion could leave early.
    board.knobs = new();
    table_write(13, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
    set_timeout(3000);
    held = board.completions_of[13];
    send(make_packet(13, plain_layout(4, 6, 20)));
    for (int n = 0; n < 32; n++)
      send(builder.raw(13, board.random.range(1, 13)));
    while (board.mac_queue.size() > 0 || board.mac_beat != 0)
      core_cycles(1);
    core_cycles(60);
    board.knobs.mac_gap_percent = 30;
    board.knobs.wr_hold_percent = 60;
    board.knobs.wr_hold_cycles = 6;
    for (int n = 0; n < 40; n++)
      send(builder.raw(8 + n % 4, board.random.range(150, 700)));
    while (board.mac_queue.size() > 0 || board.mac_beat != 0)
      core_cycles(1);
    core_cycles(200);

    // one packet at a time from a MAC at half the core rate
    // Each packet has record 33 to itself, and at some lengths its last line
    // arrives in the cycle in which the only other unsent line is counted as
    // sent, so the stall after the dry port holds the last line alone. Every
    // length from 4 to 18 beats is sent, because which lengths line up
    // follows the stall pattern of the write port.
    rx_period = 2.0 * core_period;
    board.knobs.mac_gap_percent = 0;
    board.knobs.unaligned_buffers = 0;
    board.knobs.wr_hold_percent = 100;
    for (int n = 4; n <= 18; n++) begin
      completed = board.completions_of[8];
      send(builder.raw(8, 64 * n - board.random.range(0, 63)));
      for (int waited = 0; waited < 400 && board.completions_of[8] == completed; waited++)
        core_cycles(1);
    end
    rx_period = 1.28;
    check(board.completions_of[13] == held, "bench fault: queue 13 completed before its header line timed out");
    set_timeout(default_timeout);
    drain("stalls after a dry port");

    // Fixed response latencies with every ready high: one packet per cycle
    // must hold up to eight cycles.
    board.knobs = new();
    board.knobs.unaligned_buffers = 0;
    rx_period = 0.8;
    foreach (latencies[i]) begin
      board.knobs.rsp_latency_low = latencies[i];
      board.knobs.rsp_latency_high = latencies[i];
      for (int n = 0; n < 700; n++)
        send(builder.raw(8, 64));
      measure("response latency", 1, 100, 500, rate, beats);
      drain("response latency");
      $display("packets per cycle with %0d-cycle buffer responses: %0.3f", latencies[i], rate);
      if (latencies[i] <= 8)
        check(rate >= 0.995, $sformatf("one packet per cycle does not hold with %0d-cycle responses", latencies[i]));
    end

    // The write port is held for 500 cycles while long packets and split
    // packets stream from a MAC faster than the core. Stored lines then fill
    // the line buffer until its credit stops the FIFO reads and the MAC is
    // held back. After the release lines wait until the MAC has sent its
    // last beat, so the port must take a line in every one of those cycles.
    board.knobs = new();
    for (int q = 16; q < 20; q++)
      table_write(q, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
    board.knobs.wr_ready_percent = 0;
    for (int n = 0; n < 40; n++)
      send(board.random.chance(50) ? builder.raw(8 + n % 4, board.random.range(200, 1500))
                                   : make_packet(16 + n % 4, plain_layout(4, 6, board.random.range(100, 1400))));
    mac_stalls = 0;
    repeat (500) begin
      @(posedge core_clk);
      if (s_axis_tvalid && !s_axis_tready)
        mac_stalls++;
    end
    check(mac_stalls > 0, "bench fault: the held write port never held the MAC back");
    board.knobs.wr_ready_percent = 100;
    while (!wr_req_ready)
      @(posedge core_clk);
    busy = 0;
    idle = 0;
    while (board.mac_queue.size() > 0 || board.mac_beat != 0) begin
      if (wr_req_valid && wr_req_ready)
        busy++;
      else
        idle++;
      @(posedge core_clk);
    end
    $display("backpressure: %0d lines and %0d idle cycles on the write port from the release to the last MAC beat", busy, idle);
    check(idle == 0, $sformatf("backpressure: the write port was idle in %0d cycles while lines waited", idle));
    check(busy >= 100, "bench fault: the MAC ran dry too soon after the held port was released");
    drain("held write port");
    rx_period = 1.28;
  endtask

  // RESETS
  task automatic traffic_on(int queues[$], int count, int payload_high);
    send_mixed(count, queues, payload_high);
  endtask

  task automatic test_reset_rx();
    int set_a[$] = '{10, 11, 12, 13};
    int set_b[$] = '{20, 21, 22, 23};
    int accepted;
    for (int q = 10; q < 14; q++) begin
      table_write(q, random_entry(q % 5 + 1));
      table_write(q + 10, random_entry(q % 5 + 1));
    end
    set_timeout(default_timeout);
    board.strict = 0;
    for (int round = 0; round < 3; round++) begin
      board.knobs.mac_gap_percent = round == 1 ? 60 : 10;
      traffic_on(round % 2 == 0 ? set_a : set_b, 30, 1200);
      core_cycles(board.random.range(60, 200));
      if (round < 2)
        wait_mid_packet(3000);

      // the MAC restarts with a fresh packet in the first cycle after
      board.mac_queue = {};
      fork
        pulse_rx_reset();
        begin
          @(negedge rx_rst_n);
          traffic_on(round % 2 == 0 ? set_b : set_a, 12, 300);
        end
      join
      core_cycles(300);
      drain("rx reset");
      board.resolve_uncertain();
    end

    // Slow write requests keep short packets announced but unread, so their
    // records leave as flush beats while a packet is cut.
    for (int round = 0; round < 4; round++) begin
      board.knobs.mac_gap_percent = 0;
      board.knobs.wr_ready_percent = round % 2 == 0 ? 60 : 30;
      traffic_on(set_a, 24, round < 2 ? 500 : 100);
      core_cycles(board.random.range(100, 300));
      board.mac_queue = {};
      pulse_rx_reset();
      board.knobs.wr_ready_percent = 100;
      drain("rx reset with a backlog");
      board.resolve_uncertain();
    end

    // The write port is stopped until the line buffer holds the FIFO read
    // inside a long packet, with the records of the packets behind it
    // answered. The read resumes once the port runs, and the rx reset then
    // cuts the packet while those records leave as flush beats.
    table_write(16, make_entry(MODE_NONE, 0, 0, 0, 0, 0, 0));
    for (int step = 0; step < 3; step++) begin
      board.knobs.wr_ready_percent = 0;
      for (int i = 0; i < 8; i++)
        send(builder.raw(16, 1400));
      core_cycles(300);
      board.knobs.wr_ready_percent = 100;
      core_cycles(2 + 4 * step);
      board.mac_queue = {};
      pulse_rx_reset();

      // Packets cut by the reset are not awaited by the drain, and the line
      // buffer still holds up to 128 lines ahead of their completions.
      core_cycles(300);
      drain("rx reset in a read held by the write port");
      board.resolve_uncertain();
    end

    // reset stepped over the first reads of a two-beat header
    table_write(14, make_entry(MODE_FIXED, 0, 120, 0, 0, 0, 0));
    table_write(15, make_entry(MODE_L4, 0, 0, 200, 0, 0, 0));
    for (int step = 0; step < 16; step++) begin
      accepted = board.packets_accepted;
      if (step % 2 == 0)
        send(make_packet(14, plain_layout(4, 6, 400)));
      else
        send(make_packet(15, plain_layout(4, 6, 50)));
      while (board.packets_accepted == accepted)
        @(posedge rx_clk);
      #(0.9 + 0.37 * step);
      pulse_rx_reset();
      drain("rx reset in a header", 600);
      board.resolve_uncertain();
    end
    $display("reset_rx: %0d truncated, %0d vanished", board.truncated, board.vanished);
    check(board.truncated > 0, "reset_rx: no packet was truncated, so the truncated status went untested");
  endtask

  task automatic test_reset_core();
    logic [63:0] entry;
    logic [63:0] kept;
    logic [63:0] value_entry;
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    int queues[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int q = 0; q < 8; q++)
      table_write(q, random_entry(q % 6));
    kept = make_entry(MODE_L3, 1, 20, 0, 33, 99, 77);
    table_write(31, kept);
    set_timeout(default_timeout);
    for (int round = 0; round < 3; round++) begin
      board.knobs.rsp_latency_high = round == 2 ? 14 : 2;
      board.knobs.hdr_latency_high = round == 2 ? 14 : 2;
      traffic_on(queues, 40, 900);
      core_cycles(board.random.range(80, 200));
      if (round == 0)
        wait_mid_packet(3000);
      reg_write(REG_TABLE_INDEX, 32'd30);
      reg_write(REG_TABLE_DATA_LO, 32'h0000_0003);
      fork
        pulse_core_reset();
        begin
          // a table command and a status read while the core domain is in reset
          core_cycles(4);
          fork
            reg_write(REG_TABLE_CMD, 32'h1, 4'hF, 2);
            begin
              reg_expect(REG_STATUS, 32'h1, "STATUS during a core reset");
              reg_expect(REG_CNT_LINES, 32'h0, "CNT_LINES during a core reset");
            end
          join
        end
      join

      // table command in the first cfg cycle after the reset
      @(posedge cfg_clk);
      u_axil.write(12'(REG_TABLE_CMD), 32'h1, 4'hF, resp, aborted);
      check(resp == 2'b00 || resp == 2'b10, $sformatf("table command after a core reset answered %0d", resp));
      drain("core reset");
      check_counters($sformatf("after core reset %0d", round));

      // a core reset that meets a table command in flight
      entry = make_entry(MODE_L2, 0, round, 0, 0, 0, 0);
      reg_write(REG_TABLE_INDEX, 32'd30);
      reg_write(REG_TABLE_DATA_LO, entry[31:0]);
      reg_write(REG_TABLE_DATA_HI, entry[63:32]);
      fork
        begin
          @(posedge cfg_clk);
          u_axil.write(12'(REG_TABLE_CMD), 32'h1, 4'hF, resp, aborted);
        end
        begin
          cfg_cycles(round + 1);
          pulse_core_reset();
        end
      join
      check(!aborted && (resp == 2'b00 || resp == 2'b10),
            $sformatf("table command met by a core reset answered %0d", resp));
      core_cycles(4);
      if (resp == 2'b00) begin
        table_read(30, value_entry);
        check(value_entry == entry, $sformatf("queue 30 reads %h after an OKAY table write, expected %h", value_entry,
                                              entry));
      end
      $display("reset_core: table command met by a reset %0d cfg cycles after it answered %0d", round + 1, resp);
      drain("core reset after a table command");
    end
    table_read(31, entry);
    check(entry == kept, $sformatf("table entry of queue 31 is %h after core resets, expected %h", entry, kept));
  endtask

  task automatic test_reset_cfg();
    logic [63:0] entry;
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    int queues[$] = '{0, 1, 2, 3, 4, 5};
    for (int q = 0; q < 6; q++)
      table_write(q, random_entry(q));
    set_timeout(48);
    for (int round = 0; round < 2; round++) begin
      traffic_on(queues, 50, 600);
      core_cycles(150);
      reg_write(REG_TABLE_INDEX, 32'd7);
      reg_write(REG_TABLE_DATA_HI, 32'hABCD);

      // reset in the middle of a write, then a read in the first cycle after
      fork
        begin
          @(posedge cfg_clk);
          u_axil.write(12'(round == 0 ? REG_TABLE_DATA_LO : REG_TABLE_CMD), 32'h55, 4'hF, resp, aborted);
        end
        begin
          @(posedge cfg_clk);
          pulse_cfg_reset();
        end
      join
      u_axil.read(12'(REG_FLUSH_TIMEOUT), value, resp, aborted);
      check(value == 32'(TIMEOUT_DEFAULT) && resp == 0,
            $sformatf("FLUSH_TIMEOUT reads %0d (response %0d) in the first cycle after a cfg reset", value, resp));
      reg_expect(REG_TABLE_INDEX, 0, "TABLE_INDEX after a cfg reset");
      reg_expect(REG_TABLE_DATA_LO, 0, "TABLE_DATA_LO after a cfg reset");
      reg_expect(REG_TABLE_DATA_HI, 0, "TABLE_DATA_HI after a cfg reset");
      reg_expect(REG_ID, ID_VALUE, "ID after a cfg reset");
      drain("cfg reset");
      check_counters($sformatf("after cfg reset %0d", round));
      set_timeout(48);
    end

    // the table keeps its contents and still takes commands
    for (int q = 0; q < 6; q++) begin
      table_read(q, entry);
      check(entry == board.table_shadow[q], $sformatf("queue %0d entry %h after cfg resets, expected %h", q, entry,
                                                      board.table_shadow[q]));
    end
    table_write(9, make_entry(MODE_L2, 0, 0, 0, 0, 0, 0));
    table_read(9, entry);
    check(entry == make_entry(MODE_L2, 0, 0, 0, 0, 0, 0), "table write after cfg resets did not take");
    traffic_on(queues, 20, 300);
    drain("after cfg resets");
  endtask

  // All domains at once, then one domain at a time with the start swept
  // over the cycles in which a beat crosses from rx_clk to core_clk.
  task automatic reset_together();
    fork
      pulse_rx_reset();
      pulse_core_reset();
      pulse_cfg_reset();
    join
  endtask

  task automatic test_reset_all();
    int set_a[$] = '{0, 1, 2};
    int set_b[$] = '{3, 4, 5};
    int accepted;
    real delay;
    for (int q = 0; q < 6; q++)
      table_write(q, random_entry(q % 5 + 1));
    set_timeout(default_timeout);
    board.strict = 0;

    // random points in mixed traffic
    for (int round = 0; round < 3; round++) begin
      traffic_on(round % 2 == 0 ? set_a : set_b, 25, 800);
      core_cycles(board.random.range(20, 300));
      board.mac_queue = {};
      reset_together();
      set_timeout(default_timeout);
      traffic_on(round % 2 == 0 ? set_b : set_a, 6, 200);
      drain("reset together");
      board.resolve_uncertain();
    end

    // sweep
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 12; step++) begin
        accepted = board.packets_accepted;
        send(random_packet(step % 2 == 0 ? set_a[step % 3] : set_b[step % 3], 0, 150));
        while (board.packets_accepted == accepted)
          @(posedge rx_clk);
        delay = 0.47 * step + 0.13 * kind;
        #(delay);
        case (kind)
          0: reset_together();
          1: pulse_rx_reset();
          default: pulse_core_reset();
        endcase
        if (kind == 0)
          set_timeout(default_timeout);
        send(random_packet(step % 2 == 0 ? set_b[step % 3] : set_a[step % 3], 0, 150));
        drain("reset sweep", 600);
        board.resolve_uncertain();
      end
    end
    $display("reset_all: %0d truncated, %0d vanished", board.truncated, board.vanished);
  endtask

  // In scan_mode the rx domain's reset follows rx_rst_n with no
  // synchronizer. rx_rst_n falls after the last shift edge, so only the two
  // capture pulses see it. The bypass clears tready at the first pulse, and
  // a synchronizer would need three edges.
  task automatic check_scan_reset();
    check(s_axis_tready === 1'b1, "s_axis_tready low before scan_mode was set");

    // enter scan_mode
    scan_clock_on = 1;
    @(negedge scan_clk);
    scan_mode = 1'b1;
    repeat (2) @(negedge scan_clk);
    check(s_axis_tready === 1'b1, "s_axis_tready fell in scan_mode with rx_rst_n high");

    // shift
    scan_en = 1'b1;
    repeat (6) @(posedge scan_clk);

    // capture with rx_rst_n low
    @(negedge scan_clk);
    scan_clock_on = 0;
    rx_rst_n = 1'b0;
    #5.0;
    scan_en = 1'b0;
    #20.0;
    check(s_axis_tready === 1'b0, "s_axis_tready high after the capture pulses with rx_rst_n low in scan_mode");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [63:0] entry;
    logic [63:0] first_entry;
    logic [63:0] second_entry;
    layout_t layout;
    packet lone;
    int latency;
    logic [1:0] pair_resp[2];
    bit pair_early;
    u_axil.write_order = 3;
    board.knobs.bready_percent = 60;

    // reset values and plain registers
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_FLUSH_TIMEOUT, TIMEOUT_DEFAULT, "FLUSH_TIMEOUT at reset");
    reg_expect(REG_TABLE_INDEX, 0, "TABLE_INDEX at reset");
    reg_expect(REG_TABLE_DATA_LO, 0, "TABLE_DATA_LO at reset");
    reg_expect(REG_TABLE_DATA_HI, 0, "TABLE_DATA_HI at reset");
    reg_expect(REG_TABLE_CMD, 0, "TABLE_CMD");
    reg_expect(REG_STATUS, 0, "STATUS");
    reg_expect(REG_CNT_PACKETS, 0, "CNT_PACKETS at reset");
    reg_expect('h00C, 0, "unused address 00C");
    reg_expect('hFFC, 0, "unused address FFC");
    reg_write('h040, 32'hFFFF_FFFF);
    reg_expect('h040, 0, "unused address 040 after a write");
    reg_write(REG_FLUSH_TIMEOUT, 32'h1234_5678, 4'b0001);
    reg_expect(REG_FLUSH_TIMEOUT, 32'h0000_0178, "FLUSH_TIMEOUT after a one-byte write");
    reg_write(REG_FLUSH_TIMEOUT, 32'd3);
    reg_expect(REG_FLUSH_TIMEOUT, 32'd8, "FLUSH_TIMEOUT written 3");
    reg_write(REG_FLUSH_TIMEOUT, 32'hFFFF_0000);
    reg_expect(REG_FLUSH_TIMEOUT, 32'd8, "FLUSH_TIMEOUT written 0");
    reg_write(REG_FLUSH_TIMEOUT, 32'd9);
    reg_expect(REG_FLUSH_TIMEOUT, 32'd9, "FLUSH_TIMEOUT written 9");
    reg_write(REG_FLUSH_TIMEOUT, 32'h0000_0104);
    reg_write(REG_FLUSH_TIMEOUT, 32'h0000_0000, 4'b0010);
    reg_expect(REG_FLUSH_TIMEOUT, 32'd8, "FLUSH_TIMEOUT after its high byte was cleared");
    reg_expect(REG_ID + 3, ID_VALUE, "ID read with address bits 1:0 set");
    reg_write(REG_TABLE_INDEX, 32'hFFFF_FFFF);
    reg_expect(REG_TABLE_INDEX, 32'h1FF, "TABLE_INDEX written all ones");
    reg_write(REG_TABLE_DATA_LO, 32'hDEAD_BEEF);
    reg_expect(REG_TABLE_DATA_LO, 32'hDEAD_BEEF, "TABLE_DATA_LO");
    reg_write(REG_TABLE_DATA_HI, 32'h0123_4567);
    reg_write(REG_TABLE_DATA_HI, 32'hFF00_0000, 4'b1000);
    reg_expect(REG_TABLE_DATA_HI, 32'hFF23_4567, "TABLE_DATA_HI after a one-byte write");
    reg_write('h044, 32'h0BAD_F00D);
    reg_write(REG_ID, 32'h0BAD_F00D);
    reg_expect(REG_TABLE_DATA_HI, 32'hFF23_4567, "TABLE_DATA_HI after writes to other addresses");
    reg_expect(REG_TABLE_DATA_LO, 32'hDEAD_BEEF, "TABLE_DATA_LO after writes to other addresses");
    reg_expect(REG_TABLE_INDEX, 32'h1FF, "TABLE_INDEX after writes to other addresses");

    // a second write offered before the first one's response
    @(posedge cfg_clk);
    u_axil.write_pair(12'(REG_TABLE_INDEX), 32'd77, 12'(REG_TABLE_DATA_LO), 32'h1357_9BDF, pair_resp[0], pair_resp[1],
                      pair_early);
    check(!pair_early, "a second register write was taken before the first one's B transfer");
    check(pair_resp[0] == 0 && pair_resp[1] == 0, $sformatf("overlapped register writes answered %0d and %0d",
                                                            pair_resp[0], pair_resp[1]));
    reg_expect(REG_TABLE_INDEX, 32'd77, "TABLE_INDEX after overlapped writes");
    reg_expect(REG_TABLE_DATA_LO, 32'h1357_9BDF, "TABLE_DATA_LO after overlapped writes");

    // table commands, on both table macros
    first_entry = make_entry(MODE_FIXED, 1, 77, 90, 12, 300, 5) | (64'h1555 << 50);
    table_write(300, first_entry);
    table_write(44, make_entry(MODE_L2, 0, 0, 0, 0, 0, 0));
    table_read(300, entry);
    check(entry == first_entry, $sformatf("queue 300 reads %h, expected %h", entry, first_entry));
    reg_write(REG_TABLE_INDEX, 32'd300);
    reg_write(REG_TABLE_DATA_LO, 32'h0);
    reg_write(REG_TABLE_CMD, 32'h1, 4'b1110);
    table_read(300, entry);
    check(entry == first_entry, "TABLE_CMD acted without wstrb[0]");
    table_read(44, entry);
    check(entry == make_entry(MODE_L2, 0, 0, 0, 0, 0, 0), $sformatf("queue 44 reads %h", entry));

    // both command bits write, neither bit does nothing
    second_entry = make_entry(MODE_L3, 0, 3, 4, 5, 6, 7);
    reg_write(REG_TABLE_INDEX, 32'd44);
    reg_write(REG_TABLE_DATA_LO, second_entry[31:0]);
    reg_write(REG_TABLE_DATA_HI, second_entry[63:32]);
    reg_write(REG_TABLE_CMD, 32'h3);
    reg_write(REG_TABLE_DATA_LO, 32'h0);
    reg_write(REG_TABLE_CMD, 32'h0);
    table_read(44, entry);
    check(entry == second_entry, $sformatf("queue 44 reads %h after a command with both bits, expected %h", entry,
                                           second_entry));
    board.set_entry(44, second_entry);

    // table write and lookups of the same queue during traffic
    set_timeout(24);
    board.knobs.buffer_drop_percent = 6;
    board.knobs.header_drop_percent = 6;
    first_entry = make_entry(MODE_L3, 1, 0, 0, 40, 200, 9);
    second_entry = make_entry(MODE_L4, 1, 0, 0, 40, 200, 9);
    table_write(5, first_entry);
    table_write(6, make_entry(MODE_L4, 0, 0, 80, 0, 0, 0));
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 40; i++) begin
        layout = plain_layout(board.random.chance(70) ? 4 : 6, 6, board.random.range(0, 300));
        layout.tcp_options = 4 * board.random.range(0, 3);
        send(make_packet(i % 3 == 0 ? 6 : 5, layout));
      end
      core_cycles(board.random.range(30, 120));
      entry = round % 2 == 0 ? second_entry : first_entry;
      reg_write(REG_TABLE_INDEX, 32'd5);
      reg_write(REG_TABLE_DATA_LO, entry[31:0]);
      reg_write(REG_TABLE_DATA_HI, entry[63:32]);
      board.table_change_begin(5, entry);
      reg_write(REG_TABLE_CMD, 32'h1);
      board.table_change_end(5);
      reg_read(REG_CNT_COMPLETIONS, value);
      drain("table change");
      check_counters($sformatf("table change %0d", round));
    end

    // FLUSH_TIMEOUT at its floor and well above it
    board.knobs.buffer_drop_percent = 0;
    board.knobs.header_drop_percent = 0;
    table_write(7, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
    for (int i = 0; i < 2; i++) begin
      set_timeout(i == 0 ? 0 : 300);
      core_cycles(10);
      lone = make_packet(7, plain_layout(4, 17, 20));
      send(lone);
      drain("timeout");
      latency = int'(board.completion_cycle[7] - lone.first_cycle);
      $display("FLUSH_TIMEOUT %0d: completion %0d cycles after the first beat", cfg_flush_timeout, latency);
      if (i == 0)
        check(latency < 60, $sformatf("with the timeout at its floor a lone header took %0d cycles", latency));
      else
        check(latency >= 300 && latency < 380, $sformatf("a lone header took %0d cycles with a timeout of 300", latency));
    end
    check_counters("registers");
  endtask

  // PARSER
  task automatic parser_case(int queue, layout_t layout, int cut = 0);
    send(make_packet(queue, layout, cut));
  endtask

  task automatic test_parser();
    layout_t layouts[$];
    layout_t layout;
    int lengths[$];
    // every split mode, fixed offsets on either side of the window, and
    // thresholds on either side of the packet length
    table_write(0, make_entry(MODE_NONE, 1, 0, 0, 20, 100, 3));
    table_write(1, make_entry(MODE_L2, 1, 0, 0, 8, 70, 4));
    table_write(2, make_entry(MODE_L3, 0, 0, 0, 0, 0, 0));
    table_write(3, make_entry(MODE_L4, 1, 0, 0, 128, 0, 5));
    table_write(4, make_entry(MODE_INNER_L4, 1, 0, 0, 64, 64, 6));
    table_write(5, make_entry(MODE_FIXED, 0, 0, 0, 0, 0, 0));
    table_write(6, make_entry(MODE_FIXED, 0, 1, 0, 0, 0, 0));
    table_write(7, make_entry(MODE_FIXED, 1, 64, 0, 255, 16383, 7));
    table_write(8, make_entry(MODE_FIXED, 0, 200, 0, 0, 0, 0));
    table_write(9, make_entry(6, 0, 0, 0, 0, 0, 0));
    table_write(10, make_entry(7, 0, 0, 0, 0, 0, 0));
    table_write(11, make_entry(MODE_L4, 0, 0, 60, 0, 0, 0));
    table_write(12, make_entry(MODE_L4, 0, 0, 255, 0, 0, 0));
    table_write(13, make_entry(MODE_INNER_L4, 0, 0, 129, 0, 0, 0));
    table_write(14, make_entry(MODE_FIXED, 1, 127, 0, 100, 1, 8));
    table_write(15, make_entry(MODE_L3, 1, 0, 1, 1, 1, 9));
    set_timeout(default_timeout);

    // header stacks
    layout = plain_layout(4, 6, 100);
    layouts.push_back(layout);
    layout.tags = 1;
    layout.ip_options = 12;
    layout.tcp_options = 12;
    layouts.push_back(layout);
    layout = plain_layout(6, 17, 70);
    layout.tags = 2;
    layouts.push_back(layout);
    layout = plain_layout(4, 6, 40);
    layout.tags = 2;
    layout.third_tag = 1;
    layouts.push_back(layout);
    layout = plain_layout(4, 17, 90);
    layout.vxlan = 1;
    layout.inner_l3 = 4;
    layout.inner_l4 = 6;
    layouts.push_back(layout);
    layout.inner_tags = 1;
    layout.inner_l3 = 6;
    layouts.push_back(layout);
    layout.inner_tcp_options = 8;
    layouts.push_back(layout);
    layout = plain_layout(4, 17, 30);
    layout.vxlan = 1;
    layout.inner_l3 = 6;
    layout.inner_l4 = 17;
    layout.ip_options = 8;
    layouts.push_back(layout);
    layout = plain_layout(4, 6, 200);
    layout.tags = 2;
    layout.ip_options = 40;
    layout.tcp_options = 40;
    layouts.push_back(layout);
    layout = plain_layout(4, 0, 60);
    layouts.push_back(layout);
    layout = plain_layout(0, 0, 80);
    layouts.push_back(layout);
    layout = plain_layout(6, 0, 30);
    layouts.push_back(layout);
    layout = plain_layout(4, 17, 0);
    layouts.push_back(layout);
    layout = plain_layout(6, 6, 1000);
    layout.tcp_options = 40;
    layouts.push_back(layout);

    // fields outside the rules end the parse
    for (int corrupt = 1; corrupt <= 5; corrupt++) begin
      layout = plain_layout(corrupt == 3 ? 6 : 4, 6, 60);
      layout.corrupt = corrupt;
      layouts.push_back(layout);
    end
    layout = plain_layout(4, 17, 40);
    layout.vxlan = 1;
    layout.inner_l3 = 4;
    layout.inner_l4 = 6;
    layout.corrupt = 4;
    layouts.push_back(layout);

    for (int q = 0; q < 16; q++)
      foreach (layouts[i])
        parser_case(q, layouts[i]);

    // runts and cut headers
    lengths = '{1, 10, 13, 14, 15, 20, 33, 34, 40, 50, 53, 54, 59, 60, 61, 63, 64, 65};
    for (int q = 0; q < 16; q++)
      foreach (lengths[i])
        parser_case(q, plain_layout(4, 6, 100), lengths[i]);

    // Two inner tags, with the inner header start stepped over every
    // 4-byte position that the outer stack allows.
    for (int tags = 0; tags <= 2; tags += 2)
      for (int options = 0; options <= 40; options += 4) begin
        layout = plain_layout(4, 17, 20);
        layout.tags = tags;
        layout.ip_options = options;
        layout.vxlan = 1;
        layout.inner_tags = 2;
        layout.inner_l3 = options % 8 == 0 ? 4 : 6;
        layout.inner_l4 = options % 12 == 0 ? 17 : 6;
        parser_case(4, layout);
        parser_case(13, layout);
      end
    layout = plain_layout(6, 17, 20);
    layout.vxlan = 1;
    layout.inner_tags = 2;
    layout.inner_l3 = 4;
    layout.inner_l4 = 17;
    parser_case(4, layout);
    layout.tags = 1;
    parser_case(4, layout);

    // thresholds against the window
    lengths = '{127, 128, 129, 130};
    foreach (lengths[i]) begin
      parser_case(12, plain_layout(4, 17, 200), lengths[i]);
      parser_case(13, plain_layout(4, 17, 200), lengths[i]);
    end
    drain("parser cases", 4000);

    // drops of either kind over every mode
    board.knobs.buffer_drop_percent = 15;
    board.knobs.header_drop_percent = 15;
    for (int i = 0; i < 120; i++)
      send(random_packet(board.random.range(0, 15), 0, 300));
    drain("drops");
    check_counters("parser");

    for (int status = STATUS_SPLIT; status <= STATUS_DROP_HEADER; status++)
      check(board.count_status[status] > 0, $sformatf("parser: no completion with status %0d", status));
    check(board.count_beyond > 0, "parser: no header beyond the window");
    $display("parser: status counts %0d %0d %0d %0d %0d, %0d beyond the window", board.count_status[0],
             board.count_status[1], board.count_status[2], board.count_status[3], board.count_status[4], board.count_beyond);
  endtask

  // COMBINER
  task automatic test_combiner();
    layout_t layout;
    logic [63:0] ring_start;
    int header_bytes;
    int spanned;
    longint quiet_first;
    int streamed;
    int early;
    int lone;
    longint lone_first;
    packet quiet;
    table_write(40, make_entry(MODE_L4, 1, 0, 0, 100, 0, 40));
    set_timeout(256);

    // back-to-back headers of one queue share lines
    ring_start = board.ring[40];
    header_bytes = 0;
    for (int i = 0; i < 40; i++) begin
      layout = plain_layout(board.random.chance(70) ? 4 : 6, 6, board.random.range(0, 40));
      layout.tags = board.random.range(0, 2);
      layout.tcp_options = 4 * board.random.range(0, 8);
      if (layout.l3 == 4)
        layout.ip_options = 4 * board.random.range(0, 6);
      send(make_packet(40, layout));
    end
    drain("shared lines");
    spanned = int'(((board.ring[40] - 1) >> 6) - (ring_start >> 6) + 1);
    header_bytes = int'(board.ring[40] - ring_start);
    $display("combiner: 40 headers of %0d bytes in queue 40 spanned %0d lines and took %0d write requests", header_bytes,
             spanned, board.hdr_line_writes[40]);
    check(board.hdr_line_writes[40] == spanned, "combiner: back-to-back headers were not packed one write per line");

    // a quiet queue keeps its line open while another queue streams
    table_write(41, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
    table_write(42, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
    set_timeout(200);
    quiet = make_packet(41, plain_layout(4, 17, 10));
    send(quiet);
    for (int i = 0; i < 400; i++)
      send(make_packet(42, plain_layout(4, 6, board.random.range(0, 20))));
    for (int waited = 0; waited < 1500 && board.completions_of[41] == 0; waited++)
      core_cycles(1);
    quiet_first = board.completion_cycle[41] - quiet.first_cycle;
    streamed = board.completions_of[42];
    drain("quiet queue");
    $display("combiner: the quiet queue completed %0d cycles after its first beat, the streaming queue had %0d completions by then",
             quiet_first, streamed);
    check(board.completions_of[41] == 1, "combiner: the quiet queue did not complete");
    check(quiet_first >= 200 && quiet_first < 280,
          $sformatf("combiner: the quiet queue completed after %0d cycles with a timeout of 200", quiet_first));
    check(real'(streamed) >= 0.3 * real'(quiet_first - 40),
          $sformatf("combiner: only %0d completions of the streaming queue while the quiet one waited", streamed));

    // Eight queues with lone partial headers fill the eight open lines, and
    // four more queues must evict exactly four of them.
    set_timeout(600);
    for (int q = 50; q < 62; q++) begin
      table_write(q, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
      board.ring[q] = (board.ring[q] + 63) & ~64'd63;
    end
    for (int round = 0; round < 2; round++) begin
      early = board.count_completions;
      for (int q = 50 + 8 * round; q < 58 + 4 * round; q++)
        send(make_packet(q, plain_layout(4, 17, 10)));
      core_cycles(250);
      early = board.count_completions - early;
      $display("combiner: %0d lone headers of %0d open queues completed before the timeout", early, 8 + 4 * round);
      check(early == 4 * round, $sformatf("combiner: %0d lines were closed with %0d queues open, expected %0d", early,
                                          8 + 4 * round, 4 * round));
    end

    // eviction takes the lines opened earliest, queues 50 to 53
    for (int q = 50; q < 58; q++)
      check(board.completions_of[q] == (q < 54 ? 1 : 0),
            $sformatf("combiner: queue %0d had %0d completions before the timeout, so eviction missed the earliest line",
                      q, board.completions_of[q]));
    drain("eviction");

    // Non-IP packets split after L2, so their short headers fit in the open
    // last line of the TCP header before them and no line names them. They
    // must still complete after it, at the timeout.
    set_timeout(300);
    table_write(45, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
    table_write(46, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
    for (int round = 0; round < 2; round++) begin
      board.ring[45 + round] = ((board.ring[45 + round] + 63) & ~64'd63) + 64'd20;
      quiet = make_packet(45 + round, plain_layout(4, 6, 100 + 40 * round));
      send(quiet);
      for (int i = 0; i < 2; i++) begin
        core_cycles(20);
        send(make_packet(45 + round, plain_layout(0, 0, 70 + 60 * i)));
      end
    end
    core_cycles(150);
    check(board.completions_of[45] == 0 && board.completions_of[46] == 0,
          "combiner: a non-IP packet completed before the TCP packet ahead of it in its queue");
    drain("order within a queue");

    // The same order with the records filled up to the high ones. Completions
    // are held while whole-to-payload packets of four other queues take the
    // low records, so the TCP packet and the packets behind it land on
    // records 45 to 50 over the rounds.
    set_timeout(100);
    for (int q = 30; q < 34; q++)
      table_write(q, make_entry(MODE_NONE, 0, 0, 0, 0, 0, 0));
    table_write(34, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
    for (int round = 0; round < 3; round++) begin
      board.knobs.cpl_ready_percent = 0;
      for (int i = 0; i < 47 + round; i++)
        send(builder.raw(30 + i % 4, 64 + 8 * (i % 5)));
      while (board.mac_queue.size() > 0)
        core_cycles(1);
      core_cycles(30);
      board.ring[34] = ((board.ring[34] + 63) & ~64'd63) + 64'd20;
      send(make_packet(34, plain_layout(4, 6, 100)));
      for (int i = 0; i < 3; i++)
        send(make_packet(34, plain_layout(0, 0, 70 + 30 * i)));
      while (board.mac_queue.size() > 0 || board.mac_beat != 0)
        core_cycles(1);
      core_cycles(40);
      early = board.completions_of[34];
      board.knobs.cpl_ready_percent = 100;
      core_cycles(60);
      check(board.completions_of[34] == early,
            "combiner: a non-IP packet on a high record completed before the TCP packet ahead of it in its queue");
      drain("order within a queue on high records");
    end

    // Closed lines take turns on the way out. Eight lone headers hold the
    // open lines, and a ninth queue evicts the first of them and takes the
    // spare slot 8. Once the eight have timed out, one full line per cycle
    // streams from another queue through the lowest slots, and the ninth
    // line must still leave at its own timeout.
    set_timeout(100);
    rx_period = 0.8;
    for (int q = 64; q < 73; q++) begin
      table_write(q, make_entry(MODE_L4, 0, 0, 200, 0, 0, 0));
      board.ring[q] = (board.ring[q] + 63) & ~64'd63;
    end
    table_write(39, make_entry(MODE_L4, 0, 0, 200, 0, 0, 0));
    board.ring[39] = (board.ring[39] + 63) & ~64'd63;
    lone = board.packets_accepted;
    for (int q = 64; q < 72; q++)
      send(builder.raw(q, 24));
    while (board.packets_accepted < lone + 8)
      @(posedge rx_clk);
    core_cycles(50);
    send(builder.raw(72, 24));
    while (board.packets_accepted < lone + 9)
      @(posedge rx_clk);
    lone_first = board.now;

    // The stream starts once the eight have left, so that no backlog of
    // closed lines takes the slots in turn.
    core_cycles(70);
    for (int i = 0; i < 320; i++)
      send(builder.raw(39, 64));
    while (board.completions_of[72] == 0 && board.now < lone_first + 600)
      core_cycles(1);
    $display("combiner: the line in the spare slot completed %0d cycles after its first beat",
             board.completion_cycle[72] - lone_first);
    check(board.completions_of[72] > 0 && board.completion_cycle[72] - lone_first < 180,
          $sformatf("combiner: the line of queue 72 in the spare slot took %0d cycles with a timeout of 100 while queue 39 streamed",
                    board.completion_cycle[72] - lone_first));
    drain("closed lines in turn");
    rx_period = 1.28;

    // a header that waits for its space response holds its completion
    set_timeout(default_timeout);
    board.knobs.hdr_latency_low = 30;
    board.knobs.hdr_latency_high = 40;
    table_write(43, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
    table_write(44, make_entry(MODE_FIXED, 0, 100, 0, 0, 0, 0));
    for (int i = 0; i < 20; i++)
      send(make_packet(43 + i % 2, plain_layout(4, 6, board.random.range(100, 400))));
    drain("late header space");
  endtask

  // HEADER QUEUE
  // Packets of 1 to 64 bytes or of 128 bytes go whole to the header buffer
  // from a MAC at its full rate, and header space responses come 1 to 20
  // cycles late. None is a drop, so every packet must complete with status 1.
  task automatic test_header_room();
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int lost_before;
    board.knobs = new();
    rx_period = 1.28;
    table_write(90, make_entry(MODE_NONE, 0, 0, 129, 0, 0, 0));
    set_timeout(256);
    board.knobs.hdr_latency_high = 20;
    reg_read(REG_CNT_DROP_HEADER, drops_before);
    lost_before = board.seen_status[STATUS_DROP_HEADER];
    for (int i = 0; i < 1000; i++)
      send(builder.raw(90, board.random.chance(50) ? board.random.range(1, 64) : 128));
    drain("header room", 6000);
    reg_read(REG_CNT_DROP_HEADER, drops_after);
    $display("header_room: %0d of 1000 packets completed with status 4, CNT_DROP_HEADER moved by %0d",
             board.seen_status[STATUS_DROP_HEADER] - lost_before, drops_after - drops_before);
    check(board.seen_status[STATUS_DROP_HEADER] == lost_before,
          "header_room: a packet completed with status 4 although no header space response was a drop");
    check(drops_after == drops_before, "header_room: CNT_DROP_HEADER moved although no header space response was a drop");
    set_timeout(default_timeout);
  endtask

  // Completions per cycle over 180 completions from the 30th after the
  // release, with every header space response a fixed number of cycles
  // after its request and a header ring that is not line-aligned. One
  // packet per cycle is required up to the latency that +header_latency
  // gives, and the next latency is only printed.
  task automatic test_header_rate();
    real rate;
    longint start;
    longint limit;
    int released;
    int held;
    for (int latency = 1; latency <= header_latency + 1; latency++) begin
      board.knobs = new();
      rx_period = 1.28;
      table_write(91, make_entry(MODE_L4, 1, 0, 255, 64, 0, 91));
      set_timeout(default_timeout);
      board.ring[91] = ((board.ring[91] + 63) & ~64'd63) + 64'd20;
      board.knobs.hdr_latency_low = latency;
      board.knobs.hdr_latency_high = latency;

      // The write port is held until the FIFO is full and the MAC has been
      // held back for 150 rx cycles.
      board.knobs.wr_ready_percent = 0;
      for (int i = 0; i < 400; i++)
        send(builder.raw(91, 64));
      held = 0;
      for (int waited = 0; waited < 4000 && held < 150; waited++) begin
        @(posedge rx_clk);
        if (held > 0 || (s_axis_tvalid && !s_axis_tready))
          held++;
      end
      check(held == 150, "bench fault: header_rate: the held write port never filled the FIFO");

      board.knobs.wr_ready_percent = 100;
      released = board.count_completions;
      limit = board.now + 3000;
      while (board.count_completions < released + 30 && board.now < limit)
        @(posedge core_clk);
      start = board.completion_cycle[91];
      while (board.count_completions < released + 210 && board.now < limit)
        @(posedge core_clk);
      if (board.count_completions < released + 210)
        board.fail($sformatf("header_rate: only %0d completions in 3000 cycles after the release",
                             board.count_completions - released));
      if (board.mac_queue.size() == 0)
        board.fail("header_rate: the MAC ran dry inside the window");
      rate = ratio(180, board.completion_cycle[91] - start);
      $display("header_rate: %0d-cycle header space responses, %0.3f packets per cycle", latency, rate);
      if (latency <= header_latency)
        check(rate >= RATE_GOAL, $sformatf("header_rate: %0.3f packets per cycle with %0d-cycle header space responses, below %0.3f",
                                           rate, latency, RATE_GOAL));
      drain("header rate");
    end
  endtask

  // SHARED LINE STEERING TAG
  // A packet opens a header line, a table write changes its queue's entry,
  // and a packet with the new entry continues the line. Queue 77 opens the
  // line without a hint, and in queue 78 the opening packet's bytes in the
  // shared line lie past its stash length. Both lines wait for the timeout
  // side by side.
  task automatic test_shared_steer();
    packet first[2];
    packet second[2];
    logic [57:0] line[2];
    int done[2];
    int want_st[2];
    longint limit;
    board.knobs = new();
    rx_period = 1.28;
    want_st = '{'h22, 'h66};
    set_timeout(3000);
    table_write(77, make_entry(MODE_NONE, 0, 0, 255, 64, 0, 'h11));
    table_write(78, make_entry(MODE_NONE, 1, 0, 255, 5, 0, 'h55));
    for (int i = 0; i < 2; i++) begin
      board.ring[77 + i] = (board.ring[77 + i] + 63) & ~64'd63;
      done[i] = board.completions_of[77 + i];
    end
    first[0] = builder.raw(77, 20);
    first[1] = builder.raw(78, 70);
    send(first[0]);
    send(first[1]);

    // the new entries are written after the first header requests
    limit = board.now + 500;
    while ((first[0].hdr_grant < 0 || first[1].hdr_grant < 0) && board.now < limit)
      @(posedge core_clk);
    check(first[0].hdr_grant >= 0 && first[1].hdr_grant >= 0, "bench fault: shared_steer: no header space request");
    table_write(77, make_entry(MODE_NONE, 1, 0, 255, 64, 0, 'h22));
    table_write(78, make_entry(MODE_NONE, 1, 0, 255, 64, 0, 'h66));
    for (int i = 0; i < 2; i++) begin
      line[i] = board.ring[77 + i][63:6];
      second[i] = builder.raw(77 + i, 20);
      send(second[i]);
    end

    limit = board.now + 3500;
    while ((board.completions_of[77] < done[0] + 2 || board.completions_of[78] < done[1] + 2) && board.now < limit)
      @(posedge core_clk);
    for (int i = 0; i < 2; i++) begin
      check(board.completions_of[77 + i] == done[i] + 2, $sformatf("shared_steer: queue %0d did not complete", 77 + i));
      if (!board.hdr_line_count.exists(line[i])) begin
        board.fail($sformatf("shared_steer: shared line %h of queue %0d was not written", line[i], 77 + i));
        continue;
      end
      $display("shared_steer: queue %0d, shared line written %0d times, last with tph %0b st %02h", 77 + i,
               board.hdr_line_count[line[i]], board.hdr_line_hint[line[i]][8], board.hdr_line_hint[line[i]][7:0]);
      check(board.hdr_line_count[line[i]] == 1,
            $sformatf("shared_steer: line %h of queue %0d written %0d times while open", line[i], 77 + i,
                      board.hdr_line_count[line[i]]));
      check(board.hdr_line_hint[line[i]] == {1'b1, 8'(want_st[i])},
            $sformatf("shared_steer: line %h of queue %0d has tph %0b st %02h, expected tph 1 st %02h from the second packet",
                      line[i], 77 + i, board.hdr_line_hint[line[i]][8], board.hdr_line_hint[line[i]][7:0], want_st[i]));
    end
    set_timeout(default_timeout);
  endtask

  // BUFFER DROP AT AN RX RESET
  // Packets whose buffer response is a drop, each ended by an rx reset.
  // The first is whole in the FIFO and the second still arriving from the
  // MAC, each with its response held until 30 core cycles after the FIFO
  // has left reset. Neither has a beat read, so neither counts in
  // CNT_PACKETS. The sweep then answers at once and steps the reset over
  // the first reads of a long packet, where a beat may or may not have been
  // read. A packet whose buffer request was sent completes with status 3 and
  // counts in CNT_DROP_BUFFER, and one never looked up leaves no trace.
  task automatic test_reset_drop();
    logic [31:0] initial_count[3];
    logic [31:0] final_count[3];
    string where;
    packet p;
    int done;
    int requests;
    int status_before;
    int waited;
    int completed;
    longint limit;
    board.knobs = new();
    rx_period = 1.28;
    table_write(95, make_entry(MODE_L4, 0, 0, 0, 0, 0, 0));
    set_timeout(default_timeout);
    board.strict = 0;
    completed = 0;
    for (int step = 0; step < 14; step++) begin
      where = step == 0 ? "whole in the FIFO" : step == 1 ? "still arriving" : $sformatf("at sweep point %0d", step - 2);
      reg_read(REG_CNT_PACKETS, initial_count[0]);
      reg_read(REG_CNT_DROP_BUFFER, initial_count[1]);
      reg_read(REG_CNT_COMPLETIONS, initial_count[2]);
      done = board.completions_of[95];
      status_before = board.seen_status[STATUS_DROP_BUFFER];
      requests = board.next_grant_id;
      board.knobs.buffer_drop_percent = 100;
      board.knobs.buffer_responses_held = step < 2;
      p = make_packet(95, plain_layout(4, 6, step == 0 ? board.random.range(0, 100) : step == 1 ? 900 : 1346));
      send(p);

      // the reset point
      limit = board.now + 500;
      if (step == 0) begin
        while ((!p.whole || board.next_grant_id == requests) && board.now < limit)
          @(posedge core_clk);
        core_cycles(10);
      end
      else if (step == 1) begin
        while (board.next_grant_id == requests && board.now < limit)
          @(posedge core_clk);
        check(!p.whole, "bench fault: reset_drop: the packet was whole before its buffer request");
      end
      else begin
        while (board.mac_beat == 0 && board.now < limit)
          @(posedge rx_clk);
        #(1.1 * (step - 2));
      end
      if (step < 2)
        check(board.next_grant_id == requests + 1, "bench fault: reset_drop: no buffer request before the reset");
      pulse_rx_reset();

      waited = 0;
      while (!s_axis_tready && waited < 40) begin
        @(posedge rx_clk);
        waited++;
      end
      check(s_axis_tready, "reset_drop: s_axis_tready stayed low after the rx reset");
      core_cycles(30);
      board.knobs.buffer_responses_held = 0;
      limit = board.now + 300;
      while (board.completions_of[95] == done && board.now < limit)
        @(posedge core_clk);

      // Only buffer requests are granted here, since a drop sends no header
      // request.
      requests = board.next_grant_id - requests;
      reg_read(REG_CNT_PACKETS, final_count[0]);
      reg_read(REG_CNT_DROP_BUFFER, final_count[1]);
      reg_read(REG_CNT_COMPLETIONS, final_count[2]);
      $display("reset_drop: packet %s, %0d buffer requests, %0d completions with status 3, CNT_PACKETS +%0d, CNT_DROP_BUFFER +%0d, CNT_COMPLETIONS +%0d",
               where, requests, board.seen_status[STATUS_DROP_BUFFER] - status_before, final_count[0] - initial_count[0],
               final_count[1] - initial_count[1], final_count[2] - initial_count[2]);
      check(board.completions_of[95] - done == requests,
            $sformatf("reset_drop: packet %s had %0d completions after %0d buffer requests", where,
                      board.completions_of[95] - done, requests));
      check(board.seen_status[STATUS_DROP_BUFFER] - status_before == requests,
            $sformatf("reset_drop: packet %s did not complete with status 3", where));
      if (step < 2)
        check(board.completion_last[95][50] == 1'b0,
              $sformatf("reset_drop: packet %s, of which no beat was read, completed with bit 50 set", where));
      check(final_count[1] - initial_count[1] == 32'(requests),
            $sformatf("reset_drop: CNT_DROP_BUFFER moved by %0d for the packet %s", final_count[1] - initial_count[1], where));
      check(final_count[2] - initial_count[2] == 32'(requests),
            $sformatf("reset_drop: CNT_COMPLETIONS moved by %0d for the packet %s", final_count[2] - initial_count[2], where));
      if (step < 2 || requests == 0)
        check(final_count[0] == initial_count[0],
              $sformatf("reset_drop: CNT_PACKETS moved by %0d for the packet %s, of which no beat was read",
                        final_count[0] - initial_count[0], where));
      else
        check(final_count[0] - initial_count[0] <= 1,
              $sformatf("reset_drop: CNT_PACKETS moved by %0d for the packet %s", final_count[0] - initial_count[0], where));
      if (step >= 2)
        completed += requests;
      board.knobs.buffer_drop_percent = 0;
      drain("buffer drop at an rx reset", 600);
      board.resolve_uncertain();
    end
    $display("reset_drop: %0d of 12 sweep points completed", completed);
    check(completed > 0, "bench fault: reset_drop: no sweep point reached a buffer request");
  endtask

  // RUN
  // +test names one test, or one of the first group followed after a comma
  // by one of the second, which then runs in the same simulation. The first
  // name sets the seed and the clocks.
  initial begin
    real period;
    longint unsigned value;
    string first;
    string second;
    int comma;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("header_latency=%d", header_latency)) begin
    end
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    comma = test_name.len();
    for (int i = test_name.len() - 1; i >= 0; i--)
      if (test_name[i] == ",")
        comma = i;
    first = test_name.substr(0, comma - 1);
    second = comma < test_name.len() ? test_name.substr(comma + 1, test_name.len() - 1) : "";
    if (second == "" && first inside {"header_room", "header_rate", "shared_steer", "reset_drop"})
      second = first;
    board = new(longint'(seed) * 1000003 + longint'(first.len()) * 7919 + longint'(first[0]));
    builder = new(board.random);
    if (first inside {"beats", "packets", "lines"})
      rx_period = 0.8;
    rx_phase = 0.05 + 0.9 * real'(board.random.range(0, 1000)) / 1000.0 * rx_period;
    scan_clock_on = first != "workload";
    if (first inside {"reset_rx", "reset_all", "reset_drop"})
      board.strict = 0;
    fork
      run_core_clock();
      run_rx_clock();
      run_scan_clock();
    join_none

    first_reset();
    case (first)
      "workload": test_workload();
      "beats": test_beats();
      "packets": test_packets();
      "lines": test_lines();
      "backpressure": test_backpressure();
      "reset_rx": test_reset_rx();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_all": test_reset_all();
      "registers": test_registers();
      "parser": test_parser();
      "combiner": test_combiner();
      default:
        if (second != first)
          board.fail($sformatf("unknown test %s", first));
    endcase

    // The second group's tests are short directed cases. Every task is
    // inlined into this block, so each test is named in one case only.
    if (second != "") begin
      if (second != first)
        drain($sformatf("end of %s", first));
      case (second)
        "header_room": test_header_room();
        "header_rate": test_header_rate();
        "shared_steer": test_shared_steer();
        "reset_drop": test_reset_drop();
        default: board.fail($sformatf("unknown test %s", second));
      endcase
    end

    drain("end of run");
    board.final_check();
    if (first == "reset_all" && second == "")
      check_scan_reset();
    $display("%s: %0d packets sent, %0d completions since the last core reset, %0d core cycles", test_name,
             board.packets_accepted, board.count_completions, core_cycle);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, board.errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #60us;
    $display("BENCH FAIL watchdog: %s still running at %0t", test_name, $realtime);
    $finish;
  end

endmodule
