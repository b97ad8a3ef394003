// Lane aux operand select

module kf_aux_select (
  input  logic [3:0]  code,
  input  logic [31:0] sample_t,
  input  logic [31:0] bin_base,
  input  logic [31:0] bin_scale,
  input  logic [63:0] gain_i,
  input  logic [63:0] gain_q,
  input  logic [63:0] state_data,
  input  logic [31:0] converted_sample,
  output logic [31:0] aux
);

  localparam logic [31:0] PLUS_ONE = 32'h3F800000;
  localparam logic [31:0] PLUS_TWO = 32'h40000000;

  logic [31:0] gain_i_low;
  logic [31:0] gain_i_high;
  logic [31:0] gain_q_low;
  logic [31:0] gain_q_high;
  logic [31:0] state_low;
  logic [31:0] state_high;

  // Split the read words into halves
  assign gain_i_low = gain_i[31:0];
  assign gain_i_high = gain_i[63:32];
  assign gain_q_low = gain_q[31:0];
  assign gain_q_high = gain_q[63:32];
  assign state_low = state_data[31:0];
  assign state_high = state_data[63:32];

  always_comb begin
    case (code)
      4'd1: aux = PLUS_ONE;
      4'd2: aux = PLUS_TWO;
      4'd3: aux = sample_t;
      4'd4: aux = bin_base;
      4'd5: aux = bin_scale;
      4'd6: aux = gain_i_low;
      4'd7: aux = gain_i_high;
      4'd8: aux = gain_q_low;
      4'd9: aux = gain_q_high;
      4'd10: aux = state_low;
      4'd11: aux = state_high;
      4'd12: aux = converted_sample;
      default: aux = '0;
    endcase
  end

endmodule
