// ============================================================================
// spey_irq_clear_check.sv  IRQ_STATUS clears against status events
// ============================================================================

`timescale 1ns/1ps

module spey_irq_clear_check
  import spey_ref_model::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic [1:0] data,
  input  logic [1:0] events,
  input  logic [1:0] status
);

  string test_name = "";
  int    meetings [2][2];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    foreach (meetings[i, j])
      meetings[i][j] = 0;
  end

  // Clear rule, every cycle
  for (genvar i = 0; i < 2; i++) begin : rule
    cleared_unless_event : assert property (
      @(posedge clk) disable iff (!rst_n)
      $past(rst_n) |-> status[i] == (($past(status[i]) & ~($past(write) & $past(data[i]))) | $past(events[i]))
    ) else bench_error($sformatf("irq: IRQ_STATUS bit %0d is %0d after status %0d, write strobe %0d, data %0d, event %0d",
                                 i, status[i], $past(status[i]), $past(write), $past(data[i]), $past(events[i])));
  end

  // Writes in the cycle of an event, by bit and written value
  always @(posedge clk)
    if (rst_n)
      for (int i = 0; i < 2; i++)
        if (write && events[i])
          meetings[i][data[i]]++;

  // The bench has printed its verdict when this runs, so a miss prints a
  // verdict line of its own, which is the last one in the log.
  final begin
    if (test_name == "registers") begin
      $display("IRQ_STATUS writes in the cycle of an event: bit 0 written 1 %0d, written 0 %0d; bit 1 written 1 %0d, written 0 %0d",
               meetings[0][1], meetings[0][0], meetings[1][1], meetings[1][0]);
      foreach (meetings[i, j])
        if (meetings[i][j] == 0)
          $display("BENCH FAIL IRQ_STATUS bit %0d written with %0d never met its event", i, j);
    end
  end

endmodule

// A netlist has no spey_regs instance, so the check runs on RTL only
bind spey_regs spey_irq_clear_check u_irq_clear_check (
  .clk    (clk_core),
  .rst_n  (rst_core_n),
  .write  (own_access & reg_write & request_strobe_full & (reg_addr == 12'h008)),
  .data   (reg_wdata[1:0]),
  .events ({frame_lost, link_up != link_up_seen}),
  .status (irq_status));
