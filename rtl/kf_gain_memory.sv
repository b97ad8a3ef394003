// Gain memory

module kf_gain_memory (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        early_reset_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic        write_select,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_halves,
  output logic [63:0] read_data_i,
  output logic [63:0] read_data_q
);

  logic        sram_enable_i;
  logic        sram_enable_q;
  logic        sram_write;
  logic        sram_read;
  logic        payload_clk;
  logic [8:0]  sram_address;
  logic [63:0] sram_data;
  logic [1:0]  sram_halves;
  logic [63:0] sram_mask;
  logic [63:0] sram_read_data_i;
  logic [63:0] sram_read_data_q;
  logic [63:0] capture_i;
  logic [63:0] capture_q;

  // Clear the enables with early_reset_n, a cycle ahead of reset_n, so that a write accepted
  // before the reset completes. No flop driving the macro has a reset pin, so that no input can
  // move inside the macro's hold window when rst_n falls.
  always_ff @(posedge clk) begin
    sram_enable_i <= request && !(write && write_select) && early_reset_n;
    sram_enable_q <= request && !(write && !write_select) && early_reset_n;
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

  assign sram_mask = {{32{sram_halves[1]}}, {32{sram_halves[0]}}};

  // Share address and data between the two macros
  kf_sram_512x64 u_sram_i (
    .clk        (clk),
    .enable     (sram_enable_i),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (sram_data),
    .write_mask (sram_mask),
    .read_data  (sram_read_data_i)
  );

  kf_sram_512x64 u_sram_q (
    .clk        (clk),
    .enable     (sram_enable_q),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (sram_data),
    .write_mask (sram_mask),
    .read_data  (sram_read_data_q)
  );

  // Clock the read stages only behind a read
  // Both macros read together and their outputs change only at the edge that ends a read cycle,
  // so each stage loads in the cycle after the one ahead of it. Both enables are set during
  // reset, so that the first edges after it load the stages from the macros as a free clock would.
  logic       capture_load;
  logic       read_data_load;
  logic [1:0] capture_clk;
  logic [1:0] read_data_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_load <= 1'b1;
      read_data_load <= 1'b1;
    end else begin
      capture_load <= sram_read;
      read_data_load <= capture_load;
    end
  end

  // Gate the I and Q halves apart, one gate beside each macro
  for (genvar half = 0; half < 2; half++) begin : gen_read_gate
    kf_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_load),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[half])
    );

    kf_clock_gate u_read_data_gate (
      .clk       (clk),
      .enable    (read_data_load),
      .scan_en   (scan_en),
      .gated_clk (read_data_clk[half])
    );
  end

  // Capture at the macro pins, then carry across the block
  always_ff @(posedge capture_clk[0] or negedge reset_n) begin
    if (!reset_n) begin
      capture_i <= '0;
    end else begin
      capture_i <= sram_read_data_i;
    end
  end

  always_ff @(posedge capture_clk[1] or negedge reset_n) begin
    if (!reset_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= sram_read_data_q;
    end
  end

  always_ff @(posedge read_data_clk[0] or negedge reset_n) begin
    if (!reset_n) begin
      read_data_i <= '0;
    end else begin
      read_data_i <= capture_i;
    end
  end

  always_ff @(posedge read_data_clk[1] or negedge reset_n) begin
    if (!reset_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= capture_q;
    end
  end

  // Check that a closed gate never holds back a change
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (capture_load || (capture_i === sram_read_data_i && capture_q === sram_read_data_q))
        else $error("gain capture gated off while a macro output changed");
      assert (read_data_load || (read_data_i === capture_i && read_data_q === capture_q))
        else $error("gain read data gated off while the capture changed");
    end
  end

endmodule
