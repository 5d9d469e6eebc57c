// Descriptor source model that hands out payload buffers and header space.
module desc_source (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  input  logic        desc_req_valid,
  output logic        desc_req_ready,
  input  logic [8:0]  desc_req_queue,
  output logic        desc_rsp_valid,
  input  logic        desc_rsp_ready,
  output logic [63:0] desc_rsp_addr,
  output logic [15:0] desc_rsp_tag,
  output logic        desc_rsp_drop,

  input  logic        desc_hdr_req_valid,
  output logic        desc_hdr_req_ready,
  input  logic [8:0]  desc_hdr_req_queue,
  input  logic [13:0] desc_hdr_req_len,
  output logic        desc_hdr_rsp_valid,
  input  logic        desc_hdr_rsp_ready,
  output logic [63:0] desc_hdr_rsp_addr,
  output logic        desc_hdr_rsp_drop
);
  import kithara_tb_pkg::*;
  import kithara_tb_board::*;

  grant buf_answers[$];
  longint buf_due[$];
  grant hdr_answers[$];
  longint hdr_due[$];

  initial begin
    desc_req_ready = 1'b0;
    desc_rsp_valid = 1'b0;
    desc_rsp_addr = '0;
    desc_rsp_tag = '0;
    desc_rsp_drop = 1'b0;
    desc_hdr_req_ready = 1'b0;
    desc_hdr_rsp_valid = 1'b0;
    desc_hdr_rsp_addr = '0;
    desc_hdr_rsp_drop = 1'b0;
  end

  // A response is due latency cycles after its request: driven at the edge
  // before, so that latency 1 answers in the cycle after the handshake.
  function automatic longint due_after(int low, int high);
    return cycle + longint'(board.random.range(low, high)) - 1;
  endfunction

  always @(posedge clk) begin
    // requests, counted even at the edge where reset is first seen
    if (board.core_defined && desc_req_valid && desc_req_ready) begin
      buf_answers.push_back(board.buffer_request(int'(desc_req_queue)));
      buf_due.push_back(due_after(board.knobs.rsp_latency_low, board.knobs.rsp_latency_high));
    end
    if (board.core_defined && desc_hdr_req_valid && desc_hdr_req_ready) begin
      hdr_answers.push_back(board.header_request(int'(desc_hdr_req_queue), int'(desc_hdr_req_len)));
      hdr_due.push_back(due_after(board.knobs.hdr_latency_low, board.knobs.hdr_latency_high));
    end
    if (desc_rsp_valid && desc_rsp_ready) begin
      void'(buf_answers.pop_front());
      void'(buf_due.pop_front());
    end
    if (desc_hdr_rsp_valid && desc_hdr_rsp_ready) begin
      void'(hdr_answers.pop_front());
      void'(hdr_due.pop_front());
    end

    if (!rst_n) begin
      buf_answers = {};
      buf_due = {};
      hdr_answers = {};
      hdr_due = {};
      desc_req_ready <= #(HOLD) 1'b0;
      desc_rsp_valid <= #(HOLD) 1'b0;
      desc_hdr_req_ready <= #(HOLD) 1'b0;
      desc_hdr_rsp_valid <= #(HOLD) 1'b0;
    end
    else begin
      // responses in request order
      if (!desc_rsp_valid || desc_rsp_ready) begin
        if (buf_answers.size() > 0 && buf_due[0] <= cycle && !board.knobs.buffer_responses_held) begin
          desc_rsp_valid <= #(HOLD) 1'b1;
          desc_rsp_addr <= #(HOLD) buf_answers[0].addr;
          desc_rsp_tag <= #(HOLD) 16'(buf_answers[0].tag);
          desc_rsp_drop <= #(HOLD) buf_answers[0].drop;
        end
        else
          desc_rsp_valid <= #(HOLD) 1'b0;
      end
      if (!desc_hdr_rsp_valid || desc_hdr_rsp_ready) begin
        if (hdr_answers.size() > 0 && hdr_due[0] <= cycle) begin
          desc_hdr_rsp_valid <= #(HOLD) 1'b1;
          desc_hdr_rsp_addr <= #(HOLD) hdr_answers[0].addr;
          desc_hdr_rsp_drop <= #(HOLD) hdr_answers[0].drop;
        end
        else
          desc_hdr_rsp_valid <= #(HOLD) 1'b0;
      end

      desc_req_ready <= #(HOLD) board.random.chance(board.knobs.desc_ready_percent);
      desc_hdr_req_ready <= #(HOLD) board.random.chance(board.knobs.hdr_ready_percent);
    end
  end

endmodule
