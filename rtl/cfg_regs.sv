// AXI4-Lite register file with indirect access to the policy table.
module cfg_regs
  import hse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_next,

  // AXI4-Lite
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  output logic [1:0]           s_axil_bresp,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  input  logic [11:0]          s_axil_araddr,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,

  // table command, four-phase with policy
  output logic                 tbl_req,
  output logic                 tbl_write,
  output logic [QUEUE_W-1:0]   tbl_index,
  output logic [ENTRY_W-1:0]   tbl_wdata,
  input  logic                 tbl_ack,
  input  logic [ENTRY_W-1:0]   tbl_rdata,

  // core domain, timed as synchronous
  output logic [15:0]          flush_timeout,
  input  logic                 core_in_reset,
  input  logic [31:0]          cnt_packets,
  input  logic [31:0]          cnt_drop_buffer,
  input  logic [31:0]          cnt_drop_header,
  input  logic [31:0]          cnt_completions,
  input  logic [31:0]          cnt_lines
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_STATUS          = 12'h004;
  localparam logic [11:0] ADDR_FLUSH_TIMEOUT   = 12'h008;
  localparam logic [11:0] ADDR_TABLE_INDEX     = 12'h010;
  localparam logic [11:0] ADDR_TABLE_DATA_LO   = 12'h014;
  localparam logic [11:0] ADDR_TABLE_DATA_HI   = 12'h018;
  localparam logic [11:0] ADDR_TABLE_CMD       = 12'h01C;
  localparam logic [11:0] ADDR_CNT_PACKETS     = 12'h020;
  localparam logic [11:0] ADDR_CNT_DROP_BUFFER = 12'h024;
  localparam logic [11:0] ADDR_CNT_DROP_HEADER = 12'h028;
  localparam logic [11:0] ADDR_CNT_COMPLETIONS = 12'h02C;
  localparam logic [11:0] ADDR_CNT_LINES       = 12'h030;

  localparam logic [31:0] BLOCK_ID = 32'h4853_4531;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++)
      result[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    return result;
  endfunction

  // REGISTERS
  logic [15:0]        timeout_q;
  logic [QUEUE_W-1:0] table_index_q;
  logic [31:0]        table_lo_q;
  logic [31:0]        table_hi_q;

  // WRITE CHANNEL STATE
  typedef enum logic [2:0] {
    WRITE_COLLECT,                            // taking AW and W in either order
    WRITE_TABLE,                              // tbl_req up, waiting for tbl_ack
    WRITE_RELEASE,                            // tbl_req down, waiting for tbl_ack to fall
    WRITE_RESPONSE                            // B held until bready
  } write_state_t;

  write_state_t write_state;
  write_state_t write_state_next;
  logic         aw_held;
  logic         w_held;
  logic [11:0]  aw_addr;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic         awready_q;
  logic         wready_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;
  logic         table_error;
  logic         table_read;

  logic aw_take;
  logic w_take;
  logic aw_held_next;
  logic w_held_next;
  logic write_go;
  logic table_go;
  logic register_go;
  logic table_done;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign aw_held_next = aw_held || aw_take;
  assign w_held_next = w_held || w_take;

  // Both halves are executed from the held copies in the cycle after the
  // second one arrives, so no AXI4-Lite input reaches a register directly.
  assign write_go = write_state == WRITE_COLLECT && aw_held && w_held;
  assign table_go = write_go && aw_addr == ADDR_TABLE_CMD && w_strb[0] && (w_data[0] || w_data[1]);
  assign register_go = write_go && !table_go;
  assign table_done = write_state == WRITE_RELEASE && !tbl_ack;

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_COLLECT: begin
        if (table_go && !core_in_reset)
          write_state_next = WRITE_TABLE;
        else if (write_go)
          write_state_next = WRITE_RESPONSE;
      end
      WRITE_TABLE: begin
        if (tbl_ack || core_in_reset)
          write_state_next = WRITE_RELEASE;
      end
      WRITE_RELEASE: begin
        if (!tbl_ack)
          write_state_next = WRITE_RESPONSE;
      end
      default: begin
        if (s_axil_bready && s_axil_bvalid)
          write_state_next = WRITE_COLLECT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_COLLECT;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      tbl_req <= 1'b0;
    end else begin
      write_state <= write_state_next;
      aw_held <= aw_held_next && !write_go;
      w_held <= w_held_next && !write_go;
      tbl_req <= write_state_next == WRITE_TABLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      awready_q <= write_state_next == WRITE_COLLECT && !(aw_held_next && !write_go);
      wready_q <= write_state_next == WRITE_COLLECT && !(w_held_next && !write_go);
      bvalid_q <= write_state_next == WRITE_RESPONSE;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take)
      aw_addr <= {s_axil_awaddr[11:2], 2'b00};
    if (w_take) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // TABLE COMMAND
  // A core reset clears tbl_ack, so the command is dropped and answered
  // with SLVERR whenever the reset is seen before the handshake ends.
  always_ff @(posedge clk) begin
    if (table_go) begin
      table_error <= core_in_reset;
      table_read <= !w_data[0];
    end else if (write_state == WRITE_TABLE || write_state == WRITE_RELEASE) begin
      if (core_in_reset)
        table_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_go) begin
      tbl_write <= w_data[0];
      tbl_index <= table_index_q;
      tbl_wdata <= {table_hi_q, table_lo_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || register_go)
      bresp_q <= RESP_OKAY;
    else if (table_go && core_in_reset)
      bresp_q <= RESP_SLVERR;
    else if (table_done)
      bresp_q <= (table_error || core_in_reset) ? RESP_SLVERR : RESP_OKAY;
  end

  // REGISTER WRITES
  logic [15:0] timeout_merged;

  assign timeout_merged = 16'(merge_bytes({16'd0, timeout_q}, w_data, w_strb));

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_q <= 16'(TIMEOUT_RESET);
      table_index_q <= '0;
      table_lo_q <= '0;
      table_hi_q <= '0;
    end else if (register_go) begin
      case (aw_addr)
        ADDR_FLUSH_TIMEOUT: begin
          if (timeout_merged < 16'(TIMEOUT_MIN))
            timeout_q <= 16'(TIMEOUT_MIN);
          else
            timeout_q <= timeout_merged;
        end
        ADDR_TABLE_INDEX: begin
          table_index_q <= QUEUE_W'(merge_bytes(32'(table_index_q), w_data, w_strb));
        end
        ADDR_TABLE_DATA_LO: begin
          table_lo_q <= merge_bytes(table_lo_q, w_data, w_strb);
        end
        ADDR_TABLE_DATA_HI: begin
          table_hi_q <= merge_bytes(table_hi_q, w_data, w_strb);
        end
        default: begin
        end
      endcase
    end else if (write_state == WRITE_TABLE && tbl_ack && table_read && !core_in_reset) begin
      table_lo_q <= tbl_rdata[31:0];
      table_hi_q <= tbl_rdata[63:32];
    end
  end

  assign flush_timeout = timeout_q;

  // READ CHANNEL
  logic        ar_held;
  logic [11:0] ar_addr;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic        ar_take;

  assign ar_take = s_axil_arvalid && s_axil_arready;

  always_ff @(posedge clk) begin
    if (rst)
      ar_held <= 1'b0;
    else
      ar_held <= ar_take;
  end

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (ar_held)
        rvalid_q <= 1'b1;
      else if (s_axil_rvalid && s_axil_rready)
        rvalid_q <= 1'b0;
      arready_q <= !ar_take && !ar_held && !(rvalid_q && !(s_axil_rvalid && s_axil_rready));
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take)
      ar_addr <= {s_axil_araddr[11:2], 2'b00};
  end

  always_comb begin
    case (ar_addr)
      ADDR_ID:              read_value = BLOCK_ID;
      ADDR_STATUS:          read_value = {30'd0, write_state == WRITE_TABLE || write_state == WRITE_RELEASE, core_in_reset};
      ADDR_FLUSH_TIMEOUT:   read_value = {16'd0, timeout_q};
      ADDR_TABLE_INDEX:     read_value = 32'(table_index_q);
      ADDR_TABLE_DATA_LO:   read_value = table_lo_q;
      ADDR_TABLE_DATA_HI:   read_value = table_hi_q;
      ADDR_CNT_PACKETS:     read_value = cnt_packets;
      ADDR_CNT_DROP_BUFFER: read_value = cnt_drop_buffer;
      ADDR_CNT_DROP_HEADER: read_value = cnt_drop_header;
      ADDR_CNT_COMPLETIONS: read_value = cnt_completions;
      ADDR_CNT_LINES:       read_value = cnt_lines;
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (ar_held)
      rdata_q <= read_value;
  end

  // PORT OUTPUTS
  // The ready and valid flops clear on rst_next as well as rst, so they are
  // already low in the first cycle of the reset and nothing is accepted at
  // the edge where it first acts.
  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = RESP_OKAY;

endmodule
