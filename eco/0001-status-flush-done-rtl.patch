diff --git a/rtl/smu_regs.sv b/rtl/smu_regs.sv
index 813b8a7..d1694b5 100644
--- a/rtl/smu_regs.sv
+++ b/rtl/smu_regs.sv
@@ -61,6 +61,9 @@ module smu_regs (
   logic [31:0] rdata_core;
   logic [31:0] read_value;
   logic        credit_error_flag;
+  logic        flush_busy_q;
+  logic        flush_ended;
+  logic        flush_done_flag;
   logic [3:0]  dropped_flag;
   logic        status_clear;
 
@@ -75,12 +78,18 @@ module smu_regs (
   assign write = access && we_port;
   assign status_clear = write && addr_port == ADDR_STATUS;
 
+  // The end of a flush is seen one cycle late, so the flag is set a cycle after
+  // FLUSH[0] falls. The read value adds that cycle's end, so STATUS[3] reads as
+  // set from the edge at which the flush ended, and the flush's own logic stays
+  // in the hub.
+  assign flush_ended = flush_busy_q && !flush_busy;
+
   always_comb begin
     case (addr_port)
       ADDR_EVICT_THRESH: read_value = {23'd0, evict_thresh};
       ADDR_FLUSH:        read_value = {31'd0, flush_busy};
       ADDR_BANK_DISABLE: read_value = {28'd0, bank_disable};
-      ADDR_STATUS:       read_value = {16'd0, bank_state, dropped_flag, 1'b0, credit_error_flag, flush_busy, init_busy};
+      ADDR_STATUS:       read_value = {16'd0, bank_state, dropped_flag, flush_done_flag || flush_ended, credit_error_flag, flush_busy, init_busy};
       default:           read_value = '0;
     endcase
   end
@@ -93,6 +102,8 @@ module smu_regs (
       bank_disable <= '0;
       flush_start <= 1'b0;
       credit_error_flag <= 1'b0;
+      flush_busy_q <= 1'b0;
+      flush_done_flag <= 1'b0;
       dropped_flag <= '0;
     end else begin
       if (access) begin
@@ -110,6 +121,9 @@ module smu_regs (
       end
       flush_start <= write && addr_port == ADDR_FLUSH && wdata_port[0];
 
+      flush_busy_q <= flush_busy;
+      flush_done_flag <= (flush_done_flag || flush_ended) && !(status_clear && wdata_port[3]);
+
       // A new event wins over a clear in the same cycle.
       credit_error_flag <= credit_error || (credit_error_flag && !(status_clear && wdata_port[2]));
       dropped_flag <= dropped | (dropped_flag & ~({4{status_clear}} & wdata_port[7:4]));
