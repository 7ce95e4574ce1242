// ============================================================================
// spey_gw.sv  SpaceFibre to TSN Ethernet gateway, top level
// ============================================================================

module spey_gw #(
  parameter int STREAM_COUNT = 32
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AXI4-Lite control
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // SpaceFibre lane
  input  logic        lane_rst_n,
  input  logic        lane_rx_clk,
  input  logic [15:0] lane_rx_data,
  input  logic [1:0]  lane_rx_k,
  input  logic        lane_tx_clk,
  output logic        lane_tx_fwd_clk,
  output logic [15:0] lane_tx_data,
  output logic [1:0]  lane_tx_k,

  // RMII ports A and B
  input  logic        rmii_clk,
  input  logic        rmii_rst_n,
  input  logic [1:0]  rmii_a_rxd,
  input  logic        rmii_a_crs_dv,
  input  logic        rmii_a_rx_er,
  output logic [1:0]  rmii_a_txd,
  output logic        rmii_a_tx_en,
  input  logic [1:0]  rmii_b_rxd,
  input  logic        rmii_b_crs_dv,
  input  logic        rmii_b_rx_er,
  output logic [1:0]  rmii_b_txd,
  output logic        rmii_b_tx_en,

  // Test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core;
  logic clk_ctrl;
  logic clk_lane_tx;
  logic clk_lane_rx;
  logic clk_rmii;
  logic rst_core_occ_n;
  logic rst_lane_occ_n;

  spey_occ u_occ_core (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_core_occ_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_core)
  );

  spey_occ u_occ_lane (
    .func_clk  (lane_tx_clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_lane_occ_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_lane_tx)
  );

  // Receive flops run on the transmit clock in capture
  spey_clock_mux u_lane_rx_clock_mux (
    .clk0    (lane_rx_clk),
    .clk1    (clk_lane_tx),
    .select  (test_mode),
    .clk_out (clk_lane_rx)
  );

  spey_clock_mux u_ctrl_clock_mux (
    .clk0    (ctrl_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_ctrl)
  );

  spey_clock_mux u_rmii_clock_mux (
    .clk0    (rmii_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_rmii)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_n;
  logic rst_ctrl_n;
  logic rst_lane_tx_n;
  logic rst_lane_rx_n;
  logic rst_rmii_n;
  logic core_down_lane_tx_n;
  logic core_down_lane_rx_n;
  logic lane_down_core_n;
  logic rmii_down_core_n;
  logic core_down_rmii_n;
  logic core_down_ctrl_n;
  logic lane_up_core;
  logic rmii_up_core;
  logic lane_half_core_n;
  logic rmii_half_core_n;
  logic rmii_up_rmii;
  logic rmii_half_rmii_n;
  logic core_up_ctrl;
  logic ctrl_up_ctrl;
  logic slave_rst_n;

  // The controllers' sequencers take their reset from the raw clocks, so these two synchronizers
  // sit on core_clk and lane_tx_clk ahead of the controllers
  spey_reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_occ_n)
  );

  spey_reset_sync u_rst_lane_occ (
    .clk       (lane_tx_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_lane_occ_n)
  );

  spey_reset_sync u_rst_core_clk (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  spey_reset_sync u_rst_ctrl (
    .clk       (clk_ctrl),
    .rst_n_in  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ctrl_n)
  );

  spey_reset_sync u_rst_lane_tx (
    .clk       (clk_lane_tx),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_lane_tx_n)
  );

  spey_reset_sync u_rst_lane_rx (
    .clk       (clk_lane_rx),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_lane_rx_n)
  );

  spey_reset_sync u_rst_rmii (
    .clk       (clk_rmii),
    .rst_n_in  (rmii_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_rmii_n)
  );

  spey_reset_sync u_core_down_lane_tx (
    .clk       (clk_lane_tx),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_down_lane_tx_n)
  );

  spey_reset_sync u_core_down_lane_rx (
    .clk       (clk_lane_rx),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_down_lane_rx_n)
  );

  spey_reset_sync u_lane_down_core (
    .clk       (clk_core),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_down_core_n)
  );

  spey_reset_sync u_rmii_down_core (
    .clk       (clk_core),
    .rst_n_in  (rmii_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rmii_down_core_n)
  );

  spey_reset_sync u_core_down_rmii (
    .clk       (clk_rmii),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_down_rmii_n)
  );

  spey_reset_sync u_core_down_ctrl (
    .clk       (clk_ctrl),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_down_ctrl_n)
  );

  // Sampled reset levels
  // Each one-stage synchronizer samples a synchronized reset that clears at
  // once, so its level falls at the first or second edge of its clock after
  // that reset asserts. On core_clk that is no later than a Gray pointer that
  // the far reset clears reaches the core through its two stages. The core
  // halves of the lane and RMII crossings clear from the far levels, and the
  // logic that the far reset leaves running reads them; the RMII transmitters
  // clear from the RMII level on rmii_clk, and the AXI slave's handshake flops
  // from the ctrl level on ctrl_clk. So each changes only on its own clock's
  // edges.
  spey_sync #(.STAGES(1)) u_lane_up_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (lane_down_core_n),
    .q     (lane_up_core)
  );

  spey_sync #(.STAGES(1)) u_rmii_up_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rmii_down_core_n),
    .q     (rmii_up_core)
  );

  assign lane_half_core_n = test_mode ? lane_down_core_n : lane_up_core;
  assign rmii_half_core_n = test_mode ? rmii_down_core_n : rmii_up_core;

  // The core reset clears the RMII level at once, as it clears the RMII
  // transmitters themselves
  spey_sync #(.STAGES(1)) u_rmii_up_rmii (
    .clk   (clk_rmii),
    .rst_n (core_down_rmii_n),
    .d     (rst_rmii_n),
    .q     (rmii_up_rmii)
  );

  assign rmii_half_rmii_n = test_mode ? rst_rmii_n : rmii_up_rmii;

  // ctrl_clk runs while the ctrl reset is held, so the ctrl level needs no reset
  spey_sync #(.STAGES(1)) u_ctrl_up_ctrl (
    .clk   (clk_ctrl),
    .rst_n (1'b1),
    .d     (rst_ctrl_n),
    .q     (ctrl_up_ctrl)
  );

  assign slave_rst_n = test_mode ? rst_ctrl_n : ctrl_up_ctrl;

  spey_sync u_core_up_ctrl (
    .clk   (clk_ctrl),
    .rst_n (slave_rst_n),
    .d     (core_down_ctrl_n),
    .q     (core_up_ctrl)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================

  localparam int WINDOW_LANE     = 1;
  localparam int WINDOW_CONV     = 2;
  localparam int WINDOW_TSX      = 3;
  localparam int WINDOW_FRER     = 4;
  localparam int WINDOW_EGRESS_A = 5;
  localparam int WINDOW_EGRESS_B = 6;
  localparam int WINDOW_RMII_A   = 7;
  localparam int WINDOW_RMII_B   = 8;
  localparam int WINDOW_TXQ      = 9;

  logic [9:0]       reg_sel;
  logic             reg_write;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [9:0]       reg_ready;
  logic [9:0][31:0] reg_rdata;
  logic [9:0]       reg_error;
  logic             link_up_core;
  logic             conv_frame_lost;
  logic             txq_frame_lost;
  logic             egress_a_frame_lost;
  logic             egress_b_frame_lost;
  logic             frame_lost;

  assign reg_ready[0] = 1'b0;
  assign reg_rdata[0] = '0;
  assign reg_error[0] = 1'b0;
  assign frame_lost   = conv_frame_lost | txq_frame_lost | egress_a_frame_lost | egress_b_frame_lost;

  spey_regs u_regs (
    .clk_ctrl         (clk_ctrl),
    .rst_ctrl_n       (rst_ctrl_n),
    .slave_rst_n      (slave_rst_n),
    .core_down_ctrl_n (core_down_ctrl_n),
    .core_up_ctrl     (core_up_ctrl),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .reg_sel          (reg_sel),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .link_up          (link_up_core),
    .frame_lost       (frame_lost)
  );

  // ==========================================================================
  // Time bases and translators
  // ==========================================================================

  logic [63:0] tsn_time;
  logic [63:0] lane_time;
  logic        l2t_a_valid;
  logic [63:0] l2t_a_time;
  logic        l2t_a_result_valid;
  logic [63:0] l2t_a_result;
  logic        l2t_b_valid;
  logic [63:0] l2t_b_time;
  logic        l2t_b_result_valid;
  logic [63:0] l2t_b_result;
  logic        t2l_a_valid;
  logic [63:0] t2l_a_time;
  logic        t2l_a_result_valid;
  logic [63:0] t2l_a_result;
  logic        t2l_b_valid;
  logic [63:0] t2l_b_time;
  logic        t2l_b_result_valid;
  logic [63:0] t2l_b_result;

  spey_tsx u_tsx (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .tsn_time           (tsn_time),
    .lane_time          (lane_time),
    .l2t_a_valid        (l2t_a_valid),
    .l2t_a_time         (l2t_a_time),
    .l2t_a_result_valid (l2t_a_result_valid),
    .l2t_a_result       (l2t_a_result),
    .l2t_b_valid        (l2t_b_valid),
    .l2t_b_time         (l2t_b_time),
    .l2t_b_result_valid (l2t_b_result_valid),
    .l2t_b_result       (l2t_b_result),
    .t2l_a_valid        (t2l_a_valid),
    .t2l_a_time         (t2l_a_time),
    .t2l_a_result_valid (t2l_a_result_valid),
    .t2l_a_result       (t2l_a_result),
    .t2l_b_valid        (t2l_b_valid),
    .t2l_b_time         (t2l_b_time),
    .t2l_b_result_valid (t2l_b_result_valid),
    .t2l_b_result       (t2l_b_result),
    .reg_sel            (reg_sel[WINDOW_TSX]),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready[WINDOW_TSX]),
    .reg_rdata          (reg_rdata[WINDOW_TSX]),
    .reg_error          (reg_error[WINDOW_TSX])
  );

  // ==========================================================================
  // Lane data-link layer and lane-bound queue
  // ==========================================================================

  logic        lane_word_valid;
  logic [2:0]  lane_word_kind;
  logic [2:0]  lane_word_vc;
  logic [31:0] lane_word_data;
  logic        token_valid;
  logic [2:0]  token_vc;
  logic        token_ready;
  logic        link_up_tx;
  logic        page_valid;
  logic [2:0]  page_vc;
  logic [2:0]  page_number;
  logic [6:0]  page_words;
  logic [1:0]  page_end;
  logic [1:0]  page_last_bytes;
  logic        page_take;
  logic [7:0]  vc_credit;
  logic        page_read;
  logic [8:0]  page_read_addr;
  logic [31:0] page_read_data;
  logic        page_done;
  logic [2:0]  page_done_number;

  spey_lane u_lane (
    .clk_core            (clk_core),
    .clk_lane_tx         (clk_lane_tx),
    .clk_lane_rx         (clk_lane_rx),
    .rst_core_n          (rst_core_n),
    .lane_up_core_n      (lane_half_core_n),
    .rst_lane_tx_n       (rst_lane_tx_n),
    .core_down_lane_tx_n (core_down_lane_tx_n),
    .rst_lane_rx_n       (rst_lane_rx_n),
    .core_down_lane_rx_n (core_down_lane_rx_n),
    .lane_rx_data        (lane_rx_data),
    .lane_rx_k           (lane_rx_k),
    .lane_tx_data        (lane_tx_data),
    .lane_tx_k           (lane_tx_k),
    .lane_tx_fwd_clk     (lane_tx_fwd_clk),
    .lane_word_valid     (lane_word_valid),
    .lane_word_kind      (lane_word_kind),
    .lane_word_vc        (lane_word_vc),
    .lane_word_data      (lane_word_data),
    .token_valid         (token_valid),
    .token_vc            (token_vc),
    .token_ready         (token_ready),
    .link_up_core        (link_up_core),
    .link_up_tx          (link_up_tx),
    .reg_sel             (reg_sel[WINDOW_LANE]),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ready           (reg_ready[WINDOW_LANE]),
    .reg_rdata           (reg_rdata[WINDOW_LANE]),
    .reg_error           (reg_error[WINDOW_LANE]),
    .page_valid          (page_valid),
    .page_vc             (page_vc),
    .page_number         (page_number),
    .page_words          (page_words),
    .page_end            (page_end),
    .page_last_bytes     (page_last_bytes),
    .page_take           (page_take),
    .vc_credit           (vc_credit),
    .page_read           (page_read),
    .page_read_addr      (page_read_addr),
    .page_read_data      (page_read_data),
    .page_done           (page_done),
    .page_done_number    (page_done_number)
  );

  logic        txq_cmd_valid_a;
  logic [2:0]  txq_cmd_a;
  logic [2:0]  txq_cmd_vc_a;
  logic        txq_cmd_standby_a;
  logic [31:0] txq_cmd_data_a;
  logic        txq_open_ok_a;
  logic        txq_lost_a;
  logic        txq_cmd_valid_b;
  logic [2:0]  txq_cmd_b;
  logic [2:0]  txq_cmd_vc_b;
  logic        txq_cmd_standby_b;
  logic [31:0] txq_cmd_data_b;
  logic        txq_open_ok_b;
  logic        txq_lost_b;

  spey_lane_txq u_lane_txq (
    .clk_core            (clk_core),
    .clk_lane_tx         (clk_lane_tx),
    .rst_core_n          (rst_core_n),
    .lane_up_core_n      (lane_half_core_n),
    .rst_lane_tx_n       (rst_lane_tx_n),
    .core_down_lane_tx_n (core_down_lane_tx_n),
    .link_up_tx          (link_up_tx),
    .txq_cmd_valid_a     (txq_cmd_valid_a),
    .txq_cmd_a           (txq_cmd_a),
    .txq_cmd_vc_a        (txq_cmd_vc_a),
    .txq_cmd_standby_a   (txq_cmd_standby_a),
    .txq_cmd_data_a      (txq_cmd_data_a),
    .txq_open_ok_a       (txq_open_ok_a),
    .txq_lost_a          (txq_lost_a),
    .txq_cmd_valid_b     (txq_cmd_valid_b),
    .txq_cmd_b           (txq_cmd_b),
    .txq_cmd_vc_b        (txq_cmd_vc_b),
    .txq_cmd_standby_b   (txq_cmd_standby_b),
    .txq_cmd_data_b      (txq_cmd_data_b),
    .txq_open_ok_b       (txq_open_ok_b),
    .txq_lost_b          (txq_lost_b),
    .reg_sel             (reg_sel[WINDOW_TXQ]),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ready           (reg_ready[WINDOW_TXQ]),
    .reg_rdata           (reg_rdata[WINDOW_TXQ]),
    .reg_error           (reg_error[WINDOW_TXQ]),
    .frame_lost          (txq_frame_lost),
    .page_valid          (page_valid),
    .page_vc             (page_vc),
    .page_number         (page_number),
    .page_words          (page_words),
    .page_end            (page_end),
    .page_last_bytes     (page_last_bytes),
    .page_take           (page_take),
    .vc_credit           (vc_credit),
    .page_read           (page_read),
    .page_read_addr      (page_read_addr),
    .page_read_data      (page_read_data),
    .page_done           (page_done),
    .page_done_number    (page_done_number)
  );

  // ==========================================================================
  // Replication and elimination
  // ==========================================================================

  logic        tag_valid_a;
  logic [47:0] tag_da_a;
  logic [11:0] tag_vid_a;
  logic [15:0] tag_seq_a;
  logic [63:0] tag_time_a;
  logic        decision_valid_a;
  logic [1:0]  decision_a;
  logic [5:0]  decision_handle_a;
  logic [2:0]  decision_vc_a;
  logic        fcs_valid_a;
  logic        fcs_good_a;
  logic        promote_a;
  logic        drop_a;
  logic        standby_lost_a;
  logic        tag_valid_b;
  logic [47:0] tag_da_b;
  logic [11:0] tag_vid_b;
  logic [15:0] tag_seq_b;
  logic [63:0] tag_time_b;
  logic        decision_valid_b;
  logic [1:0]  decision_b;
  logic [5:0]  decision_handle_b;
  logic [2:0]  decision_vc_b;
  logic        fcs_valid_b;
  logic        fcs_good_b;
  logic        promote_b;
  logic        drop_b;
  logic        standby_lost_b;
  logic        seqgen_valid;
  logic [2:0]  seqgen_vc;
  logic [15:0] seqgen_seq;

  spey_frer #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_frer (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .tsn_time          (tsn_time),
    .tag_valid_a       (tag_valid_a),
    .tag_da_a          (tag_da_a),
    .tag_vid_a         (tag_vid_a),
    .tag_seq_a         (tag_seq_a),
    .tag_time_a        (tag_time_a),
    .decision_valid_a  (decision_valid_a),
    .decision_a        (decision_a),
    .decision_handle_a (decision_handle_a),
    .decision_vc_a     (decision_vc_a),
    .fcs_valid_a       (fcs_valid_a),
    .fcs_good_a        (fcs_good_a),
    .promote_a         (promote_a),
    .drop_a            (drop_a),
    .standby_lost_a    (standby_lost_a),
    .tag_valid_b       (tag_valid_b),
    .tag_da_b          (tag_da_b),
    .tag_vid_b         (tag_vid_b),
    .tag_seq_b         (tag_seq_b),
    .tag_time_b        (tag_time_b),
    .decision_valid_b  (decision_valid_b),
    .decision_b        (decision_b),
    .decision_handle_b (decision_handle_b),
    .decision_vc_b     (decision_vc_b),
    .fcs_valid_b       (fcs_valid_b),
    .fcs_good_b        (fcs_good_b),
    .promote_b         (promote_b),
    .drop_b            (drop_b),
    .standby_lost_b    (standby_lost_b),
    .seqgen_valid      (seqgen_valid),
    .seqgen_vc         (seqgen_vc),
    .seqgen_seq        (seqgen_seq),
    .reg_sel           (reg_sel[WINDOW_FRER]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (reg_ready[WINDOW_FRER]),
    .reg_rdata         (reg_rdata[WINDOW_FRER]),
    .reg_error         (reg_error[WINDOW_FRER])
  );

  // ==========================================================================
  // Egress ports
  // ==========================================================================

  logic             wop_valid;
  logic [2:0]       wop;
  logic [2:0]       wop_vc;
  logic [31:0]      wop_data;
  logic [15:0]      wop_seq;
  logic             wop_packet_end;
  logic [7:0][2:0]  cfg_vc_pcp;
  logic [6:0]       free_blocks;
  logic             buffer_write;
  logic [8:0]       buffer_address;
  logic [63:0]      buffer_wdata;
  logic [63:0]      buffer_wmask;
  logic             queue_valid;
  logic [2:0]       queue_class;
  logic [5:0]       queue_head;
  logic [10:0]      queue_bytes;
  logic [5:0]       link_address_a;
  logic [5:0]       link_a;
  logic [5:0]       link_address_b;
  logic [5:0]       link_b;
  logic             finish_valid_a;
  logic [2:0]       finish_class_a;
  logic [5:0]       finish_first_a;
  logic [5:0]       finish_last_a;
  logic [4:0]       finish_blocks_a;
  logic             finish_ready_a;
  logic             finish_valid_b;
  logic [2:0]       finish_class_b;
  logic [5:0]       finish_first_b;
  logic [5:0]       finish_last_b;
  logic [4:0]       finish_blocks_b;
  logic             finish_ready_b;
  logic             finish_class_empty;
  logic             frame_valid_a;
  logic [63:0]      frame_data_a;
  logic             frame_first_a;
  logic             frame_last_a;
  logic             frame_ready_a;
  logic             frame_valid_b;
  logic [63:0]      frame_data_b;
  logic             frame_first_b;
  logic             frame_last_b;
  logic             frame_ready_b;

  spey_egress_space u_egress_space (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .wop_valid          (wop_valid),
    .wop                (wop),
    .wop_vc             (wop_vc),
    .wop_data           (wop_data),
    .wop_seq            (wop_seq),
    .wop_packet_end     (wop_packet_end),
    .cfg_vc_pcp         (cfg_vc_pcp),
    .free_blocks        (free_blocks),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_wdata       (buffer_wdata),
    .buffer_wmask       (buffer_wmask),
    .queue_valid        (queue_valid),
    .queue_class        (queue_class),
    .queue_head         (queue_head),
    .queue_bytes        (queue_bytes),
    .link_address_a     (link_address_a),
    .link_a             (link_a),
    .link_address_b     (link_address_b),
    .link_b             (link_b),
    .finish_valid_a     (finish_valid_a),
    .finish_class_a     (finish_class_a),
    .finish_first_a     (finish_first_a),
    .finish_last_a      (finish_last_a),
    .finish_blocks_a    (finish_blocks_a),
    .finish_ready_a     (finish_ready_a),
    .finish_valid_b     (finish_valid_b),
    .finish_class_b     (finish_class_b),
    .finish_first_b     (finish_first_b),
    .finish_last_b      (finish_last_b),
    .finish_blocks_b    (finish_blocks_b),
    .finish_ready_b     (finish_ready_b),
    .finish_class_empty (finish_class_empty)
  );

  spey_egress u_egress_a (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .tsn_time           (tsn_time),
    .mac_up             (rmii_up_core),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_wdata       (buffer_wdata),
    .buffer_wmask       (buffer_wmask),
    .queue_valid        (queue_valid),
    .queue_class        (queue_class),
    .queue_head         (queue_head),
    .queue_bytes        (queue_bytes),
    .link_address       (link_address_a),
    .link               (link_a),
    .finish_valid       (finish_valid_a),
    .finish_class       (finish_class_a),
    .finish_first       (finish_first_a),
    .finish_last        (finish_last_a),
    .finish_blocks      (finish_blocks_a),
    .finish_ready       (finish_ready_a),
    .finish_class_empty (finish_class_empty),
    .frame_valid        (frame_valid_a),
    .frame_data         (frame_data_a),
    .frame_first        (frame_first_a),
    .frame_last         (frame_last_a),
    .frame_ready        (frame_ready_a),
    .reg_sel            (reg_sel[WINDOW_EGRESS_A]),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready[WINDOW_EGRESS_A]),
    .reg_rdata          (reg_rdata[WINDOW_EGRESS_A]),
    .reg_error          (reg_error[WINDOW_EGRESS_A]),
    .frame_lost         (egress_a_frame_lost)
  );

  spey_egress u_egress_b (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .tsn_time           (tsn_time),
    .mac_up             (rmii_up_core),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_wdata       (buffer_wdata),
    .buffer_wmask       (buffer_wmask),
    .queue_valid        (queue_valid),
    .queue_class        (queue_class),
    .queue_head         (queue_head),
    .queue_bytes        (queue_bytes),
    .link_address       (link_address_b),
    .link               (link_b),
    .finish_valid       (finish_valid_b),
    .finish_class       (finish_class_b),
    .finish_first       (finish_first_b),
    .finish_last        (finish_last_b),
    .finish_blocks      (finish_blocks_b),
    .finish_ready       (finish_ready_b),
    .finish_class_empty (finish_class_empty),
    .frame_valid        (frame_valid_b),
    .frame_data         (frame_data_b),
    .frame_first        (frame_first_b),
    .frame_last         (frame_last_b),
    .frame_ready        (frame_ready_b),
    .reg_sel            (reg_sel[WINDOW_EGRESS_B]),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready[WINDOW_EGRESS_B]),
    .reg_rdata          (reg_rdata[WINDOW_EGRESS_B]),
    .reg_error          (reg_error[WINDOW_EGRESS_B]),
    .frame_lost         (egress_b_frame_lost)
  );

  // ==========================================================================
  // RMII MACs
  // ==========================================================================

  logic        mac_rx_valid_a;
  logic [7:0]  mac_rx_data_a;
  logic        mac_rx_first_a;
  logic        mac_rx_end_a;
  logic        mac_rx_good_a;
  logic [63:0] mac_rx_time_a;
  logic        mac_tx_valid_a;
  logic [7:0]  mac_tx_data_a;
  logic        mac_tx_last_a;
  logic        mac_tx_ready_a;
  logic        mac_tx_idle_a;
  logic        mac_rx_valid_b;
  logic [7:0]  mac_rx_data_b;
  logic        mac_rx_first_b;
  logic        mac_rx_end_b;
  logic        mac_rx_good_b;
  logic [63:0] mac_rx_time_b;
  logic        mac_tx_valid_b;
  logic [7:0]  mac_tx_data_b;
  logic        mac_tx_last_b;
  logic        mac_tx_ready_b;
  logic        mac_tx_idle_b;

  spey_rmii_mac u_rmii_a (
    .clk_rmii         (clk_rmii),
    .clk_core         (clk_core),
    .rst_rmii_n       (rst_rmii_n),
    .core_down_rmii_n (core_down_rmii_n),
    .rmii_up_rmii_n   (rmii_half_rmii_n),
    .rst_core_n       (rst_core_n),
    .rmii_up_core_n   (rmii_half_core_n),
    .rmii_rxd         (rmii_a_rxd),
    .rmii_crs_dv      (rmii_a_crs_dv),
    .rmii_rx_er       (rmii_a_rx_er),
    .rmii_txd         (rmii_a_txd),
    .rmii_tx_en       (rmii_a_tx_en),
    .mac_rx_valid     (mac_rx_valid_a),
    .mac_rx_data      (mac_rx_data_a),
    .mac_rx_first     (mac_rx_first_a),
    .mac_rx_end       (mac_rx_end_a),
    .mac_rx_good      (mac_rx_good_a),
    .mac_rx_time      (mac_rx_time_a),
    .tsn_time         (tsn_time),
    .mac_tx_valid     (mac_tx_valid_a),
    .mac_tx_data      (mac_tx_data_a),
    .mac_tx_last      (mac_tx_last_a),
    .mac_tx_ready     (mac_tx_ready_a),
    .mac_tx_idle      (mac_tx_idle_a),
    .reg_sel          (reg_sel[WINDOW_RMII_A]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready[WINDOW_RMII_A]),
    .reg_rdata        (reg_rdata[WINDOW_RMII_A]),
    .reg_error        (reg_error[WINDOW_RMII_A])
  );

  spey_rmii_mac u_rmii_b (
    .clk_rmii         (clk_rmii),
    .clk_core         (clk_core),
    .rst_rmii_n       (rst_rmii_n),
    .core_down_rmii_n (core_down_rmii_n),
    .rmii_up_rmii_n   (rmii_half_rmii_n),
    .rst_core_n       (rst_core_n),
    .rmii_up_core_n   (rmii_half_core_n),
    .rmii_rxd         (rmii_b_rxd),
    .rmii_crs_dv      (rmii_b_crs_dv),
    .rmii_rx_er       (rmii_b_rx_er),
    .rmii_txd         (rmii_b_txd),
    .rmii_tx_en       (rmii_b_tx_en),
    .mac_rx_valid     (mac_rx_valid_b),
    .mac_rx_data      (mac_rx_data_b),
    .mac_rx_first     (mac_rx_first_b),
    .mac_rx_end       (mac_rx_end_b),
    .mac_rx_good      (mac_rx_good_b),
    .mac_rx_time      (mac_rx_time_b),
    .tsn_time         (tsn_time),
    .mac_tx_valid     (mac_tx_valid_b),
    .mac_tx_data      (mac_tx_data_b),
    .mac_tx_last      (mac_tx_last_b),
    .mac_tx_ready     (mac_tx_ready_b),
    .mac_tx_idle      (mac_tx_idle_b),
    .reg_sel          (reg_sel[WINDOW_RMII_B]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready[WINDOW_RMII_B]),
    .reg_rdata        (reg_rdata[WINDOW_RMII_B]),
    .reg_error        (reg_error[WINDOW_RMII_B])
  );

  // ==========================================================================
  // Frame converter
  // ==========================================================================

  spey_conv u_conv (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .lane_down_core_n   (lane_up_core),
    .rmii_down_core_n   (rmii_up_core),
    .lane_word_valid    (lane_word_valid),
    .lane_word_kind     (lane_word_kind),
    .lane_word_vc       (lane_word_vc),
    .lane_word_data     (lane_word_data),
    .token_valid        (token_valid),
    .token_vc           (token_vc),
    .token_ready        (token_ready),
    .wop_valid          (wop_valid),
    .wop                (wop),
    .wop_vc             (wop_vc),
    .wop_data           (wop_data),
    .wop_seq            (wop_seq),
    .wop_packet_end     (wop_packet_end),
    .cfg_vc_pcp         (cfg_vc_pcp),
    .free_blocks_a      (free_blocks),
    .free_blocks_b      (free_blocks),
    .frame_valid_a      (frame_valid_a),
    .frame_data_a       (frame_data_a),
    .frame_first_a      (frame_first_a),
    .frame_last_a       (frame_last_a),
    .frame_ready_a      (frame_ready_a),
    .frame_valid_b      (frame_valid_b),
    .frame_data_b       (frame_data_b),
    .frame_first_b      (frame_first_b),
    .frame_last_b       (frame_last_b),
    .frame_ready_b      (frame_ready_b),
    .mac_tx_valid_a     (mac_tx_valid_a),
    .mac_tx_data_a      (mac_tx_data_a),
    .mac_tx_last_a      (mac_tx_last_a),
    .mac_tx_ready_a     (mac_tx_ready_a),
    .mac_tx_valid_b     (mac_tx_valid_b),
    .mac_tx_data_b      (mac_tx_data_b),
    .mac_tx_last_b      (mac_tx_last_b),
    .mac_tx_ready_b     (mac_tx_ready_b),
    .mac_rx_valid_a     (mac_rx_valid_a),
    .mac_rx_data_a      (mac_rx_data_a),
    .mac_rx_first_a     (mac_rx_first_a),
    .mac_rx_end_a       (mac_rx_end_a),
    .mac_rx_good_a      (mac_rx_good_a),
    .mac_rx_time_a      (mac_rx_time_a),
    .mac_rx_valid_b     (mac_rx_valid_b),
    .mac_rx_data_b      (mac_rx_data_b),
    .mac_rx_first_b     (mac_rx_first_b),
    .mac_rx_end_b       (mac_rx_end_b),
    .mac_rx_good_b      (mac_rx_good_b),
    .mac_rx_time_b      (mac_rx_time_b),
    .tag_valid_a        (tag_valid_a),
    .tag_da_a           (tag_da_a),
    .tag_vid_a          (tag_vid_a),
    .tag_seq_a          (tag_seq_a),
    .tag_time_a         (tag_time_a),
    .decision_valid_a   (decision_valid_a),
    .decision_a         (decision_a),
    .decision_handle_a  (decision_handle_a),
    .decision_vc_a      (decision_vc_a),
    .fcs_valid_a        (fcs_valid_a),
    .fcs_good_a         (fcs_good_a),
    .promote_a          (promote_a),
    .drop_a             (drop_a),
    .standby_lost_a     (standby_lost_a),
    .tag_valid_b        (tag_valid_b),
    .tag_da_b           (tag_da_b),
    .tag_vid_b          (tag_vid_b),
    .tag_seq_b          (tag_seq_b),
    .tag_time_b         (tag_time_b),
    .decision_valid_b   (decision_valid_b),
    .decision_b         (decision_b),
    .decision_handle_b  (decision_handle_b),
    .decision_vc_b      (decision_vc_b),
    .fcs_valid_b        (fcs_valid_b),
    .fcs_good_b         (fcs_good_b),
    .promote_b          (promote_b),
    .drop_b             (drop_b),
    .standby_lost_b     (standby_lost_b),
    .seqgen_valid       (seqgen_valid),
    .seqgen_vc          (seqgen_vc),
    .seqgen_seq         (seqgen_seq),
    .txq_cmd_valid_a    (txq_cmd_valid_a),
    .txq_cmd_a          (txq_cmd_a),
    .txq_cmd_vc_a       (txq_cmd_vc_a),
    .txq_cmd_standby_a  (txq_cmd_standby_a),
    .txq_cmd_data_a     (txq_cmd_data_a),
    .txq_open_ok_a      (txq_open_ok_a),
    .txq_lost_a         (txq_lost_a),
    .txq_cmd_valid_b    (txq_cmd_valid_b),
    .txq_cmd_b          (txq_cmd_b),
    .txq_cmd_vc_b       (txq_cmd_vc_b),
    .txq_cmd_standby_b  (txq_cmd_standby_b),
    .txq_cmd_data_b     (txq_cmd_data_b),
    .txq_open_ok_b      (txq_open_ok_b),
    .txq_lost_b         (txq_lost_b),
    .l2t_a_valid        (l2t_a_valid),
    .l2t_a_time         (l2t_a_time),
    .l2t_a_result_valid (l2t_a_result_valid),
    .l2t_a_result       (l2t_a_result),
    .l2t_b_valid        (l2t_b_valid),
    .l2t_b_time         (l2t_b_time),
    .l2t_b_result_valid (l2t_b_result_valid),
    .l2t_b_result       (l2t_b_result),
    .t2l_a_valid        (t2l_a_valid),
    .t2l_a_time         (t2l_a_time),
    .t2l_a_result_valid (t2l_a_result_valid),
    .t2l_a_result       (t2l_a_result),
    .t2l_b_valid        (t2l_b_valid),
    .t2l_b_time         (t2l_b_time),
    .t2l_b_result_valid (t2l_b_result_valid),
    .t2l_b_result       (t2l_b_result),
    .reg_sel            (reg_sel[WINDOW_CONV]),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready[WINDOW_CONV]),
    .reg_rdata          (reg_rdata[WINDOW_CONV]),
    .reg_error          (reg_error[WINDOW_CONV]),
    .frame_lost         (conv_frame_lost)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis; these ports are rewired then
  assign scan_out = '0;

endmodule
