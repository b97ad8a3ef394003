// AXI4-Lite master
`timescale 1ns/1ps

module kf_axil_master (
  input  logic        aclk,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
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
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp);

  localparam int ABORTED = -1;
  localparam int TIMED_OUT = -2;

  // transfer shape, set by the test
  real drive_delay_ns = 2.0;
  int valid_delay_max = 0;
  int ready_delay_min = 0;
  int ready_delay_max = 0;
  bit rready_always = 0;
  int channel_order = 0;
  int timeout_cycles = 4000;

  // counters for the test
  int errors = 0;
  longint write_accepts = 0;
  longint read_accepts = 0;

  initial begin
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    awaddr = '0;
    awprot = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
    arprot = '0;
  end

  // pick the address and data delays of one write
  task automatic pick_delays(output int address_delay, output int data_delay);
    int order;
    int first;
    int second;
    order = channel_order;
    if (order == 3)
      order = $urandom_range(2);
    first = valid_delay_max > 0 ? $urandom_range(valid_delay_max) : 0;
    second = first + (valid_delay_max > 0 ? $urandom_range(1, valid_delay_max) : 1);
    case (order)
      0: begin
        address_delay = first;
        data_delay = first;
      end
      1: begin
        address_delay = first;
        data_delay = second;
      end
      default: begin
        address_delay = second;
        data_delay = first;
      end
    endcase
  endtask

  // drive one write on the bus, response is BRESP or ABORTED or TIMED_OUT
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response);
    int address_delay;
    int data_delay;
    int ready_delay;
    int waited;
    bit address_done;
    bit data_done;
    pick_delays(address_delay, data_delay);
    ready_delay = ready_delay_max > 0 ? $urandom_range(ready_delay_max, ready_delay_min) : 0;
    address_done = 0;
    data_done = 0;
    waited = 0;
    response = TIMED_OUT;

    // change bus signals only away from the clock edge
    #(drive_delay_ns);
    awaddr = address;
    awprot = 3'b000;
    wdata = data;
    wstrb = strobe;
    forever begin
      awvalid = !address_done && waited >= address_delay;
      wvalid = !data_done && waited >= data_delay;
      bready = address_done && data_done && ready_delay == 0;
      if (address_done && data_done && ready_delay > 0)
        ready_delay--;
      @(posedge aclk);
      if (!aresetn) begin
        response = ABORTED;
        break;
      end
      if (awvalid && awready)
        address_done = 1;
      if (wvalid && wready)
        data_done = 1;
      if (bvalid && bready) begin
        response = bresp;
        break;
      end
      waited++;
      if (waited > timeout_cycles)
        break;
      #(drive_delay_ns);
    end
    #(drive_delay_ns);
    awvalid = 0;
    wvalid = 0;
    bready = 0;
  endtask

  // drive one read on the bus
  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output int response);
    int address_delay;
    int ready_delay;
    int waited;
    bit address_done;
    address_delay = valid_delay_max > 0 ? $urandom_range(valid_delay_max) : 0;
    ready_delay = ready_delay_max > 0 && !rready_always ? $urandom_range(ready_delay_max, ready_delay_min) : 0;
    address_done = 0;
    waited = 0;
    data = 'x;
    response = TIMED_OUT;

    // change bus signals only away from the clock edge
    #(drive_delay_ns);
    araddr = address;
    arprot = 3'b000;
    forever begin
      arvalid = !address_done && waited >= address_delay;
      rready = rready_always || address_done && ready_delay == 0;
      if (address_done && ready_delay > 0)
        ready_delay--;
      @(posedge aclk);
      if (!aresetn) begin
        response = ABORTED;
        break;
      end
      if (arvalid && arready)
        address_done = 1;
      if (rvalid && rready) begin
        data = rdata;
        response = rresp;
        break;
      end
      waited++;
      if (waited > timeout_cycles)
        break;
      #(drive_delay_ns);
    end
    #(drive_delay_ns);
    arvalid = 0;
    rready = rready_always;
  endtask

  // hold RREADY high between reads too, as a master with room for read data may
  task automatic hold_rready(input bit value);
    wait (read_tickets == reads_served);
    @(posedge aclk);
    #(drive_delay_ns);
    rready_always = value;
    rready = value;
  endtask

  // Requests are queued to one server process per channel, so that the bus code exists once
  // however many places in the bench call write and read.
  logic [15:0] write_addresses[$];
  logic [31:0] write_data[$];
  logic [3:0] write_strobes[$];
  int write_responses[$];
  int write_tickets = 0;
  int writes_served = 0;
  logic [15:0] read_addresses[$];
  logic [31:0] read_data[$];
  int read_responses[$];
  int read_tickets = 0;
  int reads_served = 0;

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output int response);
    int ticket;
    ticket = write_tickets;
    write_addresses.push_back(address);
    write_data.push_back(data);
    write_strobes.push_back(strobe);
    write_tickets++;
    wait (writes_served > ticket);
    response = write_responses[ticket];
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output int response);
    int ticket;
    ticket = read_tickets;
    read_addresses.push_back(address);
    read_tickets++;
    wait (reads_served > ticket);
    data = read_data[ticket];
    response = read_responses[ticket];
  endtask

  initial begin
    int response;
    forever begin
      wait (write_tickets > writes_served);
      bus_write(write_addresses[writes_served], write_data[writes_served], write_strobes[writes_served], response);
      write_responses.push_back(response);
      writes_served++;
    end
  end

  initial begin
    int response;
    logic [31:0] data;
    forever begin
      wait (read_tickets > reads_served);
      bus_read(read_addresses[reads_served], data, response);
      read_data.push_back(data);
      read_responses.push_back(response);
      reads_served++;
    end
  end

  // protocol checks on the slave outputs
  int reset_age = 0;
  bit read_open = 0;
  bit address_seen = 0;
  bit data_seen = 0;
  bit response_waiting = 0;
  bit read_waiting = 0;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  // set once the verdict is printed, so that it stays the last line
  bit quiet = 0;

  task automatic protocol_error(input string message);
    errors++;
    if (!quiet)
      $display("BENCH ERROR axil @%0t: %s", $time, message);
  endtask

  bit trace = 0;

  initial
    trace = $test$plusargs("trace_axil");

  always @(posedge aclk) begin
    if (trace)
      $display("axil @%0t: aw %b%b %h w %b%b %h/%b b %b%b %b ar %b%b %h r %b%b %h %b", $time, awvalid, awready,
               awaddr, wvalid, wready, wdata, wstrb, bvalid, bready, bresp, arvalid, arready, araddr, rvalid,
               rready, rdata, rresp);
    if (!aresetn) begin
      reset_age <= reset_age + 1;
      address_seen <= 0;
      data_seen <= 0;
      response_waiting <= 0;
      read_waiting <= 0;
      read_open <= 0;
      if (reset_age >= 4 && (bvalid || rvalid || awready || wready || arready))
        protocol_error("slave output active while aresetn is low");
    end else begin
      reset_age <= 0;

      // valid held until ready, payload stable
      if (response_waiting && !bvalid)
        protocol_error("bvalid dropped before bready");
      if (response_waiting && bvalid && bresp !== held_bresp)
        protocol_error("bresp changed while waiting for bready");
      if (read_waiting && !rvalid)
        protocol_error("rvalid dropped before rready");
      if (read_waiting && rvalid && (rdata !== held_rdata || rresp !== held_rresp))
        protocol_error("rdata or rresp changed while waiting for rready");
      response_waiting <= bvalid && !bready;
      read_waiting <= rvalid && !rready;
      held_bresp <= bresp;
      held_rdata <= rdata;
      held_rresp <= rresp;

      // nothing accepted while a response is still open
      if ((awvalid && awready || arvalid && arready) && (address_seen && data_seen || read_open))
        protocol_error("transfer accepted before the response of the previous one was taken");

      // responses only to accepted requests
      if (bvalid && !(address_seen && data_seen))
        protocol_error("bvalid without an accepted write");
      if (rvalid && !read_open)
        protocol_error("rvalid without an accepted read");
      if (awvalid && awready) begin
        address_seen <= 1;
        write_accepts <= write_accepts + 1;
      end
      if (wvalid && wready)
        data_seen <= 1;
      if (bvalid && bready) begin
        address_seen <= 0;
        data_seen <= 0;
      end
      if (arvalid && arready) begin
        read_open <= 1;
        read_accepts <= read_accepts + 1;
      end
      if (rvalid && rready)
        read_open <= 0;
    end
  end

endmodule
