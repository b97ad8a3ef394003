// Kalman estimator and drive optimizer

module kenmare_kf #(
  parameter int LANES = 2
) (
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

  localparam int READ_PORTS = 2 * LANES + 1;
  localparam int WRITE_PORTS = LANES + 1;

  localparam logic [2:0] SOURCE_STATE_LOW = 3'd1;
  localparam logic [2:0] SOURCE_STATE_HIGH = 3'd2;
  localparam logic [2:0] SOURCE_RECIPROCAL = 3'd3;

  // Resets
  logic                         clk_reset_warning_n;
  logic                         early_reset_n;
  logic                         reset_n;
  logic                         aclk_early_reset_n;
  logic                         aclk_reset_n;

  // Register file and lanes
  logic [READ_PORTS-1:0][4:0]   read_address;
  logic [READ_PORTS-1:0][4:0][31:0] read_select;
  logic [READ_PORTS-1:0][31:0]  read_data;
  logic [WRITE_PORTS-1:0]       write_enable;
  logic [WRITE_PORTS-1:0][4:0]  write_address;
  logic [WRITE_PORTS-1:0][31:0] write_select;
  logic [WRITE_PORTS-1:0][31:0] write_data;
  logic [31:0]                  shared_read_data;
  logic [LANES-1:0]             lane_issue;
  logic [LANES-1:0][2:0]        lane_select_a;
  logic [LANES-1:0][2:0]        lane_select_b;
  logic [LANES-1:0][2:0]        lane_select_c;
  logic [LANES-1:0]             lane_negate_product;
  logic [LANES-1:0]             lane_negate_addend;
  logic [LANES-1:0][3:0]        lane_aux_code;
  logic [LANES-1:0][31:0]       lane_aux;
  logic [LANES-1:0]             lane_write;
  logic [LANES-1:0][4:0]        lane_destination;
  logic [LANES-1:0][31:0]       lane_port_a;
  logic [LANES-1:0][31:0]       lane_port_b;
  logic [LANES-1:0][31:0]       lane_port_c;
  logic [LANES-1:0]             lane_result_valid;
  logic [LANES-1:0][31:0]       lane_result;
  logic [LANES-1:0]             lane_result_write;
  logic [LANES-1:0][4:0]        lane_result_destination;
  logic [LANES-1:0][31:0]       lane_result_write_select;
  logic [2:0]                   load_source;
  logic [4:0][3:0]              load_source_select;
  logic [4:0]                   load_destination;
  logic [31:0]                  load_write_select;
  logic [31:0]                  load_data;
  logic [31:0]                  state_read_low;
  logic [31:0]                  state_read_high;

  // Reciprocal
  logic                         reciprocal_start;
  logic [4:0]                   reciprocal_destination;
  logic                         reciprocal_done;
  logic [31:0]                  reciprocal_result;
  logic [4:0]                   reciprocal_result_destination;
  logic                         reciprocal_fault;

  // Memories
  logic                         state_request;
  logic                         state_write;
  logic [7:0]                   state_address;
  logic [63:0]                  state_write_data;
  logic [1:0]                   state_write_halves;
  logic [63:0]                  state_read_data;
  logic                         gain_request;
  logic                         gain_write;
  logic                         gain_write_select;
  logic [8:0]                   gain_address;
  logic [63:0]                  gain_write_data;
  logic [1:0]                   gain_write_halves;
  logic [63:0]                  gain_read_data_i;
  logic [63:0]                  gain_read_data_q;

  // Sample port, history and resonance port
  logic [2:0]                   cavity;
  logic                         snapshot_take;
  logic                         convert_valid;
  logic [1:0]                   convert_select;
  logic                         convert_done;
  logic [31:0]                  convert_result;
  logic                         drive_load;
  logic                         drive_component;
  logic                         drive_send;
  logic                         bin_load;
  logic [6:0]                   gain_bin;
  logic [17:0]                  drive_i_out;
  logic [17:0]                  drive_q_out;
  logic                         drive_saturated;
  logic                         push;
  logic                         capture_state;
  logic [2:0]                   capture_index;
  logic                         record_commit;
  logic [24:0]                  record_update_count;

  // Host side
  logic                         request_toggle;
  logic                         request_write;
  logic [15:0]                  request_address;
  logic [31:0]                  request_write_data;
  logic [3:0]                   request_strobe;
  logic                         aclk_reset;
  logic                         response_toggle;
  logic [31:0]                  response_read_data;
  logic                         response_error;
  logic                         clk_reset;
  logic                         run;
  logic [7:0]                   hold;
  logic [15:0]                  round_period;
  logic [31:0]                  sample_t;
  logic [31:0]                  bin_base;
  logic [31:0]                  bin_scale;
  logic                         host_request;
  logic                         host_write;
  logic [1:0]                   host_target;
  logic [8:0]                   host_word;
  logic                         host_half;
  logic [31:0]                  host_write_data;
  logic                         host_ack;
  logic [31:0]                  host_read_data;
  logic                         host_error;
  logic                         running;
  logic [24:0]                  update_count;
  logic [31:0]                  round_count;
  logic                         fault_pulse;
  logic [2:0]                   fault_cavity;
  logic                         freeze_request;
  logic                         dump_request;
  logic                         rearm_request;
  logic                         frozen;
  logic                         dumping;
  logic [7:0]                   write_pointer;
  logic [7:0]                   record_count;
  logic                         discard_clear;
  logic                         discard_clear_next;
  logic [15:0]                  discard_count;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset synchronizers
  // Warn the host front end a cycle before the clk logic enters reset, so that it raises no ready
  // that completes after the reset took hold.
  kf_reset_sync #(
    .STAGES (4)
  ) u_clk_reset_sync (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .async_reset_n (rst_n),
    .warning_n     (clk_reset_warning_n),
    .early_reset_n (early_reset_n),
    .reset_n       (reset_n)
  );

  kf_reset_sync u_aclk_reset_sync (
    .clk           (aclk),
    .scan_mode     (scan_mode),
    .async_reset_n (aresetn),
    .warning_n     (),
    .early_reset_n (aclk_early_reset_n),
    .reset_n       (aclk_reset_n)
  );

  // Register file ports
  assign shared_read_data = read_data[2 * LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_port_a[k] = read_data[2 * k];
      lane_port_b[k] = read_data[2 * k + 1];
      lane_port_c[k] = shared_read_data;
    end
  end

  // Select the load, reciprocal or converted sample for the last write port
  assign state_read_low = state_read_data[31:0];
  assign state_read_high = state_read_data[63:32];

  // Pick the load data with the one-hot source select
  // Bit s of a select selects source s + 1, and all bits are low when the port does not write. The
  // select comes in five copies of 7, 7, 6, 6 and 6 data bits, each within the fanout limit of 8
  // with the next flop's scan input.
  for (genvar b = 0; b < 32; b++) begin : gen_load_bit
    localparam int COPY = b < 14 ? b / 7 : 2 + (b - 14) / 6;

    assign load_data[b] = (state_read_low[b] & load_source_select[COPY][0]) |
                          (state_read_high[b] & load_source_select[COPY][1]) |
                          (reciprocal_result[b] & load_source_select[COPY][2]) |
                          (convert_result[b] & load_source_select[COPY][3]);
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      write_enable[k] = lane_result_write[k];
      write_address[k] = lane_result_destination[k];
      write_select[k] = lane_result_write_select[k];
      write_data[k] = lane_result[k];
    end
    write_enable[LANES] = load_source != 3'd0;
    // The schedule also names the reciprocal's destination in load_destination, which keeps
    // a mux out of the write-through compare.
    write_address[LANES] = load_destination;
    write_select[LANES] = load_write_select;
    write_data[LANES] = load_data;
  end

  kf_register_file #(
    .READ_PORTS  (READ_PORTS),
    .WRITE_PORTS (WRITE_PORTS)
  ) u_register_file (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_address  (read_address),
    .read_select   (read_select),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_select  (write_select),
    .write_data    (write_data)
  );

  // Lanes and their aux operands
  kf_aux_select u_aux_select [LANES-1:0] (
    .code             (lane_aux_code),
    .sample_t         (sample_t),
    .bin_base         (bin_base),
    .bin_scale        (bin_scale),
    .gain_i           (gain_read_data_i),
    .gain_q           (gain_read_data_q),
    .state_data       (state_read_data),
    .converted_sample (convert_result),
    .aux              (lane_aux)
  );

  kf_lane #(
    .LANES (LANES)
  ) u_lane [LANES-1:0] (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .issue_valid         (lane_issue),
    .select_a            (lane_select_a),
    .select_b            (lane_select_b),
    .select_c            (lane_select_c),
    .negate_product      (lane_negate_product),
    .negate_addend       (lane_negate_addend),
    .issue_write         (lane_write),
    .issue_destination   (lane_destination),
    .port_a              (lane_port_a),
    .port_b              (lane_port_b),
    .port_c              (lane_port_c),
    .aux                 (lane_aux),
    .bypass              (lane_result),
    .result_valid        (lane_result_valid),
    .result              (lane_result),
    .result_write        (lane_result_write),
    .result_destination  (lane_result_destination),
    .result_write_select (lane_result_write_select)
  );

  kf_reciprocal u_reciprocal (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .start              (reciprocal_start),
    .operand            (shared_read_data),
    .destination        (reciprocal_destination),
    .done               (reciprocal_done),
    .result             (reciprocal_result),
    .result_destination (reciprocal_result_destination),
    .fault              (reciprocal_fault)
  );

  // Sequencer
  kf_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .run                    (run),
    .hold                   (hold),
    .round_period           (round_period),
    .host_request           (host_request),
    .host_write             (host_write),
    .host_target            (host_target),
    .host_word              (host_word),
    .host_half              (host_half),
    .host_write_data        (host_write_data),
    .host_ack               (host_ack),
    .host_read_data         (host_read_data),
    .host_error             (host_error),
    .running                (running),
    .update_count           (update_count),
    .round_count            (round_count),
    .fault_pulse            (fault_pulse),
    .fault_cavity           (fault_cavity),
    .lane_issue             (lane_issue),
    .lane_select_a          (lane_select_a),
    .lane_select_b          (lane_select_b),
    .lane_select_c          (lane_select_c),
    .lane_negate_product    (lane_negate_product),
    .lane_negate_addend     (lane_negate_addend),
    .lane_aux               (lane_aux_code),
    .lane_write             (lane_write),
    .lane_destination       (lane_destination),
    .read_address           (read_address),
    .read_select            (read_select),
    .shared_read_data       (shared_read_data),
    .load_source            (load_source),
    .load_source_select     (load_source_select),
    .load_destination       (load_destination),
    .load_write_select      (load_write_select),
    .reciprocal_start       (reciprocal_start),
    .reciprocal_destination (reciprocal_destination),
    .reciprocal_fault       (reciprocal_fault),
    .state_request          (state_request),
    .state_write            (state_write),
    .state_address          (state_address),
    .state_write_data       (state_write_data),
    .state_write_halves     (state_write_halves),
    .state_read_data        (state_read_data),
    .gain_request           (gain_request),
    .gain_write             (gain_write),
    .gain_write_select      (gain_write_select),
    .gain_address           (gain_address),
    .gain_write_data        (gain_write_data),
    .gain_write_halves      (gain_write_halves),
    .gain_read_data_i       (gain_read_data_i),
    .gain_read_data_q       (gain_read_data_q),
    .gain_bin               (gain_bin),
    .cavity                 (cavity),
    .snapshot_take          (snapshot_take),
    .convert_valid          (convert_valid),
    .convert_select         (convert_select),
    .drive_load             (drive_load),
    .drive_component        (drive_component),
    .drive_send             (drive_send),
    .bin_load               (bin_load),
    .push                   (push),
    .capture_state          (capture_state),
    .capture_index          (capture_index),
    .record_commit          (record_commit),
    .record_count           (record_update_count)
  );

  // Memories
  kf_state_memory u_state_memory (
    .clk           (clk),
    .reset_n       (reset_n),
    .early_reset_n (early_reset_n),
    .scan_en       (scan_en),
    .request       (state_request),
    .write         (state_write),
    .address       (state_address),
    .write_data    (state_write_data),
    .write_halves  (state_write_halves),
    .read_data     (state_read_data)
  );

  kf_gain_memory u_gain_memory (
    .clk           (clk),
    .reset_n       (reset_n),
    .early_reset_n (early_reset_n),
    .scan_en       (scan_en),
    .request       (gain_request),
    .write         (gain_write),
    .write_select  (gain_write_select),
    .address       (gain_address),
    .write_data    (gain_write_data),
    .write_halves  (gain_write_halves),
    .read_data_i   (gain_read_data_i),
    .read_data_q   (gain_read_data_q)
  );

  // RF feedback interface
  kf_sample_port u_sample_port (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .rf_sample_valid  (rf_sample_valid),
    .rf_sample_cavity (rf_sample_cavity),
    .rf_probe_i       (rf_probe_i),
    .rf_probe_q       (rf_probe_q),
    .rf_forward_i     (rf_forward_i),
    .rf_forward_q     (rf_forward_q),
    .snapshot_take    (snapshot_take),
    .snapshot_cavity  (cavity),
    .convert_valid    (convert_valid),
    .convert_select   (convert_select),
    .convert_done     (convert_done),
    .convert_result   (convert_result),
    .drive_load       (drive_load),
    .drive_component  (drive_component),
    .drive_value      (shared_read_data),
    .bin_load         (bin_load),
    .gain_bin         (gain_bin),
    .drive_send       (drive_send),
    .drive_cavity     (cavity),
    .rf_drive_valid   (rf_drive_valid),
    .rf_drive_cavity  (rf_drive_cavity),
    .rf_drive_i       (rf_drive_i),
    .rf_drive_q       (rf_drive_q),
    .drive_saturated  (drive_saturated),
    .drive_i_out      (drive_i_out),
    .drive_q_out      (drive_q_out)
  );

  // History and resonance controller
  kf_history u_history (
    .clk                 (clk),
    .early_reset_n       (early_reset_n),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .capture_state       (capture_state),
    .capture_index       (capture_index),
    .capture_value       (shared_read_data),
    .record_commit       (record_commit),
    .record_cavity       (cavity),
    .record_update_count (record_update_count),
    .drive_i             (drive_i_out),
    .drive_q             (drive_q_out),
    .freeze_request      (freeze_request),
    .dump_request        (dump_request),
    .rearm_request       (rearm_request),
    .frozen              (frozen),
    .dumping             (dumping),
    .write_pointer       (write_pointer),
    .record_count        (record_count),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tlast        (m_axis_tlast)
  );

  kf_resonance_port u_resonance_port (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .push               (push),
    .push_detune        (shared_read_data),
    .push_cavity        (cavity),
    .rc_valid           (rc_valid),
    .rc_ready           (rc_ready),
    .rc_detune          (rc_detune),
    .rc_cavity          (rc_cavity),
    .discard_clear      (discard_clear),
    .discard_clear_next (discard_clear_next),
    .discard_count      (discard_count)
  );

  // Host access
  kf_axil_slave u_axil_slave (
    .aclk               (aclk),
    .reset_n            (aclk_reset_n),
    .scan_en            (scan_en),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .aclk_reset         (aclk_reset),
    .response_toggle    (response_toggle),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .clk_reset_warning  (~clk_reset_warning_n),
    .clk_reset          (clk_reset)
  );

  kf_control_registers u_control_registers (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .aclk_reset         (aclk_reset),
    .response_toggle    (response_toggle),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .clk_reset          (clk_reset),
    .run                (run),
    .hold               (hold),
    .round_period       (round_period),
    .sample_t           (sample_t),
    .bin_base           (bin_base),
    .bin_scale          (bin_scale),
    .host_request       (host_request),
    .host_write         (host_write),
    .host_target        (host_target),
    .host_word          (host_word),
    .host_half          (host_half),
    .host_write_data    (host_write_data),
    .host_ack           (host_ack),
    .host_read_data     (host_read_data),
    .host_error         (host_error),
    .running            (running),
    .update_count       (update_count),
    .round_count        (round_count),
    .fault_pulse        (fault_pulse),
    .fault_cavity       (fault_cavity),
    .drive_valid        (rf_drive_valid),
    .drive_cavity       (rf_drive_cavity),
    .drive_saturated    (drive_saturated),
    .freeze_request     (freeze_request),
    .dump_request       (dump_request),
    .rearm_request      (rearm_request),
    .frozen             (frozen),
    .dumping            (dumping),
    .write_pointer      (write_pointer),
    .record_count       (record_count),
    .discard_clear      (discard_clear),
    .discard_clear_next (discard_clear_next),
    .discard_count      (discard_count)
  );

  // Check the schedule's latency and write port rules in simulation. The delay line below
  // feeds only these assertions and is dropped by synthesis, which ignores assertions.
  logic [5:0][LANES-1:0]      issued_write;
  logic [5:0][LANES-1:0][4:0] issued_destination;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issued_write <= '0;
      issued_destination <= '0;
    end else begin
      issued_write <= {issued_write[4:0], lane_issue & lane_write};
      issued_destination <= {issued_destination[4:0], lane_destination};
    end
  end

  // Decode the load source for its select check, bit s for source s + 1
  logic [3:0] load_source_decoded;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      load_source_decoded[s] = load_source == 3'(s + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int k = 0; k < LANES; k++) begin
        assert (lane_result_write[k] == issued_write[5][k])
          else $error("lane %0d result not written six cycles after its operand read", k);
        assert (!lane_result_write[k] || lane_result_destination[k] == issued_destination[5][k])
          else $error("lane %0d result written to the wrong entry", k);
      end
      for (int p = 0; p < WRITE_PORTS; p++) begin
        for (int q = 0; q < WRITE_PORTS; q++) begin
          assert (p >= q || !(write_enable[p] && write_enable[q] && write_address[p] == write_address[q]))
            else $error("write ports %0d and %0d both write entry %0d", p, q, write_address[p]);
        end
      end
      assert ((load_source == SOURCE_RECIPROCAL) == reciprocal_done)
        else $error("reciprocal result and write port %0d out of step", LANES);
      assert (load_source != SOURCE_RECIPROCAL || load_destination == reciprocal_result_destination)
        else $error("reciprocal result written to entry %0d, not %0d", load_destination, reciprocal_result_destination);
      for (int r = 0; r < READ_PORTS; r++) begin
        assert (read_select[r] == {5{32'd1 << read_address[r]}})
          else $error("read port %0d selects do not all match its address %0d", r, read_address[r]);
      end
      for (int p = 0; p < WRITE_PORTS; p++) begin
        assert (write_select[p] == (write_enable[p] ? 32'd1 << write_address[p] : 32'd0))
          else $error("write port %0d select does not match its address %0d", p, write_address[p]);
      end
      assert (load_source_select == {5{load_source_decoded}})
        else $error("load source selects do not all match load source %0d", load_source);
    end
  end

endmodule
