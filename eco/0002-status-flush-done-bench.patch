diff --git a/model/smu_ref.sv b/model/smu_ref.sv
index 78ee66f..c1bef8a 100644
--- a/model/smu_ref.sv
+++ b/model/smu_ref.sv
@@ -58,6 +58,16 @@ package smu_ref;
     logic [8:0] evict_thresh;
     logic [3:0] bank_disable;
 
+    // FLUSH DONE FLAG
+    bit done_certain;
+    bit done_possible;
+    bit before_end_certain;    // the flag while the flush written first has not ended
+    bit before_end_possible;
+    bit flush_pending;         // written, and no read has shown it ended
+    bit flush_rewritten;       // FLUSH written again while pending
+    bit clear_unordered;       // a clear that the end may have come before
+    bit running_seen;          // the current read shows the pending flush running
+
     string last_error;
     longint unsigned stores_applied;
     longint unsigned lanes_dropped;
@@ -93,6 +103,14 @@ package smu_ref;
       end
       evict_thresh = '0;
       bank_disable = '0;
+      done_certain = 1'b0;
+      done_possible = 1'b0;
+      before_end_certain = 1'b0;
+      before_end_possible = 1'b0;
+      flush_pending = 1'b0;
+      flush_rewritten = 1'b0;
+      clear_unordered = 1'b0;
+      running_seen = 1'b0;
       stores_applied = 0;
       lanes_dropped = 0;
       l2_writes = 0;
@@ -328,16 +346,72 @@ package smu_ref;
       case (address)
         ADDR_EVICT_THRESH: evict_thresh = data[8:0];
         ADDR_BANK_DISABLE: bank_disable = data[3:0];
-        ADDR_STATUS:
+        ADDR_FLUSH:
+          if (data[0])
+            flush_written();
+        ADDR_STATUS: begin
           for (int bank = 0; bank < BANKS; bank++)
             if (data[4 + bank]) begin
               dropped_certain[bank] = 1'b0;
               dropped_possible[bank] = (view[bank] != BANK_ON);
             end
+          if (data[3])
+            flush_done_cleared();
+        end
         default: ;
       endcase
     endfunction
 
+    // FLUSH DONE
+    // The end of a flush is not seen at the ports, so the flag is kept as must and
+    // may, as the dropped-store flags are. The busy bit of a FLUSH or STATUS read
+    // shows whether the pending flush had ended when the read was taken, and STATUS
+    // takes its busy and done bits at one edge, so the done bit is compared exactly
+    // except after a clear that may have met the end.
+    // Every end comes after the take of its FLUSH write, so a clear taken before
+    // that write cannot meet it.
+    function void flush_written();
+      if (!flush_pending) begin
+        before_end_certain = done_certain;
+        before_end_possible = done_possible;
+        flush_rewritten = 1'b0;
+      end else begin
+        flush_rewritten = 1'b1;
+      end
+      flush_pending = 1'b1;
+      done_possible = 1'b1;
+      clear_unordered = 1'b0;
+    endfunction
+
+    // A clear taken while a flush is pending can come before or after its end, and
+    // the ports do not show which. Unless a later read still finds the flush
+    // running, the done bit is left open until the next clear or reset.
+    function void flush_done_cleared();
+      done_certain = 1'b0;
+      done_possible = flush_pending;
+      before_end_certain = 1'b0;
+      before_end_possible = 1'b0;
+      if (flush_pending)
+        clear_unordered = 1'b1;
+    endfunction
+
+    // Busy bit of a FLUSH or STATUS read, given before the read is compared.
+    function void flush_seen(bit busy);
+      running_seen = 1'b0;
+      if (!flush_pending)
+        return;
+      if (busy) begin
+        clear_unordered = 1'b0;
+        running_seen = !flush_rewritten;
+      end else begin
+        done_certain = !clear_unordered;
+        done_possible = 1'b1;
+        flush_pending = 1'b0;
+        flush_rewritten = 1'b0;
+        clear_unordered = 1'b0;
+      end
+    endfunction
+
     // Expected read value and the bits that are fixed by the model. The busy,
     // error and state bits of FLUSH and STATUS depend on timing and are left to
     // the bench.
