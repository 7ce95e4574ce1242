// ============================================================================
// reset_levels_good.sv  Far domain's reset sampled on the local clock
// ============================================================================

// SAMPLER_OUTSIDE = 1 samples the far level for the crossing half with a flop
// of its own instead of the synchronizer wrapper (reset_levels_sampler_bad)
module reset_levels_good #(
  parameter bit SAMPLER_OUTSIDE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  input  logic test_mode,
  input  logic request,
  output logic taken,
  output logic held,
  output logic copied
);

  logic rst_sync_n;
  logic far_down_n;
  logic far_up;
  logic crossing_rst_n;
  logic far_edge;
  logic half_rst_n;
  logic half;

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

  // Asserted and released on clk, so the data logic sees one value an edge
  spey_sync u_far_up (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (far_rst_n),
    .q     (far_up)
  );

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      taken <= 1'b0;
    end else begin
      taken <= request & far_up;
    end
  end

  // Crossing half, cleared by either reset
  assign crossing_rst_n = rst_sync_n & far_down_n;

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      held <= 1'b0;
    end else begin
      held <= (held | request) & far_down_n;
    end
  end

  // Crossing half cleared from the far reset as sampled on clk, read locally
  if (SAMPLER_OUTSIDE) begin : g_outside
    // A flop that resolves the far reset's assertion outside a synchronizer
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        far_edge <= 1'b0;
      end else begin
        far_edge <= far_down_n;
      end
    end
  end else begin : g_wrapper
    spey_sync #(.STAGES(1)) u_far_edge (
      .clk   (clk),
      .rst_n (rst_sync_n),
      .d     (far_down_n),
      .q     (far_edge)
    );
  end

  assign half_rst_n = rst_sync_n & (test_mode ? far_down_n : far_edge);

  always_ff @(posedge clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      half <= 1'b0;
    end else begin
      half <= half | request;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      copied <= 1'b0;
    end else begin
      copied <= half;
    end
  end

endmodule

// The same logic with the sampler outside the wrapper
module reset_levels_sampler_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  input  logic test_mode,
  input  logic request,
  output logic taken,
  output logic held,
  output logic copied
);

  reset_levels_good #(.SAMPLER_OUTSIDE(1)) u_case (.*);

endmodule
