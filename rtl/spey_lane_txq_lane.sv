// ============================================================================
// spey_lane_txq_lane.sv  Lane-bound queue: per-VC page order and offer
// ============================================================================

module spey_lane_txq_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  // Descriptors from the core, freed pages back
  input  logic        desc_valid,
  input  logic [17:0] desc_data,
  output logic        desc_ready,
  output logic        free_valid,
  output logic [2:0]  free_page,
  output logic        free_lost,
  input  logic        free_full,

  // Lane transmitter
  output logic        page_valid,
  output logic [2:0]  page_vc,
  output logic [2:0]  page_number,
  output logic [6:0]  page_words,
  output logic [1:0]  page_end,
  output logic [1:0]  page_last_bytes,
  input  logic        page_take,
  input  logic [7:0]  vc_credit,
  input  logic        page_done,
  input  logic [2:0]  page_done_number
);

  localparam logic [1:0] END_NONE = 2'd0;
  localparam logic [1:0] END_EOP  = 2'd1;

  // ==========================================================================
  // Waiting pages
  // ==========================================================================

  logic [7:0]       waiting;
  logic [7:0]       stored_port;
  logic [7:0][2:0]  stored_vc;
  logic [7:0][6:0]  stored_words;
  logic [7:0][1:0]  stored_end;
  logic [7:0][1:0]  stored_last_bytes;

  // older[i][j]: page j was already waiting when page i arrived
  logic [7:0]       older [8];

  // A packet keeps its VC from its first page to its end page
  logic [7:0]       owner_valid;
  logic [7:0]       owner_port;

  // Packets cut by a link loss, per VC
  logic [7:0]       dropping;

  logic             offer_valid;
  logic [2:0]       offer_page;
  logic [2:0]       last_vc;

  logic             insert;
  logic [2:0]       insert_page;
  logic             take;

  assign desc_ready  = 1'b1;
  assign insert      = desc_valid;
  assign insert_page = desc_data[13:11];

  // ==========================================================================
  // Head of each VC
  // ==========================================================================

  logic [7:0]       allowed;
  logic [7:0]       head;
  logic [7:0]       head_seen;
  logic [7:0]       vc_ready;
  logic [7:0]       rotated;
  logic [2:0]       rotated_pick;
  logic [2:0]       pick_vc;
  logic             pick_valid;
  logic [2:0]       pick_page;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      allowed[i] = waiting[i]
                   && (!owner_valid[stored_vc[i]] || owner_port[stored_vc[i]] == stored_port[i]);
    end
    for (int i = 0; i < 8; i++) begin
      head[i] = allowed[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i && older[i][j] && allowed[j] && stored_vc[j] == stored_vc[i]) begin
          head[i] = 1'b0;
        end
      end
    end

    vc_ready = '0;
    for (int i = 0; i < 8; i++) begin
      if (head_seen[i] && waiting[i] && vc_credit[stored_vc[i]] && !dropping[stored_vc[i]]) begin
        vc_ready[stored_vc[i]] = 1'b1;
      end
    end

    // Round robin, starting after the VC last taken
    rotated = 8'((16'({vc_ready, vc_ready}) >> (last_vc + 3'd1)));
    rotated_pick = 3'd0;
    for (int v = 7; v >= 0; v--) begin
      if (rotated[v]) begin
        rotated_pick = 3'(v);
      end
    end
    pick_valid = |vc_ready;
    pick_vc    = rotated_pick + last_vc + 3'd1;

    pick_page = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (head_seen[i] && waiting[i] && stored_vc[i] == pick_vc) begin
        pick_page = 3'(i);
      end
    end
  end

  // The heads are registered to split the path. A head seen one cycle late is
  // still the oldest page of its VC unless it was taken, which the waiting
  // mask removes, so the delay only postpones an offer by one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_seen <= '0;
    end else begin
      head_seen <= head;
    end
  end

  // ==========================================================================
  // Rest of a packet cut by a link loss
  // ==========================================================================

  // The far end starts a new packet at the first frame after link up, so the
  // pages left of a packet that had begun to leave are freed unsent, in order.
  // The VC stays owned until the end page has gone.
  logic [7:0]       drop_candidate;
  logic             drop;
  logic             drop_end;
  logic [2:0]       drop_page;
  logic [2:0]       drop_vc;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      drop_candidate[i] = head_seen[i] && waiting[i] && dropping[stored_vc[i]];
    end
    drop_page = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (drop_candidate[i]) begin
        drop_page = 3'(i);
      end
    end
  end

  // page_done has the free FIFO first
  assign drop     = |drop_candidate && !page_done;
  assign drop_end = drop && stored_end[drop_page] != END_NONE;
  assign drop_vc  = stored_vc[drop_page];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= '0;
    end else begin
      if (!link_up) begin
        dropping <= dropping | owner_valid;
      end
      if (drop_end) begin
        dropping[drop_vc] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Offer to the lane transmitter
  // ==========================================================================

  assign page_vc         = stored_vc[offer_page];
  assign page_number     = offer_page;
  assign page_words      = stored_words[offer_page];
  assign page_end        = stored_end[offer_page];
  assign page_last_bytes = stored_last_bytes[offer_page];

  // Gated by the live credit so that a VC is never offered after its credit is gone
  assign page_valid      = offer_valid && vc_credit[page_vc];
  assign take            = page_take && page_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_page  <= 3'd0;
      last_vc     <= 3'd7;
      owner_valid <= '0;
      owner_port  <= '0;
    end else begin
      if (drop_end) begin
        owner_valid[drop_vc] <= 1'b0;
      end
      if (take) begin
        offer_valid <= 1'b0;
        last_vc     <= page_vc;
        owner_valid[page_vc] <= page_end == 2'd0;
        owner_port[page_vc]  <= stored_port[offer_page];
      end else if (offer_valid && !vc_credit[page_vc]) begin
        offer_valid <= 1'b0;
      end else if (!offer_valid && pick_valid) begin
        offer_valid <= 1'b1;
        offer_page  <= pick_page;
      end
    end
  end

  // ==========================================================================
  // Descriptor store
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting           <= '0;
      stored_port       <= '0;
      stored_vc         <= '0;
      stored_words      <= '0;
      stored_end        <= '0;
      stored_last_bytes <= '0;
      for (int i = 0; i < 8; i++) begin
        older[i] <= '0;
      end
    end else begin
      if (take) begin
        waiting[offer_page] <= 1'b0;
      end
      if (drop) begin
        waiting[drop_page] <= 1'b0;
      end
      if (insert) begin
        waiting[insert_page]           <= 1'b1;
        stored_port[insert_page]       <= desc_data[17];
        stored_vc[insert_page]         <= desc_data[16:14];
        stored_words[insert_page]      <= desc_data[10:4];
        stored_end[insert_page]        <= desc_data[3:2];
        stored_last_bytes[insert_page] <= desc_data[1:0];
        for (int i = 0; i < 8; i++) begin
          older[i][insert_page] <= 1'b0;
        end
        older[insert_page] <= waiting & ~(8'd1 << insert_page);
      end
    end
  end

  // ==========================================================================
  // Freed pages
  // ==========================================================================

  // An end page dropped with EOP counts its frame as lost. One that ends with
  // EEP belongs to a frame that is already counted or bad.
  assign free_valid = page_done || drop;
  assign free_page  = page_done ? page_done_number : drop_page;
  assign free_lost  = !page_done && stored_end[drop_page] == END_EOP;

  always_ff @(posedge clk) begin
    assert (!(insert && waiting[insert_page]));
    assert (!(free_valid && free_full));
    assert (!(page_take && !page_valid));
    assert (!(drop && offer_valid && offer_page == drop_page));
    assert (!(drop && take && drop_vc == page_vc));
  end

endmodule
