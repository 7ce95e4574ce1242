// ============================================================================
// spey_gw_tb.sv  Self-checking top-level testbench of spey_gw
// ============================================================================

`timescale 1ns/1ps

module spey_gw_tb;
  import spey_ref_model::*;
  import spey_bench::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic    core_clk = 0;
  logic    ctrl_clk = 0;
  logic    lane_tx_clk = 0;
  logic    rmii_clk = 0;
  logic    scan_clk = 0;
  logic    scan_en = 0;
  logic    test_mode = 0;
  logic    core_rst_n = 0;
  logic    ctrl_rst_n = 0;
  logic    lane_rst_n = 0;
  logic    rmii_rst_n = 0;
  string   test_name = "workload";
  longint  core_cycles = 0;

  // Core and ctrl change in one process so that every ctrl rising edge
  // falls in the same time step as a core rising edge.
  initial begin
    realtime high_time;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    axi.period = 2.0 * core_period;
    high_time = $rtoi(core_period * 500.0) / 1000.0;
    forever begin
      core_clk = 1;
      ctrl_clk = !ctrl_clk;
      #(high_time);
      core_clk = 0;
      #(core_period - high_time);
    end
  end

  initial begin
    #1.3;
    forever begin
      lane_tx_clk = 1;
      #5.0;
      lane_tx_clk = 0;
      #5.0;
    end
  end

  // The period is taken at each rising edge, so a change never gives a short phase
  realtime rmii_period = 20.0;
  realtime rmii_half;

  initial begin
    #2.1;
    forever begin
      rmii_half = rmii_period / 2.0;
      rmii_clk = 1;
      #(rmii_half);
      rmii_clk = 0;
      #(rmii_half);
    end
  end

  always @(posedge core_clk)
    if (core_rst_n)
      core_cycles <= core_cycles + 1;

  always @(posedge core_rst_n)
    core_release = $time;

  // ==========================================================================
  // Design and bench models
  // ==========================================================================

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        lane_rx_clk;
  logic [15:0] lane_rx_data;
  logic [1:0]  lane_rx_k;
  logic        lane_tx_fwd_clk;
  logic [15:0] lane_tx_data;
  logic [1:0]  lane_tx_k;
  logic [1:0]  rmii_a_rxd;
  logic [1:0]  rmii_b_rxd;
  logic        rmii_a_crs_dv;
  logic        rmii_b_crs_dv;
  logic        rmii_a_rx_er;
  logic        rmii_b_rx_er;
  logic [1:0]  rmii_a_txd;
  logic [1:0]  rmii_b_txd;
  logic        rmii_a_tx_en;
  logic        rmii_b_tx_en;
  logic [15:0] scan_out;

  spey_gw dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst_n      (ctrl_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (irq),
    .lane_rx_clk     (lane_rx_clk),
    .lane_rx_data    (lane_rx_data),
    .lane_rx_k       (lane_rx_k),
    .lane_tx_clk     (lane_tx_clk),
    .lane_tx_fwd_clk (lane_tx_fwd_clk),
    .lane_tx_data    (lane_tx_data),
    .lane_tx_k       (lane_tx_k),
    .lane_rst_n      (lane_rst_n),
    .rmii_clk        (rmii_clk),
    .rmii_rst_n      (rmii_rst_n),
    .rmii_a_rxd      (rmii_a_rxd),
    .rmii_b_rxd      (rmii_b_rxd),
    .rmii_a_crs_dv   (rmii_a_crs_dv),
    .rmii_b_crs_dv   (rmii_b_crs_dv),
    .rmii_a_rx_er    (rmii_a_rx_er),
    .rmii_b_rx_er    (rmii_b_rx_er),
    .rmii_a_txd      (rmii_a_txd),
    .rmii_b_txd      (rmii_b_txd),
    .rmii_a_tx_en    (rmii_a_tx_en),
    .rmii_b_tx_en    (rmii_b_tx_en),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  spey_lane_peer #(.PERIOD(10.0), .PHASE(3.7)) peer (
    .gateway_clk  (lane_tx_clk),
    .gateway_data (lane_tx_data),
    .gateway_k    (lane_tx_k),
    .peer_clk     (lane_rx_clk),
    .peer_data    (lane_rx_data),
    .peer_k       (lane_rx_k)
  );

  spey_rmii_phy #(.PORT(0)) phy_a (
    .rmii_clk (rmii_clk),
    .rxd      (rmii_a_rxd),
    .crs_dv   (rmii_a_crs_dv),
    .rx_er    (rmii_a_rx_er),
    .txd      (rmii_a_txd),
    .tx_en    (rmii_a_tx_en)
  );

  spey_rmii_phy #(.PORT(1)) phy_b (
    .rmii_clk (rmii_clk),
    .rxd      (rmii_b_rxd),
    .crs_dv   (rmii_b_crs_dv),
    .rx_er    (rmii_b_rx_er),
    .txd      (rmii_b_txd),
    .tx_en    (rmii_b_tx_en)
  );

  spey_axi_master axi (
    .clk        (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .core_rst_n (core_rst_n),
    .awaddr     (s_axi_awaddr),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .araddr     (s_axi_araddr),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );


  initial begin
    forever begin
      #200;
      Bench::drain_received();
    end
  end

  // ==========================================================================
  // Link and bring-up
  // ==========================================================================

  task automatic wait_link_up(int ups_before = -1, time limit = 300us);
    time start = $time;
    while ((!peer.link_up() || peer.link_ups <= ups_before) && $time - start < limit)
      #100;
    if (!peer.link_up() || peer.link_ups <= ups_before)
      bench_fatal("lane: link did not come up");
    #2us;
  endtask

  // Resets are released one after another, core last
  task automatic bring_up();
    peer.running = 0;
    core_rst_n = 0;
    ctrl_rst_n = 0;
    lane_rst_n = 0;
    rmii_rst_n = 0;
    #200;
    peer.link_reset();
    peer.running = 1;
    phy_a.running = 1;
    phy_b.running = 1;
    rmii_rst_n = 1;
    #37;
    lane_rst_n = 1;
    #51;
    ctrl_rst_n = 1;
    #23;
    core_rst_n = 1;
    #500;
    axi.monitor_enable = 1;
    Bench::configure();
    wait_link_up();
    check_lane_status(1);
  endtask

  task automatic check_lane_status(bit up);
    bit [31:0] status;
    Bench::read_ok(LANE_STATUS, status);
    if (status[0] != up)
      bench_error($sformatf("lane: STATUS link_up %0d, expected %0d", status[0], up));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    for (int p = 0; p < 2; p++) begin
      gate_schedule[p] = new;
      l2e_matched[p] = 0;
      l2e_skipped[p] = 0;
    end
    #1;
    $display("[%0t] run %s, core period %0.3f ns", $time, test_name, core_period);
    if (!(test_name inside {"workload", "lane_errors", "credit", "frer", "gates", "timestamps",
                            "registers", "reset_core", "reset_ctrl", "reset_lane", "reset_rmii",
                            "corners", "line_rate"}))
      bench_fatal({"unknown test ", test_name});
  end

  // One process per run keeps each generated coroutine small
  initial begin
    #2;
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "lane_errors") begin
      run_lane_errors();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "credit") begin
      run_credit();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "frer") begin
      run_frer();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "gates") begin
      run_gates();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "timestamps") begin
      run_timestamps();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "registers") begin
      run_registers();
      check_clear_events();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "reset_core") begin
      run_reset("core");
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "reset_ctrl") begin
      run_reset("ctrl");
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "reset_lane") begin
      run_reset("lane");
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "reset_rmii") begin
      run_reset("rmii");
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "corners") begin
      run_corners();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "line_rate") begin
      run_line_rate();
      finish_run();
    end
  end

  function automatic void finish_run();
    Bench::drain_received();
    $display("FIGURE cycles %0d", core_cycles);
    if (e2l_delivered != 0)
      $display("[%0t] SFD timestamps from %0d to %0d ns (lane time) after the estimate of the first copy",
               $time, sfd_offset_min, sfd_offset_max);
    $display("[%0t] lane packets sent %0d, frames matched A %0d B %0d, lane packets delivered %0d, error ends %0d, gate checks %0d",
             $time, l2e_sent, l2e_matched[0], l2e_matched[1], e2l_delivered, e2l_error_ends, gate_checks);
    if (error_count != 0)
      $display("BENCH FAIL %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  time watchdog_limit = 6ms;

  initial begin
    #(watchdog_limit);
    Bench::report_outstanding();
    bench_fatal($sformatf("watchdog at %0t", $time));
  end

  // ==========================================================================
  // Helpers for the runs
  // ==========================================================================


  // ==========================================================================
  // Directed checks: counters, error answers, time arithmetic, resets
  // ==========================================================================

  // Frames sent by each MAC and egress port against the frames that each PHY
  // model saw. Only for runs in which no core reset clears the counters.
  task automatic check_sent_counts();
    bit [31:0] value;
    int seen;
    #3us;
    for (int p = 0; p < 2; p++) begin
      seen = p ? phy_b.frames_received + phy_b.bad_frames : phy_a.frames_received + phy_a.bad_frames;
      Bench::read_ok((p ? RMII_B : RMII_A) + 16'h008, value);
      if (value != 32'(seen))
        bench_error($sformatf("rmii %0d: TX_FRAMES %0d, the PHY saw %0d frames", p, value, seen));
      Bench::read_ok((p ? EGRESS_B : EGRESS_A) + 16'h040, value);
      if (value != 32'(seen))
        bench_error($sformatf("egress %0d: TX_FRAMES %0d, the PHY saw %0d frames", p, value, seen));
    end
  endtask

  // Unused offsets and windows answer SLVERR, and with 0 as data outside
  // the lane and converter windows. Run after frames have been sent, so
  // that no counter of the unit reads 0.
  task automatic check_error_answers();
    bit [15:0] unused [$] = '{16'h0010, 16'h1010, 16'h1800, 16'h200C, 16'h3018, 16'h3080, 16'h4030,
                              16'h4500, 16'h5030, 16'h5600, 16'h6030, 16'h6048, 16'h700C, 16'h7010,
                              16'h7FFC, 16'h800C, 16'h8010, 16'h8FFC, 16'h9008, 16'h9FFC, 16'hA000,
                              16'hF004};
    bit [31:0] value;
    bit [1:0] response;
    foreach (unused[i]) begin
      Bench::read(unused[i], value, response);
      if (response != SLVERR)
        bench_error($sformatf("axi: read of unused %h gave response %0d, expected SLVERR", unused[i], response));
      if (!(unused[i][15:12] inside {4'h1, 4'h2}) && value != 32'h0)
        bench_error($sformatf("axi: read of unused %h gave data %h with SLVERR, expected 0", unused[i], value));
    end
  endtask

  // Every read-only word written with its own value inverted. The answer is
  // SLVERR and the word keeps its value. Run while no frame passes, so that
  // no counter moves between the reads.
  task automatic check_read_only_writes();
    bit [15:0] address [$] = '{16'h0000,
                               16'h1000, 16'h1004, 16'h1008, 16'h100C,
                               16'h2000, 16'h2004, 16'h2008,
                               16'h4010, 16'h4020, 16'h4024, 16'h4028, 16'h402C,
                               16'h501C, 16'h5020, 16'h5024, 16'h5040, 16'h5044,
                               16'h601C, 16'h6020, 16'h6024, 16'h6040, 16'h6044,
                               16'h7000, 16'h7004, 16'h7008,
                               16'h8000, 16'h8004, 16'h8008,
                               16'h9000, 16'h9004};
    string name [$] = '{"ID",
                        "STATUS", "RX_FRAMES", "RX_ERRORS", "TX_REPLAYS",
                        "E2L_DISCARD", "E2L_LOST", "L2E_PACKETS",
                        "TABLE_STATUS", "PASSED", "DISCARDED", "OUT_OF_WINDOW", "NO_STREAM",
                        "STATUS", "OPER_LENGTH", "OPER_CYCLE_TIME", "TX_FRAMES", "DROPPED_OVERSIZE",
                        "STATUS", "OPER_LENGTH", "OPER_CYCLE_TIME", "TX_FRAMES", "DROPPED_OVERSIZE",
                        "RX_GOOD", "RX_BAD", "TX_FRAMES",
                        "RX_GOOD", "RX_BAD", "TX_FRAMES",
                        "LOST", "STANDBY_DROPPED"};
    string window [10] = '{"global", "lane", "converter", "time", "elimination", "egress A", "egress B",
                           "RMII A", "RMII B", "lane-bound queue"};
    int words [10];
    int misses [10];
    bit [31:0] previous;
    bit [31:0] later;
    bit [1:0] response;
    string answer;
    int w;

    foreach (address[i]) begin
      w = address[i][15:12];
      Bench::read_ok(address[i], previous);
      Bench::write(address[i], ~previous, response);
      Bench::read_ok(address[i], later);
      case (response)
        OKAY: answer = "OKAY";
        SLVERR: answer = "SLVERR";
        default: answer = $sformatf("response %0d", response);
      endcase
      $display("[%0t] ro_write: %s %s (%h) answered %s, read %h before and %h after", $time, window[w],
               name[i], address[i], answer, previous, later);
      words[w]++;
      if (response != SLVERR || later != previous)
        misses[w]++;
    end

    foreach (window[i])
      if (misses[i] != 0)
        bench_error($sformatf("ro_write: %s window: %0d of %0d read-only words not answered with SLVERR or changed",
                              window[i], misses[i], words[i]));
  endtask

  // Advance of a time base over a span, against bounds from the access times
  task automatic check_time_advance(bit lane, bit [63:0] load, bit [31:0] step, time span, string name);
    bit [15:0] high = lane ? 16'h3008 : TSX_TSN_HI;
    bit [63:0] value;
    longint elapsed;
    time write_start;
    time write_end;
    time read_start;
    time read_end;
    real rate = real'(step) / 16777216.0;
    real low;
    real top;

    Bench::write_ok(lane ? 16'h3014 : 16'h3010, step);
    Bench::write_ok(high, load[63:32]);
    write_start = $time;
    Bench::write_ok(high + 16'h4, load[31:0]);
    write_end = $time;
    #(span);
    read_start = $time;
    Bench::read_ok(high, value[63:32]);
    Bench::read_ok(high + 16'h4, value[31:0]);
    read_end = $time;
    elapsed = longint'(value - load);
    low = real'(read_start - write_end) / core_period * rate - 2.0;
    top = real'(read_end - write_start) / core_period * rate + 2.0;
    if (real'(elapsed) < low || real'(elapsed) > top)
      bench_error($sformatf("time: %s %s advanced %0d ns from %h, expected %0.1f to %0.1f",
                            lane ? "LANE_TIME" : "TSN_TIME", name, elapsed, load, low, top));
  endtask

  // Steps of 1/256 and 1/1024 ns carry from the fraction into the
  // nanoseconds, and loads below 2^32, 2^56 and 2^64 carry across the count
  task automatic check_time_carries();
    bit [63:0] loads [$] = '{64'h0000_0000_FFFF_F800, 64'h00FF_FFFF_FFFF_F800, 64'hFFFF_FFFF_FFFF_F800};
    for (int lane = 0; lane < 2; lane++) begin
      check_time_advance(lane, 64'h0000_0042_0000_0000, 32'h0001_0000, 60us, "at 1/256 ns a cycle");
      check_time_advance(lane, 64'h0000_0042_0000_0000, 32'h0000_4000, 60us, "at 1/1024 ns a cycle");
      check_time_advance(lane, 64'h0000_0042_0000_0000, 32'hFFFF_FFFF, 5us, "at the largest step");
      foreach (loads[i])
        check_time_advance(lane, loads[i], 32'h0100_0000, 30us, "at 1 ns a cycle");
    end
  endtask

  task automatic set_lane_to_tsn(bit [63:0] reference_in, bit [63:0] reference_out, bit [31:0] ratio);
    l2t_ref_in = reference_in;
    l2t_ref_out = reference_out;
    l2t_ratio = ratio;
    Bench::write_time(TSX_L2T_REF_IN, l2t_ref_in);
    Bench::write_time(TSX_L2T_REF_OUT, l2t_ref_out);
    Bench::write_ok(TSX_L2T_RATIO, l2t_ratio);
  endtask

  // Reference pairs and timestamps that set every bit of the translator's
  // difference both ways, and differences at the ends of the 40-bit range
  // and just outside it
  task automatic restate_extremes();
    bit [63:0] below = 64'h7FFF_FFFF_FFFF_F555;
    bit [63:0] above = 64'h8000_0000_0000_0AAA;
    bit [63:0] middle = 64'h0123_4567_89AB_CDEF;

    Bench::wait_delivered(100us, "before the restatement extremes");
    set_lane_to_tsn(below, 64'h0000_0100_0000_0000, 32'h4000_0000);
    void'(Bench::send_lane_packet(0, 40, above));
    void'(Bench::send_lane_packet(1, 40, below));
    Bench::wait_delivered(100us, "difference of every bit, positive");

    set_lane_to_tsn(above, 64'hFFFF_FF00_0000_0000, 32'h7FFF_FFFF);
    void'(Bench::send_lane_packet(2, 40, below));
    void'(Bench::send_lane_packet(3, 40, above));
    Bench::wait_delivered(100us, "difference of every bit, negative");

    set_lane_to_tsn(middle, 64'h0000_1000_0000_0000, 32'h2AAA_AAAB);
    void'(Bench::send_lane_packet(4, 40, middle + 64'h7F_FFFF_FFFF));
    void'(Bench::send_lane_packet(5, 40, middle - 64'h80_0000_0000));
    void'(Bench::send_lane_packet(6, 40, middle + 64'h80_0000_0000));
    void'(Bench::send_lane_packet(7, 40, middle - 64'h80_0000_0001));
    Bench::wait_delivered(100us, "differences at the ends of the range");
  endtask

  // RMII receive error held high through a reset and dropped at its release;
  // a frame whose preamble starts in the first cycle after the release is
  // received good on both ports
  task automatic rx_error_at_reset();
    E2lExpect e;
    bytes_t frame;
    bit [31:0] good [2];
    bit [31:0] bad [2];
    time edge_time;

    Bench::wait_phys_idle();
    Bench::wait_delivered(200us, "before a receive error at reset");
    for (int p = 0; p < 2; p++) begin
      Bench::read_ok((p ? RMII_B : RMII_A) + 16'h000, good[p]);
      Bench::read_ok((p ? RMII_B : RMII_A) + 16'h004, bad[p]);
    end
    @(posedge rmii_clk);
    edge_time = $time;
    #5;
    force rmii_a_rx_er = 1'b1;
    force rmii_b_rx_er = 1'b1;
    #60;
    rmii_rst_n = 0;
    e = Bench::new_stream_frame(7, 16'd1, 80, frame);
    void'(Bench::queue_copy(e, frame, 0, edge_time + 807 - $time));
    void'(Bench::queue_copy(e, frame, 1, edge_time + 807 - $time));
    Bench::decide(e);
    #(edge_time + 807 - $time);
    rmii_rst_n = 1;
    release rmii_a_rx_er;
    release rmii_b_rx_er;
    Bench::send_stream(7, 16'd2, 60);
    Bench::wait_delivered(200us, "receive error at reset");
    for (int p = 0; p < 2; p++) begin
      Bench::expect_delta((p ? RMII_B : RMII_A) + 16'h000, good[p], 2, 2, p ? "RMII B RX_GOOD" : "RMII A RX_GOOD");
      Bench::expect_delta((p ? RMII_B : RMII_A) + 16'h004, bad[p], 0, 0, p ? "RMII B RX_BAD" : "RMII A RX_BAD");
    end
  endtask

  // Lane resets with no traffic after packets of four lengths: the link
  // re-initializes, and no data frame, error or packet is counted while it
  // is down
  task automatic quiet_lane_resets();
    bit [31:0] frames;
    bit [31:0] errors;
    bit [31:0] packets;
    int ups;
    for (int n = 0; n < 4; n++) begin
      void'(Bench::send_lane_packet(n, 4 + 4 * n));
      Bench::wait_delivered(100us, "before a quiet lane reset");
      #2us;
      Bench::read_ok(LANE_RX_FRAMES, frames);
      Bench::read_ok(LANE_RX_ERRORS, errors);
      Bench::read_ok(CONV_L2E_PACKETS, packets);
      ups = peer.link_ups;
      peer.strict = 0;
      lane_rst_n = 0;
      #(300 + 10 * n);
      lane_rst_n = 1;
      wait_link_up(ups);
      peer.strict = 1;
      #3us;
      Bench::expect_delta(LANE_RX_FRAMES, frames, 0, 0, "RX_FRAMES across a quiet lane reset");
      Bench::expect_delta(LANE_RX_ERRORS, errors, 0, 0, "RX_ERRORS across a quiet lane reset");
      Bench::expect_delta(CONV_L2E_PACKETS, packets, 0, 0, "L2E_PACKETS across a quiet lane reset");
    end
    void'(Bench::send_lane_packet(5, 300));
    Bench::wait_delivered(100us, "after quiet lane resets");
  endtask

  // ==========================================================================
  // Run: sustained workload and throughput figures
  // ==========================================================================

  longint wire_bytes [2] = '{0, 0};
  time    wire_first [2] = '{0, 0};
  time    wire_last [2] = '{0, 0};
  bit     wire_enable = 0;

  always @(negedge rmii_clk) begin
    for (int p = 0; p < 2; p++) begin
      bit enable;
      enable = p ? rmii_b_tx_en : rmii_a_tx_en;
      if (wire_enable && enable) begin
        if (wire_bytes[p] == 0)
          wire_first[p] = $time;
        wire_bytes[p]++;
        wire_last[p] = $time;
      end
    end
  end

  task automatic run_workload();
    int frames = 0;
    bit [15:0] sequence_number [8];
    longint rate;
    realtime span;

    // lane transmit burst: the far end grants nothing until the buffer is full
    for (int v = 0; v < 8; v++)
      peer.credit_hold[v] = 1;
    bring_up();
    Bench::send_stream(1, 16'd1, 1492, 1, 0);
    Bench::send_stream(2, 16'd1, 500, 0, 1);
    Bench::wait_phys_idle();
    #10us;
    peer.watch_enable = 1;
    peer.credit_target[1] = 6;
    peer.credit_target[2] = 2;
    peer.credit_hold[1] = 0;
    peer.credit_hold[2] = 0;
    Bench::wait_delivered(100us, "lane transmit burst");
    peer.watch_enable = 0;
    span = real'(peer.watch_last_edf - peer.watch_first_sdf);
    rate = (span > 0) ? longint'(real'(peer.watch_payload_bytes) * 8.0 * 1000.0 / span) : 0;
    $display("FIGURE lane_tx_mbps %0d", rate);
    $display("[%0t] lane transmit burst: %0d bytes in %0d frames over %0.1f ns", $time,
             peer.watch_payload_bytes, peer.watch_frames, span);
    if (rate < 1450)
      bench_error($sformatf("lane transmit burst %0d Mb/s, below 1,450", rate));
    for (int v = 0; v < 8; v++) begin
      peer.credit_target[v] = 4;
      peer.credit_hold[v] = 0;
    end
    #5us;

    // lane receive burst from empty egress buffers until the first token stall
    peer.measure_enable = 1;
    for (int v = 0; v < 8; v++)
      void'(Bench::send_lane_packet(v, 1492));
    wire_enable = 1;
    begin
      time start = $time;
      while (!peer.measure_done && $time - start < 300us)
        #100;
    end
    span = real'(peer.measure_last_edf - peer.measure_first_sdf);
    rate = (span > 0) ? longint'(real'(peer.measure_payload_bytes) * 8.0 * 1000.0 / span) : 0;
    $display("FIGURE lane_rx_mbps %0d", rate);
    $display("FIGURE lane_rx_burst_frames %0d", peer.measure_frames);
    $display("[%0t] lane receive burst: %0d bytes in %0d frames over %0.1f ns", $time,
             peer.measure_payload_bytes, peer.measure_frames, span);
    if (!peer.measure_done)
      bench_error("lane receive burst: no token stall seen");
    if (rate < 1450)
      bench_error($sformatf("lane receive burst %0d Mb/s, below 1,450", rate));
    peer.measure_enable = 0;

    // both RMII ports at line rate both ways, duplicates on both
    for (int v = 0; v < 8; v++)
      sequence_number[v] = 16'd2;
    for (int n = 0; n < 48; n++) begin
      int stream = n % 8;
      int length = 28 + (n * 97) % 500;
      Bench::send_stream(stream, sequence_number[stream], length, 1, 1, 0, 0, (n % 5 == 4) ? 2us : 0);
      sequence_number[stream]++;
    end
    for (int v = 0; v < 8; v += 2)
      void'(Bench::send_lane_packet(v, 200 + 40 * v));
    Bench::wait_delivered(1500us, "workload");
    wire_enable = 0;
    for (int p = 0; p < 2; p++) begin
      span = real'(wire_last[p] - wire_first[p]) + 20.0 + 12.0 * 80.0;
      rate = longint'(real'(wire_bytes[p] / 4 + 12 * l2e_matched[p]) * 8.0 * 1000.0 / span);
      $display("FIGURE rmii_%s_tx_mbps %0d", p ? "b" : "a", rate);
      if (rate < 90)
        bench_error($sformatf("rmii %0d: %0d Mb/s on the wire while frames wait", p, rate));
    end
    Bench::expect_counter(CONV_E2L_LOST, 0, 0, "E2L_LOST");
    Bench::expect_counter(TXQ_LOST, 0, 0, "lane-bound LOST");
    Bench::expect_counter(LANE_TX_REPLAYS, 0, 0, "TX_REPLAYS on a clean lane");
    Bench::expect_counter(LANE_RX_ERRORS, 0, 0, "RX_ERRORS on a clean lane");
    check_sent_counts();
  endtask

  // ==========================================================================
  // Run: lane errors and retry
  // ==========================================================================

  task automatic run_lane_errors();
    bit [15:0] sequence_number = 16'd0;
    bring_up();
    damaged_sequence_number();
    link_loss_in_packet();

    // CRC-16 error in the last word of a data frame
    peer.inject_crc_error = 1;
    void'(Bench::send_lane_packet(3, 200));
    void'(Bench::send_lane_packet(3, 600));
    Bench::wait_delivered(300us, "crc error");
    Bench::expect_counter(LANE_RX_ERRORS, 1, 10, "RX_ERRORS");

    // lost ACK: the far end replays frames the gateway already delivered
    peer.ignore_acks_until_replay = 1;
    void'(Bench::send_lane_packet(4, 100));
    void'(Bench::send_lane_packet(4, 300));
    void'(Bench::send_lane_packet(4, 30));
    Bench::wait_delivered(300us, "lost acknowledge");
    if (peer.timeouts == 0)
      bench_error("lane: the far end never timed out");

    // corrupted token towards the gateway
    peer.inject_token_error = 1;
    for (int n = 0; n < 6; n++)
      Bench::send_stream(5, sequence_number++, 40 + 30 * n);
    Bench::wait_delivered(300us, "token to gateway");
    if (peer.nacks_received == 0)
      bench_error("lane: corrupted token drew no NACK");

    // corrupted token towards the far end
    peer.corrupt_received_token = 1;
    for (int n = 0; n < 6; n++)
      void'(Bench::send_lane_packet(6, 64));
    Bench::wait_delivered(300us, "token from gateway");
    Bench::expect_counter(LANE_TX_REPLAYS, 1, 10, "TX_REPLAYS");

    // corrupted data frame towards the far end, then lost ACKs towards the gateway
    peer.corrupt_received_frame = 1;
    Bench::send_stream(5, sequence_number++, 300);
    Bench::wait_delivered(300us, "frame from gateway");
    peer.drop_outgoing_acks = 1_000_000;
    Bench::send_stream(5, sequence_number++, 60);
    #30us;
    peer.drop_outgoing_acks = 0;
    Bench::wait_delivered(300us, "lost acknowledge to gateway");
    if (peer.gateway_replays_seen == 0)
      bench_error("lane: the gateway never replayed a frame");

    // link reset from the far end in mid-traffic
    for (int n = 0; n < 6; n++)
      void'(Bench::send_lane_packet(n % 3, 300 + 100 * n));
    #6us;
    peer.strict = 0;
    peer.link_reset();
    Bench::l2e_mark_uncertain();
    wait_link_up();
    peer.strict = 1;
    Bench::l2e_mark_uncertain();
    Bench::wait_delivered(500us, "far-end link reset");
    for (int n = 0; n < 4; n++) begin
      void'(Bench::send_lane_packet(n, 100));
      Bench::send_stream(5, sequence_number++, 100);
    end
    Bench::wait_delivered(300us, "after far-end link reset");
  endtask

  // ==========================================================================
  // Run: credit, egress space and withheld tokens
  // ==========================================================================

  task automatic run_credit();
    longint base;
    bit [7:0] gates[$];
    longint intervals[$];
    int waiting;

    peer.credit_hold[1] = 1;

    // VC3 gets one token at a time from link up, for the sparing credit case at the end
    peer.credit_target[3] = 1;
    bring_up();

    // VC1 without credit while VC2 runs on both ports
    for (int n = 0; n < 3; n++)
      Bench::send_stream(1, 16'(n), 200, 1, 0);
    for (int n = 0; n < 5; n++)
      Bench::send_stream(2, 16'(n), 300);
    Bench::wait_phys_idle();
    #30us;
    Bench::drain_received();
    waiting = Bench::e2l_outstanding();
    foreach (e2l_expect[i])
      if (!e2l_expect[i].delivered && e2l_expect[i].stream == 2)
        bench_error($sformatf("credit: VC2 frame %0d waits behind VC1", i));
    if (waiting != 3)
      bench_error($sformatf("credit: %0d frames waiting, expected the 3 of VC1", waiting));
    peer.credit_hold[1] = 0;
    Bench::wait_delivered(200us, "withheld credit");
    Bench::expect_counter(CONV_E2L_LOST, 0, 0, "E2L_LOST");
    Bench::expect_counter(TXQ_LOST, 0, 0, "lane-bound LOST");

    // classes 1, 2 and 3 closed for 100 us in every 450 us cycle
    gates = '{8'hF1, 8'hFF};
    intervals = '{64'd100_000, 64'd350_000};
    base = Bench::align_up(Bench::tsn_now() + 30_000, 1000);
    Bench::program_gates(gates, intervals, 450_000, base);
    Bench::wait_tsn(base + 5_000);

    // two maximum packets interleaved frame by frame, short packets and a long one behind
    peer.interleave = 1;
    void'(Bench::send_lane_packet(1, 1486));
    void'(Bench::send_lane_packet(2, 1486));
    for (int n = 0; n < 6; n++)
      void'(Bench::send_lane_packet(3, 40));
    void'(Bench::send_lane_packet(4, 1492));
    Bench::wait_tsn(base + 90_000);
    if (l2e_matched[0] > 1)
      bench_error("credit: closed classes sent a frame");
    Bench::wait_delivered(600us, "interleaved packets, two classes");

    // the same with both VCs in one class
    vc_pcp[2] = 3'd1;
    Bench::write_vc(2);
    Bench::wait_tsn(base + 455_000);
    void'(Bench::send_lane_packet(1, 1486));
    void'(Bench::send_lane_packet(2, 1486));
    Bench::wait_delivered(500us, "interleaved packets, one class");
    peer.interleave = 0;
    Bench::expect_counter(EGRESS_A + 16'h044, 0, 0, "DROPPED_OVERSIZE A");
    sparing_credit();
  endtask

  // Six pages wait on VC3 without credit, then the far end grants one token at a
  // time, so the transmitter stalls before every page but the first. The far end
  // sends its ACK of each frame one to three words after the token, so that ACKs
  // and tokens reach the gateway around the cycles in which it takes pages.
  task automatic sparing_credit();
    int last_token_before = peer.last_token_frames;
    int last_token_frames;

    // The far end's clock runs 0.5% slow, far beyond a real reference's
    // tolerance, so the phase between its words and the gateway's sweeps through
    // every value within a few pages. At equal clocks it stays fixed.
    peer.period = 10.05;
    peer.ack_delays = '{20, 40, 60};
    for (int round = 0; round < 8; round++) begin
      peer.credit_hold[3] = 1;
      for (int n = 0; n < 6; n++)
        Bench::send_stream(3, 16'(6 * round + n), 40 + 8 * n, n % 2 == 0, n % 2 == 1);
      Bench::wait_phys_idle();

      // release, with lane packets towards the gateway
      void'(Bench::send_lane_packet(5, 40));
      void'(Bench::send_lane_packet(6, 60));
      peer.credit_hold[3] = 0;
      begin
        time released = $time;
        while (Bench::e2l_outstanding() != 0 && $time - released < 100us)
          #1000;
      end
    end

    Bench::wait_delivered(300us, "sparing credit");
    peer.period = 10.0;
    peer.ack_delays.delete();
    peer.credit_target[3] = 4;

    last_token_frames = peer.last_token_frames - last_token_before;
    $display("[%0t] sparing credit: %0d of 48 data frames on VC3 sent on a last token", $time,
             last_token_frames);
    if (last_token_frames < 40)
      bench_error($sformatf("credit: %0d data frames on VC3 sent on a last token, expected at least 40",
                            last_token_frames));
    Bench::expect_counter(CONV_E2L_LOST, 0, 0, "E2L_LOST");
    Bench::expect_counter(TXQ_LOST, 0, 0, "lane-bound LOST");
  endtask

  // ==========================================================================
  // Run: replication and elimination
  // ==========================================================================

  task automatic run_frer();
    bytes_t frame;
    bytes_t frame_10;
    bytes_t frame_11;
    bytes_t frame_other;
    E2lExpect e;
    E2lExpect e_10;
    E2lExpect e_11;
    E2lExpect e_other;
    bit [31:0] previous;
    bit [31:0] previous_bad;
    bit [31:0] previous_stream;
    bring_up();

    // duplicates on both ports in one cycle
    Bench::wait_phys_idle();
    for (int n = 0; n < 4; n++)
      Bench::send_stream(0, 16'(100 + n), 46 + 10 * n);
    Bench::wait_delivered(200us, "duplicates in one cycle");

    // A corrupted and first, B good
    Bench::read_ok(RMII_A + 16'h004, previous_bad);
    Bench::send_stream(1, 16'd50, 100, 1, 1, 0, 0, 3us, 40);
    Bench::wait_delivered(200us, "copy A corrupted");

    // B corrupted and first, A good
    e = Bench::new_stream_frame(1, 16'd51, 100, frame);
    void'(Bench::queue_copy(e, frame, 1, 0, 0, 40));
    void'(Bench::queue_copy(e, frame, 0, 3us));
    Bench::decide(e);
    Bench::wait_delivered(200us, "copy B corrupted");

    // A's sequence LSB flipped: n from B and n+1 both delivered
    Bench::send_stream(2, 16'd60, 80, 1, 1, 0, 0, 3us, 21);
    Bench::wait_phys_idle();
    Bench::send_stream(2, 16'd61, 80);
    Bench::wait_delivered(200us, "sequence bit flipped");

    // frame 10 lost on B and A behind B
    Bench::send_stream(3, 16'd9, 60);
    Bench::wait_phys_idle();
    e_11 = Bench::new_stream_frame(3, 16'd11, 28, frame_11);
    e_10 = Bench::new_stream_frame(3, 16'd10, 28, frame_10);
    void'(Bench::queue_copy(e_11, frame_11, 1));
    void'(Bench::queue_copy(e_10, frame_10, 0, 1us));
    void'(Bench::queue_copy(e_11, frame_11, 0));
    Bench::decide(e_11);
    Bench::decide(e_10);
    Bench::wait_delivered(200us, "frame lost on B, A behind B");

    // rx_er on A, good on B; then bad on both
    Bench::send_stream(4, 16'd7, 60, 1, 1, 0, 0, 0, -1, 30);
    Bench::send_stream(4, 16'd8, 60, 1, 1, 1, 1);
    Bench::wait_delivered(200us, "rx_er and bad FCS");
    Bench::expect_delta(RMII_A + 16'h004, previous_bad, 4, 4, "RMII A RX_BAD");

    // no stream, then no 802.1Q tag and no R-TAG
    Bench::read_ok(CONV_E2L_DISCARDED, previous);
    Bench::read_ok(FRER_NO_STREAM, previous_stream);
    e = Bench::new_stream_frame(4, 16'd9, 40, frame);
    frame[5] = 8'h77;
    void'(Bench::queue_copy(e, frame, 0));
    Bench::wait_delivered(100us, "frame of no stream");
    Bench::expect_delta(FRER_NO_STREAM, previous_stream, 1, 1, "NO_STREAM");
    Bench::expect_delta(CONV_E2L_DISCARDED, previous, 1, 1, "E2L_DISCARD after a frame of no stream");
    Bench::read_ok(CONV_E2L_DISCARDED, previous);
    e = Bench::new_stream_frame(4, 16'd10, 40, frame);
    frame[12] = 8'h88;
    void'(Bench::queue_copy(e, frame, 0));
    e = Bench::new_stream_frame(4, 16'd11, 40, frame);
    frame[17] = 8'hC2;
    void'(Bench::queue_copy(e, frame, 1));
    Bench::wait_delivered(100us, "frames without tags");
    Bench::expect_delta(CONV_E2L_DISCARDED, previous, 2, 2, "E2L_DISCARD after frames without tags");

    // sequence wrap and out-of-order arrival inside the window
    for (int n = -3; n < 3; n++)
      Bench::send_stream(5, 16'(n), 30);
    Bench::send_stream(5, 16'd5, 30);
    Bench::send_stream(5, 16'd7, 30);
    Bench::send_stream(5, 16'd6, 30);
    Bench::wait_delivered(200us, "sequence wrap");

    // 9 after 10 on port A while a frame of stream 4 arrives on port B, then
    // a copy of 9 on port B after the first has committed
    Bench::send_stream(5, 16'd10, 30);
    Bench::wait_phys_idle();
    e = Bench::new_stream_frame(5, 16'd9, 30, frame);
    void'(Bench::queue_copy(e, frame, 0));
    Bench::decide(e);
    e_other = Bench::new_stream_frame(4, 16'd12, 200, frame_other);
    void'(Bench::queue_copy(e_other, frame_other, 1, 2us));
    Bench::decide(e_other);
    Bench::wait_phys_idle();
    e = Bench::new_stream_frame(5, 16'd9, 30, frame);
    void'(Bench::queue_copy(e, frame, 1));
    Bench::decide(e);
    Bench::wait_delivered(100us, "late copy of an out-of-order frame");

    // out of window, then recovery reset after the programmed interval
    Bench::read_ok(FRER_OUT_OF_WINDOW, previous);
    Bench::send_stream(5, 16'd1000, 30);
    Bench::wait_delivered(100us, "out of window");
    Bench::expect_delta(FRER_OUT_OF_WINDOW, previous, 1, 2, "OUT_OF_WINDOW");
    Bench::write_ok(FRER_CONTROL, 32'd40);
    #100us;
    frer_reset_all();
    Bench::send_stream(5, 16'd1000, 30);
    Bench::send_stream(5, 16'd1001, 30);
    Bench::send_stream(5, 16'd1000, 30);
    Bench::wait_delivered(100us, "recovery reset");
    Bench::write_ok(FRER_CONTROL, 32'd0);
    check_meeting_frer();
  endtask

  // ==========================================================================
  // Run: gate control
  // ==========================================================================

  // The last entry starts shortly before the cycle ends, and class 7 stays
  // closed after its first 20 us in every cycle
  task automatic late_entry(longint lead_ns);
    bit [7:0] gates[$] = '{8'h80, 8'h40, 8'h20};
    longint intervals[$] = '{20_000, 30_000 - lead_ns, 20_000};
    longint base = Bench::align_up(Bench::tsn_now() + 20_000, 1000);
    Bench::program_gates(gates, intervals, 50_000, base);
    Bench::wait_tsn(base + 2_000);
    for (int n = 0; n < 8; n++)
      void'(Bench::send_lane_packet(7, 4));
    void'(Bench::send_lane_packet(6, 4));
    Bench::wait_delivered(400us, $sformatf("last entry %0d ns before the cycle end", lead_ns));
  endtask

  task automatic run_gates();
    longint base;
    longint change;
    bit [7:0] gates[$];
    longint intervals[$];
    int expected_order[$];
    bit [31:0] status;
    bit [31:0] dropped [2];
    int matched [2];
    bring_up();

    // strict priority when a closed window opens on a full queue
    gates = '{8'h00, 8'hFF};
    intervals = '{64'd60_000, 64'd240_000};
    base = Bench::align_up(Bench::tsn_now() + 30_000, 1000);
    Bench::program_gates(gates, intervals, 300_000, base);
    Bench::wait_tsn(base + 5_000);
    for (int p = 0; p < 2; p++)
      order_log[p].delete();
    void'(Bench::send_lane_packet(0, 100));
    void'(Bench::send_lane_packet(3, 100));
    void'(Bench::send_lane_packet(0, 100));
    void'(Bench::send_lane_packet(7, 100));
    void'(Bench::send_lane_packet(5, 100));
    expected_order = '{7, 5, 3, 0, 0};
    Bench::wait_delivered(200us, "strict priority");
    for (int p = 0; p < 2; p++)
      if (order_log[p] != expected_order)
        bench_error($sformatf("gates: rmii %0d sent VCs %p, expected %p", p, order_log[p], expected_order));

    // classes 0 to 6 open for three 62.5 us entries after class 7's entry
    gates = '{8'h80, 8'h7F, 8'h7F, 8'h7F};
    intervals = '{64'd62_500, 64'd62_500, 64'd62_500, 64'd62_500};
    change = base + 150_000;
    Bench::program_gates(gates, intervals, 250_000, change);
    Bench::wait_tsn(change + 2_000);
    Bench::read_ok(EGRESS_A + 16'h01C, status);
    if (status[0])
      bench_error("gates: list change still pending after its base time");
    void'(Bench::send_lane_packet(0, 1492));
    void'(Bench::send_lane_packet(0, 1492));

    // administrative writes while the list runs change nothing
    Bench::wait_tsn(change + 100_000);
    gates = '{8'h01, 8'h01, 8'h01, 8'h01};
    Bench::program_gates(gates, intervals, 250_000, 0, 0);
    Bench::wait_delivered(600us, "frames longer than one entry");

    // list change pending while a long class 0 frame waits
    gates = '{8'hFF};
    intervals = '{64'd100_000};
    base = Bench::align_up(Bench::tsn_now() + 20_000, 1000);
    Bench::program_gates(gates, intervals, 100_000, base);
    Bench::wait_tsn(base + 2_000);
    gates = '{8'h80, 8'hFF};
    intervals = '{64'd100_000, 64'd200_000};
    change = base + 200_000;
    Bench::program_gates(gates, intervals, 300_000, change);
    Bench::wait_tsn(change - 40_000);
    void'(Bench::send_lane_packet(0, 1492));
    Bench::wait_delivered(400us, "frame held before a list change");

    // class 2 open for 20 us in every 100 us: its long head frame is dropped
    gates = '{8'hFB, 8'hFF};
    intervals = '{64'd80_000, 64'd20_000};
    base = Bench::align_up(Bench::tsn_now() + 20_000, 1000);
    Bench::program_gates(gates, intervals, 100_000, base);
    Bench::wait_tsn(base + 2_000);
    Bench::read_ok(EGRESS_A + 16'h044, dropped[0]);
    Bench::read_ok(EGRESS_B + 16'h044, dropped[1]);
    Bench::l2e_make_optional(Bench::send_lane_packet(2, 1492));
    void'(Bench::send_lane_packet(2, 100));
    Bench::wait_delivered(400us, "long frame in a short window");
    Bench::expect_delta(EGRESS_A + 16'h044, dropped[0], 1, 1, "DROPPED_OVERSIZE A");
    Bench::expect_delta(EGRESS_B + 16'h044, dropped[1], 1, 1, "DROPPED_OVERSIZE B");

    // a short class 6 frame that ends before a pending change closes its gate leaves at once
    gates = '{8'hBF, 8'hFF};
    intervals = '{64'd100_000, 64'd100_000};
    change = Bench::align_up(Bench::tsn_now() + 60_000, 1000);
    Bench::program_gates(gates, intervals, 200_000, change);
    Bench::wait_tsn(change - 13_000);
    matched[0] = l2e_matched[0];
    matched[1] = l2e_matched[1];
    void'(Bench::send_lane_packet(6, 20));
    Bench::wait_tsn(change);
    Bench::drain_received();
    for (int p = 0; p < 2; p++)
      if (l2e_matched[p] != matched[p] + 1)
        bench_error($sformatf("gates: rmii %0d held a short class 6 frame that fits before the list change", p));
    Bench::wait_delivered(300us, "short frame before a list change");

    late_entry(20);
    late_entry(10);
    Bench::gates_off();

    // a base time in the past takes the first cycle start after the request
    Bench::write_ok(EGRESS_A + 16'h004, 32'd2);
    Bench::write_ok(EGRESS_A + 16'h400, {8'hFF, 24'd300_000});
    Bench::write_ok(EGRESS_A + 16'h404, {8'h0F, 24'd100_000});
    Bench::write_ok(EGRESS_A + 16'h008, 32'd600_000);
    base = Bench::tsn_now() - 550_000;
    Bench::write_ok(EGRESS_A + 16'h010, 32'(base >> 32));
    Bench::write_ok(EGRESS_A + 16'h014, 32'(base));
    Bench::write_ok(EGRESS_A + 16'h018, 32'h1);
    #1us;
    Bench::read_ok(EGRESS_A + 16'h01C, status);
    if (status != 32'h1)
      bench_error("gates: list change with a base 550 us in the past not pending 1 us after the request");
    Bench::wait_tsn(base + 600_000 + 5_000);
    Bench::read_expect(EGRESS_A + 16'h01C, 32'h0);
    Bench::read_expect(EGRESS_A + 16'h020, 32'd2);
    Bench::read_expect(EGRESS_A + 16'h024, 32'd600_000);
    void'(Bench::send_lane_packet(4, 200));
    Bench::wait_delivered(100us, "list of long entries with gates off");
    check_meeting_gates();
    long_entry_window();
    change_search_at_opening();
    gate_fit_next_window();
    list_read_while_running();
    far_past_base();
  endtask

  // ==========================================================================
  // Run: timestamps restated both ways
  // ==========================================================================

  task automatic check_tsn_register();
    bit [31:0] high;
    bit [31:0] low;
    longint early = Bench::tsn_now();
    longint late;
    longint value;
    Bench::read_ok(TSX_TSN_HI, high);
    Bench::read_ok(TSX_TSN_LO, low);
    late = Bench::tsn_now();
    value = {high, low};
    if (value < early - 100 || value > late + 100)
      bench_error($sformatf("time: TSN_TIME %0d outside %0d to %0d", value, early, late));
  endtask

  task automatic run_timestamps();
    bring_up();
    check_tsn_register();

    l2t_ref_in = 64'd1_000_000_000;
    l2t_ref_out = 64'd7_000_000_000;
    l2t_ratio = 32'h5000_0000;
    t2l_ref_in = 64'd0;
    t2l_ref_out = 64'h1_0000_0000;
    t2l_ratio = 32'h3000_0000;
    Bench::write_time(TSX_L2T_REF_IN, l2t_ref_in);
    Bench::write_time(TSX_L2T_REF_OUT, l2t_ref_out);
    Bench::write_ok(TSX_L2T_RATIO, l2t_ratio);
    Bench::write_time(TSX_T2L_REF_IN, t2l_ref_in);
    Bench::write_time(TSX_T2L_REF_OUT, t2l_ref_out);
    Bench::write_ok(TSX_T2L_RATIO, t2l_ratio);

    for (int n = 0; n < 6; n++)
      void'(Bench::send_lane_packet(n, 60 + 50 * n, 1_000_000_000 + n * 123_457_001));
    void'(Bench::send_lane_packet(6, 100, 64'h0000_1000_0000_0000));
    void'(Bench::send_lane_packet(7, 80, 64'hF000_0000_0000_0000));
    for (int n = 0; n < 6; n++)
      Bench::send_stream(n, 16'(n), 40 + 20 * n, 1, 1, 0, 0, (n % 2) ? 1us : 0);
    for (int n = 0; n < 3; n++)
      Bench::send_stream(6, 16'(n), 40, n != 1, n != 2);
    Bench::wait_delivered(300us, "timestamps");
    restate_extremes();
    check_sent_counts();
  endtask

  // ==========================================================================
  // Egress windows, list reads, change times and a ctrl reset in a write
  // ==========================================================================

  // TSN times of the rising and falling edges of a port's transmit enable,
  // until the TSN time reaches stop. offset is the TSN time less the bench's
  // estimate of it.
  task automatic watch_frames(int port, longint offset, longint stop, output longint starts[$],
                              output longint ends[$]);
    bit enabled = 0;
    bit now_enabled;
    starts.delete();
    ends.delete();
    while (Bench::tsn_now() + offset < stop) begin
      @(posedge rmii_clk);
      #1;
      now_enabled = port ? rmii_b_tx_en : rmii_a_tx_en;
      if (now_enabled && !enabled)
        starts.push_back(Bench::tsn_now() + offset);
      if (!now_enabled && enabled)
        ends.push_back(Bench::tsn_now() + offset);
      enabled = now_enabled;
    end
  endtask

  // Port A list, and the schedule that the bench checks its frames against
  task automatic program_port_a(bit [7:0] gates[$], longint intervals[$], longint cycle, longint base);
    GateEpoch epoch = new;
    foreach (gates[i])
      Bench::write_ok(EGRESS_A + 16'h400 + 16'(4 * i), {gates[i], 24'(intervals[i])});
    Bench::write_ok(EGRESS_A + 16'h004, 32'(gates.size()));
    Bench::write_ok(EGRESS_A + 16'h008, 32'(cycle));
    Bench::write_ok(EGRESS_A + 16'h010, 32'(base >> 32));
    Bench::write_ok(EGRESS_A + 16'h014, 32'(base));
    Bench::write_ok(EGRESS_A + 16'h018, 32'h1);
    Bench::write_ok(EGRESS_A, 32'h1);
    epoch.start = base;
    epoch.base = base;
    epoch.cycle = cycle;
    epoch.gates = gates;
    epoch.interval = intervals;
    gate_schedule[0].epochs.push_back(epoch);
  endtask

  // Classes 2 to 7 are open from 40 us to 80 us of every 100 us on port A.
  // A 373-byte class 2 frame (34.3 us), at the head of its class when a cycle
  // starts, waits behind a class 5 frame that leaves 16 us of the window. It
  // must leave when the window opens in the next cycle.
  task automatic gate_fit_next_window();
    bit [7:0] gates[$] = '{8'h03, 8'hFC, 8'h03};
    longint intervals[$] = '{40_000, 40_000, 20_000};
    longint base;
    longint opening;
    longint starts[$];
    longint ends[$];
    bit [31:0] dropped [2];
    LanePacket waiting;

    Bench::gates_off();
    base = Bench::align_up(Bench::tsn_now() + 20_000, 1000);
    program_port_a(gates, intervals, 100_000, base);
    Bench::read_ok(EGRESS_A + 16'h044, dropped[0]);
    Bench::read_ok(EGRESS_B + 16'h044, dropped[1]);

    // both frames queued while classes 2 to 7 are closed, before a cycle starts
    Bench::wait_tsn(base + 82_000);
    fork
      begin
        waiting = Bench::send_lane_packet(2, 373);
        void'(Bench::send_lane_packet(5, 240));
        Bench::wait_delivered(300us, "gate_fit: class 2 frame that misses the rest of its window");
      end
      watch_frames(0, 0, base + 300_000, starts, ends);
    join

    foreach (l2e_queue[0][2][i])
      if (l2e_queue[0][2][i] == waiting)
        bench_error("gate_fit: rmii 0 did not send the 373-byte class 2 frame, which fits its 40 us window");
    Bench::l2e_make_optional(waiting);
    Bench::expect_delta(EGRESS_A + 16'h044, dropped[0], 0, 0, "gate_fit: DROPPED_OVERSIZE A");
    Bench::expect_delta(EGRESS_B + 16'h044, dropped[1], 0, 0, "gate_fit: DROPPED_OVERSIZE B");
    if (starts.size() != 2) begin
      bench_error($sformatf("gate_fit: rmii 0 started %0d frames in two cycles, expected the class 5 and class 2 frames",
                            starts.size()));
    end else begin
      for (int n = 0; n < 2; n++) begin
        opening = base + 140_000 + n * 100_000;
        $display("[%0t] gate_fit: rmii 0 frame %0d started %0d ns after the window opened", $time, n,
                 starts[n] - opening);
        if (starts[n] < opening || starts[n] > opening + 5_000)
          bench_error($sformatf("gate_fit: rmii 0 started frame %0d at TSN %0d, expected as the window opens at %0d",
                                n, starts[n], opening));
      end
    end
    Bench::gates_off();
  endtask

  // Port A runs one entry of 4 us while its administrative entries 0 to 7
  // are read back at random times (fixed seed)
  task automatic list_read_while_running();
    bit [31:0] value;
    bit [31:0] seed = 32'h0006_1A5D;
    longint base;
    int entry;
    int wrong = 0;
    int reads = 100;
    string first;

    Bench::gates_off();
    base = Bench::align_up(Bench::tsn_now() + 10_000, 1000);
    Bench::write_ok(EGRESS_A + 16'h400, 32'h1100_0FA0);
    Bench::write_ok(EGRESS_A + 16'h004, 32'd1);
    Bench::write_ok(EGRESS_A + 16'h008, 32'd4_000);
    Bench::write_ok(EGRESS_A + 16'h010, 32'(base >> 32));
    Bench::write_ok(EGRESS_A + 16'h014, 32'(base));
    Bench::write_ok(EGRESS_A + 16'h018, 32'h1);
    Bench::wait_tsn(base + 1_000);
    Bench::read_expect(EGRESS_A + 16'h01C, 32'h0);
    Bench::read_expect(EGRESS_A + 16'h020, 32'd1);
    for (int i = 0; i < 8; i++)
      Bench::write_ok(EGRESS_A + 16'h400 + 16'(4 * i), 32'h2200_0000 + 32'(i));

    // delays of 0 to 4 us in steps of 1 ps cover every phase of the cycle
    for (int n = 0; n < reads; n++) begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      #(real'(seed[31:10] % 22'd4_000_000) / 1000.0);
      seed = seed * 32'd1664525 + 32'd1013904223;
      entry = int'(seed[31:29]);
      Bench::read_ok(EGRESS_A + 16'h400 + 16'(4 * entry), value);
      if (value != 32'h2200_0000 + 32'(entry)) begin
        if (wrong == 0)
          first = $sformatf("entry %0d read %h", entry, value);
        wrong++;
      end
    end
    $display("[%0t] list_read: %0d of %0d administrative entry reads wrong while a list runs", $time, wrong,
             reads);
    if (wrong != 0)
      bench_error($sformatf("list_read: %0d of %0d reads of administrative entries returned another word while a list runs (first: %s)",
                            wrong, reads, first));
  endtask

  // TSN time less its bench estimate, from a read of TSN_TIME
  task automatic tsn_offset(output longint offset);
    bit [31:0] high;
    bit [31:0] low;
    time called = $time;
    Bench::read_ok(TSX_TSN_HI, high);
    offset = longint'({high, 32'h0}) - Bench::tsn_estimate((called + $time) / 2);
    Bench::read_ok(TSX_TSN_LO, low);
    offset += longint'({32'h0, low});
  endtask

  // Base 0 lies more than 2^32 cycle times behind the TSN time, first with a
  // 100 ns cycle at 2^45 ns, then with a 100 us cycle at 2^50 ns. Port B's
  // change must fall on the base's grid at the first cycle start at least
  // 512 ns after the request.
  task automatic far_past_base();
    longint offset;
    longint request;
    longint answered;
    longint change;
    longint found;
    longint opening;
    longint starts[$];
    longint ends[$];
    bit [31:0] high;
    bit [31:0] low;

    Bench::gates_off();

    // 100 ns cycle, TSN time 2^45 ns
    Bench::write_time(TSX_TSN_HI, 64'h0000_2000_0000_0000);
    tsn_offset(offset);
    Bench::write_ok(EGRESS_B + 16'h400, {8'hFF, 24'd50});
    Bench::write_ok(EGRESS_B + 16'h404, {8'h0F, 24'd50});
    Bench::write_ok(EGRESS_B + 16'h004, 32'd2);
    Bench::write_ok(EGRESS_B + 16'h008, 32'd100);
    Bench::write_ok(EGRESS_B + 16'h010, 32'h0);
    Bench::write_ok(EGRESS_B + 16'h014, 32'h0);
    request = Bench::tsn_now() + offset;
    Bench::write_ok(EGRESS_B + 16'h018, 32'h1);
    answered = Bench::tsn_now() + offset;
    #2us;
    Bench::read_ok(EGRESS_B + 16'h010, high);
    Bench::read_ok(EGRESS_B + 16'h014, low);
    found = {high, low};
    $display("[%0t] far_base: cycle 100 ns, request at TSN %0d to %0d, ADMIN_BASE %0d", $time, request, answered,
             found);
    if (found % 100 != 0 || found < Bench::align_up(request + 512, 100) || found > answered + 2_000)
      bench_error($sformatf("far_base: ADMIN_BASE reads %0d after a change requested at TSN %0d to %0d with base 0 and cycle 100 ns, expected the first cycle start at least 512 ns after the request",
                            found, request, answered));
    Bench::read_expect(EGRESS_B + 16'h01C, 32'h0);
    Bench::read_expect(EGRESS_B + 16'h020, 32'd2);
    Bench::read_expect(EGRESS_B + 16'h024, 32'd100);

    // 100 us cycle, TSN time 2^50 ns, class 4 open for the first 40 us
    Bench::write_time(TSX_TSN_HI, 64'h0004_0000_0000_0000);
    tsn_offset(offset);
    Bench::write_ok(EGRESS_B + 16'h400, {8'h10, 24'd40_000});
    Bench::write_ok(EGRESS_B + 16'h404, {8'h00, 24'd60_000});
    Bench::write_ok(EGRESS_B + 16'h004, 32'd2);
    Bench::write_ok(EGRESS_B + 16'h008, 32'd100_000);
    Bench::write_ok(EGRESS_B + 16'h010, 32'h0);
    Bench::write_ok(EGRESS_B + 16'h014, 32'h0);
    Bench::write_ok(EGRESS_B, 32'h1);

    // request halfway through a cycle of the grid
    request = Bench::align_up(Bench::tsn_now() + offset + 60_000, 100_000) - 50_000;
    Bench::wait_tsn(request - offset);
    request = Bench::tsn_now() + offset;
    Bench::write_ok(EGRESS_B + 16'h018, 32'h1);
    answered = Bench::tsn_now() + offset;
    change = Bench::align_up(request + 512, 100_000);
    if (Bench::align_up(answered + 2_000, 100_000) != change)
      bench_error("far_base: request not halfway through a cycle, so the case was not reached");
    #1us;
    Bench::read_ok(EGRESS_B + 16'h01C, low);
    if (low[0] != 1'b1)
      bench_error($sformatf("far_base: port B list with base 0 at TSN 2^50 changed within 1 us of the request at TSN %0d, before the cycle start %0d",
                            request, change));
    Bench::read_ok(EGRESS_B + 16'h010, high);
    Bench::read_ok(EGRESS_B + 16'h014, low);
    found = {high, low};
    $display("[%0t] far_base: cycle 100 us, request at TSN %0d, ADMIN_BASE %0d, expected %0d", $time, request,
             found, change);
    if (found != change)
      bench_error($sformatf("far_base: ADMIN_BASE reads %0d after a change requested at TSN %0d with base 0 and cycle 100 us, expected the cycle start %0d",
                            found, request, change));
    Bench::wait_tsn(change + 45_000 - offset);
    Bench::read_expect(EGRESS_B + 16'h01C, 32'h0);
    Bench::read_expect(EGRESS_B + 16'h024, 32'd100_000);

    // class 4 frames queued while the gate is closed leave in the next window of the grid
    fork
      begin
        void'(Bench::send_lane_packet(4, 100));
        void'(Bench::send_lane_packet(4, 100));
        Bench::wait_delivered(300us, "far_base: class 4 frames after a change with base 0 at TSN 2^50");
      end
      watch_frames(1, offset, change + 200_000, starts, ends);
    join
    if (starts.size() != 2 || ends.size() != 2)
      bench_error($sformatf("far_base: rmii 1 sent %0d frames, expected 2", starts.size()));
    foreach (starts[n]) begin
      opening = (starts[n] / 100_000) * 100_000;
      $display("[%0t] far_base: rmii 1 frame %0d on the wire from %0d to %0d ns into a cycle of the grid", $time, n,
               starts[n] - opening, (n < ends.size()) ? ends[n] - opening : -1);
      if (n >= ends.size() || ends[n] > opening + 40_000 + 300)
        bench_error($sformatf("far_base: rmii 1 sent a class 4 frame from TSN %0d, outside its 40 us window from %0d of the grid from base 0",
                              starts[n], opening));
    end
    Bench::gates_off();
  endtask

  // ctrl_rst_n is asserted in one core cycle after the AXI accept of an
  // ADMIN_CYCLE_TIME write, swept over the cycles in which the write reaches
  // egress A, and held for 8 core cycles. The written register may keep its
  // value or take the write, and no other register may change.
  task automatic ctrl_reset_during_write();
    bit [15:0] watched [$] = '{EGRESS_A + 16'h000, EGRESS_A + 16'h004, EGRESS_A + 16'h008, EGRESS_A + 16'h010,
                              EGRESS_A + 16'h014, EGRESS_A + 16'h01C, EGRESS_A + 16'h020, EGRESS_A + 16'h024,
                              EGRESS_B + 16'h000, EGRESS_B + 16'h004, EGRESS_B + 16'h008, REG_SCRATCH,
                              REG_IRQ_ENABLE, FRER_CONTROL, 16'h2010, 16'h2110};
    string names [$] = '{"GATE_CONTROL A", "ADMIN_LENGTH A", "ADMIN_CYCLE_TIME A", "ADMIN_BASE_HI A",
                         "ADMIN_BASE_LO A", "STATUS A", "OPER_LENGTH A", "OPER_CYCLE_TIME A", "GATE_CONTROL B",
                         "ADMIN_LENGTH B", "ADMIN_CYCLE_TIME B", "SCRATCH", "IRQ_ENABLE", "elimination CONTROL",
                         "SA_A_HI", "VC 0 TAG"};
    bit [15:0] cycle_time = EGRESS_A + 16'h008;
    bit [31:0] previous [$];
    bit [31:0] value;
    bit [1:0] response;
    int written = 0;

    Bench::write_ok(EGRESS_A + 16'h004, 32'd2);
    Bench::write_ok(EGRESS_A + 16'h010, 32'h0000_0001);
    Bench::write_ok(EGRESS_A + 16'h014, 32'h2345_6000);
    Bench::write_ok(EGRESS_B + 16'h004, 32'd3);
    Bench::write_ok(EGRESS_B + 16'h008, 32'd7_000);
    Bench::write_ok(FRER_CONTROL, 32'd500);
    for (int delay = 1; delay <= 6; delay++) begin
      Bench::write_ok(EGRESS_A, 32'h1);
      Bench::write_ok(cycle_time, 32'd1_000);
      previous.delete();
      foreach (watched[i]) begin
        Bench::read_ok(watched[i], value);
        previous.push_back(value);
      end

      // Egress A's write strobe is high in the fourth core cycle after the
      // accept edge (delay 3)
      fork
        Bench::write(cycle_time, 32'h0001_2345, response);
        begin
          wait (s_axi_awvalid && s_axi_awready && s_axi_awaddr == cycle_time);
          @(posedge ctrl_clk);
          #((real'(delay) + 0.5) * core_period);
          ctrl_rst_n = 0;
          axi.abort = 1;
          #(8.0 * core_period);
          ctrl_rst_n = 1;
        end
      join
      axi.abort = 0;

      foreach (watched[i]) begin
        Bench::read_ok(watched[i], value);
        if (watched[i] == cycle_time) begin
          if (value == 32'h0001_2345)
            written++;
          else if (value != previous[i])
            bench_error($sformatf("ctrl_write: ctrl_rst_n %0d core cycles after the accept left %s at %h, expected %h or 12345",
                                  delay, names[i], value, previous[i]));
          if (value == 32'h0001_2345)
            $display("[%0t] ctrl_write: ctrl_rst_n %0d core cycles after the accept, write completed", $time,
                     delay);
          else
            $display("[%0t] ctrl_write: ctrl_rst_n %0d core cycles after the accept, write dropped", $time, delay);
        end else if (value != previous[i]) begin
          bench_error($sformatf("ctrl_write: ctrl_rst_n %0d core cycles after the accept of a write to ADMIN_CYCLE_TIME A changed %s from %h to %h",
                                delay, names[i], previous[i], value));
        end
      end
    end
    $display("[%0t] ctrl_write: the cut write completed in %0d of 6 trials", $time, written);
    Bench::write_ok(FRER_CONTROL, 32'd0);
    Bench::gates_off();
  endtask

  // ==========================================================================
  // Run: register map and AXI behaviour
  // ==========================================================================

  task automatic run_registers();
    bit [31:0] value;
    bit [1:0] response;
    bit [15:0] vc0_da_lo = 16'h2104;
    int ups;
    bring_up();

    Bench::read_expect(REG_ID, 32'h5350_4757);
    Bench::write_ok(REG_SCRATCH, 32'hA5C3_5A3C);
    Bench::read_expect(REG_SCRATCH, 32'hA5C3_5A3C);
    Bench::read_expect(16'h2100 + 16'h60 + 16'h10, {vc_ethertype[3], 1'b0, vc_pcp[3], vc_vid[3]});
    Bench::read_expect(TSX_L2T_RATIO, 32'h4000_0000);
    Bench::read_expect(EGRESS_B, 32'h0);

    // unmapped window and offset
    Bench::read(16'hA000, value, response);
    if (response != SLVERR)
      bench_error($sformatf("axi: read of window 0xA000 gave %0d", response));
    Bench::write(16'hF004, 32'h1, response);
    if (response != SLVERR)
      bench_error($sformatf("axi: write of window 0xF000 gave %0d", response));
    Bench::read(16'h1800, value, response);
    if (response != SLVERR)
      bench_error($sformatf("axi: read of lane offset 0x800 gave %0d", response));

    // interrupt on a link state change
    Bench::write_ok(REG_IRQ_STATUS, 32'h3);
    Bench::write_ok(REG_IRQ_ENABLE, 32'h1);
    #1us;
    if (irq)
      bench_error("irq high with nothing pending");
    peer.strict = 0;
    peer.link_reset();
    wait_link_up();
    peer.strict = 1;
    Bench::read_ok(REG_IRQ_STATUS, value);
    if (!value[0] || !irq)
      bench_error($sformatf("irq: link change not flagged (status %h, irq %0d)", value, irq));
    Bench::write_ok(REG_IRQ_STATUS, 32'h1);
    #1us;
    Bench::read_ok(REG_IRQ_STATUS, value);
    if (value[0] || irq)
      bench_error($sformatf("irq: not cleared (status %h, irq %0d)", value, irq));

    // frame counters
    void'(Bench::send_lane_packet(2, 64));
    Bench::send_stream(2, 16'd1, 64);
    Bench::wait_delivered(100us, "counters");
    Bench::expect_counter(RMII_A + 16'h008, 1, 1, "RMII A TX_FRAMES");
    Bench::expect_counter(RMII_B + 16'h008, 1, 1, "RMII B TX_FRAMES");
    Bench::expect_counter(EGRESS_A + 16'h040, 1, 1, "egress A TX_FRAMES");
    Bench::expect_counter(EGRESS_B + 16'h040, 1, 1, "egress B TX_FRAMES");
    Bench::expect_counter(CONV_L2E_PACKETS, 1, 1, "L2E_PACKETS");
    Bench::expect_counter(RMII_B + 16'h000, 1, 1, "RMII B RX_GOOD");
    Bench::expect_counter(FRER_PASSED, 1, 1, "PASSED");
    Bench::expect_counter(FRER_DISCARDED, 0, 1, "DISCARDED");

    // write cut by a core reset: SLVERR, not executed, first access after it
    Bench::write_ok(vc0_da_lo, 32'h1111_1111);
    fork
      Bench::write(vc0_da_lo, 32'h2222_2222, response);
      begin
        wait (s_axi_awvalid && s_axi_awready);
        @(posedge ctrl_clk);
        #3;
        ups = peer.link_ups;
        core_rst_n = 0;
        peer.strict = 0;
        #300;
        core_rst_n = 1;
      end
    join
    if (response != SLVERR)
      bench_error($sformatf("axi: write cut by core reset gave %0d", response));
    wait (core_rst_n);
    Bench::read_expect(vc0_da_lo, 32'h0);
    Bench::read_expect(REG_ID, 32'h5350_4757);
    Bench::configure();
    wait_link_up(ups);
    peer.strict = 1;

    // table access cut by a core reset gets a bounded answer
    Bench::write_ok(FRER_TABLE_HI, 32'h0);
    fork
      Bench::write(FRER_TABLE_CMD, {1'b1, 1'b0, 20'h0, 2'd1, 2'b00, 6'd3}, response);
      begin
        wait (s_axi_awvalid && s_axi_awready);
        @(posedge ctrl_clk);
        #20;
        ups = peer.link_ups;
        core_rst_n = 0;
        peer.strict = 0;
        #300;
        core_rst_n = 1;
      end
    join
    wait (core_rst_n);
    Bench::read_expect(FRER_TABLE_STATUS, 32'h0, 32'h1);
    Bench::configure();
    wait_link_up(ups);
    peer.strict = 1;

    // read cut by a core reset: SLVERR, then the first access after it
    fork
      Bench::read(vc0_da_lo, value, response);
      begin
        wait (s_axi_arvalid && s_axi_arready);
        @(posedge ctrl_clk);
        #3;
        ups = peer.link_ups;
        core_rst_n = 0;
        peer.strict = 0;
        #300;
        core_rst_n = 1;
      end
    join
    if (response != SLVERR || value != 32'h0)
      bench_error($sformatf("axi: read cut by core reset gave %0d with data %h", response, value));
    wait (core_rst_n);
    Bench::read_expect(REG_ID, 32'h5350_4757);
    Bench::configure();
    wait_link_up(ups);
    peer.strict = 1;

    void'(Bench::send_lane_packet(1, 64));
    Bench::send_stream(1, 16'd1, 64);
    Bench::wait_delivered(100us, "after core resets");
    check_meeting_registers();
    Bench::write_ok(REG_IRQ_ENABLE, 32'h1);
    Bench::register_sweep();
    Bench::time_registers();
    check_error_answers();
    check_read_only_writes();
    check_time_carries();
  endtask

  // ==========================================================================
  // IRQ_STATUS writes that meet a status event (registers run)
  // ==========================================================================

  typedef struct {
    realtime delay;
    bit      status;
    bit      line;
  } ClearTrial;

  // Trials on each side of the centre, 3.333 ns apart. They reach four core
  // cycles each way, twice the uncertainty of the centre.
  localparam int CLEAR_STEPS = 10;

  realtime rmii_edge_time = 0;
  realtime peer_word_time = 0;

  always @(posedge rmii_clk)
    rmii_edge_time = $realtime;

  // The far end takes a new word only on every second edge of its clock
  always @(posedge lane_rx_clk)
    if (!peer.symbol_phase)
      peer_word_time = $realtime;

  // A link change starts at a word of the far end, a lost frame at an RMII
  // edge. Both come every 20 ns and ctrl_clk every 16.666 ns, so the offset
  // between a ctrl_clk edge and a cause edge steps through 3.333 ns within
  // 100 ns, and an offset is found to within 1.7 ns.
  task automatic pick_edges(bit lane, realtime delay, output realtime write_edge, output realtime cause_edge);
    realtime period = 2.0 * core_period;
    realtime advance = period * $ceil(((delay < 0.0) ? 40.0 - delay : 40.0) / period);
    realtime grid;
    forever begin
      @(posedge ctrl_clk);
      write_edge = $realtime + advance;
      grid = lane ? peer_word_time : rmii_edge_time;
      cause_edge = grid + 20.0 * $floor((write_edge + delay - grid) / 20.0 + 0.5);
      if (cause_edge > $realtime + 10.0 && cause_edge - write_edge - delay <= 1.7 &&
          write_edge + delay - cause_edge <= 1.7)
        return;
    end
  endtask

  // Called 5 ns ahead of the cause edge. The frame is cut after its
  // sequence number, where the converter has already counted it lost.
  task automatic start_cause(bit lane);
    if (lane) begin
      peer.strict = 0;
      peer.link_reset();
    end else begin
      SendItem item;
      item = queue_frame(0, ethernet_frame(stream_da[0], stream_vid[0], 3'd0, 16'd1, Bench::make_payload(0, 8)));
      item.truncate_at = 24;
    end
  endtask

  // The link must be up again before the next trial, and its return sets bit 0
  task automatic end_cause(bit lane, int ups);
    if (lane) begin
      wait_link_up(ups);
      peer.strict = 1;
    end else begin
      Bench::wait_phys_idle();
    end
    Bench::write_ok(REG_IRQ_STATUS, 32'h3);
  endtask

  task automatic wait_irq(bit level, output realtime edge_time);
    for (int n = 0; n < 1000; n++) begin
      @(posedge ctrl_clk);
      #0.5;
      if (irq == level) begin
        edge_time = $realtime - 0.5;
        return;
      end
    end
    bench_error($sformatf("irq: not %0d within 1000 ctrl cycles", level));
    edge_time = $realtime;
  endtask

  // Time from a cause edge to irq rising, less the time from a write's
  // ctrl_clk edge to irq falling as it clears the bit. The difference is the
  // offset at which the event meets the write, to within two core cycles
  // because irq samples on every second core edge.
  task automatic clear_center(bit lane, output realtime center);
    bit [31:0] mask = lane ? 32'h1 : 32'h2;
    int ups = peer.link_ups;
    realtime write_edge;
    realtime cause_edge;
    realtime rise;
    realtime fall;

    pick_edges(lane, 0.0, write_edge, cause_edge);
    #(cause_edge - 5.0 - $realtime);
    start_cause(lane);
    wait_irq(1, rise);

    @(posedge ctrl_clk);
    write_edge = $realtime + 4.0 * core_period;
    #(write_edge - 5.0 - $realtime);
    fork
      Bench::write_ok(REG_IRQ_STATUS, mask);
      wait_irq(0, fall);
    join
    center = (fall - write_edge) - (rise - cause_edge);
    $display("[%0t] irq_clear: bit %0d, irq %0.3f ns after the cause and %0.3f ns after a clearing write", $time,
             lane ? 0 : 1, rise - cause_edge, fall - write_edge);
    end_cause(lane, ups);
  endtask

  // One write of IRQ_STATUS with the cause edge at delay from the write's
  // ctrl_clk edge. A bit written with 0 goes with a clear of the other bit.
  task automatic clear_trial(bit lane, bit written, realtime delay, output ClearTrial trial);
    bit [31:0] mask = lane ? 32'h1 : 32'h2;
    bit [31:0] data = written ? mask : mask ^ 32'h3;
    int ups = peer.link_ups;
    realtime write_edge;
    realtime cause_edge;
    bit [31:0] value;

    pick_edges(lane, delay, write_edge, cause_edge);
    fork
      begin
        #(cause_edge - 5.0 - $realtime);
        start_cause(lane);
      end
      begin
        #(write_edge - 5.0 - $realtime);
        Bench::write_ok(REG_IRQ_STATUS, data);
      end
    join

    // read well before the link returns, which takes over 5 us
    #1us;
    Bench::read_ok(REG_IRQ_STATUS, value);
    trial.delay = cause_edge - write_edge;
    trial.status = value[lane ? 0 : 1];
    trial.line = irq;
    end_cause(lane, ups);
  endtask

  // Outcomes in order of the cause's delay. Written with 1, the bit must read
  // 0 while the event comes before the write and 1 from the cycle of the write on.
  task automatic clear_sweep(bit lane, bit written, realtime center);
    ClearTrial trials[$];
    ClearTrial trial;
    string pattern = "";
    int changes = 0;
    int index = lane ? 0 : 1;

    for (int step = -CLEAR_STEPS; step <= CLEAR_STEPS; step++) begin
      clear_trial(lane, written, center + 0.4 * core_period * step, trial);
      trials.push_back(trial);
    end
    trials.sort(t) with (t.delay);

    foreach (trials[i]) begin
      pattern = {pattern, trials[i].status ? "1" : "0"};
      if (i > 0 && trials[i].status != trials[i - 1].status)
        changes++;
      if (trials[i].line != trials[i].status)
        bench_error($sformatf("irq: %0d with IRQ_STATUS bit %0d at %0d, cause %0.3f ns after the write", trials[i].line,
                              index, trials[i].status, trials[i].delay));
      if (!written && !trials[i].status)
        bench_error($sformatf("irq: IRQ_STATUS bit %0d written with 0 lost its event, cause %0.3f ns after the write",
                              index, trials[i].delay));
    end
    if (written && (trials[0].status || !trials[$].status || changes != 1))
      bench_error($sformatf("irq: IRQ_STATUS bit %0d written with 1 gave %s over the sweep, expected 0 then 1",
                            index, pattern));
    $display("[%0t] irq_clear: bit %0d written with %0d, cause %0.3f to %0.3f ns after the write: %s", $time, index,
             written, trials[0].delay, trials[$].delay, pattern);
  endtask

  task automatic check_clear_events();
    realtime center;
    bit [31:0] lost;
    int ups;
    int frames = 1 + 2 * (2 * CLEAR_STEPS + 1);

    // link changes from the far end
    Bench::write_ok(REG_IRQ_STATUS, 32'h3);
    Bench::write_ok(REG_IRQ_ENABLE, 32'h1);
    clear_center(1, center);
    clear_sweep(1, 1, center);
    clear_sweep(1, 0, center);

    // frames lost while the lane is in reset
    ups = peer.link_ups;
    peer.strict = 0;
    lane_rst_n = 0;
    #1us;
    Bench::write_ok(REG_IRQ_STATUS, 32'h3);
    Bench::write_ok(REG_IRQ_ENABLE, 32'h2);
    Bench::read_ok(CONV_E2L_LOST, lost);
    clear_center(0, center);
    clear_sweep(0, 1, center);
    clear_sweep(0, 0, center);
    Bench::expect_delta(CONV_E2L_LOST, lost, frames, frames, "E2L_LOST over the lost frame sweeps");
    lane_rst_n = 1;
    wait_link_up(ups);
    peer.strict = 1;
  endtask


  // ==========================================================================
  // Run: lost pages, standby copies and receiver corner cases
  // ==========================================================================

  // Damaged and misplaced words between the far end's frames. The gateway
  // answers the first error with one NACK and stays quiet until a delivery.
  task automatic lane_junk();
    bit [7:0] next = peer.transmit_sequence;
    bit [15:0] crc;
    bit [31:0] word;
    int nacks = peer.nacks_received;

    peer.inject({CODE_IDLE, 24'h0}, 1, 1);
    peer.inject(32'h1234_5678, 0);
    peer.inject({CODE_EOP, 24'h0}, 1);
    peer.inject({CODE_EDF, next, 16'h0}, 1);
    peer.inject({8'h47, 24'h0}, 1);

    peer.inject({CODE_SDF, 24'h0}, 1);
    peer.inject(32'h1111_1111, 0);
    peer.inject(32'h2222_2222, 0, 1);
    peer.inject({CODE_EDF, next, 16'h0}, 1);

    peer.inject({CODE_SDF, 24'h0}, 1);
    peer.inject({CODE_EEP, 24'h0}, 1);
    peer.inject({CODE_EOP, 24'h0}, 1);
    peer.inject(32'h3333_3333, 0);
    peer.inject({CODE_EDF, next, 16'h0}, 1);

    peer.inject({CODE_SDF, 24'h0}, 1);
    peer.inject(32'h4444_4444, 0);
    peer.inject({CODE_SDF, 24'h0}, 1);
    peer.inject({8'h47, 24'h0}, 1);
    peer.inject({CODE_IDLE, 24'h0}, 1);

    peer.inject({CODE_SDF, 24'h0}, 1);
    peer.inject(control_with_crc8(CODE_FCT, 8'h00, next) ^ 32'h1, 1);
    peer.inject({CODE_SDF, 24'h0}, 1);
    peer.inject(control_with_crc8(CODE_ACK, 8'h00, 8'h00) ^ 32'h1, 1);
    peer.inject(control_with_crc8(CODE_FCT, 8'h00, next - 8'd1), 1);
    peer.inject(control_with_crc8(CODE_FCT, 8'h00, next) ^ 32'h1, 1);
    #2us;
    if (peer.nacks_received - nacks != 1)
      bench_error($sformatf("lane: %0d NACKs for one run of errors, expected 1", peer.nacks_received - nacks));
    if (!peer.link_up())
      bench_error("lane: link lost on damaged words");

    // a delivery ends the run, then a word after an end marker and two frames
    // ahead of the expected number
    void'(Bench::send_lane_packet(0, 40));
    Bench::wait_delivered(100us, "delivery after damaged words");
    nacks = peer.nacks_received;
    next = peer.transmit_sequence;
    word = {CODE_SDF, 24'h0};
    crc = crc16_word(16'hFFFF, word);
    peer.inject(word, 1);
    for (int n = 0; n < 5; n++) begin
      word = (n == 3) ? {CODE_EOP, 24'h0} : 32'h5500_0000 | 32'(n);
      crc = crc16_word(crc, word);
      peer.inject(word, n == 3);
    end
    peer.inject({CODE_EDF, next, crc16_byte(crc16_byte(crc, CODE_EDF), next)}, 1);
    for (int n = 0; n < 2; n++) begin
      word = {CODE_SDF, 24'h0};
      crc = crc16_word(16'hFFFF, word);
      peer.inject(word, 1);
      word = 32'hABCD_0000 | 32'(n);
      crc = crc16_word(crc, word);
      peer.inject(word, 0);
      word = {CODE_EOP, 24'h0};
      crc = crc16_word(crc, word);
      peer.inject(word, 1);
      peer.inject({CODE_EDF, 8'(next + 3 + n), crc16_byte(crc16_byte(crc, CODE_EDF), 8'(next + 3 + n))}, 1);
    end
    #2us;
    if (peer.nacks_received - nacks != 1)
      bench_error($sformatf("lane: %0d NACKs for a word after the end marker and two gaps, expected 1", peer.nacks_received - nacks));
    void'(Bench::send_lane_packet(0, 52));
    void'(Bench::send_lane_packet(5, 300));
    Bench::wait_delivered(100us, "delivery after sequence gaps");
  endtask

  // ==========================================================================
  // Receive ends, frame lengths, empty packets and resets near a frame's end
  // ==========================================================================

  int unsigned trial_state = 32'd24_601;

  // Linear congruential draw from low to high, the same on every simulator
  function automatic int trial_random(int low, int high);
    trial_state = trial_state * 32'd1_664_525 + 32'd1_013_904_223;
    return low + int'((trial_state >> 8) % 32'(high - low + 1));
  endfunction

  task automatic wait_lane_frame(E2lExpect e, time limit);
    time start = $time;
    while (!e.delivered && $time - start < limit)
      #1000;
  endtask

  task automatic wait_matched(int from_a, int from_b, int count, time limit);
    time start = $time;
    while ((l2e_matched[0] - from_a < count || l2e_matched[1] - from_b < count) && $time - start < limit)
      #1000;
  endtask

  task automatic wait_frames_sent(time limit);
    time start = $time;
    while (Bench::l2e_outstanding() != 0 && $time - start < limit)
      #1000;
    Bench::drain_received();
  endtask

  // rmii_clk edge at which port A starts a frame, 0 if none within the limit
  task automatic wait_transmit_start(time limit, output time edge_time);
    time start = $time;
    edge_time = 0;
    while ($time - start < limit) begin
      @(posedge rmii_clk);
      #1;
      if (rmii_a_tx_en) begin
        edge_time = $time - 1;
        return;
      end
    end
  endtask

  // First rmii_clk edge at which both ports are in the gap after a frame
  task automatic wait_transmit_end(time limit, output bit ended);
    time start = $time;
    bit sending = 0;
    ended = 0;
    while ($time - start < limit) begin
      @(posedge rmii_clk);
      #1;
      if (rmii_a_tx_en || rmii_b_tx_en) begin
        sending = 1;
      end else if (sending) begin
        ended = 1;
        return;
      end
    end
  endtask

  // Frames whose crs_dv toggles over their last 1 to 4 bytes, on ports A and
  // B in turn. Each must be received whole and leave on the lane.
  task automatic crs_dv_toggle_at_end();
    bytes_t frame;
    E2lExpect e;
    SendItem item;
    bit [31:0] good;
    bit [31:0] bad;
    bit [31:0] good_after;
    bit [31:0] bad_after;
    bit [15:0] window;
    int port;

    for (int tail = 1; tail <= 4; tail++) begin
      port = (tail % 2 == 0) ? 1 : 0;
      window = port ? RMII_B : RMII_A;
      Bench::wait_phys_idle();
      Bench::read_ok(window, good);
      Bench::read_ok(window + 16'h004, bad);
      if (port == 0)
        phy_a.crs_dv_toggle_bytes = tail;
      else
        phy_b.crs_dv_toggle_bytes = tail;
      e = Bench::new_stream_frame(0, 16'(40 + tail), 60 + 13 * tail, frame);
      item = Bench::queue_copy(e, frame, port);
      Bench::decide(e);
      wait (item.done);
      phy_a.crs_dv_toggle_bytes = 0;
      phy_b.crs_dv_toggle_bytes = 0;
      wait_lane_frame(e, 50us);
      Bench::read_ok(window, good_after);
      Bench::read_ok(window + 16'h004, bad_after);
      if (good_after - good != 1 || bad_after != bad || !e.delivered) begin
        bench_error($sformatf("crs_dv_toggle: rmii %0d frame with crs_dv toggling over its last %0d bytes counted %0d in RX_GOOD and %0d in RX_BAD, expected 1 and 0, and %s the lane",
                              port, tail, good_after - good, bad_after - bad,
                              e.delivered ? "left on" : "never left on"));
        e.optional = 1;
      end
    end
    Bench::wait_delivered(100us, "frames with crs_dv toggling at their end");
  endtask

  // Lane packets of a header, a timestamp and EOP with no payload word, one
  // at a time and then eight queued together. Each must leave both ports as a
  // 64-byte frame with a good FCS. The packets are optional to the scoreboard,
  // so that a cut one does not disturb the match of the next on its VC, and
  // the frames matched on each port are counted instead.
  task automatic empty_payload_packets();
    LanePacket packet;
    int matched [2] = '{l2e_matched[0], l2e_matched[1]};
    int sent = 0;
    string cuts;
    EthernetFrame frame;

    Bench::wait_phys_idle();
    phy_a.cut_frames.delete();
    phy_b.cut_frames.delete();
    phy_a.allow_cut = 1;
    phy_b.allow_cut = 1;
    for (int v = 0; v < 8; v++) begin
      packet = Bench::send_lane_packet(v, 0);
      Bench::l2e_make_optional(packet);
      sent++;
      wait_matched(matched[0], matched[1], sent, 30us);
    end
    for (int v = 0; v < 8; v++) begin
      packet = Bench::send_lane_packet(v, 0);
      Bench::l2e_make_optional(packet);
      sent++;
    end
    wait_matched(matched[0], matched[1], sent, 200us);
    #5us;
    Bench::drain_received();

    for (int p = 0; p < 2; p++) begin
      cuts = "";
      for (int i = 0; i < (p ? phy_b.cut_frames.size() : phy_a.cut_frames.size()); i++) begin
        frame = p ? phy_b.cut_frames[i] : phy_a.cut_frames[i];
        cuts = {cuts, $sformatf(" %0d", frame.data.size())};
      end
      if (l2e_matched[p] - matched[p] != sent || cuts != "")
        bench_error($sformatf("empty_payload: rmii %0d sent %0d of %0d lane packets with an empty payload as 64-byte frames, and cut frames with a bad FCS after bytes:%s",
                              p, l2e_matched[p] - matched[p], sent, (cuts == "") ? " none" : cuts));
    end
    phy_a.allow_cut = 0;
    phy_b.allow_cut = 0;
    phy_a.cut_frames.delete();
    phy_b.cut_frames.delete();
    Bench::wait_delivered(100us, "after lane packets with an empty payload");
  endtask

  // Frames of 1,529, 1,600 and 2,000 bytes on port A, above the largest frame
  // of 1,528 bytes. Each is counted in RX_BAD and leaves no good lane packet,
  // and its sequence number stays uncommitted, so that a good frame that
  // carries the same number afterwards is passed.
  task automatic oversize_frames();
    int lengths [3] = '{1529, 1600, 2000};
    bytes_t frame;
    E2lExpect oversize;
    E2lExpect reuse;
    bit [31:0] good;
    bit [31:0] bad;
    bit [31:0] good_after;
    bit [31:0] bad_after;
    bit [15:0] sequence_number;
    string problems;

    foreach (lengths[k]) begin
      sequence_number = 16'(5 + k);
      Bench::wait_phys_idle();
      Bench::read_ok(RMII_A, good);
      Bench::read_ok(RMII_A + 16'h004, bad);
      oversize = Bench::new_stream_frame(4, sequence_number, lengths[k] - 36, frame);
      oversize.optional = 1;
      void'(Bench::queue_copy(oversize, frame, 0));
      Bench::wait_phys_idle();
      wait_lane_frame(oversize, 40us);
      Bench::read_ok(RMII_A, good_after);
      Bench::read_ok(RMII_A + 16'h004, bad_after);

      reuse = Bench::new_stream_frame(4, sequence_number, 100, frame);
      void'(Bench::queue_copy(reuse, frame, 0));
      Bench::decide(reuse);
      wait_lane_frame(reuse, 50us);

      problems = "";
      if (good_after != good || bad_after - bad != 1)
        problems = {problems, $sformatf(", counted %0d in RX_GOOD and %0d in RX_BAD, expected 0 and 1",
                                        good_after - good, bad_after - bad)};
      if (oversize.delivered)
        problems = {problems, $sformatf(", left on the lane as a good packet of %0d payload bytes, above 1,492",
                                        oversize.payload.size())};
      if (!reuse.delivered)
        problems = {problems, $sformatf(", and a good frame with its sequence number %0d was then discarded, so the number was committed",
                                        sequence_number)};
      if (problems != "")
        bench_error($sformatf("oversize: rmii 0 frame of %0d bytes%s", lengths[k], problems));
      reuse.optional = 1;
    end
    Bench::wait_delivered(100us, "after frames longer than 1,528 bytes");
  endtask

  // rmii_rst_n asserted 0.1 to 3.6 us before the end of a 64-byte frame on
  // both ports and held for 1 to 4 us, with three or four packets of other
  // VCs committed around it. Only the frame on the wire may be lost. About
  // one trial in six holds the reset long past the frame's end, so the trials
  // are many.
  localparam int RESET_TRIALS = 32;

  task automatic reset_before_frame_end();
    LanePacket lead;
    LanePacket others[$];
    int vcs[$];
    int count;
    int before_end;
    int hold;
    int offsets[$];
    int failed = 0;
    string first_failure = "";
    string lost;
    time start;

    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      Bench::wait_phys_idle();
      wait_frames_sent(200us);
      #5us;
      vcs = '{0, 1, 2, 3, 4, 5, 6, 7};
      for (int i = 0; i < 8; i++) begin
        int j = trial_random(i, 7);
        int swap = vcs[i];
        vcs[i] = vcs[j];
        vcs[j] = swap;
      end
      count = trial_random(3, 4);
      before_end = trial_random(100, 3600);
      hold = trial_random(1000, 4000);
      offsets.delete();
      offsets.push_back(0);
      for (int i = 1; i < count; i++)
        offsets.push_back(trial_random(0, 5760 - before_end + hold));
      offsets.sort();
      others.delete();

      lead = Bench::send_lane_packet(vcs[0], trial_random(4, 28));
      Bench::l2e_make_optional(lead);
      wait_transmit_start(100us, start);
      if (start == 0) begin
        bench_error($sformatf("reset_next: trial %0d, the 64-byte frame of VC %0d never started on rmii 0", trial,
                              vcs[0]));
        break;
      end
      phy_a.allow_bad = 1;
      phy_b.allow_bad = 1;
      fork
        begin
          #(start + 5760 - before_end - $time);
          rmii_rst_n = 0;
          #(hold);
          rmii_rst_n = 1;
        end
        begin
          for (int i = 0; i < count; i++) begin
            if (start + offsets[i] > $time)
              #(start + offsets[i] - $time);
            others.push_back(Bench::send_lane_packet(vcs[1 + i], trial_random(28, 300)));
          end
        end
      join
      wait_frames_sent(200us);
      phy_a.allow_bad = 0;
      phy_b.allow_bad = 0;

      lost = "";
      foreach (others[i])
        for (int p = 0; p < 2; p++)
          foreach (l2e_queue[p][others[i].vc][j])
            if (l2e_queue[p][others[i].vc][j] == others[i] && !l2e_optional[p][others[i].vc][j])
              lost = {lost, $sformatf(" VC %0d packet %0d on rmii %0d,", others[i].vc, others[i].ident, p)};
      if (lost != "") begin
        failed++;
        $display("[%0t] reset_next: trial %0d, reset %0d ns before the frame's end and held %0d ns, lost%s", $time,
                 trial, before_end, hold, lost);
        if (first_failure == "")
          first_failure = $sformatf("trial %0d, reset %0d ns before the end and held %0d ns, lost%s", trial,
                                    before_end, hold, lost);
        foreach (others[i])
          Bench::l2e_make_optional(others[i]);
      end
    end
    $display("[%0t] reset_next: %0d of %0d trials lost a packet other than the one on the wire", $time, failed,
             RESET_TRIALS);
    if (failed != 0)
      bench_error($sformatf("reset_next: rmii_rst_n near a frame's end lost a waiting packet in %0d of %0d trials, first %s",
                            failed, RESET_TRIALS, first_failure));
    Bench::wait_delivered(200us, "after resets near a frame's end");
  endtask

  // A frame leaves both ports whole, and rmii_rst_n is asserted for 1 us 4 to
  // 36 rmii_clk cycles into the 48-cycle gap after it, counted from the port
  // that ends last. The MAC and the egress port of each port count the frame.
  task automatic reset_in_gap();
    int cycles [3] = '{4, 20, 36};
    bit [31:0] mac_sent [2];
    bit [31:0] egress_sent [2];
    bit [31:0] mac_after [2];
    bit [31:0] egress_after [2];
    bit ended;

    foreach (cycles[k]) begin
      Bench::wait_phys_idle();
      wait_frames_sent(100us);
      #5us;
      for (int p = 0; p < 2; p++) begin
        Bench::read_ok((p ? RMII_B : RMII_A) + 16'h008, mac_sent[p]);
        Bench::read_ok((p ? EGRESS_B : EGRESS_A) + 16'h040, egress_sent[p]);
      end
      void'(Bench::send_lane_packet(k + 1, 40));
      wait_transmit_end(100us, ended);
      if (!ended) begin
        bench_error($sformatf("reset_gap: the frame of VC %0d never left both ports", k + 1));
        break;
      end
      repeat (cycles[k])
        @(posedge rmii_clk);
      #2;
      rmii_rst_n = 0;
      #1us;
      rmii_rst_n = 1;
      wait_frames_sent(100us);
      #3us;
      for (int p = 0; p < 2; p++) begin
        Bench::read_ok((p ? RMII_B : RMII_A) + 16'h008, mac_after[p]);
        Bench::read_ok((p ? EGRESS_B : EGRESS_A) + 16'h040, egress_after[p]);
        if (mac_after[p] - mac_sent[p] != 1 || egress_after[p] - egress_sent[p] != 1)
          bench_error($sformatf("reset_gap: rmii_rst_n %0d rmii_clk cycles into the gap after a whole frame: RMII %s TX_FRAMES rose by %0d and egress %s TX_FRAMES by %0d, expected 1 and 1",
                                cycles[k], p ? "B" : "A", mac_after[p] - mac_sent[p], p ? "B" : "A",
                                egress_after[p] - egress_sent[p]));
      end
    end
    Bench::wait_delivered(100us, "after resets in the gap");
  endtask

  // Last natural frame end per port
  time transmit_end [2];

  always @(negedge rmii_a_tx_en)
    if (rmii_rst_n)
      transmit_end[0] = $time;

  always @(negedge rmii_b_tx_en)
    if (rmii_rst_n)
      transmit_end[1] = $time;

  // A frame leaves port A whole, and rmii_rst_n is asserted for 1 us 0 to 25 ns
  // after the rmii_clk edge at which port A's tx_en falls. On each port whose
  // frame ended by then, the MAC and the egress port count it once. Port B can
  // end a cycle after port A, and its count is then not checked. At
  // 20 ns the reset meets the next rmii_clk edge, and the simulator orders the two.
  task automatic reset_at_frame_end();
    int delays [6] = '{0, 5, 10, 15, 20, 25};
    bit [31:0] mac_sent [2];
    bit [31:0] egress_sent [2];
    bit [31:0] mac_after [2];
    bit [31:0] egress_after [2];
    bit ended [2];
    LanePacket packet;
    time start;

    foreach (delays[k]) begin
      Bench::wait_phys_idle();
      wait_frames_sent(100us);
      #5us;
      for (int p = 0; p < 2; p++) begin
        Bench::read_ok((p ? RMII_B : RMII_A) + 16'h008, mac_sent[p]);
        Bench::read_ok((p ? EGRESS_B : EGRESS_A) + 16'h040, egress_sent[p]);
      end
      transmit_end = '{0, 0};
      phy_b.allow_bad = 1;
      packet = Bench::send_lane_packet(k + 1, 40);
      wait_transmit_start(100us, start);
      if (start == 0) begin
        bench_error($sformatf("reset_end: the frame of VC %0d never started on rmii A", k + 1));
        phy_b.allow_bad = 0;
        break;
      end

      // Wait for tx_en itself, because the MACs run on a muxed copy of rmii_clk
      // and must have taken the edge first. A delay of 0 still yields once, so
      // that a fall of port B's tx_en at the same edge is seen as a natural end.
      @(negedge rmii_a_tx_en);
      #(delays[k]);
      rmii_rst_n = 0;
      #1us;
      rmii_rst_n = 1;
      ended = '{transmit_end[0] != 0, transmit_end[1] != 0};
      if (!ended[1])
        foreach (l2e_queue[1][packet.vc][i])
          if (l2e_queue[1][packet.vc][i] == packet)
            l2e_optional[1][packet.vc][i] = 1;
      wait_frames_sent(100us);
      #3us;
      phy_b.allow_bad = 0;

      for (int p = 0; p < 2; p++) begin
        if (!ended[p]) begin
          bench_note($sformatf("reset_end: rmii_rst_n %0d ns after port A's tx_en fell came before the frame ended on port %s",
                               delays[k], p ? "B" : "A"));
          continue;
        end
        Bench::read_ok((p ? RMII_B : RMII_A) + 16'h008, mac_after[p]);
        Bench::read_ok((p ? EGRESS_B : EGRESS_A) + 16'h040, egress_after[p]);
        if (mac_after[p] - mac_sent[p] != 1 || egress_after[p] - egress_sent[p] != 1)
          bench_error($sformatf("reset_end: rmii_rst_n %0d ns after port A's tx_en fell: RMII %s TX_FRAMES rose by %0d and egress %s TX_FRAMES by %0d, expected 1 and 1",
                                delays[k], p ? "B" : "A", mac_after[p] - mac_sent[p], p ? "B" : "A",
                                egress_after[p] - egress_sent[p]));
      end
    end
    Bench::wait_delivered(100us, "after resets at a frame's end");
  endtask

  // ==========================================================================
  // Run: transmit line rate of port A with frames waiting
  // ==========================================================================

  bit     gap_enable = 0;
  bit     gap_in_frame = 0;
  bit     gap_frame_seen = 0;
  int     gap_low = 0;
  longint gap_sum = 0;
  int     gap_count = 0;

  // Low rmii_clk cycles between two frames, counted as the PHY model counts them
  always @(negedge rmii_clk) begin
    if (!gap_enable) begin
      gap_in_frame = 0;
      gap_frame_seen = 0;
    end else if (rmii_a_tx_en) begin
      if (!gap_in_frame && gap_frame_seen) begin
        gap_sum += gap_low;
        gap_count++;
      end
      gap_in_frame = 1;
    end else begin
      if (gap_in_frame) begin
        gap_in_frame = 0;
        gap_frame_seen = 1;
        gap_low = 0;
      end
      gap_low++;
    end
  end

  // Loads of 24 packets of 46 and of 500 payload bytes and 10 of 1,492 over
  // the eight VCs, gates off. The mean gap must stay within one cycle of the
  // 48 rmii_clk cycles (96 bit times) of IEEE 802.3.
  task automatic run_line_rate();
    int lengths [3] = '{46, 500, 1492};
    int counts [3] = '{24, 24, 10};
    real mean;
    real frame_cycles;
    real percent;

    bring_up();
    Bench::gates_off();
    foreach (lengths[k]) begin
      Bench::wait_phys_idle();
      Bench::wait_delivered(100us, "before a line rate load");
      gap_sum = 0;
      gap_count = 0;
      gap_enable = 1;
      frame_cycles = 4.0 * real'(8 + 32 + ((lengths[k] < 28) ? 28 : lengths[k]) + 4);
      for (int n = 0; n < counts[k]; n++)
        void'(Bench::send_lane_packet(n % 8, lengths[k]));

      // up to one and a half times the wire time of the load at line rate
      Bench::wait_delivered(counts[k] * longint'((frame_cycles + 48.0) * 30.0) + 50_000,
                            $sformatf("line rate load of %0d-byte payloads", lengths[k]));
      gap_enable = 0;
      if (gap_count != counts[k] - 1) begin
        bench_error($sformatf("line_rate: %0d gaps measured for %0d frames of %0d payload bytes", gap_count,
                              counts[k], lengths[k]));
        continue;
      end
      mean = real'(gap_sum) / real'(gap_count);
      percent = 100.0 * (frame_cycles + 48.0) / (frame_cycles + mean);
      $display("[%0t] line_rate: %0d frames of %0d payload bytes, mean gap %0.1f rmii_clk cycles, %0.1f%% of line rate",
               $time, counts[k], lengths[k], mean, percent);
      if (mean > 49.0)
        bench_error($sformatf("line_rate: mean gap %0.1f rmii_clk cycles with %0d-byte payloads waiting, above the 48 of IEEE 802.3 (%0.1f%% of line rate)",
                              mean, lengths[k], percent));
    end
  endtask

  task automatic run_corners();
    bit [31:0] lost;
    bit [31:0] standby;
    bit [31:0] errors;
    bit [31:0] value;
    bytes_t frame;
    bytes_t short_frame;
    E2lExpect e;
    SendItem item;
    int order[$] = '{20, 18, 16, 17, 21, 9, 12, 11, 19};

    for (int v = 1; v < 4; v++)
      peer.credit_hold[v] = 1;
    bring_up();
    Bench::write_ok(REG_IRQ_STATUS, 32'h3);
    Bench::write_ok(REG_IRQ_ENABLE, 32'h2);
    Bench::read_ok(TXQ_LOST, lost);
    Bench::read_ok(TXQ_STANDBY, standby);

    // six pages held without credit, then a frame and its standby copy need
    // the last two: the standby copy makes room
    Bench::wait_phys_idle();
    Bench::send_stream(1, 16'd1, 1000, 1, 0);
    Bench::send_stream(2, 16'd1, 400, 0, 1);
    Bench::wait_phys_idle();
    Bench::send_stream(3, 16'd1, 300, 1, 1, 0, 0, 2us);
    Bench::wait_phys_idle();
    #5us;
    Bench::expect_delta(TXQ_STANDBY, standby, 1, 1, "STANDBY_DROPPED");
    if (irq)
      bench_error("irq: frame loss flagged with no frame lost");

    // every page in use: a passed frame is lost
    Bench::send_stream(4, 16'd1, 200, 1, 0, 0, 0, 0, -1, -1, 1);
    Bench::wait_phys_idle();
    #5us;
    Bench::expect_delta(TXQ_LOST, lost, 1, 1, "lane-bound LOST");
    Bench::read_ok(REG_IRQ_STATUS, value);
    if (!value[1] || !irq)
      bench_error($sformatf("irq: lost frame not flagged (status %h, irq %0d)", value, irq));
    Bench::write_ok(REG_IRQ_STATUS, 32'h2);
    for (int v = 1; v < 4; v++)
      peer.credit_hold[v] = 0;
    Bench::wait_delivered(300us, "pages returned");
    if (irq)
      bench_error("irq: still high after the status was cleared");

    // passed copy ends bad after its standby copy ended good: the held copy goes
    Bench::wait_phys_idle();
    e = Bench::new_stream_frame(5, 16'd20, 200, frame);
    item = Bench::queue_copy(e, frame, 0);
    for (int i = 0; i < 60; i++)
      item.data.push_back(8'(i * 7));
    void'(Bench::queue_copy(e, frame, 1, 2us));
    Bench::decide(e);
    Bench::wait_delivered(200us, "held standby copy promoted");

    // standby copy ends bad before the passed copy ends good
    Bench::wait_phys_idle();
    e = Bench::new_stream_frame(6, 16'd30, 300, frame);
    for (int i = 0; i < 40; i++)
      short_frame.push_back(frame[i]);
    void'(Bench::queue_copy(e, frame, 0));
    void'(Bench::queue_copy(e, short_frame, 1, 3us, 1));
    Bench::decide(e);
    Bench::send_stream(6, 16'd31, 60);
    Bench::wait_delivered(200us, "standby copy bad");

    // frame of an unknown address with a configured VID
    Bench::read_ok(FRER_NO_STREAM, value);
    e = Bench::new_stream_frame(0, 16'd5, 40, frame);
    frame[5] = frame[5] ^ 8'h77;
    void'(Bench::queue_copy(e, frame, 0));
    Bench::wait_delivered(100us, "unknown address");
    Bench::expect_delta(FRER_NO_STREAM, value, 1, 1, "NO_STREAM after an unknown address");

    // arrivals out of order inside the recovery window, then their repeats
    foreach (order[i])
      Bench::send_stream(7, 16'(200 + order[i]), 36, 1, 0);
    Bench::wait_phys_idle();
    foreach (order[i])
      Bench::send_stream(7, 16'(200 + order[i]), 36, 0, 1);
    Bench::wait_delivered(200us, "out of order and repeated");

    // short payloads padded to the minimum frame
    for (int n = 1; n < 30; n += 7)
      void'(Bench::send_lane_packet(0, n));
    Bench::wait_delivered(100us, "padded frames");

    // receiver corner cases
    Bench::read_ok(LANE_RX_ERRORS, errors);
    lane_junk();
    Bench::expect_delta(LANE_RX_ERRORS, errors, 1, 40, "RX_ERRORS after damaged words");
    for (int n = 0; n < 3; n++)
      Bench::send_stream(7, 16'(n), 100);
    Bench::wait_delivered(200us, "after receiver corner cases");
    transmit_underrun();
    slow_line();
    crs_dv_toggle_at_end();
    empty_payload_packets();
    oversize_frames();
    capture_pulses();
  endtask

  // Transmit underrun. rmii_clk runs at 5 ns for one frame, so that both MACs empty their
  // FIFOs while the framers wait for the translator at the timestamp. At 7 ns only the
  // port that the translator serves second runs dry.
  task automatic transmit_underrun();
    LanePacket cut;
    bytes_t expected;
    bit [15:0] sequence_number;
    bit [31:0] mac_sent [2];
    bit [31:0] egress_sent [2];
    bit [31:0] received_bad [2];
    int matched [2] = '{l2e_matched[0], l2e_matched[1]};
    bit started [2] = '{0, 0};
    EthernetFrame frame;

    Bench::wait_phys_idle();
    for (int p = 0; p < 2; p++) begin
      Bench::read_ok((p ? RMII_B : RMII_A) + 16'h008, mac_sent[p]);
      Bench::read_ok((p ? EGRESS_B : EGRESS_A) + 16'h040, egress_sent[p]);
      Bench::read_ok((p ? RMII_B : RMII_A) + 16'h004, received_bad[p]);
    end
    phy_a.allow_cut = 1;
    phy_b.allow_cut = 1;

    // cut frame, and the next one queued behind it
    @(posedge rmii_clk);
    rmii_period = 5.0;
    cut = Bench::send_lane_packet(4, 40);
    Bench::l2e_make_optional(cut);
    void'(Bench::send_lane_packet(4, 100));
    for (int n = 0; n < 4000; n++) begin
      @(posedge rmii_clk);
      started[0] |= rmii_a_tx_en;
      started[1] |= rmii_b_tx_en;
      if (started[0] && started[1] && !rmii_a_tx_en && !rmii_b_tx_en)
        break;
    end
    @(posedge rmii_clk);
    rmii_period = 20.0;
    Bench::wait_delivered(100us, "after a transmit underrun");
    phy_a.allow_cut = 0;
    phy_b.allow_cut = 0;

    // cut frames against their packet, and the sequence number after them
    for (int p = 0; p < 2; p++) begin
      int cuts = p ? phy_b.cut_frames.size() : phy_a.cut_frames.size();
      if (cuts != 1) begin
        bench_error($sformatf("rmii %0d: %0d frames cut by the underrun, expected 1", p, cuts));
        continue;
      end
      frame = p ? phy_b.cut_frames[0] : phy_a.cut_frames[0];
      if (frame.data.size() < 22) begin
        bench_error($sformatf("rmii %0d: frame cut after %0d bytes, before its sequence number", p,
                              frame.data.size()));
        continue;
      end
      sequence_number = {frame.data[20], frame.data[21]};
      expected = ethernet_from_lane(cut, sequence_number, p);
      if (Bench::first_difference(expected, frame.data) != frame.data.size())
        bench_error($sformatf("rmii %0d: cut frame of %0d bytes is not the start of packet %0d", p,
                              frame.data.size(), cut.ident));
      if (l2e_matched[p] != matched[p] && l2e_sequence[p][4] != sequence_number + 16'd2)
        bench_error($sformatf("rmii %0d: frame after the cut one took sequence %0d, expected %0d", p,
                              l2e_sequence[p][4] - 16'd1, sequence_number + 16'd1));
    end

    // counters
    for (int p = 0; p < 2; p++) begin
      Bench::expect_delta((p ? RMII_B : RMII_A) + 16'h008, mac_sent[p], 2, 2,
                          p ? "RMII B TX_FRAMES" : "RMII A TX_FRAMES");
      Bench::expect_delta((p ? EGRESS_B : EGRESS_A) + 16'h040, egress_sent[p], 2, 2,
                          p ? "egress B TX_FRAMES" : "egress A TX_FRAMES");
      Bench::expect_delta((p ? RMII_B : RMII_A) + 16'h004, received_bad[p], 0, 0,
                          p ? "RMII B RX_BAD" : "RMII A RX_BAD");
    end
  endtask

  // Slow line. The egress ports pace frames for a 20 ns rmii_clk with 1 us to spare, so at
  // that period a MAC's FIFO is empty through every gap. At 25 ns the line falls behind, the
  // next frame waits in the FIFO at each frame end, and only the MAC's own gap holds it back.
  task automatic slow_line();
    bit [31:0] mac_sent [2];
    bit [31:0] egress_sent [2];
    int shortest;

    Bench::wait_phys_idle();
    for (int p = 0; p < 2; p++) begin
      Bench::read_ok((p ? RMII_B : RMII_A) + 16'h008, mac_sent[p]);
      Bench::read_ok((p ? EGRESS_B : EGRESS_A) + 16'h040, egress_sent[p]);
    end
    phy_a.gap_shortest = -1;
    phy_b.gap_shortest = -1;

    @(posedge rmii_clk);
    rmii_period = 25.0;
    for (int n = 0; n < 3; n++)
      void'(Bench::send_lane_packet(4, 300));
    Bench::wait_delivered(200us, "on a slow line");
    Bench::wait_phys_idle();
    @(posedge rmii_clk);
    rmii_period = 20.0;

    // Both ports must have run back to back, or the gap was not tried
    for (int p = 0; p < 2; p++) begin
      shortest = p ? phy_b.gap_shortest : phy_a.gap_shortest;
      $display("[%0t] rmii %0d: shortest gap on the slow line %0d rmii_clk cycles", $time, p, shortest);
      if (shortest < 0 || shortest > 96)
        bench_error($sformatf("rmii %0d: frames on the slow line were not back to back", p));
      Bench::expect_delta((p ? RMII_B : RMII_A) + 16'h008, mac_sent[p], 3, 3,
                          p ? "RMII B TX_FRAMES" : "RMII A TX_FRAMES");
      Bench::expect_delta((p ? EGRESS_B : EGRESS_A) + 16'h040, egress_sent[p], 3, 3,
                          p ? "egress B TX_FRAMES" : "egress A TX_FRAMES");
    end
  endtask

  // Capture with scan_clk held low: the lane clock controller passes exactly
  // two lane_tx_clk pulses after scan_en falls. The run ends in test mode.
  task automatic capture_pulses();
    int pulses;
    peer.running = 0;
    peer.strict = 0;
    phy_a.running = 0;
    phy_b.running = 0;
    axi.monitor_enable = 0;
    #1us;
    scan_en = 1;
    #100;
    test_mode = 1;
    count_forwarded_edges(1us, pulses);
    if (pulses != 0)
      bench_error($sformatf("capture: %0d forwarded clock edges in shift with scan_clk low", pulses));
    scan_en = 0;
    count_forwarded_edges(1us, pulses);
    if (pulses != 2)
      bench_error($sformatf("capture: %0d forwarded clock edges after scan_en fell, expected 2", pulses));
    count_forwarded_edges(1us, pulses);
    if (pulses != 0)
      bench_error($sformatf("capture: %0d forwarded clock edges after the capture pulses", pulses));
  endtask

  int forwarded_edges = 0;

  always @(posedge lane_tx_fwd_clk)
    forwarded_edges++;

  task automatic count_forwarded_edges(time span, output int edges);
    int start = forwarded_edges;
    #(span);
    edges = forwarded_edges - start;
  endtask

  // ==========================================================================
  // Runs: each reset alone in mid-traffic
  // ==========================================================================

  function automatic void background_traffic(int first_sequence);
    for (int n = 0; n < 10; n++)
      void'(Bench::send_lane_packet(n % 4, 40 + 37 * n));
    for (int n = 0; n < 12; n++)
      Bench::send_stream(n % 3, 16'(first_sequence + n), 28 + 41 * n, 1, 1, 0, 0, (n % 3 == 1) ? 1us : 0);
  endfunction

  // Frame n of the far end is lost and frame n+1 arrives with n in its EDF.
  // The CRC-16 must refuse it, so the NACK brings both again in order and
  // each packet leaves each port once.
  task automatic damaged_sequence_number();
    LanePacket packets [2];
    int wire_before [2][2];
    int nacks;
    bit [31:0] errors;
    time start;

    Bench::wait_delivered(100us, "before a damaged sequence number");
    start = $time;
    while ((peer.retry_buffer.size() != 0 || peer.credit_from_gateway[1] == 0 ||
            peer.credit_from_gateway[2] == 0) && $time - start < 50us)
      #100;
    for (int p = 0; p < 2; p++)
      for (int v = 1; v < 3; v++)
        wire_before[p][v - 1] = vc_frames[p][v];
    nacks = peer.nacks_received;
    Bench::read_ok(LANE_RX_ERRORS, errors);

    // VC 1 takes number n and VC 2 number n+1
    peer.lose_next_frame = 1;
    peer.lower_next_edf = 1;
    packets[0] = Bench::send_lane_packet(1, 120);
    start = $time;
    while (far_end_queue[1].size() != 0 && $time - start < 20us)
      #20;
    packets[1] = Bench::send_lane_packet(2, 120);
    Bench::wait_delivered(200us, "damaged sequence number");

    // A time-out replay comes 2,048 lane cycles after the frame
    #40us;
    Bench::drain_received();
    if (peer.lost_vc != 1 || peer.lowered_vc != 2 || peer.lowered_sequence != 8'(peer.lost_sequence + 1))
      bench_error($sformatf("lane: far end lost VC %0d number %0d and damaged VC %0d number %0d, expected VC 1 and VC 2 in a row",
                            peer.lost_vc, peer.lost_sequence, peer.lowered_vc, peer.lowered_sequence));
    if (peer.nacks_received == nacks)
      bench_error($sformatf("lane: frame %0d with the lost number %0d in its EDF drew no NACK", peer.lowered_sequence,
                            peer.lost_sequence));
    Bench::expect_delta(LANE_RX_ERRORS, errors, 1, 1, "RX_ERRORS for a damaged sequence number");
    for (int p = 0; p < 2; p++)
      if (vc_frames[p][1] - wire_before[p][0] != 1 || vc_frames[p][2] - wire_before[p][1] != 1)
        bench_error($sformatf("rmii %0d: VC 1 packet left %0d times and VC 2 packet %0d times around a damaged sequence number, expected once each",
                              p, vc_frames[p][1] - wire_before[p][0], vc_frames[p][2] - wire_before[p][1]));
    peer.lose_next_frame = 0;
    peer.lower_next_edf = 0;
    Bench::l2e_make_optional(packets[0]);
    Bench::l2e_make_optional(packets[1]);
  endtask

  // The far end restarts its link after the first data frame of a 1,492-byte
  // frame's lane packet. The rest of the packet must be dropped and counted
  // in LOST, since the far end takes whatever follows link up as a new packet.
  task automatic link_loss_in_packet();
    E2lExpect e;
    bytes_t frame;
    bit [31:0] lost;
    int headerless;
    int ups;
    time start;

    Bench::wait_delivered(100us, "before a link loss inside a packet");
    Bench::read_ok(TXQ_LOST, lost);
    headerless = peer.headerless_packets;
    ups = peer.link_ups;
    e = Bench::new_stream_frame(4, 16'd1, 1492, frame);
    void'(Bench::queue_copy(e, frame, 0));
    void'(frer_accept(4, 16'd1));
    peer.strict = 0;
    peer.restart_after_vc = stream_vc[4];
    start = $time;
    while (peer.restart_after_vc >= 0 && $time - start < 200us)
      #100;
    if (peer.restart_after_vc >= 0) begin
      peer.restart_after_vc = -1;
      peer.strict = 1;
      bench_error("lane: no data frame of the 1,492-byte frame's packet reached the far end");
      Bench::wait_delivered(200us, "link loss inside a packet");
      return;
    end
    $display("[%0t] far end restarts its link after the first data frame on VC %0d", $time, stream_vc[4]);
    wait_link_up(ups);
    peer.strict = 1;
    Bench::wait_phys_idle();
    #30us;
    Bench::drain_received();
    if (peer.headerless_packets != headerless)
      bench_error($sformatf("lane: a packet after the far end's link restart starts with payload word %h, not a header (%0d such packets)",
                            peer.headerless_word, peer.headerless_packets - headerless));
    Bench::expect_delta(TXQ_LOST, lost, 1, 1, "lane-bound LOST after a link loss inside a packet");

    // traffic after link up
    Bench::send_stream(4, 16'd2, 300);
    Bench::send_stream(4, 16'd3, 60, 0, 1);
    void'(Bench::send_lane_packet(4, 200));
    Bench::wait_delivered(200us, "after a link loss inside a packet");
  endtask

  task automatic run_reset(string which);
    bit [31:0] value;
    int ups;
    time release_time;
    bring_up();
    background_traffic(0);
    #40us;

    case (which)
      "core": begin
        ups = peer.link_ups;
        Bench::mark_disturbed(1);
        peer.hold_data = 1;
        peer.strict = 0;
        phy_a.allow_bad = 1;
        phy_b.allow_bad = 1;
        force rmii_a_rx_er = 1'b1;
        force rmii_b_rx_er = 1'b1;
        #40;
        core_rst_n = 0;
        #500;
        core_rst_n = 1;
        release rmii_a_rx_er;
        release rmii_b_rx_er;
        Bench::read_expect(REG_ID, 32'h5350_4757);
        Bench::read_expect(16'h2100 + 16'h10, 32'h0);
        Bench::wait_phys_idle();
        Bench::drain_received();
        Bench::mark_disturbed(1);
        Bench::configure();
        wait_link_up(ups);
        peer.hold_data = 0;
        #20us;
        phy_a.allow_bad = 0;
        phy_b.allow_bad = 0;
        peer.strict = 1;
      end
      "ctrl": begin
        bit stop = 0;
        bit [1:0] response;
        Bench::write_ok(REG_SCRATCH, 32'h5A5A_1234);
        fork
          begin
            for (int n = 0; n < 200 && !stop; n++)
              Bench::read(16'h2100 + 16'(32 * (n % 8)) + 16'h10, value, response);
          end
          begin
            #3us;
            stop = 1;
            ctrl_rst_n = 0;
            axi.abort = 1;
            #400;
            axi.abort = 0;
          end
        join
        ctrl_rst_n = 1;
        Bench::read_expect(REG_ID, 32'h5350_4757);
        Bench::read_expect(REG_SCRATCH, 32'h5A5A_1234);
        for (int v = 0; v < 8; v++)
          Bench::read_expect(16'h2100 + 16'(32 * v) + 16'h10, {vc_ethertype[v], 1'b0, vc_pcp[v], vc_vid[v]});
        check_lane_status(1);
      end
      "lane": begin
        ups = peer.link_ups;
        Bench::mark_disturbed(0);
        peer.strict = 0;
        lane_rst_n = 0;
        #300;
        @(posedge rmii_clk);
        #7;
        lane_rst_n = 1;
        Bench::mark_disturbed(0);
        Bench::send_stream(1, 16'd13, 60, 1, 0);
        wait_link_up(ups);
        peer.strict = 1;
      end
      "rmii": begin
        E2lExpect e;
        bytes_t frame;
        time edge_time;
        Bench::wait_phys_idle();
        Bench::wait_delivered(200us, "before a frame is cut");

        // a frame being sent is cut and the framer drops the rest of it
        Bench::l2e_make_optional(Bench::send_lane_packet(5, 1400));
        wait (rmii_a_tx_en && rmii_b_tx_en);
        #30us;
        phy_a.allow_bad = 1;
        phy_b.allow_bad = 1;
        rmii_rst_n = 0;
        #500;
        rmii_rst_n = 1;
        #20us;
        void'(Bench::send_lane_packet(5, 200));
        Bench::wait_delivered(200us, "after a frame was cut");
        phy_a.allow_bad = 0;
        phy_b.allow_bad = 0;

        for (int n = 0; n < 12; n++)
          Bench::send_stream(2, 16'(12 + n), 28 + 41 * n, 0, 1);
        #30us;

        // port A's frame starts in the reset and its SFD arrives in the
        // first cycle after it
        @(posedge rmii_clk);
        edge_time = $time;
        Bench::mark_disturbed(0);
        phy_a.allow_bad = 1;
        phy_b.allow_bad = 1;
        rmii_rst_n = 0;
        e = Bench::new_stream_frame(1, 16'd13, 60, frame);
        void'(Bench::queue_copy(e, frame, 0, 239));
        Bench::decide(e);
        #(edge_time + 807 - $time);
        rmii_rst_n = 1;
        Bench::mark_disturbed(0);
        e.optional = 0;
        Bench::wait_phys_idle();
        #20us;
        phy_a.allow_bad = 0;
        phy_b.allow_bad = 0;
      end
    endcase

    // traffic after the reset must be exact
    for (int n = 0; n < 4; n++) begin
      void'(Bench::send_lane_packet(4 + n, 90 + 20 * n));
      Bench::send_stream(3 + n, 16'(1000 + n), 60 + 20 * n);
    end
    Bench::wait_delivered(400us, {"reset of ", which});
    if (which == "rmii") begin
      rx_error_at_reset();
      reset_before_frame_end();
      reset_in_gap();
      reset_at_frame_end();
    end
    if (which == "lane")
      quiet_lane_resets();
    if (which == "ctrl") begin
      Bench::expect_counter(CONV_E2L_LOST, 0, 0, "E2L_LOST");
      if (l2e_skipped[0] != 0 || l2e_skipped[1] != 0)
        bench_error("ctrl reset lost lane packets");
      ctrl_reset_during_write();
    end
  endtask

  // ==========================================================================
  // Requests that meet on one register or resource
  // ==========================================================================

  // Write and read offered in one cycle: the write is served first, and the
  // read is taken only after the write response.
  task automatic check_pair(bit [15:0] address, bit [31:0] data, int data_delay, bit [31:0] expected,
                            bit [31:0] mask, string name);
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit [31:0] value;
    axi.drive_pair(address, data, address, data_delay, write_response, read_response, value);
    if (write_response != OKAY || read_response != OKAY)
      bench_error($sformatf("axi: %s write and read together answered %0d and %0d", name, write_response,
                            read_response));
    if (axi.pair_read_accepted <= axi.pair_write_answered)
      bench_error($sformatf("axi: %s read accepted in cycle %0d, before the write response in cycle %0d", name,
                            axi.pair_read_accepted, axi.pair_write_answered));
    if (axi.pair_write_accepted < data_delay)
      bench_error($sformatf("axi: %s write accepted in cycle %0d before its data", name, axi.pair_write_accepted));
    if ((value & mask) != (expected & mask))
      bench_error($sformatf("axi: %s read together with the write gave %h, expected %h", name, value & mask,
                            expected & mask));
  endtask

  task automatic check_meeting_registers();
    bit [31:0] previous;
    bit [1:0] response;
    bit [15:0] counters [6] = '{LANE_RX_FRAMES, EGRESS_A + 16'h040, TXQ_LOST, CONV_L2E_PACKETS, FRER_PASSED,
                               RMII_A + 16'h000};

    // write and read of one register in one cycle
    check_pair(REG_SCRATCH, 32'h0F1E_2D3C, 0, 32'h0F1E_2D3C, 32'hFFFF_FFFF, "SCRATCH");
    check_pair(REG_SCRATCH, 32'h4B5A_6978, 3, 32'h4B5A_6978, 32'hFFFF_FFFF, "SCRATCH, data late");
    check_pair(FRER_TABLE_LO, 32'h1234_8765, 0, 32'h1234_8765, 32'hFFFF_FFFF, "TABLE_DATA_LO");

    // a clear takes only the bits written with 1, and the read in the same cycle sees it
    Bench::write_ok(REG_IRQ_STATUS, 32'h3);
    peer.strict = 0;
    peer.link_reset();
    wait_link_up();
    peer.strict = 1;
    check_pair(REG_IRQ_STATUS, 32'h2, 0, 32'h1, 32'h1, "IRQ_STATUS keeping bit 0");
    check_pair(REG_IRQ_STATUS, 32'h1, 0, 32'h0, 32'h1, "IRQ_STATUS clearing bit 0");
    peer.strict = 0;
    peer.link_reset();
    wait_link_up();
    peer.strict = 1;
    Bench::read_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    Bench::write_ok(REG_IRQ_STATUS, 32'h3);

    // counters keep their count when written
    foreach (counters[i]) begin
      Bench::read_ok(counters[i], previous);
      Bench::write(counters[i], 32'h0, response);
      if (response != SLVERR)
        bench_error($sformatf("ro_write: write to counter %h answered %0d, expected SLVERR", counters[i], response));
      Bench::read_expect(counters[i], previous);
    end

    // VC 7 reconfigured while frames of other VCs are sent, then used
    for (int v = 0; v < 6; v++)
      void'(Bench::send_lane_packet(v, 400 + 100 * v));
    #3us;
    vc_da[7] = 48'h0200_5E00_0977;
    vc_vid[7] = 12'd917;
    vc_ethertype[7] = 16'h88F7;
    Bench::write_vc(7);
    if (Bench::l2e_outstanding() == 0)
      bench_error("registers: lane packets done before the VC 7 write, so it met no traffic");
    void'(Bench::send_lane_packet(7, 120));
    Bench::wait_delivered(800us, "VC 7 reconfigured under traffic");
  endtask

  // Copies on both ports from 0 to 200 ns apart in either order, and a stream
  // table write while the stream's frames are decided
  task automatic check_meeting_frer();
    bytes_t frame;
    E2lExpect e;
    bit [31:0] passed;
    bit [31:0] discarded;
    bit [31:0] value;
    int frames = 0;
    bit [15:0] sequence_number = 16'd200;
    bit [31:0] no_stream;
    bit [47:0] old_da;
    bit [47:0] half_da;
    int counted_before = 0;
    int counted_after = 0;
    time delays [7] = '{2000ns, 2500ns, 3000ns, 7000ns, 8000ns, 9000ns, 10000ns};

    Bench::read_ok(FRER_PASSED, passed);
    Bench::read_ok(FRER_DISCARDED, discarded);
    for (int order = 0; order < 2; order++)
      for (int gap = 0; gap <= 10; gap++) begin
        Bench::wait_phys_idle();
        e = Bench::new_stream_frame(6, sequence_number, 40 + gap, frame);
        void'(Bench::queue_copy(e, frame, order, 0));
        void'(Bench::queue_copy(e, frame, 1 - order, gap * 20ns));
        Bench::decide(e);
        sequence_number++;
        frames++;
      end
    Bench::wait_delivered(400us, "copies 0 to 200 ns apart");
    Bench::expect_delta(FRER_PASSED, passed, frames, frames, "PASSED over copies 0 to 200 ns apart");
    Bench::expect_delta(FRER_DISCARDED, discarded, 0, frames, "DISCARDED over copies 0 to 200 ns apart");

    foreach (delays[k]) begin
      bit [15:0] written = 16'(1000 * (k + 1));
      Bench::wait_phys_idle();
      e = Bench::new_stream_frame(7, 16'(10 + k), 60, frame);
      void'(Bench::queue_copy(e, frame, 0));
      Bench::decide(e);
      #(delays[k]);
      Bench::write_ok(FRER_TABLE_HI, {1'b1, stream_vc[7], 16'h0, stream_vid[7]});
      Bench::write_ok(FRER_TABLE_LO, {written, 16'h0});
      Bench::table_command(1, 0, 7);
      Bench::wait_delivered(100us, "stream table write while a frame is decided");
      Bench::table_command(0, 0, 7);
      Bench::read_ok(FRER_TABLE_LO, value);
      if (value[31:16] != written && value[31:16] != written + 16'd1)
        bench_error($sformatf("frer: stream 7 passed count %0d after a write of %0d, expected %0d or %0d",
                              value[31:16], written, written, written + 16'd1));
      $display("[%0t] stream table written %0d ns after the frame was queued: passed count %0d, written %0d",
               $time, delays[k], value[31:16], written);
      if (value[15:0] != 16'd0)
        bench_error($sformatf("frer: stream 7 discarded count %0d after a write of 0", value[15:0]));
      if (value[31:16] == written + 16'd1)
        counted_after++;
      else
        counted_before++;
    end
    if (counted_before == 0 || counted_after == 0)
      bench_error($sformatf("frer: stream table writes all fell on one side of the count (%0d before, %0d after)",
                            counted_before, counted_after));

    // history written while a passed copy waits for its FCS: the good FCS
    // commits the sequence number into the written entry, so a later copy of
    // that frame is a duplicate
    Bench::wait_phys_idle();
    e = Bench::new_stream_frame(7, 16'd20, 1000, frame);
    void'(Bench::queue_copy(e, frame, 0));
    Bench::decide(e);
    #10us;
    Bench::write_ok(FRER_TABLE_HI, 32'h0);
    Bench::write_ok(FRER_TABLE_LO, 32'h0);
    Bench::table_command(1, 1, 7);
    if (!rmii_a_crs_dv)
      bench_error("frer: the frame ended before the history write, so the case was not reached");
    frer_reset(7);
    void'(frer_accept(7, 16'd20));
    Bench::wait_delivered(200us, "history write while a copy waits for its FCS");
    Bench::read_ok(FRER_DISCARDED, discarded);
    Bench::send_stream(7, 16'd20, 60, 0, 1);
    Bench::wait_delivered(100us, "copy of a frame committed into a written history");
    Bench::expect_delta(FRER_DISCARDED, discarded, 1, 1, "DISCARDED for a copy committed into a written history");

    // CAM entry of stream 6 with only its low word rewritten: frames are
    // matched against the half-written entry
    old_da = stream_da[6];
    half_da = {old_da[47:32], 32'h5A5A_0006};
    Bench::read_ok(FRER_NO_STREAM, no_stream);
    Bench::write_ok(FRER_CAM + 16'(8 * 6) + 16'h4, half_da[31:0]);
    e = Bench::new_stream_frame(6, sequence_number, 50, frame);
    void'(Bench::queue_copy(e, frame, 0));
    Bench::wait_delivered(100us, "frame to the old address of a half-written CAM entry");
    Bench::expect_delta(FRER_NO_STREAM, no_stream, 1, 1, "NO_STREAM for the old address of a half-written CAM entry");
    stream_da[6] = half_da;
    Bench::send_stream(6, sequence_number + 16'd1, 50, 1, 0);
    Bench::wait_delivered(100us, "frame to the address of a half-written CAM entry");
    stream_da[6] = old_da;
    Bench::write_ok(FRER_CAM + 16'(8 * 6) + 16'h4, old_da[31:0]);
  endtask

  // Port A list, its length and base, then the change request
  task automatic request_list_change(bit [31:0] entries[$], longint base);
    foreach (entries[i])
      Bench::write_ok(EGRESS_A + 16'h400 + 16'(4 * i), entries[i]);
    if (entries.size() != 0)
      Bench::write_ok(EGRESS_A + 16'h004, 32'(entries.size()));
    Bench::write_ok(EGRESS_A + 16'h010, 32'(base >> 32));
    Bench::write_ok(EGRESS_A + 16'h014, 32'(base));
    Bench::write_ok(EGRESS_A + 16'h018, 32'h1);
  endtask

  // Writes while a list change is pending, the banks swapped by a change, the
  // change time read back, and GATE_CONTROL written during a frame
  task automatic check_meeting_gates();
    bit [31:0] list_one [$] = '{{8'h11, 24'd10_000}, {8'h22, 24'd20_000}, {8'h33, 24'd30_000}};
    bit [31:0] list_two [$] = '{{8'h44, 24'd15_000}, {8'h55, 24'd45_000}};
    bit [31:0] late_entry = {8'h66, 24'd45_000};
    longint base;
    longint found;
    longint change;
    bit [31:0] high;
    bit [31:0] low;
    bit [1:0] response;

    Bench::gates_off();

    // base in the past: the change waits for the first cycle start of the
    // programmed grid at least 512 ns ahead, here 30 us after the request
    Bench::write_ok(EGRESS_A + 16'h008, 32'd60_000);
    change = Bench::align_up(Bench::tsn_now() + 30_000, 1_000);
    base = change - 17 * 60_000;
    request_list_change(list_one, base);
    #1us;
    Bench::read_ok(EGRESS_A + 16'h010, high);
    Bench::read_ok(EGRESS_A + 16'h014, low);
    found = {high, low};
    if ((found - base) % 60_000 != 0)
      bench_error($sformatf("gates: ADMIN_BASE %0d after the search is not base %0d plus whole cycles", found,
                            base));
    if (found != change)
      bench_error($sformatf("gates: ADMIN_BASE %0d after the search, expected the cycle start %0d", found,
                            change));
    Bench::read_ok(EGRESS_A + 16'h01C, low);
    if (low != 32'h1)
      bench_error($sformatf("gates: list change with a past base done at TSN %0d, before the cycle start %0d",
                            Bench::tsn_now(), change));
    Bench::wait_tsn(change + 2_000);
    Bench::read_expect(EGRESS_A + 16'h01C, 32'h0);
    Bench::read_expect(EGRESS_A + 16'h020, 32'd3);

    // second list, one entry rewritten while its change is pending
    change = Bench::align_up(Bench::tsn_now() + 40_000, 1_000);
    request_list_change(list_two, change);
    Bench::write(EGRESS_A + 16'h018, 32'h1, response);
    if (response != OKAY && response != SLVERR)
      bench_error($sformatf("gates: CONFIG_CHANGE right after another answered %0d", response));
    $display("[%0t] gates: CONFIG_CHANGE right after another answered %s", $time,
             response == SLVERR ? "SLVERR (search running)" : "OKAY (search done)");
    #2us;
    Bench::write_ok(EGRESS_A + 16'h404, late_entry);
    Bench::write(EGRESS_A + 16'h018, 32'h1, response);
    if (response != OKAY)
      bench_error($sformatf("gates: CONFIG_CHANGE while a change is pending answered %0d", response));
    Bench::read_expect(EGRESS_A + 16'h01C, 32'h1);
    Bench::read_ok(EGRESS_A + 16'h010, high);
    Bench::read_ok(EGRESS_A + 16'h014, low);
    if ({high, low} != change)
      bench_error($sformatf("gates: a repeated CONFIG_CHANGE moved the change from %0d to %0d", change,
                            longint'({high, low})));
    if (Bench::tsn_now() >= change)
      bench_error("gates: pending writes took longer than the change lead, so the case was not reached");
    Bench::wait_tsn(change + 2_000);
    Bench::read_expect(EGRESS_A + 16'h01C, 32'h0);
    Bench::read_expect(EGRESS_A + 16'h020, 32'd2);
    Bench::read_expect(EGRESS_A + 16'h024, 32'd60_000);

    // the administrative bank now holds the former operational list
    foreach (list_one[i])
      Bench::read_expect(EGRESS_A + 16'h400 + 16'(4 * i), list_one[i]);

    // a change with no new writes swaps the banks back
    change = Bench::align_up(Bench::tsn_now() + 20_000, 1_000);
    request_list_change('{}, change);
    Bench::wait_tsn(change + 2_000);
    Bench::read_expect(EGRESS_A + 16'h01C, 32'h0);
    Bench::read_expect(EGRESS_A + 16'h400, list_two[0]);
    Bench::read_expect(EGRESS_A + 16'h404, late_entry);

    // gates enabled on A while a long class 4 frame is sent: it is not cut
    void'(Bench::send_lane_packet(4, 1492));
    wait (rmii_a_tx_en);
    #5us;
    Bench::write_ok(EGRESS_A, 32'h1);
    Bench::wait_delivered(300us, "GATE_CONTROL written during a frame");
    Bench::write_ok(EGRESS_A, 32'h0);
  endtask

  // ==========================================================================
  // Read-ahead across a long entry, and a change requested at a gate opening
  // ==========================================================================

  // TSN time at the next rising edge of a port's transmit enable
  task automatic next_frame_start(int port, output longint start);
    if (port == 0)
      @(posedge rmii_a_tx_en);
    else
      @(posedge rmii_b_tx_en);
    start = Bench::tsn_now();
  endtask

  // Classes 3 and 7 are open for 10 us, 9.6 us and 518.4 us, then every gate
  // is closed for 60 us. Seen from the first entry, the long entry ends 8,250
  // units of 64 ns ahead, a read-ahead sum past 13 bits. Class 5 is open for
  // the first 10 us only.
  task automatic long_entry_window();
    bit [7:0] gates[$] = '{8'hA8, 8'h88, 8'h88, 8'h00};
    longint intervals[$] = '{10_000, 9_600, 518_400, 60_000};
    longint cycle = 598_000;
    longint base;
    longint opening;
    longint start [2];
    bit [31:0] dropped [2];
    LanePacket fitting;
    LanePacket oversize;

    base = Bench::align_up(Bench::tsn_now() + 20_000, 1000);
    Bench::program_gates(gates, intervals, cycle, base);
    Bench::read_ok(EGRESS_A + 16'h044, dropped[0]);
    Bench::read_ok(EGRESS_B + 16'h044, dropped[1]);

    // Queued while every gate is closed, before the second cycle starts. The
    // class 7 frames follow later, so that they do not hold back the buffer
    // space of the longer class 3 frame.
    Bench::wait_tsn(base + 540_000);
    fitting = Bench::send_lane_packet(3, 1000);
    oversize = Bench::send_lane_packet(5, 240);
    Bench::l2e_make_optional(oversize);
    Bench::wait_tsn(base + 565_000);
    for (int n = 0; n < 22; n++)
      void'(Bench::send_lane_packet(7, 240));

    // Class 7 leaves as the 538 us window opens, and its 22 frames fill the
    // window, so the class 3 frame waits through the whole cycle. The window
    // that it fits must keep it from the oversize drop at the next cycle start.
    opening = base + cycle;
    Bench::wait_tsn(opening - 1_000);
    fork
      next_frame_start(0, start[0]);
      next_frame_start(1, start[1]);
    join
    for (int p = 0; p < 2; p++) begin
      $display("[%0t] gate_wrap: rmii %0d started its first frame %0d ns after the window opened", $time, p,
               start[p] - opening);
      if (start[p] > opening + 5_000)
        bench_error($sformatf("gate_wrap: rmii %0d held class 7 for %0d ns after its 538 us window opened",
                              p, start[p] - opening));
    end
    Bench::wait_delivered(900us, "gate_wrap: window across a 518.4 us entry");

    for (int p = 0; p < 2; p++) begin
      bit waiting = 0;
      foreach (l2e_queue[p][3][i])
        if (l2e_queue[p][3][i] == fitting)
          bench_error($sformatf("gate_wrap: rmii %0d did not send the class 3 frame, which fits its 538 us window",
                                p));
      foreach (l2e_queue[p][5][i])
        if (l2e_queue[p][5][i] == oversize)
          waiting = 1;
      if (!waiting)
        bench_error($sformatf("gate_wrap: rmii %0d sent the class 5 frame, longer than its 10 us window", p));
    end
    Bench::l2e_make_optional(fitting);
    Bench::expect_delta(EGRESS_A + 16'h044, dropped[0], 1, 1, "gate_wrap: DROPPED_OVERSIZE A");
    Bench::expect_delta(EGRESS_B + 16'h044, dropped[1], 1, 1, "gate_wrap: DROPPED_OVERSIZE B");
    Bench::gates_off();
  endtask

  // Class 6 waits behind a closed entry. Port A's list change is requested so
  // that its 33-cycle search spans the opening of the gate, and the change
  // falls 10 us after the opening, inside the 28 us that the frame takes.
  task automatic change_search_at_opening();
    bit [7:0] gates[$] = '{8'hBF, 8'hFF};
    longint intervals[$] = '{100_000, 100_000};
    bit [31:0] next_list [$] = '{{8'hBF, 24'd30_000}, {8'hFF, 24'd70_000}};
    GateEpoch epoch = new;
    longint base;
    longint opening;
    longint change;
    longint answer;
    longint start;
    bit [1:0] response;
    realtime called;
    realtime latency;
    realtime due;

    base = Bench::align_up(Bench::tsn_now() + 20_000, 1000);
    Bench::program_gates(gates, intervals, 200_000, base);
    opening = base + 100_000;
    change = opening + 10_000;

    // port A's next list, written after the swap into the bank it left
    Bench::wait_tsn(base + 2_000);
    foreach (next_list[i])
      Bench::write_ok(EGRESS_A + 16'h400 + 16'(4 * i), next_list[i]);
    Bench::write_ok(EGRESS_A + 16'h004, 32'd2);
    Bench::write_ok(EGRESS_A + 16'h010, 32'(change >> 32));
    Bench::write_ok(EGRESS_A + 16'h014, 32'(change));
    void'(Bench::send_lane_packet(6, 300));

    // Answer latency of a write to this window, called just after a ctrl_clk
    // edge. The request below is placed from it to within a core cycle.
    @(posedge ctrl_clk);
    #2;
    called = $realtime;
    fork
      Bench::write_ok(EGRESS_A + 16'h008, 32'd100_000);
      begin
        @(posedge s_axi_bvalid);
        latency = $realtime - called;
      end
    join

    // request answered about 8 core cycles before the gate opens
    due = core_release + (real'(opening) / STEP_NS + 2.0 - 8.0) * core_period - latency;
    @(posedge ctrl_clk);
    while ($realtime + 2.0 * core_period + 2.0 <= due)
      @(posedge ctrl_clk);
    #2;
    if (rmii_a_tx_en)
      bench_error("gate_search: rmii 0 still sending as the gate opens, so the case was not reached");
    fork
      Bench::write(EGRESS_A + 16'h018, 32'h1, response);
      begin
        @(posedge s_axi_bvalid);
        answer = Bench::tsn_now();
        epoch.start = change;
        epoch.base = change;
        epoch.cycle = 100_000;
        epoch.gates = '{8'hBF, 8'hFF};
        epoch.interval = '{30_000, 70_000};
        gate_schedule[0].epochs.push_back(epoch);
      end
      next_frame_start(0, start);
    join

    // The search starts about 4 cycles before the answer and runs for 33, so an
    // answer up to 160 ns before the opening puts the opening inside it.
    $display("[%0t] gate_search: CONFIG_CHANGE answered %0d ns before the gate opens, change at TSN %0d", $time,
             opening - answer, change);
    if (response != OKAY)
      bench_error($sformatf("gate_search: CONFIG_CHANGE answered %0d", response));
    if (answer > opening || answer < opening - 160)
      bench_error($sformatf("gate_search: CONFIG_CHANGE answered at TSN %0d, not within 160 ns before the gate opens at %0d, so the case was not reached",
                            answer, opening));
    if (start < change)
      bench_error($sformatf("gate_search: rmii 0 started a class 6 frame at TSN %0d, before the list change at %0d that it overruns",
                            start, change));
    Bench::wait_delivered(300us, "gate_search: class 6 frame at a change requested as its gate opens");
    Bench::gates_off();
  endtask

endmodule
