// Host side miter

`define HOST_SIDE_OUTPUTS \
  early_reset_n, reset_n, \
  s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, \
  s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp, \
  run, hold, round_period, sample_t, bin_base, bin_scale, host_request, \
  freeze_request, dump_request, rearm_request, discard_clear, discard_clear_next

`define HOST_SIDE_FIELDS \
  host_write, host_target, host_word, host_half, host_write_data

module host_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         s_axil_awvalid,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_bready,
  input  logic         s_axil_arvalid,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_rready,
  input  logic         host_ack,
  input  logic [31:0]  host_read_data,
  input  logic         host_error,
  input  logic         running,
  input  logic [24:0]  update_count,
  input  logic [31:0]  round_count,
  input  logic         fault_pulse,
  input  logic [2:0]   fault_cavity,
  input  logic         drive_valid,
  input  logic [2:0]   drive_cavity,
  input  logic         drive_saturated,
  input  logic         frozen,
  input  logic         dumping,
  input  logic [7:0]   write_pointer,
  input  logic [7:0]   record_count,
  input  logic [15:0]  discard_count
);

  logic        scan_en;
  logic        clk_reset_warning_n;
  logic        early_reset_n;
  logic        reset_n;
  logic        aclk_early_reset_n;
  logic        aclk_reset_n;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        aclk_reset;
  logic        response_toggle;
  logic [31:0] response_read_data;
  logic        response_error;
  logic        clk_reset;
  logic        run;
  logic [7:0]  hold;
  logic [15:0] round_period;
  logic [31:0] sample_t;
  logic [31:0] bin_base;
  logic [31:0] bin_scale;
  logic        host_request;
  logic        host_write;
  logic [1:0]  host_target;
  logic [8:0]  host_word;
  logic        host_half;
  logic [31:0] host_write_data;
  logic        freeze_request;
  logic        dump_request;
  logic        rearm_request;
  logic        discard_clear;
  logic        discard_clear_next;

  // Wire the blocks as kenmare_kf does, with scan_mode and scan_en low
  assign scan_en = 1'b0;

  kf_reset_sync #(
    .STAGES (4)
  ) u_clk_reset_sync (
    .clk           (clk),
    .scan_mode     (1'b0),
    .async_reset_n (rst_n),
    .warning_n     (clk_reset_warning_n),
    .early_reset_n (early_reset_n),
    .reset_n       (reset_n)
  );

  kf_reset_sync u_aclk_reset_sync (
    .clk           (aclk),
    .scan_mode     (1'b0),
    .async_reset_n (aresetn),
    .warning_n     (),
    .early_reset_n (aclk_early_reset_n),
    .reset_n       (aclk_reset_n)
  );

  kf_axil_slave u_axil_slave (
    .aclk,
    .reset_n (aclk_reset_n),
    .scan_en,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_awaddr,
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
    .s_axil_rvalid,
    .s_axil_rready,
    .s_axil_rdata,
    .s_axil_rresp,
    .request_toggle,
    .request_write,
    .request_address,
    .request_write_data,
    .request_strobe,
    .aclk_reset,
    .response_toggle,
    .response_read_data,
    .response_error,
    .clk_reset_warning (~clk_reset_warning_n),
    .clk_reset
  );

  if (MUTANT) begin : gen_registers
    kf_control_registers_mutant u_control_registers (.*);
  end else begin : gen_registers
    kf_control_registers u_control_registers (.*);
  end

  // Collect the outputs, with the host fields apart
  // The sequencer reads the host fields only while host_request is high. While it is low, a clk
  // reset can accept a stale request into the write data register, which the next access reloads.
  localparam int OBSERVED_BITS = $bits({`HOST_SIDE_OUTPUTS});
  localparam int HOST_FIELD_BITS = $bits({`HOST_SIDE_FIELDS});

  logic [OBSERVED_BITS-1:0]   observed;
  logic [HOST_FIELD_BITS-1:0] host_fields;

  assign observed = {`HOST_SIDE_OUTPUTS};
  assign host_fields = {`HOST_SIDE_FIELDS};

endmodule

`define SAME(name) (u_original.name == u_mutant.name)

module host_miter (
  input logic         clk,
  input logic         aclk,
  input logic         rst_n,
  input logic         aresetn,
  input logic         s_axil_awvalid,
  input logic [15:0]  s_axil_awaddr,
  input logic         s_axil_wvalid,
  input logic [31:0]  s_axil_wdata,
  input logic [3:0]   s_axil_wstrb,
  input logic         s_axil_bready,
  input logic         s_axil_arvalid,
  input logic [15:0]  s_axil_araddr,
  input logic         s_axil_rready,
  input logic         host_ack,
  input logic [31:0]  host_read_data,
  input logic         host_error,
  input logic         running,
  input logic [24:0]  update_count,
  input logic [31:0]  round_count,
  input logic         fault_pulse,
  input logic [2:0]   fault_cavity,
  input logic         drive_valid,
  input logic [2:0]   drive_cavity,
  input logic         drive_saturated,
  input logic         frozen,
  input logic         dumping,
  input logic [7:0]   write_pointer,
  input logic [7:0]   record_count,
  input logic [15:0]  discard_count
);

  host_side #(.MUTANT(1'b0)) u_original (.*);
  host_side #(.MUTANT(1'b1)) u_mutant (.*);

  // Name the original's handshake registers
  logic busy;
  logic cancel;
  logic execute;
  logic request_seen;

  assign busy = u_original.gen_registers.u_control_registers.busy;
  assign cancel = u_original.gen_registers.u_control_registers.cancel;
  assign execute = u_original.gen_registers.u_control_registers.execute;
  assign request_seen = u_original.gen_registers.u_control_registers.request_seen;

  // Keep the registers of both copies in step, so that the proof closes by induction
  // Two registers may differ: request_seen while an access is cancelled or the clk side is in
  // reset, and the write data until the next access loads it.
  logic state_agrees;
  logic seen_agrees;
  logic data_agrees;

  assign state_agrees =
    `SAME(u_clk_reset_sync.reset_meta) && `SAME(u_clk_reset_sync.reset_sync) &&
    `SAME(u_clk_reset_sync.reset_delay) &&
    `SAME(u_clk_reset_sync.gen_fourth_stage.reset_final) && `SAME(u_aclk_reset_sync.reset_meta) &&
    `SAME(u_aclk_reset_sync.reset_sync) && `SAME(u_aclk_reset_sync.reset_delay) &&
    `SAME(u_axil_slave.state) && `SAME(u_axil_slave.last_write) && `SAME(u_axil_slave.s_axil_awready) &&
    `SAME(u_axil_slave.s_axil_wready) && `SAME(u_axil_slave.s_axil_arready) &&
    `SAME(u_axil_slave.request_toggle) && `SAME(u_axil_slave.request_write) &&
    `SAME(u_axil_slave.request_address) && `SAME(u_axil_slave.request_write_data) &&
    `SAME(u_axil_slave.request_strobe) && `SAME(u_axil_slave.aclk_reset) &&
    `SAME(u_axil_slave.s_axil_bvalid) && `SAME(u_axil_slave.s_axil_bresp) &&
    `SAME(u_axil_slave.s_axil_rvalid) && `SAME(u_axil_slave.s_axil_rresp) && `SAME(u_axil_slave.s_axil_rdata) &&
    `SAME(u_axil_slave.read_waiting) &&
    `SAME(gen_registers.u_control_registers.access_write) &&
    `SAME(gen_registers.u_control_registers.access_strobe) &&
    `SAME(gen_registers.u_control_registers.access_register) &&
    `SAME(gen_registers.u_control_registers.access_memory) &&
    `SAME(gen_registers.u_control_registers.host_target) && `SAME(gen_registers.u_control_registers.host_word) &&
    `SAME(gen_registers.u_control_registers.host_half) && `SAME(gen_registers.u_control_registers.execute) &&
    `SAME(gen_registers.u_control_registers.host_request) && `SAME(gen_registers.u_control_registers.run) &&
    `SAME(gen_registers.u_control_registers.register_load) &&
    `SAME(gen_registers.u_control_registers.response_load) &&
    `SAME(gen_registers.u_control_registers.hold) && `SAME(gen_registers.u_control_registers.round_period) &&
    `SAME(gen_registers.u_control_registers.sample_t) && `SAME(gen_registers.u_control_registers.bin_base) &&
    `SAME(gen_registers.u_control_registers.bin_scale) &&
    `SAME(gen_registers.u_control_registers.fault_status) &&
    `SAME(gen_registers.u_control_registers.saturation_status) &&
    `SAME(gen_registers.u_control_registers.freeze_request) &&
    `SAME(gen_registers.u_control_registers.dump_request) &&
    `SAME(gen_registers.u_control_registers.rearm_request) &&
    `SAME(gen_registers.u_control_registers.discard_clear) && `SAME(gen_registers.u_control_registers.busy) &&
    `SAME(gen_registers.u_control_registers.cancel) &&
    `SAME(gen_registers.u_control_registers.response_toggle) &&
    `SAME(gen_registers.u_control_registers.response_error) &&
    `SAME(gen_registers.u_control_registers.response_read_data) &&
    `SAME(gen_registers.u_control_registers.clk_reset);

  assign seen_agrees = `SAME(gen_registers.u_control_registers.request_seen) || !u_original.reset_n ||
                       (busy && (cancel || u_original.aclk_reset));

  assign data_agrees = `SAME(gen_registers.u_control_registers.access_data) ||
                       !(busy || execute || u_original.host_request);

  // Check the handshake
  // An access in progress is executing or forwarded, and the aclk side starts a request only
  // after the clk side has answered the last one.
  logic protocol_holds;

  assign protocol_holds =
    (!busy || execute || u_original.host_request) &&
    (busy || !(cancel || execute || u_original.host_request)) &&
    (!busy || cancel || u_original.aclk_reset || request_seen == u_original.request_toggle) &&
    (!(u_original.u_axil_slave.state inside {2'd1, 2'd3}) ||
     (!busy && u_original.response_toggle == u_original.request_toggle &&
      request_seen == u_original.request_toggle));

  // Show that request_seen of the two copies does differ
  always_comb begin
    cover (!`SAME(gen_registers.u_control_registers.request_seen));
  end

  // Compare what leaves the block
  always_comb begin
    assert (u_original.observed == u_mutant.observed &&
            (!u_original.host_request || u_original.host_fields == u_mutant.host_fields) &&
            state_agrees && seen_agrees && data_agrees && protocol_holds);
  end

endmodule
