// ============================================================================
// spey_tsx_translator.sv  Shared iterative timestamp translator
// ============================================================================

module spey_tsx_translator #(
  parameter logic [63:0] T2L_LATENCY = 64'd0
) (
  input  logic            clk,
  input  logic            rst_n,

  // Requesters 0 and 1 restate lane time, 2 and 3 TSN time
  input  logic [3:0]      request_valid,
  input  logic [3:0][63:0] request_time,
  output logic [3:0]      result_valid,
  output logic [63:0]     result,

  input  logic [63:0]     l2t_reference_in,
  input  logic [63:0]     l2t_reference_out,
  input  logic [31:0]     l2t_ratio,
  input  logic [63:0]     t2l_reference_in,
  input  logic [63:0]     t2l_reference_out,
  input  logic [31:0]     t2l_ratio
);

  // A translation takes 14 cycles from grant to result. A request waits for at most
  // three others, so its worst-case latency is 4 x 14 = 56 cycles from valid to result.
  localparam int          SERVICE_CYCLES = 14;

  // Steps of one translation
  localparam logic [3:0]  STEP_RANGE_LOW    = 4'd0;
  localparam logic [3:0]  STEP_RANGE_HIGH   = 4'd1;
  localparam logic [3:0]  STEP_MULTIPLY     = 4'd2;
  localparam logic [3:0]  STEP_MULTIPLY_TOP = STEP_MULTIPLY + 4'd9;
  localparam logic [3:0]  STEP_OFFSET_LOW   = 4'd12;
  localparam logic [3:0]  STEP_RESULT       = 4'(SERVICE_CYCLES - 1);

  // carry holds the low-half carry of the range check, then the borrow between difference
  // digits, then the low-word carry of the offset add. The product register holds the
  // product shifted right by 30, and after the low offset add the result's low word.
  logic        busy;
  logic [3:0]  step;
  logic [1:0]  requester;
  logic        carry;
  logic        saturate;
  logic        negative;
  logic [3:0]  digit_raw;
  logic [36:0] product_high;
  logic [5:0]  product_low;

  logic [63:0] time_in;
  logic [63:0] reference_in;
  logic [63:0] reference_out;
  logic [31:0] ratio;
  logic        finishing;
  logic [3:0]  time_select;
  logic        ratio_t2l;
  logic        output_t2l;

  // A one-hot copy of requester picks the time operand, to keep the 64-bit time
  // select off the fanout tree of the reference selects.
  always_comb begin
    time_in = '0;
    for (int i = 0; i < 4; i++) begin
      time_in = time_in | (request_time[i] & {64{time_select[i]}});
    end
  end

  // The ratio and the output reference are selected by copies of requester[1], taken
  // in the first two steps and first used in steps 2 and 12, to split its fanout
  assign reference_in  = requester[1] ? t2l_reference_in  : l2t_reference_in;
  assign reference_out = output_t2l   ? t2l_reference_out : l2t_reference_out;
  assign ratio         = ratio_t2l    ? t2l_ratio         : l2t_ratio;
  assign finishing     = busy & (step == STEP_RESULT);

  // Difference operands
  logic [63:0] time_offset;
  logic [63:0] difference_sum;
  logic [63:0] difference_carry;

  // TSN-to-lane times arrive T2L_LATENCY late, so t_in - ref_in - T2L_LATENCY is
  // formed as one carry-save row ahead of the existing carry chain
  assign time_offset      = requester[1] ? -T2L_LATENCY : 64'd0;
  assign difference_sum   = time_in ^ ~reference_in ^ time_offset;
  assign difference_carry = ((time_in & ~reference_in) | (time_in & time_offset)
                             | (~reference_in & time_offset)) << 1;

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  logic [3:0] eligible;
  logic       grant;
  logic [1:0] granted;

  // The requester being answered still holds valid in its result cycle
  always_comb begin
    eligible = request_valid;
    if (finishing) begin
      eligible[requester] = 1'b0;
    end
    grant   = (~busy | finishing) & (|eligible);
    granted = requester;
    for (int i = 4; i >= 1; i--) begin
      if (eligible[2'(requester + 2'(i))]) begin
        granted = 2'(requester + 2'(i));
      end
    end
  end

  // ==========================================================================
  // Shared 32-bit adder
  // ==========================================================================

  // The range check has an adder of its own, so that the time operand never
  // reaches the product and result registers through the shared one
  logic [31:0] range_a;
  logic [31:0] range_b;
  logic        range_carry_in;
  logic [31:0] range_sum;
  logic        range_carry_out;

  always_comb begin
    if (step == STEP_RANGE_LOW) begin
      range_a        = difference_sum[31:0];
      range_b        = difference_carry[31:0];
      range_carry_in = 1'b1;
    end else begin
      range_a        = difference_sum[63:32];
      range_b        = difference_carry[63:32];
      range_carry_in = carry;
    end
  end

  spey_tsx_adder #(
    .WIDTH (32)
  ) u_range (
    .a         (range_a),
    .b         (range_b),
    .carry_in  (range_carry_in),
    .sum       (range_sum),
    .carry_out (range_carry_out)
  );

  // ref_out + product in two halves
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_carry_in;
  logic [31:0] add_sum;
  logic        add_carry_out;

  always_comb begin
    if (step == STEP_OFFSET_LOW) begin
      add_a        = reference_out[31:0];
      add_b        = {product_high[25:0], product_low};
      add_carry_in = 1'b0;
    end else begin
      add_a        = reference_out[63:32];
      add_b        = {{21{product_high[36]}}, product_high[36:26]};
      add_carry_in = carry;
    end
  end

  spey_tsx_adder #(
    .WIDTH (32)
  ) u_adder (
    .a         (add_a),
    .b         (add_b),
    .carry_in  (add_carry_in),
    .sum       (add_sum),
    .carry_out (add_carry_out)
  );

  // Difference bits 63 to 39 all equal: the 40-bit difference is exact. The test reads
  // the adder's operands rather than its sum, to stay off the carry chain. Sum bits 39
  // and up are all k when each bit's propagate term, taken with k, equals the carry that
  // the bit below gives with sum k. Only the carry into bit 39 is added up.
  logic [31:0] high_sum;
  logic [31:0] high_carry;
  logic [31:0] high_propagate;
  logic [7:0]  range_low;
  logic [24:0] carry_if_ones;
  logic [24:0] carry_if_zeros;
  logic        in_range;

  assign high_sum       = difference_sum[63:32];
  assign high_carry     = difference_carry[63:32];
  assign high_propagate = high_sum ^ high_carry;
  assign range_low      = {1'b0, high_sum[6:0]} + {1'b0, high_carry[6:0]} + 8'(carry);
  assign carry_if_ones  = {high_sum[30:7] & high_carry[30:7], range_low[7]};
  assign carry_if_zeros = {high_sum[30:7] | high_carry[30:7], range_low[7]};
  assign in_range       = (~high_propagate[31:7] == carry_if_ones) | (high_propagate[31:7] == carry_if_zeros);

  // ==========================================================================
  // Serial difference digits
  // ==========================================================================

  // Digit k of the difference is formed in the step before it is multiplied, with
  // the borrow kept in carry from digit to digit
  logic [3:0] digit_index;
  logic [3:0] digit_sum;
  logic [3:0] digit_carry;
  logic       digit_carry_in;
  logic [3:0] digit_next;
  logic       digit_carry_out;

  assign digit_index     = step - 4'd1;
  assign digit_sum       = difference_sum[4 * digit_index +: 4];
  assign digit_carry     = difference_carry[4 * digit_index +: 4];
  assign digit_carry_in  = (step == STEP_RANGE_HIGH) | carry;
  assign {digit_carry_out, digit_next} = {1'b0, digit_sum} + {1'b0, digit_carry} + 5'(digit_carry_in);

  // ==========================================================================
  // Multiply step: four difference bits against the ratio
  // ==========================================================================

  // A saturated difference is 0x80_0000_0000 or 0x7F_FFFF_FFFF. The top digit is
  // signed: its row of weight 8 is subtracted, as the inverted row plus a carry in.
  logic        top_digit;
  logic [3:0]  digit;
  logic [36:0] rows [5];
  logic [36:0] sum_first;
  logic [36:0] carry_first;
  logic [36:0] sum_second;
  logic [36:0] carry_second;
  logic [36:0] sum_final;
  logic [36:0] carry_final;
  logic [36:0] product_next;
  logic        product_carry_unused;

  always_comb begin
    top_digit = (step == STEP_MULTIPLY_TOP);
    if (!saturate) begin
      digit = digit_raw;
    end else if (negative) begin
      digit = top_digit ? 4'h8 : 4'h0;
    end else begin
      digit = top_digit ? 4'h7 : 4'hF;
    end
    rows[0] = {{4{product_high[36]}}, product_high[36:4]};
    for (int i = 0; i < 3; i++) begin
      rows[i+1] = digit[i] ? (37'(ratio) << i) : 37'd0;
    end
    rows[4] = digit[3] ? (37'(ratio) << 3) : 37'd0;
    if (top_digit) begin
      rows[4] = ~rows[4];
    end
  end

  // Carry-save rows, five into two
  assign sum_first    = rows[0] ^ rows[1] ^ rows[2];
  assign carry_first  = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_second   = sum_first ^ rows[3] ^ rows[4];
  assign carry_second = ((sum_first & rows[3]) | (sum_first & rows[4]) | (rows[3] & rows[4])) << 1;
  assign sum_final    = sum_second ^ carry_first ^ carry_second;
  assign carry_final  = ((sum_second & carry_first) | (sum_second & carry_second)
                         | (carry_first & carry_second)) << 1;

  spey_tsx_adder #(
    .WIDTH (37)
  ) u_product (
    .a         (sum_final),
    .b         (carry_final),
    .carry_in  (top_digit),
    .sum       (product_next),
    .carry_out (product_carry_unused)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      step        <= '0;
      requester   <= '0;
      time_select <= 4'b0001;
      ratio_t2l   <= 1'b0;
      output_t2l  <= 1'b0;
    end else begin
      if (busy && step == STEP_RANGE_LOW) begin
        ratio_t2l <= requester[1];
      end
      if (busy && step == STEP_RANGE_HIGH) begin
        output_t2l <= requester[1];
      end
      if (grant) begin
        busy        <= 1'b1;
        step        <= STEP_RANGE_LOW;
        requester   <= granted;
        time_select <= 4'b0001 << granted;
      end else if (finishing || (busy && !request_valid[requester])) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      product_high <= '0;
      product_low  <= '0;
    end else begin
      case (step)
        STEP_RANGE_LOW: begin
          carry <= range_carry_out;
        end
        STEP_RANGE_HIGH: begin
          saturate  <= ~in_range;
          negative  <= range_sum[31];
          digit_raw <= digit_next;
          carry     <= digit_carry_out;
        end
        STEP_OFFSET_LOW: begin
          {product_high[25:0], product_low} <= add_sum;
          carry <= add_carry_out;
        end
        STEP_RESULT: ;
        default: begin
          product_high <= product_next;
          product_low  <= {product_high[3:0], product_low[5:4]};
          digit_raw    <= digit_next;
          carry        <= digit_carry_out;
        end
      endcase
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_comb begin
    result_valid = '0;
    if (finishing) begin
      result_valid[requester] = request_valid[requester];
    end
  end

  assign result = {add_sum, product_high[25:0], product_low};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (time_select == 4'b0001 << requester);
      assert (!busy || step < STEP_MULTIPLY || ratio_t2l == requester[1]);
      assert (!busy || step < STEP_OFFSET_LOW || output_t2l == requester[1]);
    end
  end

endmodule
