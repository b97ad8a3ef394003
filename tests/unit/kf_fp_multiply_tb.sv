// Multiplier unit testbench

module kf_fp_multiply_tb;

  localparam int FIELDS = 3;
  localparam int LATENCY = 2;
  localparam int MAX_VECTORS = 65536;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] product;

  logic [32:0] raw [0:FIELDS*MAX_VECTORS+1];
  logic [31:0] vectors [0:FIELDS*MAX_VECTORS];
  string       path;
  int          file;
  int          count;
  int          errors = 0;

  always #5 clk = ~clk;

  kf_fp_multiply u_dut (
    .clk(clk),
    .a(a),
    .b(b),
    .product(product)
  );

  initial begin
    // load vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL kf_fp_multiply: no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL kf_fp_multiply: cannot open %s", path);
    end
    $fclose(file);

    // mark every element unwritten, so that a short or long file is caught
    for (int index = 0; index <= FIELDS * MAX_VECTORS + 1; index++) begin
      raw[index] = {1'b1, 32'd0};
    end
    $readmemh(path, raw);
    count = raw[0][32] ? 0 : int'(raw[0][31:0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "FAIL kf_fp_multiply: bad vector count %0d in %s", count, path);
    end
    if (raw[FIELDS * count][32] || !raw[FIELDS * count + 1][32]) begin
      $fatal(1, "FAIL kf_fp_multiply: %s does not hold exactly %0d vectors", path, count);
    end
    for (int index = 0; index <= FIELDS * count; index++) begin
      vectors[index] = raw[index][31:0];
    end
    $display("kf_fp_multiply: %0d vectors from %s", count, path);

    // issue one vector per cycle, check LATENCY cycles later
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int index;
        logic [31:0] expected;
        index = cycle - LATENCY;
        expected = vectors[1 + FIELDS * index + 2];
        if (product !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("  mismatch %0d: %08x * %08x = %08x, expected %08x", index,
                     vectors[1 + FIELDS * index], vectors[2 + FIELDS * index], product, expected);
          end
        end
      end
      if (cycle < count) begin
        a = vectors[1 + FIELDS * cycle];
        b = vectors[2 + FIELDS * cycle];
      end
    end

    // report
    if (errors != 0) begin
      $fatal(1, "FAIL kf_fp_multiply: %0d of %0d vectors wrong", errors, count);
    end
    $display("PASS kf_fp_multiply: %0d vectors", count);
    $finish;
  end

endmodule
