// AXI4-Stream sink
`timescale 1ns/1ps

module kf_stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic [63:0] tdata,
  output logic        tready);

  // back-pressure, set by the test
  int ready_percent = 100;
  real drive_delay_ns = 2.0;

  // received beats
  logic [63:0] beats[$];
  bit lasts[$];
  int errors = 0;

  // protocol state
  int reset_cycles = 0;
  bit waiting = 0;
  logic [63:0] held_data;
  logic held_last;

  initial tready = 0;

  // set once the verdict is printed, so that it stays the last line
  bit quiet = 0;

  task automatic protocol_error(input string message);
    errors++;
    if (!quiet)
      $display("BENCH ERROR stream @%0t: %s", $time, message);
  endtask

  task automatic clear();
    beats.delete();
    lasts.delete();
  endtask

  always @(posedge clk) begin
    // check valid held and payload stable until ready
    if (!rst_n || reset_cycles > 0) begin
      waiting <= 0;
    end else begin
      if (waiting && !tvalid)
        protocol_error("tvalid dropped before tready");
      if (waiting && tvalid && (tdata !== held_data || tlast !== held_last))
        protocol_error("tdata or tlast changed while waiting for tready");
      waiting <= tvalid && !tready;
    end
    held_data <= tdata;
    held_last <= tlast;

    // expect quiet outputs once a clk reset has gone through the synchronizer
    if (!rst_n) begin
      reset_cycles <= reset_cycles < 8 ? reset_cycles + 1 : reset_cycles;
      if (reset_cycles >= 4 && tvalid)
        protocol_error("m_axis_tvalid high while rst_n is low");
    end else begin
      reset_cycles <= 0;
    end

    // collect beats
    if (tvalid && tready && rst_n) begin
      beats.push_back(tdata);
      lasts.push_back(tlast);
    end

    // change ready only away from the clock edge
    #(drive_delay_ns);
    tready = $urandom_range(99) < ready_percent;
  end

endmodule
