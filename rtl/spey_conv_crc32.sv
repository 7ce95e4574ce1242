// ============================================================================
// spey_conv_crc32.sv  Ethernet CRC-32, one 32-bit word per step
// ============================================================================

module spey_conv_crc32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  input  logic [1:0]  last_bytes,
  output logic [31:0] crc_out
);

  // Reflected form of polynomial 0x04C11DB7, bit 0 of each byte first
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Bit i of 32 shifts of the register, as a mask of the register bits that reach it
  function automatic logic [31:0] shift_row (input int row);
    logic [31:0] column;
    logic [31:0] mask;
    mask = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int step = 0; step < 32; step++) begin
        column = column[0] ? (column >> 1) ^ POLYNOMIAL : column >> 1;
      end
      mask[j] = column[row];
    end
    return mask;
  endfunction

  // data holds the first byte in bits 7 to 0. A word of n < 4 bytes (last_bytes = n, 0 means
  // four) is moved to the top of the register, so the same 32 shifts serve every length, and
  // the state bits that no data reached are added back shifted by 8n.
  logic [31:0] mixed;
  logic [31:0] register;
  logic [31:0] passed;
  logic [31:0] shifted;

  always_comb begin
    mixed = crc_in ^ data;
    case (last_bytes)
      2'd1: begin
        register = {mixed[7:0], 24'd0};
        passed   = {8'd0, crc_in[31:8]};
      end
      2'd2: begin
        register = {mixed[15:0], 16'd0};
        passed   = {16'd0, crc_in[31:16]};
      end
      2'd3: begin
        register = {mixed[23:0], 8'd0};
        passed   = {24'd0, crc_in[31:24]};
      end
      default: begin
        register = mixed;
        passed   = 32'd0;
      end
    endcase
  end

  // The 32 shifts are linear, so each result bit is one balanced XOR over the register
  for (genvar i = 0; i < 32; i++) begin : g_row
    localparam logic [31:0] ROW = shift_row(i);

    assign shifted[i] = ^(register & ROW);
  end

  assign crc_out = shifted ^ passed;

endmodule
