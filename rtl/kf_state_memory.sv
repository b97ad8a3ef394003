// State memory

module kf_state_memory (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        early_reset_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_halves,
  output logic [63:0] read_data
);

  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic        payload_clk;
  logic [7:0]  sram_address;
  logic [63:0] sram_data;
  logic [1:0]  sram_halves;
  logic [63:0] sram_read_data;
  logic [63:0] capture;

  // Clear the enables with early_reset_n, a cycle ahead of reset_n, so that a write accepted
  // before the reset completes. No flop driving the macro has a reset pin, so that no input can
  // move inside the macro's hold window when rst_n falls.
  always_ff @(posedge clk) begin
    sram_enable <= request && early_reset_n;
    sram_write <= request && write && early_reset_n;
    sram_read <= request && !write && early_reset_n;
  end

  // Load the payload on requests only
  kf_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    sram_address <= address;
    sram_data <= write_data;
    sram_halves <= write_halves;
  end

  kf_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (sram_data),
    .write_mask ({{32{sram_halves[1]}}, {32{sram_halves[0]}}}),
    .read_data  (sram_read_data)
  );

  // Clock the read stages only behind a read
  // The macro's output changes only at the edge that ends a read cycle, so each stage loads in
  // the cycle after the one ahead of it. Both enables are set during reset, so that the first
  // edges after it load the stages from the macro as a free clock would.
  logic capture_load;
  logic read_data_load;
  logic capture_clk;
  logic read_data_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_load <= 1'b1;
      read_data_load <= 1'b1;
    end else begin
      capture_load <= sram_read;
      read_data_load <= capture_load;
    end
  end

  kf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_load),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  kf_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (read_data_load),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  // Capture at the macro pins, then carry across the block
  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= '0;
    end else begin
      capture <= sram_read_data;
    end
  end

  always_ff @(posedge read_data_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= capture;
    end
  end

  // Check that a closed gate never holds back a change
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (capture_load || capture === sram_read_data)
        else $error("state capture gated off while the macro output changed");
      assert (read_data_load || read_data === capture)
        else $error("state read data gated off while the capture changed");
    end
  end

endmodule