@@ -351,6 +425,13 @@ package smu_ref;
         ADDR_STATUS: begin
           fixed[2:0] = 3'b000;
           fixed[15:8] = 8'h00;
+          if (running_seen) begin
+            value[3] = before_end_certain;
+            fixed[3] = before_end_certain || !before_end_possible;
+          end else begin
+            value[3] = done_certain;
+            fixed[3] = done_certain || !done_possible;
+          end
           for (int bank = 0; bank < BANKS; bank++) begin
             value[4 + bank] = dropped_certain[bank];
             fixed[4 + bank] = dropped_certain[bank] || !dropped_possible[bank];
diff --git a/tb/buchu_smu_tb.sv b/tb/buchu_smu_tb.sv
index ef4a817..717d96a 100644
--- a/tb/buchu_smu_tb.sv
+++ b/tb/buchu_smu_tb.sv
@@ -670,6 +670,10 @@ module buchu_smu_tb;
     logic [31:0] expected;
     logic [31:0] fixed;
     reg_access(1'b0, address, '0, data);
+    if (address == ADDR_FLUSH)
+      model.flush_seen(data[0]);
+    if (address == ADDR_STATUS)
+      model.flush_seen(data[1]);
     model.reg_expect(address, expected, fixed);
     if (address == ADDR_STATUS) begin
       for (int bank = 0; bank < BANKS; bank++)
@@ -1032,9 +1036,15 @@ module buchu_smu_tb;
   `include "disable_flush_draining.svh"
   `include "disable_load_order.svh"
   `include "flush_after_reenable.svh"
+  `include "flush_done_traffic.svh"
+  `include "flush_done_init_walk.svh"
+  `include "flush_done_clear_edge.svh"
   `include "reset_core_traffic.svh"
+  `include "flush_done_core_reset.svh"
   `include "reset_reg_traffic.svh"
+  `include "flush_done_reg_reset.svh"
   `include "registers_map.svh"
+  `include "flush_done_clear.svh"
 
   // MAIN
   // +case=NAME runs one case of a group.
@@ -1195,10 +1205,22 @@ module buchu_smu_tb;
         if (wanted("disable_flush_draining")) case_disable_flush_draining();
         if (wanted("disable_load_order")) case_disable_load_order();
         if (wanted("flush_after_reenable")) case_flush_after_reenable();
+        if (wanted("flush_done_traffic")) case_flush_done_traffic();
+        if (wanted("flush_done_init_walk")) case_flush_done_init_walk();
+        if (wanted("flush_done_clear_edge")) case_flush_done_clear_edge();
+      end
+      "reset_core": begin
+        if (wanted("reset_core_traffic")) case_reset_core_traffic();
+        if (wanted("flush_done_core_reset")) case_flush_done_core_reset();
+      end
+      "reset_reg": begin
+        if (wanted("reset_reg_traffic")) case_reset_reg_traffic();
+        if (wanted("flush_done_reg_reset")) case_flush_done_reg_reset();
+      end
+      "registers": begin
+        if (wanted("registers_map")) case_registers_map();
+        if (wanted("flush_done_clear")) case_flush_done_clear();
       end
-      "reset_core": if (wanted("reset_core_traffic")) case_reset_core_traffic();
-      "reset_reg": if (wanted("reset_reg_traffic")) case_reset_reg_traffic();
-      "registers": if (wanted("registers_map")) case_registers_map();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     run_complete = 1'b1;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 94f43c7..e847b62 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -134,16 +134,45 @@ a compare of the L2 image with the reference model. The generated runs ``workloa
        of its disable bit and in a stream of store pairs across the clear started 0 to 8 edges
        after the clear write, then ``FLUSH``; every such store must reach L2 before ``FLUSH``
        reads 0, and at least one accepted before the acknowledge must reach L2
