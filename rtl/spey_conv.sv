// ============================================================================
// spey_conv.sv  Frame converter between lane packets and Ethernet
// ============================================================================

module spey_conv (
  input  logic            clk_core,
  input  logic            rst_core_n,

  // Lane and RMII up levels on clk_core
  input  logic            lane_down_core_n,
  input  logic            rmii_down_core_n,

  // Lane receive words and tokens
  input  logic            lane_word_valid,
  input  logic [2:0]      lane_word_kind,
  input  logic [2:0]      lane_word_vc,
  input  logic [31:0]     lane_word_data,
  output logic            token_valid,
  output logic [2:0]      token_vc,
  input  logic            token_ready,

  // Egress writes, same ops to both ports
  output logic            wop_valid,
  output logic [2:0]      wop,
  output logic [2:0]      wop_vc,
  output logic [31:0]     wop_data,
  output logic [15:0]     wop_seq,
  output logic            wop_packet_end,
  output logic [7:0][2:0] cfg_vc_pcp,
  input  logic [6:0]      free_blocks_a,
  input  logic [6:0]      free_blocks_b,

  // Egress entries to the framers
  input  logic            frame_valid_a,
  input  logic [63:0]     frame_data_a,
  input  logic            frame_first_a,
  input  logic            frame_last_a,
  output logic            frame_ready_a,
  input  logic            frame_valid_b,
  input  logic [63:0]     frame_data_b,
  input  logic            frame_first_b,
  input  logic            frame_last_b,
  output logic            frame_ready_b,

  // MAC transmit
  output logic            mac_tx_valid_a,
  output logic [7:0]      mac_tx_data_a,
  output logic            mac_tx_last_a,
  input  logic            mac_tx_ready_a,
  output logic            mac_tx_valid_b,
  output logic [7:0]      mac_tx_data_b,
  output logic            mac_tx_last_b,
  input  logic            mac_tx_ready_b,

  // MAC receive
  input  logic            mac_rx_valid_a,
  input  logic [7:0]      mac_rx_data_a,
  input  logic            mac_rx_first_a,
  input  logic            mac_rx_end_a,
  input  logic            mac_rx_good_a,
  input  logic [63:0]     mac_rx_time_a,
  input  logic            mac_rx_valid_b,
  input  logic [7:0]      mac_rx_data_b,
  input  logic            mac_rx_first_b,
  input  logic            mac_rx_end_b,
  input  logic            mac_rx_good_b,
  input  logic [63:0]     mac_rx_time_b,

  // Elimination, port a
  output logic            tag_valid_a,
  output logic [47:0]     tag_da_a,
  output logic [11:0]     tag_vid_a,
  output logic [15:0]     tag_seq_a,
  output logic [63:0]     tag_time_a,
  input  logic            decision_valid_a,
  input  logic [1:0]      decision_a,
  input  logic [5:0]      decision_handle_a,
  input  logic [2:0]      decision_vc_a,
  output logic            fcs_valid_a,
  output logic            fcs_good_a,
  input  logic            promote_a,
  input  logic            drop_a,
  output logic            standby_lost_a,

  // Elimination, port b
  output logic            tag_valid_b,
  output logic [47:0]     tag_da_b,
  output logic [11:0]     tag_vid_b,
  output logic [15:0]     tag_seq_b,
  output logic [63:0]     tag_time_b,
  input  logic            decision_valid_b,
  input  logic [1:0]      decision_b,
  input  logic [5:0]      decision_handle_b,
  input  logic [2:0]      decision_vc_b,
  output logic            fcs_valid_b,
  output logic            fcs_good_b,
  input  logic            promote_b,
  input  logic            drop_b,
  output logic            standby_lost_b,

  // Sequence generation
  output logic            seqgen_valid,
  output logic [2:0]      seqgen_vc,
  input  logic [15:0]     seqgen_seq,

  // Lane-bound queue
  output logic            txq_cmd_valid_a,
  output logic [2:0]      txq_cmd_a,
  output logic [2:0]      txq_cmd_vc_a,
  output logic            txq_cmd_standby_a,
  output logic [31:0]     txq_cmd_data_a,
  input  logic            txq_open_ok_a,
  input  logic            txq_lost_a,
  output logic            txq_cmd_valid_b,
  output logic [2:0]      txq_cmd_b,
  output logic [2:0]      txq_cmd_vc_b,
  output logic            txq_cmd_standby_b,
  output logic [31:0]     txq_cmd_data_b,
  input  logic            txq_open_ok_b,
  input  logic            txq_lost_b,

  // Time translation
  output logic            l2t_a_valid,
  output logic [63:0]     l2t_a_time,
  input  logic            l2t_a_result_valid,
  input  logic [63:0]     l2t_a_result,
  output logic            l2t_b_valid,
  output logic [63:0]     l2t_b_time,
  input  logic            l2t_b_result_valid,
  input  logic [63:0]     l2t_b_result,
  output logic            t2l_a_valid,
  output logic [63:0]     t2l_a_time,
  input  logic            t2l_a_result_valid,
  input  logic [63:0]     t2l_a_result,
  output logic            t2l_b_valid,
  output logic [63:0]     t2l_b_time,
  input  logic            t2l_b_result_valid,
  input  logic [63:0]     t2l_b_result,

  // Register port
  input  logic            reg_sel,
  input  logic            reg_write,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ready,
  output logic [31:0]     reg_rdata,
  output logic            reg_error,
  output logic            frame_lost
);

  logic        frame_done_valid;
  logic [2:0]  frame_done_vc;
  logic        frame_done_good;
  logic        frame_done_packet_start;
  logic        frame_done_packet_end;
  logic        link_reset;
  logic        packet_committed;
  logic        discarded_a;
  logic        discarded_b;
  logic        lost_a;
  logic        lost_b;

  // ==========================================================================
  // Lane to Ethernet
  // ==========================================================================

  spey_conv_lane_to_eth u_lane_to_eth (
    .clk                     (clk_core),
    .rst_n                   (rst_core_n),
    .lane_up                 (lane_down_core_n),
    .lane_word_valid         (lane_word_valid),
    .lane_word_kind          (lane_word_kind),
    .lane_word_vc            (lane_word_vc),
    .lane_word_data          (lane_word_data),
    .seqgen_valid            (seqgen_valid),
    .seqgen_vc               (seqgen_vc),
    .seqgen_seq              (seqgen_seq),
    .wop_valid               (wop_valid),
    .wop                     (wop),
    .wop_vc                  (wop_vc),
    .wop_data                (wop_data),
    .wop_seq                 (wop_seq),
    .wop_packet_end          (wop_packet_end),
    .frame_done_valid        (frame_done_valid),
    .frame_done_vc           (frame_done_vc),
    .frame_done_good         (frame_done_good),
    .frame_done_packet_start (frame_done_packet_start),
    .frame_done_packet_end   (frame_done_packet_end),
    .link_reset              (link_reset),
    .packet_committed        (packet_committed)
  );

  spey_token_alloc u_token_alloc (
    .clk                     (clk_core),
    .rst_n                   (rst_core_n),
    .free_blocks_a           (free_blocks_a),
    .free_blocks_b           (free_blocks_b),
    .frame_done_valid        (frame_done_valid),
    .frame_done_vc           (frame_done_vc),
    .frame_done_good         (frame_done_good),
    .frame_done_packet_start (frame_done_packet_start),
    .frame_done_packet_end   (frame_done_packet_end),
    .link_reset              (link_reset),
    .token_valid             (token_valid),
    .token_vc                (token_vc),
    .token_ready             (token_ready)
  );

  // ==========================================================================
  // Framers
  // ==========================================================================

  // Framer a works on even cycles and framer b on odd ones, so they share the header lookup.
  // Its port, VC and word index (both one-hot) are registered a cycle ahead from the framer
  // whose turn comes next, so that the wide lookup selects start from flops.
  logic        turn_b;
  logic [2:0]  header_vc_a;
  logic [2:0]  header_vc_b;
  logic [2:0]  header_index_a;
  logic [2:0]  header_index_b;
  logic        header_port;
  logic [7:0]  header_vc_select;
  logic [7:0]  header_index_select;
  logic [31:0] header_word;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      turn_b              <= 1'b0;
      header_port         <= 1'b0;
      header_vc_select    <= 8'd1;
      header_index_select <= 8'd1;
    end else begin
      turn_b              <= ~turn_b;
      header_port         <= ~turn_b;
      header_vc_select    <= 8'd1 << (turn_b ? header_vc_a : header_vc_b);
      header_index_select <= 8'd1 << (turn_b ? header_index_a : header_index_b);
    end
  end

  spey_conv_framer u_framer_a (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .enable             (rmii_down_core_n),
    .turn               (~turn_b),
    .frame_valid        (frame_valid_a),
    .frame_data         (frame_data_a),
    .frame_first        (frame_first_a),
    .frame_last         (frame_last_a),
    .frame_ready        (frame_ready_a),
    .header_vc          (header_vc_a),
    .header_index       (header_index_a),
    .header_word        (header_word),
    .stamp_valid        (l2t_a_valid),
    .stamp_time         (l2t_a_time),
    .stamp_result_valid (l2t_a_result_valid),
    .stamp_result       (l2t_a_result),
    .mac_tx_valid       (mac_tx_valid_a),
    .mac_tx_data        (mac_tx_data_a),
    .mac_tx_last        (mac_tx_last_a),
    .mac_tx_ready       (mac_tx_ready_a)
  );

  spey_conv_framer u_framer_b (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .enable             (rmii_down_core_n),
    .turn               (turn_b),
    .frame_valid        (frame_valid_b),
    .frame_data         (frame_data_b),
    .frame_first        (frame_first_b),
    .frame_last         (frame_last_b),
    .frame_ready        (frame_ready_b),
    .header_vc          (header_vc_b),
    .header_index       (header_index_b),
    .header_word        (header_word),
    .stamp_valid        (l2t_b_valid),
    .stamp_time         (l2t_b_time),
    .stamp_result_valid (l2t_b_result_valid),
    .stamp_result       (l2t_b_result),
    .mac_tx_valid       (mac_tx_valid_b),
    .mac_tx_data        (mac_tx_data_b),
    .mac_tx_last        (mac_tx_last_b),
    .mac_tx_ready       (mac_tx_ready_b)
  );

  // ==========================================================================
  // Ethernet to lane
  // ==========================================================================

  spey_conv_eth_to_lane u_eth_to_lane_a (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .lane_up          (lane_down_core_n),
    .rmii_up          (rmii_down_core_n),
    .mac_rx_valid     (mac_rx_valid_a),
    .mac_rx_data      (mac_rx_data_a),
    .mac_rx_first     (mac_rx_first_a),
    .mac_rx_end       (mac_rx_end_a),
    .mac_rx_good      (mac_rx_good_a),
    .mac_rx_time      (mac_rx_time_a),
    .tag_valid        (tag_valid_a),
    .tag_da           (tag_da_a),
    .tag_vid          (tag_vid_a),
    .tag_seq          (tag_seq_a),
    .tag_time         (tag_time_a),
    .decision_valid   (decision_valid_a),
    .decision         (decision_a),
    .decision_handle  (decision_handle_a),
    .decision_vc      (decision_vc_a),
    .fcs_valid        (fcs_valid_a),
    .fcs_good         (fcs_good_a),
    .promote          (promote_a),
    .drop             (drop_a),
    .standby_lost     (standby_lost_a),
    .txq_cmd_valid    (txq_cmd_valid_a),
    .txq_cmd          (txq_cmd_a),
    .txq_cmd_vc       (txq_cmd_vc_a),
    .txq_cmd_standby  (txq_cmd_standby_a),
    .txq_cmd_data     (txq_cmd_data_a),
    .txq_open_ok      (txq_open_ok_a),
    .txq_lost         (txq_lost_a),
    .t2l_valid        (t2l_a_valid),
    .t2l_time         (t2l_a_time),
    .t2l_result_valid (t2l_a_result_valid),
    .t2l_result       (t2l_a_result),
    .discarded        (discarded_a),
    .lost             (lost_a)
  );

  spey_conv_eth_to_lane u_eth_to_lane_b (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .lane_up          (lane_down_core_n),
    .rmii_up          (rmii_down_core_n),
    .mac_rx_valid     (mac_rx_valid_b),
    .mac_rx_data      (mac_rx_data_b),
    .mac_rx_first     (mac_rx_first_b),
    .mac_rx_end       (mac_rx_end_b),
    .mac_rx_good      (mac_rx_good_b),
    .mac_rx_time      (mac_rx_time_b),
    .tag_valid        (tag_valid_b),
    .tag_da           (tag_da_b),
    .tag_vid          (tag_vid_b),
    .tag_seq          (tag_seq_b),
    .tag_time         (tag_time_b),
    .decision_valid   (decision_valid_b),
    .decision         (decision_b),
    .decision_handle  (decision_handle_b),
    .decision_vc      (decision_vc_b),
    .fcs_valid        (fcs_valid_b),
    .fcs_good         (fcs_good_b),
    .promote          (promote_b),
    .drop             (drop_b),
    .standby_lost     (standby_lost_b),
    .txq_cmd_valid    (txq_cmd_valid_b),
    .txq_cmd          (txq_cmd_b),
    .txq_cmd_vc       (txq_cmd_vc_b),
    .txq_cmd_standby  (txq_cmd_standby_b),
    .txq_cmd_data     (txq_cmd_data_b),
    .txq_open_ok      (txq_open_ok_b),
    .txq_lost         (txq_lost_b),
    .t2l_valid        (t2l_b_valid),
    .t2l_time         (t2l_b_time),
    .t2l_result_valid (t2l_b_result_valid),
    .t2l_result       (t2l_b_result),
    .discarded        (discarded_b),
    .lost             (lost_b)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  spey_conv_registers u_registers (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .reg_sel             (reg_sel),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ready           (reg_ready),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .cfg_vc_pcp          (cfg_vc_pcp),
    .header_port         (header_port),
    .header_vc_select    (header_vc_select),
    .header_index_select (header_index_select),
    .header_word         (header_word),
    .discarded_a         (discarded_a),
    .discarded_b         (discarded_b),
    .lost_a              (lost_a),
    .lost_b              (lost_b),
    .packet_committed    (packet_committed)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_lost <= 1'b0;
    end else begin
      frame_lost <= lost_a | lost_b;
    end
  end

endmodule
