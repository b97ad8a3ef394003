// Equivalence wrapper against release 2.0

`timescale 1ns/1ps

// The bench instantiates this module as its block. It holds the working tree's RTL as
// kenmare_kf_design and release 2.0's as r20_kenmare_kf, both fed from the same ports, and hands
// the working tree's outputs to the bench.
module kenmare_kf (
  input  logic               clk,
  input  logic               aclk,
  input  logic               rst_n,
  input  logic               aresetn,
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out,

  input  logic               rf_sample_valid,
  input  logic [2:0]         rf_sample_cavity,
  input  logic signed [17:0] rf_probe_i,
  input  logic signed [17:0] rf_probe_q,
  input  logic signed [17:0] rf_forward_i,
  input  logic signed [17:0] rf_forward_q,
  output logic               rf_drive_valid,
  output logic [2:0]         rf_drive_cavity,
  output logic signed [17:0] rf_drive_i,
  output logic signed [17:0] rf_drive_q,

  output logic               rc_valid,
  input  logic               rc_ready,
  output logic [31:0]        rc_detune,
  output logic [2:0]         rc_cavity,

  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic [63:0]        m_axis_tdata,
  output logic               m_axis_tlast,

  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [15:0]        s_axil_awaddr,
  input  logic [2:0]         s_axil_awprot,
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  input  logic [31:0]        s_axil_wdata,
  input  logic [3:0]         s_axil_wstrb,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  output logic [1:0]         s_axil_bresp,
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  input  logic [15:0]        s_axil_araddr,
  input  logic [2:0]         s_axil_arprot,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp
);

  // Instantiate the working tree's design
  kenmare_kf_design u_design (.*);

  // Instantiate release 2.0
  logic [7:0]         reference_scan_out;
  logic               reference_rf_drive_valid;
  logic [2:0]         reference_rf_drive_cavity;
  logic signed [17:0] reference_rf_drive_i;
  logic signed [17:0] reference_rf_drive_q;
  logic               reference_rc_valid;
  logic [31:0]        reference_rc_detune;
  logic [2:0]         reference_rc_cavity;
  logic               reference_m_axis_tvalid;
  logic [63:0]        reference_m_axis_tdata;
  logic               reference_m_axis_tlast;
  logic               reference_s_axil_awready;
  logic               reference_s_axil_wready;
  logic               reference_s_axil_bvalid;
  logic [1:0]         reference_s_axil_bresp;
  logic               reference_s_axil_arready;
  logic               reference_s_axil_rvalid;
  logic [31:0]        reference_s_axil_rdata;
  logic [1:0]         reference_s_axil_rresp;

  // Delay release 2.0's rst_n by one clk cycle
  // Its clk synchronizer has three stages and the working tree's four, so the delay makes both
  // enter and leave reset at the same edge.
  logic reference_rst_n;

  always @(posedge clk)
    reference_rst_n <= rst_n;

  r20_kenmare_kf u_reference (
    .*,
    .rst_n          (reference_rst_n),
    .scan_out       (reference_scan_out),
    .rf_drive_valid (reference_rf_drive_valid),
    .rf_drive_cavity(reference_rf_drive_cavity),
    .rf_drive_i     (reference_rf_drive_i),
    .rf_drive_q     (reference_rf_drive_q),
    .rc_valid       (reference_rc_valid),
    .rc_detune      (reference_rc_detune),
    .rc_cavity      (reference_rc_cavity),
    .m_axis_tvalid  (reference_m_axis_tvalid),
    .m_axis_tdata   (reference_m_axis_tdata),
    .m_axis_tlast   (reference_m_axis_tlast),
    .s_axil_awready (reference_s_axil_awready),
    .s_axil_wready  (reference_s_axil_wready),
    .s_axil_bvalid  (reference_s_axil_bvalid),
    .s_axil_bresp   (reference_s_axil_bresp),
    .s_axil_arready (reference_s_axil_arready),
    .s_axil_rvalid  (reference_s_axil_rvalid),
    .s_axil_rdata   (reference_s_axil_rdata),
    .s_axil_rresp   (reference_s_axil_rresp)
  );

  // Count cycles and differences
  longint clk_cycles = 0;
  longint aclk_cycles = 0;
  longint differences = 0;
  int report_limit = 20;
  bit released = 0;

  initial
    if (!$value$plusargs("equivalence_report_limit=%d", report_limit))
      report_limit = 20;

  task automatic compare(input string clock, input longint cycle, input string name,
                         input logic [63:0] design_value, input logic [63:0] reference_value);
    if (design_value !== reference_value) begin
      differences++;
      if (differences <= report_limit)
        $error("equivalence: %s cycle %0d (rst_n %b, aresetn %b): %s is %0h, release 2.0 has %0h",
               clock, cycle, rst_n, aresetn, name, design_value, reference_value);
      if (differences == report_limit)
        $display("equivalence: further differences are counted but not printed");
    end
  endtask

  // Compare the clk side at the falling edge of clk
  // The bench moves its inputs a quarter or a third of a period after the rising edge, so every
  // output is settled at the falling edge and equals what the next rising edge samples. A compare
  // at the rising edge itself would race the gated clocks, which reach their registers a delta later.
  always @(negedge clk) begin
    if (rst_n && aresetn)
      released = 1;
    if (released) begin
      clk_cycles++;
      compare("clk", clk_cycles, "scan_out", 64'(scan_out), 64'(reference_scan_out));
      compare("clk", clk_cycles, "rf_drive_valid", 64'(rf_drive_valid), 64'(reference_rf_drive_valid));
      compare("clk", clk_cycles, "rf_drive_cavity", 64'(rf_drive_cavity), 64'(reference_rf_drive_cavity));
      compare("clk", clk_cycles, "rf_drive_i", 64'(unsigned'(rf_drive_i)), 64'(unsigned'(reference_rf_drive_i)));
      compare("clk", clk_cycles, "rf_drive_q", 64'(unsigned'(rf_drive_q)), 64'(unsigned'(reference_rf_drive_q)));
      compare("clk", clk_cycles, "rc_valid", 64'(rc_valid), 64'(reference_rc_valid));
      compare("clk", clk_cycles, "rc_detune", 64'(rc_detune), 64'(reference_rc_detune));
      compare("clk", clk_cycles, "rc_cavity", 64'(rc_cavity), 64'(reference_rc_cavity));
      compare("clk", clk_cycles, "m_axis_tvalid", 64'(m_axis_tvalid), 64'(reference_m_axis_tvalid));
      compare("clk", clk_cycles, "m_axis_tdata", m_axis_tdata, reference_m_axis_tdata);
      compare("clk", clk_cycles, "m_axis_tlast", 64'(m_axis_tlast), 64'(reference_m_axis_tlast));
    end
  end

  // Compare the AXI-Lite side at the falling edge of aclk
  // Its outputs are aclk registers, which hold still at the falling edge for any aclk delay.
  always @(negedge aclk) begin
    if (rst_n && aresetn)
      released = 1;
    if (released) begin
      aclk_cycles++;
      compare("aclk", aclk_cycles, "s_axil_awready", 64'(s_axil_awready), 64'(reference_s_axil_awready));
      compare("aclk", aclk_cycles, "s_axil_wready", 64'(s_axil_wready), 64'(reference_s_axil_wready));
      compare("aclk", aclk_cycles, "s_axil_bvalid", 64'(s_axil_bvalid), 64'(reference_s_axil_bvalid));
      compare("aclk", aclk_cycles, "s_axil_bresp", 64'(s_axil_bresp), 64'(reference_s_axil_bresp));
      compare("aclk", aclk_cycles, "s_axil_arready", 64'(s_axil_arready), 64'(reference_s_axil_arready));
      compare("aclk", aclk_cycles, "s_axil_rvalid", 64'(s_axil_rvalid), 64'(reference_s_axil_rvalid));
      compare("aclk", aclk_cycles, "s_axil_rdata", 64'(s_axil_rdata), 64'(reference_s_axil_rdata));
      compare("aclk", aclk_cycles, "s_axil_rresp", 64'(s_axil_rresp), 64'(reference_s_axil_rresp));
    end
  end

  // Print the totals after the bench's verdict
  final
    $display("equivalence: %0d clk cycles and %0d aclk cycles compared, %0d differences",
             clk_cycles, aclk_cycles, differences);

endmodule
