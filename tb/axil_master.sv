// AXI4-Lite bus master

`timescale 1ns/1ps

module axil_master
  import radome_tb_pkg::*;
(
  input  logic        aclk,
  input  logic        aresetn,

  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 4000;

  // Responses that end an access without a transfer
  localparam logic [2:0] ABORTED = 3'b100;

  int accesses;
  int last_wait;
  int last_latency;
  // Rising edges so far, counted by the clock generator before each edge
  int edges;
  int last_done_edge;
  int last_start_edge;
  bit last_write_taken;
  bit write_open;
  bit read_open;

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
    accesses = 0;
    last_wait = 0;
    last_latency = 0;
    edges = 0;
    last_done_edge = 0;
    last_start_edge = 0;
    last_write_taken = 0;
    write_open = 0;
    read_open = 0;
  end

  task automatic hang(input string what, input logic [15:0] address);
    bench_fail($sformatf("axi %s at 0x%04h got no answer in %0d cycles", what, address, TIMEOUT));
  endtask

  // Drop every valid, as a master must when aresetn is asserted
  task automatic idle();
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b0;
    arvalid <= 1'b0;
    rready <= 1'b0;
    write_open = 0;
    read_open = 0;
  endtask

  // Every decision is taken at the falling edge, where the slave's outputs are settled, and
  // concerns the rising edge that follows, so no simulator can order it against the slave

  // Write one word; response is ABORTED if aresetn fell first
  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic [2:0] response,
                       input logic [3:0] strobe = 4'hF);
    bit address_pending;
    bit data_pending;
    bit address_taken;
    bit data_taken;
    int cycles;
    accesses++;
    write_open = 1;
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobe;
    wvalid <= 1'b1;
    bready <= 1'b1;
    address_pending = 1;
    data_pending = 1;
    cycles = 0;
    response = ABORTED;
    last_write_taken = 0;
    while (address_pending || data_pending) begin
      @(negedge aclk);
      if (!aresetn) begin
        idle();
        return;
      end
      address_taken = address_pending && awready;
      data_taken = data_pending && wready;
      if (address_taken || data_taken) begin
        last_start_edge = edges + 1;
        @(posedge aclk);
        if (address_taken) begin
          address_pending = 0;
          awvalid <= 1'b0;
        end
        if (data_taken) begin
          data_pending = 0;
          wvalid <= 1'b0;
        end
      end
      cycles++;
      if (cycles > TIMEOUT)
        hang("write", address);
    end
    last_write_taken = 1;
    last_latency = 0;
    forever begin
      @(negedge aclk);
      if (!aresetn) begin
        idle();
        return;
      end
      if (bvalid) begin
        response = {1'b0, bresp};
        last_done_edge = edges + 1;
        @(posedge aclk);
        bready <= 1'b0;
        write_open = 0;
        last_wait = cycles;
        return;
      end
      last_latency++;
      cycles++;
      if (cycles > TIMEOUT)
        hang("write response", address);
    end
  endtask

  // Read one word; response is ABORTED if aresetn fell first
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [2:0] response);
    int cycles;
    accesses++;
    read_open = 1;
    araddr <= address;
    arvalid <= 1'b1;
    rready <= 1'b1;
    cycles = 0;
    response = ABORTED;
    data = '0;
    forever begin
      @(negedge aclk);
      if (!aresetn) begin
        idle();
        return;
      end
      if (arready) begin
        last_start_edge = edges + 1;
        @(posedge aclk);
        arvalid <= 1'b0;
        break;
      end
      cycles++;
      if (cycles > TIMEOUT)
        hang("read", address);
    end
    last_latency = 0;
    forever begin
      @(negedge aclk);
      if (!aresetn) begin
        idle();
        return;
      end
      if (rvalid) begin
        data = rdata;
        response = {1'b0, rresp};
        last_done_edge = edges + 1;
        @(posedge aclk);
        rready <= 1'b0;
        read_open = 0;
        last_wait = cycles;
        return;
      end
      last_latency++;
      cycles++;
      if (cycles > TIMEOUT)
        hang("read data", address);
    end
  endtask

  // Read with rready held low: read_held returns once the address is taken, and read_release
  // raises rready and takes the data, so that rvalid stays high in between
  task automatic read_held(input logic [15:0] address);
    int cycles;
    accesses++;
    read_open = 1;
    araddr <= address;
    arvalid <= 1'b1;
    rready <= 1'b0;
    cycles = 0;
    forever begin
      @(negedge aclk);
      if (!aresetn) begin
        idle();
        return;
      end
      if (arready) begin
        last_start_edge = edges + 1;
        @(posedge aclk);
        arvalid <= 1'b0;
        return;
      end
      cycles++;
      if (cycles > TIMEOUT)
        hang("read", address);
    end
  endtask

  task automatic read_release(output logic [31:0] data, output logic [2:0] response);
    int cycles;
    cycles = 0;
    response = ABORTED;
    data = '0;
    @(negedge aclk);
    rready <= 1'b1;
    forever begin
      if (!aresetn) begin
        idle();
        return;
      end
      if (rvalid) begin
        data = rdata;
        response = {1'b0, rresp};
        last_done_edge = edges + 1;
        @(posedge aclk);
        rready <= 1'b0;
        read_open = 0;
        return;
      end
      cycles++;
      if (cycles > TIMEOUT)
        hang("read data", araddr);
      @(negedge aclk);
    end
  endtask

  // Offer a write address alone and return once it is taken
  task automatic write_address_only(input logic [15:0] address);
    int cycles;
    write_open = 1;
    awaddr <= address;
    awvalid <= 1'b1;
    cycles = 0;
    forever begin
      @(negedge aclk);
      if (!aresetn) begin
        idle();
        return;
      end
      if (awready) begin
        @(posedge aclk);
        awvalid <= 1'b0;
        return;
      end
      cycles++;
      if (cycles > TIMEOUT)
        hang("write address", address);
    end
  endtask

  // Check that no response comes without its access
  always @(negedge aclk) begin
    if (judging && aresetn && bvalid && !write_open)
      bench_fail("axi write response with no write open");
    if (judging && aresetn && rvalid && !read_open)
      bench_fail("axi read data with no read open");
  end

endmodule
