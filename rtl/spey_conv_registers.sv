// ============================================================================
// spey_conv_registers.sv  Converter registers, counters and header lookup
// ============================================================================

module spey_conv_registers (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            reg_sel,
  input  logic            reg_write,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ready,
  output logic [31:0]     reg_rdata,
  output logic            reg_error,

  output logic [7:0][2:0] cfg_vc_pcp,
  input  logic            header_port,
  input  logic [7:0]      header_vc_select,
  input  logic [7:0]      header_index_select,
  output logic [31:0]     header_word,

  input  logic            discarded_a,
  input  logic            discarded_b,
  input  logic            lost_a,
  input  logic            lost_b,
  input  logic            packet_committed
);

  localparam int PACKET_COUNT_WIDTH = 16;
  localparam int ERROR_COUNT_WIDTH  = 16;

  // Fields of one VC block
  localparam logic [2:0] FIELD_DA_HIGH = 3'd0;
  localparam logic [2:0] FIELD_DA_LOW  = 3'd1;
  localparam logic [2:0] FIELD_TAG     = 3'd4;

  // ==========================================================================
  // Register select
  // ==========================================================================

  logic access_select;
  logic access_write;

  spey_reg_select u_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .access_select (access_select),
    .access_write  (access_write)
  );

  logic [47:0]      destination [8];
  logic [47:0]      source      [2];
  logic [7:0][15:0] ethertype;
  logic [7:0][2:0]  pcp;
  logic [7:0][11:0] vid;

  logic [ERROR_COUNT_WIDTH-1:0]  discarded_count;
  logic [ERROR_COUNT_WIDTH-1:0]  lost_count;
  logic [PACKET_COUNT_WIDTH-1:0] packet_count;

  logic       vc_block;
  logic       counter_offset;
  logic       source_offset;
  logic [2:0] vc;
  logic [2:0] field;
  logic       valid_offset;
  logic [6:0] read_offset;

  assign vc_block       = (reg_addr[11:8] == 4'h1)
                        & (reg_addr[4:2] == FIELD_DA_HIGH || reg_addr[4:2] == FIELD_DA_LOW
                           || reg_addr[4:2] == FIELD_TAG)
                        & (reg_addr[1:0] == 2'd0);
  assign counter_offset = (reg_addr[11:4] == 8'h00) & (reg_addr[3:2] != 2'd3) & (reg_addr[1:0] == 2'd0);
  assign source_offset  = (reg_addr[11:4] == 8'h01) & (reg_addr[1:0] == 2'd0);
  assign vc             = reg_addr[7:5];
  assign field          = reg_addr[4:2];

  // Counters are read only: a write to them is refused like an unmapped offset
  assign valid_offset = vc_block | source_offset | (counter_offset & ~access_write);

  // ==========================================================================
  // VC registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 8; channel++) begin
        destination[channel] <= '0;
      end
      source[0]   <= '0;
      source[1]   <= '0;
      ethertype   <= '0;
      pcp         <= '0;
      vid         <= '0;
    end else if (access_write && source_offset) begin
      for (int port = 0; port < 2; port++) begin
        if (reg_addr[3] == 1'(port)) begin
          if (reg_addr[2]) begin
            source[port][31:0] <= reg_wdata;
          end else begin
            source[port][47:32] <= reg_wdata[15:0];
          end
        end
      end
    end else if (access_write && vc_block) begin
      for (int channel = 0; channel < 8; channel++) begin
        if (vc == 3'(channel)) begin
          case (field)
            FIELD_DA_HIGH: destination[channel][47:32] <= reg_wdata[15:0];
            FIELD_DA_LOW:  destination[channel][31:0]  <= reg_wdata;
            default: begin
              ethertype[channel] <= reg_wdata[31:16];
              pcp[channel]       <= reg_wdata[14:12];
              vid[channel]       <= reg_wdata[11:0];
            end
          endcase
        end
      end
    end
  end

  assign cfg_vc_pcp = pcp;

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded_count <= '0;
      lost_count      <= '0;
      packet_count    <= '0;
    end else begin
      discarded_count <= discarded_count + ERROR_COUNT_WIDTH'(discarded_a) + ERROR_COUNT_WIDTH'(discarded_b);
      lost_count      <= lost_count + ERROR_COUNT_WIDTH'(lost_a) + ERROR_COUNT_WIDTH'(lost_b);
      packet_count    <= packet_count + PACKET_COUNT_WIDTH'(packet_committed);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready   <= 1'b0;
      reg_error   <= 1'b0;
      read_offset <= '0;
    end else begin
      reg_ready <= access_select;
      reg_error <= access_select & ~valid_offset;
      if (access_select) begin
        read_offset <= reg_addr[8:2];
      end
    end
  end

  // The register block takes the read data one cycle after reg_ready, over a two-cycle
  // path from read_offset, so the offset must hold until then
  always @(posedge clk) begin
    if (rst_n && reg_ready) begin
      assert (!access_select);
    end
  end

  logic [47:0] read_destination;
  logic [47:0] read_source;

  assign read_destination = destination[read_offset[5:3]];
  assign read_source      = source[read_offset[1]];

  always_comb begin
    reg_rdata = 32'h00000000;
    if (read_offset[6]) begin
      case (read_offset[2:0])
        FIELD_DA_HIGH: reg_rdata = {16'h0000, read_destination[47:32]};
        FIELD_DA_LOW:  reg_rdata = read_destination[31:0];
        FIELD_TAG:     reg_rdata = {ethertype[read_offset[5:3]], 1'b0, pcp[read_offset[5:3]],
                                    vid[read_offset[5:3]]};
        default:       reg_rdata = 32'h00000000;
      endcase
    end else if (read_offset[2]) begin
      if (read_offset[0]) begin
        reg_rdata = read_source[31:0];
      end else begin
        reg_rdata = {16'h0000, read_source[47:32]};
      end
    end else begin
      case (read_offset[1:0])
        2'd0:    reg_rdata = 32'(discarded_count);
        2'd1:    reg_rdata = 32'(lost_count);
        2'd2:    reg_rdata = 32'(packet_count);
        default: reg_rdata = 32'h00000000;
      endcase
    end
  end

  // ==========================================================================
  // Header words 0 to 5 for the framers (the framer puts the sequence number in word 5)
  // ==========================================================================

  // VC and word index come one-hot, so that each select line drives one AND-OR term
  // per bit
  logic [47:0] header_destination;
  logic [47:0] header_source;
  logic [15:0] header_tci;
  logic [15:0] header_ethertype;

  assign header_source = source[header_port];

  always_comb begin
    header_destination = '0;
    header_tci         = '0;
    header_ethertype   = '0;
    for (int c = 0; c < 8; c++) begin
      header_destination = header_destination | (destination[c] & {48{header_vc_select[c]}});
      header_tci         = header_tci | ({pcp[c], 1'b0, vid[c]} & {16{header_vc_select[c]}});
      header_ethertype   = header_ethertype | (ethertype[c] & {16{header_vc_select[c]}});
    end
  end

  always_comb begin
    header_word = ({32{header_index_select[0]}} & header_destination[47:16])
                | ({32{header_index_select[1]}} & {header_destination[15:0], header_source[47:32]})
                | ({32{header_index_select[2]}} & header_source[31:0])
                | ({32{header_index_select[3]}} & {16'h8100, header_tci})
                | ({32{header_index_select[4]}} & 32'hF1C1_0000)
                | ({32{|header_index_select[7:5]}} & {16'h0000, header_ethertype});
  end

endmodule
