// In-order request queue with a registered output stage.
module policy_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16                   // power of two
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_next,
  input  logic              scan_en,
  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [WIDTH-1:0]  out_data,
  output logic              moved            // an entry entered the output stage
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0]  entries [DEPTH];
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W:0]    count;
  logic              stage_valid;
  logic              stage_free;
  logic              idle;                   // queue and stage both empty
  logic              bypass;
  logic              load;

  // OUTPUT STAGE
  // The ready input only enables the output stage and the read pointer.
  // A push goes straight to the output stage when the queue is empty and
  // the stage holds nothing.
  assign idle = (count == '0) & ~stage_valid;
  assign stage_free = ~stage_valid | out_ready;
  assign bypass = push & idle;
  assign load = (count != '0) & stage_free;
  assign moved = bypass | load;

  // The stage clears on rst_next as well, so out_valid is a plain flop
  // output that is low in every cycle of the reset.
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      stage_valid <= 1'b0;
    end else if (moved) begin
      stage_valid <= 1'b1;
    end else if (out_ready) begin
      stage_valid <= 1'b0;
    end
  end

  logic              out_clk;
  logic [WIDTH-1:0]  head_entry;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (moved),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_comb begin
    head_entry = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_ptr == PTR_W'(k)) begin
        head_entry = head_entry | entries[k];
      end
    end
  end

  // The stage loads either the head entry or a bypassed push, so the
  // late push only enables it.
  always_ff @(posedge out_clk) begin
    out_data <= load ? head_entry : push_data;
  end

  assign out_valid = stage_valid;

  // STORAGE
  // The entry at the write pointer is free unless the queue is full, so it
  // is written every cycle. This keeps the late push off the storage
  // enables.
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic              entry_clk;
    logic [WIDTH-1:0]  entry_data;

    clock_gate u_gate (
      .clk     (clk),
      .en      (count != (PTR_W + 1)'(DEPTH) && write_ptr == PTR_W'(k)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entries[k] = entry_data;
  end

  // POINTERS
  // The push arrives late, so both outcomes are formed from the flops and
  // the push selects one. The outcomes are kept as nets, so that synthesis
  // tends to leave the push at the end of the path.
  (* keep *) logic [PTR_W-1:0]  write_ptr_pushed;
  (* keep *) logic [PTR_W:0]    count_kept;
  (* keep *) logic [PTR_W:0]    count_pushed;

  assign write_ptr_pushed = idle ? write_ptr : write_ptr + 1'b1;
  assign count_kept = count - (PTR_W + 1)'(load);
  assign count_pushed = idle ? count : count + 1'b1 - (PTR_W + 1)'(load);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= push ? write_ptr_pushed : write_ptr;
      if (load) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= push ? count_pushed : count_kept;
    end
  end

endmodule
