// Every row of bank 0 dirty at thresholds 255, 300 and 511, each followed by a
// flush. A bank holds at most 256 dirty sectors, so above 256 nothing may reach L2
// before the flush. At 511 the bank is also drained by BANK_DISABLE.
task automatic case_dirty_limit_thresholds();
  int thresholds [3] = '{255, 300, 511};
  longint unsigned writes;
  start_case("dirty_limit_thresholds");
  foreach (thresholds[index]) begin
    reg_write(ADDR_EVICT_THRESH, 32'(thresholds[index]));
    reg_read_expect(ADDR_EVICT_THRESH, 32'(thresholds[index]));
    writes = l2_writes_seen;
    fill_bank(0);
    idle(200);
    if (thresholds[index] > 256 && l2_writes_seen != writes)
      fail($sformatf("%0d L2 writes during the fill at threshold %0d", l2_writes_seen - writes, thresholds[index]));
    flush(20000);
  end

  fill_bank(0);
  idle(100);
  disable_banks(4'b0001);
  wait_bank_state(0, STATE_OFF, 20000);
  if (model.unsent_in_bank(0) != 0)
    fail($sformatf("bank 0 reads off with dirty data not sent: %s", model.last_error));
  enable_banks(4'b0001, 1'b1);
  final_check();
endtask
