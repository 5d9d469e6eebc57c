// Parser cases through beat_pipe and hdr_parser.
module parser_tb;
  import front_tb_pkg::*;

  parameter int WINDOW = 128;
  parameter int PACKETS = 3000;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   rd_valid = 1'b0;
  logic                   rd_first = 1'b0;
  logic                   rd_last = 1'b0;
  logic [5:0]             rd_nbytes = '0;
  logic [511:0]           rd_data = '0;
  logic [7:0]             len_limit = '0;
  logic                   len_long = 1'b0;

  logic [9:1]             tap_valid;
  logic [9:1]             tap_first;
  logic [9:1]             tap_last;
  logic [9:1]             tap_abort;
  logic [9:1][5:0]        tap_nbytes;
  logic [9:1][1:0]        tap_index;
  logic [9:1][511:0]      tap_data;

  logic [7:1][7:0]        ends;
  logic [7:1]             oks;
  logic                   beyond;

  always #5 clk = ~clk;

  beat_pipe pipe (
    .clk         (clk),
    .rst         (rst),
    .rd_valid    (rd_valid),
    .rd_first    (rd_first),
    .rd_last     (rd_last),
    .rd_nbytes   (rd_nbytes),
    .rd_data     (rd_data),
    .rd_abort    (1'b0),
    .flush_beat  (1'b0),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap_abort   (tap_abort),
    .tap_nbytes  (tap_nbytes),
    .tap_index   (tap_index),
    .tap_data    (tap_data)
  );

  hdr_parser #(.WINDOW_BYTES(WINDOW)) parser (
    .clk        (clk),
    .tap_data   (tap_data[6:1]),
    .len_limit  (len_limit),
    .len_long   (len_long),
    .l2_end     (ends[1]),
    .l3_end     (ends[2]),
    .l4_end     (ends[3]),
    .vx_end     (ends[4]),
    .in_l2_end  (ends[5]),
    .in_l3_end  (ends[6]),
    .in_l4_end  (ends[7]),
    .l2_ok      (oks[1]),
    .l3_ok      (oks[2]),
    .l4_ok      (oks[3]),
    .vx_ok      (oks[4]),
    .in_l2_ok   (oks[5]),
    .in_l3_ok   (oks[6]),
    .in_l4_ok   (oks[7]),
    .beyond     (beyond)
  );

  // EXPECTED RESULTS BY CYCLE
  typedef struct {
    int   template_id;
    int   len;
    int   ends[8];
    int   due;
  } expect_t;

  expect_t  pending[$];
  int       cycle = 0;
  int       errors = 0;
  int       checked = 0;
  int       beyond_seen = 0;
  int       inner_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Results for a packet whose beat 0 was on rd_* in cycle t are checked
  // in cycle t + 7, the split stage.
  always @(negedge clk) begin
    if (pending.size() != 0 && pending[0].due == cycle) begin
      expect_t e;
      bit      found[8];
      bit      want_beyond;
      e = pending.pop_front();
      reference_found(e.ends, e.len, WINDOW, found, want_beyond);
      for (int k = 1; k <= 7; k++) begin
        if (oks[k] !== found[k] || (found[k] && ends[k] !== 8'(e.ends[k]))) begin
          if (errors < 20) begin
            $display("MISMATCH template %0d len %0d level %0d: ok %b end %0d, expected ok %b end %0d",
                     e.template_id, e.len, k, oks[k], ends[k], found[k], e.ends[k]);
          end
          errors++;
        end
      end
      if (beyond !== want_beyond) begin
        if (errors < 20) begin
          $display("MISMATCH template %0d len %0d: beyond %b expected %b", e.template_id, e.len, beyond, want_beyond);
        end
        errors++;
      end
      beyond_seen += int'(want_beyond);
      inner_seen += int'(found[7]);
      checked++;
    end
  end

  // STIMULUS
  // Window beats go back to back, later beats and packets get random gaps.
  task automatic send_packet(input int template_id, input int len);
    bytes_t   bytes;
    int       hdr_ends[8];
    int       beats;
    expect_t  e;
    template_headers(template_id, bytes, hdr_ends);
    while (bytes.size() < len) begin
      bytes.push_back(8'($urandom));
    end
    beats = (len + 63) / 64;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      rd_valid = 1'b1;
      rd_first = beat == 0;
      rd_last = beat == beats - 1;
      rd_nbytes = 6'(len - 64 * beat);
      for (int i = 0; i < 64; i++) begin
        rd_data[8 * i +: 8] = (64 * beat + i < len) ? bytes[64 * beat + i] : 8'($urandom);
      end
      if (beat == 0) begin
        e.template_id = template_id;
        e.len = len;
        e.ends = hdr_ends;
        e.due = cycle + 7;
        pending.push_back(e);
        fork
          begin
            @(negedge clk);
            len_limit = 8'((len < WINDOW) ? len : WINDOW);
            len_long = len > WINDOW;
          end
        join_none
      end
      if (beat >= 2 && $urandom_range(3) == 0) begin
        @(negedge clk);
        rd_valid = 1'b0;
      end
    end
    @(negedge clk);
    rd_valid = 1'b0;
    if ($urandom_range(1) == 0) begin
      @(negedge clk);
    end
  endtask

  // Consecutive packets overlap in the parser, so each packet's len_limit
  // is driven by its own forked process one cycle after beat 0.
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int t = 0; t < TEMPLATES; t++) begin
      send_packet(t, 400);
      send_packet(t, 64);
      send_packet(t, WINDOW);
    end

    for (int n = 0; n < PACKETS; n++) begin
      send_packet($urandom_range(TEMPLATES - 1), $urandom_range(1, 300));
    end

    repeat (20) @(negedge clk);
    $display("parser_tb window %0d: %0d packets checked, %0d with beyond, %0d with inner L4, %0d errors",
             WINDOW, checked, beyond_seen, inner_seen, errors);
    if (errors != 0 || pending.size() != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
