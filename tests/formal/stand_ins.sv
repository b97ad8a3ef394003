// Proof stand-ins

// Gain SRAM
// The output word records only whether the last access with A_MEN and A_REN high was a write,
// which the kit's macro passes through to A_DOUT, or a read. The miter checks that both copies
// drive the same enable, write, address and data pins, so both hold the same contents and their
// words can differ only after a write-through.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic written;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      written <= A_WEN;
    end
  end

  assign A_DOUT = {64{written}};

endmodule

// State SRAM
// A read returns the count of reads so far beside the address, so that every read gives a new
// word, and a read during a write passes the written word through. The miter checks that both
// copies drive the same pins, so both read the same words.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [55:0] reads;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      reads <= reads + 56'd1;
      A_DOUT <= A_WEN ? A_DIN : {reads, A_ADDR};
    end
  end

endmodule

// Lane arithmetic
// Cut out: it lies behind the operand registers that the miter compares.
module kf_fp_multiply (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);
  assign product = '0;
endmodule

module kf_fp_add (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum
);
  assign sum = '0;
endmodule
