// Post-mortem history ring

module kf_history (
  input  logic        clk,
  input  logic        early_reset_n,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        capture_state,
  input  logic [2:0]  capture_index,
  input  logic [31:0] capture_value,
  input  logic        record_commit,
  input  logic [2:0]  record_cavity,
  input  logic [24:0] record_update_count,
  input  logic [17:0] drive_i,
  input  logic [17:0] drive_q,
  input  logic        freeze_request,
  input  logic        dump_request,
  input  logic        rearm_request,
  output logic        frozen,
  output logic        dumping,
  output logic [7:0]  write_pointer,
  output logic [7:0]  record_count,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast
);

  // Hold VI, VQ, BI, BQ, dw and wh
  logic [31:0] holding [0:5];
  logic [5:0]  holding_load;
  logic [5:0]  holding_clock;

  assign holding_load = capture_state ? 6'(7'd1 << capture_index) : 6'd0;

  for (genvar index = 0; index < 6; index++) begin : gen_holding_gate
    kf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (holding_load[index]),
      .scan_en   (scan_en),
      .gated_clk (holding_clock[index])
    );
  end

  for (genvar index = 0; index < 6; index++) begin : gen_holding
    logic [31:0] value;

    always_ff @(posedge holding_clock[index]) begin
      value <= capture_value;
    end

    assign holding[index] = value;
  end

  // Pack the two entries
  logic [127:0] entry_first;
  logic [127:0] entry_second;

  assign entry_first = {holding[3], holding[2], holding[1], holding[0]};
  assign entry_second = {record_update_count, record_cavity, drive_q, drive_i, holding[5], holding[4]};

  // Start a record burst
  logic       burst_start;
  logic       burst_second;
  logic [6:0] record_index;
  logic       read_issue;

  assign burst_start = record_commit & ~frozen & ~burst_second & early_reset_n;

  // Give the second burst cycle no reset, so that a started record always completes.
  always_ff @(posedge clk) begin
    burst_second <= burst_start;
  end

  // Register the SRAM inputs, without reset pins
  logic         sram_enable;
  logic         sram_write;
  logic         sram_read;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] entry_staged;
  logic [7:0]   read_entry;

  always_ff @(posedge clk) begin
    sram_enable <= burst_start | burst_second | read_issue;
    sram_write <= burst_start | burst_second;
    sram_read <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      sram_address <= {record_index, 1'b0};
    end else if (burst_second) begin
      sram_address <= {sram_address[7:1], 1'b1};
    end else if (read_issue) begin
      sram_address <= read_entry;
    end
  end

  // Stage the second entry, so the record shows the commit cycle alone
  logic staged_clock;
  logic write_data_clock;

  kf_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (burst_start),
    .scan_en   (scan_en),
    .gated_clk (staged_clock)
  );

  kf_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (burst_start | burst_second),
    .scan_en   (scan_en),
    .gated_clk (write_data_clock)
  );

  always_ff @(posedge staged_clock) begin
    entry_staged <= entry_second;
  end

  always_ff @(posedge write_data_clock) begin
    sram_write_data <= burst_second ? entry_staged : entry_first;
  end

  // Store bits 63:0 of each entry in u_sram[0]
  logic [127:0] sram_read_data;

  kf_sram_256x64 u_sram [1:0] (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data)
  );

  // Advance the ring
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_index <= '0;
      record_count <= '0;
    end else if (burst_start) begin
      record_index <= record_index + 7'd1;
      if (!record_count[7]) begin
        record_count <= record_count + 8'd1;
      end
    end
  end

  assign write_pointer = {record_index, 1'b0};

  // Decode freeze, dump and re-arm
  logic dump_start;
  logic rearm;
  logic last_beat_sent;

  assign dump_start = dump_request & frozen & ~dumping;
  assign rearm = rearm_request & ~dump_request & ~dumping;
  assign last_beat_sent = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  // Leave a clk reset frozen to keep the history from before it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frozen <= 1'b1;
    end else if (freeze_request) begin
      frozen <= 1'b1;
    end else if (rearm) begin
      frozen <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dumping <= 1'b0;
    end else if (dump_start) begin
      dumping <= 1'b1;
    end else if (last_beat_sent) begin
      dumping <= 1'b0;
    end
  end

  // Issue one entry read at a time, once the transport register is empty
  logic [8:0] entries_issued;
  logic [2:0] read_stage;
  logic       transport_full;
  logic       transport_half;

  assign read_issue = dumping & ~entries_issued[8] & ~transport_full & (read_stage == 3'd0) & early_reset_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entries_issued <= '0;
      read_entry <= '0;
    end else if (dump_start) begin
      entries_issued <= '0;
      read_entry <= write_pointer;
    end else if (read_issue) begin
      entries_issued <= entries_issued + 9'd1;
      read_entry <= read_entry + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
    end
  end

  // Capture at the macro pins, then carry across
  // The macros' output changes only at the edge that ends a read cycle, so the capture loads in
  // the cycle after it. Its enable is set during reset, so that the capture, which has no reset,
  // follows the macros there as a free clock would.
  logic [127:0] read_capture;
  logic [127:0] transport;
  logic         capture_load;
  logic         capture_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_load <= 1'b1;
    end else begin
      capture_load <= sram_read;
    end
  end

  kf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_load),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_capture <= sram_read_data;
  end

  // Check that a closed gate never holds back a change
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (capture_load || read_capture === sram_read_data)
        else $error("history capture gated off while the macro output changed");
    end
  end

  logic transport_clock;

  kf_clock_gate u_transport_gate (
    .clk       (clk),
    .enable    (read_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (transport_clock)
  );

  always_ff @(posedge transport_clock) begin
    transport <= read_capture;
  end

  // Stream the low half, then the high half
  logic beat_load;

  assign beat_load = transport_full & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      transport_full <= 1'b0;
      transport_half <= 1'b0;
    end else if (read_stage[2]) begin
      transport_full <= 1'b1;
      transport_half <= 1'b0;
    end else if (beat_load) begin
      transport_full <= ~transport_half;
      transport_half <= ~transport_half;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (beat_load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= transport_half & entries_issued[8];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  logic beat_clock;

  kf_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tdata <= '0;
    end else begin
      m_axis_tdata <= transport_half ? transport[127:64] : transport[63:0];
    end
  end

endmodule
