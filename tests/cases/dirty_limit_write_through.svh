// With every credit held, threshold 0 sends 16 sectors of bank 0 and fills the
// spine's buffer and the bank's outbound entries, so that nothing more can leave.
// At threshold 256 the fill then makes all 256 rows dirty. One-lane stores to rows
// 128 and up follow, and credits are let through while they merge. The first merge
// that finds a free outbound entry meets a count of 256, so it must be written
// through: an L2 write of one of those rows must come before any flush, since an
// eviction takes the lowest dirty row first.
task automatic case_dirty_limit_write_through();
  bit written_through;
  longint unsigned case_start;
  start_case("dirty_limit_write_through");
  case_start = cycle;
  credit_hold = 1'b1;
  for (int row = 0; row < 32; row++)
    store_queue.push_back(sector_store(0, row, random_sector()));
  wait_stores_accepted(2000);
  idle(100);
  if (l2_outstanding != L2_CREDITS)
    fail($sformatf("%0d L2 writes with credits held, expected %0d", l2_outstanding, L2_CREDITS));

  reg_write(ADDR_EVICT_THRESH, 32'd256);
  fill_bank(0);
  idle(100);
  fork
    begin
      for (int row = 128; row < 256; row++)
        store_queue.push_back(lane_store(0, row, random_below(LANES), 4'b1111, random32()));
      wait_stores_accepted(4000);
    end
    begin
      idle(60);
      credit_release = 12;
    end
  join
  idle(200);
  written_through = 1'b0;
  for (int row = 128; row < 256; row++)
    written_through |= l2_sent_cycle[row] > case_start;
  if (!written_through)
    fail("no merge into rows 128 to 255 was written through at a dirty count of 256");
  final_check();
endtask
