// Threshold 511 leaves 12 dirty sectors in bank 2 and 60 in each other bank. From
// 30 edges before the FLUSH write the LSU presents a load of bank 2 on every edge,
// to rows 160 to 223, which hold clean data. L2 returns each credit 30 to 70 edges
// after its write, and in a second pass holds the credits until all 16 are out and
// then lets them all through. A third pass loads bank 0 in the same way with late
// credits. The flush must end within the bound below while the loads still run,
// and every load must be answered with the sector's data.
task automatic case_flush_credit_load_stream();
  localparam int BANK_DIRTY = 12;
  localparam int OTHER_DIRTY = 60;
  localparam int TOTAL_DIRTY = BANK_DIRTY + 3 * OTHER_DIRTY;

  // Every credit is back within 70 edges, so each 70 edges free at least 16
  // writes and the dirty sectors wait for credits for at most 70 * 192 / 16 edges
  // in all. Added to the 20 * N + 200 edges of a flush under loads with prompt
  // credits (N = 60), this gives 2240 edges, doubled because the flush bound is
  // given only for credits within 8 edges.
  localparam int BOUND = 2 * (20 * OTHER_DIRTY + 200 + 70 * TOTAL_DIRTY / 16);
  localparam int LOADS = BOUND + 1500;

  logic [31:0] data;
  longint unsigned start;
  int sent;
  int bank_loaded;
  int row_base;
  load_t item;
  start_case("flush_credit_load_stream");
  reg_write(ADDR_EVICT_THRESH, 32'd511);

  for (int pass = 0; pass < 3; pass++) begin
    bank_loaded = (pass < 2) ? 2 : 0;
    row_base = 64 * (pass % 2);

    // CLEAN ROWS
    credit_hold = 1'b0;
    credit_burst = 1'b0;
    credit_delay = 8;
    credit_spread = 0;
    for (int row = 160; row < 224; row++)
      store_queue.push_back(sector_store(bank_loaded, row, random_sector()));
    wait_stores_accepted(1000);
    flush(4000);
    wait_credits_back(200);

    // DIRTY SECTORS
    for (int index = 0; index < OTHER_DIRTY; index++)
      for (int bank = 0; bank < BANKS; bank++)
        if (bank != bank_loaded)
          store_queue.push_back(sector_store(bank, row_base + index, random_sector()));
        else if (index < BANK_DIRTY)
          store_queue.push_back(sector_store(bank, row_base + 5 * index, random_sector()));
    wait_stores_accepted(1000);
    idle(40);
    if (pass != 1) begin
      credit_delay = 30;
      credit_spread = 40;
    end else begin
      credit_hold = 1'b1;
      credit_burst = 1'b1;
    end

    // FLUSH UNDER LOADS
    start = cycle + 1;
    for (int count = 0; count < LOADS; count++) begin
      item = make_load(bank_loaded, 160 + count % 64);
      item.not_before = start + count;
      load_queue.push_back(item);
    end
    idle(30);
    flush_start();
    do
      reg_read(ADDR_FLUSH, data);
    while (data[0] === 1'b1 && reg_request_cycle < flush_request_cycle + BOUND);
    if (data[0] !== 1'b0) begin
      sent = 0;
      for (int index = 0; index < BANK_DIRTY; index++)
        if (l2_sent_cycle[256 * bank_loaded + row_base + 5 * index] > flush_request_cycle)
          sent++;
      fail($sformatf("FLUSH read requested %0d edges after the flush request reads busy, bound %0d, with %0d of the %0d dirty sectors of bank %0d sent under its loads (%s credits)",
                     reg_request_cycle - flush_request_cycle, BOUND, sent, BANK_DIRTY, bank_loaded,
                     pass != 1 ? "late" : "held"));
    end else if (load_queue.size() == 0 || cycle - last_load_cycle > 8) begin
      fail($sformatf("the load stream to bank %0d ran out before the flush ended", bank_loaded));
    end
    if (trace)
      $display("TRACE %0d flush under loads read done %0d edges after its request", cycle,
               reg_request_cycle - flush_request_cycle);
    load_queue.delete();
    wait_loads_answered(1000);
    credit_burst = 1'b0;
    credit_hold = 1'b0;
  end
  final_check();
endtask
