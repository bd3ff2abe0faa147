// Threshold 16, so that merged sectors stay dirty and no L2 write follows. Five
// sector writes to rows 0 to 4 of bank 1 go in on successive edges beside one load
// of row 99, which holds back the first merge, so that the fifth write takes the
// fifth merge queue entry. A load stream of bank 1 starts at an edge swept over
// the first four merges, so that the fifth entry is left alone under the stream
// and is merged only once it has aged. After 80 loads the stream pauses for one
// edge. The loads around the pause meet no contention and must be answered at
// edge n+6, and a round with fewer than 40 such loads has missed that state.
task automatic case_latency_lone_entry();
  longint unsigned quiet_before;
  longint unsigned base;
  store_t item;
  load_t probe;
  start_case("latency_lone_entry");
  reg_write(ADDR_EVICT_THRESH, 32'd16);
  idle(600);

  for (int start = 11; start <= 16; start++) begin
    base = cycle + 20;
    for (int row = 0; row < 5; row++) begin
      item = sector_store(1, row, random_sector());
      item.not_before = base + row;
      store_queue.push_back(item);
    end
    probe = make_load(1, 99);
    probe.not_before = base + 1;
    load_queue.push_back(probe);

    probe = make_load(1, 100);
    probe.not_before = base + start;
    load_queue.push_back(probe);
    for (int index = 1; index < 80; index++)
      load_queue.push_back(make_load(1, 100 + index));
    probe = make_load(1, 200);
    probe.after_loads = loads_accepted + 81;
    probe.gap = 2;
    load_queue.push_back(probe);
    for (int index = 1; index < 12; index++)
      load_queue.push_back(make_load(1, 200 + index));

    quiet_before = quiet_loads;
    wait_loads_answered(2000);
    if (quiet_loads - quiet_before < 40)
      fail($sformatf("stream from edge %0d: %0d loads met no contention, expected 40 or more",
                     start, quiet_loads - quiet_before));
    idle(20);
  end
  final_check();
endtask
