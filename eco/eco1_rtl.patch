ECO 1, RTL: an IRQ_STATUS write keeps the bit of an event in the same core
cycle. Applied by make (eco/Makefile.eco1) to a copy of the sources.

--- a/rtl/spey_regs.sv
+++ b/rtl/spey_regs.sv
@@ -292,7 +292,8 @@
       if (own_access & reg_write & request_strobe_full) begin
         case (reg_addr)
           12'h004: scratch    <= reg_wdata;
-          12'h008: irq_status <= irq_status & ~reg_wdata[1:0];
+          // An event in the cycle of the clear keeps its bit
+          12'h008: irq_status <= (irq_status & ~reg_wdata[1:0]) | {frame_lost, link_up != link_up_seen};
           12'h00C: irq_enable <= reg_wdata[1:0];
           default: ;
         endcase
