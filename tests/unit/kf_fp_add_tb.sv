// Adder unit testbench

module kf_fp_add_tb;

  localparam int FIELDS = 3;
  localparam int LATENCY = 3;
  localparam int MAX_VECTORS = 65536;

  logic        clk = 1'b0;
  logic [31:0] x = '0;
  logic [31:0] y = '0;
  logic [31:0] sum;

  logic [32:0] raw [0:FIELDS*MAX_VECTORS+1];
  logic [31:0] vectors [0:FIELDS*MAX_VECTORS];
  string       path;
  int          file;
  int          count;
  int          errors = 0;

  always #5 clk = ~clk;

  kf_fp_add u_dut (
    .clk(clk),
    .x(x),
    .y(y),
    .sum(sum)
  );

  initial begin
    // load vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL kf_fp_add: no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL kf_fp_add: cannot open %s", path);
    end
    $fclose(file);

    // mark every element unwritten, so that a short or long file is caught
    for (int index = 0; index <= FIELDS * MAX_VECTORS + 1; index++) begin
      raw[index] = {1'b1, 32'd0};
    end
    $readmemh(path, raw);
    count = raw[0][32] ? 0 : int'(raw[0][31:0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "FAIL kf_fp_add: bad vector count %0d in %s", count, path);
    end
    if (raw[FIELDS * count][32] || !raw[FIELDS * count + 1][32]) begin
      $fatal(1, "FAIL kf_fp_add: %s does not hold exactly %0d vectors", path, count);
    end
    for (int index = 0; index <= FIELDS * count; index++) begin
      vectors[index] = raw[index][31:0];
    end
    $display("kf_fp_add: %0d vectors from %s", count, path);

    // issue one vector per cycle, check LATENCY cycles later
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int index;
        logic [31:0] expected;
        index = cycle - LATENCY;
        expected = vectors[1 + FIELDS * index + 2];
        if (sum !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("  mismatch %0d: %08x + %08x = %08x, expected %08x", index,
                     vectors[1 + FIELDS * index], vectors[2 + FIELDS * index], sum, expected);
          end
        end
      end
      if (cycle < count) begin
        x = vectors[1 + FIELDS * cycle];
        y = vectors[2 + FIELDS * cycle];
      end
    end

    // report
    if (errors != 0) begin
      $fatal(1, "FAIL kf_fp_add: %0d of %0d vectors wrong", errors, count);
    end
    $display("PASS kf_fp_add: %0d vectors", count);
    $finish;
  end

endmodule
