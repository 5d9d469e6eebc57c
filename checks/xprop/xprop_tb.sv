`timescale 1ps/1fs

module xprop_tb;

  // CLOCKS
  // cfg_clk is made from core_clk so that its edges fall on every second
  // core edge, as the PLL delivers them.
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #640.0 rx_clk = !rx_clk;
  always #470.588 core_clk = !core_clk;

  always @(posedge core_clk) cfg_clk <= !cfg_clk;

  // PORTS
  logic         rx_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic [22:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         wr_req_valid;
  logic         wr_req_ready = 1'b1;
  logic [63:6]  wr_req_addr;
  logic [511:0] wr_req_data;
  logic [63:0]  wr_req_be;
  logic         wr_req_tph;
  logic [7:0]   wr_req_st;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [127:0] cpl_data;
  logic         desc_req_valid;
  logic         desc_req_ready = 1'b1;
  logic [8:0]   desc_req_queue;
  logic         desc_rsp_valid = 1'b0;
  logic         desc_rsp_ready;
  logic [63:0]  desc_rsp_addr = '0;
  logic [15:0]  desc_rsp_tag = '0;
  logic         desc_rsp_drop = 1'b0;
  logic         desc_hdr_req_valid;
  logic         desc_hdr_req_ready = 1'b1;
  logic [8:0]   desc_hdr_req_queue;
  logic [13:0]  desc_hdr_req_len;
  logic         desc_hdr_rsp_valid = 1'b0;
  logic         desc_hdr_rsp_ready;
  logic [63:0]  desc_hdr_rsp_addr = '0;
  logic         desc_hdr_rsp_drop = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [15:0]  scan_out;

  kithara_hse dut (
    .rx_clk, .rx_rst_n, .s_axis_tdata, .s_axis_tkeep, .s_axis_tuser, .s_axis_tlast, .s_axis_tvalid, .s_axis_tready,
    .core_clk, .core_rst_n,
    .wr_req_valid, .wr_req_ready, .wr_req_addr, .wr_req_data, .wr_req_be, .wr_req_tph, .wr_req_st,
    .cpl_valid, .cpl_ready, .cpl_data,
    .desc_req_valid, .desc_req_ready, .desc_req_queue,
    .desc_rsp_valid, .desc_rsp_ready, .desc_rsp_addr, .desc_rsp_tag, .desc_rsp_drop,
    .desc_hdr_req_valid, .desc_hdr_req_ready, .desc_hdr_req_queue, .desc_hdr_req_len,
    .desc_hdr_rsp_valid, .desc_hdr_rsp_ready, .desc_hdr_rsp_addr, .desc_hdr_rsp_drop,
    .cfg_clk, .cfg_rst_n,
    .s_axil_awvalid, .s_axil_awready, .s_axil_awaddr, .s_axil_wvalid, .s_axil_wready, .s_axil_wdata, .s_axil_wstrb,
    .s_axil_bvalid, .s_axil_bready, .s_axil_bresp, .s_axil_arvalid, .s_axil_arready, .s_axil_araddr,
    .s_axil_rvalid, .s_axil_rready, .s_axil_rdata, .s_axil_rresp,
    .scan_clk (1'b0), .scan_en (1'b0), .scan_mode (1'b0), .scan_in (16'd0), .scan_out
  );

  // CONTROL OUTPUTS
  // Each is sampled on the falling edge of its own clock from the point
  // where the domain reset has acted.
  logic rx_checked = 1'b0;
  logic core_checked = 1'b0;
  logic cfg_checked = 1'b0;
  int   unknowns = 0;
  int   samples = 0;

  task automatic judge(input string name, input logic [1:0] value, input int width);
    samples++;
    if ($isunknown(value[0]) || (width > 1 && $isunknown(value[1]))) begin
      if (unknowns < 40)
        $display("UNKNOWN %0.3f %s = %b", $realtime, name, value);
      unknowns++;
    end
  endtask

  always @(negedge rx_clk) begin
    if (rx_checked)
      judge("s_axis_tready", s_axis_tready, 1);
  end

  always @(negedge core_clk) begin
    if (core_checked) begin
      judge("wr_req_valid", wr_req_valid, 1);
      judge("cpl_valid", cpl_valid, 1);
      judge("desc_req_valid", desc_req_valid, 1);
      judge("desc_rsp_ready", desc_rsp_ready, 1);
      judge("desc_hdr_req_valid", desc_hdr_req_valid, 1);
      judge("desc_hdr_rsp_ready", desc_hdr_rsp_ready, 1);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checked) begin
      judge("s_axil_awready", s_axil_awready, 1);
      judge("s_axil_wready", s_axil_wready, 1);
      judge("s_axil_bvalid", s_axil_bvalid, 1);
      judge("s_axil_bresp", s_axil_bresp, 2);
      judge("s_axil_arready", s_axil_arready, 1);
      judge("s_axil_rvalid", s_axil_rvalid, 1);
      judge("s_axil_rresp", s_axil_rresp, 2);
    end
  end

  // DESCRIPTOR SOURCE
  // Every buffer and header space request is answered in the next cycle.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_rsp_valid <= 1'b0;
      desc_hdr_rsp_valid <= 1'b0;
    end else begin
      if (desc_req_valid && desc_req_ready) begin
        desc_rsp_valid <= 1'b1;
        desc_rsp_addr <= desc_rsp_addr + 64'h1000;
        desc_rsp_tag <= desc_rsp_tag + 16'd1;
      end else if (desc_rsp_ready) begin
        desc_rsp_valid <= 1'b0;
      end
      if (desc_hdr_req_valid && desc_hdr_req_ready) begin
        desc_hdr_rsp_valid <= 1'b1;
        desc_hdr_rsp_addr <= desc_hdr_rsp_addr + 64'h40;
      end else if (desc_hdr_rsp_ready) begin
        desc_hdr_rsp_valid <= 1'b0;
      end
    end
  end

  // STIMULUS
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    fork
      begin
        do @(posedge cfg_clk); while (!s_axil_awready);
        @(negedge cfg_clk) s_axil_awvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (!s_axil_wready);
        @(negedge cfg_clk) s_axil_wvalid = 1'b0;
      end
    join
    repeat (40) @(posedge cfg_clk);
  endtask

  task automatic axil_read(input logic [11:0] address);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do @(posedge cfg_clk); while (!s_axil_arready);
    @(negedge cfg_clk) s_axil_arvalid = 1'b0;
    repeat (8) @(posedge cfg_clk);
  endtask

  task automatic send_packet(input int length, input logic [8:0] queue, input int seed);
    int beats;
    beats = (length + 63) / 64;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge rx_clk);
      s_axis_tvalid = 1'b1;
      for (int i = 0; i < 16; i++)
        s_axis_tdata[32*i +: 32] = 32'(seed * 7919 + beat * 131 + i);
      s_axis_tuser = {14'(length), queue};
      s_axis_tlast = beat == beats - 1;
      if (beat == beats - 1 && length % 64 != 0)
        s_axis_tkeep = (64'd1 << (length % 64)) - 64'd1;
      else
        s_axis_tkeep = '1;
      do @(posedge rx_clk); while (!s_axis_tready);
    end
    @(negedge rx_clk) s_axis_tvalid = 1'b0;
  endtask

  initial begin
    // Every reset is held for twice its minimum length
    repeat (32) @(posedge rx_clk);
    rx_checked = 1'b1;
    core_checked = 1'b1;
    cfg_checked = 1'b1;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (50) @(posedge core_clk);

    // Policy entry of queue 5: split at L4, threshold 0, stash 64 and 128
    axil_write(12'h010, 32'd5);
    axil_write(12'h014, 32'h0400_0003);
    axil_write(12'h018, 32'h0000_0008);
    axil_write(12'h01C, 32'd1);
    // Queue 17 whole-packet entry, since the table holds no defined value
    // until it is written
    axil_write(12'h010, 32'd17);
    axil_write(12'h014, 32'h0004_1000);
    axil_write(12'h018, 32'h0000_0000);
    axil_write(12'h01C, 32'd1);
    axil_read(12'h000);
    axil_read(12'h01C);

    send_packet(60, 9'd5, 1);
    send_packet(300, 9'd5, 2);
    send_packet(64, 9'd17, 3);
    send_packet(1500, 9'd5, 4);
    repeat (400) @(posedge core_clk);

    axil_read(12'h020);
    axil_read(12'h02C);

    $display("XPROP samples %0d unknown %0d", samples, unknowns);
    if (unknowns == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  initial begin
    #2000000.0;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
