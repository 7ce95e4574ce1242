// ============================================================================
// spey_lane_tx.sv  Lane transmitter: link state, retry, word scheduling
// ============================================================================

module spey_lane_tx #(
  parameter int HOLDOFF_CYCLES = 512,
  parameter int TIMEOUT_CYCLES = 2048
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic [15:0] lane_tx_data,
  output logic [1:0]  lane_tx_k,

  input  logic        line_request,
  input  logic        line_acknowledge,
  input  logic        line_other,

  input  logic        event_valid,
  input  logic [13:0] event_data,

  input  logic        token_valid,
  input  logic [2:0]  token_vc,
  output logic        token_ready,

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
  output logic [2:0]  page_done_number,

  output logic        retry_write,
  output logic [8:0]  retry_write_addr,
  output logic [31:0] retry_write_data,
  output logic        retry_read,
  output logic [8:0]  retry_read_addr,
  input  logic [31:0] retry_read_data,

  output logic        link_up,
  output logic        replay_pulse
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [31:0] WORD_INIT_REQUEST     = 32'h1C01_0000;
  localparam logic [31:0] WORD_INIT_ACKNOWLEDGE = 32'h1C02_0000;
  localparam logic [31:0] WORD_IDLE             = 32'hBC00_0000;

  localparam logic [7:0] CODE_SDF  = 8'h5C;
  localparam logic [7:0] CODE_EOP  = 8'hFD;
  localparam logic [7:0] CODE_EEP  = 8'hFE;
  localparam logic [7:0] CODE_EDF  = 8'h7C;
  localparam logic [7:0] CODE_ACK  = 8'h3C;
  localparam logic [7:0] CODE_NACK = 8'h9C;
  localparam logic [7:0] CODE_FCT  = 8'hDC;

  localparam logic [2:0] EVENT_SEND_ACK  = 3'd1;
  localparam logic [2:0] EVENT_SEND_NACK = 3'd2;
  localparam logic [2:0] EVENT_GOT_ACK   = 3'd3;
  localparam logic [2:0] EVENT_GOT_NACK  = 3'd4;
  localparam logic [2:0] EVENT_GOT_FCT   = 3'd5;

  typedef enum logic [1:0] {
    LINK_REQUEST,
    LINK_ACKNOWLEDGE,
    LINK_READY,
    LINK_UP
  } link_state_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  link_state_t link_state_q;
  logic [8:0]  holdoff_q;
  logic [4:0]  acks_sent_q;
  logic        ack_seen_q;
  logic [10:0] init_timer_q;
  logic        phase_q;

  logic [7:0]  next_seq_q;
  logic [7:0]  oldest_q;
  logic [3:0]  unacked_q;
  logic        replaying_q;
  logic [7:0]  replay_seq_q;
  logic [1:0]  replay_guard_q;
  logic [10:0] timer_q;

  logic        slot_fct_q        [8];
  logic [2:0]  slot_vc_q         [8];
  logic [6:0]  slot_words_q      [8];
  logic [1:0]  slot_end_q        [8];
  logic [1:0]  slot_last_bytes_q [8];

  logic [3:0]  credit_q [8];

  logic        answer_pending_q;
  logic        answer_nack_q;
  logic [7:0]  answer_seq_q;

  logic        sending_q;
  logic        from_page_q;
  logic [2:0]  frame_slot_q;
  logic [2:0]  frame_page_q;
  logic [6:0]  frame_words_q;
  logic [1:0]  frame_end_q;
  logic [1:0]  frame_last_bytes_q;
  logic [7:0]  frame_seq_q;
  logic [6:0]  word_index_q;
  logic        marker_done_q;
  logic [15:0] crc_q;

  logic [15:0] low_q;

  // Macro outputs, each registered with nothing in front
  logic [31:0] page_data_q;
  logic [31:0] retry_data_q;

  always_ff @(posedge clk) begin
    page_data_q  <= page_read_data;
    retry_data_q <= retry_read_data;
  end

  // --------------------------------------------------------------------------
  // Credit and window
  // --------------------------------------------------------------------------

  logic window_open;
  logic link_is_up;

  assign link_is_up  = (link_state_q == LINK_UP);
  assign window_open = (unacked_q != 4'd8);

  // link_up leaves for two synchronizers, so it comes from a flop rather
  // than the state decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= link_is_up;
    end
  end

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      vc_credit[v] = link_is_up & (credit_q[v] != 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Word selection, once per word on the low symbol
  // --------------------------------------------------------------------------

  logic [2:0]  replay_slot;
  logic [31:0] frame_data;
  logic [31:0] marker_word;
  logic [31:0] frame_word;
  logic [15:0] frame_crc_next;
  logic [15:0] edf_crc;
  logic [31:0] sdf_word;
  logic [15:0] sdf_crc;
  logic [2:0]  fct_vc;
  logic [7:0]  fct_seq;
  logic [7:0]  fct_crc;
  logic [7:0]  answer_crc;

  assign replay_slot = replay_seq_q[2:0];
  assign frame_data  = from_page_q ? page_data_q : retry_data_q;
  assign marker_word = (frame_end_q == 2'd1) ? {CODE_EOP, 22'd0, frame_last_bytes_q} : {CODE_EEP, 24'd0};
  assign frame_word  = (word_index_q != frame_words_q) ? frame_data : marker_word;

  spey_lane_crc16 u_crc_frame (
    .crc_in  (crc_q),
    .data    (frame_word),
    .crc_out (frame_crc_next)
  );

  // EDF code and sequence number close the CRC
  spey_lane_crc16 #(.WIDTH(16)) u_crc_edf (
    .crc_in  (crc_q),
    .data    ({CODE_EDF, frame_seq_q}),
    .crc_out (edf_crc)
  );

  // SDF of a replay or of a new page
  logic [2:0] start_vc;

  assign sdf_word = {CODE_SDF, 5'd0, start_vc, 16'd0};

  spey_lane_crc16 u_crc_sdf (
    .crc_in  (16'hFFFF),
    .data    (sdf_word),
    .crc_out (sdf_crc)
  );

  assign fct_vc  = replaying_q ? slot_vc_q[replay_slot] : token_vc;
  assign fct_seq = replaying_q ? replay_seq_q : next_seq_q;

  spey_lane_crc8 u_crc_fct (
    .data    ({CODE_FCT, 5'd0, fct_vc, fct_seq}),
    .crc_out (fct_crc)
  );

  spey_lane_crc8 u_crc_answer (
    .data    ({answer_nack_q ? CODE_NACK : CODE_ACK, answer_seq_q, 8'd0}),
    .crc_out (answer_crc)
  );

  typedef enum logic [3:0] {
    SEND_INIT,
    SEND_IDLE,
    SEND_FRAME_WORD,
    SEND_EDF,
    SEND_ANSWER,
    SEND_REPLAY_FCT,
    SEND_REPLAY_SDF,
    SEND_NEW_FCT,
    SEND_NEW_SDF
  } send_t;

  logic        select;
  send_t       send;
  logic [31:0] send_word;
  logic        send_control;
  logic        credit_for_page;

  assign select          = phase_q;
  assign credit_for_page = (credit_q[page_vc] != 4'd0);
  assign start_vc        = replaying_q ? slot_vc_q[replay_slot] : page_vc;

  always_comb begin
    if (link_state_q == LINK_READY) begin
      send = SEND_IDLE;
    end else if (!link_is_up) begin
      send = SEND_INIT;
    end else if (sending_q) begin
      if ((word_index_q != frame_words_q) | ((frame_end_q != 2'd0) & ~marker_done_q)) begin
        send = SEND_FRAME_WORD;
      end else begin
        send = SEND_EDF;
      end
    end else if (answer_pending_q) begin
      send = SEND_ANSWER;
    end else if (replaying_q & slot_fct_q[replay_slot]) begin
      send = SEND_REPLAY_FCT;
    end else if (replaying_q) begin
      send = SEND_REPLAY_SDF;
    end else if (token_valid & window_open) begin
      send = SEND_NEW_FCT;
    end else if (page_valid & credit_for_page & window_open) begin
      send = SEND_NEW_SDF;
    end else begin
      send = SEND_IDLE;
    end
  end

  always_comb begin
    send_control = 1'b1;
    case (send)
      SEND_INIT:       send_word = (link_state_q == LINK_ACKNOWLEDGE) ? WORD_INIT_ACKNOWLEDGE : WORD_INIT_REQUEST;
      SEND_FRAME_WORD: begin
        send_word    = frame_word;
        send_control = (word_index_q == frame_words_q);
      end
      SEND_EDF:        send_word = {CODE_EDF, frame_seq_q, edf_crc};
      SEND_ANSWER:     send_word = {answer_nack_q ? CODE_NACK : CODE_ACK, answer_seq_q, 8'd0, answer_crc};
      SEND_REPLAY_FCT: send_word = {CODE_FCT, 5'd0, fct_vc, fct_seq, fct_crc};
      SEND_NEW_FCT:    send_word = {CODE_FCT, 5'd0, fct_vc, fct_seq, fct_crc};
      SEND_REPLAY_SDF: send_word = sdf_word;
      SEND_NEW_SDF:    send_word = sdf_word;
      default:         send_word = WORD_IDLE;
    endcase
  end

  // --------------------------------------------------------------------------
  // Page and retry buffer access
  // --------------------------------------------------------------------------

  // Each read is issued one word ahead, so its data reaches the macro output
  // register just before the word is selected.
  logic       read_next;
  logic [5:0] read_index;

  always_comb begin
    read_next  = 1'b0;
    read_index = '0;
    if (select) begin
      case (send)
        SEND_NEW_SDF: begin
          read_next  = (page_words != 7'd0);
          read_index = '0;
        end
        SEND_REPLAY_SDF: begin
          read_next  = (slot_words_q[replay_slot] != 7'd0);
          read_index = '0;
        end
        SEND_FRAME_WORD: begin
          read_next  = (word_index_q + 7'd1 < frame_words_q);
          read_index = word_index_q[5:0] + 6'd1;
        end
        default: begin
          read_next  = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    page_read        = 1'b0;
    page_read_addr   = '0;
    retry_read       = 1'b0;
    retry_read_addr  = '0;
    if (read_next) begin
      if (send == SEND_NEW_SDF) begin
        page_read      = 1'b1;
        page_read_addr = {page_number, read_index};
      end else if (send == SEND_REPLAY_SDF) begin
        retry_read      = 1'b1;
        retry_read_addr = {replay_slot, read_index};
      end else if (from_page_q) begin
        page_read      = 1'b1;
        page_read_addr = {frame_page_q, read_index};
      end else begin
        retry_read      = 1'b1;
        retry_read_addr = {frame_slot_q, read_index};
      end
    end
  end

  // A page word goes into its retry slot as it is sent
  assign retry_write      = select & (send == SEND_FRAME_WORD) & from_page_q & (word_index_q != frame_words_q);
  assign retry_write_addr = {frame_slot_q, word_index_q[5:0]};
  assign retry_write_data = page_data_q;

  assign page_take   = select & (send == SEND_NEW_SDF);
  assign token_ready = ~link_is_up | (select & (send == SEND_NEW_FCT));

  // --------------------------------------------------------------------------
  // Received events
  // --------------------------------------------------------------------------

  logic [2:0] event_type;
  logic [2:0] event_vc;
  logic [7:0] event_seq;
  logic [7:0] release_count;
  logic       release_valid;
  logic [3:0] release_amount;
  logic       nack_received;
  logic       timeout;
  logic       replay_start;
  logic [7:0] oldest_next;
  logic [3:0] unacked_next;
  logic       frame_added;

  assign event_type = event_data[13:11];
  assign event_vc   = event_data[10:8];
  assign event_seq  = event_data[7:0];

  // ACK n releases up to n, NACK n up to n-1
  always_comb begin
    release_count = '0;
    if (event_type == EVENT_GOT_ACK) begin
      release_count = event_seq + 8'd1 - oldest_q;
    end else begin
      release_count = event_seq - oldest_q;
    end
  end

  assign release_valid  = link_is_up & event_valid & ((event_type == EVENT_GOT_ACK) | (event_type == EVENT_GOT_NACK)) &
                          (release_count <= {4'd0, unacked_q});
  assign release_amount = release_valid ? release_count[3:0] : 4'd0;
  assign nack_received  = release_valid & (event_type == EVENT_GOT_NACK);
  assign frame_added    = select & ((send == SEND_NEW_FCT) | (send == SEND_NEW_SDF));
  assign oldest_next    = oldest_q + {4'd0, release_amount};
  assign unacked_next   = unacked_q - release_amount + {3'd0, frame_added};
  assign timeout        = (timer_q == 11'(TIMEOUT_CYCLES - 1));
  assign replay_start   = (nack_received | timeout) & (unacked_next != 4'd0) & (replay_guard_q == 2'd0);

  // --------------------------------------------------------------------------
  // Link initialization
  // --------------------------------------------------------------------------

  // A handshake whose INIT words were lost starts again after the time-out
  logic go_down;
  logic init_timeout;

  assign init_timeout = (init_timer_q == 11'(TIMEOUT_CYCLES - 1));

  always_comb begin
    go_down = 1'b0;
    case (link_state_q)
      LINK_ACKNOWLEDGE: go_down = init_timeout;
      LINK_READY:       go_down = line_request | init_timeout;
      LINK_UP:          go_down = line_request | line_acknowledge;
      default:          go_down = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_state_q <= LINK_REQUEST;
      holdoff_q    <= 9'(HOLDOFF_CYCLES - 1);
      acks_sent_q  <= '0;
      ack_seen_q   <= 1'b0;
      init_timer_q <= '0;
    end else begin
      if ((link_state_q == LINK_ACKNOWLEDGE) | (link_state_q == LINK_READY)) begin
        init_timer_q <= init_timer_q + 11'd1;
      end else begin
        init_timer_q <= '0;
      end

      case (link_state_q)
        LINK_REQUEST: begin
          if (holdoff_q != 9'd0) begin
            holdoff_q <= holdoff_q - 9'd1;
          end else if (line_request | line_acknowledge) begin
            link_state_q <= LINK_ACKNOWLEDGE;
            acks_sent_q  <= '0;
            ack_seen_q   <= line_acknowledge;
          end
        end
        LINK_ACKNOWLEDGE: begin
          if (line_acknowledge) begin
            ack_seen_q <= 1'b1;
          end
          if (select & (acks_sent_q != 5'd16)) begin
            acks_sent_q <= acks_sent_q + 5'd1;
          end
          if (go_down) begin
            link_state_q <= LINK_REQUEST;
            holdoff_q    <= 9'(HOLDOFF_CYCLES - 1);
          end else if ((acks_sent_q == 5'd16) & ack_seen_q) begin
            link_state_q <= LINK_READY;
            init_timer_q <= '0;
          end
        end
        LINK_READY: begin
          if (go_down) begin
            link_state_q <= LINK_REQUEST;
            holdoff_q    <= 9'(HOLDOFF_CYCLES - 1);
          end else if (line_other) begin
            link_state_q <= LINK_UP;
          end
        end
        default: begin
          if (go_down) begin
            link_state_q <= LINK_REQUEST;
            holdoff_q    <= 9'(HOLDOFF_CYCLES - 1);
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Output symbols
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q      <= 1'b0;
      lane_tx_data <= WORD_INIT_REQUEST[31:16];
      lane_tx_k    <= 2'b10;
      low_q        <= '0;
    end else begin
      phase_q <= ~phase_q;
      if (select) begin
        lane_tx_data <= send_word[31:16];
        lane_tx_k    <= {send_control, 1'b0};
        low_q        <= send_word[15:0];
      end else begin
        lane_tx_data <= low_q;
        lane_tx_k    <= 2'b00;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frames, window and retry
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_seq_q         <= '0;
      oldest_q           <= '0;
      unacked_q          <= '0;
      replaying_q        <= 1'b0;
      replay_seq_q       <= '0;
      replay_guard_q     <= '0;
      timer_q            <= '0;
      answer_pending_q   <= 1'b0;
      answer_nack_q      <= 1'b0;
      answer_seq_q       <= '0;
      sending_q          <= 1'b0;
      from_page_q        <= 1'b0;
      frame_slot_q       <= '0;
      frame_page_q       <= '0;
      frame_words_q      <= '0;
      frame_end_q        <= '0;
      frame_last_bytes_q <= '0;
      frame_seq_q        <= '0;
      word_index_q       <= '0;
      marker_done_q      <= 1'b0;
      crc_q              <= 16'hFFFF;
      page_done          <= 1'b0;
      page_done_number   <= '0;
      replay_pulse       <= 1'b0;
      for (int s = 0; s < 8; s++) begin
        slot_fct_q[s]        <= 1'b0;
        slot_vc_q[s]         <= '0;
        slot_words_q[s]      <= '0;
        slot_end_q[s]        <= '0;
        slot_last_bytes_q[s] <= '0;
        credit_q[s]          <= '0;
      end
    end else begin
      page_done    <= 1'b0;
      replay_pulse <= 1'b0;

      if (!link_is_up) begin
        // Link down: the window, credit and answers start again
        next_seq_q       <= '0;
        oldest_q         <= '0;
        unacked_q        <= '0;
        replaying_q      <= 1'b0;
        replay_guard_q   <= '0;
        timer_q          <= '0;
        answer_pending_q <= 1'b0;
        for (int s = 0; s < 8; s++) begin
          credit_q[s] <= '0;
        end
        if (sending_q & from_page_q) begin
          page_done        <= 1'b1;
          page_done_number <= frame_page_q;
        end
        sending_q <= 1'b0;
      end else begin
        oldest_q  <= oldest_next;
        unacked_q <= unacked_next;

        if (replay_guard_q != 2'd0) begin
          replay_guard_q <= replay_guard_q - 2'd1;
        end

        // Word selected now
        if (select) begin
          case (send)
            SEND_FRAME_WORD: begin
              crc_q <= frame_crc_next;
              if (word_index_q != frame_words_q) begin
                word_index_q <= word_index_q + 7'd1;
              end else begin
                marker_done_q <= 1'b1;
              end
            end

            SEND_EDF: begin
              sending_q <= 1'b0;
              if (from_page_q) begin
                page_done        <= 1'b1;
                page_done_number <= frame_page_q;
              end
            end

            SEND_ANSWER: begin
              answer_pending_q <= 1'b0;
            end

            SEND_REPLAY_FCT, SEND_REPLAY_SDF: begin
              if (send == SEND_REPLAY_SDF) begin
                sending_q          <= 1'b1;
                from_page_q        <= 1'b0;
                frame_slot_q       <= replay_slot;
                frame_words_q      <= slot_words_q[replay_slot];
                frame_end_q        <= slot_end_q[replay_slot];
                frame_last_bytes_q <= slot_last_bytes_q[replay_slot];
                frame_seq_q        <= replay_seq_q;
                word_index_q       <= '0;
                marker_done_q      <= 1'b0;
                crc_q              <= sdf_crc;
              end
              replay_seq_q <= replay_seq_q + 8'd1;
              if (replay_seq_q + 8'd1 == next_seq_q) begin
                replaying_q <= 1'b0;
              end
            end

            SEND_NEW_FCT: begin
              slot_fct_q[next_seq_q[2:0]] <= 1'b1;
              slot_vc_q[next_seq_q[2:0]]  <= token_vc;
              next_seq_q                  <= next_seq_q + 8'd1;
            end

            SEND_NEW_SDF: begin
              slot_fct_q[next_seq_q[2:0]]        <= 1'b0;
              slot_vc_q[next_seq_q[2:0]]         <= page_vc;
              slot_words_q[next_seq_q[2:0]]      <= page_words;
              slot_end_q[next_seq_q[2:0]]        <= page_end;
              slot_last_bytes_q[next_seq_q[2:0]] <= page_last_bytes;
              next_seq_q                         <= next_seq_q + 8'd1;
              sending_q                          <= 1'b1;
              from_page_q                        <= 1'b1;
              frame_slot_q                       <= next_seq_q[2:0];
              frame_page_q                       <= page_number;
              frame_words_q                      <= page_words;
              frame_end_q                        <= page_end;
              frame_last_bytes_q                 <= page_last_bytes;
              frame_seq_q                        <= next_seq_q;
              word_index_q                       <= '0;
              marker_done_q                      <= 1'b0;
              crc_q                              <= sdf_crc;
            end

            default: begin
            end
          endcase
        end

        // Replay start, or a replay pointer overtaken by an ACK
        if (replay_start) begin
          replaying_q    <= 1'b1;
          replay_seq_q   <= oldest_next;
          replay_guard_q <= 2'd3;
          replay_pulse   <= 1'b1;
        end else if (replaying_q & release_valid) begin
          if ((replay_seq_q - oldest_next) > 8'd8) begin
            replay_seq_q <= oldest_next;
          end
          if (unacked_next == 4'd0) begin
            replaying_q <= 1'b0;
          end
        end

        // Retry time-out
        if ((unacked_next == 4'd0) | (release_amount != 4'd0) | replay_start) begin
          timer_q <= '0;
        end else if (!timeout) begin
          timer_q <= timer_q + 11'd1;
        end

        // Answers to send and credit received
        if (event_valid) begin
          case (event_type)
            EVENT_SEND_NACK: begin
              answer_pending_q <= 1'b1;
              answer_nack_q    <= 1'b1;
              answer_seq_q     <= event_seq;
            end
            EVENT_SEND_ACK, EVENT_GOT_FCT: begin
              // A pending NACK already acknowledges everything before it
              if (!(answer_pending_q & answer_nack_q & (event_seq - answer_seq_q) > 8'd127)) begin
                answer_pending_q <= 1'b1;
                answer_nack_q    <= 1'b0;
                answer_seq_q     <= event_seq;
              end
            end
            default: begin
            end
          endcase
        end

        for (int v = 0; v < 8; v++) begin
          if ((event_valid & (event_type == EVENT_GOT_FCT) & (event_vc == 3'(v))) &
              ~(page_take & (page_vc == 3'(v)))) begin
            credit_q[v] <= credit_q[v] + 4'd1;
          end else if (~(event_valid & (event_type == EVENT_GOT_FCT) & (event_vc == 3'(v))) &
                       (page_take & (page_vc == 3'(v)))) begin
            credit_q[v] <= credit_q[v] - 4'd1;
          end
        end
      end
    end
  end

endmodule
