// MAC stream input stage that turns beats into FIFO writes.
module rx_ingress
  import hse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_next,
  input  logic                 scan_en,

  // MAC stream
  input  logic [DATA_W-1:0]    s_axis_tdata,
  input  logic [KEEP_W-1:0]    s_axis_tkeep,
  input  logic [LEN_W+QUEUE_W-1:0] s_axis_tuser,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  // FIFO write side
  output logic                 push,
  output logic [DATA_W-1:0]    push_data,
  output logic [SIDE_W-1:0]    push_side,
  input  logic                 full,
  input  logic                 fifo_reset_rx,
  input  logic                 fifo_reset_rx_next
);

  // ENTRY FORMAT
  // Each held beat keeps the raw tkeep, so the byte count is formed on the
  // FIFO side of the register and not on the 510 ps input path.
  localparam int USER_W = LEN_W + QUEUE_W;

  typedef struct packed {
    logic              last;
    logic [USER_W-1:0] user;
    logic [KEEP_W-1:0] keep;
    logic [DATA_W-1:0] data;
  } beat_t;

  logic  main_valid;
  beat_t main_beat;
  logic  skid_valid;
  logic  skid_valid_next;
  logic  tready_q;
  beat_t skid_beat;

  // PACKET STATE
  logic              in_packet;               // last accepted beat lacked tlast
  logic              discard;
  logic [USER_W-1:0] packet_user;

  // ACCEPT
  logic  accept;
  logic  keep_beat;
  beat_t in_beat;
  logic  drain;

  assign s_axis_tready = tready_q;
  assign accept = s_axis_tvalid && s_axis_tready;
  assign keep_beat = accept && !discard;

  always_comb begin
    in_beat.last = s_axis_tlast;
    in_beat.user = in_packet ? packet_user : s_axis_tuser;
    in_beat.keep = s_axis_tkeep;
    in_beat.data = s_axis_tdata;
  end

  logic user_clk;

  clock_gate u_user_gate (
    .clk     (clk),
    .en      (accept && !in_packet),
    .test_en (scan_en),
    .gclk    (user_clk)
  );

  always_ff @(posedge user_clk) begin
    packet_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
    end else if (fifo_reset_rx) begin
      discard <= in_packet;
    end else if (accept) begin
      in_packet <= !s_axis_tlast;
      if (s_axis_tlast)
        discard <= 1'b0;
    end
  end

  // SKID PAIR
  // The FIFO may refuse a push in any cycle while tready is a flop, so a
  // beat accepted in that cycle waits in the skid register.
  assign drain = main_valid && !full;

  always_comb begin
    skid_valid_next = skid_valid;
    if (rst || fifo_reset_rx)
      skid_valid_next = 1'b0;
    else if (skid_valid && (!main_valid || drain))
      skid_valid_next = 1'b0;
    else if (keep_beat && main_valid && !drain)
      skid_valid_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || fifo_reset_rx) begin
      main_valid <= 1'b0;
    end else if (!main_valid || drain) begin
      main_valid <= skid_valid || keep_beat;
    end
  end

  always_ff @(posedge clk) begin
    skid_valid <= skid_valid_next;
  end

  // READY
  // tready is low in every cycle in which rst or fifo_reset_rx is high, and
  // is formed from their next values so that the port comes from a flop.
  always_ff @(posedge clk) begin
    tready_q <= !skid_valid_next && !fifo_reset_rx_next && !rst_next;
  end

  logic main_clk;
  logic skid_clk;

  clock_gate u_main_gate (
    .clk     (clk),
    .en      ((!main_valid || drain) && (skid_valid || keep_beat)),
    .test_en (scan_en),
    .gclk    (main_clk)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (keep_beat && main_valid && !drain),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : in_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= in_beat;
  end

  // BYTE COUNT
  // tkeep is a thermometer code, so bit b of the count is set wherever the
  // code ends inside the upper half of a block of 2^(b+1) bytes. A full beat
  // wraps to 0 without a special case.
  logic [KEEP_W-1:0] main_keep;
  logic [5:0]        byte_count;

  assign main_keep = main_beat.keep;

  for (genvar b = 0; b < 6; b++) begin : g_count
    localparam int BLOCK = 2 << b;
    logic [KEEP_W/BLOCK-1:0] ends_here;

    for (genvar m = 0; m < KEEP_W / BLOCK; m++) begin : g_block
      assign ends_here[m] = main_keep[m*BLOCK + BLOCK/2 - 1] && !main_keep[m*BLOCK + BLOCK - 1];
    end

    assign byte_count[b] = |ends_here;
  end

  // FIFO WRITE
  assign push = drain;
  assign push_data = main_beat.data;
  assign push_side = {main_beat.last, byte_count, main_beat.user};

endmodule
