// ============================================================================
// spey_conv_framer.sv  Ethernet framer from egress entries to MAC
// ============================================================================

module spey_conv_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        turn,

  input  logic        frame_valid,
  input  logic [63:0] frame_data,
  input  logic        frame_first,
  input  logic        frame_last,
  output logic        frame_ready,

  output logic [2:0]  header_vc,
  output logic [2:0]  header_index,
  input  logic [31:0] header_word,

  output logic        stamp_valid,
  output logic [63:0] stamp_time,
  input  logic        stamp_result_valid,
  input  logic [63:0] stamp_result,

  output logic        mac_tx_valid,
  output logic [7:0]  mac_tx_data,
  output logic        mac_tx_last,
  input  logic        mac_tx_ready
);

  // Descriptor entry {vc, seq, length, unused}
  localparam int          DESCRIPTOR_VC     = 61;
  localparam int          DESCRIPTOR_SEQ    = 45;
  localparam int          DESCRIPTOR_LENGTH = 34;
  localparam logic [10:0] PAYLOAD_FIRST     = 11'd32;
  localparam logic [10:0] PAD_LAST          = 11'd59;

  typedef enum logic [2:0] {
    IDLE,
    HEAD,
    STAMP,
    BODY,
    PAD,
    CHECKSUM,
    FLUSH
  } state_t;

  state_t      state;
  logic [10:0] position;
  logic        payload_empty;
  logic [2:0]  payload_last_byte;
  logic [2:0]  vc;
  logic [63:0] stamp;
  logic        descriptor_taken;
  logic        stamp_held;
  logic        entries_done;
  logic [31:0] crc;
  logic        out_valid;
  logic [7:0]  out_data;
  logic        out_last;

  logic        load;
  logic        step;
  logic [31:0] word;
  logic [7:0]  next_byte;
  logic        payload_last;
  logic        ends_in_word;
  logic [1:0]  word_bytes;
  logic        start;
  logic [10:0] descriptor_length;
  logic [31:0] crc_next;

  assign load              = turn & (~out_valid | mac_tx_ready);
  assign payload_last      = frame_last & (position[2:0] == payload_last_byte);
  assign ends_in_word      = frame_last & (position[2] == payload_last_byte[2]);
  assign start             = (state == IDLE) & frame_valid & frame_first & enable;
  assign descriptor_length = frame_data[DESCRIPTOR_LENGTH +: 11];

  // Header word for the next turn. Between turns only a frame start moves the VC and
  // the position.
  assign header_vc    = start ? frame_data[DESCRIPTOR_VC +: 3] : vc;
  assign header_index = start ? 3'd0 : position[4:2];
  assign stamp_time   = frame_data;

  // ==========================================================================
  // Word of the current four-byte group
  // ==========================================================================

  // Every source is aligned to four bytes: header words 0 to 5, the stamp at 24, payload
  // entries from 32. The checksum takes a whole group when its first byte is loaded.
  always_comb begin
    word       = 32'h00000000;
    word_bytes = 2'd0;
    case (state)
      HEAD: begin
        word = header_word;
        if (position[4:2] == 3'd5) begin
          word[31:16] = frame_data[DESCRIPTOR_SEQ +: 16];
        end
      end
      STAMP: begin
        word = stamp[63:32];
      end
      BODY: begin
        word = position[2] ? frame_data[31:0] : frame_data[63:32];
        // Bytes past the payload are padding (zero) or not sent at all
        if (ends_in_word) begin
          word = word & ~(32'hFFFFFF >> (8 * payload_last_byte[1:0]));
          if (position > PAD_LAST) begin
            word_bytes = payload_last_byte[1:0] + 2'd1;
          end
        end
      end
      default: begin
        word = 32'h00000000;
      end
    endcase
    // The stamp register shifts out one byte a step, so its top byte is always the next
    next_byte = (state == STAMP) ? stamp[63:56] : word[{~position[1:0], 3'b000} +: 8];
  end

  spey_conv_crc32 u_crc32 (
    .crc_in     (crc),
    .data       ({word[7:0], word[15:8], word[23:16], word[31:24]}),
    .last_bytes (word_bytes),
    .crc_out    (crc_next)
  );

  // ==========================================================================
  // Byte source and entry pops
  // ==========================================================================

  always_comb begin
    step        = 1'b0;
    frame_ready = 1'b0;
    stamp_valid = 1'b0;

    case (state)
      IDLE: begin
        frame_ready = frame_valid & ~frame_first;
      end
      HEAD: begin
        // Bytes 22 and 23 need no entry. With an empty payload both entries can be
        // taken before byte 22, so HEAD goes on once the descriptor is taken.
        step        = load & (frame_valid | descriptor_taken);
        frame_ready = step & (position == 11'd21);
      end
      STAMP: begin
        step = load & stamp_held;
      end
      BODY: begin
        step        = load & frame_valid;
        frame_ready = step & ((position[2:0] == 3'd7) | payload_last);
      end
      PAD: begin
        step = load;
      end
      CHECKSUM: begin
        step      = load;
      end
      default: begin
        frame_ready = frame_valid & ~entries_done;
      end
    endcase

    // The timestamp entry stays at the head until its restated value comes back
    if ((state == HEAD || state == STAMP) && descriptor_taken && !stamp_held) begin
      stamp_valid = frame_valid;
      frame_ready = frame_valid & stamp_result_valid;
    end

    // While the MAC is in reset a started frame gives up its entries from the first
    // cycle. The store withdraws a first entry left standing, and that frame waits.
    if (!enable && state != IDLE) begin
      frame_ready = frame_valid & ~entries_done;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      position          <= '0;
      payload_empty     <= 1'b0;
      payload_last_byte <= '0;
      vc                <= '0;
      descriptor_taken  <= 1'b0;
      stamp_held        <= 1'b0;
      entries_done      <= 1'b0;
    end else begin
      if (frame_ready && frame_valid && frame_last) begin
        entries_done <= 1'b1;
      end
      if (stamp_valid && stamp_result_valid) begin
        stamp_held <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state            <= HEAD;
            position         <= '0;
            vc               <= frame_data[DESCRIPTOR_VC +: 3];
            descriptor_taken <= 1'b0;
            stamp_held       <= 1'b0;
            entries_done     <= 1'b0;
          end
        end
        HEAD: begin
          if (step) begin
            position <= position + 11'd1;
            if (position == 11'd21) begin
              payload_empty     <= (descriptor_length == 11'd0);
              payload_last_byte <= 3'(descriptor_length - 11'd1);
              descriptor_taken  <= 1'b1;
            end
            if (position == 11'd23) begin
              state <= STAMP;
            end
          end
        end
        STAMP: begin
          if (step) begin
            position <= position + 11'd1;
            if (position == PAYLOAD_FIRST - 11'd1) begin
              if (payload_empty) begin
                state <= PAD;
              end else begin
                state <= BODY;
              end
            end
          end
        end
        BODY: begin
          if (step) begin
            position <= position + 11'd1;
            if (payload_last) begin
              if (position < PAD_LAST) begin
                state <= PAD;
              end else begin
                state    <= CHECKSUM;
                position <= '0;
              end
            end
          end
        end
        PAD: begin
          if (step) begin
            position <= position + 11'd1;
            if (position == PAD_LAST) begin
              state    <= CHECKSUM;
              position <= '0;
            end
          end
        end
        CHECKSUM: begin
          if (step) begin
            position <= position + 11'd1;
            if (position[1:0] == 2'd3) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (entries_done || (frame_valid && frame_last)) begin
            state <= IDLE;
          end
        end
      endcase

      // Port in reset: the rest of the frame is read out and dropped
      if (!enable && state != IDLE && state != FLUSH) begin
        state <= FLUSH;
      end
    end
  end

  // Restated timestamp, sent from its top byte
  always_ff @(posedge clk) begin
    if (stamp_valid && stamp_result_valid) begin
      stamp <= stamp_result;
    end else if (state == STAMP && step) begin
      stamp <= {stamp[55:0], 8'h00};
    end
  end

  // ==========================================================================
  // Output register and checksum
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_last  <= 1'b0;
      crc       <= '1;
    end else begin
      if (!enable) begin
        out_valid <= 1'b0;
      end else if (load) begin
        out_valid <= step;
      end else if (out_valid && mac_tx_ready) begin
        out_valid <= 1'b0;
      end
      if (load && step) begin
        out_data <= (state == CHECKSUM) ? ~crc[8 * position[1:0] +: 8] : next_byte;
        out_last <= (state == CHECKSUM) & (position[1:0] == 2'd3);
      end

      if (start) begin
        crc <= '1;
      end else if (load && step && position[1:0] == 2'd0 && state != CHECKSUM) begin
        crc <= crc_next;
      end
    end
  end

  assign mac_tx_valid = out_valid;
  assign mac_tx_data  = out_data;
  assign mac_tx_last  = out_last;

  // Entry order against the descriptor length
  always_ff @(posedge clk) begin
    if (state == BODY && frame_ready && frame_valid && position[2:0] == 3'd7) begin
      assert (frame_last == payload_last);
    end
    if (stamp_valid && stamp_result_valid) begin
      assert (frame_last == payload_empty);
    end
  end

endmodule
