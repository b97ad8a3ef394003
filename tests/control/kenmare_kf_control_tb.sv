// kenmare_kf control bench
`timescale 1ns/1ps

module kenmare_kf_control_tb #(
  parameter int LANES = 2
);

  // register map
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] HOLD_ADDRESS = 16'h000C;
  localparam logic [15:0] ROUND_PERIOD_ADDRESS = 16'h0010;
  localparam logic [15:0] SAMPLE_T_ADDRESS = 16'h0014;
  localparam logic [15:0] ROUND_COUNT_ADDRESS = 16'h0030;
  localparam logic [31:0] HOLD_RESET = 32'h0000_00FF;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int NO_RESPONSE = -1;

  // clk reset timing
  localparam int RESET_STAGES = 4;
  localparam int RESET_LOW_CYCLES = 6;
  localparam int SWEEP_OFFSETS = 24;
  localparam int TRAFFIC_LEAD = 32;
  localparam int TRAFFIC_TAIL = 64;
  localparam int DRAIN_CYCLES = 200;

  // slot timing: 222, 168 and 166 cycles with one, two and three lanes
  localparam int CAVITIES = 8;
  localparam int SLOT_CYCLES = LANES == 1 ? 222 : LANES == 2 ? 168 : 166;
  localparam int DRIVE_SLOT_CYCLE = LANES == 1 ? 212 : SLOT_CYCLES - 2;
  localparam int DRIVE_TO_SLOT = SLOT_CYCLES - DRIVE_SLOT_CYCLE;
  localparam int LAST_SLOT_CYCLE = SLOT_CYCLES - 1;
  localparam int ROUND_CYCLES = CAVITIES * SLOT_CYCLES;
  localparam int START_TO_DRIVE = 3 + DRIVE_SLOT_CYCLE;
  localparam int RESTART_TO_DRIVE = SLOT_CYCLES + 1;
  localparam logic [1:0] PHASE_ROUND = 2'd1;

  // run settings
  string test_name;
  real period_ns;
  real drive_ns;
  int aclk_phase;
  longint watchdog_cycles;

  // clocks and resets
  // edges counts the rising clk edges. Clock cycle n runs from edge n to edge n + 1.
  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 1;
  logic aresetn = 1;
  longint edges = 0;
  longint aclk_first_edge;

  // rf feedback port
  logic rf_drive_valid;
  logic [2:0] rf_drive_cavity;
  logic signed [17:0] rf_drive_i;
  logic signed [17:0] rf_drive_q;

  // resonance and stream ports
  logic rc_valid;
  logic [31:0] rc_detune;
  logic [2:0] rc_cavity;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic [7:0] scan_out;

  // AXI4-Lite port
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  kenmare_kf #(
    .LANES (LANES)
  ) dut (
    .clk,
    .aclk,
    .rst_n,
    .aresetn,
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out,
    .rf_sample_valid(1'b0),
    .rf_sample_cavity(3'd0),
    .rf_probe_i(18'd0),
    .rf_probe_q(18'd0),
    .rf_forward_i(18'd0),
    .rf_forward_q(18'd0),
    .rf_drive_valid,
    .rf_drive_cavity,
    .rf_drive_i,
    .rf_drive_q,
    .rc_valid,
    .rc_ready(1'b1),
    .rc_detune,
    .rc_cavity,
    .m_axis_tvalid,
    .m_axis_tlast,
    .m_axis_tready(1'b1),
    .m_axis_tdata,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_awaddr,
    .s_axil_awprot(3'b000),
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_wdata,
    .s_axil_wstrb,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_bresp,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_araddr,
    .s_axil_arprot(3'b000),
    .s_axil_rvalid,
    .s_axil_rready,
    .s_axil_rdata,
    .s_axil_rresp);

  // generate clk and aclk = clk / 2
  // Count the edge before raising clk, so that every process woken by the edge reads its number.
  // Phase 1 delays aclk by one clk cycle.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    if (!$value$plusargs("aclk_phase=%d", aclk_phase))
      aclk_phase = 0;
    drive_ns = period_ns / 4.0;
    aclk_first_edge = aclk_phase != 0 ? 2 : 1;
    if (aclk_phase != 0) begin
      #(period_ns / 2.0);
      edges++;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
    #(period_ns / 2.0);
    forever begin
      edges++;
      clk = 1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Verdict

  int errors = 0;
  int printed_errors = 40;
  bit finishing = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= printed_errors)
      $display("BENCH ERROR @%0t edge %0d: %s", $time, edges, message);
    else if (errors == printed_errors + 1)
      $display("further errors are counted, not printed");
  endtask

  task automatic finish_bench();
    finishing = 1;
    $display("test %s phase %0d: %0d errors", test_name, aclk_phase, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    forever
      #(period_ns);
  endtask

  always @(posedge clk)
    if (!finishing && edges > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      NO_RESPONSE: return "no response";
      default: return $sformatf("response %0d", response);
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clock waits

  task automatic wait_edge(input longint number);
    if (edges > number)
      fail($sformatf("bench late: edge %0d already passed", number));
    while (edges < number)
      @(posedge clk);
  endtask

  function automatic longint aclk_edge_at_or_before(input longint number);
    return number - (((number - aclk_first_edge) % 2) + 2) % 2;
  endfunction

  function automatic longint aclk_edge_at_or_after(input longint number);
    return aclk_edge_at_or_before(number + 1);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Single host accesses
  // Each starts at an aclk edge, changes the bus a quarter clk period after it, and returns at the
  // edge of its response, so that a following call offers its transfer in the next cycle.

  task automatic host_write(input logic [15:0] address, input logic [31:0] data, output int response,
                            output longint handshake);
    response = NO_RESPONSE;
    handshake = -1;
    #(drive_ns);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    for (int waited = 0; waited < 400; waited++) begin
      @(posedge aclk);
      if (handshake >= 0 && s_axil_bvalid) begin
        response = s_axil_bresp;
        break;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        handshake = edges;
        #(drive_ns);
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
    end
    if (response == NO_RESPONSE) begin
      fail($sformatf("write %h <= %h: no %s within 400 aclk cycles", address, data,
                     handshake < 0 ? "handshake" : "response"));
      #(drive_ns);
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
    end
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data, output int response,
                           output longint response_edge);
    bit accepted;
    response = NO_RESPONSE;
    response_edge = -1;
    accepted = 0;
    data = '0;
    #(drive_ns);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    for (int waited = 0; waited < 400; waited++) begin
      @(posedge aclk);
      if (accepted && s_axil_rvalid) begin
        response = s_axil_rresp;
        data = s_axil_rdata;
        response_edge = edges;
        break;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        accepted = 1;
        #(drive_ns);
        s_axil_arvalid = 0;
      end
    end
    if (response == NO_RESPONSE) begin
      fail($sformatf("read %h: no %s within 400 aclk cycles", address, accepted ? "response" : "handshake"));
      #(drive_ns);
      s_axil_arvalid = 0;
    end
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data, output longint handshake);
    int response;
    host_write(address, data, response, handshake);
    if (response != OKAY && response != NO_RESPONSE)
      fail($sformatf("write %h <= %h: %s, expected OKAY", address, data, response_name(response)));
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data, output longint response_edge);
    int response;
    host_read(address, data, response, response_edge);
    if (response != OKAY && response != NO_RESPONSE)
      fail($sformatf("read %h: %s, expected OKAY", address, response_name(response)));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Power-up

  // Start with both resets high, so that their synchronizers fill with ones and the fall reaches
  // every asynchronous reset as an edge. Verilator starts the synchronizers at 0, which gives no
  // edge, and a flop behind a closed clock gate then keeps its start value (HOLD read 0).
  task automatic power_up();
    rst_n = 1;
    aresetn = 1;
    wait_edge(8);
    #(period_ns / 3.0);
    rst_n = 0;
    aresetn = 0;
    wait_edge(24);
    #(period_ns / 4.0);
    rst_n = 1;
    wait_edge(25);
    #(period_ns / 4.0);
    aresetn = 1;
    wait_edge(48);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reset sweep: handshake monitor

  typedef struct {
    bit write;
    longint handshake;
    logic [31:0] data;
    bit responded;
    int response;
    logic [31:0] read_data;
  } transfer_t;

  transfer_t transfers[$];
  bit tracking = 0;
  int open_write = -1;
  int open_read = -1;
  string sweep_label = "";

  // Sample the channels at every aclk edge, responses first
  always @(posedge aclk) begin
    if (tracking) begin
      if (s_axil_bvalid && s_axil_bready) begin
        if (open_write < 0) begin
          fail($sformatf("%s: write response %s with no write open", sweep_label, response_name(s_axil_bresp)));
        end else begin
          transfers[open_write].responded = 1;
          transfers[open_write].response = s_axil_bresp;
          open_write = -1;
        end
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (open_read < 0) begin
          fail($sformatf("%s: read response %s with no read open", sweep_label, response_name(s_axil_rresp)));
        end else begin
          transfers[open_read].responded = 1;
          transfers[open_read].response = s_axil_rresp;
          transfers[open_read].read_data = s_axil_rdata;
          open_read = -1;
        end
      end
      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
        fail($sformatf("%s: AW and W handshakes apart (AW %b, W %b)", sweep_label,
                       s_axil_awvalid && s_axil_awready, s_axil_wvalid && s_axil_wready));
      if (s_axil_awvalid && s_axil_awready) begin
        if (open_write >= 0 || open_read >= 0)
          fail($sformatf("%s: write accepted while another transfer is open", sweep_label));
        transfers.push_back('{write: 1, handshake: edges, data: s_axil_wdata, responded: 0,
                              response: NO_RESPONSE, read_data: '0});
        open_write = transfers.size() - 1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        if (open_write >= 0 || open_read >= 0)
          fail($sformatf("%s: read accepted while another transfer is open", sweep_label));
        transfers.push_back('{write: 0, handshake: edges, data: '0, responded: 0, response: NO_RESPONSE,
                              read_data: '0});
        open_read = transfers.size() - 1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Reset sweep: traffic

  bit traffic_stop = 0;
  bit writes_offered = 0;
  bit reads_offered = 0;

  // Offer writes to SAMPLE_T back to back, a new value after every handshake
  task automatic offer_writes(input logic [31:0] base);
    logic [31:0] serial;
    serial = 0;
    writes_offered = 1;
    #(drive_ns);
    s_axil_awaddr = SAMPLE_T_ADDRESS;
    s_axil_wstrb = 4'hF;
    s_axil_wdata = base;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    forever begin
      @(posedge aclk);
      if (s_axil_awvalid && s_axil_awready) begin
        #(drive_ns);
        if (traffic_stop)
          break;
        serial++;
        s_axil_wdata = base + serial;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    writes_offered = 0;
  endtask

  // Offer reads of HOLD back to back
  task automatic offer_reads();
    reads_offered = 1;
    #(drive_ns);
    s_axil_araddr = HOLD_ADDRESS;
    s_axil_arvalid = 1;
    forever begin
      @(posedge aclk);
      if (s_axil_arvalid && s_axil_arready) begin
        #(drive_ns);
        if (traffic_stop)
          break;
      end
    end
    s_axil_arvalid = 0;
    reads_offered = 0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reset sweep

  int sweep_bad_offsets = 0;
  int sweep_writes = 0;
  int sweep_reads = 0;
  int sweep_slverr = 0;
  int sweep_completed = 0;

  // Reset clk alone a third of a period after edge fall, in mid-traffic
  task automatic sweep_offset(input int offset);
    longint start;
    longint fall;
    longint entry;
    longint leave;
    longint drain_limit;
    longint response_edge;
    int response;
    int in_reset;
    int writes;
    int reads;
    int slverr;
    int completed;
    int after_writes;
    int after_reads;
    int before_fall;
    logic [31:0] last_write;
    logic [31:0] data;
    string what;

    start = edges + 16;
    start -= start % 2;
    fall = start + TRAFFIC_LEAD + offset;
    entry = fall + RESET_STAGES;
    leave = fall + RESET_LOW_CYCLES + RESET_STAGES;
    sweep_label = $sformatf("phase %0d offset %0d", aclk_phase, offset);

    // start the traffic
    transfers.delete();
    open_write = -1;
    open_read = -1;
    traffic_stop = 0;
    wait_edge(start);
    tracking = 1;
    fork
      offer_writes({8'h5A, 4'(aclk_phase), 4'(offset >> 4), 4'(offset), 12'h000});
      offer_reads();
    join_none

    // pulse rst_n
    wait_edge(fall);
    #(period_ns / 3.0);
    rst_n = 0;
    wait_edge(fall + RESET_LOW_CYCLES);
    #(period_ns / 4.0);
    rst_n = 1;

    // stop the traffic and let the open transfers finish
    wait_edge(leave + TRAFFIC_TAIL);
    traffic_stop = 1;
    drain_limit = edges + DRAIN_CYCLES;
    while ((writes_offered || reads_offered || open_write >= 0 || open_read >= 0) && edges < drain_limit)
      @(posedge clk);
    tracking = 0;
    if (writes_offered || reads_offered || open_write >= 0 || open_read >= 0) begin
      fail($sformatf("%s: traffic still open %0d cycles after the stop (writes offered %b, reads offered %b, write open %b, read open %b)",
                     sweep_label, DRAIN_CYCLES, writes_offered, reads_offered, open_write >= 0, open_read >= 0));
      finish_bench();
    end

    // judge every transfer
    in_reset = 0;
    writes = 0;
    reads = 0;
    slverr = 0;
    completed = 0;
    after_writes = 0;
    after_reads = 0;
    before_fall = 0;
    last_write = '0;
    foreach (transfers[index]) begin
      transfer_t transfer;
      transfer = transfers[index];
      what = transfer.write ? $sformatf("write %h to SAMPLE_T", transfer.data) : "read of HOLD";
      if (transfer.write)
        writes++;
      else
        reads++;
      if (transfer.response == SLVERR)
        slverr++;
      if (transfer.handshake <= fall)
        before_fall++;
      if (transfer.responded)
        completed++;
      else
        fail($sformatf("%s: %s handshaken at edge %0d got no response", sweep_label, what, transfer.handshake));
      if (transfer.handshake > entry && transfer.handshake <= leave) begin
        in_reset++;
        fail($sformatf("%s: %s handshaken at edge E+%0d, %s (the clk logic entered reset at edge E = %0d and leaves it at L = %0d)",
                       sweep_label, what, transfer.handshake - entry, response_name(transfer.response), entry,
                       leave));
      end else if (transfer.handshake > leave && transfer.responded && transfer.response != OKAY) begin
        fail($sformatf("%s: %s handshaken at edge %0d after the reset (left at %0d) got %s",
                       sweep_label, what, transfer.handshake, leave, response_name(transfer.response)));
      end
      if (!transfer.write && transfer.response == OKAY && transfer.read_data !== HOLD_RESET)
        fail($sformatf("%s: read of HOLD handshaken at edge %0d returned %h with OKAY, expected %h",
                       sweep_label, transfer.handshake, transfer.read_data, HOLD_RESET));
      if (!transfer.write && transfer.response == SLVERR && transfer.read_data !== '0)
        fail($sformatf("%s: read of HOLD handshaken at edge %0d returned %h with SLVERR, expected 0",
                       sweep_label, transfer.handshake, transfer.read_data));
      if (transfer.handshake > leave) begin
        if (transfer.write) begin
          after_writes++;
          last_write = transfer.data;
        end else begin
          after_reads++;
        end
      end
    end
    if (before_fall == 0)
      fail($sformatf("%s: no transfer before the fall of rst_n", sweep_label));
    if (after_writes == 0 || after_reads == 0)
      fail($sformatf("%s: %0d writes and %0d reads after the reset, expected both", sweep_label, after_writes,
                     after_reads));

    // read back the last write after the reset
    wait_edge(aclk_edge_at_or_after(edges + 4));
    host_read(SAMPLE_T_ADDRESS, data, response, response_edge);
    if (response != OKAY || (after_writes > 0 && data !== last_write))
      fail($sformatf("%s: SAMPLE_T reads %h with %s, expected %h (last write after the reset)", sweep_label, data,
                     response_name(response), last_write));

    $display("reset_sweep phase %0d offset %2d: rst_n falls after edge %0d, reset from edge %0d to %0d, %0d writes, %0d reads, %0d SLVERR, %0d handshakes in (E, L]",
             aclk_phase, offset, fall, entry, leave, writes, reads, slverr, in_reset);
    if (in_reset > 0)
      sweep_bad_offsets++;
    sweep_writes += writes;
    sweep_reads += reads;
    sweep_slverr += slverr;
    sweep_completed += completed;
  endtask

  task automatic test_reset_sweep();
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++)
      sweep_offset(offset);
    $display("reset_sweep phase %0d: %0d offsets, %0d with handshakes in (E, L], %0d transfers completed (%0d writes, %0d reads, %0d SLVERR)",
             aclk_phase, SWEEP_OFFSETS, sweep_bad_offsets, sweep_completed, sweep_writes, sweep_reads, sweep_slverr);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run restart: drive and run monitors

  longint drive_cycles[$];
  int drive_cavities[$];

  always @(negedge clk)
    if (rf_drive_valid === 1'b1) begin
      drive_cycles.push_back(edges);
      drive_cavities.push_back(int'(rf_drive_cavity));
    end

  // Note each change of the run flop with the slot position of the cycle at whose end it changed.
  // The flop only tells where a write took effect. Every verdict comes from the ports and reads.
  typedef struct {
    longint cycle;
    bit value;
    bit in_round;
    int cavity;
    int slot_cycle;
  } run_change_t;

  run_change_t run_changes[$];
  bit run_seen = 0;
  bit seen_in_round = 0;
  int seen_cavity = 0;
  int seen_slot_cycle = 0;

  always @(negedge clk) begin
    if (dut.u_control_registers.run !== run_seen)
      run_changes.push_back('{cycle: edges - 1, value: dut.u_control_registers.run, in_round: seen_in_round,
                              cavity: seen_cavity, slot_cycle: seen_slot_cycle});
    run_seen = dut.u_control_registers.run;
    seen_in_round = dut.u_sequencer.phase == PHASE_ROUND;
    seen_cavity = int'(dut.u_sequencer.cavity);
    seen_slot_cycle = int'(dut.u_sequencer.slot_cycle);
  end

  function automatic int run_change_after(input longint cycle, input bit value);
    foreach (run_changes[index])
      if (run_changes[index].cycle >= cycle && run_changes[index].value == value)
        return index;
    return -1;
  endfunction

  function automatic int drive_after(input longint cycle);
    foreach (drive_cycles[index])
      if (drive_cycles[index] > cycle)
        return index;
    return -1;
  endfunction

  // Wait for the first drive output after a cycle, of one cavity or of any (cavity < 0)
  task automatic wait_drive(input int cavity, input longint after, input int limit, output int found);
    longint deadline;
    deadline = edges + limit;
    found = -1;
    forever begin
      foreach (drive_cycles[index])
        if (drive_cycles[index] > after && (cavity < 0 || drive_cavities[index] == cavity)) begin
          found = index;
          return;
        end
      if (edges >= deadline)
        break;
      @(posedge clk);
    end
    fail($sformatf("no drive output of %s after cycle %0d within %0d cycles",
                   cavity < 0 ? "any cavity" : $sformatf("cavity %0d", cavity), after, limit));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run restart

  longint effect_latency;
  longint write_gap;
  int restart_cases = 0;
  int stop_cases = 0;
  int failed_cases = 0;
  int late_sets = 0;
  int clear_first = SLOT_CYCLES;
  int clear_last = -1;
  int set_first = SLOT_CYCLES;
  int set_last = -1;

  // Set run from a stopped estimator and check cavity 0's drive in t + 3 + DRIVE_SLOT_CYCLE
  task automatic start_run(input string what, output bit ok);
    longint issue;
    longint handshake;
    longint t;
    int change;
    int drive;
    ok = 0;
    issue = aclk_edge_at_or_after(edges + 2);
    wait_edge(issue);
    write_okay(CONTROL_ADDRESS, 32'h1, handshake);
    change = run_change_after(issue, 1);
    if (change < 0) begin
      fail($sformatf("%s: the run flop did not rise after the write", what));
      return;
    end
    effect_latency = run_changes[change].cycle - issue;
    t = run_changes[change].cycle - 1;
    wait_drive(-1, t, START_TO_DRIVE + SLOT_CYCLES, drive);
    if (drive < 0)
      return;
    ok = drive_cavities[drive] == 0 && drive_cycles[drive] == t + START_TO_DRIVE;
    if (!ok)
      fail($sformatf("%s: first drive output of cavity %0d in cycle t+%0d, expected cavity 0 in t+%0d",
                     what, drive_cavities[drive], drive_cycles[drive] - t, START_TO_DRIVE));
    else
      $display("%s phase %0d: %s, run set with t at cycle %0d, cavity 0 drive in t+%0d", test_name, aclk_phase, what,
               t, START_TO_DRIVE);
  endtask

  // Check that rounds run back to back over a given number of drive outputs
  task automatic check_steady_rounds(input int count);
    int first;
    int drive;
    wait_drive(0, edges, 2 * ROUND_CYCLES, first);
    if (first < 0)
      return;
    wait_drive(-1, drive_cycles[first] + longint'(count - 1) * SLOT_CYCLES - 1, 2 * ROUND_CYCLES, drive);
    for (int index = first + 1; index < first + count && index < drive_cycles.size(); index++)
      if (drive_cycles[index] - drive_cycles[index - 1] != SLOT_CYCLES
          || drive_cavities[index] != (drive_cavities[index - 1] + 1) % CAVITIES)
        fail($sformatf("steady rounds: drive of cavity %0d %0d cycles after cavity %0d, expected cavity %0d after %0d",
                       drive_cavities[index], drive_cycles[index] - drive_cycles[index - 1],
                       drive_cavities[index - 1], (drive_cavities[index - 1] + 1) % CAVITIES, SLOT_CYCLES));
  endtask

  // Read ROUND_COUNT and compare
  task automatic expect_round_count(input logic [31:0] expected, input string when, inout bit passed,
                                    output longint response_edge);
    logic [31:0] data;
    read_okay(ROUND_COUNT_ADDRESS, data, response_edge);
    if (data !== expected) begin
      fail($sformatf("ROUND_COUNT %s reads %0d, expected %0d", when, data, expected));
      passed = 0;
    end
  endtask

  // Clear run and set it again within the slot of a cavity, then check the new round
  // clear_target gives the slot cycle at whose end the clear should act. With clear_target < 0 the
  // set is aimed at slot cycle -clear_target instead, as late as the write latency allows.
  task automatic restart_case(input int cavity, input int clear_target);
    int previous_drive;
    int stopped;
    int next;
    int eighth;
    int cleared;
    int set;
    int clear_at;
    int set_at;
    bit passed;
    longint slot_start;
    longint issue;
    longint handshake;
    longint stopped_drive;
    longint new_drive;
    longint eighth_drive;
    longint response_edge;
    string label;

    passed = 1;
    wait_drive((cavity + CAVITIES - 1) % CAVITIES, edges, 2 * ROUND_CYCLES, previous_drive);
    if (previous_drive < 0) begin
      failed_cases++;
      return;
    end
    slot_start = drive_cycles[previous_drive] + DRIVE_TO_SLOT;
    stopped_drive = slot_start + DRIVE_SLOT_CYCLE;

    // clear and set run back to back
    if (clear_target >= 0)
      issue = aclk_edge_at_or_before(slot_start + clear_target - effect_latency);
    else
      issue = aclk_edge_at_or_before(slot_start - clear_target - write_gap - effect_latency);
    wait_edge(issue);
    write_okay(CONTROL_ADDRESS, 32'h0, handshake);
    write_okay(CONTROL_ADDRESS, 32'h1, handshake);

    // classify where both writes took effect
    cleared = run_change_after(issue, 0);
    set = run_change_after(issue, 1);
    if (cleared < 0 || set < 0 || run_changes[set].cycle <= run_changes[cleared].cycle) begin
      fail($sformatf("cavity %0d case: the run flop did not fall and rise again", cavity));
      failed_cases++;
      return;
    end
    clear_at = run_changes[cleared].slot_cycle;
    set_at = run_changes[set].slot_cycle;
    label = $sformatf("cavity %0d, clear at slot cycle %0d, set at slot cycle %0d", cavity, clear_at, set_at);
    if (!run_changes[cleared].in_round || !run_changes[set].in_round || run_changes[cleared].cavity != cavity
        || run_changes[set].cavity != cavity) begin
      fail($sformatf("%s: the writes missed the slot (clear in cavity %0d's slot, set in cavity %0d's)", label,
                     run_changes[cleared].cavity, run_changes[set].cavity));
      failed_cases++;
      return;
    end
    restart_cases++;
    clear_first = clear_at < clear_first ? clear_at : clear_first;
    clear_last = clear_at > clear_last ? clear_at : clear_last;
    set_first = set_at < set_first ? set_at : set_first;
    set_last = set_at > set_last ? set_at : set_last;
    if (set_at >= LAST_SLOT_CYCLE - 2)
      late_sets++;

    // the stopped slot runs to its drive output
    wait_drive(-1, drive_cycles[previous_drive], 2 * SLOT_CYCLES, stopped);
    if (stopped < 0) begin
      failed_cases++;
      return;
    end
    if (drive_cycles[stopped] != stopped_drive || drive_cavities[stopped] != cavity) begin
      fail($sformatf("%s: drive of cavity %0d in cycle %0d, expected cavity %0d in %0d", label,
                     drive_cavities[stopped], drive_cycles[stopped], cavity, stopped_drive));
      passed = 0;
    end

    // next drive output: cavity 0, 169 cycles later, nothing between
    wait_drive(-1, stopped_drive, 2 * SLOT_CYCLES, next);
    if (next >= 0 && (drive_cavities[next] != 0 || drive_cycles[next] - stopped_drive != RESTART_TO_DRIVE)) begin
      fail($sformatf("%s: next drive output is of cavity %0d %0d cycles after the stopped slot's, expected cavity 0 after %0d",
                     label, drive_cavities[next], drive_cycles[next] - stopped_drive, RESTART_TO_DRIVE));
      passed = 0;
    end

    // Follow the round that actually starts at cavity 0, so that a wrong restart gives count errors
    // rather than missed waits.
    wait_drive(0, stopped_drive, ROUND_CYCLES + SLOT_CYCLES, next);
    if (next < 0) begin
      failed_cases++;
      return;
    end
    new_drive = drive_cycles[next];
    eighth_drive = new_drive + 7 * SLOT_CYCLES;

    // ROUND_COUNT early in the new round and just before its eighth slot ends
    wait_edge(aclk_edge_at_or_after(new_drive + 2));
    expect_round_count(0, $sformatf("after the new round's first drive (%s)", label), passed, response_edge);
    wait_edge(aclk_edge_at_or_before(eighth_drive - 40));
    expect_round_count(0, $sformatf("before the new round's eighth slot ends (%s)", label), passed, response_edge);
    if (response_edge > eighth_drive + 1)
      fail($sformatf("%s: the read before the round's end answered at edge %0d, after the round ended", label,
                     response_edge));

    // cavity 7's drive ends the new round, then ROUND_COUNT reads 1
    wait_drive(7, eighth_drive - 40, 2 * SLOT_CYCLES, eighth);
    if (eighth >= 0 && drive_cycles[eighth] != eighth_drive) begin
      fail($sformatf("%s: cavity 7 drive of the new round in cycle %0d, expected %0d", label, drive_cycles[eighth],
                     eighth_drive));
      passed = 0;
    end
    wait_edge(aclk_edge_at_or_after(eighth_drive + DRIVE_TO_SLOT));
    expect_round_count(1, $sformatf("after the new round's eighth slot (%s)", label), passed, response_edge);

    if (passed) begin
      $display("run_restart phase %0d: %s: cavity 0 drive after %0d cycles, ROUND_COUNT 0, 0, 1", aclk_phase, label,
               RESTART_TO_DRIVE);
    end else begin
      $display("run_restart phase %0d: %s: failed", aclk_phase, label);
      failed_cases++;
    end
  endtask

  // Clear run alone within a slot: the estimator stops after it, then starts again on a set
  task automatic stop_case(input int cavity, input int clear_target);
    int previous_drive;
    int stopped;
    int cleared;
    int later;
    bit passed;
    bit started;
    longint slot_start;
    longint issue;
    longint handshake;
    longint stopped_drive;
    longint response_edge;
    logic [31:0] count_before;
    logic [31:0] data;
    string label;

    passed = 1;
    wait_drive((cavity + CAVITIES - 1) % CAVITIES, edges, 2 * ROUND_CYCLES, previous_drive);
    if (previous_drive < 0) begin
      failed_cases++;
      return;
    end
    slot_start = drive_cycles[previous_drive] + DRIVE_TO_SLOT;
    stopped_drive = slot_start + DRIVE_SLOT_CYCLE;
    wait_edge(aclk_edge_at_or_after(slot_start));
    read_okay(ROUND_COUNT_ADDRESS, count_before, response_edge);

    // clear run alone
    issue = aclk_edge_at_or_before(slot_start + clear_target - effect_latency);
    wait_edge(issue);
    write_okay(CONTROL_ADDRESS, 32'h0, handshake);
    cleared = run_change_after(issue, 0);
    if (cleared < 0 || !run_changes[cleared].in_round || run_changes[cleared].cavity != cavity) begin
      fail($sformatf("stop case: the clear missed cavity %0d's slot", cavity));
      failed_cases++;
      return;
    end
    label = $sformatf("cavity %0d, clear at slot cycle %0d, no set", cavity, run_changes[cleared].slot_cycle);
    stop_cases++;

    // the slot runs to its drive output, then nothing for two slots
    wait_drive(-1, drive_cycles[previous_drive], 2 * SLOT_CYCLES, stopped);
    if (stopped >= 0 && (drive_cycles[stopped] != stopped_drive || drive_cavities[stopped] != cavity)) begin
      fail($sformatf("%s: drive of cavity %0d in cycle %0d, expected cavity %0d in %0d", label,
                     drive_cavities[stopped], drive_cycles[stopped], cavity, stopped_drive));
      passed = 0;
    end
    wait_edge(stopped_drive + 2 * SLOT_CYCLES + 16);
    later = drive_after(stopped_drive);
    if (later >= 0) begin
      fail($sformatf("%s: drive of cavity %0d %0d cycles after the stopped slot's", label, drive_cavities[later],
                     drive_cycles[later] - stopped_drive));
      passed = 0;
    end

    // STATUS.running low, the unfinished round not counted
    wait_edge(aclk_edge_at_or_after(edges));
    read_okay(STATUS_ADDRESS, data, response_edge);
    if (data[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS.running reads 1 after the stop", label));
      passed = 0;
    end
    read_okay(ROUND_COUNT_ADDRESS, data, response_edge);
    if (data !== count_before) begin
      fail($sformatf("%s: ROUND_COUNT reads %0d after the stop, %0d before it", label, data, count_before));
      passed = 0;
    end

    // start again
    start_run($sformatf("restart after the stop (%s)", label), started);
    passed &= started;
    if (passed) begin
      $display("run_restart phase %0d: %s: stopped after the slot, STATUS.running 0, ROUND_COUNT kept", aclk_phase,
               label);
    end else begin
      $display("run_restart phase %0d: %s: failed", aclk_phase, label);
      failed_cases++;
    end
  endtask

  task automatic test_run_restart();
    longint first;
    longint second;
    bit started;
    int targets[7] = '{10, 50, 100, 150, -(LAST_SLOT_CYCLE - 2), -(LAST_SLOT_CYCLE - 1), -LAST_SLOT_CYCLE};
    int cavities[2] = '{3, 7};

    // every cavity unheld, rounds back to back; measure the write latencies
    wait_edge(aclk_edge_at_or_after(edges));
    write_okay(HOLD_ADDRESS, 32'h0, first);
    write_okay(ROUND_PERIOD_ADDRESS, 32'h0, second);
    write_gap = second - first;
    start_run("first start", started);
    $display("run_restart phase %0d: a write acts %0d cycles after its aclk edge, back-to-back writes %0d cycles apart",
             aclk_phase, effect_latency, write_gap);
    check_steady_rounds(CAVITIES + 1);

    stop_case(3, 50);
    foreach (cavities[c])
      foreach (targets[t])
        restart_case(cavities[c], targets[t]);

    if (late_sets == 0)
      fail("no case set run in the last three slot cycles");
    $display("run_restart phase %0d: %0d restarts and %0d stop, clears at slot cycles %0d to %0d, sets at %0d to %0d, %0d sets in the last three slot cycles, %0d cases failed",
             aclk_phase, restart_cases, stop_cases, clear_first, clear_last, set_first, set_last, late_sets,
             failed_cases);
  endtask


  // ---------------------------------------------------------------------------------------------
  // Round count after a clear, a set and a second clear within the eighth slot

  int count_cases = 0;
  int last_cycle_clears = 0;

  // Write CONTROL so that the write acts at the end of a slot cycle, so that the sequencer sees the
  // new run from the next cycle. Every slot start is an odd number of cycles after an aclk edge
  // plus the write latency, so an even target is met exactly and an odd one a cycle early. A target
  // below 0 follows the previous write back to back.
  task automatic control_write_at(input longint slot_start, input int target, input logic [31:0] value);
    longint handshake;
    if (target >= 0)
      wait_edge(aclk_edge_at_or_before(slot_start + target - effect_latency));
    write_okay(CONTROL_ADDRESS, value, handshake);
  endtask

  // In cavity 7's slot, clear run, set it and clear it again. The slot runs to its end, the
  // estimator stops, and the round is not counted: ROUND_COUNT reads 0.
  task automatic count_case(input int clear_target, input int set_target, input int second_target);
    int previous_drive;
    int stopped;
    int later;
    int changes[3];
    bit passed;
    bit started;
    longint slot_start;
    longint stopped_drive;
    longint response_edge;
    logic [31:0] data;
    string label;

    passed = 1;

    // one round completed since run was set, so ROUND_COUNT reads 1 in cavity 7's slot
    wait_drive(7, edges, 2 * ROUND_CYCLES, previous_drive);
    if (previous_drive < 0) begin
      failed_cases++;
      return;
    end
    wait_drive(6, drive_cycles[previous_drive], 2 * ROUND_CYCLES, previous_drive);
    if (previous_drive < 0) begin
      failed_cases++;
      return;
    end
    slot_start = drive_cycles[previous_drive] + DRIVE_TO_SLOT;
    stopped_drive = slot_start + DRIVE_SLOT_CYCLE;
    wait_edge(aclk_edge_at_or_after(slot_start));
    read_okay(ROUND_COUNT_ADDRESS, data, response_edge);
    if (data !== 32'd1) begin
      fail($sformatf("count case: ROUND_COUNT reads %0d at the start of cavity 7's slot, expected 1", data));
      passed = 0;
    end

    // clear, set, clear
    control_write_at(slot_start, clear_target, 32'h0);
    control_write_at(slot_start, set_target, 32'h1);
    control_write_at(slot_start, second_target, 32'h0);

    // where the three writes took effect
    changes[0] = run_change_after(slot_start, 0);
    changes[1] = changes[0] < 0 ? -1 : run_change_after(run_changes[changes[0]].cycle + 1, 1);
    changes[2] = changes[1] < 0 ? -1 : run_change_after(run_changes[changes[1]].cycle + 1, 0);
    if (changes[2] < 0) begin
      fail("count case: the run flop did not fall, rise and fall again");
      failed_cases++;
      return;
    end
    label = $sformatf("run 0 from slot cycle %0d, 1 from %0d, 0 from %0d", run_changes[changes[0]].slot_cycle + 1,
                      run_changes[changes[1]].slot_cycle + 1, run_changes[changes[2]].slot_cycle + 1);
    foreach (changes[k])
      if (!run_changes[changes[k]].in_round || run_changes[changes[k]].cavity != 7
          || run_changes[changes[k]].slot_cycle >= LAST_SLOT_CYCLE) begin
        fail($sformatf("count case (%s): change %0d of the run flop fell outside cavity 7's slot", label, k));
        failed_cases++;
        return;
      end
    count_cases++;
    if (run_changes[changes[2]].slot_cycle + 1 == LAST_SLOT_CYCLE)
      last_cycle_clears++;

    // the slot runs to its drive output, then nothing for two slots
    wait_drive(-1, drive_cycles[previous_drive], 2 * SLOT_CYCLES, stopped);
    if (stopped >= 0 && (drive_cycles[stopped] != stopped_drive || drive_cavities[stopped] != 7)) begin
      fail($sformatf("%s: drive of cavity %0d in cycle %0d, expected cavity 7 in %0d", label,
                     drive_cavities[stopped], drive_cycles[stopped], stopped_drive));
      passed = 0;
    end
    wait_edge(stopped_drive + 2 * SLOT_CYCLES + 16);
    later = drive_after(stopped_drive);
    if (later >= 0) begin
      fail($sformatf("%s: drive of cavity %0d %0d cycles after the stopped slot's", label, drive_cavities[later],
                     drive_cycles[later] - stopped_drive));
      passed = 0;
    end

    // STATUS.running low, the round not counted
    wait_edge(aclk_edge_at_or_after(edges));
    read_okay(STATUS_ADDRESS, data, response_edge);
    if (data[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS.running reads 1 after the stop", label));
      passed = 0;
    end
    read_okay(ROUND_COUNT_ADDRESS, data, response_edge);
    if (data !== 32'd0) begin
      fail($sformatf("%s: ROUND_COUNT reads %0d after the stop, expected 0", label, data));
      passed = 0;
    end

    // start again
    start_run($sformatf("start after the count case (%s)", label), started);
    passed &= started;
    if (passed) begin
      $display("count_restart phase %0d lanes %0d: %s: stopped after the slot, ROUND_COUNT 0", aclk_phase, LANES,
               label);
    end else begin
      $display("count_restart phase %0d lanes %0d: %s: failed", aclk_phase, LANES, label);
      failed_cases++;
    end
  endtask

  task automatic test_count_restart();
    longint first;
    longint second;
    bit started;
    // Slot cycles at whose end the clear, the set and the second clear act, -1 for back to back
    // with the write before. The last two cases let the sequencer see the second clear in the
    // slot's last cycle.
    int cases[7][3] = '{
      '{32, 62, 86},
      '{48, 78, 102},
      '{70, 100, 126},
      '{88, 118, 142},
      '{20, -1, -1},
      '{LAST_SLOT_CYCLE - 61, LAST_SLOT_CYCLE - 31, LAST_SLOT_CYCLE - 1},
      '{LAST_SLOT_CYCLE - 61, 0, -1}};

    wait_edge(aclk_edge_at_or_after(edges));
    write_okay(HOLD_ADDRESS, 32'h0, first);
    write_okay(ROUND_PERIOD_ADDRESS, 32'h0, second);
    write_gap = second - first;
    cases[6][1] = LAST_SLOT_CYCLE - 1 - int'(write_gap);
    start_run("first start", started);
    $display("count_restart phase %0d lanes %0d: a write acts %0d cycles after its aclk edge, back-to-back writes %0d cycles apart",
             aclk_phase, LANES, effect_latency, write_gap);

    foreach (cases[c])
      count_case(cases[c][0], cases[c][1], cases[c][2]);

    if (last_cycle_clears == 0)
      fail("no count case cleared run in the slot's last cycle");
    $display("count_restart phase %0d lanes %0d: %0d cases, %0d with the second clear in the slot's last cycle, %0d cases failed",
             aclk_phase, LANES, count_cases, last_cycle_clears, failed_cases);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_sweep";
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 200000;
    @(posedge clk);
    $display("test %s, clk period %0.3f ns, aclk phase %0d", test_name, period_ns, aclk_phase);
    power_up();
    case (test_name)
      "reset_sweep": test_reset_sweep();
      "run_restart": test_run_restart();
      "count_restart": test_count_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edge(edges + 4);
    finish_bench();
  end

endmodule