+   * - ``flush_disable``
+     - ``flush_done_traffic``
+     - ``FLUSH`` in mixed traffic with credits held, written again while the flush runs, with
+       ``STATUS[3]`` at 0 until the read that shows the end and at 1 after it, then clears and
+       flushes at two thresholds
+   * - ``flush_disable``
+     - ``flush_done_init_walk``
+     - the flag set by a flush, then ``rst_n``, so that it reads 0 during the init walk, and a
+       ``FLUSH`` written during the walk that must set it by the next read
+   * - ``flush_disable``
+     - ``flush_done_clear_edge``
+     - a flush held by one dirty sector with every credit out and one credit let through at an
+       edge swept across a ``STATUS`` read and, in a second round, across a clear of
+       ``STATUS[3]``, where the flag after each clear must equal the busy bit of the read at the
+       same offset and the sweep must meet the offset at which the end falls on the edge of the
+       clear
    * - ``reset_core``
      - ``reset_core_traffic``
      - ``rst_n`` alone three times in mixed traffic, with a register write during the reset
+   * - ``reset_core``
+     - ``flush_done_core_reset``
+     - ``rst_n`` while a flush is held by credits and the flag is set, with a ``STATUS`` read
+       raised during the reset that must find the flag at 0, as must the reads after the walk
    * - ``reset_reg``
      - ``reset_reg_traffic``
      - ``reg_rst_n`` alone during register writes in mixed traffic, then an access on the first
        edge
+   * - ``reset_reg``
+     - ``flush_done_reg_reset``
+     - ``reg_rst_n`` alone twice while a flush is held by credits, each followed by a ``STATUS``
+       read on the first edge, where a flag set before the first must still read 1 and a flush
+       that ends during the second must read as ended and done
    * - ``registers``
      - ``registers_map``
      - reset values, field widths, clear bits and unmapped addresses beside traffic
+   * - ``registers``
+     - ``flush_done_clear``
+     - ``STATUS`` writes with and without bit 3 after flushes in mixed traffic, where only a 1 in
+       bit 3 clears the flag and a cleared flag stays clear until the next flush ends
 
 Protocol model counterexamples
 ------------------------------
