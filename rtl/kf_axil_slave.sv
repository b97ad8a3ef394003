// AXI4-Lite front end

module kf_axil_slave (
  input  logic        aclk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  output logic        aclk_reset,
  input  logic        response_toggle,
  input  logic [31:0] response_read_data,
  input  logic        response_error,
  input  logic        clk_reset_warning,
  input  logic        clk_reset
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   last_write;
  logic   response_arrived;

  assign response_arrived = response_toggle == request_toggle;

  // Choose the next transfer, alternating when both kinds wait
  logic write_waiting;
  logic clk_side_ready;
  logic start_write;
  logic start_read;

  // Start nothing from the cycle before the clk logic enters reset until it has left it, because
  // the handshake completes one aclk cycle after the start.
  assign clk_side_ready = ~clk_reset_warning & ~clk_reset;

  assign write_waiting = s_axil_awvalid & s_axil_wvalid;
  assign start_write = (state == IDLE) & clk_side_ready & write_waiting & (~s_axil_arvalid | ~last_write);
  assign start_read = (state == IDLE) & clk_side_ready & s_axil_arvalid & ~start_write;

  // Wait after a reset until the clk side has no access left in progress
  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      state <= SETTLE;
      last_write <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (!clk_reset && response_arrived) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start_write || start_read) begin
            state <= WAIT;
            last_write <= start_write;
          end
        end
        WAIT: begin
          if (response_arrived) begin
            state <= RESPOND;
          end
        end
        default: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Raise ready for the handshake cycle only
  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= start_write;
      s_axil_wready <= start_write;
      s_axil_arready <= start_read;
    end
  end

  // Clear the request synchronously, so that the toggle and the reset flag reach the clk side
  // in the same cycle.
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_write_data <= '0;
      request_strobe <= '0;
    end else if (start_write) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b1;
      request_address <= s_axil_awaddr;
      request_write_data <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end else if (start_read) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b0;
      request_address <= s_axil_araddr;
      request_strobe <= '0;
    end
  end

  always_ff @(posedge aclk) begin
    aclk_reset <= ~reset_n;
  end

  // Hold each response until the master takes it
  logic response_taken;

  assign response_taken = (state == WAIT) & response_arrived;

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= 2'b00;
    end else if (response_taken && request_write) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= {response_error, 1'b0};
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (response_taken && !request_write) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  // Clock the read response only while a read waits for the clk side
  logic read_waiting;
  logic read_clk;

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      read_waiting <= 1'b0;
    end else if (state == IDLE) begin
      read_waiting <= start_read;
    end else if (state == WAIT && response_arrived) begin
      read_waiting <= 1'b0;
    end
  end

  kf_clock_gate u_read_gate (
    .clk       (aclk),
    .enable    (read_waiting),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_rresp <= 2'b00;
      s_axil_rdata <= '0;
    end else if (response_taken && !request_write) begin
      s_axil_rresp <= {response_error, 1'b0};
      s_axil_rdata <= response_read_data;
    end
  end

  // Check that the read gate is open for the whole wait of a read
  always_ff @(posedge aclk) begin
    if (reset_n) begin
      assert (read_waiting == (state == WAIT && !request_write))
        else $error("read response gate out of step with the read in progress");
    end
  end

endmodule
