// Carry-save reduction tree

module kf_carry_save_tree #(
  parameter int WIDTH = 48,
  parameter int ROWS = 13
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // reduce level by level, three rows into two
  // The tree is one process rather than a net per level, because event-driven simulators
  // otherwise re-evaluate every compressor whenever any row of a level changes.
  logic [ROWS-1:0][WIDTH-1:0] current;
  logic [ROWS-1:0][WIDTH-1:0] reduced;
  logic [WIDTH-1:0]           x;
  logic [WIDTH-1:0]           y;
  logic [WIDTH-1:0]           z;
  int                         groups;

  always_comb begin
    current = rows;
    reduced = '0;
    x = '0;
    y = '0;
    z = '0;
    groups = 0;
    for (int level = 0; level < LEVELS; level++) begin
      groups = rows_after(level) / 3;
      reduced = '0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < groups) begin
          x = current[3*group];
          y = current[3*group+1];
          z = current[3*group+2];
          reduced[2*group] = x ^ y ^ z;
          reduced[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * groups && row < rows_after(level)) begin
          reduced[row-groups] = current[row];
        end
      end
      current = reduced;
    end
  end

  assign sum = current[0];
  assign carry = current[1];

endmodule
