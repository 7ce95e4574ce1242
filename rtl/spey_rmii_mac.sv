// ============================================================================
// spey_rmii_mac.sv  RMII MAC with SFD timestamps and counters
// ============================================================================

module spey_rmii_mac (
  input  logic        clk_rmii,
  input  logic        clk_core,
  input  logic        rst_rmii_n,
  input  logic        core_down_rmii_n,
  input  logic        rmii_up_rmii_n,
  input  logic        rst_core_n,
  input  logic        rmii_up_core_n,

  input  logic [1:0]  rmii_rxd,
  input  logic        rmii_crs_dv,
  input  logic        rmii_rx_er,
  output logic [1:0]  rmii_txd,
  output logic        rmii_tx_en,

  output logic        mac_rx_valid,
  output logic [7:0]  mac_rx_data,
  output logic        mac_rx_first,
  output logic        mac_rx_end,
  output logic        mac_rx_good,
  output logic [63:0] mac_rx_time,
  input  logic [63:0] tsn_time,

  input  logic        mac_tx_valid,
  input  logic [7:0]  mac_tx_data,
  input  logic        mac_tx_last,
  output logic        mac_tx_ready,
  output logic        mac_tx_idle,

  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  // The stamp is the TSN time as the first byte leaves the output register. The first byte is
  // written into the receive FIFO 4 rmii cycles (80 ns) after the edge that samples the first
  // bit after the SFD, and leaves 2 to 3 core cycles later (20.8 ns on average). The 101 ns
  // mean is removed by the translator, in the TSN-to-lane difference, so that no subtract
  // sits between tsn_time and the parser. Up to one core cycle of crossing jitter remains.
  localparam int          FRAME_COUNT_WIDTH = 24;
  localparam int          ERROR_COUNT_WIDTH = 16;

  logic rmii_reset_n;
  logic tx_reset_n;
  logic core_reset_n;

  // Both halves of every crossing are held in reset while either domain is. The
  // core half clears on the core_clk edge that samples the RMII reset, and the
  // transmitter with the RMII half of its FIFO on the rmii_clk edge that
  // samples it, since the sent-frame toggle that reads the transmitter runs on
  // the core reset alone.
  assign rmii_reset_n = rst_rmii_n & core_down_rmii_n;
  assign tx_reset_n   = rmii_up_rmii_n & core_down_rmii_n;
  assign core_reset_n = rst_core_n & rmii_up_core_n;

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic       rx_entry_valid;
  logic [9:0] rx_entry;
  logic       rx_fifo_full;
  logic       rx_fifo_valid;
  logic [9:0] rx_fifo_data;
  logic       rx_out_valid;
  logic [1:0] rx_out_tag;
  logic [7:0] rx_out_data;

  spey_rmii_rx u_rx (
    .clk         (clk_rmii),
    .rst_n       (rmii_reset_n),
    .rxd         (rmii_rxd),
    .crs_dv      (rmii_crs_dv),
    .rx_er       (rmii_rx_er),
    .entry_valid (rx_entry_valid),
    .entry       (rx_entry)
  );

  // Four entries are enough without back-pressure. Bytes are written at most one per 4 rmii
  // cycles (80 ns), with the end entry at least two cycles behind the last byte, and the core
  // pops each entry as it shows. A written entry is free again in the write domain within
  // 75 ns (two core synchronizer cycles, the pop, two rmii synchronizer cycles), so at most
  // two are ever counted as held.
  spey_async_fifo #(
    .WIDTH      (10),
    .DEPTH_LOG2 (2)
  ) u_rx_fifo (
    .wr_clk   (clk_rmii),
    .wr_rst_n (rmii_reset_n),
    .wr_valid (rx_entry_valid),
    .wr_data  (rx_entry),
    .wr_full  (rx_fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (core_reset_n),
    .rd_valid (rx_fifo_valid),
    .rd_data  (rx_fifo_data),
    .rd_ready (1'b1)
  );

  // Overflow check for the sizing above
  always_ff @(posedge clk_rmii) begin
    assert (!(rx_entry_valid && rx_fifo_full));
  end

  // Output register
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rx_out_valid <= 1'b0;
      rx_out_tag   <= 2'd0;
    end else begin
      rx_out_valid <= rx_fifo_valid;
      if (rx_fifo_valid) begin
        rx_out_tag <= rx_fifo_data[9:8];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rx_fifo_valid) begin
      rx_out_data <= rx_fifo_data[7:0];
    end
  end

  assign mac_rx_valid = rx_out_valid & ~rx_out_tag[1];
  assign mac_rx_first = rx_out_valid & (rx_out_tag == 2'd1);
  assign mac_rx_end   = rx_out_valid & rx_out_tag[1];
  assign mac_rx_good  = rx_out_valid & (rx_out_tag == 2'd3);
  assign mac_rx_data  = rx_out_data;
  assign mac_rx_time  = tsn_time;

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic       tx_open;
  logic       tx_accept;
  logic       tx_fifo_full;
  logic       tx_fifo_valid;
  logic [8:0] tx_fifo_data;
  logic       tx_fifo_pop;
  logic       tx_frame_done;
  logic       tx_frame_done_core;
  logic       tx_enabled;
  logic       tx_frame_open;
  logic [1:0] tx_frames_pending;

  // Ready stays low until the core half has left reset
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tx_enabled <= 1'b0;
    end else begin
      tx_enabled <= 1'b1;
    end
  end

  assign mac_tx_ready = tx_enabled & ~tx_fifo_full;
  assign tx_accept    = mac_tx_valid & mac_tx_ready;

  spey_async_fifo #(
    .WIDTH      (9),
    .DEPTH_LOG2 (2)
  ) u_tx_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_reset_n),
    .wr_valid (tx_accept),
    .wr_data  ({mac_tx_last, mac_tx_data}),
    .wr_full  (tx_fifo_full),
    .rd_clk   (clk_rmii),
    .rd_rst_n (tx_reset_n),
    .rd_valid (tx_fifo_valid),
    .rd_data  (tx_fifo_data),
    .rd_ready (tx_fifo_pop)
  );

  spey_rmii_tx u_tx (
    .clk        (clk_rmii),
    .rst_n      (tx_reset_n),
    .fifo_valid (tx_fifo_valid),
    .fifo_data  (tx_fifo_data),
    .fifo_pop   (tx_fifo_pop),
    .txd        (rmii_txd),
    .tx_en      (rmii_tx_en),
    .frame_done (tx_frame_done)
  );

  // The sent-frame count crosses on the core reset alone, so that an RMII reset
  // right after the last dibit keeps a toggle still on its way
  spey_pulse_sync u_tx_done_sync (
    .src_clk   (clk_rmii),
    .src_rst_n (core_down_rmii_n),
    .src_pulse (tx_frame_done),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_pulse (tx_frame_done_core)
  );

  // Frames handed over and not yet sent. A frame is at least 64 bytes against a FIFO of four,
  // so at most one complete frame waits behind the one on the line.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tx_frame_open     <= 1'b0;
      tx_frames_pending <= 2'd0;
    end else begin
      if (tx_accept) begin
        tx_frame_open <= ~mac_tx_last;
      end
      tx_frames_pending <= tx_frames_pending
                         + 2'(tx_accept & mac_tx_last)
                         - 2'(tx_frame_done_core);
    end
  end

  assign tx_open     = tx_frame_open | (tx_frames_pending != 2'd0);
  assign mac_tx_idle = ~tx_open;

  // ==========================================================================
  // Counters and registers
  // ==========================================================================

  // The counters and the register port run on the core reset alone, so that they answer and
  // keep their counts while the rmii domain is in reset.
  logic [FRAME_COUNT_WIDTH-1:0] rx_good_count;
  logic [ERROR_COUNT_WIDTH-1:0] rx_bad_count;
  logic [FRAME_COUNT_WIDTH-1:0] tx_frame_count;
  logic [1:0]                   reg_index;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_good_count  <= '0;
      rx_bad_count   <= '0;
      tx_frame_count <= '0;
    end else begin
      if (mac_rx_good) begin
        rx_good_count <= rx_good_count + 1'b1;
      end
      if (mac_rx_end && !mac_rx_good) begin
        rx_bad_count <= rx_bad_count + 1'b1;
      end
      if (tx_frame_done_core) begin
        tx_frame_count <= tx_frame_count + 1'b1;
      end
    end
  end

  // Index 3 answers with an error: an unmapped offset or a write to a counter
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_ready <= 1'b0;
      reg_index <= 2'd0;
    end else begin
      reg_ready <= reg_sel;
      if (reg_sel) begin
        case (reg_addr)
          12'h000: reg_index <= reg_write ? 2'd3 : 2'd0;
          12'h004: reg_index <= reg_write ? 2'd3 : 2'd1;
          12'h008: reg_index <= reg_write ? 2'd3 : 2'd2;
          default: reg_index <= 2'd3;
        endcase
      end
    end
  end

  always_comb begin
    case (reg_index)
      2'd0:    reg_rdata = 32'(rx_good_count);
      2'd1:    reg_rdata = 32'(rx_bad_count);
      2'd2:    reg_rdata = 32'(tx_frame_count);
      default: reg_rdata = 32'd0;
    endcase
  end

  assign reg_error = reg_ready & (reg_index == 2'd3);

endmodule
