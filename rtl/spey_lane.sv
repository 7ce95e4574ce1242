// ============================================================================
// spey_lane.sv  Lane data-link layer with retry buffer
// ============================================================================

module spey_lane (
  input  logic        clk_core,
  input  logic        clk_lane_tx,
  input  logic        clk_lane_rx,

  input  logic        rst_core_n,
  input  logic        lane_up_core_n,
  input  logic        rst_lane_tx_n,
  input  logic        core_down_lane_tx_n,
  input  logic        rst_lane_rx_n,
  input  logic        core_down_lane_rx_n,

  input  logic [15:0] lane_rx_data,
  input  logic [1:0]  lane_rx_k,
  output logic [15:0] lane_tx_data,
  output logic [1:0]  lane_tx_k,
  output logic        lane_tx_fwd_clk,

  output logic        lane_word_valid,
  output logic [2:0]  lane_word_kind,
  output logic [2:0]  lane_word_vc,
  output logic [31:0] lane_word_data,
  input  logic        token_valid,
  input  logic [2:0]  token_vc,
  output logic        token_ready,
  output logic        link_up_core,
  output logic        link_up_tx,

  input  logic        reg_sel,
  // Every register is read only, so writes are answered and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        page_valid,
  input  logic [2:0]  page_vc,
  input  logic [2:0]  page_number,
  input  logic [6:0]  page_words,
  input  logic [1:0]  page_end,
  input  logic [1:0]  page_last_bytes,
  output logic        page_take,
  output logic [7:0]  vc_credit,
  output logic        page_read,
  output logic [8:0]  page_read_addr,
  input  logic [31:0] page_read_data,
  output logic        page_done,
  output logic [2:0]  page_done_number
);

  localparam logic [2:0] KIND_REWIND = 3'd4;
  localparam logic [2:0] KIND_COMMIT = 3'd3;
  localparam logic [2:0] KIND_ERROR  = 3'd6;

  // --------------------------------------------------------------------------
  // Clock and resets
  // --------------------------------------------------------------------------

  logic tx_rst_n;
  logic core_lane_rst_n;

  // Also read by the FIFO overflow assertions below
  /* verilator lint_off SYNCASYNCNET */
  logic rx_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  assign lane_tx_fwd_clk = clk_lane_tx;

  // Either side's reset restarts the lane, so the far end re-initializes too
  assign tx_rst_n        = rst_lane_tx_n & core_down_lane_tx_n;
  assign rx_rst_n        = rst_lane_rx_n & core_down_lane_rx_n;
  assign core_lane_rst_n = rst_core_n & lane_up_core_n;

  // --------------------------------------------------------------------------
  // Receiver
  // --------------------------------------------------------------------------

  logic        link_up_rx;
  logic        rx_word_valid;
  logic [37:0] rx_word_data;
  logic        rx_event_valid;
  logic [13:0] rx_event_data;
  logic [2:0]  line_rx;
  logic [2:0]  line_tx;

  spey_sync u_link_up_rx_sync (
    .clk   (clk_lane_rx),
    .rst_n (rx_rst_n),
    .d     (link_up_tx),
    .q     (link_up_rx)
  );

  spey_lane_rx u_rx (
    .clk              (clk_lane_rx),
    .rst_n            (rx_rst_n),
    .lane_rx_data     (lane_rx_data),
    .lane_rx_k        (lane_rx_k),
    .link_up          (link_up_rx),
    .word_valid       (rx_word_valid),
    .word_data        (rx_word_data),
    .event_valid      (rx_event_valid),
    .event_data       (rx_event_data),
    .line_request     (line_rx[0]),
    .line_acknowledge (line_rx[1]),
    .line_other       (line_rx[2])
  );

  // --------------------------------------------------------------------------
  // Receiver to transmitter
  // --------------------------------------------------------------------------

  // Line states are levels that last at least two words, events go through
  // a FIFO that the transmitter empties every cycle.
  logic        event_full;
  logic        tx_event_valid;
  logic [13:0] tx_event_data;

  spey_sync #(.WIDTH(3)) u_line_sync (
    .clk   (clk_lane_tx),
    .rst_n (tx_rst_n),
    .d     (line_rx),
    .q     (line_tx)
  );

  spey_async_fifo #(.WIDTH(14), .DEPTH_LOG2(3)) u_event_fifo (
    .wr_clk   (clk_lane_rx),
    .wr_rst_n (rx_rst_n),
    .wr_valid (rx_event_valid),
    .wr_data  (rx_event_data),
    .wr_full  (event_full),
    .rd_clk   (clk_lane_tx),
    .rd_rst_n (tx_rst_n),
    .rd_valid (tx_event_valid),
    .rd_data  (tx_event_data),
    .rd_ready (1'b1)
  );

  // --------------------------------------------------------------------------
  // Tokens from the core
  // --------------------------------------------------------------------------

  logic       token_full;
  logic       tx_token_valid;
  logic [2:0] tx_token_vc;
  logic       tx_token_ready;

  assign token_ready = ~token_full & link_up_core;

  spey_async_fifo #(.WIDTH(3), .DEPTH_LOG2(2)) u_token_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_lane_rst_n),
    .wr_valid (token_valid & token_ready),
    .wr_data  (token_vc),
    .wr_full  (token_full),
    .rd_clk   (clk_lane_tx),
    .rd_rst_n (tx_rst_n),
    .rd_valid (tx_token_valid),
    .rd_data  (tx_token_vc),
    .rd_ready (tx_token_ready)
  );

  // --------------------------------------------------------------------------
  // Transmitter and retry buffer
  // --------------------------------------------------------------------------

  logic        retry_write;
  logic [8:0]  retry_write_addr;
  logic [31:0] retry_write_data;
  logic        retry_read;
  logic [8:0]  retry_read_addr;
  logic [31:0] retry_read_data;
  logic        replay_pulse;

  spey_lane_tx u_tx (
    .clk              (clk_lane_tx),
    .rst_n            (tx_rst_n),
    .lane_tx_data     (lane_tx_data),
    .lane_tx_k        (lane_tx_k),
    .line_request     (line_tx[0]),
    .line_acknowledge (line_tx[1]),
    .line_other       (line_tx[2]),
    .event_valid      (tx_event_valid),
    .event_data       (tx_event_data),
    .token_valid      (tx_token_valid),
    .token_vc         (tx_token_vc),
    .token_ready      (tx_token_ready),
    .page_valid       (page_valid),
    .page_vc          (page_vc),
    .page_number      (page_number),
    .page_words       (page_words),
    .page_end         (page_end),
    .page_last_bytes  (page_last_bytes),
    .page_take        (page_take),
    .vc_credit        (vc_credit),
    .page_read        (page_read),
    .page_read_addr   (page_read_addr),
    .page_read_data   (page_read_data),
    .page_done        (page_done),
    .page_done_number (page_done_number),
    .retry_write      (retry_write),
    .retry_write_addr (retry_write_addr),
    .retry_write_data (retry_write_data),
    .retry_read       (retry_read),
    .retry_read_addr  (retry_read_addr),
    .retry_read_data  (retry_read_data),
    .link_up          (link_up_tx),
    .replay_pulse     (replay_pulse)
  );

  spey_sram_2p512x32 u_retry_buffer (
    .a_clk   (clk_lane_tx),
    .a_write (retry_write),
    .a_addr  (retry_write_addr),
    .a_wdata (retry_write_data),
    .b_clk   (clk_lane_tx),
    .b_read  (retry_read),
    .b_addr  (retry_read_addr),
    .b_rdata (retry_read_data)
  );

  // --------------------------------------------------------------------------
  // Receiver to core
  // --------------------------------------------------------------------------

  logic        word_full;
  logic        core_word_valid;
  logic [37:0] core_word_data;

  // Four words are ample: the receiver writes at most one word every two lane clocks and the core
  // pops every cycle, so the pointer round trip holds the FIFO under three words
  spey_async_fifo #(.WIDTH(38), .DEPTH_LOG2(2)) u_word_fifo (
    .wr_clk   (clk_lane_rx),
    .wr_rst_n (rx_rst_n),
    .wr_valid (rx_word_valid),
    .wr_data  (rx_word_data),
    .wr_full  (word_full),
    .rd_clk   (clk_core),
    .rd_rst_n (core_lane_rst_n),
    .rd_valid (core_word_valid),
    .rd_data  (core_word_data),
    .rd_ready (1'b1)
  );

  // The core reads faster than the lane writes, so neither FIFO can fill
  assert property (@(posedge clk_lane_rx) disable iff (!rx_rst_n) !(rx_word_valid & word_full));
  assert property (@(posedge clk_lane_rx) disable iff (!rx_rst_n) !(rx_event_valid & event_full));

  // Error entries only feed the counter
  assign lane_word_valid = core_word_valid & (core_word_data[37:35] != KIND_ERROR);
  assign lane_word_kind  = core_word_data[37:35];
  assign lane_word_vc    = core_word_data[34:32];
  assign lane_word_data  = (core_word_data[37:35] == KIND_REWIND) ? 32'd0 : core_word_data[31:0];

  spey_sync u_link_up_core_sync (
    .clk   (clk_core),
    .rst_n (core_lane_rst_n),
    .d     (link_up_tx),
    .q     (link_up_core)
  );

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  logic        replay_core;
  logic [15:0] rx_frames_q;
  logic [15:0] rx_errors_q;
  logic [15:0] tx_replays_q;
  logic        frame_committed;
  logic        frame_error;

  spey_pulse_sync u_replay_sync (
    .src_clk   (clk_lane_tx),
    .src_rst_n (tx_rst_n),
    .src_pulse (replay_pulse),
    .dst_clk   (clk_core),
    .dst_rst_n (core_lane_rst_n),
    .dst_pulse (replay_core)
  );

  assign frame_committed = core_word_valid & (core_word_data[37:35] == KIND_COMMIT);
  assign frame_error     = core_word_valid & ((core_word_data[37:35] == KIND_ERROR) |
                                              ((core_word_data[37:35] == KIND_REWIND) & core_word_data[0]));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_frames_q  <= '0;
      rx_errors_q  <= '0;
      tx_replays_q <= '0;
    end else begin
      if (frame_committed) begin
        rx_frames_q <= rx_frames_q + 16'd1;
      end
      if (frame_error) begin
        rx_errors_q <= rx_errors_q + 16'd1;
      end
      if (replay_core) begin
        tx_replays_q <= tx_replays_q + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------

  // Read data follow the registered offset, so only the offset is kept
  logic [1:0] read_offset;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_ready   <= 1'b0;
      reg_error   <= 1'b0;
      read_offset <= '0;
    end else begin
      reg_ready <= reg_sel;
      if (reg_sel) begin
        read_offset <= reg_addr[3:2];
        reg_error   <= reg_write || reg_addr[11:4] != 8'd0;
      end
    end
  end

  always_comb begin
    case (read_offset)
      2'd0:    reg_rdata = {31'd0, link_up_core};
      2'd1:    reg_rdata = {16'd0, rx_frames_q};
      2'd2:    reg_rdata = {16'd0, rx_errors_q};
      default: reg_rdata = {16'd0, tx_replays_q};
    endcase
  end

endmodule
