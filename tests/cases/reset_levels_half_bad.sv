// ============================================================================
// reset_levels_half_bad.sv  Crossing half cleared at once, read locally
// ============================================================================

module reset_levels_half_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  input  logic test_mode,
  input  logic request,
  output logic taken
);

  logic rst_sync_n;
  logic far_down_n;
  logic crossing_rst_n;
  logic held;

  spey_reset_sync u_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  spey_reset_sync u_far_down (
    .clk       (clk),
    .rst_n_in  (far_rst_n),
    .test_mode (test_mode),
    .rst_n_out (far_down_n)
  );

  // Crossing half, cleared by either reset at once
  assign crossing_rst_n = rst_sync_n & far_down_n;

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      held <= 1'b0;
    end else begin
      held <= held | request;
    end
  end

  // Local logic
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      taken <= 1'b0;
    end else begin
      taken <= held;
    end
  end

endmodule
