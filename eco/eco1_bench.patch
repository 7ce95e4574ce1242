ECO 1, bench: IRQ_STATUS writes that meet a link change or a lost frame in
the same core cycle, in the registers run, and their bound checker.
Applied by make (eco/Makefile.eco1) to a copy of the sources.

diff --git a/tb/spey_gw_tb.sv b/tb/spey_gw_tb.sv
index 926a4a6..49b0ca5 100644
--- a/tb/spey_gw_tb.sv
+++ b/tb/spey_gw_tb.sv
@@ -340,6 +340,7 @@ module spey_gw_tb;
     #2;
     if (test_name == "registers") begin
       run_registers();
+      check_clear_events();
       finish_run();
     end
   end
@@ -1280,6 +1281,211 @@ module spey_gw_tb;
     check_time_carries();
   endtask
 
+  // ==========================================================================
+  // IRQ_STATUS writes that meet a status event (registers run)
+  // ==========================================================================
+
+  typedef struct {
+    realtime delay;
+    bit      status;
+    bit      line;
+  } ClearTrial;
+
+  // Trials on each side of the centre, 3.333 ns apart. They reach four core
+  // cycles each way, twice the uncertainty of the centre.
+  localparam int CLEAR_STEPS = 10;
+
+  realtime rmii_edge_time = 0;
+  realtime peer_word_time = 0;
+
+  always @(posedge rmii_clk)
+    rmii_edge_time = $realtime;
+
+  // The far end takes a new word only on every second edge of its clock
+  always @(posedge lane_rx_clk)
+    if (!peer.symbol_phase)
+      peer_word_time = $realtime;
+
+  // A link change starts at a word of the far end, a lost frame at an RMII
+  // edge. Both come every 20 ns and ctrl_clk every 16.666 ns, so the offset
+  // between a ctrl_clk edge and a cause edge steps through 3.333 ns within
+  // 100 ns, and an offset is found to within 1.7 ns.
+  task automatic pick_edges(bit lane, realtime delay, output realtime write_edge, output realtime cause_edge);
+    realtime period = 2.0 * core_period;
+    realtime advance = period * $ceil(((delay < 0.0) ? 40.0 - delay : 40.0) / period);
+    realtime grid;
+    forever begin
+      @(posedge ctrl_clk);
+      write_edge = $realtime + advance;
+      grid = lane ? peer_word_time : rmii_edge_time;
+      cause_edge = grid + 20.0 * $floor((write_edge + delay - grid) / 20.0 + 0.5);
+      if (cause_edge > $realtime + 10.0 && cause_edge - write_edge - delay <= 1.7 &&
+          write_edge + delay - cause_edge <= 1.7)
+        return;
+    end
+  endtask
+
+  // Called 5 ns ahead of the cause edge. The frame is cut after its
+  // sequence number, where the converter has already counted it lost.
+  task automatic start_cause(bit lane);
+    if (lane) begin
+      peer.strict = 0;
+      peer.link_reset();
+    end else begin
+      SendItem item;
+      item = queue_frame(0, ethernet_frame(stream_da[0], stream_vid[0], 3'd0, 16'd1, Bench::make_payload(0, 8)));
+      item.truncate_at = 24;
+    end
+  endtask
+
+  // The link must be up again before the next trial, and its return sets bit 0
+  task automatic end_cause(bit lane, int ups);
+    if (lane) begin
+      wait_link_up(ups);
+      peer.strict = 1;
+    end else begin
+      Bench::wait_phys_idle();
+    end
+    Bench::write_ok(REG_IRQ_STATUS, 32'h3);
+  endtask
+
+  task automatic wait_irq(bit level, output realtime edge_time);
+    for (int n = 0; n < 1000; n++) begin
+      @(posedge ctrl_clk);
+      #0.5;
+      if (irq == level) begin
+        edge_time = $realtime - 0.5;
+        return;
+      end
+    end
+    bench_error($sformatf("irq: not %0d within 1000 ctrl cycles", level));
+    edge_time = $realtime;
+  endtask
+
+  // Time from a cause edge to irq rising, less the time from a write's
+  // ctrl_clk edge to irq falling as it clears the bit. The difference is the
+  // offset at which the event meets the write, to within two core cycles
+  // because irq samples on every second core edge.
+  task automatic clear_center(bit lane, output realtime center);
+    bit [31:0] mask = lane ? 32'h1 : 32'h2;
+    int ups = peer.link_ups;
+    realtime write_edge;
+    realtime cause_edge;
+    realtime rise;
+    realtime fall;
+
+    pick_edges(lane, 0.0, write_edge, cause_edge);
+    #(cause_edge - 5.0 - $realtime);
+    start_cause(lane);
+    wait_irq(1, rise);
+
+    @(posedge ctrl_clk);
+    write_edge = $realtime + 4.0 * core_period;
+    #(write_edge - 5.0 - $realtime);
+    fork
+      Bench::write_ok(REG_IRQ_STATUS, mask);
+      wait_irq(0, fall);
+    join
+    center = (fall - write_edge) - (rise - cause_edge);
+    $display("[%0t] irq_clear: bit %0d, irq %0.3f ns after the cause and %0.3f ns after a clearing write", $time,
+             lane ? 0 : 1, rise - cause_edge, fall - write_edge);
+    end_cause(lane, ups);
+  endtask
+
+  // One write of IRQ_STATUS with the cause edge at delay from the write's
+  // ctrl_clk edge. A bit written with 0 goes with a clear of the other bit.
+  task automatic clear_trial(bit lane, bit written, realtime delay, output ClearTrial trial);
+    bit [31:0] mask = lane ? 32'h1 : 32'h2;
+    bit [31:0] data = written ? mask : mask ^ 32'h3;
+    int ups = peer.link_ups;
+    realtime write_edge;
+    realtime cause_edge;
+    bit [31:0] value;
+
+    pick_edges(lane, delay, write_edge, cause_edge);
+    fork
+      begin
+        #(cause_edge - 5.0 - $realtime);
+        start_cause(lane);
+      end
+      begin
+        #(write_edge - 5.0 - $realtime);
+        Bench::write_ok(REG_IRQ_STATUS, data);
+      end
+    join
+
+    // read well before the link returns, which takes over 5 us
+    #1us;
+    Bench::read_ok(REG_IRQ_STATUS, value);
+    trial.delay = cause_edge - write_edge;
+    trial.status = value[lane ? 0 : 1];
+    trial.line = irq;
+    end_cause(lane, ups);
+  endtask
+
+  // Outcomes in order of the cause's delay. Written with 1, the bit must read
+  // 0 while the event comes before the write and 1 from the cycle of the write on.
+  task automatic clear_sweep(bit lane, bit written, realtime center);
+    ClearTrial trials[$];
+    ClearTrial trial;
+    string pattern = "";
+    int changes = 0;
+    int index = lane ? 0 : 1;
+
+    for (int step = -CLEAR_STEPS; step <= CLEAR_STEPS; step++) begin
+      clear_trial(lane, written, center + 0.4 * core_period * step, trial);
+      trials.push_back(trial);
+    end
+    trials.sort(t) with (t.delay);
+
+    foreach (trials[i]) begin
+      pattern = {pattern, trials[i].status ? "1" : "0"};
+      if (i > 0 && trials[i].status != trials[i - 1].status)
+        changes++;
+      if (trials[i].line != trials[i].status)
+        bench_error($sformatf("irq: %0d with IRQ_STATUS bit %0d at %0d, cause %0.3f ns after the write", trials[i].line,
+                              index, trials[i].status, trials[i].delay));
+      if (!written && !trials[i].status)
+        bench_error($sformatf("irq: IRQ_STATUS bit %0d written with 0 lost its event, cause %0.3f ns after the write",
+                              index, trials[i].delay));
+    end
+    if (written && (trials[0].status || !trials[$].status || changes != 1))
+      bench_error($sformatf("irq: IRQ_STATUS bit %0d written with 1 gave %s over the sweep, expected 0 then 1",
+                            index, pattern));
+    $display("[%0t] irq_clear: bit %0d written with %0d, cause %0.3f to %0.3f ns after the write: %s", $time, index,
+             written, trials[0].delay, trials[$].delay, pattern);
+  endtask
+
+  task automatic check_clear_events();
+    realtime center;
+    bit [31:0] lost;
+    int ups;
+    int frames = 1 + 2 * (2 * CLEAR_STEPS + 1);
+
+    // link changes from the far end
+    Bench::write_ok(REG_IRQ_STATUS, 32'h3);
+    Bench::write_ok(REG_IRQ_ENABLE, 32'h1);
+    clear_center(1, center);
+    clear_sweep(1, 1, center);
+    clear_sweep(1, 0, center);
+
+    // frames lost while the lane is in reset
+    ups = peer.link_ups;
+    peer.strict = 0;
+    lane_rst_n = 0;
+    #1us;
+    Bench::write_ok(REG_IRQ_STATUS, 32'h3);
+    Bench::write_ok(REG_IRQ_ENABLE, 32'h2);
+    Bench::read_ok(CONV_E2L_LOST, lost);
+    clear_center(0, center);
+    clear_sweep(0, 1, center);
+    clear_sweep(0, 0, center);
+    Bench::expect_delta(CONV_E2L_LOST, lost, frames, frames, "E2L_LOST over the lost frame sweeps");
+    lane_rst_n = 1;
+    wait_link_up(ups);
+    peer.strict = 1;
+  endtask
+
 
   // ==========================================================================
   // Run: lost pages, standby copies and receiver corner cases
diff --git a/tb/spey_irq_clear_check.sv b/tb/spey_irq_clear_check.sv
new file mode 100644
index 0000000..b3dfb40
--- /dev/null
+++ b/tb/spey_irq_clear_check.sv
@@ -0,0 +1,64 @@
+// ============================================================================
+// spey_irq_clear_check.sv  IRQ_STATUS clears against status events
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module spey_irq_clear_check
+  import spey_ref_model::*;
+(
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       write,
+  input  logic [1:0] data,
+  input  logic [1:0] events,
+  input  logic [1:0] status
+);
+
+  string test_name = "";
+  int    meetings [2][2];
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    foreach (meetings[i, j])
+      meetings[i][j] = 0;
+  end
+
+  // Clear rule, every cycle
+  for (genvar i = 0; i < 2; i++) begin : rule
+    cleared_unless_event : assert property (
+      @(posedge clk) disable iff (!rst_n)
+      $past(rst_n) |-> status[i] == (($past(status[i]) & ~($past(write) & $past(data[i]))) | $past(events[i]))
+    ) else bench_error($sformatf("irq: IRQ_STATUS bit %0d is %0d after status %0d, write strobe %0d, data %0d, event %0d",
+                                 i, status[i], $past(status[i]), $past(write), $past(data[i]), $past(events[i])));
+  end
+
+  // Writes in the cycle of an event, by bit and written value
+  always @(posedge clk)
+    if (rst_n)
+      for (int i = 0; i < 2; i++)
+        if (write && events[i])
+          meetings[i][data[i]]++;
+
+  // The bench has printed its verdict when this runs, so a miss prints a
+  // verdict line of its own, which is the last one in the log.
+  final begin
+    if (test_name == "registers") begin
+      $display("IRQ_STATUS writes in the cycle of an event: bit 0 written 1 %0d, written 0 %0d; bit 1 written 1 %0d, written 0 %0d",
+               meetings[0][1], meetings[0][0], meetings[1][1], meetings[1][0]);
+      foreach (meetings[i, j])
+        if (meetings[i][j] == 0)
+          $display("BENCH FAIL IRQ_STATUS bit %0d written with %0d never met its event", i, j);
+    end
+  end
+
+endmodule
+
+// A netlist has no spey_regs instance, so the check runs on RTL only
+bind spey_regs spey_irq_clear_check u_irq_clear_check (
+  .clk    (clk_core),
+  .rst_n  (rst_core_n),
+  .write  (own_access & reg_write & request_strobe_full & (reg_addr == 12'h008)),
+  .data   (reg_wdata[1:0]),
+  .events ({frame_lost, link_up != link_up_seen}),
+  .status (irq_status));
