// ============================================================================
// spey_lane_txq.sv  Lane-bound queue between core and lane transmitter
// ============================================================================

module spey_lane_txq (
  input  logic        clk_core,
  input  logic        clk_lane_tx,
  input  logic        rst_core_n,
  input  logic        lane_up_core_n,
  input  logic        rst_lane_tx_n,
  input  logic        core_down_lane_tx_n,
  input  logic        link_up_tx,

  // Ethernet-to-lane writer, port a
  input  logic        txq_cmd_valid_a,
  input  logic [2:0]  txq_cmd_a,
  input  logic [2:0]  txq_cmd_vc_a,
  input  logic        txq_cmd_standby_a,
  input  logic [31:0] txq_cmd_data_a,
  output logic        txq_open_ok_a,
  output logic        txq_lost_a,

  // Ethernet-to-lane writer, port b
  input  logic        txq_cmd_valid_b,
  input  logic [2:0]  txq_cmd_b,
  input  logic [2:0]  txq_cmd_vc_b,
  input  logic        txq_cmd_standby_b,
  input  logic [31:0] txq_cmd_data_b,
  output logic        txq_open_ok_b,
  output logic        txq_lost_b,

  // Register bus
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        frame_lost,

  // Lane transmitter
  output logic        page_valid,
  output logic [2:0]  page_vc,
  output logic [2:0]  page_number,
  output logic [6:0]  page_words,
  output logic [1:0]  page_end,
  output logic [1:0]  page_last_bytes,
  input  logic        page_take,
  input  logic [7:0]  vc_credit,
  input  logic        page_read,
  input  logic [8:0]  page_read_addr,
  output logic [31:0] page_read_data,
  input  logic        page_done,
  input  logic [2:0]  page_done_number
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Either side's reset clears both halves of every crossing
  logic core_reset_n;
  logic lane_reset_n;

  assign core_reset_n = rst_core_n & lane_up_core_n;
  assign lane_reset_n = rst_lane_tx_n & core_down_lane_tx_n;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic        desc_valid_core;
  logic [17:0] desc_data_core;
  logic        desc_full_core;
  logic        desc_valid_lane;
  logic [17:0] desc_data_lane;
  logic        desc_ready_lane;

  logic        free_valid_lane;
  logic [2:0]  free_page_lane;
  logic        free_lost_lane;
  logic        free_full_lane;
  logic        free_valid_core;
  logic [2:0]  free_page_core;
  logic        free_lost_core;

  logic [7:0]  credit_core;

  spey_async_fifo #(
    .WIDTH      (18),
    .DEPTH_LOG2 (2)
  ) u_desc_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_reset_n),
    .wr_valid (desc_valid_core),
    .wr_data  (desc_data_core),
    .wr_full  (desc_full_core),
    .rd_clk   (clk_lane_tx),
    .rd_rst_n (lane_reset_n),
    .rd_valid (desc_valid_lane),
    .rd_data  (desc_data_lane),
    .rd_ready (desc_ready_lane)
  );

  // Eight entries hold every page, so a freed page never meets a full FIFO.
  // The top bit marks the end page of a packet cut by a link loss.
  spey_async_fifo #(
    .WIDTH      (4),
    .DEPTH_LOG2 (3)
  ) u_free_fifo (
    .wr_clk   (clk_lane_tx),
    .wr_rst_n (lane_reset_n),
    .wr_valid (free_valid_lane),
    .wr_data  ({free_lost_lane, free_page_lane}),
    .wr_full  (free_full_lane),
    .rd_clk   (clk_core),
    .rd_rst_n (core_reset_n),
    .rd_valid (free_valid_core),
    .rd_data  ({free_lost_core, free_page_core}),
    .rd_ready (1'b1)
  );

  // Credit is a slowly changing level used only for the page limit. A stale
  // value only changes which packet waits, so a plain synchronizer is enough.
  // The credit decode is registered first: taken straight from the counters
  // it can glitch low between two nonzero counts.
  logic [7:0]  credit_lane_q;

  always_ff @(posedge clk_lane_tx or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      credit_lane_q <= '0;
    end else begin
      credit_lane_q <= vc_credit;
    end
  end

  spey_sync #(
    .WIDTH (8)
  ) u_credit_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (credit_lane_q),
    .q     (credit_core)
  );

  // ==========================================================================
  // Lane-bound buffer
  // ==========================================================================

  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [31:0] sram_wdata;

  spey_sram_2p512x32 u_buffer (
    .a_clk   (clk_core),
    .a_write (sram_write),
    .a_addr  (sram_addr),
    .a_wdata (sram_wdata),
    .b_clk   (clk_lane_tx),
    .b_read  (page_read),
    .b_addr  (page_read_addr),
    .b_rdata (page_read_data)
  );

  // ==========================================================================
  // Halves
  // ==========================================================================

  spey_lane_txq_core u_core (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .cmd_valid   ({txq_cmd_valid_b, txq_cmd_valid_a}),
    .cmd         ({txq_cmd_b, txq_cmd_a}),
    .cmd_vc      ({txq_cmd_vc_b, txq_cmd_vc_a}),
    .cmd_standby ({txq_cmd_standby_b, txq_cmd_standby_a}),
    .cmd_data    ({txq_cmd_data_b, txq_cmd_data_a}),
    .open_ok     ({txq_open_ok_b, txq_open_ok_a}),
    .lost        ({txq_lost_b, txq_lost_a}),
    .credit      (credit_core),
    .sram_write  (sram_write),
    .sram_addr   (sram_addr),
    .sram_wdata  (sram_wdata),
    .desc_valid  (desc_valid_core),
    .desc_data   (desc_data_core),
    .desc_full   (desc_full_core),
    .free_valid  (free_valid_core),
    .free_page   (free_page_core),
    .free_lost   (free_lost_core),
    .reg_sel     (reg_sel),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_ready   (reg_ready),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .frame_lost  (frame_lost)
  );

  spey_lane_txq_lane u_lane_side (
    .clk              (clk_lane_tx),
    .rst_n            (lane_reset_n),
    .link_up          (link_up_tx),
    .desc_valid       (desc_valid_lane),
    .desc_data        (desc_data_lane),
    .desc_ready       (desc_ready_lane),
    .free_valid       (free_valid_lane),
    .free_page        (free_page_lane),
    .free_lost        (free_lost_lane),
    .free_full        (free_full_lane),
    .page_valid       (page_valid),
    .page_vc          (page_vc),
    .page_number      (page_number),
    .page_words       (page_words),
    .page_end         (page_end),
    .page_last_bytes  (page_last_bytes),
    .page_take        (page_take),
    .vc_credit        (vc_credit),
    .page_done        (page_done),
    .page_done_number (page_done_number)
  );

endmodule
