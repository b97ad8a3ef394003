// Scan shift testbench

module scan_shift_tb;

  parameter int EDGES = 1600;
  parameter int SNAPSHOT_EDGE = 800;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] pattern [EDGES];
  string pattern_file;
  string output_file;
  string state_file;
  int output_handle;
  int state_handle;

  // Outputs left open
  logic m_axis_tlast, m_axis_tvalid, rc_valid, rf_drive_valid;
  logic s_axil_arready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_rvalid;
  logic [63:0] m_axis_tdata;
  logic [2:0] rc_cavity, rf_drive_cavity;
  logic [31:0] rc_detune, s_axil_rdata;
  logic [17:0] rf_drive_i, rf_drive_q;
  logic [1:0] s_axil_bresp, s_axil_rresp;

  // Hold shift mode with both resets released and every functional input low
  kenmare_kf dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rf_sample_valid(1'b0),
    .rf_sample_cavity(3'd0),
    .rf_probe_i(18'd0),
    .rf_probe_q(18'd0),
    .rf_forward_i(18'd0),
    .rf_forward_q(18'd0),
    .rf_drive_valid(rf_drive_valid),
    .rf_drive_cavity(rf_drive_cavity),
    .rf_drive_i(rf_drive_i),
    .rf_drive_q(rf_drive_q),
    .rc_valid(rc_valid),
    .rc_ready(1'b0),
    .rc_detune(rc_detune),
    .rc_cavity(rc_cavity),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(16'd0),
    .s_axil_awprot(3'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(16'd0),
    .s_axil_arprot(3'd0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  // Flop taps in chain order, written by scan_shift.py from the chain report
  `include "scan_taps.svh"

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("outputs=%s", output_file) ||
        !$value$plusargs("states=%s", state_file)) begin
      $display("scan_shift_tb: FAIL missing +patterns, +outputs or +states");
      $finish;
    end
    $readmemh(pattern_file, pattern);
    output_handle = $fopen(output_file, "w");
    state_handle = $fopen(state_file, "w");

    // Shift on clk and aclk together, one pattern byte per edge
    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      scan_in = pattern[edge_count - 1];
      #5;
      clk = 1'b1;
      aclk = 1'b1;
      #5;
      clk = 1'b0;
      aclk = 1'b0;
      $fwrite(output_handle, "%0d %02h\n", edge_count, scan_out);
      if (edge_count == SNAPSHOT_EDGE) begin
        write_taps(state_handle);
      end
      if (edge_count % 500 == 0) begin
        $display("scan_shift_tb: %0d edges", edge_count);
      end
    end

    $fclose(output_handle);
    $fclose(state_handle);
    $display("scan_shift_tb: done after %0d edges", EDGES);
    $finish;
  end

endmodule

// sg13g2_slgcp_1 model
// Yosys read_liberty writes no model for clock-gating cells. This one latches GATE or SCE while CLK is
// low and ANDs the latch with CLK, as the cell's Liberty function does.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
