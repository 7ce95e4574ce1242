// ============================================================================
// tb_spey_rmii_mac.sv  Unit testbench of the RMII MAC
// ============================================================================

`timescale 1ns/1ps

module tb_spey_rmii_mac;

  localparam real RMII_HALF = 10.0;
  localparam real CORE_HALF = 4.1667;

  // The stamp is taken as the first byte leaves, the translator removes this mean
  localparam real RX_LATENCY = 101.0;

  logic        clk_rmii = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_rmii_n = 1'b0;
  logic        core_down_rmii_n = 1'b0;
  logic        rmii_up_rmii_n = 1'b0;
  logic        rmii_up_core_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rmii_down_core_n = 1'b0;

  logic [1:0]  rmii_rxd;
  logic        rmii_crs_dv;
  logic        rmii_rx_er;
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

  // Receive source: the MAC's own transmitter, or the PHY model below
  logic        loopback = 1'b1;
  logic [1:0]  phy_rxd = 2'b00;
  logic        phy_crs_dv = 1'b0;
  logic        phy_rx_er = 1'b0;

  assign rmii_rxd    = loopback ? rmii_txd : phy_rxd;
  assign rmii_crs_dv = loopback ? rmii_tx_en : phy_crs_dv;
  assign rmii_rx_er  = loopback ? 1'b0 : phy_rx_er;

  always #(RMII_HALF) clk_rmii = ~clk_rmii;

  // The RMII levels as the top's one-stage synchronizers give them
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

  initial begin
    #3.1;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  always @(posedge clk_core) begin
    tsn_time <= 64'($rtoi($realtime));
  end

  spey_rmii_mac dut (.*);

  int errors = 0;
  int inject = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic void make_frame(output byte unsigned frame[$], input int length, input int seed);
    logic [31:0] fcs;
    frame = {};
    for (int i = 0; i < length - 4; i++) begin
      frame.push_back(8'((i * 37 + seed * 11 + (i >> 3)) ^ seed));
    end
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) begin
      frame.push_back(fcs[8*i +: 8]);
    end
  endfunction

  // Expected frames at the receive side
  byte unsigned expected_bytes[$][$];
  bit           expected_good[$];
  int           rx_frames = 0;
  int           rx_good_seen = 0;
  int           rx_bad_seen = 0;

  task automatic expect_frame(input byte unsigned frame[$], input bit good);
    expected_bytes.push_back(frame);
    expected_good.push_back(good);
  endtask

  // Core-side transmit: at most 7 idle cycles between bytes, or one long stall
  task automatic core_send(input byte unsigned frame[$], input int max_gap, input int stall_at);
    foreach (frame[i]) begin
      int gap = (max_gap == 0) ? 0 : $urandom_range(max_gap);
      if (i == stall_at) begin
        gap = 400;
      end
      repeat (gap) @(posedge clk_core);
      mac_tx_valid <= 1'b1;
      mac_tx_data  <= frame[i];
      mac_tx_last  <= (i == frame.size() - 1);
      do begin
        @(posedge clk_core);
      end while (!mac_tx_ready);
      mac_tx_valid <= 1'b0;
      mac_tx_last  <= 1'b0;
    end
  endtask

  // PHY model driving the receive pins after the falling edge
  task automatic phy_send(input byte unsigned frame[$], input int error_at);
    byte unsigned line_bytes[$];
    line_bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (frame[i]) begin
      line_bytes.push_back(frame[i]);
    end
    foreach (line_bytes[i]) begin
      for (int d = 0; d < 4; d++) begin
        @(negedge clk_rmii);
        phy_crs_dv <= 1'b1;
        phy_rxd    <= 2'(line_bytes[i] >> (2 * d));
        phy_rx_er  <= (i - 8 == error_at);
      end
    end
    @(negedge clk_rmii);
    phy_crs_dv <= 1'b0;
    phy_rxd    <= 2'b00;
    phy_rx_er  <= 1'b0;
    repeat (48) @(negedge clk_rmii);
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Timestamp point: the rmii edge that samples the first dibit after the SFD
  real sfd_times[$];
  int  preamble_dibits = 0;
  bit  in_frame = 1'b0;

  always @(posedge clk_rmii) begin
    if (!rmii_crs_dv) begin
      preamble_dibits = 0;
      in_frame = 1'b0;
    end else if (!in_frame) begin
      if (rmii_rxd == 2'b11 && preamble_dibits > 0) begin
        in_frame = 1'b1;
        sfd_times.push_back($realtime + 2.0 * RMII_HALF);
      end else begin
        preamble_dibits++;
      end
    end
  end

  // Interframe gap on the transmit pins
  int  gap_cycles = 0;
  bit  tx_seen = 1'b0;
  int  gap_min = 1000;

  always @(posedge clk_rmii) begin
    if (rmii_tx_en) begin
      if (tx_seen && gap_cycles > 0 && gap_cycles < gap_min && gap_cycles < 200) begin
        gap_min = gap_cycles;
      end
      tx_seen = 1'b1;
      gap_cycles = 0;
    end else begin
      gap_cycles++;
    end
  end

  // Receive checker
  byte unsigned got[$];
  bit           got_started = 1'b0;

  always @(posedge clk_core) begin
    if (mac_rx_valid) begin
      if (mac_rx_first) begin
        real reference;
        real delta;
        if (got_started) begin
          fail("first byte inside a frame");
        end
        got = {};
        got_started = 1'b1;
        if (sfd_times.size() == 0) begin
          fail("first byte without an SFD on the pins");
        end else begin
          reference = sfd_times.pop_front();
          delta = real'(mac_rx_time) - RX_LATENCY - reference;
          if (inject == 2) begin
            delta += 10.0;
          end
          if (delta < -6.0 || delta > 6.0) begin
            fail($sformatf("SFD timestamp %0d is %0.1f ns from the pin time %0.1f", mac_rx_time, delta, reference));
          end
        end
      end else if (!got_started) begin
        fail("byte outside a frame");
      end
      got.push_back(mac_rx_data);
    end
    if (mac_rx_end) begin
      rx_frames++;
      if (mac_rx_good) begin
        rx_good_seen++;
      end else begin
        rx_bad_seen++;
      end
      if (expected_bytes.size() == 0) begin
        fail("frame end without an expected frame");
      end else begin
        byte unsigned want[$];
        bit           want_good;
        want = expected_bytes.pop_front();
        want_good = expected_good.pop_front();
        if (inject == 1) begin
          want_good = !want_good;
        end
        if (mac_rx_good !== want_good) begin
          fail($sformatf("frame %0d good=%0b, expected %0b", rx_frames, mac_rx_good, want_good));
        end
        if (want_good && got != want) begin
          fail($sformatf("frame %0d bytes differ (%0d received, %0d sent)", rx_frames, got.size(), want.size()));
        end
      end
      got_started = 1'b0;
    end
  end

  // ==========================================================================
  // Registers and resets
  // ==========================================================================

  // Register answers as the DUT gives them
  int          answers = 0;
  logic [31:0] answer_data;
  logic        answer_error;

  always @(posedge clk_core) begin
    if (reg_ready) begin
      answers++;
      answer_data = reg_rdata;
      answer_error = reg_error;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] addr, output logic [31:0] data, output bit error);
    int waited = 0;
    @(posedge clk_core);
    reg_sel   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= 32'h1234_5678;
    @(posedge clk_core);
    reg_sel   <= 1'b0;
    while (!reg_ready) begin
      @(posedge clk_core);
      waited++;
      if (waited > 16) begin
        fail("register access not answered");
        break;
      end
    end
    data  = reg_rdata;
    error = reg_error;
  endtask

  task automatic check_counter(input logic [11:0] addr, input int want, input string name);
    logic [31:0] data;
    bit          error;
    reg_access(1'b0, addr, data, error);
    if (error || data != 32'(want)) begin
      fail($sformatf("%s reads %0d (error %0b), expected %0d", name, data, error, want));
    end
  endtask

  task automatic rmii_reset_pulse(input int cycles);
    rst_rmii_n       <= 1'b0;
    rmii_down_core_n <= 1'b0;
    repeat (cycles) @(posedge clk_rmii);
    rst_rmii_n <= 1'b1;
    repeat (2) @(posedge clk_core);
    rmii_down_core_n <= 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    rst_core_n       <= 1'b0;
    core_down_rmii_n <= 1'b0;
    repeat (cycles) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (2) @(posedge clk_rmii);
    core_down_rmii_n <= 1'b1;
  endtask

  task automatic wait_idle();
    int waited = 0;
    repeat (4) @(posedge clk_core);
    while (!mac_tx_idle) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200000) begin
        fail("transmitter never idle");
        break;
      end
    end
    repeat (60) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  byte unsigned frame[$];
  byte unsigned frame2[$];
  logic [31:0]  data;
  bit           error;
  int           tx_sent = 0;
  int           good_count = 0;
  int           bad_count = 0;

  initial begin
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 0;
    end

    repeat (3) @(posedge clk_rmii);
    rst_rmii_n       <= 1'b1;
    core_down_rmii_n <= 1'b1;
    rst_core_n       <= 1'b1;
    rmii_down_core_n <= 1'b1;
    repeat (10) @(posedge clk_core);

    // Looped frame, minimum size, framer gaps up to 7 cycles
    make_frame(frame, 64, 1);
    expect_frame(frame, 1'b1);
    core_send(frame, 7, -1);
    tx_sent++;
    good_count++;
    wait_idle();

    // Two frames back to back: the gap is exactly 12 bytes
    make_frame(frame, 1518, 2);
    make_frame(frame2, 100, 3);
    expect_frame(frame, 1'b1);
    expect_frame(frame2, 1'b1);
    gap_min = 1000;
    core_send(frame, 0, -1);
    core_send(frame2, 3, -1);
    tx_sent += 2;
    good_count += 2;
    wait_idle();
    if (gap_min != 48) begin
      fail($sformatf("interframe gap %0d rmii cycles, expected 48", gap_min));
    end

    // Bad FCS
    make_frame(frame, 80, 4);
    frame[79] ^= 8'h10;
    expect_frame(frame, 1'b0);
    core_send(frame, 2, -1);
    tx_sent++;
    bad_count++;
    wait_idle();

    // Short frame with a good FCS
    make_frame(frame, 40, 5);
    expect_frame(frame, 1'b0);
    core_send(frame, 0, -1);
    tx_sent++;
    bad_count++;
    wait_idle();

    // Framer stall: the frame is cut on the wire and the next one is good
    make_frame(frame, 200, 6);
    expect_frame(frame, 1'b0);
    core_send(frame, 0, 120);
    make_frame(frame, 70, 7);
    expect_frame(frame, 1'b1);
    core_send(frame, 0, -1);
    tx_sent += 2;
    bad_count++;
    good_count++;
    wait_idle();

    check_counter(12'h000, good_count, "RX_GOOD");
    check_counter(12'h004, bad_count, "RX_BAD");
    check_counter(12'h008, tx_sent, "TX_FRAMES");
    reg_access(1'b0, 12'h00C, data, error);
    if (!error) begin
      fail("unmapped offset answered without error");
    end
    reg_access(1'b1, 12'h000, data, error);
    if (!error) begin
      fail("write to a counter answered without error");
    end

    // PHY-driven frames: good, then rx_er
    loopback = 1'b0;
    repeat (5) @(posedge clk_rmii);
    make_frame(frame, 64, 8);
    expect_frame(frame, 1'b1);
    phy_send(frame, -1);
    good_count++;
    make_frame(frame, 90, 9);
    expect_frame(frame, 1'b0);
    phy_send(frame, 30);
    bad_count++;
    repeat (20) @(posedge clk_core);

    // rmii reset in mid-frame: the rest of the frame is ignored, the next is good
    make_frame(frame, 300, 10);
    fork
      phy_send(frame, -1);
      begin
        repeat (400) @(posedge clk_rmii);
        rmii_reset_pulse(5);
        repeat (2) @(posedge clk_core);
        if (mac_tx_ready !== 1'b1) begin
          fail("transmit ready low after the rmii reset");
        end
      end
    join
    got_started = 1'b0;
    sfd_times = {};
    check_counter(12'h000, good_count, "RX_GOOD after rmii reset");
    make_frame(frame, 64, 11);
    expect_frame(frame, 1'b1);
    phy_send(frame, -1);
    good_count++;
    repeat (20) @(posedge clk_core);

    // Core reset in mid-frame: counters clear, the next frame is good
    make_frame(frame, 300, 12);
    fork
      phy_send(frame, -1);
      begin
        repeat (400) @(posedge clk_rmii);
        @(posedge clk_core);
        rst_core_n       <= 1'b0;
        core_down_rmii_n <= 1'b0;
        @(posedge clk_core);
        if (mac_tx_ready !== 1'b0) begin
          fail("transmit ready high during core reset");
        end
        repeat (4) @(posedge clk_core);
        rst_core_n <= 1'b1;
        // Access in the first cycle after the reset ends
        answers = 0;
        reg_sel   <= 1'b1;
        reg_write <= 1'b0;
        reg_addr  <= 12'h000;
        @(posedge clk_core);
        reg_sel <= 1'b0;
        repeat (4) @(posedge clk_core);
        if (answers != 1 || answer_error || answer_data != 32'd0) begin
          fail($sformatf("first access after core reset: %0d answers, error %0b, data %0d", answers, answer_error, answer_data));
        end
        repeat (2) @(posedge clk_rmii);
        core_down_rmii_n <= 1'b1;
      end
    join
    got_started = 1'b0;
    sfd_times = {};
    good_count = 0;
    bad_count = 0;
    tx_sent = 0;
    make_frame(frame, 64, 13);
    expect_frame(frame, 1'b1);
    phy_send(frame, -1);
    good_count++;

    // Transmit right after the core reset
    loopback = 1'b1;
    repeat (5) @(posedge clk_rmii);
    make_frame(frame, 128, 14);
    expect_frame(frame, 1'b1);
    core_send(frame, 7, -1);
    tx_sent++;
    good_count++;
    wait_idle();
    check_counter(12'h000, good_count, "RX_GOOD after core reset");
    check_counter(12'h004, bad_count, "RX_BAD after core reset");
    check_counter(12'h008, tx_sent, "TX_FRAMES after core reset");

    if (expected_bytes.size() != 0) begin
      fail($sformatf("%0d expected frames never arrived", expected_bytes.size()));
    end
    if (errors == 0) begin
      $display("PASS tb_spey_rmii_mac: %0d frames, %0d good, %0d bad", rx_frames, rx_good_seen, rx_bad_seen);
    end else begin
      $display("FAIL tb_spey_rmii_mac: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_spey_rmii_mac: time-out");
    $finish;
  end

endmodule
