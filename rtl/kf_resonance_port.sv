// Resonance controller port

module kf_resonance_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_detune,
  input  logic [2:0]  push_cavity,
  output logic        rc_valid,
  input  logic        rc_ready,
  output logic [31:0] rc_detune,
  output logic [2:0]  rc_cavity,
  input  logic        discard_clear,
  input  logic        discard_clear_next,
  output logic [15:0] discard_count
);

  localparam int DEPTH = 8;

  // Present slot 0 on the port
  logic [DEPTH-1:0]       slot_valid;
  logic [34:0]            head_pair;
  logic [34:0]            slot_pair [1:DEPTH-1];

  logic                   pop;
  logic [DEPTH-1:0]       moved_valid;
  logic [DEPTH-1:0]       write_slot;
  logic                   discard;

  assign pop = slot_valid[0] & rc_ready;

  // Shift toward the head, then append behind the last valid slot
  assign moved_valid = pop ? {1'b0, slot_valid[DEPTH-1:1]} : slot_valid;
  assign write_slot = push ? (~moved_valid & {moved_valid[DEPTH-2:0], 1'b1}) : '0;
  assign discard = push & moved_valid[DEPTH-1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= moved_valid | write_slot;
    end
  end

  // Clock a slot only when it takes a pair
  logic [DEPTH-1:0] slot_load;
  logic [DEPTH-1:0] slot_clock;

  assign slot_load = write_slot | (pop ? {1'b0, slot_valid[DEPTH-1:1]} : '0);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    kf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (slot_load[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[slot])
    );
  end

  // Reset the head so the port never shows an undefined word
  always_ff @(posedge slot_clock[0] or negedge reset_n) begin
    if (!reset_n) begin
      head_pair <= '0;
    end else if (write_slot[0]) begin
      head_pair <= {push_cavity, push_detune};
    end else begin
      head_pair <= slot_pair[1];
    end
  end

  for (genvar slot = 1; slot < DEPTH; slot++) begin : gen_pair
    logic [34:0] pair;

    if (slot < DEPTH - 1) begin : gen_inner
      always_ff @(posedge slot_clock[slot]) begin
        if (write_slot[slot]) begin
          pair <= {push_cavity, push_detune};
        end else begin
          pair <= slot_pair[slot+1];
        end
      end
    end else begin : gen_last
      always_ff @(posedge slot_clock[slot]) begin
        pair <= {push_cavity, push_detune};
      end
    end

    assign slot_pair[slot] = pair;
  end

  assign rc_valid = slot_valid[0];
  assign rc_detune = head_pair[31:0];
  assign rc_cavity = head_pair[34:32];

  // Count discards, saturating. The discard is registered first, so that rc_ready reaches one
  // flop and not the counter's increment (the clock tree run's worst input path, -0.33 ns at the
  // slow corner); the count follows one clk cycle after the discard.
  logic discarded;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      discarded <= 1'b0;
    end else begin
      discarded <= discard;
    end
  end

  // Clock the count only in the cycles of a discard or a clear
  logic count_load;
  logic count_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count_load <= 1'b0;
    end else begin
      count_load <= discard | discard_clear_next;
    end
  end

  kf_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_load),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      discard_count <= '0;
    end else begin
      if (discard_clear) begin
        discard_count <= {15'd0, discarded};
      end else if (discarded && discard_count != 16'hFFFF) begin
        discard_count <= discard_count + 16'd1;
      end
    end
  end

  // Check that the count's gate opens for every discard and clear
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (count_load == (discarded | discard_clear))
        else $error("discard count gate out of step with its discard and clear");
    end
  end

endmodule
