// Seven sector writes to distinct rows of bank 1, then a stream of loads of another
// bank 1 row on every edge, started 6 to 12 edges after the last write. The stream
// runs on alone, pauses for one edge after 91 loads and goes on. By the pause no
// store has been accepted and no L2 write sent for well over 32 edges, so the loads
// after it are uncontended and must be answered at edge n+6. A round with fewer
// than nine uncontended loads has not reached a quiet slice and fails.
task automatic case_latency_stream_merge();
  load_t item;
  longint unsigned quiet_before;
  start_case("latency_stream_merge");
  idle(WALK_MAX + 40);
  for (int offset = 6; offset <= 12; offset++) begin
    for (int index = 0; index < 7; index++)
      store_queue.push_back(sector_store(1, 16 * offset + index, random_sector()));
    item = make_load(1, 200);
    item.after_stores = stores_accepted + 7;
    item.gap = offset;
    load_queue.push_back(item);
    for (int index = 0; index < 90; index++)
      load_queue.push_back(make_load(1, 200));
    item = make_load(1, 200);
    item.after_loads = loads_accepted + 91;
    item.gap = 2;
    load_queue.push_back(item);
    for (int index = 0; index < 8; index++)
      load_queue.push_back(make_load(1, 200));
    quiet_before = quiet_loads;
    wait_stores_accepted(100);
    wait_loads_answered(300);
    if (quiet_loads - quiet_before < 9)
      fail($sformatf("only %0d loads of the stream were uncontended", quiet_loads - quiet_before));
    idle(40);
  end
  final_check();
endtask
