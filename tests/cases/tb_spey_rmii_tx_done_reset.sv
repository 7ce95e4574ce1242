// ============================================================================
// tb_spey_rmii_tx_done_reset.sv  TX_FRAMES at an RMII reset in the gap, with
// the transmitter's state cleared 0.3 ns after its count
// ============================================================================

// One 64-byte frame leaves whole, and 5 rmii_clk cycles into the gap after it
// rmii_rst_n is asserted 0.1, 0.2 or 5 ns before an rmii_clk edge and held for
// 1 us. Zero-delay simulation clears every flop of the transmitter at once, so
// the bench models the netlist's different reset delays: whenever the
// transmitter's reset pin falls, its state flops keep their value for 0.3 ns
// before they clear, while its count clears at once. TX_FRAMES must rise by
// one for each frame. With RELEASE_2_1 defined the MAC has release 2.1's ports.

`timescale 1ns/1ps

module tb_spey_rmii_tx_done_reset;

  localparam real RMII_HALF  = 10.0;
  localparam real CORE_HALF  = 4.1667;
  localparam real STATE_LATE = 0.3;

  logic        clk_rmii = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_rmii_n = 1'b0;
  logic        core_down_rmii_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rmii_down_core_n = 1'b0;
  logic        rmii_up_core_n = 1'b0;
  logic        rmii_up_rmii_n = 1'b0;

  logic [1:0]  rmii_rxd = 2'b00;
  logic        rmii_crs_dv = 1'b0;
  logic        rmii_rx_er = 1'b0;
  logic [1:0]  rmii_txd;
  logic        rmii_tx_en;

  logic        mac_rx_valid;
  logic [7:0]  mac_rx_data;
  logic        mac_rx_first;
  logic        mac_rx_end;
  logic        mac_rx_good;
  logic [63:0] mac_rx_time;
  logic [63:0] tsn_time = '0;

  logic        mac_tx_valid = 1'b0;
  logic [7:0]  mac_tx_data = '0;
  logic        mac_tx_last = 1'b0;
  logic        mac_tx_ready;
  logic        mac_tx_idle;

  logic        reg_sel = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic        reg_error;

  always #(RMII_HALF) clk_rmii = ~clk_rmii;

  initial begin
    #3.1;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  // The reset levels as the top gives them: the RMII reset synchronized on
  // core_clk and sampled there, and sampled on rmii_clk
  logic rmii_core_stage;

  always @(posedge clk_core or negedge rst_rmii_n) begin
    if (!rst_rmii_n) begin
      rmii_core_stage  <= 1'b0;
      rmii_down_core_n <= 1'b0;
    end else begin
      rmii_core_stage  <= 1'b1;
      rmii_down_core_n <= rmii_core_stage;
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rmii_up_core_n <= 1'b0;
    end else begin
      rmii_up_core_n <= rmii_down_core_n;
    end
  end

  always @(posedge clk_rmii or negedge core_down_rmii_n) begin
    if (!core_down_rmii_n) begin
      rmii_up_rmii_n <= 1'b0;
    end else begin
      rmii_up_rmii_n <= rst_rmii_n;
    end
  end

  spey_rmii_mac dut (
    .clk_rmii         (clk_rmii),
    .clk_core         (clk_core),
    .rst_rmii_n       (rst_rmii_n),
    .core_down_rmii_n (core_down_rmii_n),
`ifndef RELEASE_2_1
    .rmii_up_rmii_n   (rmii_up_rmii_n),
`endif
    .rst_core_n       (rst_core_n),
    .rmii_up_core_n   (rmii_up_core_n),
    .rmii_rxd         (rmii_rxd),
    .rmii_crs_dv      (rmii_crs_dv),
    .rmii_rx_er       (rmii_rx_er),
    .rmii_txd         (rmii_txd),
    .rmii_tx_en       (rmii_tx_en),
    .mac_rx_valid     (mac_rx_valid),
    .mac_rx_data      (mac_rx_data),
    .mac_rx_first     (mac_rx_first),
    .mac_rx_end       (mac_rx_end),
    .mac_rx_good      (mac_rx_good),
    .mac_rx_time      (mac_rx_time),
    .tsn_time         (tsn_time),
    .mac_tx_valid     (mac_tx_valid),
    .mac_tx_data      (mac_tx_data),
    .mac_tx_last      (mac_tx_last),
    .mac_tx_ready     (mac_tx_ready),
    .mac_tx_idle      (mac_tx_idle),
    .reg_sel          (reg_sel),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error)
  );

  // The state flops clear STATE_LATE after the transmitter's reset pin falls
  logic [2:0] state_held;

  always @(negedge dut.u_tx.rst_n) begin
    state_held = dut.u_tx.state;
    force dut.u_tx.state = state_held;
    #(STATE_LATE);
    release dut.u_tx.state;
    if (!dut.u_tx.rst_n) begin
      dut.u_tx.state = 3'd0;
    end
  end

  int errors = 0;

  task automatic send_frame(input int length);
    for (int i = 0; i < length; i++) begin
      mac_tx_valid <= 1'b1;
      mac_tx_data  <= 8'(i + 1);
      mac_tx_last  <= (i == length - 1);
      @(posedge clk_core);
      while (!mac_tx_ready) begin
        @(posedge clk_core);
      end
    end
    mac_tx_valid <= 1'b0;
    mac_tx_last  <= 1'b0;
  endtask

  task automatic read_tx_frames(output logic [31:0] value);
    @(posedge clk_core);
    reg_sel   <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= 12'h008;
    @(posedge clk_core);
    reg_sel <= 1'b0;
    while (!reg_ready) begin
      @(posedge clk_core);
    end
    value = reg_rdata;
  endtask

  real         lead_ns [3] = '{0.1, 0.2, 5.0};
  logic [31:0] sent;
  logic [31:0] after;
  int          waited;

  initial begin
    repeat (3) @(posedge clk_rmii);
    #5;
    rst_rmii_n       = 1'b1;
    core_down_rmii_n = 1'b1;
    rst_core_n       = 1'b1;
    repeat (20) @(posedge clk_core);

    foreach (lead_ns[k]) begin
      read_tx_frames(sent);
      send_frame(64);

      // Five cycles into the gap: state GAP (3) and count 5 after an edge
      waited = 0;
      do begin
        @(posedge clk_rmii);
        #0.05;
        waited++;
      end while (!(dut.u_tx.state == 3'd3 && dut.u_tx.count == 6'd5) && waited < 2000);
      if (waited >= 2000) begin
        $display("ERROR: the frame of trial %0d never reached the gap", k);
        errors++;
        break;
      end
      #(2.0 * RMII_HALF - 0.05 - lead_ns[k]);
      rst_rmii_n = 1'b0;
      #1000;
      @(posedge clk_rmii);
      #5;
      rst_rmii_n = 1'b1;
      repeat (40) @(posedge clk_core);

      read_tx_frames(after);
      $display("reset %.1f ns before the edge, 5 cycles into the gap: TX_FRAMES rose by %0d", lead_ns[k],
               after - sent);
      if (after - sent != 1) begin
        $display("ERROR: TX_FRAMES rose by %0d for one frame, expected 1", after - sent);
        errors++;
      end
    end

    $display("%s tb_spey_rmii_tx_done_reset: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL tb_spey_rmii_tx_done_reset: time-out");
    $finish;
  end

endmodule
