// AXI4-Lite master model with one write and one read at a time.
module axil_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import kithara_tb_pkg::*;
  import kithara_tb_board::*;

  int write_order = 0;         // 0 together, 1 address first, 2 data first

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Both tasks must be called just after a rising edge of clk, so that the
  // first valid is seen in the cycle that follows. A reset of the master
  // abandons the transfer and returns aborted = 1.
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit aborted);
    bit address_done;
    bit data_done;
    int order;
    int delay;
    order = write_order == 3 ? board.random.range(0, 2) : write_order;
    delay = order == 0 ? 0 : board.random.range(1, 3);
    address_done = 0;
    data_done = 0;
    aborted = 0;
    resp = '0;
    awaddr <= #(HOLD) addr;
    wdata <= #(HOLD) data;
    wstrb <= #(HOLD) strb;
    awvalid <= #(HOLD) order != 2;
    wvalid <= #(HOLD) order != 1;
    bready <= #(HOLD) board.random.chance(board.knobs.bready_percent);
    forever begin
      @(posedge clk);
      if (awvalid && awready)
        address_done = 1;
      if (wvalid && wready)
        data_done = 1;
      if (bvalid && bready) begin
        if (!address_done || !data_done)
          board.fail("AXI4-Lite write response before the address and data were taken");
        resp = bresp;
        awvalid <= #(HOLD) 1'b0;
        wvalid <= #(HOLD) 1'b0;
        bready <= #(HOLD) 1'b0;
        return;
      end
      if (!rst_n) begin
        awvalid <= #(HOLD) 1'b0;
        wvalid <= #(HOLD) 1'b0;
        bready <= #(HOLD) 1'b0;
        aborted = 1;
        return;
      end

      // the late channel follows after a fixed delay, never after a ready
      if (delay > 0)
        delay--;
      awvalid <= #(HOLD) !address_done && (order != 2 || delay == 0);
      wvalid <= #(HOLD) !data_done && (order != 1 || delay == 0);
      bready <= #(HOLD) board.random.chance(board.knobs.bready_percent);
    end
  endtask

  // Offers a second write as soon as the first one's address and data are
  // taken, and holds bready low for a while. The block must take nothing of
  // the second write before the first one's B transfer.
  task automatic write_pair(input logic [11:0] first_addr, input logic [31:0] first_data,
                            input logic [11:0] second_addr, input logic [31:0] second_data,
                            output logic [1:0] first_resp, output logic [1:0] second_resp, output bit early);
    bit address_done;
    bit data_done;
    bit first_done;
    int held;
    early = 0;
    first_resp = '0;
    second_resp = '0;
    awaddr <= #(HOLD) first_addr;
    wdata <= #(HOLD) first_data;
    wstrb <= #(HOLD) 4'hF;
    awvalid <= #(HOLD) 1'b1;
    wvalid <= #(HOLD) 1'b1;
    bready <= #(HOLD) 1'b0;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (awvalid && awready)
        address_done = 1;
      if (wvalid && wready)
        data_done = 1;
      awvalid <= #(HOLD) !address_done;
      wvalid <= #(HOLD) !data_done;
    end

    // second write offered while the first B is held
    awaddr <= #(HOLD) second_addr;
    wdata <= #(HOLD) second_data;
    awvalid <= #(HOLD) 1'b1;
    wvalid <= #(HOLD) 1'b1;
    address_done = 0;
    data_done = 0;
    first_done = 0;
    held = 0;
    while (!first_done || !address_done || !data_done) begin
      @(posedge clk);
      if (awvalid && awready) begin
        address_done = 1;
        if (!first_done)
          early = 1;
      end
      if (wvalid && wready) begin
        data_done = 1;
        if (!first_done)
          early = 1;
      end
      if (bvalid && bready) begin
        first_resp = bresp;
        first_done = 1;
      end
      held++;
      awvalid <= #(HOLD) !address_done;
      wvalid <= #(HOLD) !data_done;
      bready <= #(HOLD) !first_done && held >= 6;
    end
    bready <= #(HOLD) 1'b1;
    forever begin
      @(posedge clk);
      if (bvalid && bready) begin
        second_resp = bresp;
        bready <= #(HOLD) 1'b0;
        return;
      end
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit aborted);
    bit address_done;
    address_done = 0;
    aborted = 0;
    data = '0;
    resp = '0;
    araddr <= #(HOLD) addr;
    arvalid <= #(HOLD) 1'b1;
    rready <= #(HOLD) board.random.chance(board.knobs.bready_percent);
    forever begin
      @(posedge clk);
      if (arvalid && arready)
        address_done = 1;
      if (rvalid && rready) begin
        if (!address_done)
          board.fail("AXI4-Lite read data before the address was taken");
        data = rdata;
        resp = rresp;
        arvalid <= #(HOLD) 1'b0;
        rready <= #(HOLD) 1'b0;
        return;
      end
      if (!rst_n) begin
        arvalid <= #(HOLD) 1'b0;
        rready <= #(HOLD) 1'b0;
        aborted = 1;
        return;
      end
      arvalid <= #(HOLD) !address_done;
      rready <= #(HOLD) board.random.chance(board.knobs.bready_percent);
    end
  endtask

endmodule
