// Four-state reset testbench

`timescale 1ns/1ps

module reset_four_state_tb;

  parameter int RESET_CYCLES = 16;
  parameter int IDLE_CYCLES = 150;
  parameter int RUN_CYCLES = 400;
  parameter int TIMEOUT_CYCLES = 200;

  localparam int CONTROL_OUTPUTS = 10;
  localparam int DATA_OUTPUTS = 9;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int cycle = 0;
  bit checking = 1'b0;
  bit in_reset = 1'b0;
  int checked_cycles = 0;
  int control_unknown [CONTROL_OUTPUTS];
  int data_unknown [DATA_OUTPUTS];
  int drive_count = 0;
  int detune_count = 0;
  logic [31:0] read_value;
  logic [1:0] response;

  logic [7:0] scan_out;
  logic rf_drive_valid, rc_valid, m_axis_tvalid, m_axis_tlast;
  logic s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  logic [2:0] rf_drive_cavity, rc_cavity;
  logic [17:0] rf_drive_i, rf_drive_q;
  logic [31:0] rc_detune, s_axil_rdata;
  logic [63:0] m_axis_tdata;
  logic [1:0] s_axil_bresp, s_axil_rresp;

  logic s_axil_awvalid = 1'b0;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic s_axil_arvalid = 1'b0;
  logic [15:0] s_axil_araddr = '0;

  // Drive every other input to a fixed value, with the sinks always ready
  kenmare_kf dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .rf_sample_valid(1'b0),
    .rf_sample_cavity(3'd0),
    .rf_probe_i(18'd1000),
    .rf_probe_q(18'd0),
    .rf_forward_i(18'd2000),
    .rf_forward_q(18'd0),
    .rf_drive_valid(rf_drive_valid),
    .rf_drive_cavity(rf_drive_cavity),
    .rf_drive_i(rf_drive_i),
    .rf_drive_q(rf_drive_q),
    .rc_valid(rc_valid),
    .rc_ready(1'b1),
    .rc_detune(rc_detune),
    .rc_cavity(rc_cavity),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(3'd0),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(4'hf),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(3'd0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  // Clocks
  // aclk rises with every second clk edge, in the same time step, as the divider upstream gives it.
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      aclk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
      clk = 1'b1;
      aclk = 1'b0;
      #5;
      clk = 1'b0;
    end
  end

  // Sample the outputs between edges
  // Icarus gets $isunknown wrong on concatenations, so each output is reduced on its own.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked_cycles++;
      count_unknown(control_unknown[0], (^rf_drive_valid) === 1'bx, "rf_drive_valid");
      count_unknown(control_unknown[1], (^rc_valid) === 1'bx, "rc_valid");
      count_unknown(control_unknown[2], (^m_axis_tvalid) === 1'bx, "m_axis_tvalid");
      count_unknown(control_unknown[3], (^m_axis_tlast) === 1'bx, "m_axis_tlast");
      count_unknown(control_unknown[4], (^s_axil_awready) === 1'bx, "s_axil_awready");
      count_unknown(control_unknown[5], (^s_axil_wready) === 1'bx, "s_axil_wready");
      count_unknown(control_unknown[6], (^s_axil_bvalid) === 1'bx, "s_axil_bvalid");
      count_unknown(control_unknown[7], (^s_axil_arready) === 1'bx, "s_axil_arready");
      count_unknown(control_unknown[8], (^s_axil_rvalid) === 1'bx, "s_axil_rvalid");
      count_unknown(control_unknown[9], (^scan_out) === 1'bx, "scan_out");
      data_unknown[0] += ((^rf_drive_cavity) === 1'bx);
      data_unknown[1] += ((^rf_drive_i) === 1'bx);
      data_unknown[2] += ((^rf_drive_q) === 1'bx);
      data_unknown[3] += ((^rc_detune) === 1'bx);
      data_unknown[4] += ((^rc_cavity) === 1'bx);
      data_unknown[5] += ((^m_axis_tdata) === 1'bx);
      data_unknown[6] += ((^s_axil_bresp) === 1'bx);
      data_unknown[7] += ((^s_axil_rdata) === 1'bx);
      data_unknown[8] += ((^s_axil_rresp) === 1'bx);
      drive_count += (rf_drive_valid === 1'b1);
      detune_count += (rc_valid === 1'b1);
    end
  end

  task automatic count_unknown(inout int count, input bit unknown, input string name);
    if (unknown) begin
      if (count < 3) begin
        $display("reset_four_state_tb: %s is unknown in cycle %0d%s", name, cycle, in_reset ? " (in reset)" : "");
      end
      count++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Write one register over AXI4-Lite, address and data together
  task automatic axil_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_taken;
    bit data_taken;
    @(negedge aclk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge aclk);
      address_taken = s_axil_awready === 1'b1;
      data_taken = s_axil_wready === 1'b1;
      #1;
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("reset_four_state_tb: FAIL write to %h not accepted", address);
        $finish;
      end
    end
    while (s_axil_bvalid !== 1'b1) begin
      @(posedge aclk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("reset_four_state_tb: FAIL no write response from %h", address);
        $finish;
      end
    end
    response = s_axil_bresp;
    @(posedge aclk);
    $display("reset_four_state_tb: wrote %h to %h, response %0d", data, address, response);
  endtask

  // Read one register over AXI4-Lite
  task automatic axil_read(input logic [15:0] address);
    int waited = 0;
    @(negedge aclk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arvalid) begin
      @(posedge aclk);
      if (s_axil_arready === 1'b1) begin
        #1;
        s_axil_arvalid = 1'b0;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("reset_four_state_tb: FAIL read of %h not accepted", address);
        $finish;
      end
    end
    while (s_axil_rvalid !== 1'b1) begin
      @(posedge aclk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("reset_four_state_tb: FAIL no read data from %h", address);
        $finish;
      end
    end
    read_value = s_axil_rdata;
    response = s_axil_rresp;
    @(posedge aclk);
    $display("reset_four_state_tb: read %h from %h, response %0d", read_value, address, response);
  endtask

  initial begin
    foreach (control_unknown[index]) begin
      control_unknown[index] = 0;
    end
    foreach (data_unknown[index]) begin
      data_unknown[index] = 0;
    end

    // Hold both resets with the clocks running, since the synchronizers need clock edges
    // Checking starts once the aclk synchronizer has seen four edges.
    in_reset = 1'b1;
    wait_cycles(8);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - 8);
    rst_n = 1'b1;
    aresetn = 1'b1;
    in_reset = 1'b0;
    $display("reset_four_state_tb: resets released in cycle %0d", cycle);

    // Stay idle, then unhold cavity 0 and start the estimator
    wait_cycles(IDLE_CYCLES);
    $display("reset_four_state_tb: idle until cycle %0d", cycle);
    axil_read(16'h0000);
    if (read_value !== 32'h4B4B0001) begin
      $display("reset_four_state_tb: FAIL ID register reads %h", read_value);
      $finish;
    end
    axil_write(16'h000C, 32'h0000_00FE);
    axil_write(16'h0004, 32'h0000_0001);
    $display("reset_four_state_tb: estimator started in cycle %0d", cycle);
    wait_cycles(RUN_CYCLES);

    // Summarize
    $display("reset_four_state_tb: checked %0d cycles, %0d with rf_drive_valid, %0d with rc_valid",
             checked_cycles, drive_count, detune_count);
    $display("reset_four_state_tb: control rf_drive_valid unknown %0d", control_unknown[0]);
    $display("reset_four_state_tb: control rc_valid unknown %0d", control_unknown[1]);
    $display("reset_four_state_tb: control m_axis_tvalid unknown %0d", control_unknown[2]);
    $display("reset_four_state_tb: control m_axis_tlast unknown %0d", control_unknown[3]);
    $display("reset_four_state_tb: control s_axil_awready unknown %0d", control_unknown[4]);
    $display("reset_four_state_tb: control s_axil_wready unknown %0d", control_unknown[5]);
    $display("reset_four_state_tb: control s_axil_bvalid unknown %0d", control_unknown[6]);
    $display("reset_four_state_tb: control s_axil_arready unknown %0d", control_unknown[7]);
    $display("reset_four_state_tb: control s_axil_rvalid unknown %0d", control_unknown[8]);
    $display("reset_four_state_tb: control scan_out unknown %0d", control_unknown[9]);
    $display("reset_four_state_tb: data rf_drive_cavity unknown %0d", data_unknown[0]);
    $display("reset_four_state_tb: data rf_drive_i unknown %0d", data_unknown[1]);
    $display("reset_four_state_tb: data rf_drive_q unknown %0d", data_unknown[2]);
    $display("reset_four_state_tb: data rc_detune unknown %0d", data_unknown[3]);
    $display("reset_four_state_tb: data rc_cavity unknown %0d", data_unknown[4]);
    $display("reset_four_state_tb: data m_axis_tdata unknown %0d", data_unknown[5]);
    $display("reset_four_state_tb: data s_axil_bresp unknown %0d", data_unknown[6]);
    $display("reset_four_state_tb: data s_axil_rdata unknown %0d", data_unknown[7]);
    $display("reset_four_state_tb: data s_axil_rresp unknown %0d", data_unknown[8]);
    $display("reset_four_state_tb: done");
    $finish;
  end

endmodule
