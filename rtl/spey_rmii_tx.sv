// ============================================================================
// spey_rmii_tx.sv  RMII transmitter: preamble, bytes and gap
// ============================================================================

module spey_rmii_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fifo_valid,
  input  logic [8:0] fifo_data,
  output logic       fifo_pop,
  output logic [1:0] txd,
  output logic       tx_en,
  output logic       frame_done
);

  // 8 bytes of preamble and SFD, 12 bytes of gap, in dibits
  localparam logic [5:0] PREAMBLE_LAST = 6'd31;
  localparam logic [5:0] GAP_LAST      = 6'd47;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    GAP,
    FLUSH
  } state_t;

  state_t     state;
  logic [5:0] count;
  logic [7:0] data_byte;
  logic       data_last;
  logic       byte_end;
  logic       underrun;

  // A frame starts as soon as its first byte is here. The framer supplies a byte at least every
  // 8 core cycles (67 ns), faster than the line takes one (80 ns), and the 640 ns of preamble
  // cover the crossing, so a started frame cannot run dry.
  assign byte_end = (state == DATA) && (count[1:0] == 2'd3);
  assign underrun = byte_end && !data_last && !fifo_valid;

  // The frame is counted at the edge that takes its last dibit off txd. The count reaches
  // the core within two rmii cycles, so a reset later in the gap keeps it.
  assign frame_done = (state == GAP) && (count == 6'd0);

  always_comb begin
    fifo_pop = 1'b0;
    case (state)
      PREAMBLE: fifo_pop = (count == PREAMBLE_LAST);
      DATA:     fifo_pop = byte_end && !data_last && fifo_valid;
      FLUSH:    fifo_pop = fifo_valid;
      default:  fifo_pop = 1'b0;
    endcase
  end

  // Byte register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_byte <= '0;
      data_last <= 1'b0;
    end else if (fifo_pop) begin
      data_byte <= fifo_data[7:0];
      data_last <= fifo_data[8];
    end
  end

  // Sequence and port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      txd   <= 2'b00;
      tx_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (fifo_valid) begin
            state <= PREAMBLE;
            count <= 6'd1;
            txd   <= 2'b01;
            tx_en <= 1'b1;
          end else begin
            txd   <= 2'b00;
            tx_en <= 1'b0;
          end
        end
        PREAMBLE: begin
          txd   <= (count == PREAMBLE_LAST) ? 2'b11 : 2'b01;
          tx_en <= 1'b1;
          if (count == PREAMBLE_LAST) begin
            state <= DATA;
            count <= '0;
          end else begin
            count <= count + 6'd1;
          end
        end
        DATA: begin
          txd   <= data_byte[2*count[1:0] +: 2];
          tx_en <= 1'b1;
          count <= count + 6'd1;
          if (byte_end && data_last) begin
            state <= GAP;
            count <= '0;
          end else if (underrun) begin
            state <= FLUSH;
          end
        end
        GAP: begin
          txd   <= 2'b00;
          tx_en <= 1'b0;
          count <= count + 6'd1;
          if (count == GAP_LAST) begin
            state <= IDLE;
          end
        end
        default: begin
          // Underrun: the frame is cut short, which the far end sees as a bad FCS, and the rest
          // of it is discarded
          txd   <= 2'b00;
          tx_en <= 1'b0;
          count <= '0;
          if (fifo_pop && fifo_data[8]) begin
            state <= GAP;
          end
        end
      endcase
    end
  end

endmodule
