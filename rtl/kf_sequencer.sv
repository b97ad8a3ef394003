// Update sequencer

module kf_sequencer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  run,
  input  logic [7:0]            hold,
  input  logic [15:0]           round_period,
  input  logic                  host_request,
  input  logic                  host_write,
  input  logic [1:0]            host_target,
  input  logic [8:0]            host_word,
  input  logic                  host_half,
  input  logic [31:0]           host_write_data,
  output logic                  host_ack,
  output logic [31:0]           host_read_data,
  output logic                  host_error,
  output logic                  running,
  output logic [24:0]           update_count,
  output logic [31:0]           round_count,
  output logic                  fault_pulse,
  output logic [2:0]            fault_cavity,

  output logic [LANES-1:0]      lane_issue,
  output logic [LANES-1:0][2:0] lane_select_a,
  output logic [LANES-1:0][2:0] lane_select_b,
  output logic [LANES-1:0][2:0] lane_select_c,
  output logic [LANES-1:0]      lane_negate_product,
  output logic [LANES-1:0]      lane_negate_addend,
  output logic [LANES-1:0][3:0] lane_aux,
  output logic [LANES-1:0]      lane_write,
  output logic [LANES-1:0][4:0] lane_destination,

  output logic [2*LANES:0][4:0] read_address,
  output logic [2*LANES:0][4:0][31:0] read_select,
  input  logic [31:0]           shared_read_data,
  output logic [2:0]            load_source,
  output logic [4:0][3:0]       load_source_select,
  output logic [4:0]            load_destination,
  output logic [31:0]           load_write_select,

  output logic                  reciprocal_start,
  output logic [4:0]            reciprocal_destination,
  input  logic                  reciprocal_fault,

  output logic                  state_request,
  output logic                  state_write,
  output logic [7:0]            state_address,
  output logic [63:0]           state_write_data,
  output logic [1:0]            state_write_halves,
  input  logic [63:0]           state_read_data,

  output logic                  gain_request,
  output logic                  gain_write,
  output logic                  gain_write_select,
  output logic [8:0]            gain_address,
  output logic [63:0]           gain_write_data,
  output logic [1:0]            gain_write_halves,
  input  logic [63:0]           gain_read_data_i,
  input  logic [63:0]           gain_read_data_q,
  input  logic [6:0]            gain_bin,

  output logic [2:0]            cavity,
  output logic                  snapshot_take,
  output logic                  convert_valid,
  output logic [1:0]            convert_select,
  output logic                  drive_load,
  output logic                  drive_component,
  output logic                  drive_send,
  output logic                  bin_load,
  output logic                  push,
  output logic                  capture_state,
  output logic [2:0]            capture_index,
  output logic                  record_commit,
  output logic [24:0]           record_count
);

  localparam int WORD_WIDTH = 32 * LANES + 45;
  localparam int SHARED = 32 * LANES;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_ROUND = 2'd1;
  localparam logic [1:0] PHASE_WAIT = 2'd2;

  localparam logic [1:0] TARGET_STATE = 2'd0;
  localparam logic [1:0] TARGET_GAIN_I = 2'd1;
  localparam logic [1:0] TARGET_GAIN_Q = 2'd2;

  // State words 0..13 of a cavity hold its estimate and covariance.
  localparam logic [4:0] PROTECTED_WORDS = 5'd14;

  localparam logic [2:0] LAST_CAVITY = 3'd7;

  localparam int SELECT_COPIES = 5;
  localparam int READ_PORTS = 2 * LANES + 1;

  logic [1:0]            phase;
  logic [9:0]            slot_cycle;
  logic [9:0]            read_cycle;
  logic [9:0]            last_step;
  logic [9:0]            host_cycle;
  logic [9:0]            slot_last;
  logic                  skip;
  logic                  skip_now;
  logic                  lookup_active;
  logic                  read_lookup_active;
  logic [15:0]           round_timer;
  logic                  period_elapsed;
  logic                  run_previous;
  logic                  stop_pending;
  logic                  restart_pending;
  logic                  round_counts;
  logic                  slot_continues;
  logic                  slot_end;
  logic                  round_ending;
  logic [WORD_WIDTH-1:0] rom_word;
  logic [WORD_WIDTH-1:0] read_rom_word;
  logic [WORD_WIDTH-1:0] step_word;
  logic                  step_active;
  logic [2:0]            step_load_source;
  logic [2:0]            next_load_source;
  logic [3:0]            next_load_source_select;
  logic [2*LANES:0][4:0] next_read_address;
  logic                  slot_start;
  logic [2*LANES:0]      next_read_use;
  logic [2*LANES:0]      read_use;
  logic                  count_enable;
  logic                  response_enable;
  logic                  host_clk;
  logic                  response_clk;
  logic                  update_clk;
  logic                  round_clk;

  logic                  host_take;
  logic                  host_busy;
  logic [2:0]            host_stage;
  logic                  host_refused;
  logic                  host_access_state;
  logic                  host_access_gain;
  logic                  pending_write;
  logic [1:0]            pending_target;
  logic [8:0]            pending_word;
  logic                  pending_half;
  logic [31:0]           pending_data;
  logic                  pending_error;
  logic [63:0]           host_word_data;

  // Look up the schedule one cycle ahead of execution
  kf_schedule_rom #(
    .LANES (LANES)
  ) u_schedule_rom (
    .step          (slot_cycle),
    .word          (rom_word),
    .last_step     (last_step),
    .next_read_use (next_read_use)
  );

  // Look up the read addresses and the load fields in a second copy of the ROM
  // Only those fields are used. It keeps their decode off the fanout of slot_cycle.
  kf_schedule_rom #(
    .LANES (LANES)
  ) u_read_rom (
    .step          (read_cycle),
    .word          (read_rom_word),
    .last_step     (),
    .next_read_use ()
  );

  // The last step executes in host_cycle. The host request is decided in that cycle and reaches
  // the memories one cycle later, after the update's final stores.
  assign host_cycle = last_step + 10'd1;
  assign slot_last = last_step + 10'd2;

  assign skip_now = (slot_cycle == 10'd0) ? hold[cavity] : skip;
  assign lookup_active = phase == PHASE_ROUND && slot_cycle <= last_step && !skip_now;
  assign slot_end = phase == PHASE_ROUND && slot_cycle == slot_last;
  assign period_elapsed = {1'b0, round_timer} + 17'd1 >= {1'b0, round_period};

  // Remember a clear of run until the slot ends
  // run can be cleared and set again within a slot. The slot must still be the last one, and the
  // next round start at cavity 0, so the clear is kept rather than run sampled at the slot's end.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stop_pending <= 1'b0;
    end else begin
      stop_pending <= phase == PHASE_ROUND && !slot_end && (stop_pending || !run);
    end
  end

  assign slot_continues = run && !stop_pending;

  // Remember a set of run after a clear until the slot ends
  // The round whose eighth slot ends after run was set again is not counted. run may be cleared
  // once more before the slot's end, so the set is kept rather than run sampled there.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= phase == PHASE_ROUND && !slot_end && (restart_pending || (run && stop_pending));
    end
  end

  assign round_counts = !restart_pending && !(run && stop_pending);

  // Step through slots and rounds
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      cavity <= '0;
      slot_cycle <= '0;
      skip <= 1'b0;
      round_timer <= '0;
    end else begin
      skip <= skip_now;

      if (round_timer != 16'hFFFF) begin
        round_timer <= round_timer + 16'd1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (run) begin
            phase <= PHASE_ROUND;
            cavity <= '0;
            slot_cycle <= '0;
            round_timer <= '0;
          end
        end
        PHASE_ROUND: begin
          if (!slot_end) begin
            slot_cycle <= slot_cycle + 10'd1;
          end else if (!slot_continues) begin
            phase <= PHASE_IDLE;
          end else if (cavity != LAST_CAVITY) begin
            cavity <= cavity + 3'd1;
            slot_cycle <= '0;
          end else if (period_elapsed) begin
            cavity <= '0;
            slot_cycle <= '0;
            round_timer <= '0;
          end else begin
            phase <= PHASE_WAIT;
          end
        end
        default: begin
          if (!run) begin
            phase <= PHASE_IDLE;
          end else if (period_elapsed) begin
            phase <= PHASE_ROUND;
            cavity <= '0;
            slot_cycle <= '0;
            round_timer <= '0;
          end
        end
      endcase
    end
  end

  // Step read_cycle exactly like slot_cycle
  // The copy drives only the second ROM. keep stops synthesis from merging it into slot_cycle.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_cycle <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (run) begin
            read_cycle <= '0;
          end
        end
        PHASE_ROUND: begin
          if (!slot_end) begin
            read_cycle <= read_cycle + 10'd1;
          end else if (slot_continues && (cavity != LAST_CAVITY || period_elapsed)) begin
            read_cycle <= '0;
          end
        end
        default: begin
          if (run && period_elapsed) begin
            read_cycle <= '0;
          end
        end
      endcase
    end
  end

  assign running = phase != PHASE_IDLE;

  // Load the microinstruction register. Its word has no reset: it loads the ROM word every cycle,
  // reset included (the reset is asserted and released on clk edges), and acts only through
  // step_active, which has one. Leaving the reset off keeps these flops out of the reset tree.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_active <= 1'b0;
    end else begin
      step_active <= lookup_active;
    end
  end

  // Register the lane issues and the record commit beside the word
  // They enable clock gates in the lanes and on the update count, so they must come straight from
  // flops. Each equals step_active and its bit of step_word.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_issue <= '0;
      record_commit <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        lane_issue[k] <= lookup_active && rom_word[32 * k];
      end
      record_commit <= lookup_active && rom_word[SHARED + 44];
    end
  end

  always_ff @(posedge clk) begin
    step_word <= rom_word;
  end

  // Gate the load source ahead of its flops
  // The last write port's enable, address and data go into the write-through compare of every
  // read port, so they must come straight from flops. The load fields come from the second ROM
  // and its own copy of the lookup condition, which keeps their decode off slot_cycle's fanout.
  assign read_lookup_active = phase == PHASE_ROUND && read_cycle <= last_step &&
                              !((read_cycle == 10'd0) ? hold[cavity] : skip);
  assign next_load_source = read_lookup_active ? read_rom_word[SHARED + 5 +: 3] : 3'd0;

  // Decode the load source, bit s for source s + 1
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      next_load_source_select[s] = next_load_source == 3'(s + 1);
    end
  end

  // Register the load source and the decoded load destination
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_load_source <= '0;
      load_write_select <= '0;
    end else begin
      step_load_source <= next_load_source;
      load_write_select <= next_load_source != 3'd0 ? 32'd1 << read_rom_word[SHARED + 8 +: 5] : 32'd0;
    end
  end

  // Copy the load source select for the load data, five copies of 7 or 6 data bits
  // keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_source_select <= '0;
    end else begin
      load_source_select <= {SELECT_COPIES{next_load_source_select}};
    end
  end

  // Decode the read addresses ahead of the file
  // The file picks its entries with these one-hot flops, which keeps the address decode and its
  // fanout of 1,024 mux inputs per port out of the read path. They always match read_address.
  for (genvar k = 0; k < LANES; k++) begin : gen_next_address
    assign next_read_address[2 * k] = read_rom_word[32 * k + 12 +: 5];
    assign next_read_address[2 * k + 1] = read_rom_word[32 * k + 17 +: 5];
  end

  assign next_read_address[2 * LANES] = read_rom_word[SHARED +: 5];

  // Find the cycles in which the next step is the first of a slot
  always_comb begin
    case (phase)
      PHASE_IDLE: slot_start = run;
      PHASE_ROUND: slot_start = slot_end && slot_continues && (cavity != LAST_CAVITY || period_elapsed);
      default: slot_start = run && period_elapsed;
    endcase
  end

  // Flag the read ports of the step after the one looked up
  // The ROM flags the ports of the following step, so a port's flag is high in the cycle in which
  // its selects load for a step that reads it. Every flag is set ahead of a slot's first step
  // and in reset, so that the selects load in reset and match read_address from then on.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_use <= '1;
    end else if (phase == PHASE_ROUND && !slot_end) begin
      read_use <= next_read_use;
    end else begin
      read_use <= {READ_PORTS{slot_start}};
    end
  end

  // Load each read port's address and selects only ahead of a step that reads the port
  // The selects take no enable mux, since a port's data is used only in a step that the flag
  // covers. Like step_word, they have no reset. With a reset, the selects' recovery checks were
  // the worst at global route (-0.35 ns at the slow corner).
  for (genvar r = 0; r < READ_PORTS; r++) begin : gen_read_port
    logic read_clk;

    kf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (read_use[r]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_address[r] <= next_read_address[r];
    end

    // Copy the select five times, for 7, 7, 6, 6 and 6 data bits
    // A select bit then drives at most 7 mux inputs and the next flop's scan input, within the
    // cells' fanout limit of 8, instead of 32 through two levels of buffers. keep stops synthesis
    // from merging the copies.
    (* keep *)
    always_ff @(posedge read_clk) begin
      read_select[r] <= {SELECT_COPIES{32'd1 << next_read_address[r]}};
    end
  end

  // Decode lane fields
  for (genvar k = 0; k < LANES; k++) begin : gen_lane_field
    localparam int BASE = 32 * k;

    assign lane_select_a[k] = step_word[BASE + 1 +: 3];
    assign lane_select_b[k] = step_word[BASE + 4 +: 3];
    assign lane_select_c[k] = step_word[BASE + 7 +: 3];
    assign lane_negate_product[k] = step_word[BASE + 10];
    assign lane_negate_addend[k] = step_word[BASE + 11];
    assign lane_aux[k] = step_word[BASE + 22 +: 4];
    assign lane_write[k] = step_word[BASE + 26];
    assign lane_destination[k] = step_word[BASE + 27 +: 5];
  end

  // Decode shared fields
  assign load_source = step_load_source;
  assign load_destination = step_word[SHARED + 8 +: 5];
  assign snapshot_take = step_active && step_word[SHARED + 25];
  assign convert_valid = step_active && step_word[SHARED + 26];
  assign convert_select = step_word[SHARED + 27 +: 2];
  assign reciprocal_start = step_active && step_word[SHARED + 29];
  assign reciprocal_destination = step_word[SHARED + 30 +: 5];
  assign drive_load = step_active && step_word[SHARED + 35];
  assign drive_component = step_word[SHARED + 36];
  assign drive_send = step_active && step_word[SHARED + 37];
  assign bin_load = step_active && step_word[SHARED + 38];
  assign push = step_active && step_word[SHARED + 39];
  assign capture_state = step_active && step_word[SHARED + 40];
  assign capture_index = step_word[SHARED + 41 +: 3];
  assign record_count = update_count;

  // Share the memories between the schedule and the host
  assign state_request = (step_active && step_word[SHARED + 13]) || host_access_state;
  assign state_write = host_access_state ? pending_write : step_word[SHARED + 14];
  assign state_address = host_access_state ? pending_word[7:0] : {cavity, step_word[SHARED + 15 +: 5]};
  assign state_write_data = host_access_state ? {2{pending_data}} : {2{shared_read_data}};
  assign state_write_halves = host_access_state ? {pending_half, !pending_half} : step_word[SHARED + 20 +: 2];

  assign gain_request = (step_active && step_word[SHARED + 22]) || host_access_gain;
  assign gain_write = host_access_gain && pending_write;
  assign gain_write_select = pending_target == TARGET_GAIN_Q;
  assign gain_address = host_access_gain ? pending_word : {gain_bin, step_word[SHARED + 23 +: 2]};
  assign gain_write_data = {2{pending_data}};
  assign gain_write_halves = {pending_half, !pending_half};

  // Take a host request in the host slot, or at once between rounds
  assign host_busy = host_stage != 3'd0;
  assign host_take = host_request && !host_busy && (phase != PHASE_ROUND || slot_cycle == host_cycle);

  // Refuse covariance and state writes to a cavity that runs
  assign host_refused = host_target == 2'd3 ||
                        (host_target == TARGET_STATE && host_write && running &&
                         host_word[4:0] < PROTECTED_WORDS && !hold[host_word[7:5]]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_stage <= '0;
      host_access_state <= 1'b0;
      host_access_gain <= 1'b0;
      response_enable <= 1'b0;
    end else begin
      if (host_take) begin
        host_stage <= 3'd1;
      end else if (host_busy) begin
        host_stage <= host_stage + 3'd1;
      end
      host_access_state <= host_take && !host_refused && host_target == TARGET_STATE;
      host_access_gain <= host_take && !host_refused && host_target != TARGET_STATE;
      response_enable <= host_stage == 3'd4;
    end
  end

  // Clock the pending request only while the host requests
  // host_request is a flop of the control registers, and a request is taken only while it is high.
  kf_clock_gate u_host_gate (
    .clk       (clk),
    .enable    (host_request),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

  always_ff @(posedge host_clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_error <= 1'b0;
    end else if (host_take) begin
      pending_error <= host_refused;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_take) begin
      pending_write <= host_write;
      pending_target <= host_target;
      pending_word <= host_word;
      pending_half <= host_half;
      pending_data <= host_write_data;
    end
  end

  // Return the response four cycles after the memory request
  always_comb begin
    case (pending_target)
      TARGET_GAIN_I: host_word_data = gain_read_data_i;
      TARGET_GAIN_Q: host_word_data = gain_read_data_q;
      default: host_word_data = state_read_data;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_ack <= 1'b0;
    end else begin
      host_ack <= host_stage == 3'd5;
    end
  end

  // Clock the response in stage 5 only, flagged in stage 4
  // The stage compare stays in front of the flops as well, so that the response loads in stage 5
  // alone whatever its gate does, and never follows the gain words.
  kf_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_enable),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge reset_n) begin
    if (!reset_n) begin
      host_error <= 1'b0;
      host_read_data <= '0;
    end else if (host_stage == 3'd5) begin
      host_error <= pending_error;
      host_read_data <= '0;
      if (!pending_write && !pending_error) begin
        host_read_data <= pending_half ? host_word_data[63:32] : host_word_data[31:0];
      end
    end
  end

  // Count updates and rounds
  // The round counter's enable is flagged one cycle ahead, in the cycle before the last slot of a
  // round ends, so that only a flop and the increment stand in front of the count.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run_previous <= 1'b0;
      round_ending <= 1'b0;
      count_enable <= 1'b1;
    end else begin
      run_previous <= run;
      round_ending <= phase == PHASE_ROUND && slot_cycle == host_cycle && cavity == LAST_CAVITY;
      count_enable <= !run || (phase == PHASE_ROUND && slot_cycle == host_cycle && cavity == LAST_CAVITY);
    end
  end

  // Clock the update count on commits only
  kf_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (record_commit),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk or negedge reset_n) begin
    if (!reset_n) begin
      update_count <= '0;
    end else begin
      update_count <= update_count + 25'd1;
    end
  end

  // Clock the round count at round ends and after run was low
  // The clear on a rising run cannot be flagged a cycle ahead, so the gate opens in every cycle
  // after one with run low, and the clear keeps its mux.
  kf_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk or negedge reset_n) begin
    if (!reset_n) begin
      round_count <= '0;
    end else if (run && !run_previous) begin
      round_count <= '0;
    end else if (round_ending && round_counts) begin
      round_count <= round_count + 32'd1;
    end
  end

  // Forward innovation faults
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fault_pulse <= 1'b0;
      fault_cavity <= '0;
    end else begin
      fault_pulse <= reciprocal_fault;
      fault_cavity <= cavity;
    end
  end

  // Check the clock gates' enables in simulation
  // The registers below feed only these assertions and are dropped by synthesis.
  logic [READ_PORTS-1:0]      read_loaded;
  logic [READ_PORTS-1:0][4:0] free_read_address;
  logic [9:0]                 step_index;
  logic [READ_PORTS-1:0]      read_taken;
  logic                       shared_taken;

  always_ff @(posedge clk) begin
    read_loaded <= read_use;
    free_read_address <= next_read_address;
    step_index <= slot_cycle;
  end

  // Find the read ports whose data the present step takes
  always_comb begin
    shared_taken = (step_active && step_word[SHARED + 13] && step_word[SHARED + 14]) ||
                   reciprocal_start || drive_load || bin_load || push || capture_state;
    for (int k = 0; k < LANES; k++) begin
      read_taken[2 * k] = lane_issue[k] && lane_select_a[k] == 3'd0;
      read_taken[2 * k + 1] = lane_issue[k] && lane_select_b[k] == 3'd0;
      shared_taken = shared_taken || (lane_issue[k] && lane_select_c[k] == 3'd0);
    end
    read_taken[2 * LANES] = shared_taken;
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int r = 0; r < READ_PORTS; r++) begin
        assert (!read_taken[r] || read_address[r] == free_read_address[r])
          else $error("read port %0d address %0d held from an earlier step, step needs %0d", r,
                      read_address[r], free_read_address[r]);
      end
      assert (!step_active || step_index == 10'd0 || read_loaded == read_taken)
        else $error("read port clock flags %b for step %0d, which reads ports %b", read_loaded,
                    step_index, read_taken);
      for (int k = 0; k < LANES; k++) begin
        assert (lane_issue[k] == (step_active && step_word[32 * k]))
          else $error("lane %0d issue flop differs from its step bit", k);
      end
      assert (record_commit == (step_active && step_word[SHARED + 44]))
        else $error("record commit flop differs from its step bit");
      assert (response_enable == (host_stage == 3'd5))
        else $error("host response clock flag %b in host stage %0d", response_enable, host_stage);
      assert (count_enable == (!run_previous || round_ending))
        else $error("round count clock flag %b with run_previous %b and round_ending %b", count_enable,
                    run_previous, round_ending);
    end
  end

endmodule
