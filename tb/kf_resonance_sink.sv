// Resonance controller sink
`timescale 1ns/1ps

module kf_resonance_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rc_valid,
  input  logic [31:0] rc_detune,
  input  logic [2:0]  rc_cavity,
  output logic        rc_ready);

  // back-pressure, set by the test
  int ready_percent = 100;
  real drive_delay_ns = 2.0;

  // received pairs
  logic [31:0] detunes[$];
  logic [2:0] cavities[$];
  longint arrival_cycles[$];
  int errors = 0;
  longint cycle = 0;

  // protocol state
  int reset_cycles = 0;
  bit waiting = 0;
  logic [31:0] held_detune;
  logic [2:0] held_cavity;

  initial rc_ready = 0;

  // set once the verdict is printed, so that it stays the last line
  bit quiet = 0;

  task automatic protocol_error(input string message);
    errors++;
    if (!quiet)
      $display("BENCH ERROR resonance @%0t: %s", $time, message);
  endtask

  task automatic clear();
    detunes.delete();
    cavities.delete();
    arrival_cycles.delete();
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // check the presented pair stays until taken
    if (!rst_n || reset_cycles > 0) begin
      waiting <= 0;
    end else begin
      if (waiting && !rc_valid)
        protocol_error("rc_valid dropped before rc_ready");
      if (waiting && rc_valid && (rc_detune !== held_detune || rc_cavity !== held_cavity))
        protocol_error("rc_detune or rc_cavity changed while waiting for rc_ready");
      waiting <= rc_valid && !rc_ready;
    end
    held_detune <= rc_detune;
    held_cavity <= rc_cavity;

    // expect quiet outputs once a clk reset has gone through the synchronizer
    if (!rst_n) begin
      reset_cycles <= reset_cycles < 8 ? reset_cycles + 1 : reset_cycles;
      if (reset_cycles >= 4 && rc_valid)
        protocol_error("rc_valid high while rst_n is low");
    end else begin
      reset_cycles <= 0;
    end

    // collect pairs
    if (rc_valid && rc_ready && rst_n) begin
      detunes.push_back(rc_detune);
      cavities.push_back(rc_cavity);
      arrival_cycles.push_back(cycle);
    end

    // change ready only away from the clock edge
    #(drive_delay_ns);
    rc_ready = $urandom_range(99) < ready_percent;
  end

endmodule
