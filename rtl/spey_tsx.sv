// ============================================================================
// spey_tsx.sv  Time bases and timestamp translators
// ============================================================================

module spey_tsx #(
  parameter logic [63:0] MAC_RX_LATENCY_NS = 64'd101
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic [63:0] tsn_time,
  output logic [63:0] lane_time,

  input  logic        l2t_a_valid,
  input  logic [63:0] l2t_a_time,
  output logic        l2t_a_result_valid,
  output logic [63:0] l2t_a_result,
  input  logic        l2t_b_valid,
  input  logic [63:0] l2t_b_time,
  output logic        l2t_b_result_valid,
  output logic [63:0] l2t_b_result,
  input  logic        t2l_a_valid,
  input  logic [63:0] t2l_a_time,
  output logic        t2l_a_result_valid,
  output logic [63:0] t2l_a_result,
  input  logic        t2l_b_valid,
  input  logic [63:0] t2l_b_time,
  output logic        t2l_b_result_valid,
  output logic [63:0] t2l_b_result,

  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  localparam logic [31:0] STEP_RESET  = 32'h0855_5555;
  localparam logic [31:0] RATIO_RESET = 32'h4000_0000;

  // Register offsets
  localparam logic [11:0] TSN_TIME_HI     = 12'h000;
  localparam logic [11:0] TSN_TIME_LO     = 12'h004;
  localparam logic [11:0] LANE_TIME_HI    = 12'h008;
  localparam logic [11:0] LANE_TIME_LO    = 12'h00C;
  localparam logic [11:0] TSN_STEP        = 12'h010;
  localparam logic [11:0] LANE_STEP       = 12'h014;
  localparam logic [11:0] L2T_REF_IN_HI   = 12'h020;
  localparam logic [11:0] L2T_REF_IN_LO   = 12'h024;
  localparam logic [11:0] L2T_REF_OUT_HI  = 12'h028;
  localparam logic [11:0] L2T_REF_OUT_LO  = 12'h02C;
  localparam logic [11:0] L2T_RATIO       = 12'h030;
  localparam logic [11:0] T2L_REF_IN_HI   = 12'h040;
  localparam logic [11:0] T2L_REF_IN_LO   = 12'h044;
  localparam logic [11:0] T2L_REF_OUT_HI  = 12'h048;
  localparam logic [11:0] T2L_REF_OUT_LO  = 12'h04C;
  localparam logic [11:0] T2L_RATIO       = 12'h050;

  // ==========================================================================
  // Register select
  // ==========================================================================

  logic access_select;
  logic access_write;

  spey_reg_select u_select (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .access_select (access_select),
    .access_write  (access_write)
  );

  // ==========================================================================
  // Time bases
  // ==========================================================================

  logic [31:0] tsn_step;
  logic [31:0] lane_step;
  logic [23:0] tsn_fraction;
  logic [23:0] lane_fraction;
  logic [87:0] tsn_next;
  logic [87:0] lane_next;
  logic [31:0] high_written;

  // The step covers the fraction and the low 8 ns bits, the rest only takes the carry
  logic        tsn_carry;
  logic        lane_carry;
  logic [31:0] tsn_low_next;
  logic [31:0] lane_low_next;
  logic [55:0] tsn_high_next;
  logic [55:0] lane_high_next;
  logic [55:0] tsn_high_step;
  logic [55:0] lane_high_step;
  logic        tsn_wrap_unused;
  logic        lane_wrap_unused;

  spey_tsx_adder #(
    .WIDTH (32)
  ) u_tsn_low (
    .a         ({tsn_time[7:0], tsn_fraction}),
    .b         (tsn_step),
    .carry_in  (1'b0),
    .sum       (tsn_low_next),
    .carry_out (tsn_carry)
  );

  // The high part is incremented beside the low sum and chosen by its carry
  spey_tsx_adder #(
    .WIDTH (56)
  ) u_tsn_high (
    .a         (tsn_time[63:8]),
    .b         (56'd0),
    .carry_in  (1'b1),
    .sum       (tsn_high_step),
    .carry_out (tsn_wrap_unused)
  );

  assign tsn_high_next = tsn_carry ? tsn_high_step : tsn_time[63:8];

  spey_tsx_adder #(
    .WIDTH (32)
  ) u_lane_low (
    .a         ({lane_time[7:0], lane_fraction}),
    .b         (lane_step),
    .carry_in  (1'b0),
    .sum       (lane_low_next),
    .carry_out (lane_carry)
  );

  spey_tsx_adder #(
    .WIDTH (56)
  ) u_lane_high (
    .a         (lane_time[63:8]),
    .b         (56'd0),
    .carry_in  (1'b1),
    .sum       (lane_high_step),
    .carry_out (lane_wrap_unused)
  );

  assign lane_high_next = lane_carry ? lane_high_step : lane_time[63:8];

  assign tsn_next  = {tsn_high_next, tsn_low_next};
  assign lane_next = {lane_high_next, lane_low_next};

  // A write of LO loads the time with the HI word written before it and clears the fraction
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tsn_time      <= '0;
      tsn_fraction  <= '0;
      lane_time     <= '0;
      lane_fraction <= '0;
    end else begin
      if (access_write && reg_addr == TSN_TIME_LO) begin
        tsn_time     <= {high_written, reg_wdata};
        tsn_fraction <= '0;
      end else begin
        {tsn_time, tsn_fraction} <= tsn_next;
      end
      if (access_write && reg_addr == LANE_TIME_LO) begin
        lane_time     <= {high_written, reg_wdata};
        lane_fraction <= '0;
      end else begin
        {lane_time, lane_fraction} <= lane_next;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [63:0] l2t_reference_in;
  logic [63:0] l2t_reference_out;
  logic [31:0] l2t_ratio;
  logic [63:0] t2l_reference_in;
  logic [63:0] t2l_reference_out;
  logic [31:0] t2l_ratio;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      high_written      <= '0;
      tsn_step          <= STEP_RESET;
      lane_step         <= STEP_RESET;
      l2t_reference_in  <= '0;
      l2t_reference_out <= '0;
      l2t_ratio         <= RATIO_RESET;
      t2l_reference_in  <= '0;
      t2l_reference_out <= '0;
      t2l_ratio         <= RATIO_RESET;
    end else if (access_write) begin
      case (reg_addr)
        TSN_TIME_HI:    high_written              <= reg_wdata;
        LANE_TIME_HI:   high_written              <= reg_wdata;
        TSN_STEP:       tsn_step                  <= reg_wdata;
        LANE_STEP:      lane_step                 <= reg_wdata;
        L2T_REF_IN_HI:  l2t_reference_in[63:32]   <= reg_wdata;
        L2T_REF_IN_LO:  l2t_reference_in[31:0]    <= reg_wdata;
        L2T_REF_OUT_HI: l2t_reference_out[63:32]  <= reg_wdata;
        L2T_REF_OUT_LO: l2t_reference_out[31:0]   <= reg_wdata;
        L2T_RATIO:      l2t_ratio                 <= reg_wdata;
        T2L_REF_IN_HI:  t2l_reference_in[63:32]   <= reg_wdata;
        T2L_REF_IN_LO:  t2l_reference_in[31:0]    <= reg_wdata;
        T2L_REF_OUT_HI: t2l_reference_out[63:32]  <= reg_wdata;
        T2L_REF_OUT_LO: t2l_reference_out[31:0]   <= reg_wdata;
        T2L_RATIO:      t2l_ratio                 <= reg_wdata;
        default:        ;
      endcase
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // The register block takes the read data one cycle after reg_ready, so the offset is
  // kept until the next request. One LO snapshot serves both time bases: it holds the
  // low word of the time whose HI word was read last, taken in the cycle that the HI
  // word is taken.
  logic [31:0] low_snapshot;
  logic        read_pending;
  logic        read_taken;
  logic [4:0]  read_index;
  logic        read_outside;
  logic [11:0] read_offset;
  logic        read_error;
  logic        offset_error;

  // Offsets are decoded again in the answering cycle, so only bits 6 to 2 are kept
  assign offset_error = (reg_addr[11:7] != 5'd0) | (reg_addr[1:0] != 2'd0);
  assign read_offset  = {5'd0, read_index, 2'd0};

  always_comb begin
    read_error = read_outside;
    case (read_offset)
      TSN_TIME_HI:    reg_rdata = tsn_time[63:32];
      TSN_TIME_LO:    reg_rdata = low_snapshot;
      LANE_TIME_HI:   reg_rdata = lane_time[63:32];
      LANE_TIME_LO:   reg_rdata = low_snapshot;
      TSN_STEP:       reg_rdata = tsn_step;
      LANE_STEP:      reg_rdata = lane_step;
      L2T_REF_IN_HI:  reg_rdata = l2t_reference_in[63:32];
      L2T_REF_IN_LO:  reg_rdata = l2t_reference_in[31:0];
      L2T_REF_OUT_HI: reg_rdata = l2t_reference_out[63:32];
      L2T_REF_OUT_LO: reg_rdata = l2t_reference_out[31:0];
      L2T_RATIO:      reg_rdata = l2t_ratio;
      T2L_REF_IN_HI:  reg_rdata = t2l_reference_in[63:32];
      T2L_REF_IN_LO:  reg_rdata = t2l_reference_in[31:0];
      T2L_REF_OUT_HI: reg_rdata = t2l_reference_out[63:32];
      T2L_REF_OUT_LO: reg_rdata = t2l_reference_out[31:0];
      T2L_RATIO:      reg_rdata = t2l_ratio;
      default: begin
        reg_rdata  = 32'd0;
        read_error = 1'b1;
      end
    endcase
    if (!read_pending || read_outside) begin
      reg_rdata = 32'd0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_ready    <= 1'b0;
      read_taken   <= 1'b0;
      read_pending <= 1'b0;
      read_index   <= '0;
      read_outside <= 1'b0;
      low_snapshot <= '0;
    end else begin
      reg_ready    <= access_select;
      read_taken   <= reg_ready;
      if (access_select) begin
        read_pending <= ~access_write;
        read_index   <= reg_addr[6:2];
        read_outside <= offset_error;
      end
      if (read_taken && read_pending && read_offset == TSN_TIME_HI) begin
        low_snapshot <= tsn_time[31:0];
      end else if (read_taken && read_pending && read_offset == LANE_TIME_HI) begin
        low_snapshot <= lane_time[31:0];
      end
    end
  end

  assign reg_error = reg_ready & read_error;

  // Read offset held while the answer is collected (two-cycle path to the register block)
  always @(posedge clk_core) begin
    if (rst_core_n && reg_ready) begin
      assert (!access_select);
    end
  end

  // ==========================================================================
  // Translator shared by four requesters
  // ==========================================================================

  logic [3:0]  result_valid;
  logic [63:0] result;

  // The MAC stamps carry the receive crossing latency, which the TSN-to-lane direction
  // removes inside its difference to keep a 64-bit subtract off the stamp path
  spey_tsx_translator #(
    .T2L_LATENCY (MAC_RX_LATENCY_NS)
  ) u_translator (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .request_valid     ({t2l_b_valid, t2l_a_valid, l2t_b_valid, l2t_a_valid}),
    .request_time      ({t2l_b_time, t2l_a_time, l2t_b_time, l2t_a_time}),
    .result_valid      (result_valid),
    .result            (result),
    .l2t_reference_in  (l2t_reference_in),
    .l2t_reference_out (l2t_reference_out),
    .l2t_ratio         (l2t_ratio),
    .t2l_reference_in  (t2l_reference_in),
    .t2l_reference_out (t2l_reference_out),
    .t2l_ratio         (t2l_ratio)
  );

  assign l2t_a_result_valid = result_valid[0];
  assign l2t_b_result_valid = result_valid[1];
  assign t2l_a_result_valid = result_valid[2];
  assign t2l_b_result_valid = result_valid[3];
  assign l2t_a_result       = result;
  assign l2t_b_result       = result;
  assign t2l_a_result       = result;
  assign t2l_b_result       = result;

endmodule
