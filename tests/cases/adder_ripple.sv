// ============================================================================
// adder_ripple.sv  Bad input: a 33-bit sum written as a ripple chain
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
  logic [33:0] carry;
  logic [32:0] ripple;

  always_comb begin
    carry[0] = 1'b0;
    for (int i = 0; i < 33; i++) begin
      ripple[i] = a_q[i] ^ b_q[i] ^ carry[i];
      carry[i + 1] = (a_q[i] & b_q[i]) | (carry[i] & (a_q[i] ^ b_q[i]));
    end
  end

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    x_q <= x;
    y_q <= y;
    sum <= ripple;
    product <= x_q * y_q;
  end
endmodule
