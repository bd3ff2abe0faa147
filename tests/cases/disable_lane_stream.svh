// Threshold 511 and 20 dirty sectors in one bank, which is then disabled while the
// LSU presents a store with lanes for it on every edge, and in a second pass on
// every other edge. Each store also writes one lane to another bank. The bank must
// read off within the bound below while the stream still runs, with every dirty
// byte sent. Its bit is then cleared, and it must walk, go active and take a store.
task automatic case_disable_lane_stream();
  localparam int DIRTY = 20;

  // Lanes for a draining bank are dropped at the hub and are no work of the bank,
  // so the drain has only its own dirty sectors to send, with credits back within
  // 8 edges. We allow 20 edges a sector, as a flush under loads has, and 200 edges
  // for the register crossings.
  localparam int BOUND = 20 * DIRTY + 200;
  localparam int STREAM = BOUND + 400;

  int banks [2] = '{1, 3};
  int bank;
  int spacing;
  int state;
  longint unsigned start;
  longint unsigned disable_request;
  store_t item;
  load_t load;
  start_case("disable_lane_stream");
  reg_write(ADDR_EVICT_THRESH, 32'd511);

  foreach (banks[pass]) begin
    bank = banks[pass];
    spacing = pass + 1;
    for (int row = 0; row < DIRTY; row++)
      store_queue.push_back(sector_store(bank, row, random_sector()));
    wait_stores_accepted(500);
    idle(40);

    // DISABLE UNDER A LANE STREAM
    // The stream starts with the request of the write, so that the bank is still
    // draining when lanes for it arrive. Lanes for it go to rows that hold nothing,
    // because those accepted before the acknowledge may be kept or dropped.
    fork
      disable_banks(4'b0001 << bank);
      begin
        @(posedge reg_req);
        start = cycle + 1;
        for (int index = 0; index < STREAM; index++) begin
          item = sector_store(bank, 32 + index % 64, random_sector());
          for (int lane = 1; lane < LANES - 1; lane++)
            item.be[4*lane +: 4] = random_be(30);
          item.bank[2*7 +: 2] = 2'((bank + 1 + index % 3) % 4);
          item.row[8*7 +: 8] = 8'(200 + index % 8);
          item.not_before = start + spacing * index;
          store_queue.push_back(item);
        end
      end
    join
    disable_request = reg_request_cycle;
    do
      read_bank_state(bank, state);
    while (state != STATE_OFF && reg_request_cycle < disable_request + BOUND);
    if (state != STATE_OFF)
      fail($sformatf("bank %0d in state %0d at a STATUS read requested %0d edges after the disable request, bound %0d, with lanes for it every %0d edges",
                     bank, state, reg_request_cycle - disable_request, BOUND, spacing));
    else if (store_queue.size() == 0 || cycle - last_store_cycle > 8)
      fail($sformatf("the store stream with lanes for bank %0d ran out before the bank read off", bank));
    if (model.unsent_in_bank(bank) != 0)
      fail($sformatf("bank %0d reads off with dirty data not sent: %s", bank, model.last_error));
    store_queue.delete();
    wait_stores_accepted(200);
    idle(20);

    // RE-ENABLE
    enable_banks(4'b0001 << bank, 1'b1);
    start = cycle;
    do
      read_bank_state(bank, state);
    while (state != STATE_ACTIVE && cycle - start < 1000);
    if (state != STATE_ACTIVE)
      fail($sformatf("bank %0d in state %0d 1000 edges after its bit was cleared, expected active", bank, state));
    item = sector_store(bank, 7, random_sector());
    for (int lane = 0; lane < LANES; lane++)
      item.be[4*lane +: 4] = random_be(20);
    item.be[3:0] = 4'b1111;
    store_queue.push_back(item);
    load = make_load(bank, 7);
    load.after_stores = stores_accepted + 1;
    load.gap = 1;
    load_queue.push_back(load);
    wait_stores_accepted(200);
    wait_loads_answered(200);
    reg_write(ADDR_STATUS, 32'h0000_0010 << bank);
  end
  final_check();
endtask
