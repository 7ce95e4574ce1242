// ============================================================================
// reset_levels_toggle.sv  A local toggle that reads a far sequencer, wired
// three ways
// ============================================================================

module reset_levels_toggle #(
  parameter int WIRING = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  input  logic test_mode,
  input  logic start,
  input  logic offered,
  output logic counted
);

  logic       rst_sync_n;
  logic       far_down_n;
  logic       far_up;
  logic       ready_rst_n;
  logic       sequence_rst_n;
  logic       ready;
  logic [2:0] count;
  logic       done;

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

  spey_sync #(.STAGES(1)) u_far_up (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (far_down_n),
    .q     (far_up)
  );

  // WIRING 0: both far flops clear at once on the far reset, and the clears
  // reach the decode with different delays. WIRING 1: the sequencer clears
  // from the sampled level but reads a FIFO half that the far reset clears at
  // once, so it can take a wrong value at the edge before the level falls and
  // pass it to the toggle. WIRING 2: both clear from the sampled level.
  if (WIRING == 2) begin : g_ready_edge
    assign ready_rst_n = rst_sync_n & (test_mode ? far_down_n : far_up);
  end else begin : g_ready_at_once
    assign ready_rst_n = rst_sync_n & far_down_n;
  end

  if (WIRING == 0) begin : g_sequence_at_once
    assign sequence_rst_n = rst_sync_n & far_down_n;
  end else begin : g_sequence_edge
    assign sequence_rst_n = rst_sync_n & (test_mode ? far_down_n : far_up);
  end

  // A FIFO half of the far side
  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= offered;
    end
  end

  // A far sequencer whose end is decoded from several flops
  always_ff @(posedge clk or negedge sequence_rst_n) begin
    if (!sequence_rst_n) begin
      count <= 3'd0;
    end else if ((start & ready) || count != 3'd0) begin
      count <= count + 3'd1;
    end
  end

  assign done = count == 3'd5;

  // The toggle's source half runs on the local reset alone
  spey_pulse_sync u_done_sync (
    .src_clk   (clk),
    .src_rst_n (rst_sync_n),
    .src_pulse (done),
    .dst_clk   (clk),
    .dst_rst_n (rst_sync_n),
    .dst_pulse (counted)
  );

endmodule

// Local toggle reads flops that the far reset clears at once
module reset_levels_toggle_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  input  logic test_mode,
  input  logic start,
  input  logic offered,
  output logic counted
);

  reset_levels_toggle #(.WIRING(0)) u_case (.*);

endmodule

// Sequencer cleared on an edge reads a half cleared at once
module reset_levels_toggle_edge_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  input  logic test_mode,
  input  logic start,
  input  logic offered,
  output logic counted
);

  reset_levels_toggle #(.WIRING(1)) u_case (.*);

endmodule

// Far flops cleared on the edge that samples the far reset
module reset_levels_toggle_good (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  input  logic test_mode,
  input  logic start,
  input  logic offered,
  output logic counted
);

  reset_levels_toggle #(.WIRING(2)) u_case (.*);

endmodule
