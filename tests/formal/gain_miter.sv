// Gain side miter

`define GAIN_SIDE_OUTPUTS \
  early_reset_n, reset_n, \
  host_ack, host_read_data, host_error, running, update_count, round_count, fault_pulse, fault_cavity, \
  lane_issue, lane_select_a, lane_select_b, lane_select_c, lane_negate_product, lane_negate_addend, \
  lane_aux_code, lane_write, lane_destination, read_address, read_select, load_source, load_destination, \
  reciprocal_start, reciprocal_destination, \
  state_request, state_write, state_address, state_write_data, state_write_halves, \
  gain_request, gain_write, gain_write_select, gain_address, gain_write_data, gain_write_halves, \
  cavity, snapshot_take, convert_valid, convert_select, drive_load, drive_component, drive_send, \
  bin_load, push, capture_state, capture_index, record_commit, record_count, \
  lane_result_valid, lane_result_write, lane_result_destination, issued

module gain_side #(
  parameter bit MUTANT = 1'b0,
  parameter int LANES = 2
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   run,
  input logic [7:0]             hold,
  input logic [15:0]            round_period,
  input logic                   host_request,
  input logic                   host_write,
  input logic [1:0]             host_target,
  input logic [8:0]             host_word,
  input logic                   host_half,
  input logic [31:0]            host_write_data,
  input logic [2*LANES:0][31:0] read_data,
  input logic [LANES-1:0][31:0] lane_result,
  input logic                   reciprocal_fault,
  input logic [63:0]            state_read_data,
  input logic [6:0]             gain_bin,
  input logic [31:0]            sample_t,
  input logic [31:0]            bin_base,
  input logic [31:0]            bin_scale,
  input logic [31:0]            convert_result
);

  localparam int READ_PORTS = 2 * LANES + 1;

  logic                         clk_reset_warning_n;
  logic                         early_reset_n;
  logic                         reset_n;
  logic                         host_ack;
  logic [31:0]                  host_read_data;
  logic                         host_error;
  logic                         running;
  logic [24:0]                  update_count;
  logic [31:0]                  round_count;
  logic                         fault_pulse;
  logic [2:0]                   fault_cavity;
  logic [LANES-1:0]             lane_issue;
  logic [LANES-1:0][2:0]        lane_select_a;
  logic [LANES-1:0][2:0]        lane_select_b;
  logic [LANES-1:0][2:0]        lane_select_c;
  logic [LANES-1:0]             lane_negate_product;
  logic [LANES-1:0]             lane_negate_addend;
  logic [LANES-1:0][3:0]        lane_aux_code;
  logic [LANES-1:0]             lane_write;
  logic [LANES-1:0][4:0]        lane_destination;
  logic [READ_PORTS-1:0][4:0]   read_address;
  logic [READ_PORTS-1:0][4:0][31:0] read_select;
  logic [2:0]                   load_source;
  logic [4:0]                   load_destination;
  logic                         reciprocal_start;
  logic [4:0]                   reciprocal_destination;
  logic                         state_request;
  logic                         state_write;
  logic [7:0]                   state_address;
  logic [63:0]                  state_write_data;
  logic [1:0]                   state_write_halves;
  logic                         gain_request;
  logic                         gain_write;
  logic                         gain_write_select;
  logic [8:0]                   gain_address;
  logic [63:0]                  gain_write_data;
  logic [1:0]                   gain_write_halves;
  logic [63:0]                  gain_read_data_i;
  logic [63:0]                  gain_read_data_q;
  logic [2:0]                   cavity;
  logic                         snapshot_take;
  logic                         convert_valid;
  logic [1:0]                   convert_select;
  logic                         drive_load;
  logic                         drive_component;
  logic                         drive_send;
  logic                         bin_load;
  logic                         push;
  logic                         capture_state;
  logic [2:0]                   capture_index;
  logic                         record_commit;
  logic [24:0]                  record_count;
  logic [LANES-1:0][31:0]       lane_aux;
  logic [LANES-1:0][31:0]       lane_port_a;
  logic [LANES-1:0][31:0]       lane_port_b;
  logic [LANES-1:0][31:0]       lane_port_c;
  logic [LANES-1:0]             lane_result_valid;
  logic [LANES-1:0][31:0]       lane_result_unused;
  logic [LANES-1:0]             lane_result_write;
  logic [LANES-1:0][4:0]        lane_result_destination;

  // Wire the blocks as kenmare_kf does, with the scan inputs low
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

  kf_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (1'b0),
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
    .shared_read_data       (read_data[2 * LANES]),
    .load_source            (load_source),
    .load_destination       (load_destination),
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
    .record_count           (record_count)
  );

  if (MUTANT) begin : gen_memory
    kf_gain_memory_mutant u_gain_memory (
      .clk           (clk),
      .reset_n       (reset_n),
      .early_reset_n (early_reset_n),
      .scan_en       (1'b0),
      .request       (gain_request),
      .write         (gain_write),
      .write_select  (gain_write_select),
      .address       (gain_address),
      .write_data    (gain_write_data),
      .write_halves  (gain_write_halves),
      .read_data_i   (gain_read_data_i),
      .read_data_q   (gain_read_data_q)
    );
  end else begin : gen_memory
    kf_gain_memory u_gain_memory (
      .clk           (clk),
      .reset_n       (reset_n),
      .early_reset_n (early_reset_n),
      .scan_en       (1'b0),
      .request       (gain_request),
      .write         (gain_write),
      .write_select  (gain_write_select),
      .address       (gain_address),
      .write_data    (gain_write_data),
      .write_halves  (gain_write_halves),
      .read_data_i   (gain_read_data_i),
      .read_data_q   (gain_read_data_q)
    );
  end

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

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_port_a[k] = read_data[2 * k];
      lane_port_b[k] = read_data[2 * k + 1];
      lane_port_c[k] = read_data[2 * LANES];
    end
  end

  kf_lane #(
    .LANES (LANES)
  ) u_lane [LANES-1:0] (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .issue_valid        (lane_issue),
    .select_a           (lane_select_a),
    .select_b           (lane_select_b),
    .select_c           (lane_select_c),
    .negate_product     (lane_negate_product),
    .negate_addend      (lane_negate_addend),
    .issue_write        (lane_write),
    .issue_destination  (lane_destination),
    .port_a             (lane_port_a),
    .port_b             (lane_port_b),
    .port_c             (lane_port_c),
    .aux                (lane_aux),
    .bypass             (lane_result),
    .result_valid       (lane_result_valid),
    .result             (lane_result_unused),
    .result_write       (lane_result_write),
    .result_destination (lane_result_destination)
  );

  // Keep the operand registers of issued operations apart from the other outputs
  // A lane loads its operand registers only on issue, and only an issued operation's result is
  // written or bypassed. The arithmetic behind the registers is cut out, and the lane side miter
  // covers it.
  logic [LANES-1:0]            issued;
  logic [LANES-1:0][2:0][31:0] operands;
  logic [LANES-1:0][1:0]       negates;
  logic [LANES-1:0][LANES-1:0] bypass_valid;

  for (genvar k = 0; k < LANES; k++) begin : gen_operands
    assign issued[k] = u_lane[k].stage_valid[0];
    assign operands[k] = {u_lane[k].operand_a, u_lane[k].operand_b, u_lane[k].operand_c};
    assign negates[k] = {u_lane[k].r_negate_product, u_lane[k].r_negate_addend};
  end

  // Check that an issued operation takes a bypass only from a lane with a valid result
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        bypass_valid[k][j] = !lane_issue[k] || lane_result_valid[j] ||
                             (lane_select_a[k] != 3'(j + 2) && lane_select_b[k] != 3'(j + 2) &&
                              lane_select_c[k] != 3'(j + 2));
      end
    end
  end

  // Collect the other outputs
  localparam int OBSERVED_BITS = $bits({`GAIN_SIDE_OUTPUTS});

  logic [OBSERVED_BITS-1:0] observed;

  assign observed = {`GAIN_SIDE_OUTPUTS};

endmodule

`define SAME(name) (u_original.name == u_mutant.name)

module gain_miter #(
  parameter int LANES = 2
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   run,
  input logic [7:0]             hold,
  input logic [15:0]            round_period,
  input logic                   host_request,
  input logic                   host_write,
  input logic [1:0]             host_target,
  input logic [8:0]             host_word,
  input logic                   host_half,
  input logic [31:0]            host_write_data,
  input logic [2*LANES:0][31:0] read_data,
  input logic [LANES-1:0][31:0] lane_result,
  input logic                   reciprocal_fault,
  input logic [63:0]            state_read_data,
  input logic [6:0]             gain_bin,
  input logic [31:0]            sample_t,
  input logic [31:0]            bin_base,
  input logic [31:0]            bin_scale,
  input logic [31:0]            convert_result
);

  gain_side #(.MUTANT(1'b0), .LANES(LANES)) u_original (.*);
  gain_side #(.MUTANT(1'b1), .LANES(LANES)) u_mutant (.*);

  // Hold the stand-in SRAMs to the pin use that their model relies on
  // Both copies must write and read the same words, and the original must never read while it
  // writes. Both copies then hold the same contents, and a word differs only after the mutant
  // passes a write through.
  logic [1:0] pins_agree;

  for (genvar m = 0; m < 2; m++) begin : gen_pins
    logic        original_enable;
    logic        original_write;
    logic        original_read;
    logic [8:0]  original_address;
    logic [63:0] original_data;
    logic [63:0] original_mask;
    logic        mutant_enable;
    logic        mutant_write;
    logic        mutant_read;
    logic [8:0]  mutant_address;
    logic [63:0] mutant_data;
    logic [63:0] mutant_mask;

    if (m == 0) begin : gen_i
      assign original_enable = u_original.gen_memory.u_gain_memory.u_sram_i.u_macro.A_MEN;
      assign original_write = u_original.gen_memory.u_gain_memory.u_sram_i.u_macro.A_WEN;
      assign original_read = u_original.gen_memory.u_gain_memory.u_sram_i.u_macro.A_REN;
      assign original_address = u_original.gen_memory.u_gain_memory.u_sram_i.u_macro.A_ADDR;
      assign original_data = u_original.gen_memory.u_gain_memory.u_sram_i.u_macro.A_DIN;
      assign original_mask = u_original.gen_memory.u_gain_memory.u_sram_i.u_macro.A_BM;
      assign mutant_enable = u_mutant.gen_memory.u_gain_memory.u_sram_i.u_macro.A_MEN;
      assign mutant_write = u_mutant.gen_memory.u_gain_memory.u_sram_i.u_macro.A_WEN;
      assign mutant_read = u_mutant.gen_memory.u_gain_memory.u_sram_i.u_macro.A_REN;
      assign mutant_address = u_mutant.gen_memory.u_gain_memory.u_sram_i.u_macro.A_ADDR;
      assign mutant_data = u_mutant.gen_memory.u_gain_memory.u_sram_i.u_macro.A_DIN;
      assign mutant_mask = u_mutant.gen_memory.u_gain_memory.u_sram_i.u_macro.A_BM;
    end else begin : gen_q
      assign original_enable = u_original.gen_memory.u_gain_memory.u_sram_q.u_macro.A_MEN;
      assign original_write = u_original.gen_memory.u_gain_memory.u_sram_q.u_macro.A_WEN;
      assign original_read = u_original.gen_memory.u_gain_memory.u_sram_q.u_macro.A_REN;
      assign original_address = u_original.gen_memory.u_gain_memory.u_sram_q.u_macro.A_ADDR;
      assign original_data = u_original.gen_memory.u_gain_memory.u_sram_q.u_macro.A_DIN;
      assign original_mask = u_original.gen_memory.u_gain_memory.u_sram_q.u_macro.A_BM;
      assign mutant_enable = u_mutant.gen_memory.u_gain_memory.u_sram_q.u_macro.A_MEN;
      assign mutant_write = u_mutant.gen_memory.u_gain_memory.u_sram_q.u_macro.A_WEN;
      assign mutant_read = u_mutant.gen_memory.u_gain_memory.u_sram_q.u_macro.A_REN;
      assign mutant_address = u_mutant.gen_memory.u_gain_memory.u_sram_q.u_macro.A_ADDR;
      assign mutant_data = u_mutant.gen_memory.u_gain_memory.u_sram_q.u_macro.A_DIN;
      assign mutant_mask = u_mutant.gen_memory.u_gain_memory.u_sram_q.u_macro.A_BM;
    end

    assign pins_agree[m] = original_enable == mutant_enable && original_write == mutant_write &&
                           (!original_enable || original_address == mutant_address) &&
                           (!(original_enable && original_write) ||
                            (original_data == mutant_data && original_mask == mutant_mask)) &&
                           (!(original_enable && !original_write) || original_read == mutant_read) &&
                           !(original_enable && original_write && original_read);
  end

  // Keep the registers of both copies in step outside the gain data path, so that the proof
  // closes by induction
  logic [LANES-1:0] lanes_agree;
  logic             state_agrees;

  for (genvar k = 0; k < LANES; k++) begin : gen_lanes
    assign lanes_agree[k] = `SAME(u_lane[k].stage_valid) && `SAME(u_lane[k].stage_write) &&
                            `SAME(u_lane[k].stage_destination) && `SAME(u_lane[k].multiply_enable) &&
                            `SAME(u_lane[k].add_enable);
  end

  assign state_agrees =
    `SAME(u_clk_reset_sync.reset_meta) && `SAME(u_clk_reset_sync.reset_sync) &&
    `SAME(u_clk_reset_sync.reset_delay) &&
    `SAME(u_clk_reset_sync.gen_fourth_stage.reset_final) &&
    `SAME(u_sequencer.phase) && `SAME(u_sequencer.cavity) && `SAME(u_sequencer.slot_cycle) &&
    `SAME(u_sequencer.read_cycle) && `SAME(u_sequencer.stop_pending) && `SAME(u_sequencer.restart_pending) &&
    `SAME(u_sequencer.skip) && `SAME(u_sequencer.round_timer) && `SAME(u_sequencer.step_active) &&
    `SAME(u_sequencer.step_word) && `SAME(u_sequencer.step_load_source) && `SAME(u_sequencer.read_select) &&
    `SAME(u_sequencer.read_use) && `SAME(u_sequencer.response_enable) && `SAME(u_sequencer.count_enable) &&
    `SAME(u_sequencer.host_stage) && `SAME(u_sequencer.host_access_state) &&
    `SAME(u_sequencer.host_access_gain) && `SAME(u_sequencer.pending_error) &&
    `SAME(u_sequencer.pending_write) && `SAME(u_sequencer.pending_target) &&
    `SAME(u_sequencer.pending_word) && `SAME(u_sequencer.pending_half) && `SAME(u_sequencer.pending_data) &&
    `SAME(u_sequencer.host_ack) && `SAME(u_sequencer.host_error) && `SAME(u_sequencer.host_read_data) &&
    `SAME(u_sequencer.run_previous) && `SAME(u_sequencer.round_ending) &&
    `SAME(u_sequencer.update_count) && `SAME(u_sequencer.round_count) &&
    `SAME(u_sequencer.fault_pulse) && `SAME(u_sequencer.fault_cavity) && &lanes_agree &&
    `SAME(gen_memory.u_gain_memory.sram_enable_i) && `SAME(gen_memory.u_gain_memory.sram_enable_q) &&
    `SAME(gen_memory.u_gain_memory.sram_write) && `SAME(gen_memory.u_gain_memory.sram_address) &&
    `SAME(gen_memory.u_gain_memory.sram_data) && `SAME(gen_memory.u_gain_memory.sram_halves);

  // Compare the operands of issued operations
  logic [LANES-1:0] operands_agree;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      operands_agree[k] = !u_original.issued[k] ||
                          (u_original.operands[k] == u_mutant.operands[k] &&
                           u_original.negates[k] == u_mutant.negates[k]);
    end
  end

  // Show that the gain words of the two copies do differ
  always_comb begin
    cover (u_original.gain_read_data_i != u_mutant.gain_read_data_i ||
           u_original.gain_read_data_q != u_mutant.gain_read_data_q);
  end

  // Compare what leaves the block
  always_comb begin
    assert (u_original.observed == u_mutant.observed && &operands_agree && &pins_agree &&
            &u_original.bypass_valid && state_agrees);
  end

endmodule
