// Shared sizes and encodings of the header-split and stash engine.
package hse_pkg;

  // SIZING
  localparam int HDR_WINDOW_BYTES = 128;
  localparam int WINDOW_BEATS = (HDR_WINDOW_BYTES + 63) / 64;
  localparam int GATE_BEATS = WINDOW_BEATS + 1;
  localparam int PIPE_TAPS = 9;

  // BEAT
  localparam int DATA_W = 512;
  localparam int KEEP_W = 64;
  localparam int QUEUE_W = 9;
  localparam int LEN_W = 14;
  localparam int SIDE_W = 30;                 // {last, nbytes[5:0], len[13:0], queue[8:0]}

  // POLICY TABLE ENTRY
  localparam int ENTRY_W = 64;
  localparam int MODE_NONE = 0;
  localparam int MODE_L2 = 1;
  localparam int MODE_L3 = 2;
  localparam int MODE_L4 = 3;
  localparam int MODE_INNER_L4 = 4;
  localparam int MODE_FIXED = 5;

  // COMPLETION STATUS
  localparam int STATUS_SPLIT = 0;
  localparam int STATUS_WHOLE_HEADER = 1;
  localparam int STATUS_WHOLE_PAYLOAD = 2;
  localparam int STATUS_DROP_BUFFER = 3;
  localparam int STATUS_DROP_HEADER = 4;
  localparam int STATUS_TRUNCATED = 5;

  // FLOW CONTROL
  localparam int OUTSTANDING_REQUESTS = 8;
  localparam int CPL_RECORDS = 64;
  localparam int TIMEOUT_MIN = 8;
  localparam int TIMEOUT_RESET = 256;

endpackage
