// Threshold 256 and every row of bank 0 dirty, then the bank is disabled. Every
// byte of the bank must have reached L2 by the time STATUS shows it off.
task automatic case_dirty_limit_drain();
  start_case("dirty_limit_drain");
  reg_write(ADDR_EVICT_THRESH, 32'd256);
  fill_bank(0);
  idle(100);
  disable_banks(4'b0001);
  wait_bank_state(0, STATE_OFF, 20000);
  if (model.unsent_in_bank(0) != 0)
    fail($sformatf("bank 0 reads off with dirty data not sent: %s", model.last_error));
  enable_banks(4'b0001, 1'b1);
  final_check();
endtask
