// Reciprocal unit testbench

module kf_reciprocal_tb;

  localparam int FIELDS = 3;
  localparam int LATENCY = 11;
  localparam int MAX_VECTORS = 65536;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] operand = '0;
  logic [4:0]  destination = '0;
  logic        done;
  logic [31:0] result;
  logic [4:0]  result_destination;
  logic        fault;

  logic [32:0] raw [0:FIELDS*MAX_VECTORS+1];
  logic [31:0] vectors [0:FIELDS*MAX_VECTORS];
  string       path;
  int          file;
  int          count;
  int          errors = 0;
  int          ignored_starts = 0;
  int          back_to_back = 0;

  always #5 clk = ~clk;

  kf_reciprocal u_dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .start(start),
    .operand(operand),
    .destination(destination),
    .done(done),
    .result(result),
    .result_destination(result_destination),
    .fault(fault)
  );

  initial begin
    int         cycle;
    int         issued;
    int         active;
    int         started;
    int         next_start;
    logic [4:0] active_destination;

    // load vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL kf_reciprocal: no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL kf_reciprocal: cannot open %s", path);
    end
    $fclose(file);

    // mark every element unwritten, so that a short or long file is caught
    for (int index = 0; index <= FIELDS * MAX_VECTORS + 1; index++) begin
      raw[index] = {1'b1, 32'd0};
    end
    $readmemh(path, raw);
    count = raw[0][32] ? 0 : int'(raw[0][31:0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "FAIL kf_reciprocal: bad vector count %0d in %s", count, path);
    end
    if (raw[FIELDS * count][32] || !raw[FIELDS * count + 1][32]) begin
      $fatal(1, "FAIL kf_reciprocal: %s does not hold exactly %0d vectors", path, count);
    end
    for (int index = 0; index <= FIELDS * count; index++) begin
      vectors[index] = raw[index][31:0];
    end
    $display("kf_reciprocal: %0d vectors from %s", count, path);

    // hold reset for a few cycles
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // one operation at a time, with starts while busy that must be ignored
    cycle = 0;
    issued = 0;
    active = -1;
    started = 0;
    next_start = 0;
    active_destination = '0;
    while (issued < count || active >= 0) begin
      @(negedge clk);

      // check outputs of this cycle
      if (active >= 0 && cycle == started + LATENCY) begin
        if (done !== 1'b1 || result !== vectors[2 + FIELDS * active] || fault !== vectors[3 + FIELDS * active][0]
            || result_destination !== active_destination) begin
          errors++;
          if (errors <= 10) begin
            $display("  vector %0d: 1/%08x = %08x fault %b done %b to r%0d, expected %08x fault %0d to r%0d",
                     active, vectors[1 + FIELDS * active], result, fault, done, result_destination,
                     vectors[2 + FIELDS * active], vectors[3 + FIELDS * active], active_destination);
          end
        end
        active = -1;
      end else if (done !== 1'b0 || fault !== 1'b0) begin
        errors++;
        if (errors <= 10) begin
          $display("  cycle %0d: done %b fault %b outside a result cycle", cycle, done, fault);
        end
      end

      // drive inputs for this cycle
      operand = $urandom;
      destination = 5'($urandom);
      start = 1'b0;
      if (active < 0 && issued < count && cycle >= next_start) begin
        if (cycle == started + LATENCY && issued > 0) begin
          back_to_back++;
        end
        start = 1'b1;
        operand = vectors[1 + FIELDS * issued];
        active = issued;
        active_destination = destination;
        started = cycle;
        next_start = cycle + LATENCY + $urandom_range(2);
        issued++;
      end else if (active >= 0 && $urandom_range(3) == 0) begin
        start = 1'b1;
        ignored_starts++;
      end
      cycle++;
    end

    // report
    $display("kf_reciprocal: %0d starts while busy, %0d starts in the done cycle", ignored_starts, back_to_back);
    if (errors != 0) begin
      $fatal(1, "FAIL kf_reciprocal: %0d errors in %0d vectors", errors, count);
    end
    $display("PASS kf_reciprocal: %0d vectors", count);
    $finish;
  end

endmodule

// sg13g2_slgcp_1 model
// Latch GATE or SCE while CLK is low and AND the latch with CLK, as the cell's Liberty function does.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