diff --git a/tests/cases/flush_done_clear.svh b/tests/cases/flush_done_clear.svh
new file mode 100644
index 0000000..6418a9e
--- /dev/null
+++ b/tests/cases/flush_done_clear.svh
@@ -0,0 +1,43 @@
+// Writes to STATUS beside mixed traffic. Only a write with bit 3 set clears the
+// flush done flag: writes of 0, of the other clear bits and of FLUSH with bit 0 at
+// 0 leave it as it is, whether set or clear, and a cleared flag stays clear until
+// the next flush ends.
+task automatic case_flush_done_clear();
+  logic [31:0] data;
+  start_case("flush_done_clear");
+  stimulus.row_pool_base = random_below(FRESH_ROW - 8);
+  store_percent = 70;
+  load_percent = 40;
+  store_generator = GEN_RANDOM;
+  load_generator = GEN_RANDOM;
+  idle(200);
+  reg_write(ADDR_FLUSH, 32'hFFFF_FFFE);
+  idle(100);
+  reg_read(ADDR_STATUS, data);
+  if (data[3] !== 1'b0)
+    fail($sformatf("STATUS reads %08h after FLUSH was written with bit 0 clear, flush done set", data));
+
+  for (int round = 0; round < 3; round++) begin
+    flush(20000);
+    reg_write(ADDR_STATUS, 32'h0000_0000);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
+    reg_write(ADDR_FLUSH, 32'h0000_0000);
+    idle(50 + random_below(100));
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b1)
+      fail($sformatf("STATUS reads %08h after writes without bit 3, flush done not kept", data));
+    reg_write(ADDR_STATUS, round == 1 ? 32'hFFFF_FFFF : 32'h0000_0008);
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b0)
+      fail($sformatf("STATUS reads %08h after writing 1 to bit 3, flush done still set", data));
+    idle(200 + random_below(200));
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b0)
+      fail($sformatf("STATUS reads %08h in traffic after the clear, flush done set again", data));
+    reg_write(ADDR_STATUS, 32'h0000_0008);
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b0)
+      fail($sformatf("STATUS reads %08h after clearing a clear flag", data));
+  end
+  final_check();
+endtask
diff --git a/tests/cases/flush_done_clear_edge.svh b/tests/cases/flush_done_clear_edge.svh
new file mode 100644
index 0000000..2d77578
--- /dev/null
+++ b/tests/cases/flush_done_clear_edge.svh
@@ -0,0 +1,98 @@
+// One dirty sector with every L2 credit out holds a flush open, and a single credit
+// is let through at an edge swept across a register access. The acceptance of a
+// store held at the pins marks the end of the flush, and its offset is counted in
+// core edges from the reg_clk edge that first samples the request, so it does not
+// drift with the phase of reg_clk. Each offset is run twice. First the access is a
+// STATUS read, whose busy bit tells whether the flush still ran at the edge at which
+// the read was taken, and then it is a clear of STATUS[3]. A read and a write are
+// taken at the same edge of the handshake, so the flag after the clear must equal
+// the busy bit of the read at the same offset. The first offset at which the read
+// finds the flush running puts its end on the edge of the clear, and a sweep that
+// does not reach it fails.
+task automatic case_flush_done_clear_edge();
+  int busy_at [int];
+  int flag_at [int];
+  logic [31:0] data;
+  logic [31:0] sweep_data;
+  longint unsigned start;
+  longint unsigned sampled;
+  int offset;
+  int same_edge;
+  start_case("flush_done_clear_edge");
+  reg_write(ADDR_EVICT_THRESH, 32'd0);
+  credit_hold = 1'b1;
+  credit_release = 0;
+  for (int row = 0; row <= L2_CREDITS; row++)
+    store_queue.push_back(sector_store(2, row, random_sector()));
+  wait_stores_accepted(500);
+  for (int waited = 0; waited < 500 && l2_outstanding < L2_CREDITS; waited++)
+    step();
+  idle(40);
+  if (l2_outstanding != L2_CREDITS)
+    fail($sformatf("%0d L2 writes out with credits held, expected %0d", l2_outstanding, L2_CREDITS));
+
+  for (int delay = 5; delay <= 10; delay++)
+    for (int clear = 0; clear < 2; clear++) begin
+      if (!clear)
+        reg_write(ADDR_STATUS, 32'h0000_0008);
+      flush_start();
+      store_queue.push_back(sector_store(3, 2 * delay + clear, random_sector()));
+      idle(20);
+
+      // SWEPT ACCESS AND CREDIT
+      @(posedge reg_clk);
+      start = cycle;
+      fork
+        if (clear)
+          reg_write(ADDR_STATUS, 32'h0000_0008);
+        else
+          reg_read(ADDR_STATUS, sweep_data);
+        begin
+          wait (reg_req === 1'b1);
+          @(posedge reg_clk);
+          sampled = cycle;
+        end
+        begin
+          while (cycle < start + delay)
+            step();
+          credit_release = 1;
+        end
+      join
+      wait_stores_accepted(500);
+      offset = int'(last_store_cycle - sampled);
+      flush_wait(2000);
+      reg_read(ADDR_STATUS, data);
+      if (trace)
+        $display("TRACE %0d delay %0d offset %0d %s %08h then %08h", cycle, delay, offset,
+                 clear ? "clear" : "read", clear ? 32'h8 : sweep_data, data);
+
+      // RECORD
+      if (!clear) begin
+        if (sweep_data[3] !== !sweep_data[1])
+          fail($sformatf("STATUS reads %08h at offset %0d, flush done must be the inverse of flush running",
+                         sweep_data, offset));
+        if (busy_at.exists(offset) && busy_at[offset] != int'(sweep_data[1]))
+          fail($sformatf("STATUS read at offset %0d finds the flush running in one round and ended in another", offset));
+        busy_at[offset] = int'(sweep_data[1]);
+      end else begin
+        if (flag_at.exists(offset) && flag_at[offset] != int'(data[3]))
+          fail($sformatf("clear at offset %0d leaves the flag set in one round and clear in another", offset));
+        flag_at[offset] = int'(data[3]);
+      end
+    end
+
+  // COMPARE
+  same_edge = -1;
+  foreach (busy_at[offset])
+    if (busy_at[offset] == 1 && busy_at.exists(offset - 1) && busy_at[offset - 1] == 0)
+      same_edge = offset;
+  foreach (flag_at[offset])
+    if (busy_at.exists(offset) && flag_at[offset] != busy_at[offset])
+      fail($sformatf("flag reads %0d after a clear at offset %0d, where a read finds the flush %s",
+                     flag_at[offset], offset, busy_at[offset] ? "running" : "ended"));
+  $display("flush end and clear at one edge: offset %0d", same_edge);
+  if (same_edge < 0 || !flag_at.exists(same_edge) || !flag_at.exists(same_edge - 1))
+    fail("the sweep did not put the end of the flush on the edge of the clear");
+  credit_hold = 1'b0;
+  final_check();
+endtask
diff --git a/tests/cases/flush_done_core_reset.svh b/tests/cases/flush_done_core_reset.svh
new file mode 100644
index 0000000..411c823
--- /dev/null
+++ b/tests/cases/flush_done_core_reset.svh
@@ -0,0 +1,47 @@
+// The flag is set by one flush, and a second flush is held open by L2 credits in
+// mixed traffic when rst_n pulses. A STATUS read raised during the reset is carried
+// out on the first edges after it and must find the flag clear, and the cut flush
+// must not set it, during the init walk or after it.
+task automatic case_flush_done_core_reset();
+  logic [31:0] data;
+  start_case("flush_done_core_reset");
+  stimulus.row_pool_base = random_below(FRESH_ROW - 8);
+  store_percent = 80;
+  load_percent = 40;
+  store_generator = GEN_RANDOM;
+  load_generator = GEN_RANDOM;
+  idle(200);
+  flush(20000);
+  reg_read(ADDR_STATUS, data);
+  if (data[3] !== 1'b1)
+    fail($sformatf("STATUS reads %08h after the flush ended, flush done not set", data));
+
+  // RESET IN MID-FLUSH
+  credit_hold = 1'b1;
+  idle(100);
+  flush_start();
+  idle(40);
+  reg_read(ADDR_STATUS, data);
+  if (data[1] !== 1'b1 || data[3] !== 1'b1)
+    fail($sformatf("STATUS reads %08h with credits held, expected flush running and the earlier one done", data));
+  fork
+    pulse_core_reset(16, 0.35);
+    begin
+      @(negedge rst_n);
+      reg_read(ADDR_STATUS, data);
+      if (data[0] !== 1'b1 || data[1] !== 1'b0 || data[3] !== 1'b0)
+        fail($sformatf("STATUS reads %08h on the first edges after rst_n, expected init busy, no flush and flush done clear",
+                       data));
+    end
+  join
+  credit_hold = 1'b0;
+  wait_ready_after_reset();
+  reg_read(ADDR_STATUS, data);
+  if (data[3] !== 1'b0)
+    fail($sformatf("STATUS reads %08h after the init walk, the cut flush set flush done", data));
+  idle(300);
+  reg_read(ADDR_STATUS, data);
+  if (data[3] !== 1'b0)
+    fail($sformatf("STATUS reads %08h in traffic after rst_n, the cut flush set flush done", data));
+  final_check();
+endtask
diff --git a/tests/cases/flush_done_init_walk.svh b/tests/cases/flush_done_init_walk.svh
new file mode 100644
index 0000000..1059090
--- /dev/null
+++ b/tests/cases/flush_done_init_walk.svh
@@ -0,0 +1,34 @@
+// The flag is set by one flush and rst_n then pulses. During the init walk STATUS
+// must read the flag 0, and a FLUSH written during the walk ends at once and must
+// set it by the next STATUS read, while the walk still runs. The flag stays set
+// after the walk.
+task automatic case_flush_done_init_walk();
+  logic [31:0] data;
+  start_case("flush_done_init_walk");
+  store_queue.push_back(sector_store(0, 5, random_sector()));
+  wait_stores_accepted(200);
+  flush(4000);
+  reg_read(ADDR_STATUS, data);
+  if (data[3] !== 1'b1)
+    fail($sformatf("STATUS reads %08h after the flush ended, flush done not set", data));
+
+  pulse_core_reset(4, 0.6);
+  fork
+    wait_ready_after_reset();
+    begin
+      reg_read(ADDR_STATUS, data);
+      if (data[0] !== 1'b1 || data[3] !== 1'b0)
+        fail($sformatf("STATUS reads %08h during the init walk, expected init busy and flush done clear", data));
+      flush_start();
+      reg_read(ADDR_STATUS, data);
+      if (data[0] !== 1'b1)
+        fail("the init walk ended before the STATUS read that follows the flush");
+      else if (data[1] !== 1'b0 || data[3] !== 1'b1)
+        fail($sformatf("STATUS reads %08h after a flush written during the init walk, expected it ended and done", data));
+    end
+  join
+  reg_read(ADDR_STATUS, data);
+  if (data[3] !== 1'b1)
+    fail($sformatf("STATUS reads %08h after the init walk, flush done not kept", data));
+  final_check();
+endtask
diff --git a/tests/cases/flush_done_reg_reset.svh b/tests/cases/flush_done_reg_reset.svh
new file mode 100644
index 0000000..990486e
--- /dev/null
+++ b/tests/cases/flush_done_reg_reset.svh
@@ -0,0 +1,63 @@
+// reg_rst_n alone pulses twice while a flush is held open by L2 credits, each time
+// followed by a STATUS read raised on the first reg_clk edge after the release.
+// The first time the flag was set by an earlier flush and must still read 1. The
+// second time it was cleared, and the credits return during the reset so that the
+// flush ends while reg_rst_n is low; the read must find the flush ended and the
+// flag set.
+task automatic reg_port_reset();
+  @(posedge reg_clk);
+  #4.2;
+  reg_rst_n = 1'b0;
+  repeat (5) @(posedge reg_clk);
+  #1.7;
+  reg_rst_n = 1'b1;
+endtask
+
+task automatic case_flush_done_reg_reset();
+  logic [31:0] data;
+  start_case("flush_done_reg_reset");
+  for (int index = 0; index < 40; index++)
+    store_queue.push_back(sector_store(index % 4, index / 4, random_sector()));
+  wait_stores_accepted(500);
+  flush(4000);
+  reg_read(ADDR_STATUS, data);
+  if (data[3] !== 1'b1)
+    fail($sformatf("STATUS reads %08h after the flush ended, flush done not set", data));
+
+  // HELD FLUSH
+  credit_hold = 1'b1;
+  for (int index = 0; index < 20; index++)
+    store_queue.push_back(sector_store(index % 4, 20 + index / 4, random_sector()));
+  wait_stores_accepted(500);
+  idle(40);
+  flush_start();
+  idle(40);
+  reg_read(ADDR_STATUS, data);
+  if (data[1] !== 1'b1 || data[3] !== 1'b1)
+    fail($sformatf("STATUS reads %08h with credits held, expected flush running and the earlier one done", data));
+
+  // RESET WITH THE FLAG SET
+  reg_port_reset();
+  reg_read(ADDR_STATUS, data);
+  if (data[1] !== 1'b1 || data[3] !== 1'b1)
+    fail($sformatf("STATUS reads %08h on the first edge after reg_rst_n, expected flush running and flush done kept",
+                   data));
+
+  // FLUSH ENDS DURING THE RESET
+  reg_write(ADDR_STATUS, 32'h0000_0008);
+  reg_read(ADDR_STATUS, data);
+  if (data[1] !== 1'b1 || data[3] !== 1'b0)
+    fail($sformatf("STATUS reads %08h after the clear, expected flush running and flush done clear", data));
+  fork
+    reg_port_reset();
+    begin
+      @(negedge reg_rst_n);
+      credit_hold = 1'b0;
+    end
+  join
+  reg_read(ADDR_STATUS, data);
+  if (data[1] !== 1'b0 || data[3] !== 1'b1)
+    fail($sformatf("STATUS reads %08h on the first edge after reg_rst_n, expected the flush ended in the reset and done",
+                   data));
+  final_check();
+endtask
diff --git a/tests/cases/flush_done_traffic.svh b/tests/cases/flush_done_traffic.svh
new file mode 100644
index 0000000..5f0a127
--- /dev/null
+++ b/tests/cases/flush_done_traffic.svh
@@ -0,0 +1,55 @@
+// FLUSH written in mixed traffic, first with L2 credits held so that the flush runs
+// until they return, and FLUSH written again while it runs. STATUS[3] must read 0
+// while the flush runs and 1 from the read that shows it ended, and must stay set
+// while traffic goes on. Then the flag is cleared and a flush runs with credits
+// flowing, at two thresholds.
+task automatic case_flush_done_traffic();
+  logic [31:0] data;
+  start_case("flush_done_traffic");
+  reg_read(ADDR_STATUS, data);
+  if (data[3] !== 1'b0)
+    fail($sformatf("STATUS reads %08h after reset, flush done set", data));
+  stimulus.row_pool_base = random_below(FRESH_ROW - 8);
+  store_percent = 85;
+  load_percent = 40;
+  store_generator = GEN_RANDOM;
+  load_generator = GEN_RANDOM;
+  idle(300);
+
+  // HELD FLUSH, WRITTEN TWICE
+  credit_hold = 1'b1;
+  idle(100);
+  flush_start();
+  for (int index = 0; index < 3; index++) begin
+    idle(40);
+    if (index == 1)
+      flush_start();
+    reg_read(ADDR_STATUS, data);
+    if (data[1] !== 1'b1 || data[3] !== 1'b0)
+      fail($sformatf("STATUS reads %08h with credits held, expected flush running and not done", data));
+  end
+  credit_hold = 1'b0;
+  flush_wait(20000);
+  reg_read(ADDR_STATUS, data);
+  if (data[3] !== 1'b1)
+    fail($sformatf("STATUS reads %08h after the flush ended, flush done not set", data));
+  idle(400);
+  reg_read(ADDR_STATUS, data);
+  if (data[3] !== 1'b1)
+    fail($sformatf("STATUS reads %08h in traffic after the flush, flush done not kept", data));
+
+  // CLEARED, THEN FLUSHED AGAIN
+  for (int round = 0; round < 2; round++) begin
+    reg_write(ADDR_STATUS, 32'h0000_0008);
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b0)
+      fail($sformatf("STATUS reads %08h after the clear, flush done still set", data));
+    reg_write(ADDR_EVICT_THRESH, 32'd4 + 60 * round);
+    idle(200 + random_below(200));
+    flush(20000);
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b1)
+      fail($sformatf("STATUS reads %08h after flush %0d, flush done not set", data, round + 2));
+  end
+  final_check();
+endtask
