// ============================================================================
// spey_conv_eth_to_lane.sv  Received Ethernet frame to lane-bound packet
// ============================================================================

module spey_conv_eth_to_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_up,
  input  logic        rmii_up,

  input  logic        mac_rx_valid,
  input  logic [7:0]  mac_rx_data,
  input  logic        mac_rx_first,
  input  logic        mac_rx_end,
  input  logic        mac_rx_good,
  input  logic [63:0] mac_rx_time,

  output logic        tag_valid,
  output logic [47:0] tag_da,
  output logic [11:0] tag_vid,
  output logic [15:0] tag_seq,
  output logic [63:0] tag_time,
  input  logic        decision_valid,
  input  logic [1:0]  decision,
  input  logic [5:0]  decision_handle,
  input  logic [2:0]  decision_vc,
  output logic        fcs_valid,
  output logic        fcs_good,
  input  logic        promote,
  input  logic        drop,
  output logic        standby_lost,

  output logic        txq_cmd_valid,
  output logic [2:0]  txq_cmd,
  output logic [2:0]  txq_cmd_vc,
  output logic        txq_cmd_standby,
  output logic [31:0] txq_cmd_data,
  input  logic        txq_open_ok,
  input  logic        txq_lost,

  output logic        t2l_valid,
  output logic [63:0] t2l_time,
  input  logic        t2l_result_valid,
  input  logic [63:0] t2l_result,

  output logic        discarded,
  output logic        lost
);

  // Lane-bound queue commands
  localparam logic [2:0] CMD_OPEN       = 3'd0;
  localparam logic [2:0] CMD_WORD       = 3'd1;
  localparam logic [2:0] CMD_CLOSE_GOOD = 3'd2;
  localparam logic [2:0] CMD_CLOSE_BAD  = 3'd3;
  localparam logic [2:0] CMD_PROMOTE    = 3'd4;
  localparam logic [2:0] CMD_DROP       = 3'd5;

  // Elimination decisions
  localparam logic [1:0] DECISION_PASS      = 2'd1;
  localparam logic [1:0] DECISION_STANDBY   = 2'd2;
  localparam logic [1:0] DECISION_NO_STREAM = 2'd3;

  // Byte positions in the received frame
  localparam logic [5:0] BYTE_DA_END   = 6'd6;
  localparam logic [5:0] BYTE_TYPE_LOW = 6'd13;
  localparam logic [5:0] BYTE_TCI_LOW  = 6'd15;
  localparam logic [5:0] BYTE_RTAG_LOW = 6'd17;
  localparam logic [5:0] BYTE_SEQ_LOW  = 6'd21;
  localparam logic [5:0] BYTE_PAYLOAD  = 6'd32;

  // After a PROMOTE or CLOSE the lane-bound queue still releases the port's pages, one a
  // cycle and shared with the other port, and refuses an OPEN until it is done
  localparam logic [4:0] SETTLE_CYCLES = 5'd31;

  typedef enum logic [3:0] {
    IDLE,
    PARSE,
    SKIP,
    DECIDE,
    WAIT_OPEN,
    CHECK,
    HEADER,
    STAMP_HIGH,
    STAMP_LOW,
    BODY,
    TAIL,
    CLOSE
  } state_t;

  state_t      state;
  logic [5:0]  count;
  logic [63:0] shift;
  logic [63:0] stamp;
  logic [11:0] vid;
  logic [3:0]  fill;
  logic [5:0]  handle;
  logic [2:0]  vc;
  logic        vlan_seen;
  logic        rtag_seen;
  logic        queue_held;
  logic [4:0]  settle;
  logic        tag_sent;
  logic        translated;
  logic        ended;
  logic        frame_good;
  logic        standby;
  logic        abandoned;
  logic        promote_pending;
  logic        drop_pending;
  logic        word_hold;

  logic        byte_valid;
  logic        frame_start;
  logic        frame_end;
  logic        header_good;
  logic        payload_byte;
  logic        word_ready;
  logic        emit_word;
  logic        open_now;
  logic        open_wanted;
  logic        open_blocked;
  logic        open_clear;
  logic        packet_open;
  logic        check_failed;
  logic        check_passed;
  logic        past_tag;
  logic        word_slot;
  logic        own_valid;
  logic [2:0]  own_cmd;
  logic [31:0] own_data;
  logic [31:0] tail_word;

  assign byte_valid  = mac_rx_valid & rmii_up;
  assign frame_start = byte_valid & mac_rx_first & (state == IDLE);

  // A MAC in reset ends the frame in progress as bad
  assign frame_end = (mac_rx_end & rmii_up) | (~rmii_up & (state != IDLE) & ~ended);

  assign header_good = vlan_seen & rtag_seen;

  assign payload_byte = byte_valid & (count == BYTE_PAYLOAD) & past_tag;
  // The queue buffers two words a port and writes one a cycle for both ports, so WORD commands
  // of one port are kept at least two cycles apart
  assign word_slot    = ~word_hold | abandoned;
  assign word_ready   = (fill == 4'd8);
  assign emit_word    = (state == BODY) & word_ready & word_slot;

  // An OPEN waits while the port's previous packet is still in the queue. A held standby
  // copy stays until PROMOTE, DROP or a loss, so a frame passed meanwhile is lost.
  assign open_wanted  = (state == DECIDE) & decision_valid
                      & (decision == DECISION_PASS || decision == DECISION_STANDBY)
                      & ~ended & lane_up;
  assign open_blocked = queue_held & ~promote_pending & ~drop_pending;
  assign open_clear   = ~queue_held & (settle == 5'd0);
  assign open_now     = (open_wanted & ~open_blocked & open_clear)
                      | ((state == WAIT_OPEN) & open_clear & ~ended & lane_up);
  assign packet_open = ~abandoned
                     & (state == HEADER || state == STAMP_HIGH || state == STAMP_LOW
                        || state == BODY || state == TAIL || state == CLOSE);
  assign check_failed = (state == CHECK) & ~(txq_open_ok & lane_up);
  assign check_passed = (state == CHECK) & txq_open_ok & lane_up;
  assign past_tag       = (state != IDLE) & (state != PARSE) & (state != SKIP);

  // ==========================================================================
  // Frame parse
  // ==========================================================================

  // The top six bytes hold the destination address until the tag has gone. From then on
  // the whole register is an eight-byte delay line, so the four FCS bytes at the end
  // are never sent.
  always_ff @(posedge clk) begin
    if (byte_valid) begin
      shift[15:0] <= {shift[7:0], mac_rx_data};
      if (mac_rx_first || count < BYTE_DA_END || past_tag) begin
        shift[63:16] <= {shift[55:16], past_tag ? shift[15:8] : mac_rx_data};
      end
      if (count == BYTE_TCI_LOW) begin
        vid <= {shift[3:0], mac_rx_data};
      end
    end

    if (frame_start) begin
      stamp <= mac_rx_time;
    end else if (t2l_result_valid) begin
      stamp <= t2l_result;
    end

    if (state == DECIDE && decision_valid) begin
      handle <= decision_handle;
      vc     <= decision_vc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      fill       <= '0;
      vlan_seen  <= 1'b0;
      rtag_seen  <= 1'b0;
      translated <= 1'b0;
    end else begin
      if (frame_start) begin
        count      <= 6'd1;
        fill       <= '0;
        vlan_seen  <= 1'b0;
        rtag_seen  <= 1'b0;
        translated <= 1'b0;
      end else begin
        if (byte_valid && count != BYTE_PAYLOAD) begin
          count <= count + 6'd1;
        end
        if (byte_valid && count == BYTE_TYPE_LOW) begin
          vlan_seen <= ({shift[7:0], mac_rx_data} == 16'h8100);
        end
        if (byte_valid && count == BYTE_RTAG_LOW) begin
          rtag_seen <= ({shift[7:0], mac_rx_data} == 16'hF1C1);
        end
        fill <= fill + 4'(payload_byte) - (emit_word ? 4'd4 : 4'd0);
        if (t2l_result_valid) begin
          translated <= 1'b1;
        end
      end
    end
  end

  // The tag follows the state alone, so a decision is always awaited for a
  // tag that was sent, even when the MAC's valid falls at an edge
  assign tag_valid = (state == DECIDE) & ~tag_sent;
  assign tag_da    = shift[63:16];
  assign tag_vid   = vid;
  assign tag_seq   = shift[15:0];
  assign tag_time  = stamp;
  assign t2l_time  = stamp;

  // The request is held from the tag until its result, and withdrawn with the frame
  assign t2l_valid = ~translated & ~abandoned
                   & (state == DECIDE || state == WAIT_OPEN || state == CHECK
                      || state == HEADER || state == STAMP_HIGH);

  // ==========================================================================
  // Packet sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      tag_sent        <= 1'b0;
      ended           <= 1'b0;
      frame_good      <= 1'b0;
      standby         <= 1'b0;
      abandoned       <= 1'b0;
      promote_pending <= 1'b0;
      drop_pending    <= 1'b0;
      word_hold       <= 1'b0;
      queue_held      <= 1'b0;
      settle          <= '0;
    end else begin
      tag_sent  <= (state == DECIDE);
      word_hold <= own_valid & (own_cmd == CMD_WORD) & lane_up;

      if (frame_end && state != IDLE) begin
        ended      <= 1'b1;
        frame_good <= mac_rx_end & mac_rx_good & rmii_up;
      end

      case (state)
        IDLE: begin
          if (frame_start) begin
            state     <= PARSE;
            ended     <= 1'b0;
            abandoned <= 1'b0;
          end
        end
        PARSE: begin
          if (frame_end) begin
            state <= IDLE;
          end else if (byte_valid && count == BYTE_SEQ_LOW) begin
            if (header_good && lane_up) begin
              state <= DECIDE;
            end else begin
              state <= SKIP;
            end
          end
        end
        SKIP: begin
          if (frame_end) begin
            state <= IDLE;
          end
        end
        DECIDE: begin
          if (decision_valid) begin
            if (decision == DECISION_PASS || decision == DECISION_STANDBY) begin
              standby <= (decision == DECISION_STANDBY);
              if (open_now) begin
                state <= CHECK;
              end else if (open_wanted && !open_blocked) begin
                state <= WAIT_OPEN;
              end else begin
                state     <= BODY;
                abandoned <= 1'b1;
              end
            end else begin
              if (ended || frame_end) begin
                state <= IDLE;
              end else begin
                state <= SKIP;
              end
            end
          end
        end
        WAIT_OPEN: begin
          if (open_now) begin
            state <= CHECK;
          end else if (ended || !lane_up) begin
            state     <= BODY;
            abandoned <= 1'b1;
          end
        end
        CHECK: begin
          if (check_failed) begin
            state     <= BODY;
            abandoned <= 1'b1;
          end else begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (word_slot) begin
            state <= STAMP_HIGH;
          end
        end
        STAMP_HIGH: begin
          if (word_slot && (translated || abandoned)) begin
            state <= STAMP_LOW;
          end
        end
        STAMP_LOW: begin
          if (word_slot) begin
            state <= BODY;
          end
        end
        BODY: begin
          if (!word_ready && ended) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          if (word_slot) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Copy given up: lane-bound queue in reset, page lost, or standby dropped
      if (packet_open && (!lane_up || txq_lost || (drop && standby))) begin
        abandoned <= 1'b1;
      end

      // Previous packet of this port still in the queue
      if (!lane_up) begin
        queue_held <= 1'b0;
        settle     <= '0;
      end else begin
        if (check_passed && standby) begin
          queue_held <= 1'b1;
        end else if (txq_lost || (txq_cmd_valid && !own_valid)) begin
          queue_held <= 1'b0;
        end
        if (txq_cmd_valid && (own_valid ? own_cmd == CMD_CLOSE_GOOD || own_cmd == CMD_CLOSE_BAD
                                         : promote_pending)) begin
          settle <= SETTLE_CYCLES;
        end else if (settle != 5'd0) begin
          settle <= settle - 5'd1;
        end
      end

      // PROMOTE and DROP wait for a cycle without a command of this frame
      if (!lane_up) begin
        promote_pending <= 1'b0;
        drop_pending    <= 1'b0;
      end else begin
        if (promote) begin
          promote_pending <= 1'b1;
          standby         <= 1'b0;
        end else if (promote_pending && !own_valid) begin
          promote_pending <= 1'b0;
        end
        if (drop) begin
          drop_pending <= 1'b1;
        end else if (drop_pending && !own_valid && !promote_pending) begin
          drop_pending <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  always_comb begin
    case (fill[1:0])
      2'd1:    tail_word = {shift[39:32], 24'h000000};
      2'd2:    tail_word = {shift[47:32], 16'h0000};
      default: tail_word = {shift[55:32], 8'h00};
    endcase
  end

  always_comb begin
    own_valid = 1'b0;
    own_cmd   = CMD_WORD;
    own_data  = 32'h00000000;
    case (state)
      DECIDE, WAIT_OPEN: begin
        own_valid = open_now;
        own_cmd   = CMD_OPEN;
      end
      HEADER: begin
        own_valid = ~abandoned & ~word_hold;
        own_data  = {26'b0, handle};
      end
      STAMP_HIGH: begin
        own_valid = ~abandoned & ~word_hold & translated;
        own_data  = stamp[63:32];
      end
      STAMP_LOW: begin
        own_valid = ~abandoned & ~word_hold;
        own_data  = stamp[31:0];
      end
      BODY: begin
        own_valid = ~abandoned & ~word_hold & word_ready;
        own_data  = shift[63:32];
      end
      TAIL: begin
        own_valid = ~abandoned & ~word_hold & (fill > 4'd4);
        own_data  = tail_word;
      end
      CLOSE: begin
        own_valid = ~abandoned;
        own_cmd   = (frame_good && fill >= 4'd4) ? CMD_CLOSE_GOOD : CMD_CLOSE_BAD;
        own_data  = {30'b0, fill[1:0]};
      end
      default: begin
        own_valid = 1'b0;
      end
    endcase
  end

  always_comb begin
    txq_cmd_valid   = lane_up & (own_valid | promote_pending | drop_pending);
    txq_cmd         = own_valid ? own_cmd : (promote_pending ? CMD_PROMOTE : CMD_DROP);
    txq_cmd_vc      = (state == DECIDE) ? decision_vc : vc;
    txq_cmd_standby = (state == DECIDE) ? (decision == DECISION_STANDBY) : standby;
    txq_cmd_data    = own_data;
  end

  // ==========================================================================
  // Results to elimination and counters
  // ==========================================================================

  assign fcs_valid    = (state == CLOSE);
  assign fcs_good     = frame_good & ~abandoned & (fill >= 4'd4);
  assign standby_lost = (txq_lost & (standby | queue_held)) | (check_failed & standby);

  assign discarded = byte_valid & (state == PARSE) & (count == BYTE_SEQ_LOW) & ~header_good
                   | (state == PARSE) & mac_rx_end & rmii_up
                   | (state == DECIDE) & decision_valid & (decision == DECISION_NO_STREAM);
  assign lost      = byte_valid & (state == PARSE) & (count == BYTE_SEQ_LOW) & header_good & ~lane_up
                   | check_failed
                   | (open_wanted & open_blocked)
                   | ((state == WAIT_OPEN) & ~open_now & (ended | ~lane_up))
                   | (txq_lost & ~standby & packet_open);

  // Payload bytes arrive at least 8 core cycles apart, so a full word leaves before the next
  // byte. The elimination unit never makes a copy standby while the port holds one.
  always_ff @(posedge clk) begin
    assert (!(payload_byte && word_ready && !emit_word));
    assert (!(open_wanted && queue_held && decision == DECISION_STANDBY));
  end

endmodule
