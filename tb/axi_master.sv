// AXI4-Lite master on the forwarded cfg_clk
module axi_master (
    input  logic        aclk,
    input  logic        rst_n,
    input  logic        check_enable,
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
  import fec_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int TIMEOUT = 400;

  bit b_expected;
  bit r_expected;
  int response_delay_max;
  realtime write_accept_time;
  realtime write_response_time;
  realtime read_accept_time;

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
    b_expected = 1'b0;
    r_expected = 1'b0;
    response_delay_max = 0;
  end

  // AR and R channel driven directly, for the scan capture test, in which
  // cfg_clk only moves on capture pulses. No read may be queued meanwhile.
  task automatic drive_read(logic valid, logic [11:0] address, logic ready);
    araddr = address;
    arvalid = valid;
    rready = ready;
  endtask

  // Inputs change on the falling edge; ready is looked at just after, since valid
  // may be seen combinationally. Order 0 sends address and data together, 1 the
  // address first, 2 the data first.
  initial begin : write_channel
    axi_request_t request;
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int cycles;
    int delay;
    writes_done = 0;
    forever begin
      @(negedge aclk);
      if (write_requests.size() == 0) continue;
      request = write_requests.pop_front();
      awaddr = request.address;
      wdata = request.data;
      wstrb = request.strobe;
      awvalid = (request.order != 2);
      wvalid = (request.order != 1);
      address_done = 1'b0;
      data_done = 1'b0;
      cycles = 0;
      while (!(address_done && data_done) && cycles <= TIMEOUT) begin
        #1;
        address_fire = awvalid && awready;
        data_fire = wvalid && wready;
        @(negedge aclk);
        if (address_fire) begin
          awvalid = 1'b0;
          awaddr = 12'($urandom);
          address_done = 1'b1;
        end
        if (data_fire) begin
          wvalid = 1'b0;
          wdata = $urandom;
          wstrb = 4'($urandom);
          data_done = 1'b1;
        end
        if (address_fire || data_fire) write_accept_time = $realtime;
        if (request.order == 1 && address_done && !data_done) wvalid = 1'b1;
        if (request.order == 2 && data_done && !address_done) awvalid = 1'b1;
        cycles++;
      end
      if (!(address_done && data_done)) begin
        fail($sformatf("AXI write to 0x%03h not accepted", request.address));
        awvalid = 1'b0;
        wvalid = 1'b0;
      end else begin

        // Response
        b_expected = 1'b1;
        delay = $urandom_range(0, response_delay_max);
        cycles = 0;
        forever begin
          bready = (cycles >= delay);
          #1;
          response_fire = bvalid && bready;
          if (response_fire && bresp != 2'b00) fail($sformatf("AXI write to 0x%03h: bresp %0d", request.address, bresp));
          @(negedge aclk);
          if (response_fire) break;
          cycles++;
          if (cycles > TIMEOUT) begin
            fail($sformatf("AXI write to 0x%03h: no response", request.address));
            break;
          end
        end
        write_response_time = $realtime;
        bready = 1'b0;
        b_expected = 1'b0;
      end
      writes_done = request.tag + 1;
    end
  end

  initial begin : read_channel
    axi_request_t request;
    bit address_fire;
    bit response_fire;
    int cycles;
    int delay;
    logic [31:0] held;
    bit holding;
    logic [31:0] value;
    forever begin
      @(negedge aclk);
      if (read_requests.size() == 0) continue;
      request = read_requests.pop_front();
      value = '0;
      araddr = request.address;
      arvalid = 1'b1;
      cycles = 0;
      address_fire = 1'b0;
      while (!address_fire && cycles <= TIMEOUT) begin
        #1;
        address_fire = arvalid && arready;
        @(negedge aclk);
        cycles++;
      end
      arvalid = 1'b0;
      araddr = 12'($urandom);
      if (!address_fire) begin
        fail($sformatf("AXI read of 0x%03h not accepted", request.address));
      end else begin
        read_accept_time = $realtime;
        r_expected = 1'b1;
        delay = $urandom_range(0, response_delay_max);
        cycles = 0;
        holding = 1'b0;
        forever begin
          rready = (cycles >= delay);
          #1;
          if (rvalid && holding && rdata !== held)
            fail($sformatf("AXI read of 0x%03h: rdata changed while rvalid", request.address));
          if (rvalid) begin
            held = rdata;
            holding = 1'b1;
          end
          response_fire = rvalid && rready;
          if (response_fire) begin
            value = rdata;
            if (rresp != 2'b00) fail($sformatf("AXI read of 0x%03h: rresp %0d", request.address, rresp));
          end
          @(negedge aclk);
          if (response_fire) break;
          cycles++;
          if (cycles > TIMEOUT) begin
            fail($sformatf("AXI read of 0x%03h: no response", request.address));
            break;
          end
        end
        rready = 1'b0;
        r_expected = 1'b0;
      end
      read_results[request.tag] = value;
    end
  end

  // Responses only when asked for, nothing during reset
  always @(negedge aclk) begin
    #2;
    if (check_enable) begin
      if (bvalid && !b_expected) fail("AXI bvalid with no write outstanding");
      if (rvalid && !r_expected) fail("AXI rvalid with no read outstanding");
      if (!rst_n && (awready || wready || arready || bvalid || rvalid))
        fail("AXI handshake output high during rst_n");
    end
  end

  always @(negedge rst_n) begin
    #1;
    if (check_enable && (awready || wready || arready || bvalid || rvalid))
      fail("AXI handshake output high just after rst_n fell");
  end

endmodule
