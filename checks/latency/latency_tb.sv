// Latency harness from the first FIFO read of a split packet to its first payload write request.
`timescale 1ns/1ps

module latency_tb;
  import kithara_tb_pkg::*;
  import kithara_tb_board::*;

  // CLOCKS AND RESETS
  // rx_clk runs far faster than core_clk, so that a packet's beats are in
  // the FIFO before the core side reaches them.
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  longint core_cycle = 0;

  always #0.125 rx_clk = ~rx_clk;

  initial begin
    longint edges;
    edges = 0;
    forever begin
      #(real'(edges + 1) * 0.941176 / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
      edges++;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(negedge core_clk)
    if (board != null)
      board.now = core_cycle;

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
  logic [15:0]  scan_out;

  kithara_hse dut (
    .rx_clk (rx_clk), .rx_rst_n (rx_rst_n), .core_clk (core_clk), .core_rst_n (core_rst_n),
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .s_axis_tdata (s_axis_tdata), .s_axis_tkeep (s_axis_tkeep), .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast), .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (s_axis_tready),
    .wr_req_valid (wr_req_valid), .wr_req_ready (wr_req_ready), .wr_req_addr (wr_req_addr),
    .wr_req_data (wr_req_data), .wr_req_be (wr_req_be), .wr_req_tph (wr_req_tph), .wr_req_st (wr_req_st),
    .cpl_valid (cpl_valid), .cpl_ready (cpl_ready), .cpl_data (cpl_data),
    .desc_req_valid (desc_req_valid), .desc_req_ready (desc_req_ready), .desc_req_queue (desc_req_queue),
    .desc_rsp_valid (desc_rsp_valid), .desc_rsp_ready (desc_rsp_ready), .desc_rsp_addr (desc_rsp_addr),
    .desc_rsp_tag (desc_rsp_tag), .desc_rsp_drop (desc_rsp_drop),
    .desc_hdr_req_valid (desc_hdr_req_valid), .desc_hdr_req_ready (desc_hdr_req_ready),
    .desc_hdr_req_queue (desc_hdr_req_queue), .desc_hdr_req_len (desc_hdr_req_len),
    .desc_hdr_rsp_valid (desc_hdr_rsp_valid), .desc_hdr_rsp_ready (desc_hdr_rsp_ready),
    .desc_hdr_rsp_addr (desc_hdr_rsp_addr), .desc_hdr_rsp_drop (desc_hdr_rsp_drop),
    .s_axil_awaddr (s_axil_awaddr), .s_axil_awvalid (s_axil_awvalid), .s_axil_awready (s_axil_awready),
    .s_axil_wdata (s_axil_wdata), .s_axil_wstrb (s_axil_wstrb), .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready), .s_axil_bresp (s_axil_bresp), .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready), .s_axil_araddr (s_axil_araddr), .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready), .s_axil_rdata (s_axil_rdata), .s_axil_rresp (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid), .s_axil_rready (s_axil_rready),
    .scan_clk (1'b0), .scan_en (1'b0), .scan_mode (1'b0), .scan_in (16'h0), .scan_out (scan_out)
  );

  // BENCH COMPONENTS
  mac_driver u_mac (
    .clk (rx_clk), .rst_n (rx_rst_n), .tdata (s_axis_tdata), .tkeep (s_axis_tkeep), .tuser (s_axis_tuser),
    .tlast (s_axis_tlast), .tvalid (s_axis_tvalid), .tready (s_axis_tready)
  );

  desc_source u_desc (
    .clk (core_clk), .rst_n (core_rst_n), .cycle (core_cycle),
    .desc_req_valid (desc_req_valid), .desc_req_ready (desc_req_ready), .desc_req_queue (desc_req_queue),
    .desc_rsp_valid (desc_rsp_valid), .desc_rsp_ready (desc_rsp_ready), .desc_rsp_addr (desc_rsp_addr),
    .desc_rsp_tag (desc_rsp_tag), .desc_rsp_drop (desc_rsp_drop),
    .desc_hdr_req_valid (desc_hdr_req_valid), .desc_hdr_req_ready (desc_hdr_req_ready),
    .desc_hdr_req_queue (desc_hdr_req_queue), .desc_hdr_req_len (desc_hdr_req_len),
    .desc_hdr_rsp_valid (desc_hdr_rsp_valid), .desc_hdr_rsp_ready (desc_hdr_rsp_ready),
    .desc_hdr_rsp_addr (desc_hdr_rsp_addr), .desc_hdr_rsp_drop (desc_hdr_rsp_drop)
  );

  host_memory u_host (
    .clk (core_clk), .wr_req_valid (wr_req_valid), .wr_req_ready (wr_req_ready), .wr_req_addr (wr_req_addr),
    .wr_req_data (wr_req_data), .wr_req_be (wr_req_be), .wr_req_tph (wr_req_tph), .wr_req_st (wr_req_st)
  );

  cpl_checker u_cpl (.clk (core_clk), .cpl_valid (cpl_valid), .cpl_ready (cpl_ready), .cpl_data (cpl_data));

  axil_master u_axil (
    .clk (cfg_clk), .rst_n (cfg_rst_n), .awaddr (s_axil_awaddr), .awvalid (s_axil_awvalid),
    .awready (s_axil_awready), .wdata (s_axil_wdata), .wstrb (s_axil_wstrb), .wvalid (s_axil_wvalid),
    .wready (s_axil_wready), .bresp (s_axil_bresp), .bvalid (s_axil_bvalid), .bready (s_axil_bready),
    .araddr (s_axil_araddr), .arvalid (s_axil_arvalid), .arready (s_axil_arready), .rdata (s_axil_rdata),
    .rresp (s_axil_rresp), .rvalid (s_axil_rvalid), .rready (s_axil_rready)
  );

  // PROBES
  // Cycle 0 is the core cycle in which the FIFO read of the packet's first
  // beat is issued (start_taken), and the end is the first cycle with
  // wr_req_valid high on a line of its payload buffer.
  longint read_cycle = -1;
  longint write_cycle = -1;
  logic [63:0] buffer_low = '0;

  always @(posedge core_clk) begin
    if (dut.start_taken && read_cycle < 0)
      read_cycle = core_cycle;
    if (wr_req_valid && write_cycle < 0 && read_cycle >= 0 && {wr_req_addr, 6'd0} >= buffer_low
        && {wr_req_addr, 6'd0} < buffer_low + (64'd1 << PAY_SHIFT))
      write_cycle = core_cycle;
  end

  // REGISTER WRITE
  task automatic reg_write(int addr, logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    @(posedge cfg_clk);
    u_axil.write(12'(addr), data, 4'hF, resp, aborted);
    if (resp != 0 || aborted)
      board.fail($sformatf("register write to %03h failed", addr));
  endtask

  // RUN
  byte unsigned image[0:16383];
  int limit = 15;
  int worst = 0;

  initial begin
    int points;
    int at;
    int queue;
    int length;
    logic [63:0] entry;
    packet p;
    if ($value$plusargs("limit=%d", limit)) begin
    end
    $readmemh("build/bench/latency/points.memh", image);
    board = new(7);
    board.knobs.unaligned_buffers = 0;
    board.knobs.aligned_rings = 1;
    board.place_rings();

    repeat (40) @(posedge core_clk);
    rx_rst_n <= #(HOLD) 1'b1;
    core_rst_n <= #(HOLD) 1'b1;
    cfg_rst_n <= #(HOLD) 1'b1;
    repeat (30) @(posedge core_clk);

    // one packet at a time, each alone in the block
    points = int'(image[0]);
    at = 16;
    for (int point = 0; point < points; point++) begin
      queue = int'(image[at]) << 8 | int'(image[at + 1]);
      length = int'(image[at + 2]) << 8 | int'(image[at + 3]);
      for (int i = 0; i < 8; i++)
        entry[8 * i +: 8] = image[at + 4 + i];
      at += 16;
      reg_write(REG_TABLE_INDEX, 32'(queue));
      reg_write(REG_TABLE_DATA_LO, entry[31:0]);
      reg_write(REG_TABLE_DATA_HI, entry[63:32]);
      reg_write(REG_TABLE_CMD, 32'h1);
      board.set_entry(queue, entry);

      p = new();
      p.queue = queue;
      p.length = length;
      p.data = new[length];
      foreach (p.data[i])
        p.data[i] = image[at + i];
      at += length;
      p.parse();

      read_cycle = -1;
      write_cycle = -1;
      buffer_low = PAY_BASE + (64'(board.next_buffer_index) << PAY_SHIFT)
                   + (64'(board.buffer_scramble(board.next_buffer_index)) << 36);
      board.mac_queue.push_back(p);
      for (int waited = 0; waited < 400 && board.completions_of[queue] == 0; waited++)
        @(posedge core_clk);
      repeat (20) @(posedge core_clk);
      if (board.completions_of[queue] == 0 || write_cycle < 0)
        board.fail($sformatf("queue %0d: no payload write or no completion", queue));
      $display("LATENCY split %0d (payload from beat %0d): %0d core cycles from the first FIFO read to the first payload write request",
               p.split_point(entry), p.split_point(entry) / 64, write_cycle - read_cycle);
      if (write_cycle - read_cycle > worst)
        worst = int'(write_cycle - read_cycle);
    end

    board.final_check();
    if (worst > limit)
      board.fail($sformatf("worst latency %0d cycles is above the limit of %0d", worst, limit));
    $display("LATENCY worst %0d cycles, limit %0d", worst, limit);
    if (board.errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #20us;
    $display("LATENCY FAIL watchdog");
    $finish;
  end

endmodule
