// Threshold 256 and every row of bank 0 dirty, then one-lane stores that merge into
// dirty rows while the count stands at 255 or 256, with a flush at the end.
task automatic case_dirty_limit_merge();
  start_case("dirty_limit_merge");
  reg_write(ADDR_EVICT_THRESH, 32'd256);
  fill_bank(0);
  idle(100);
  for (int index = 0; index < 96; index++)
    store_queue.push_back(lane_store(0, random_below(256), random_below(LANES), random_be(0), random32()));
  wait_stores_accepted(2000);
  idle(100);
  flush(20000);
  final_check();
endtask
