// ============================================================================
// spey_reg_select.sv  Register select taken into a unit
// ============================================================================

// The select and write strobe are registered in the unit, next to the registers they
// enable, so that its decode starts from local flops. Address and write data come
// from the request flops, which hold from two core cycles before the select until the
// answer (multicycle paths in the constraints).
module spey_reg_select (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_sel,
  input  logic reg_write,
  output logic access_select,
  output logic access_write
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_select <= 1'b0;
      access_write  <= 1'b0;
    end else begin
      access_select <= reg_sel;
      access_write  <= reg_sel & reg_write;
    end
  end

endmodule
