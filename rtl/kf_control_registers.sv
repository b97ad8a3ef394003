// Control and status registers

module kf_control_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  input  logic [3:0]  request_strobe,
  input  logic        aclk_reset,
  output logic        response_toggle,
  output logic [31:0] response_read_data,
  output logic        response_error,
  output logic        clk_reset,
  output logic        run,
  output logic [7:0]  hold,
  output logic [15:0] round_period,
  output logic [31:0] sample_t,
  output logic [31:0] bin_base,
  output logic [31:0] bin_scale,
  output logic        host_request,
  output logic        host_write,
  output logic [1:0]  host_target,
  output logic [8:0]  host_word,
  output logic        host_half,
  output logic [31:0] host_write_data,
  input  logic        host_ack,
  input  logic [31:0] host_read_data,
  input  logic        host_error,
  input  logic        running,
  input  logic [24:0] update_count,
  input  logic [31:0] round_count,
  input  logic        fault_pulse,
  input  logic [2:0]  fault_cavity,
  input  logic        drive_valid,
  input  logic [2:0]  drive_cavity,
  input  logic        drive_saturated,
  output logic        freeze_request,
  output logic        dump_request,
  output logic        rearm_request,
  input  logic        frozen,
  input  logic        dumping,
  input  logic [7:0]  write_pointer,
  input  logic [7:0]  record_count,
  output logic        discard_clear,
  output logic        discard_clear_next,
  input  logic [15:0] discard_count
);

  localparam logic [31:0] IDENTITY = 32'h4B4B0001;

  // Index registers by word address
  localparam int ID = 0;
  localparam int CONTROL = 1;
  localparam int STATUS = 2;
  localparam int HOLD = 3;
  localparam int ROUND_PERIOD = 4;
  localparam int SAMPLE_T = 5;
  localparam int BIN_BASE = 6;
  localparam int BIN_SCALE = 7;
  localparam int HISTORY_CONTROL = 8;
  localparam int HISTORY_STATUS = 9;
  localparam int RC_DISCARDS = 10;
  localparam int UPDATE_COUNT = 11;
  localparam int ROUND_COUNT = 12;
  localparam int REGISTERS = 13;

  // Decode the request held by the aclk side
  logic                 aligned;
  logic                 register_window;
  logic                 state_window;
  logic                 gain_i_window;
  logic                 gain_q_window;
  logic [REGISTERS-1:0] register_decode;

  assign aligned = request_address[1:0] == 2'd0;
  assign register_window = aligned & (request_address[15:6] == 10'd0);
  assign state_window = aligned & (request_address[15:11] == 5'b01000);
  assign gain_i_window = aligned & (request_address[15:12] == 4'b1000);
  assign gain_q_window = aligned & (request_address[15:12] == 4'b1001);

  for (genvar index = 0; index < REGISTERS; index++) begin : gen_decode
    assign register_decode[index] = register_window & (request_address[5:2] == index);
  end

  // Accept a new request toggle
  logic request_seen;
  logic busy;
  logic cancel;
  logic accept;
  logic execute;
  logic respond;
  logic drop;

  assign accept = (request_toggle != request_seen) & ~busy & ~aclk_reset;

  // Latch the decoded request
  // The fields load in every idle cycle, not only on acceptance. Only the accepted access reads
  // them, while busy holds them, and an enable from the acceptance drove about 80 flops behind the
  // clock-crossing compare (trial T4 at 130 MHz: -0.641 ns, 4.75 ns of it in buffers).
  logic                 access_write;
  logic [3:0]           access_strobe;
  logic [31:0]          access_data;
  logic [REGISTERS-1:0] access_register;
  logic                 access_memory;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_write <= 1'b0;
      access_strobe <= '0;
      access_register <= '0;
      access_memory <= 1'b0;
      host_target <= '0;
      host_word <= '0;
      host_half <= 1'b0;
    end else if (!busy) begin
      access_write <= request_write;
      access_strobe <= request_strobe;
      access_register <= register_decode;
      access_memory <= state_window | gain_i_window | gain_q_window;
      host_target <= {gain_q_window, gain_i_window};
      host_word <= state_window ? {1'b0, request_address[10:3]} : request_address[11:3];
      host_half <= request_address[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      access_data <= request_write_data;
    end
  end

  assign host_write = access_write;
  assign host_write_data = access_data;

  // Execute one cycle after acceptance
  logic [31:0] byte_mask;
  logic        register_write;
  logic        memory_forward;
  logic        memory_strobe_error;

  assign byte_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};
  assign register_write = execute & access_write;
  assign memory_strobe_error = access_write & (access_strobe != 4'hF);
  assign memory_forward = execute & access_memory & ~memory_strobe_error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      execute <= 1'b0;
    end else begin
      execute <= accept;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_request <= 1'b0;
    end else if (memory_forward) begin
      host_request <= 1'b1;
    end else if (host_ack) begin
      host_request <= 1'b0;
    end
  end

  assign respond = (execute & ~memory_forward) | (host_request & host_ack);

  // Merge the written bytes
  logic [31:0] written_word [0:REGISTERS-1];

  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      written_word[index] = 32'd0;
    end
    written_word[CONTROL] = {31'd0, run};
    written_word[HOLD] = {24'd0, hold};
    written_word[ROUND_PERIOD] = {16'd0, round_period};
    written_word[SAMPLE_T] = sample_t;
    written_word[BIN_BASE] = bin_base;
    written_word[BIN_SCALE] = bin_scale;
    for (int index = 0; index < REGISTERS; index++) begin
      written_word[index] = (written_word[index] & ~byte_mask) | (access_data & byte_mask);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run <= 1'b0;
    end else if (register_write && access_register[CONTROL]) begin
      run <= written_word[CONTROL][0];
    end
  end

  // Decode each register write in the cycle of acceptance, for the clock gates
  logic [REGISTERS-1:0] register_load;
  logic [BIN_SCALE:HOLD] register_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      register_load <= '0;
    end else begin
      register_load <= (accept && request_write) ? register_decode : '0;
    end
  end

  for (genvar index = HOLD; index <= BIN_SCALE; index++) begin : gen_register_gate
    kf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (register_load[index]),
      .scan_en   (scan_en),
      .gated_clk (register_clk[index])
    );
  end

  // Load the settings through their gates
  always_ff @(posedge register_clk[HOLD] or negedge reset_n) begin
    if (!reset_n) begin
      hold <= 8'hFF;
    end else begin
      hold <= written_word[HOLD][7:0];
    end
  end

  always_ff @(posedge register_clk[ROUND_PERIOD] or negedge reset_n) begin
    if (!reset_n) begin
      round_period <= '0;
    end else begin
      round_period <= written_word[ROUND_PERIOD][15:0];
    end
  end

  always_ff @(posedge register_clk[SAMPLE_T] or negedge reset_n) begin
    if (!reset_n) begin
      sample_t <= '0;
    end else begin
      sample_t <= written_word[SAMPLE_T];
    end
  end

  always_ff @(posedge register_clk[BIN_BASE] or negedge reset_n) begin
    if (!reset_n) begin
      bin_base <= '0;
    end else begin
      bin_base <= written_word[BIN_BASE];
    end
  end

  always_ff @(posedge register_clk[BIN_SCALE] or negedge reset_n) begin
    if (!reset_n) begin
      bin_scale <= '0;
    end else begin
      bin_scale <= written_word[BIN_SCALE];
    end
  end

  // Keep innovation faults until cleared; a new fault wins over the clear
  logic [7:0] fault_status;
  logic [7:0] fault_set;
  logic [7:0] fault_clear;

  assign fault_set = fault_pulse ? 8'd1 << fault_cavity : 8'd0;
  assign fault_clear = (register_write & access_register[STATUS] & access_strobe[1]) ? access_data[15:8] : 8'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fault_status <= '0;
    end else begin
      fault_status <= fault_set | (fault_status & ~fault_clear);
    end
  end

  // Keep drive saturation until cleared; a new saturation wins over the clear
  logic [7:0] saturation_status;
  logic [7:0] saturation_set;
  logic [7:0] saturation_clear;

  assign saturation_set = (drive_valid & drive_saturated) ? 8'd1 << drive_cavity : 8'd0;
  assign saturation_clear = (register_write & access_register[STATUS] & access_strobe[2]) ? access_data[23:16] : 8'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      saturation_status <= '0;
    end else begin
      saturation_status <= saturation_set | (saturation_status & ~saturation_clear);
    end
  end

  // Send command pulses
  assign discard_clear_next = register_write & access_register[RC_DISCARDS] & (access_strobe != 4'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      freeze_request <= 1'b0;
      dump_request <= 1'b0;
      rearm_request <= 1'b0;
      discard_clear <= 1'b0;
    end else begin
      freeze_request <= register_write & access_register[HISTORY_CONTROL] & access_strobe[0] & access_data[0];
      dump_request <= register_write & access_register[HISTORY_CONTROL] & access_strobe[0] & access_data[1];
      rearm_request <= register_write & access_register[HISTORY_CONTROL] & access_strobe[0] & access_data[2];
      discard_clear <= discard_clear_next;
    end
  end

  // Select read data
  logic [31:0] read_word [0:REGISTERS-1];
  logic [31:0] register_data;
  logic        register_error;
  logic        read_only;

  always_comb begin
    read_word[ID] = IDENTITY;
    read_word[CONTROL] = {31'd0, run};
    read_word[STATUS] = {8'd0, saturation_status, fault_status, 7'd0, running};
    read_word[HOLD] = {24'd0, hold};
    read_word[ROUND_PERIOD] = {16'd0, round_period};
    read_word[SAMPLE_T] = sample_t;
    read_word[BIN_BASE] = bin_base;
    read_word[BIN_SCALE] = bin_scale;
    read_word[HISTORY_CONTROL] = 32'd0;
    read_word[HISTORY_STATUS] = {8'd0, record_count, write_pointer, 6'd0, dumping, frozen};
    read_word[RC_DISCARDS] = {16'd0, discard_count};
    read_word[UPDATE_COUNT] = {7'd0, update_count};
    read_word[ROUND_COUNT] = round_count;
  end

  always_comb begin
    register_data = 32'd0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (access_register[index]) begin
        register_data = register_data | read_word[index];
      end
    end
  end

  assign read_only = access_register[ID] | access_register[HISTORY_STATUS] | access_register[UPDATE_COUNT] | access_register[ROUND_COUNT];
  assign register_error = (access_register == '0) | (access_write & read_only);

  // Track the request and the aclk reset
  assign drop = cancel | aclk_reset;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      cancel <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (respond) begin
      busy <= 1'b0;
      cancel <= 1'b0;
    end else if (busy && aclk_reset) begin
      cancel <= 1'b1;
    end
  end

  // Reset these registers synchronously to follow the aclk side. A request that is pending or arrives
  // during a clk reset is then answered once, with SLVERR, and never executed afterwards.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen <= request_toggle;
    end else if (accept) begin
      request_seen <= request_toggle;
    end else if ((respond && drop) || (!busy && aclk_reset)) begin
      request_seen <= request_toggle;
    end
  end

  // Return the response, held until the next request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_toggle <= request_toggle;
    end else if (respond && drop) begin
      response_toggle <= request_toggle;
    end else if (respond) begin
      response_toggle <= request_seen;
    end else if (aclk_reset) begin
      // Hold the aclk side in its settle state until a forwarded access has finished
      response_toggle <= busy ? ~request_toggle : request_toggle;
    end
  end

  // Clock the response word only while a request is in progress
  // The enable follows busy a cycle ahead. It is set during reset, because the word's reset is
  // synchronous and must reach it on every reset edge.
  logic response_load;
  logic response_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      response_load <= 1'b1;
    end else begin
      response_load <= accept | (busy & ~respond);
    end
  end

  kf_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      response_error <= 1'b1;
      response_read_data <= '0;
    end else if (respond && !drop) begin
      if (execute) begin
        response_error <= access_memory | register_error;
        response_read_data <= (access_memory | register_error) ? 32'd0 : register_data;
      end else begin
        response_error <= host_error;
        response_read_data <= host_error ? 32'd0 : host_read_data;
      end
    end
  end

  // Check that every write and response finds its gate open
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (register_load == (register_write ? access_register : '0))
        else $error("register write gates out of step with the executed write");
      assert (response_load || !respond)
        else $error("response gated off while a response was returned");
    end
  end

  always_ff @(posedge clk) begin
    clk_reset <= ~reset_n;
  end

endmodule
