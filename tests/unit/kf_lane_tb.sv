// Lane unit testbench

module kf_lane_tb #(
  parameter int LANES = 2
);

  localparam int FIELDS = 6;
  localparam int LATENCY = 6;
  localparam int MAX_VECTORS = 65536;
  localparam int MAX_CYCLES = 2 * MAX_VECTORS + 64;
  localparam logic [31:0] PLUS_ONE = 32'h3F800000;
  localparam logic [31:0] MINUS_ZERO = 32'h80000000;

  logic                   clk = 1'b0;
  logic                   reset_n = 1'b0;
  logic                   issue_valid = 1'b0;
  logic [2:0]             select_a = '0;
  logic [2:0]             select_b = '0;
  logic [2:0]             select_c = '0;
  logic                   negate_product = 1'b0;
  logic                   negate_addend = 1'b0;
  logic                   issue_write = 1'b0;
  logic [4:0]             issue_destination = '0;
  logic [31:0]            port_a = '0;
  logic [31:0]            port_b = '0;
  logic [31:0]            port_c = '0;
  logic [31:0]            aux = '0;
  logic [LANES-1:0][31:0] bypass = '0;
  logic                   result_valid;
  logic [31:0]            result;
  logic                   result_write;
  logic [4:0]             result_destination;

  logic [32:0] raw [0:FIELDS*MAX_VECTORS+1];
  logic [31:0] vectors [0:FIELDS*MAX_VECTORS];
  string       path;
  int          file;
  int          count;
  int          errors = 0;
  int          issued = 0;
  int          checked = 0;
  int          source_count [8];

  // what each cycle's issue should produce LATENCY cycles later
  logic        expect_valid [0:MAX_CYCLES];
  logic        expect_write [0:MAX_CYCLES];
  logic [4:0]  expect_destination [0:MAX_CYCLES];
  int          expect_index [0:MAX_CYCLES];

  always #5 clk = ~clk;

  kf_lane #(
    .LANES(LANES)
  ) u_dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .issue_valid(issue_valid),
    .select_a(select_a),
    .select_b(select_b),
    .select_c(select_c),
    .negate_product(negate_product),
    .negate_addend(negate_addend),
    .issue_write(issue_write),
    .issue_destination(issue_destination),
    .port_a(port_a),
    .port_b(port_b),
    .port_c(port_c),
    .aux(aux),
    .bypass(bypass),
    .result_valid(result_valid),
    .result(result),
    .result_write(result_write),
    .result_destination(result_destination)
  );

  // fill every operand source with noise
  task automatic scramble();
    port_a = $urandom;
    port_b = $urandom;
    port_c = $urandom;
    aux = $urandom;
    for (int k = 0; k < LANES; k++) begin
      bypass[k] = $urandom;
    end
  endtask

  // route one operand through a random free source
  // Code 0 is the operand's own port. Aux and each bypass input can carry one value per cycle,
  // so a source already taken by another operand is not reused.
  task automatic route(input logic [31:0] value, input int port, input logic [31:0] constant,
                       inout logic [LANES+1:0] taken, output logic [2:0] select);
    int choice;
    choice = $urandom_range(LANES + 2);
    if (choice == LANES + 2) begin
      choice = value == constant ? 7 : 0;
    end
    if (choice >= 1 && choice < 7 && taken[choice]) begin
      choice = 0;
    end
    if (choice == 0) begin
      case (port)
        0: port_a = value;
        1: port_b = value;
        default: port_c = value;
      endcase
    end else if (choice == 1) begin
      aux = value;
    end else if (choice < 7) begin
      bypass[choice-2] = value;
    end
    if (choice >= 1 && choice < 7) begin
      taken[choice] = 1'b1;
    end
    select = 3'(choice);
  endtask

  task automatic issue(input int index, input int cycle);
    logic [LANES+1:0] taken;
    taken = '0;
    scramble();
    issue_valid = 1'b1;
    route(vectors[1 + FIELDS * index], 0, PLUS_ONE, taken, select_a);
    route(vectors[2 + FIELDS * index], 1, PLUS_ONE, taken, select_b);
    route(vectors[3 + FIELDS * index], 2, MINUS_ZERO, taken, select_c);
    negate_product = vectors[4 + FIELDS * index][0];
    negate_addend = vectors[5 + FIELDS * index][0];
    issue_write = 1'($urandom);
    issue_destination = 5'($urandom);
    source_count[select_a]++;
    source_count[select_b]++;
    source_count[select_c]++;
    expect_valid[cycle] = 1'b1;
    expect_write[cycle] = issue_write;
    expect_destination[cycle] = issue_destination;
    expect_index[cycle] = index;
  endtask

  task automatic idle(input int cycle);
    scramble();
    issue_valid = 1'b0;
    select_a = 3'($urandom);
    select_b = 3'($urandom);
    select_c = 3'($urandom);
    negate_product = 1'($urandom);
    negate_addend = 1'($urandom);
    issue_write = 1'($urandom);
    issue_destination = 5'($urandom);
    expect_valid[cycle] = 1'b0;
    expect_write[cycle] = 1'b0;
    expect_destination[cycle] = '0;
    expect_index[cycle] = -1;
  endtask

  task automatic check(input int cycle);
    int index;
    if (cycle < LATENCY) begin
      if (result_valid !== 1'b0 || result_write !== 1'b0) begin
        errors++;
        $display("  cycle %0d: valid %b write %b before any issue could arrive", cycle, result_valid, result_write);
      end
      return;
    end
    index = expect_index[cycle - LATENCY];
    if (result_valid !== expect_valid[cycle - LATENCY] || result_write !== expect_write[cycle - LATENCY]) begin
      errors++;
      if (errors <= 10) begin
        $display("  cycle %0d: valid %b write %b, expected %b %b", cycle, result_valid, result_write,
                 expect_valid[cycle - LATENCY], expect_write[cycle - LATENCY]);
      end
      return;
    end
    if (!expect_valid[cycle - LATENCY]) begin
      return;
    end
    checked++;
    if (result !== vectors[6 + FIELDS * index] || result_destination !== expect_destination[cycle - LATENCY]) begin
      errors++;
      if (errors <= 10) begin
        $display("  vector %0d: %s%08x * %08x %s %08x = %08x to r%0d, expected %08x to r%0d", index,
                 vectors[4 + FIELDS * index][0] ? "-" : "", vectors[1 + FIELDS * index],
                 vectors[2 + FIELDS * index], vectors[5 + FIELDS * index][0] ? "-" : "+",
                 vectors[3 + FIELDS * index], result, result_destination,
                 vectors[6 + FIELDS * index], expect_destination[cycle - LATENCY]);
      end
    end
  endtask

  initial begin
    int cycle;

    // load vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL kf_lane: no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL kf_lane: cannot open %s", path);
    end
    $fclose(file);

    // mark every element unwritten, so that a short or long file is caught
    for (int index = 0; index <= FIELDS * MAX_VECTORS + 1; index++) begin
      raw[index] = {1'b1, 32'd0};
    end
    $readmemh(path, raw);
    count = raw[0][32] ? 0 : int'(raw[0][31:0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "FAIL kf_lane: bad vector count %0d in %s", count, path);
    end
    if (raw[FIELDS * count][32] || !raw[FIELDS * count + 1][32]) begin
      $fatal(1, "FAIL kf_lane: %s does not hold exactly %0d vectors", path, count);
    end
    for (int index = 0; index <= FIELDS * count; index++) begin
      vectors[index] = raw[index][31:0];
    end
    $display("kf_lane (LANES=%0d): %0d vectors from %s", LANES, count, path);

    // issue during reset, nothing may come out
    cycle = 0;
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      check(cycle);
      idle(cycle);
      issue_valid = 1'b1;
      issue_write = 1'b1;
      cycle++;
    end
    @(negedge clk);
    reset_n = 1'b1;
    check(cycle);
    idle(cycle);
    cycle++;

    // issue vectors with random idle cycles between them
    while (issued < count) begin
      @(negedge clk);
      check(cycle);
      if ($urandom_range(4) != 0) begin
        issue(issued, cycle);
        issued++;
      end else begin
        idle(cycle);
      end
      cycle++;
    end

    // drain
    for (int k = 0; k < LATENCY; k++) begin
      @(negedge clk);
      check(cycle);
      idle(cycle);
      cycle++;
    end

    // report
    $display("kf_lane: operand sources port %0d, aux %0d, bypass %0d, constant %0d",
             source_count[0], source_count[1], source_count[2] + source_count[3] + source_count[4],
             source_count[7]);
    if (checked != count) begin
      errors++;
      $display("  %0d results seen for %0d vectors", checked, count);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL kf_lane: %0d errors in %0d vectors", errors, count);
    end
    $display("PASS kf_lane: %0d vectors", count);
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
