// Threshold 256 and every row of bank 0 dirty, so that the dirty count steps from
// 255 to 256 on the last new row. A flush must then send every sector of the bank,
// and a second flush with all four banks full must do the same.
task automatic case_dirty_limit_flush();
  start_case("dirty_limit_flush");
  reg_write(ADDR_EVICT_THRESH, 32'd256);
  fill_bank(0);
  idle(100);
  flush(20000);

  for (int bank = 0; bank < BANKS; bank++)
    fill_bank(bank);
  idle(100);
  flush(40000);
  final_check();
endtask
