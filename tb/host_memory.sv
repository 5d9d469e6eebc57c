// Host memory model that takes write requests into the scoreboard's image.
module host_memory (
  input  logic         clk,
  input  logic         wr_req_valid,
  output logic         wr_req_ready,
  input  logic [63:6]  wr_req_addr,
  input  logic [511:0] wr_req_data,
  input  logic [63:0]  wr_req_be,
  input  logic         wr_req_tph,
  input  logic [7:0]   wr_req_st
);
  import kithara_tb_pkg::*;
  import kithara_tb_board::*;

  initial wr_req_ready = 1'b0;

  always @(posedge clk) begin
    if (wr_req_valid && wr_req_ready)
      board.write_line(wr_req_addr, wr_req_data, wr_req_be, wr_req_tph, wr_req_st);
    wr_req_ready <= #(HOLD) board.random.chance(board.knobs.wr_ready_percent);
  end

endmodule
