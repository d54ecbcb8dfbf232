// AXI4-Lite master of the testbench, on cfg_clk
`timescale 1ns/1ps
module sutri_tb_axi (
  input  logic        clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  longint edges = 0;
  int timeout = 400;
  int timeouts = 0;
  bit write_busy = 0;
  bit read_busy = 0;

  // edge of the last handshakes, for ordering checks
  longint write_taken_edge = 0;
  longint read_taken_edge = 0;

  initial begin
    awvalid = 0;
    awaddr = 0;
    awprot = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 1;
    arvalid = 0;
    araddr = 0;
    arprot = 0;
    rready = 1;
  end

  always @(posedge clk)
    edges <= edges + 1;

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] response);
    int waited = 0;
    bit address_done = 0;
    bit data_done = 0;
    while (write_busy)
      @(posedge clk);
    write_busy = 1;
    awaddr <= address;
    awprot <= 3'(edges);
    awvalid <= 1;
    wdata <= data;
    wstrb <= strobe;
    wvalid <= 1;
    bready <= 1;

    // address and data
    while (!(address_done && data_done) && waited < timeout) begin
      @(posedge clk);
      waited++;
      if (awvalid && awready) begin
        address_done = 1;
        awvalid <= 0;
        write_taken_edge = edges;
      end
      if (wvalid && wready) begin
        data_done = 1;
        wvalid <= 0;
      end
    end

    // response
    response = 2'b11;
    while (waited < timeout) begin
      @(posedge clk);
      waited++;
      if (bvalid && bready) begin
        response = bresp;
        break;
      end
    end
    if (waited >= timeout) begin
      timeouts++;
      awvalid <= 0;
      wvalid <= 0;
      $display("ERROR: AXI write to %03h not answered", address);
    end
    write_busy = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    int waited = 0;
    bit address_done = 0;
    while (read_busy)
      @(posedge clk);
    read_busy = 1;
    araddr <= address;
    arprot <= 3'(edges);
    arvalid <= 1;
    rready <= 1;
    while (!address_done && waited < timeout) begin
      @(posedge clk);
      waited++;
      if (arvalid && arready) begin
        address_done = 1;
        arvalid <= 0;
        read_taken_edge = edges;
      end
    end
    response = 2'b11;
    data = 32'hDEAD_BEEF;
    while (waited < timeout) begin
      @(posedge clk);
      waited++;
      if (rvalid && rready) begin
        response = rresp;
        data = rdata;
        break;
      end
    end
    if (waited >= timeout) begin
      timeouts++;
      arvalid <= 0;
      $display("ERROR: AXI read of %03h not answered", address);
    end
    read_busy = 0;
  endtask

  // A write whose response is left waiting, with bready held low
  task automatic write_unanswered(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_done = 0;
    bit data_done = 0;
    write_busy = 1;
    bready <= 0;
    awaddr <= address;
    awvalid <= 1;
    wdata <= data;
    wstrb <= 4'hF;
    wvalid <= 1;
    while (!(address_done && data_done) && waited < timeout) begin
      @(posedge clk);
      waited++;
      if (awvalid && awready) begin
        address_done = 1;
        awvalid <= 0;
      end
      if (wvalid && wready) begin
        data_done = 1;
        wvalid <= 0;
      end
    end
    if (waited >= timeout) begin
      timeouts++;
      $display("ERROR: AXI write to %03h not taken", address);
    end
  endtask

  task automatic release_bready();
    bready <= 1;
    write_busy = 0;
  endtask

  // Raise a read request and leave it up until read_finish
  task automatic read_offer(input logic [11:0] address);
    read_busy = 1;
    araddr <= address;
    arvalid <= 1;
    rready <= 1;
  endtask

  task automatic read_finish(output logic [31:0] data, output logic [1:0] response,
                             output int cycles);
    int waited = 0;
    bit address_done = !arvalid;
    response = 2'b11;
    data = 32'hDEAD_BEEF;
    while (waited < timeout) begin
      @(posedge clk);
      waited++;
      if (!address_done && arvalid && arready) begin
        address_done = 1;
        arvalid <= 0;
      end
      if (rvalid && rready) begin
        response = rresp;
        data = rdata;
        break;
      end
    end
    cycles = waited;
    if (waited >= timeout) begin
      timeouts++;
      arvalid <= 0;
      $display("ERROR: offered AXI read not answered");
    end
    read_busy = 0;
  endtask

endmodule
