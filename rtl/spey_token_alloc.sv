// ============================================================================
// spey_token_alloc.sv  Lane flow-control tokens against egress space
// ============================================================================

module spey_token_alloc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] free_blocks_a,
  input  logic [6:0] free_blocks_b,
  input  logic       frame_done_valid,
  input  logic [2:0] frame_done_vc,
  input  logic       frame_done_good,
  input  logic       frame_done_packet_start,
  input  logic       frame_done_packet_end,
  input  logic       link_reset,
  output logic       token_valid,
  output logic [2:0] token_vc,
  input  logic       token_ready
);

  // ==========================================================================
  // Sizes in 64-byte blocks
  // ==========================================================================

  localparam int FRAME_BLOCKS = 5;
  localparam int OWNER_TOKENS = 2;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [1:0] outstanding [8];
  logic [7:0] open;
  logic       owner_valid;
  logic [2:0] owner;
  logic [2:0] grant_pointer;
  logic [2:0] lend_pointer;
  logic [6:0] free_min;

  // ==========================================================================
  // Space check
  // ==========================================================================

  logic [7:0] idle;
  logic [1:0] need_of [8];
  logic [4:0] need;

  always_comb begin
    need = '0;
    for (int v = 0; v < 8; v++) begin
      idle[v] = (outstanding[v] == 2'd0) && !open[v];
      need_of[v] = outstanding[v] | {1'b0, idle[v]};
      need = need + 5'(need_of[v]);
    end
  end

  // An idle VC draws on its own standing reserve, so it must leave the others'
  // reserves intact: free >= 5 * (tokens + idle VCs). The owner also keeps its
  // own reserve aside, which is one more frame. The free count is divided by
  // the frame size instead of multiplying the need, so that the division runs
  // beside the count and not after it.
  logic [4:0] free_frames;
  logic       idle_fits;
  logic       owner_fits;

  always_comb begin
    free_frames = 5'(free_min / 7'(FRAME_BLOCKS));
    idle_fits = need <= free_frames;
    owner_fits = need < free_frames;
  end

  // ==========================================================================
  // Round-robin choice of the VC to offer
  // ==========================================================================

  logic [7:0] candidate;
  logic [7:0] from_pointer;
  logic [7:0] ahead;
  logic [7:0] grant;
  logic       offer;
  logic [2:0] offer_vc;

  // The first candidate at or after the pointer wins, else the first one
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      candidate[v] = (idle[v] && idle_fits)
                   || (owner_valid && owner == 3'(v) && outstanding[v] < 2'(OWNER_TOKENS) && owner_fits);
      from_pointer[v] = 3'(v) >= grant_pointer;
    end
    ahead = candidate & from_pointer;
    grant = (|ahead) ? (ahead & -ahead) : (candidate & -candidate);
    offer = |candidate;
    offer_vc = '0;
    for (int v = 0; v < 8; v++) begin
      offer_vc = offer_vc | ({3{grant[v]}} & 3'(v));
    end
  end

  logic [2:0] lend_vc;
  logic       lend_found;

  always_comb begin
    lend_found = 1'b0;
    lend_vc = '0;
    for (int k = 7; k >= 0; k--) begin
      if (open[3'(lend_pointer + 3'(k))]) begin
        lend_found = 1'b1;
        lend_vc = lend_pointer + 3'(k);
      end
    end
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  // A token is counted as soon as it is offered, because the offer must stay
  // up until u_lane takes it and the space it relies on can shrink meanwhile.
  logic       commit_done;
  logic       finish_owner;
  logic       take_offer;

  assign commit_done = frame_done_valid && frame_done_good;
  assign finish_owner = commit_done && frame_done_packet_end && owner_valid && owner == frame_done_vc;
  assign take_offer = !token_valid && offer && !commit_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < 8; v++) begin
        outstanding[v] <= '0;
      end
      open <= '0;
      owner_valid <= 1'b0;
      owner <= '0;
      grant_pointer <= '0;
      lend_pointer <= '0;
      token_valid <= 1'b0;
      token_vc <= '0;
      free_min <= '0;
    end else begin
      free_min <= (free_blocks_a < free_blocks_b) ? free_blocks_a : free_blocks_b;

      if (link_reset) begin
        for (int v = 0; v < 8; v++) begin
          outstanding[v] <= '0;
        end
        open <= '0;
        owner_valid <= 1'b0;
        token_valid <= 1'b0;
      end else begin

        // committed frames
        if (commit_done) begin
          if (outstanding[frame_done_vc] != 2'd0) begin
            outstanding[frame_done_vc] <= outstanding[frame_done_vc] - 2'd1;
          end
          open[frame_done_vc] <= !frame_done_packet_end;
        end
        if (finish_owner) begin
          owner_valid <= 1'b0;
        end else if (!owner_valid && lend_found && !commit_done) begin
          owner_valid <= 1'b1;
          owner <= lend_vc;
          lend_pointer <= lend_vc + 3'd1;
        end

        // token offer
        if (token_valid && token_ready) begin
          token_valid <= 1'b0;
        end
        if (take_offer) begin
          token_valid <= 1'b1;
          token_vc <= offer_vc;
          for (int v = 0; v < 8; v++) begin
            if (grant[v]) begin
              outstanding[v] <= outstanding[v] + 2'd1;
            end
          end
          grant_pointer <= offer_vc + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && commit_done && !link_reset) begin
      assert (outstanding[frame_done_vc] != 2'd0);
      assert (!(frame_done_packet_start && open[frame_done_vc]));
      assert (frame_done_packet_start || open[frame_done_vc]);
    end
  end

endmodule
