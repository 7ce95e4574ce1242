// ============================================================================
// spey_rmii_rx.sv  RMII receiver: preamble, bytes and FCS check
// ============================================================================

module spey_rmii_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] rxd,
  input  logic       crs_dv,
  input  logic       rx_er,
  output logic       entry_valid,
  output logic [9:0] entry
);

  // Entry tags, entry = {tag, data}
  localparam logic [1:0] TAG_BYTE     = 2'd0;
  localparam logic [1:0] TAG_FIRST    = 2'd1;
  localparam logic [1:0] TAG_END_BAD  = 2'd2;
  localparam logic [1:0] TAG_END_GOOD = 2'd3;

  localparam logic [31:0] CRC_POLY    = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int          MIN_FRAME   = 64;
  localparam int          MAX_FRAME   = 1528;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    DROP
  } state_t;

  state_t      state;
  logic [1:0]  rxd_pin;
  logic        crs_dv_pin;
  logic        rx_er_pin;
  logic [5:0]  shift;
  logic [1:0]  dibit_index;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [10:0] length;
  logic        error_seen;
  logic        residue_seen;
  logic        data_dibit;
  logic        carrier_end;
  logic        oversize;
  logic        length_cut;
  logic        byte_done;
  logic        frame_done;
  logic        frame_good;

  // Input flops at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_pin    <= 2'b00;
      crs_dv_pin <= 1'b0;
      rx_er_pin  <= 1'b0;
    end else begin
      rxd_pin    <= rxd;
      crs_dv_pin <= crs_dv;
      rx_er_pin  <= rx_er;
    end
  end

  // CRC-32, two bits a cycle, rxd[0] first
  function automatic logic [31:0] crc_bit(input logic [31:0] value, input logic data_bit);
    crc_bit = (value >> 1) ^ ((value[0] ^ data_bit) ? CRC_POLY : 32'd0);
  endfunction

  assign crc_next = crc_bit(crc_bit(crc, rxd_pin[0]), rxd_pin[1]);

  // Frame events
  // After carrier loss the PHY holds crs_dv low on the first dibit of each nibble while data
  // remain. That dibit is taken as data, and the frame ends only where crs_dv is low on the
  // second dibit too, so the FCS and byte alignment are judged one dibit early (residue_seen).
  assign data_dibit  = (state == DATA) && (crs_dv_pin || !dibit_index[0]);
  assign carrier_end = (state == DATA) && !crs_dv_pin && dibit_index[0];
  assign byte_done   = (state == DATA) && crs_dv_pin && (dibit_index == 2'd3);

  // A bad end takes the place of byte 1,529 and the rest of the frame is dropped. The
  // converter streams the lane packet before the end, so the cut keeps it within 1,492 bytes.
  assign oversize   = (length > 11'(MAX_FRAME));
  assign length_cut = byte_done && (length == 11'(MAX_FRAME));
  assign frame_done = carrier_end && (length != 11'd0) && !oversize;
  assign frame_good = residue_seen && (length >= 11'(MIN_FRAME)) && !error_seen;

  assign entry_valid = (byte_done || frame_done) && !oversize;

  always_comb begin
    if (frame_done) begin
      entry = {frame_good ? TAG_END_GOOD : TAG_END_BAD, 8'd0};
    end else if (length_cut) begin
      entry = {TAG_END_BAD, 8'd0};
    end else begin
      entry = {(length == 11'd0) ? TAG_FIRST : TAG_BYTE, rxd_pin, shift};
    end
  end

  // Frame state
  // After a reset the receiver hunts for a preamble, so a frame that starts in the first cycle
  // after the release is received; one caught in its data fails the preamble or the FCS check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (crs_dv_pin) begin
            if (rxd_pin == 2'b01) begin
              state <= PREAMBLE;
            end else if (rxd_pin != 2'b00) begin
              state <= DROP;
            end
          end
        end
        PREAMBLE: begin
          if (!crs_dv_pin) begin
            state <= IDLE;
          end else if (rxd_pin == 2'b11) begin
            state <= DATA;
          end else if (rxd_pin != 2'b01) begin
            state <= DROP;
          end
        end
        DATA: begin
          if (carrier_end) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!crs_dv_pin) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Byte assembly, length and CRC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift        <= '0;
      dibit_index  <= '0;
      crc          <= '1;
      length       <= '0;
      error_seen   <= 1'b0;
      residue_seen <= 1'b0;
    end else if (data_dibit) begin
      shift       <= {rxd_pin, shift[5:2]};
      dibit_index <= dibit_index + 2'd1;
      crc         <= crc_next;
      if (byte_done && !oversize) begin
        length <= length + 11'd1;
      end
      if (rx_er_pin) begin
        error_seen <= 1'b1;
      end
      if (!dibit_index[0]) begin
        residue_seen <= !crs_dv_pin && (dibit_index == 2'd0) && (crc == CRC_RESIDUE);
      end
    end else if (state != DATA) begin
      dibit_index  <= '0;
      crc          <= '1;
      length       <= '0;
      error_seen   <= 1'b0;
      residue_seen <= 1'b0;
    end
  end

endmodule
