// ============================================================================
// spey_lane_rx.sv  Lane receiver: alignment, checks, sequence
// ============================================================================

module spey_lane_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] lane_rx_data,
  input  logic [1:0]  lane_rx_k,

  input  logic        link_up,

  output logic        word_valid,
  output logic [37:0] word_data,
  output logic        event_valid,
  output logic [13:0] event_data,

  output logic        line_request,
  output logic        line_acknowledge,
  output logic        line_other
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [7:0] CODE_IDLE = 8'hBC;
  localparam logic [7:0] CODE_INIT = 8'h1C;
  localparam logic [7:0] CODE_SDF  = 8'h5C;
  localparam logic [7:0] CODE_EOP  = 8'hFD;
  localparam logic [7:0] CODE_EEP  = 8'hFE;
  localparam logic [7:0] CODE_EDF  = 8'h7C;
  localparam logic [7:0] CODE_ACK  = 8'h3C;
  localparam logic [7:0] CODE_NACK = 8'h9C;
  localparam logic [7:0] CODE_FCT  = 8'hDC;

  localparam logic [2:0] KIND_DATA       = 3'd0;
  localparam logic [2:0] KIND_EOP        = 3'd1;
  localparam logic [2:0] KIND_EEP        = 3'd2;
  localparam logic [2:0] KIND_COMMIT     = 3'd3;
  localparam logic [2:0] KIND_REWIND     = 3'd4;
  localparam logic [2:0] KIND_LINK_RESET = 3'd5;
  localparam logic [2:0] KIND_ERROR      = 3'd6;

  localparam logic [2:0] EVENT_SEND_ACK  = 3'd1;
  localparam logic [2:0] EVENT_SEND_NACK = 3'd2;
  localparam logic [2:0] EVENT_GOT_ACK   = 3'd3;
  localparam logic [2:0] EVENT_GOT_NACK  = 3'd4;
  localparam logic [2:0] EVENT_GOT_FCT   = 3'd5;

  localparam logic [1:0] CLASS_NONE        = 2'd0;
  localparam logic [1:0] CLASS_REQUEST     = 2'd1;
  localparam logic [1:0] CLASS_ACKNOWLEDGE = 2'd2;
  localparam logic [1:0] CLASS_OTHER       = 2'd3;

  // --------------------------------------------------------------------------
  // Pin flops
  // --------------------------------------------------------------------------

  logic [15:0] symbol_q;
  logic [1:0]  symbol_k_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_q   <= '0;
      symbol_k_q <= '0;
    end else begin
      symbol_q   <= lane_rx_data;
      symbol_k_q <= lane_rx_k;
    end
  end

  // --------------------------------------------------------------------------
  // Word alignment
  // --------------------------------------------------------------------------

  // A symbol with k[1] set always opens a word, so a lost symbol realigns at
  // the next control word.
  logic [15:0] high_q;
  logic        high_control_q;
  logic        high_bad_q;
  logic        have_high_q;
  logic [31:0] rx_word_q;
  logic        rx_control_q;
  logic        rx_bad_q;
  logic        rx_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_q         <= '0;
      high_control_q <= 1'b0;
      high_bad_q     <= 1'b0;
      have_high_q    <= 1'b0;
      rx_word_q      <= '0;
      rx_control_q   <= 1'b0;
      rx_bad_q       <= 1'b0;
      rx_valid_q     <= 1'b0;
    end else begin
      rx_valid_q <= 1'b0;
      if (symbol_k_q[1]) begin
        high_q         <= symbol_q;
        high_control_q <= 1'b1;
        high_bad_q     <= symbol_k_q[0];
        have_high_q    <= 1'b1;
      end else if (have_high_q) begin
        rx_word_q    <= {high_q, symbol_q};
        rx_control_q <= high_control_q;
        rx_bad_q     <= high_bad_q | symbol_k_q[0];
        rx_valid_q   <= 1'b1;
        have_high_q  <= 1'b0;
      end else begin
        high_q         <= symbol_q;
        high_control_q <= 1'b0;
        high_bad_q     <= symbol_k_q[0];
        have_high_q    <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [7:0]  code;
  logic        good_control;
  logic        good_data;
  logic        is_init;
  logic [1:0]  word_class;
  logic [7:0]  crc8_value;
  logic        crc8_good;
  logic [15:0] crc_sdf;
  logic [15:0] crc_next;

  assign code         = rx_word_q[31:24];
  assign good_control = rx_valid_q & rx_control_q & ~rx_bad_q;
  assign good_data    = rx_valid_q & ~rx_control_q & ~rx_bad_q;
  assign is_init      = good_control & (code == CODE_INIT);

  always_comb begin
    word_class = CLASS_NONE;
    if (is_init & (rx_word_q[23:16] == 8'h01)) begin
      word_class = CLASS_REQUEST;
    end else if (is_init & (rx_word_q[23:16] == 8'h02)) begin
      word_class = CLASS_ACKNOWLEDGE;
    end else if (good_data | (good_control & ~is_init)) begin
      word_class = CLASS_OTHER;
    end
  end

  spey_lane_crc8 u_crc8 (
    .data    (rx_word_q[31:8]),
    .crc_out (crc8_value)
  );

  assign crc8_good = (crc8_value == rx_word_q[7:0]);

  spey_lane_crc16 u_crc_sdf (
    .crc_in  (16'hFFFF),
    .data    (rx_word_q),
    .crc_out (crc_sdf)
  );

  logic [15:0] crc_q;

  spey_lane_crc16 u_crc_frame (
    .crc_in  (crc_q),
    .data    (rx_word_q),
    .crc_out (crc_next)
  );

  // --------------------------------------------------------------------------
  // Line state for link initialization
  // --------------------------------------------------------------------------

  // A class counts once two words of it arrive in a row, which filters single
  // damaged words and leaves a gap of one word between classes.
  logic [1:0] class_q;
  logic [1:0] run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_q          <= CLASS_NONE;
      run_q            <= '0;
      line_request     <= 1'b0;
      line_acknowledge <= 1'b0;
      line_other       <= 1'b0;
    end else begin
      if (rx_valid_q) begin
        class_q <= word_class;
        if ((word_class == class_q) & (word_class != CLASS_NONE)) begin
          if (run_q != 2'd3) begin
            run_q <= run_q + 2'd1;
          end
        end else begin
          run_q <= 2'd1;
        end
      end
      line_request     <= (class_q == CLASS_REQUEST)     & (run_q >= 2'd2);
      line_acknowledge <= (class_q == CLASS_ACKNOWLEDGE) & (run_q >= 2'd2);
      line_other       <= (class_q == CLASS_OTHER)       & (run_q >= 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Receive enable
  // --------------------------------------------------------------------------

  // INIT words close the receiver at once, before the transmitter has taken
  // the link down and that has come back through the synchronizer.
  logic blocked_q;
  logic active_q;
  logic link_reset_due_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked_q <= 1'b0;
      active_q  <= 1'b0;
    end else begin
      if (!link_up) begin
        blocked_q <= 1'b0;
      end else if (line_request | line_acknowledge) begin
        blocked_q <= 1'b1;
      end
      active_q <= link_up & ~blocked_q & ~line_request & ~line_acknowledge;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence check
  // --------------------------------------------------------------------------

  logic [7:0] expected_q;
  logic [7:0] frame_seq;
  logic [7:0] seq_difference;
  logic       seq_expected;
  logic       seq_repeat;

  assign frame_seq      = (code == CODE_FCT) ? rx_word_q[15:8] : rx_word_q[23:16];
  assign seq_difference = frame_seq - expected_q;
  assign seq_expected   = (seq_difference == 8'd0);
  assign seq_repeat     = (seq_difference[7:3] == 5'b11111);

  // --------------------------------------------------------------------------
  // Frames and control words
  // --------------------------------------------------------------------------

  logic       in_frame_q;
  logic [2:0] frame_vc_q;
  logic [6:0] frame_words_q;
  logic       frame_marker_q;
  logic       frame_bad_q;
  logic       nack_sent_q;
  logic       edf_good;

  // The CRC in bits 15-0 follows the code and sequence number in bits 31-16,
  // so a good EDF leaves a zero remainder through the whole word
  assign edf_good = ~frame_bad_q & (crc_next == 16'h0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q       <= 1'b0;
      frame_vc_q       <= '0;
      frame_words_q    <= '0;
      frame_marker_q   <= 1'b0;
      frame_bad_q      <= 1'b0;
      crc_q            <= 16'hFFFF;
      expected_q       <= '0;
      nack_sent_q      <= 1'b0;
      link_reset_due_q <= 1'b1;
      word_valid       <= 1'b0;
      word_data        <= '0;
      event_valid      <= 1'b0;
      event_data       <= '0;
    end else begin
      word_valid  <= 1'b0;
      event_valid <= 1'b0;

      if (!active_q) begin
        in_frame_q  <= 1'b0;
        expected_q  <= '0;
        nack_sent_q <= 1'b0;
        if (link_reset_due_q) begin
          word_valid       <= 1'b1;
          word_data        <= {KIND_LINK_RESET, 3'd0, 32'd0};
          link_reset_due_q <= 1'b0;
        end
      end else begin
        link_reset_due_q <= 1'b1;

        if (rx_valid_q & rx_bad_q) begin
          if (in_frame_q) begin
            frame_bad_q <= 1'b1;
          end
        end else if (good_data) begin
          // Data word
          if (in_frame_q & ~frame_marker_q & ~frame_bad_q & (frame_words_q != 7'd64)) begin
            word_valid    <= 1'b1;
            word_data     <= {KIND_DATA, frame_vc_q, rx_word_q};
            crc_q         <= crc_next;
            frame_words_q <= frame_words_q + 7'd1;
          end else if (in_frame_q) begin
            frame_bad_q <= 1'b1;
          end
        end else if (good_control) begin
          case (code)

            // Start of a data frame
            CODE_SDF: begin
              if (in_frame_q) begin
                word_valid <= 1'b1;
                word_data  <= {KIND_REWIND, frame_vc_q, 32'd1};
                if (!nack_sent_q) begin
                  event_valid <= 1'b1;
                  event_data  <= {EVENT_SEND_NACK, 3'd0, expected_q};
                  nack_sent_q <= 1'b1;
                end
              end
              in_frame_q     <= 1'b1;
              frame_vc_q     <= rx_word_q[18:16];
              frame_words_q  <= '0;
              frame_marker_q <= 1'b0;
              frame_bad_q    <= 1'b0;
              crc_q          <= crc_sdf;
            end

            // End markers
            CODE_EOP, CODE_EEP: begin
              if (in_frame_q & ~frame_marker_q & ~frame_bad_q) begin
                word_valid     <= 1'b1;
                word_data      <= (code == CODE_EOP) ? {KIND_EOP, frame_vc_q, 30'd0, rx_word_q[1:0]}
                                                     : {KIND_EEP, frame_vc_q, 32'd0};
                crc_q          <= crc_next;
                frame_marker_q <= 1'b1;
              end else if (in_frame_q) begin
                frame_bad_q <= 1'b1;
              end
            end

            // End of a data frame
            CODE_EDF: begin
              in_frame_q <= 1'b0;
              if (in_frame_q & edf_good & seq_expected) begin
                word_valid  <= 1'b1;
                word_data   <= {KIND_COMMIT, frame_vc_q, 32'd0};
                expected_q  <= expected_q + 8'd1;
                nack_sent_q <= 1'b0;
                event_valid <= 1'b1;
                event_data  <= {EVENT_SEND_ACK, 3'd0, frame_seq};
              end else if (in_frame_q & edf_good & seq_repeat) begin
                word_valid  <= 1'b1;
                word_data   <= {KIND_REWIND, frame_vc_q, 32'd0};
                event_valid <= 1'b1;
                event_data  <= {EVENT_SEND_ACK, 3'd0, expected_q - 8'd1};
              end else begin
                word_valid <= 1'b1;
                word_data  <= in_frame_q ? {KIND_REWIND, frame_vc_q, 32'd1} : {KIND_ERROR, 3'd0, 32'd0};
                if (!nack_sent_q) begin
                  event_valid <= 1'b1;
                  event_data  <= {EVENT_SEND_NACK, 3'd0, expected_q};
                  nack_sent_q <= 1'b1;
                end
              end
            end

            // Flow-control token, covered by retry
            CODE_FCT: begin
              in_frame_q <= 1'b0;
              if (in_frame_q) begin
                word_valid <= 1'b1;
                word_data  <= {KIND_REWIND, frame_vc_q, 32'd1};
              end
              if (crc8_good & seq_expected) begin
                expected_q  <= expected_q + 8'd1;
                nack_sent_q <= 1'b0;
                event_valid <= 1'b1;
                event_data  <= {EVENT_GOT_FCT, rx_word_q[18:16], frame_seq};
              end else if (crc8_good & seq_repeat) begin
                event_valid <= 1'b1;
                event_data  <= {EVENT_SEND_ACK, 3'd0, expected_q - 8'd1};
              end else begin
                if (!in_frame_q) begin
                  word_valid <= 1'b1;
                  word_data  <= {KIND_ERROR, 3'd0, 32'd0};
                end
                if (!nack_sent_q) begin
                  event_valid <= 1'b1;
                  event_data  <= {EVENT_SEND_NACK, 3'd0, expected_q};
                  nack_sent_q <= 1'b1;
                end
              end
            end

            // Acknowledgements of this side's frames
            CODE_ACK, CODE_NACK: begin
              in_frame_q <= 1'b0;
              if (in_frame_q) begin
                word_valid <= 1'b1;
                word_data  <= {KIND_REWIND, frame_vc_q, 32'd1};
              end
              if (crc8_good) begin
                event_valid <= 1'b1;
                event_data  <= {(code == CODE_ACK) ? EVENT_GOT_ACK : EVENT_GOT_NACK, 3'd0, rx_word_q[23:16]};
              end
            end

            // A frame cut short by IDLE or INIT
            CODE_IDLE, CODE_INIT: begin
              in_frame_q <= 1'b0;
              if (in_frame_q) begin
                word_valid <= 1'b1;
                word_data  <= {KIND_REWIND, frame_vc_q, 32'd1};
                if (!nack_sent_q) begin
                  event_valid <= 1'b1;
                  event_data  <= {EVENT_SEND_NACK, 3'd0, expected_q};
                  nack_sent_q <= 1'b1;
                end
              end
            end

            default: begin
              if (in_frame_q) begin
                frame_bad_q <= 1'b1;
              end
            end
          endcase
        end
      end
    end
  end

endmodule
