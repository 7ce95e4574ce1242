// ============================================================================
// adder_depth.sv  33-bit sum beside a deeper multiplier
// ============================================================================

module adder_depth (
  input  logic        clk,
  input  logic [32:0] a,
  input  logic [32:0] b,
  input  logic [63:0] x,
  input  logic [63:0] y,
  output logic [32:0] sum,
  output logic [63:0] product
);
  logic [32:0] a_q, b_q;
  logic [63:0] x_q, y_q;
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    x_q <= x;
    y_q <= y;
    sum <= a_q + b_q;
    product <= x_q * y_q;
  end
endmodule
