// Radix-4 Booth partial products

module kf_booth_rows #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24,
  parameter int ROWS = B_WIDTH / 2 + 1,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0]          a,
  input  logic [B_WIDTH-1:0]          b,
  output logic [ROWS-1:0][WIDTH-1:0]  rows
);

  localparam int PADDED_WIDTH = A_WIDTH + 2 * ROWS + 4;

  logic [2*ROWS:0] b_extended;
  logic [ROWS-1:0] negative;

  assign b_extended = (2 * ROWS + 1)'({b, 1'b0});

  for (genvar i = 0; i < ROWS; i++) begin : gen_row
    logic [2:0]              group;
    logic                    one;
    logic                    two;
    logic [A_WIDTH:0]        magnitude;
    logic [A_WIDTH:0]        field;
    logic [2:0]              sign_bits;
    logic                    increment;
    logic [PADDED_WIDTH-1:0] row;

    // encode digit
    assign group = b_extended[2*i +: 3];
    assign one = group[1] ^ group[0];
    assign two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    assign negative[i] = group[2];

    // select multiple of a
    always_comb begin
      magnitude = '0;
      if (one) begin
        magnitude = {1'b0, a};
      end
      if (two) begin
        magnitude = {a, 1'b0};
      end
    end

    assign field = magnitude ^ {(A_WIDTH + 1){group[2]}};

    // replace sign extension by constant bits
    // Every row but the last carries ~s and a one above its field, the first row s, s, ~s,
    // which adds up to the sum of all sign extensions. The last digit is never negative
    // because b is unsigned.
    if (i == 0) begin : gen_first
      assign sign_bits = {~negative[i], negative[i], negative[i]};
      assign increment = 1'b0;
    end else if (i < ROWS - 1) begin : gen_middle
      assign sign_bits = {1'b0, 1'b1, ~negative[i]};
      assign increment = negative[i-1];
    end else begin : gen_last
      assign sign_bits = 3'd0;
      assign increment = negative[i-1];
    end

    // place field, sign bits and the previous row's increment
    always_comb begin
      row = '0;
      row[2*i +: A_WIDTH+1] = field;
      row[2*i+A_WIDTH+1 +: 3] = sign_bits;
      row = row | ((PADDED_WIDTH'(increment) << (2 * i)) >> 2);
    end

    assign rows[i] = row[WIDTH-1:0];
  end

endmodule
