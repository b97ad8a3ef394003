// Leading zero count

module kf_leading_zeros #(
  parameter int LEVELS = 5,
  parameter int WIDTH = 1 << LEVELS
) (
  input  logic [WIDTH-1:0] value,
  output logic [LEVELS:0]  count
);

  // merge pairs of nodes level by level, the upper one first
  // Node j of a level overwrites entry j, which the level below has already read.
  logic [WIDTH-1:0]             valid;
  logic [WIDTH-1:0][LEVELS-1:0] counts;
  logic                         high_valid;
  logic [LEVELS-1:0]            high_empty;

  always_comb begin
    valid = value;
    counts = '0;
    high_valid = 1'b0;
    high_empty = '0;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < WIDTH / 2; node++) begin
        if (node < (WIDTH >> level)) begin
          high_valid = valid[2*node+1];
          high_empty = LEVELS'(!high_valid) << (level - 1);
          counts[node] = (high_valid ? counts[2*node+1] : counts[2*node]) | high_empty;
          valid[node] = high_valid | valid[2*node];
        end
      end
    end
  end

  assign count = valid[0] ? {1'b0, counts[0]} : (LEVELS + 1)'(WIDTH);

endmodule
