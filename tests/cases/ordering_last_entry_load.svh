// A backlog of one-byte writes to other rows keeps the bank's merge queue full, so
// that entries are taken in turn as they free. Then store SA, three loads of its row
// that wait for its merge, and load LB of a row with bit 3 clear, fourth in the
// bank's load queue. Store SB to LB's row comes either just before LB, which must
// then return SB, or just after it, which LB must not see. More one-byte writes
// follow, and the backlog length is swept so that SB lands in every entry. Every
// bank takes its turn.
task automatic case_ordering_last_entry_load();
  longint unsigned stores_before;
  longint unsigned loads_before;
  store_t item;
  load_t probe;
  int first_row;
  int second_row;
  int round;
  start_case("ordering_last_entry_load");
  round = 0;
  for (int bank = 0; bank < BANKS; bank++)
    for (int younger = 0; younger < 2; younger++)
      for (int backlog = 10; backlog < 22; backlog++) begin
        first_row = 200 + round % 8;
        second_row = 16 * (round % 8) + round / 8 % 8;
        round++;
        stores_before = stores_accepted;
        loads_before = loads_accepted;
        for (int index = 0; index < backlog; index++) begin
          item = lane_store(bank, 160 + index, index % 8, 4'b0001, random32());
          item.not_before = cycle + 4;
          store_queue.push_back(item);
        end
        item = lane_store(bank, first_row, 0, 4'b0001, random32());
        item.not_before = cycle + 4;
        store_queue.push_back(item);
        for (int index = 0; index < 3; index++) begin
          probe = make_load(bank, first_row);
          if (index == 0)
            probe.after_stores = stores_before + backlog + 1;
          else
            probe.after_loads = loads_before + index;
          probe.gap = 1;
          load_queue.push_back(probe);
        end

        item = lane_store(bank, second_row, 2, 4'b1111, random32());
        probe = make_load(bank, second_row);
        if (younger) begin
          probe.after_loads = loads_before + 3;
          probe.gap = 1;
          item.after_loads = loads_before + 4;
          item.gap = 1;
        end else begin
          item.after_loads = loads_before + 3;
          item.gap = 1;
          probe.after_stores = stores_before + backlog + 2;
          probe.gap = 1;
        end
        store_queue.push_back(item);
        load_queue.push_back(probe);
        for (int index = 0; index < 6; index++)
          store_queue.push_back(lane_store(bank, 184 + index, index % 8, 4'b0001, random32()));
        wait_stores_accepted(3000);
        wait_loads_answered(3000);
        idle(12);
      end
  final_check();
endtask
