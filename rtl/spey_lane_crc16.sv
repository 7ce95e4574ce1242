// ============================================================================
// spey_lane_crc16.sv  CRC-16/CCITT-FALSE step over one word
// ============================================================================

module spey_lane_crc16 #(
  parameter int WIDTH = 32
) (
  input  logic [15:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [15:0]      crc_out
);

  // Bits in lane order, most significant first
  always_comb begin
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = WIDTH-1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    crc_out = crc;
  end

endmodule
