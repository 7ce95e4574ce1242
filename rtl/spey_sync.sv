// ============================================================================
// spey_sync.sv  Synchronizer of one or two flops, one per bit
// ============================================================================

// STAGES = 2 is the two-flop synchronizer of every clock crossing. STAGES = 1
// samples a reset level on the clock of the logic that the level clears
// (specification, section 7.3).
module spey_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  if (STAGES != 1 && STAGES != 2) begin : g_bad_stages
    $error("spey_sync: STAGES must be 1 or 2");
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= d;
    end
  end

  if (STAGES == 1) begin : g_one_stage
    assign q = stage1;
  end else begin : g_two_stages
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        q <= '0;
      end else begin
        q <= stage1;
      end
    end
  end

endmodule
