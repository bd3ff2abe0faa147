// A store whose only lane for bank X waits in the skid buffer behind a store that
// spreads its eight lanes over eight rows of bank Y and so takes eight passes, then
// a load of that lane's sector one or two edges later. The load must see the store.
// The other seven lanes of the skid store are idle or aimed at bank Y. Every bank,
// lane and blocking bank takes its turn.
task automatic case_ordering_skid_lane();
  store_t item;
  load_t probe;
  int blocker;
  int row;
  int round;
  start_case("ordering_skid_lane");
  round = 0;
  for (int bank = 0; bank < BANKS; bank++)
    for (int lane = 0; lane < LANES; lane++)
      for (int spread = 0; spread < 2; spread++)
        for (int gap = 1; gap <= 2; gap++) begin
          blocker = (bank + 1 + round % 3) % BANKS;
          row = 16 + round % 8 + 32 * (round / 8 % 4);
          round++;
          item = row_spread_store(blocker, 100, random_sector());
          item.not_before = cycle + 4;
          store_queue.push_back(item);

          item = sector_store(blocker, 120, random_sector());
          if (spread == 0)
            item.be = '0;
          item.be[4*lane +: 4] = random_be(0);
          item.bank[2*lane +: 2] = 2'(bank);
          item.row[8*lane +: 8] = 8'(row);
          item.word[3*lane +: 3] = 3'(random_below(8));
          item.after_stores = stores_accepted + 1;
          item.gap = 1;
          store_queue.push_back(item);

          probe = make_load(bank, row);
          probe.after_stores = stores_accepted + 2;
          probe.gap = gap;
          load_queue.push_back(probe);
          wait_stores_accepted(500);
          wait_loads_answered(500);
          idle(8);
        end
  final_check();
endtask
