// Nine-tap beat delay line behind the FIFO read port.
module beat_pipe
  import hse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // FIFO read data, cycle 1
  input  logic                    rd_valid,
  input  logic                    rd_first,
  input  logic                    rd_last,
  input  logic [5:0]              rd_nbytes,
  input  logic [DATA_W-1:0]       rd_data,
  input  logic                    rd_abort,
  input  logic                    flush_beat,   // never-read record from policy, cycle 1

  // TAPS
  output logic [9:1]              tap_valid,
  output logic [9:1]              tap_first,
  output logic [9:1]              tap_last,
  output logic [9:1]              tap_abort,
  output logic [9:1][5:0]         tap_nbytes,
  output logic [9:1][1:0]         tap_index,
  output logic [9:1][DATA_W-1:0]  tap_data
);

  logic [9:1]              valid_q;
  logic [9:1]              first_q;
  logic [9:1]              last_q;
  logic [9:1]              abort_q;
  logic [9:1][5:0]         nbytes_q;
  logic [9:1][1:0]         index_q;
  logic [9:1][DATA_W-1:0]  data_q;              // odd taps inverted

  logic                    in_valid;
  logic                    in_first;
  logic                    in_last;
  logic                    in_abort;
  logic [5:0]              in_nbytes;
  logic [1:0]              in_index;
  logic [1:0]              next_index;

  // INPUT BEAT
  // An abort or flush beat carries no bytes. The FIFO never reads while it
  // is in reset, so neither can meet a real beat.
  assign in_valid = rd_valid | rd_abort | flush_beat;
  assign in_first = (rd_first & ~rd_abort) | flush_beat;
  assign in_last = rd_last | rd_abort | flush_beat;
  assign in_abort = rd_abort | flush_beat;
  assign in_nbytes = in_abort ? 6'd0 : rd_nbytes;
  assign in_index = in_first ? 2'd0 : next_index;

  // BEAT INDEX
  always_ff @(posedge clk) begin
    if (in_valid) begin
      next_index <= (in_index == 2'd3) ? 2'd3 : in_index + 2'd1;
    end
  end

  // TAP 1
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q[1] <= 1'b0;
    end else begin
      valid_q[1] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_q[1] <= in_first;
    last_q[1] <= in_last;
    abort_q[1] <= in_abort;
    nbytes_q[1] <= in_nbytes;
    index_q[1] <= in_index;
    data_q[1] <= ~rd_data;
  end

  // TAPS 2 TO 9
  // The data taps alternate in polarity. The library's flops have only an
  // inverting output, so a plain register chain would need an inverter per
  // bit at every tap.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q[9:2] <= '0;
    end else begin
      valid_q[9:2] <= valid_q[8:1];
    end
  end

  always_ff @(posedge clk) begin
    first_q[9:2] <= first_q[8:1];
    last_q[9:2] <= last_q[8:1];
    abort_q[9:2] <= abort_q[8:1];
    nbytes_q[9:2] <= nbytes_q[8:1];
    index_q[9:2] <= index_q[8:1];
    data_q[9:2] <= ~data_q[8:1];
  end

  // OUTPUTS
  assign tap_valid = valid_q & {9{~rst}};
  assign tap_first = first_q;
  assign tap_last = last_q;
  assign tap_abort = abort_q;
  assign tap_nbytes = nbytes_q;
  assign tap_index = index_q;

  for (genvar k = 1; k <= 9; k++) begin : g_tap
    assign tap_data[k] = (k % 2 == 1) ? ~data_q[k] : data_q[k];
  end

endmodule
