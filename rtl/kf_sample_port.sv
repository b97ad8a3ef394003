// RF sample port

module kf_sample_port (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               rf_sample_valid,
  input  logic [2:0]         rf_sample_cavity,
  input  logic signed [17:0] rf_probe_i,
  input  logic signed [17:0] rf_probe_q,
  input  logic signed [17:0] rf_forward_i,
  input  logic signed [17:0] rf_forward_q,
  input  logic               snapshot_take,
  input  logic [2:0]         snapshot_cavity,
  input  logic               convert_valid,
  input  logic [1:0]         convert_select,
  output logic               convert_done,
  output logic [31:0]        convert_result,
  input  logic               drive_load,
  input  logic               drive_component,
  input  logic [31:0]        drive_value,
  input  logic               bin_load,
  output logic [6:0]         gain_bin,
  input  logic               drive_send,
  input  logic [2:0]         drive_cavity,
  output logic               rf_drive_valid,
  output logic [2:0]         rf_drive_cavity,
  output logic signed [17:0] rf_drive_i,
  output logic signed [17:0] rf_drive_q,
  output logic               drive_saturated,
  output logic [17:0]        drive_i_out,
  output logic [17:0]        drive_q_out
);

  localparam int CAVITIES = 8;

  logic                 capture_valid;
  logic [2:0]           capture_cavity;
  logic [3:0][17:0]     capture_sample;
  logic [3:0][17:0]     table_entry [CAVITIES];
  logic                 snapshot_clk;
  logic [3:0][17:0]     snapshot;
  logic                 convert_clk;
  logic [31:0]          converted_sample;
  logic                 operand_clk;
  logic [31:0]          operand_value;
  logic                 operand_drive_i;
  logic                 operand_drive_q;
  logic                 operand_bin;
  logic [17:0]          converted_value;
  logic [17:0]          drive_hold_i;
  logic [17:0]          drive_hold_q;
  logic                 converted_saturated;
  logic                 drive_hold_saturated_i;
  logic                 drive_hold_saturated_q;

  // Capture the west-edge inputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_cavity <= '0;
      capture_sample <= '0;
    end else begin
      capture_valid <= rf_sample_valid;
      capture_cavity <= rf_sample_cavity;
      capture_sample[0] <= rf_probe_i;
      capture_sample[1] <= rf_probe_q;
      capture_sample[2] <= rf_forward_i;
      capture_sample[3] <= rf_forward_q;
    end
  end

  // Write the sample table one cycle after capture
  for (genvar c = 0; c < CAVITIES; c++) begin : gen_table
    logic             table_enable;
    logic             table_clk;
    logic [3:0][17:0] table_flops;

    assign table_enable = capture_valid && capture_cavity == 3'(c);

    kf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (table_enable),
      .scan_en   (scan_en),
      .gated_clk (table_clk)
    );

    always_ff @(posedge table_clk or negedge reset_n) begin
      if (!reset_n) begin
        table_flops <= '0;
      end else begin
        table_flops <= capture_sample;
      end
    end

    assign table_entry[c] = table_flops;
  end

  // Take the snapshot from the table as it stands in this cycle
  kf_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge reset_n) begin
    if (!reset_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= table_entry[snapshot_cavity];
    end
  end

  // Convert one snapshot component to binary32
  kf_int_to_float u_int_to_float (
    .value  (snapshot[convert_select]),
    .result (converted_sample)
  );

  kf_clock_gate u_convert_gate (
    .clk       (clk),
    .enable    (convert_valid),
    .scan_en   (scan_en),
    .gated_clk (convert_clk)
  );

  always_ff @(posedge convert_clk or negedge reset_n) begin
    if (!reset_n) begin
      convert_result <= '0;
    end else begin
      convert_result <= converted_sample;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      convert_done <= 1'b0;
    end else begin
      convert_done <= convert_valid;
    end
  end

  // Register the shared read port value before conversion
  kf_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (drive_load || bin_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_value <= '0;
    end else begin
      operand_value <= drive_value;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_drive_i <= 1'b0;
      operand_drive_q <= 1'b0;
      operand_bin <= 1'b0;
    end else begin
      operand_drive_i <= drive_load && !drive_component;
      operand_drive_q <= drive_load && drive_component;
      operand_bin <= bin_load;
    end
  end

  // Convert to a drive value or a gain bin
  kf_float_to_int u_float_to_int (
    .value    (operand_value),
    .bin_mode  (operand_bin),
    .result    (converted_value),
    .saturated (converted_saturated)
  );

  // Clock each drive component only when it loads
  logic drive_clk_i;
  logic drive_clk_q;

  kf_clock_gate u_drive_gate_i (
    .clk       (clk),
    .enable    (operand_drive_i),
    .scan_en   (scan_en),
    .gated_clk (drive_clk_i)
  );

  kf_clock_gate u_drive_gate_q (
    .clk       (clk),
    .enable    (operand_drive_q),
    .scan_en   (scan_en),
    .gated_clk (drive_clk_q)
  );

  always_ff @(posedge drive_clk_i or negedge reset_n) begin
    if (!reset_n) begin
      drive_hold_i <= '0;
      drive_hold_saturated_i <= 1'b0;
    end else begin
      drive_hold_i <= converted_value;
      drive_hold_saturated_i <= converted_saturated;
    end
  end

  always_ff @(posedge drive_clk_q or negedge reset_n) begin
    if (!reset_n) begin
      drive_hold_q <= '0;
      drive_hold_saturated_q <= 1'b0;
    end else begin
      drive_hold_q <= converted_value;
      drive_hold_saturated_q <= converted_saturated;
    end
  end

  // Keep the gain bin's seven flops on the free clock, too few for a gate
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gain_bin <= '0;
    end else if (operand_bin) begin
      gain_bin <= converted_value[6:0];
    end
  end

  // Send both components with the cavity for one cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rf_drive_valid <= 1'b0;
      rf_drive_cavity <= '0;
      rf_drive_i <= '0;
      rf_drive_q <= '0;
      drive_saturated <= 1'b0;
    end else begin
      rf_drive_valid <= drive_send;
      if (drive_send) begin
        rf_drive_cavity <= drive_cavity;
        rf_drive_i <= drive_hold_i;
        rf_drive_q <= drive_hold_q;
        drive_saturated <= drive_hold_saturated_i | drive_hold_saturated_q;
      end
    end
  end

  assign drive_i_out = rf_drive_i;
  assign drive_q_out = rf_drive_q;

endmodule
