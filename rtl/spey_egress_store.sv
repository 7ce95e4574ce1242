// ============================================================================
// spey_egress_store.sv  Egress frame buffer, class queues and drain
// ============================================================================

module spey_egress_store (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              buffer_write,
  input  logic [8:0]        buffer_address,
  input  logic [63:0]       buffer_wdata,
  input  logic [63:0]       buffer_wmask,

  input  logic              queue_valid,
  input  logic [2:0]        queue_class,
  input  logic [5:0]        queue_head,
  input  logic [10:0]       queue_bytes,

  output logic [5:0]        link_address,
  input  logic [5:0]        link,

  output logic              finish_valid,
  output logic [2:0]        finish_class,
  output logic [5:0]        finish_first,
  output logic [5:0]        finish_last,
  output logic [4:0]        finish_blocks,
  input  logic              finish_ready,
  input  logic              finish_class_empty,

  output logic              frame_valid,
  output logic [63:0]       frame_data,
  output logic              frame_first,
  output logic              frame_last,
  input  logic              frame_ready,

  input  logic              mac_up,
  input  logic              tick,
  input  logic [7:0]        gate_open,
  input  logic [7:0]        window_fits,
  input  logic [7:0]        drop_request,
  output logic [7:0]        head_valid,
  output logic [7:0][10:0]  head_time,
  output logic              frame_sent,
  output logic              frame_lost
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Wire time in 64 ns units: preamble 8, header 24, timestamp 8, payload padded
  // to 60 with the header, FCS 4 and gap 12 bytes at 80 ns, plus the path to the
  // RMII domain.
  localparam int TX_ALLOWANCE_NS = 1000;
  localparam int WIRE_OVERHEAD   = 8 + 4 + 12;
  localparam int FRAME_HEADER    = 24 + 8;
  localparam int MIN_FRAME       = 60;

  // ==========================================================================
  // Class queues
  // ==========================================================================

  // A class head stays on the first block of its oldest packet until this
  // port has finished that packet.
  logic [7:0] class_busy;
  logic [5:0] class_head [8];

  // ==========================================================================
  // Frame buffer
  // ==========================================================================

  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_wdata;
  logic [63:0] sram_wmask;
  logic [63:0] sram_rdata;

  spey_sram_1p512x64 u_buffer (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_address),
    .wdata  (sram_wdata),
    .wmask  (sram_wmask),
    .rdata  (sram_rdata)
  );

  // ==========================================================================
  // Head time calculation
  // ==========================================================================

  logic        calc_valid;
  logic [2:0]  calc_class;
  logic [10:0] calc_length;
  logic [10:0] calc_bytes;
  logic [16:0] calc_numerator;
  logic [10:0] calc_units;

  always_comb begin
    calc_bytes = ((calc_length < 11'(MIN_FRAME - FRAME_HEADER)) ? 11'(MIN_FRAME - FRAME_HEADER) : calc_length)
               + 11'(FRAME_HEADER + WIRE_OVERHEAD);
    calc_numerator = {calc_bytes, 6'd0} + {2'b00, calc_bytes, 4'd0} + 17'(TX_ALLOWANCE_NS + 63);
    calc_units = 11'(calc_numerator >> 6);
  end

  // ==========================================================================
  // Drain engine
  // ==========================================================================

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_READ,
    DRAIN_CAPTURE,
    DRAIN_HOLD,
    DRAIN_NEXT,
    DRAIN_FINISH
  } drain_state_t;

  typedef enum logic [1:0] {
    MODE_SEND,
    MODE_DROP,
    MODE_LOAD
  } drain_mode_t;

  drain_state_t drain_state;
  drain_mode_t  drain_mode;
  logic [2:0]   drain_class;
  logic [2:0]   load_class;
  logic [5:0]   drain_current;
  logic [8:0]   drain_entry;
  logic [8:0]   drain_entries;
  logic [10:0]  busy_count;
  logic [63:0]  read_data;
  logic         load_pending;

  // Transmission selection: gate state, fit before close, strict priority
  logic [7:0] eligible;
  logic       select_valid;
  logic [2:0] select_class;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      eligible[c] = head_valid[c] && gate_open[c] && window_fits[c];
    end
    select_valid = 1'b0;
    select_class = '0;
    for (int c = 0; c < 8; c++) begin
      if (eligible[c]) begin
        select_valid = 1'b1;
        select_class = 3'(c);
      end
    end
    if (drain_state != DRAIN_IDLE || busy_count != 11'd0 || !mac_up) begin
      select_valid = 1'b0;
    end
  end

  logic       drop_valid;
  logic [2:0] drop_class;

  always_comb begin
    drop_valid = 1'b0;
    drop_class = '0;
    for (int c = 0; c < 8; c++) begin
      if (drop_request[c] && head_valid[c]) begin
        drop_valid = 1'b1;
        drop_class = 3'(c);
      end
    end
  end

  logic drain_read;
  logic block_done;
  logic packet_done;
  logic frame_taken;
  logic frame_withdrawn;

  assign frame_taken = frame_valid && frame_ready;

  // While the MAC is in reset the framer takes every entry of a frame it has
  // started, so a first entry left standing belongs to a frame not started. It
  // returns to the head of its class and is selected again after the reset.
  assign frame_withdrawn = drain_state == DRAIN_HOLD && drain_mode == MODE_SEND && drain_entry == 9'd0
                        && frame_valid && !frame_ready && !mac_up;

  always_comb begin
    drain_read = drain_state == DRAIN_READ && !buffer_write && !frame_valid && !load_pending;
    packet_done = drain_entry + 9'd1 >= drain_entries
               || (drain_mode == MODE_DROP && {drain_entry[8:3], 3'b111} + 9'd1 >= drain_entries);
    block_done = drain_entry[2:0] == 3'b111 || packet_done || drain_mode == MODE_DROP;
  end

  // Finish report: the chain from the class head to the current block. It is
  // given from its own state, so that the block manager sees only flops.
  always_comb begin
    finish_valid = drain_state == DRAIN_FINISH;
    finish_class = drain_class;
    finish_first = class_head[drain_class];
    finish_last = drain_current;
    finish_blocks = 5'((drain_entries + 9'd7) >> 3);
  end

  assign link_address = drain_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_mode <= MODE_SEND;
      drain_class <= '0;
      drain_current <= '0;
      drain_entry <= '0;
      drain_entries <= '0;
      busy_count <= '0;
      frame_valid <= 1'b0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      head_valid <= '0;
      class_busy <= '0;
      load_pending <= 1'b0;
      load_class <= '0;
      calc_valid <= 1'b0;
      calc_class <= '0;
      calc_length <= '0;
      frame_sent <= 1'b0;
      frame_lost <= 1'b0;
      for (int c = 0; c < 8; c++) begin
        head_time[c] <= '0;
        class_head[c] <= '0;
      end
    end else begin
      frame_sent <= 1'b0;
      frame_lost <= 1'b0;

      if (busy_count != 11'd0 && tick) begin
        busy_count <= busy_count - 11'd1;
      end

      // head time results
      if (calc_valid) begin
        head_time[calc_class] <= calc_units;
        head_valid[calc_class] <= 1'b1;
      end

      // queue a finished packet
      calc_valid <= 1'b0;
      if (queue_valid && !class_busy[queue_class]) begin
        class_busy[queue_class] <= 1'b1;
        class_head[queue_class] <= queue_head;
        calc_valid <= 1'b1;
        calc_class <= queue_class;
        calc_length <= queue_bytes;
      end else if (load_pending) begin
        load_pending <= 1'b0;
        calc_valid <= 1'b1;
        calc_class <= load_class;
        calc_length <= read_data[44:34];
      end

      if (frame_taken) begin
        frame_valid <= 1'b0;
      end

      case (drain_state)
        DRAIN_IDLE: begin
          if (select_valid) begin
            drain_state <= DRAIN_READ;
            drain_mode <= MODE_SEND;
            drain_class <= select_class;
            drain_current <= class_head[select_class];
            drain_entry <= '0;
            drain_entries <= 9'd2;
            busy_count <= head_time[select_class];
            head_valid[select_class] <= 1'b0;
          end else if (drop_valid) begin
            drain_state <= DRAIN_READ;
            drain_mode <= MODE_DROP;
            drain_class <= drop_class;
            drain_current <= class_head[drop_class];
            drain_entry <= '0;
            drain_entries <= 9'd2;
            head_valid[drop_class] <= 1'b0;
          end
        end

        DRAIN_READ: begin
          if (drain_read) begin
            drain_state <= DRAIN_CAPTURE;
          end
        end

        DRAIN_CAPTURE: begin
          drain_state <= DRAIN_HOLD;
          if (drain_mode == MODE_SEND) begin
            frame_valid <= 1'b1;
            frame_first <= drain_entry == 9'd0;
            frame_last <= drain_entry != 9'd0 && drain_entry + 9'd1 >= drain_entries;
          end
        end

        DRAIN_HOLD: begin
          if (drain_entry == 9'd0) begin
            drain_entries <= 9'd2 + 9'({3'b000, read_data[44:37]}) + 9'(read_data[36:34] != 3'd0);
          end
          if (drain_mode == MODE_LOAD) begin
            load_pending <= 1'b1;
            load_class <= drain_class;
            drain_state <= DRAIN_IDLE;
          end else if (frame_withdrawn) begin
            frame_valid <= 1'b0;
            busy_count <= '0;
            head_valid[drain_class] <= 1'b1;
            drain_state <= DRAIN_IDLE;
          end else if (drain_mode == MODE_DROP || !frame_valid || frame_taken) begin
            drain_state <= DRAIN_NEXT;
          end
        end

        DRAIN_NEXT: begin
          if (!block_done) begin
            drain_entry <= drain_entry + 9'd1;
            drain_state <= DRAIN_READ;
          end else if (!packet_done) begin
            drain_current <= link;
            drain_entry <= {drain_entry[8:3] + 6'd1, 3'b000};
            if (drain_mode == MODE_DROP) begin
              drain_state <= DRAIN_NEXT;
            end else begin
              drain_state <= DRAIN_READ;
            end
          end else begin
            drain_state <= DRAIN_FINISH;
          end
        end

        DRAIN_FINISH: begin
          if (finish_ready) begin
            frame_sent <= drain_mode == MODE_SEND;
            frame_lost <= drain_mode == MODE_DROP;
            if (finish_class_empty) begin
              class_busy[drain_class] <= 1'b0;
              drain_state <= DRAIN_IDLE;
            end else begin
              class_head[drain_class] <= link;
              drain_current <= link;
              drain_mode <= MODE_LOAD;
              drain_entry <= '0;
              drain_entries <= 9'd2;
              drain_state <= DRAIN_READ;
            end
          end
        end

        default: begin
          drain_state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // Macro output goes straight into this flop
  always_ff @(posedge clk) begin
    if (drain_state == DRAIN_CAPTURE) begin
      read_data <= sram_rdata;
    end
  end

  assign frame_data = read_data;

  // ==========================================================================
  // Frame buffer port: write commands first, then the drain
  // ==========================================================================

  always_comb begin
    sram_enable = buffer_write || drain_read;
    sram_write = buffer_write;
    sram_address = buffer_write ? buffer_address : {drain_current, drain_entry[2:0]};
    sram_wdata = buffer_wdata;
    sram_wmask = buffer_wmask;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(finish_valid && drain_current == class_head[drain_class] && finish_blocks != 5'd1));
    end
  end

endmodule
