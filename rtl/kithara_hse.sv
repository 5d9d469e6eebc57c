// Receive header-split and stash engine for one 400G MAC port.
module kithara_hse
  import hse_pkg::*;
(
  // MAC stream
  input  logic                rx_clk,
  input  logic                rx_rst_n,
  input  logic [DATA_W-1:0]   s_axis_tdata,
  input  logic [KEEP_W-1:0]   s_axis_tkeep,
  input  logic [22:0]         s_axis_tuser,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  // core clock and reset
  input  logic                core_clk,
  input  logic                core_rst_n,

  // write requests
  output logic                wr_req_valid,
  input  logic                wr_req_ready,
  output logic [63:6]         wr_req_addr,
  output logic [DATA_W-1:0]   wr_req_data,
  output logic [KEEP_W-1:0]   wr_req_be,
  output logic                wr_req_tph,
  output logic [7:0]          wr_req_st,

  // completions
  output logic                cpl_valid,
  input  logic                cpl_ready,
  output logic [127:0]        cpl_data,

  // buffer request and response
  output logic                desc_req_valid,
  input  logic                desc_req_ready,
  output logic [QUEUE_W-1:0]  desc_req_queue,
  input  logic                desc_rsp_valid,
  output logic                desc_rsp_ready,
  input  logic [63:0]         desc_rsp_addr,
  input  logic [15:0]         desc_rsp_tag,
  input  logic                desc_rsp_drop,

  // header space request and response
  output logic                desc_hdr_req_valid,
  input  logic                desc_hdr_req_ready,
  output logic [QUEUE_W-1:0]  desc_hdr_req_queue,
  output logic [LEN_W-1:0]    desc_hdr_req_len,
  input  logic                desc_hdr_rsp_valid,
  output logic                desc_hdr_rsp_ready,
  input  logic [63:0]         desc_hdr_rsp_addr,
  input  logic                desc_hdr_rsp_drop,

  // AXI4-Lite
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  output logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  input  logic [11:0]         s_axil_araddr,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,

  // test
  input  logic                scan_clk,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // CLOCKS
  logic rx_tree_clk;
  logic core_tree_clk;
  logic cfg_tree_clk;

  occ_rx u_occ_rx (
    .func_clk   (rx_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .domain_clk (rx_tree_clk)
  );

  occ_core u_occ_core (
    .func_clk   (core_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .domain_clk (core_tree_clk)
  );

  cfg_clock_ctrl u_cfg_clock_ctrl (
    .func_clk   (cfg_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .domain_clk (cfg_tree_clk)
  );

  // RESETS
  // Every unit takes its own copy of its domain's reset, one register after
  // the synchronizer. Port flops clear on rst_next as well, so each valid and
  // ready output is low in every cycle in which its unit is in reset.
  localparam int RX_INGRESS = 0;
  localparam int RX_FIFO = 1;
  localparam int RX_UNITS = 2;

  localparam int CORE_FIFO = 0;
  localparam int CORE_BEAT_PIPE = 1;
  localparam int CORE_POLICY = 2;
  localparam int CORE_REALIGNER = 3;
  localparam int CORE_COMBINER = 4;
  localparam int CORE_LINE_BUFFER = 5;
  localparam int CORE_TRACKER = 6;             // records 0 to 31
  localparam int CORE_TRACKER_UPPER = 7;       // records 32 to 63
  localparam int CORE_REGISTERS = 8;
  localparam int CORE_UNITS = 9;

  logic                  rx_rst_next;
  logic [RX_UNITS-1:0]   rx_rst;
  logic                  core_rst_next;
  logic [CORE_UNITS-1:0] core_rst;
  logic                  cfg_rst_next;
  logic                  cfg_rst;

  reset_sync #(
    .COPIES (RX_UNITS)
  ) u_rx_reset (
    .clk       (rx_tree_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_next  (rx_rst_next),
    .rst       (rx_rst)
  );

  reset_sync #(
    .COPIES (CORE_UNITS)
  ) u_core_reset (
    .clk       (core_tree_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_next  (core_rst_next),
    .rst       (core_rst)
  );

  reset_sync #(
    .COPIES (1)
  ) u_cfg_reset (
    .clk       (cfg_tree_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_next  (cfg_rst_next),
    .rst       (cfg_rst)
  );

  // SCAN
  // Chains are stitched after synthesis, so the ports stay open here.
  assign scan_out = '0;

  // INGRESS AND FIFO
  logic              push;
  logic [DATA_W-1:0] push_data;
  logic [SIDE_W-1:0] push_side;
  logic              fifo_full;
  logic              fifo_reset_rx;
  logic              fifo_reset_rx_next;
  logic              fifo_in_reset;

  logic               ahead_valid;
  logic [QUEUE_W-1:0] ahead_queue;
  logic [LEN_W-1:0]   ahead_len;
  logic               ahead_take;
  logic               start_allow;
  logic               start_taken;
  logic               flush_beat;

  logic              rd_valid;
  logic              rd_first;
  logic              rd_last;
  logic [5:0]        rd_nbytes;
  logic [DATA_W-1:0] rd_data;
  logic              rd_abort;

  logic line_credit;
  logic hdr_credit;
  logic cpl_credit;

  rx_ingress u_rx_ingress (
    .clk                (rx_tree_clk),
    .rst                (rx_rst[RX_INGRESS]),
    .rst_next           (rx_rst_next),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .push               (push),
    .push_data          (push_data),
    .push_side          (push_side),
    .full               (fifo_full),
    .fifo_reset_rx      (fifo_reset_rx),
    .fifo_reset_rx_next (fifo_reset_rx_next)
  );

  // Beats from the fourth on are read against the line buffer's credit,
  // which is already a register in the line buffer.
  rx_fifo u_rx_fifo (
    .scan_en            (scan_en),
    .rx_clk             (rx_tree_clk),
    .rx_rst             (rx_rst[RX_FIFO]),
    .rx_rst_next        (rx_rst_next),
    .push               (push),
    .push_data          (push_data),
    .push_side          (push_side),
    .full               (fifo_full),
    .fifo_reset_rx      (fifo_reset_rx),
    .fifo_reset_rx_next (fifo_reset_rx_next),
    .core_clk           (core_tree_clk),
    .core_rst           (core_rst[CORE_FIFO]),
    .fifo_in_reset      (fifo_in_reset),
    .ahead_valid        (ahead_valid),
    .ahead_queue        (ahead_queue),
    .ahead_len          (ahead_len),
    .ahead_take         (ahead_take),
    .start_allow        (start_allow),
    .start_taken        (start_taken),
    .beat_allow         (line_credit),
    .rd_valid           (rd_valid),
    .rd_first           (rd_first),
    .rd_last            (rd_last),
    .rd_nbytes          (rd_nbytes),
    .rd_data            (rd_data),
    .rd_abort           (rd_abort)
  );

  // BEAT PIPE
  logic [9:1]             tap_valid;
  logic [9:1]             tap_first;
  logic [9:1]             tap_last;
  logic [9:1]             tap_abort;
  logic [9:1][5:0]        tap_nbytes;
  logic [9:1][1:0]        tap_index;
  logic [9:1][DATA_W-1:0] tap_data;

  beat_pipe u_beat_pipe (
    .clk        (core_tree_clk),
    .rst        (core_rst[CORE_BEAT_PIPE]),
    .rd_valid   (rd_valid),
    .rd_first   (rd_first),
    .rd_last    (rd_last),
    .rd_nbytes  (rd_nbytes),
    .rd_data    (rd_data),
    .rd_abort   (rd_abort),
    .flush_beat (flush_beat),
    .tap_valid  (tap_valid),
    .tap_first  (tap_first),
    .tap_last   (tap_last),
    .tap_abort  (tap_abort),
    .tap_nbytes (tap_nbytes),
    .tap_index  (tap_index),
    .tap_data   (tap_data)
  );

  // PARSER
  logic [7:0] len_limit;
  logic       len_long;
  logic [7:0] l2_end;
  logic [7:0] l3_end;
  logic [7:0] l4_end;
  logic [7:0] vx_end;
  logic [7:0] in_l2_end;
  logic [7:0] in_l3_end;
  logic [7:0] in_l4_end;
  logic       l2_ok;
  logic       l3_ok;
  logic       l4_ok;
  logic       vx_ok;
  logic       in_l2_ok;
  logic       in_l3_ok;
  logic       in_l4_ok;
  logic       beyond;

  hdr_parser u_hdr_parser (
    .clk       (core_tree_clk),
    .tap_data  (tap_data[6:1]),
    .len_limit (len_limit),
    .len_long  (len_long),
    .l2_end    (l2_end),
    .l3_end    (l3_end),
    .l4_end    (l4_end),
    .vx_end    (vx_end),
    .in_l2_end (in_l2_end),
    .in_l3_end (in_l3_end),
    .in_l4_end (in_l4_end),
    .l2_ok     (l2_ok),
    .l3_ok     (l3_ok),
    .l4_ok     (l4_ok),
    .vx_ok     (vx_ok),
    .in_l2_ok  (in_l2_ok),
    .in_l3_ok  (in_l3_ok),
    .in_l4_ok  (in_l4_ok),
    .beyond    (beyond)
  );

  // POLICY
  logic               rec_valid;
  logic [QUEUE_W-1:0] rec_queue;
  logic [LEN_W-1:0]   rec_len;
  logic [1:0]         rec_kind;
  logic [7:0]         rec_hdr_len;
  logic [63:0]        rec_pay_addr;
  logic [15:0]        rec_tag;
  logic [5:0]         rec_pay_shift_sel;
  logic [1:0]         rec_pay_beat;
  logic [7:0]         rec_hdr_stash;
  logic [13:0]        rec_pay_stash;
  logic [7:0]         rec_steer;
  logic               rec_tph_en;
  logic               rec_beyond;
  logic               rec_abort;
  logic               rec_pay_expected;
  logic               rec_hdr_expected;
  logic               rec_start_wrap;

  logic               tbl_req;
  logic               tbl_write;
  logic [QUEUE_W-1:0] tbl_index;
  logic [ENTRY_W-1:0] tbl_wdata;
  logic               tbl_ack;
  logic [ENTRY_W-1:0] tbl_rdata;

  logic [31:0] cnt_packets;
  logic [31:0] cnt_drop_buffer;
  logic [31:0] cnt_drop_header;
  logic [31:0] cnt_completions;
  logic [31:0] cnt_lines;

  policy u_policy (
    .clk                (core_tree_clk),
    .rst                (core_rst[CORE_POLICY]),
    .rst_next           (core_rst_next),
    .scan_en            (scan_en),
    .fifo_in_reset      (fifo_in_reset),
    .ahead_valid        (ahead_valid),
    .ahead_queue        (ahead_queue),
    .ahead_len          (ahead_len),
    .ahead_take         (ahead_take),
    .start_allow        (start_allow),
    .start_taken        (start_taken),
    .flush_beat         (flush_beat),
    .line_credit        (line_credit),
    .hdr_credit         (hdr_credit),
    .cpl_credit         (cpl_credit),
    .tap_valid          (tap_valid[7:1]),
    .tap_last           (tap_last[7:1]),
    .tap_abort          (tap_abort[7:1]),
    .len_limit          (len_limit),
    .len_long           (len_long),
    .l2_end             (l2_end),
    .l3_end             (l3_end),
    .l4_end             (l4_end),
    .vx_end             (vx_end),
    .in_l2_end          (in_l2_end),
    .in_l3_end          (in_l3_end),
    .in_l4_end          (in_l4_end),
    .l2_ok              (l2_ok),
    .l3_ok              (l3_ok),
    .l4_ok              (l4_ok),
    .vx_ok              (vx_ok),
    .in_l2_ok           (in_l2_ok),
    .in_l3_ok           (in_l3_ok),
    .in_l4_ok           (in_l4_ok),
    .beyond             (beyond),
    .rec_valid          (rec_valid),
    .rec_queue          (rec_queue),
    .rec_len            (rec_len),
    .rec_kind           (rec_kind),
    .rec_hdr_len        (rec_hdr_len),
    .rec_pay_addr       (rec_pay_addr),
    .rec_tag            (rec_tag),
    .rec_pay_shift_sel  (rec_pay_shift_sel),
    .rec_pay_beat       (rec_pay_beat),
    .rec_hdr_stash      (rec_hdr_stash),
    .rec_pay_stash      (rec_pay_stash),
    .rec_steer          (rec_steer),
    .rec_tph_en         (rec_tph_en),
    .rec_beyond         (rec_beyond),
    .rec_abort          (rec_abort),
    .rec_pay_expected   (rec_pay_expected),
    .rec_hdr_expected   (rec_hdr_expected),
    .rec_start_wrap     (rec_start_wrap),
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
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .cnt_packets        (cnt_packets),
    .cnt_drop_buffer    (cnt_drop_buffer)
  );

  // REALIGNER
  logic [5:0]   alloc_record;

  logic         hdr_piece_valid;
  logic         hdr_piece_ready;
  logic [511:0] hdr_piece_data;
  logic [57:0]  hdr_piece_line;
  logic [57:0]  hdr_piece_line_next;
  logic [5:0]   hdr_piece_start;
  logic [6:0]   hdr_piece_count;
  logic [8:0]   hdr_piece_queue;
  logic [5:0]   hdr_piece_record;
  logic         hdr_piece_last;
  logic [1:0]   hdr_piece_tph;
  logic [7:0]   hdr_piece_steer;

  logic         pay_main_valid;
  logic [18:0]  pay_main_held;
  logic [18:0]  pay_tail_held;
  logic [511:0] pay_main_data;
  logic [57:0]  pay_main_addr;
  logic [5:0]   pay_main_first;
  logic [5:0]   pay_main_last;
  logic         pay_main_tph;
  logic         pay_tail_valid;
  logic [511:0] pay_tail_data;
  logic [57:0]  pay_tail_addr;
  logic [5:0]   pay_tail_first;
  logic [5:0]   pay_tail_last;
  logic         pay_tail_tph;
  logic [7:0]   pay_steer;
  logic [5:0]   pay_record;
  logic         pay_done;
  logic         pay_truncated;

  logic         hdr_result_valid;
  logic [5:0]   hdr_result_record;
  logic [63:0]  hdr_result_addr;
  logic         hdr_result_drop;
  logic         hdr_result_truncated;

  realigner u_realigner (
    .clk                  (core_tree_clk),
    .rst                  (core_rst[CORE_REALIGNER]),
    .rst_next             (core_rst_next),
    .scan_en              (scan_en),
    .tap_valid            (tap_valid),
    .tap_last             (tap_last),
    .tap_nbytes           (tap_nbytes),
    .tap_abort            (tap_abort),
    .tap_data             (tap_data),
    .rec_valid            (rec_valid),
    .rec_queue            (rec_queue),
    .rec_kind             (rec_kind),
    .rec_hdr_len          (rec_hdr_len),
    .rec_pay_addr         (rec_pay_addr),
    .rec_pay_shift_sel    (rec_pay_shift_sel),
    .rec_pay_beat         (rec_pay_beat),
    .rec_hdr_stash        (rec_hdr_stash),
    .rec_pay_stash        (rec_pay_stash),
    .rec_steer            (rec_steer),
    .rec_tph_en           (rec_tph_en),
    .rec_pay_expected     (rec_pay_expected),
    .rec_hdr_expected     (rec_hdr_expected),
    .rec_start_wrap       (rec_start_wrap),
    .alloc_record         (alloc_record),
    .desc_hdr_rsp_valid   (desc_hdr_rsp_valid),
    .desc_hdr_rsp_ready   (desc_hdr_rsp_ready),
    .desc_hdr_rsp_addr    (desc_hdr_rsp_addr),
    .desc_hdr_rsp_drop    (desc_hdr_rsp_drop),
    .hdr_piece_valid      (hdr_piece_valid),
    .hdr_piece_ready      (hdr_piece_ready),
    .hdr_piece_data       (hdr_piece_data),
    .hdr_piece_line       (hdr_piece_line),
    .hdr_piece_line_next  (hdr_piece_line_next),
    .hdr_piece_start      (hdr_piece_start),
    .hdr_piece_count      (hdr_piece_count),
    .hdr_piece_queue      (hdr_piece_queue),
    .hdr_piece_record     (hdr_piece_record),
    .hdr_piece_last       (hdr_piece_last),
    .hdr_piece_tph        (hdr_piece_tph),
    .hdr_piece_steer      (hdr_piece_steer),
    .pay_main_valid       (pay_main_valid),
    .pay_main_held        (pay_main_held),
    .pay_tail_held        (pay_tail_held),
    .pay_main_data        (pay_main_data),
    .pay_main_addr        (pay_main_addr),
    .pay_main_first       (pay_main_first),
    .pay_main_last        (pay_main_last),
    .pay_main_tph         (pay_main_tph),
    .pay_tail_valid       (pay_tail_valid),
    .pay_tail_data        (pay_tail_data),
    .pay_tail_addr        (pay_tail_addr),
    .pay_tail_first       (pay_tail_first),
    .pay_tail_last        (pay_tail_last),
    .pay_tail_tph         (pay_tail_tph),
    .pay_steer            (pay_steer),
    .pay_record           (pay_record),
    .pay_done             (pay_done),
    .pay_truncated        (pay_truncated),
    .hdr_result_valid     (hdr_result_valid),
    .hdr_result_record    (hdr_result_record),
    .hdr_result_addr      (hdr_result_addr),
    .hdr_result_drop      (hdr_result_drop),
    .hdr_result_truncated (hdr_result_truncated),
    .hdr_credit           (hdr_credit),
    .cnt_drop_header      (cnt_drop_header)
  );

  // WRITE COMBINER
  logic [15:0]  flush_timeout;

  logic         hdr_line_valid;
  logic         hdr_line_ready;
  logic [511:0] hdr_line_data;
  logic [57:0]  hdr_line_addr;
  logic [5:0]   hdr_line_first;
  logic [5:0]   hdr_line_last;
  logic         hdr_line_tph;
  logic [7:0]   hdr_line_steer;
  logic [5:0]   hdr_line_record;

  logic         hdr_open_valid;
  logic [5:0]   hdr_open_record;
  logic [1:0]   hdr_open_count;
  logic         hdr_merged_valid;
  logic [5:0]   hdr_merged_record;

  wr_combiner u_wr_combiner (
    .clk               (core_tree_clk),
    .rst               (core_rst[CORE_COMBINER]),
    .rst_next          (core_rst_next),
    .scan_en           (scan_en),
    .flush_timeout     (flush_timeout),
    .hdr_piece_valid   (hdr_piece_valid),
    .hdr_piece_ready   (hdr_piece_ready),
    .hdr_piece_data    (hdr_piece_data),
    .hdr_piece_line    (hdr_piece_line),
    .hdr_piece_line_next (hdr_piece_line_next),
    .hdr_piece_start   (hdr_piece_start),
    .hdr_piece_count   (hdr_piece_count),
    .hdr_piece_queue   (hdr_piece_queue),
    .hdr_piece_record  (hdr_piece_record),
    .hdr_piece_last    (hdr_piece_last),
    .hdr_piece_tph     (hdr_piece_tph),
    .hdr_piece_steer   (hdr_piece_steer),
    .hdr_line_valid    (hdr_line_valid),
    .hdr_line_ready    (hdr_line_ready),
    .hdr_line_data     (hdr_line_data),
    .hdr_line_addr     (hdr_line_addr),
    .hdr_line_first    (hdr_line_first),
    .hdr_line_last     (hdr_line_last),
    .hdr_line_tph      (hdr_line_tph),
    .hdr_line_steer    (hdr_line_steer),
    .hdr_line_record   (hdr_line_record),
    .hdr_open_valid    (hdr_open_valid),
    .hdr_open_record   (hdr_open_record),
    .hdr_open_count    (hdr_open_count),
    .hdr_merged_valid  (hdr_merged_valid),
    .hdr_merged_record (hdr_merged_record)
  );

  // LINE BUFFER
  logic       line_sent_valid;
  logic [5:0] line_sent_record;

  line_buffer u_line_buffer (
    .clk              (core_tree_clk),
    .rst              (core_rst[CORE_LINE_BUFFER]),
    .rst_next         (core_rst_next),
    .scan_en          (scan_en),
    .tap_valid        (tap_valid),
    .tap_last         (tap_last),
    .pay_main_valid   (pay_main_valid),
    .pay_main_held    (pay_main_held),
    .pay_tail_held    (pay_tail_held),
    .pay_main_data    (pay_main_data),
    .pay_main_addr    (pay_main_addr),
    .pay_main_first   (pay_main_first),
    .pay_main_last    (pay_main_last),
    .pay_main_tph     (pay_main_tph),
    .pay_tail_valid   (pay_tail_valid),
    .pay_tail_data    (pay_tail_data),
    .pay_tail_addr    (pay_tail_addr),
    .pay_tail_first   (pay_tail_first),
    .pay_tail_last    (pay_tail_last),
    .pay_tail_tph     (pay_tail_tph),
    .pay_steer        (pay_steer),
    .pay_record       (pay_record),
    .hdr_line_valid   (hdr_line_valid),
    .hdr_line_ready   (hdr_line_ready),
    .hdr_line_data    (hdr_line_data),
    .hdr_line_addr    (hdr_line_addr),
    .hdr_line_first   (hdr_line_first),
    .hdr_line_last    (hdr_line_last),
    .hdr_line_tph     (hdr_line_tph),
    .hdr_line_steer   (hdr_line_steer),
    .hdr_line_record  (hdr_line_record),
    .wr_req_valid     (wr_req_valid),
    .wr_req_ready     (wr_req_ready),
    .wr_req_addr      (wr_req_addr),
    .wr_req_data      (wr_req_data),
    .wr_req_be        (wr_req_be),
    .wr_req_tph       (wr_req_tph),
    .wr_req_st        (wr_req_st),
    .line_sent_valid  (line_sent_valid),
    .line_sent_record (line_sent_record),
    .line_credit      (line_credit),
    .cnt_lines        (cnt_lines)
  );

  // COMPLETION TRACKER
  cpl_tracker u_cpl_tracker (
    .clk                  (core_tree_clk),
    .rst                  (core_rst[CORE_TRACKER]),
    .rst_upper            (core_rst[CORE_TRACKER_UPPER]),
    .rst_next             (core_rst_next),
    .scan_en              (scan_en),
    .tap_valid            (tap_valid),
    .tap_first            (tap_first),
    .rec_valid            (rec_valid),
    .rec_queue            (rec_queue),
    .rec_len              (rec_len),
    .rec_kind             (rec_kind),
    .rec_hdr_len          (rec_hdr_len),
    .rec_tag              (rec_tag),
    .rec_beyond           (rec_beyond),
    .rec_abort            (rec_abort),
    .rec_pay_expected     (rec_pay_expected),
    .rec_hdr_expected     (rec_hdr_expected),
    .alloc_record         (alloc_record),
    .hdr_result_valid     (hdr_result_valid),
    .hdr_result_record    (hdr_result_record),
    .hdr_result_addr      (hdr_result_addr),
    .hdr_result_drop      (hdr_result_drop),
    .hdr_result_truncated (hdr_result_truncated),
    .pay_main_valid       (pay_main_valid),
    .pay_tail_valid       (pay_tail_valid),
    .pay_record           (pay_record),
    .pay_done             (pay_done),
    .pay_truncated        (pay_truncated),
    .hdr_open_valid       (hdr_open_valid),
    .hdr_open_record      (hdr_open_record),
    .hdr_open_count       (hdr_open_count),
    .hdr_merged_valid     (hdr_merged_valid),
    .hdr_merged_record    (hdr_merged_record),
    .line_sent_valid      (line_sent_valid),
    .line_sent_record     (line_sent_record),
    .cpl_valid            (cpl_valid),
    .cpl_ready            (cpl_ready),
    .cpl_data             (cpl_data),
    .cpl_credit           (cpl_credit),
    .cnt_completions      (cnt_completions)
  );

  // REGISTER FILE
  cfg_regs u_cfg_regs (
    .clk             (cfg_tree_clk),
    .rst             (cfg_rst),
    .rst_next        (cfg_rst_next),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .flush_timeout   (flush_timeout),
    .core_in_reset   (core_rst[CORE_REGISTERS]),
    .cnt_packets     (cnt_packets),
    .cnt_drop_buffer (cnt_drop_buffer),
    .cnt_drop_header (cnt_drop_header),
    .cnt_completions (cnt_completions),
    .cnt_lines       (cnt_lines)
  );

endmodule
