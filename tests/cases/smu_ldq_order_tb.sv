// Unit run of the bank's load queue against a model of the load and store ordering rules.
module smu_ldq_order_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MQ_DEPTH = 5;
  localparam int LOADS = 4;                 // load queue depth
  localparam int CREDITS = 4;               // bank input credits
  localparam realtime QUARTER = 0.25ns;
  localparam int REPORTED = 20;
  localparam int RANDOM_CYCLES = 500000;
  localparam int PHASE_CYCLES = 1000;
  localparam int POOL_CYCLES = 256;
  localparam int DRAIN_LIMIT = 500;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  ld_valid;
  logic [7:0]            ld_row;
  logic [3:0]            ld_tag;
  logic [3:0]            ld_count;
  logic [3:0]            recv_count;
  logic [MQ_DEPTH-1:0]   entry_valid;
  logic [MQ_DEPTH-1:0]   entry_free;
  logic [MQ_DEPTH-1:0]   entry_alloc;
  logic [8*MQ_DEPTH-1:0] entry_rows;
  logic [7:0]            alloc_row;
  wire  [MQ_DEPTH-1:0]   close_set;
  wire  [MQ_DEPTH-1:0]   young_block;
  logic                  issue_ev;
  logic [7:0]            ev_row;
  logic                  issue_load;
  wire                   ld_req;
  wire  [7:0]            head_row;
  wire  [3:0]            head_tag;
  wire                   empty;

  smu_ldq #(
    .MQ_DEPTH (MQ_DEPTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ld_valid    (ld_valid),
    .ld_row      (ld_row),
    .ld_tag      (ld_tag),
    .ld_count    (ld_count),
    .recv_count  (recv_count),
    .entry_valid (entry_valid),
    .entry_free  (entry_free),
    .entry_alloc (entry_alloc),
    .entry_rows  (entry_rows),
    .alloc_row   (alloc_row),
    .close_set   (close_set),
    .young_block (young_block),
    .issue_ev    (issue_ev),
    .ev_row      (ev_row),
    .issue_load  (issue_load),
    .ld_req      (ld_req),
    .head_row    (head_row),
    .head_tag    (head_tag),
    .empty       (empty)
  );

  // ERRORS
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED)
      $error("%t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // REFERENCE MODEL
  // Counts are kept unbounded here and only their low four bits are driven,
  // so the model never relies on the modular compare that the queue must make.
  int                  queued = 0;
  logic [7:0]          load_row     [LOADS];
  logic [3:0]          load_tag     [LOADS];
  int                  load_target  [LOADS];   // sector writes that must have entered
  bit                  load_closed  [LOADS];
  int                  load_pushed  [LOADS];   // cycle of the push
  int                  load_shut_at [LOADS];   // cycle of the close
  logic [MQ_DEPTH-1:0] load_waits   [LOADS];   // entries it closed that are still queued

  int                  received = 0;
  logic [MQ_DEPTH-1:0] valid_entries = '0;
  logic [7:0]          entry_row    [MQ_DEPTH];
  int                  entry_born   [MQ_DEPTH];  // cycle of the allocation
  bit                  last_evict = 1'b0;
  logic [7:0]          last_evict_row = '0;
  logic [MQ_DEPTH-1:0] young_expected = '0;
  logic [MQ_DEPTH-1:0] young_care = '0;      // entries that were queued in the last cycle too

  bit                  enter;                // a sector write enters the merge queue
  int                  push_target;

  function automatic bit reached(int index);
    return received >= load_target[index];
  endfunction

  function automatic logic [MQ_DEPTH-1:0] row_entries(logic [7:0] row);
    logic [MQ_DEPTH-1:0] hits = '0;
    for (int j = 0; j < MQ_DEPTH; j++)
      hits[j] = valid_entries[j] && entry_row[j] == row;
    return hits;
  endfunction

  function automatic logic [MQ_DEPTH-1:0] expected_close();
    logic [MQ_DEPTH-1:0] closing = '0;
    for (int i = 0; i < queued; i++)
      if (!load_closed[i] && reached(i))
        closing |= row_entries(load_row[i]);
    return closing;
  endfunction

  function automatic bit head_ready();
    if (queued == 0 || !reached(0))
      return 1'b0;
    if (load_closed[0])
      return load_waits[0] == '0;
    return row_entries(load_row[0]) == '0;
  endfunction

  function automatic bit head_hazard();
    return queued != 0 && last_evict && last_evict_row == load_row[0];
  endfunction

  function automatic bit expected_request();
    return head_ready() && !head_hazard();
  endfunction

  function automatic logic [MQ_DEPTH-1:0] expected_young();
    logic [MQ_DEPTH-1:0] held = '0;
    for (int i = 0; i < queued; i++)
      if (load_closed[i])
        held |= row_entries(load_row[i]) & ~load_waits[i];
    return held;
  endfunction

  // COVERAGE COUNTS
  int closed_late [8][2];    // entries closed that entered while the load waited, by load row bit
  int passed_late [8][2];    // entries one row bit away from such a load, left open
  int held_cycles [8][2];    // cycles of a held entry, by load row bit
  int held_at_close = 0;     // entries held that entered at the closing edge
  int held_after = 0;        // entries held that entered after it
  int closes = 0;
  int closes_behind = 0;     // closes by a load behind the head
  int closes_at_push = 0;    // entries closed that entered at the push edge
  int waited_frees = 0;
  int wrapped_loads = 0;
  int full_cycles = 0;
  int shared_rows = 0;       // cycles with two closed loads of one row
  int hazard_cycles = 0;
  int loads_pushed = 0;
  int loads_read = 0;
  int writes = 0;

  function automatic void count_close(int index);
    logic [7:0] row = load_row[index];
    closes++;
    if (index > 0)
      closes_behind++;
    for (int j = 0; j < MQ_DEPTH; j++) begin
      if (!valid_entries[j] || entry_born[j] < load_pushed[index])
        continue;
      if (entry_born[j] == load_pushed[index] && entry_row[j] == row)
        closes_at_push++;
      if (entry_born[j] == load_pushed[index])
        continue;
      for (int b = 0; b < 8; b++) begin
        if (entry_row[j] == row)
          closed_late[b][row[b]]++;
        if ((entry_row[j] ^ row) == 8'(1 << b))
          passed_late[b][row[b]]++;
      end
    end
  endfunction

  function automatic void count_cycle();
    if (queued == LOADS)
      full_cycles++;
    if (head_ready() && head_hazard())
      hazard_cycles++;
    for (int i = 0; i < queued; i++) begin
      logic [MQ_DEPTH-1:0] held = load_closed[i] ? row_entries(load_row[i]) & ~load_waits[i] : '0;
      for (int k = i + 1; k < queued; k++)
        if (load_closed[i] && load_closed[k] && load_row[k] == load_row[i])
          shared_rows++;
      for (int j = 0; j < MQ_DEPTH; j++) begin
        if (!held[j])
          continue;
        for (int b = 0; b < 8; b++)
          held_cycles[b][load_row[i][b]]++;
      end
    end
  endfunction

  function automatic void count_held(logic [MQ_DEPTH-1:0] allocated);
    for (int i = 0; i < queued; i++)
      if (load_closed[i])
        for (int j = 0; j < MQ_DEPTH; j++)
          if (allocated[j] && alloc_row == load_row[i]) begin
            if (cycle == load_shut_at[i])
              held_at_close++;
            else
              held_after++;
          end
  endfunction

  // REFERENCE UPDATE
  // Runs at the rising edge on the inputs of the cycle that ends there.
  function automatic void reference_edge();
    young_expected = expected_young();
    young_care = valid_entries & ~entry_free;

    // Closes of this edge
    for (int i = 0; i < queued; i++)
      if (!load_closed[i] && reached(i)) begin
        count_close(i);
        load_closed[i] = 1'b1;
        load_shut_at[i] = cycle;
        load_waits[i] = row_entries(load_row[i]);
      end
    for (int i = 0; i < queued; i++) begin
      if (|(load_waits[i] & entry_free))
        waited_frees++;
      load_waits[i] &= ~entry_free;
    end

    // Load read and push
    if (issue_load) begin
      for (int i = 0; i + 1 < queued; i++) begin
        load_row[i] = load_row[i+1];
        load_tag[i] = load_tag[i+1];
        load_target[i] = load_target[i+1];
        load_closed[i] = load_closed[i+1];
        load_pushed[i] = load_pushed[i+1];
        load_shut_at[i] = load_shut_at[i+1];
        load_waits[i] = load_waits[i+1];
      end
      queued--;
      loads_read++;
    end
    if (ld_valid) begin
      load_row[queued] = ld_row;
      load_tag[queued] = ld_tag;
      load_target[queued] = push_target;
      load_closed[queued] = 1'b0;
      load_pushed[queued] = cycle;
      load_shut_at[queued] = 0;
      load_waits[queued] = '0;
      if (push_target > received && push_target % 16 < received % 16)
        wrapped_loads++;
      queued++;
      loads_pushed++;
    end
    count_held(entry_alloc);

    // Merge queue entries
    for (int j = 0; j < MQ_DEPTH; j++)
      if (entry_alloc[j]) begin
        entry_row[j] = alloc_row;
        entry_born[j] = cycle;
      end
    valid_entries = (valid_entries | entry_alloc) & ~entry_free;
    received += int'(enter);
    writes += int'(enter);
    last_evict = issue_ev;
    last_evict_row = ev_row;
  endfunction

  // DIRECTED EXPECTATIONS
  // Set by a directed case for the next cycle alone, on top of the model.
  bit                  want_close_on = 1'b0;
  logic [MQ_DEPTH-1:0] want_close;
  bit                  want_young_on = 1'b0;
  logic [MQ_DEPTH-1:0] want_young;
  bit                  want_request_on = 1'b0;
  bit                  want_request;

  function automatic void expect_close(logic [MQ_DEPTH-1:0] mask);
    want_close_on = 1'b1;
    want_close = mask;
  endfunction

  function automatic void expect_young(logic [MQ_DEPTH-1:0] mask);
    want_young_on = 1'b1;
    want_young = mask;
  endfunction

  function automatic void expect_request(bit value);
    want_request_on = 1'b1;
    want_request = value;
  endfunction

  // OUTPUT CHECKS
  // The close of an entry that is released in the same cycle has no effect,
  // so those bits are left out. The young block is registered, so it is only
  // judged for entries that were queued in the last cycle as well.
  function automatic void check_outputs();
    logic [MQ_DEPTH-1:0] close_care = ~entry_free;
    logic [MQ_DEPTH-1:0] close_model = expected_close();
    bit                  request_model = expected_request();

    if ($isunknown({close_set, young_block & young_care, ld_req, empty}))
      fail($sformatf("unknown output: close_set %b young_block %b ld_req %b empty %b",
                     close_set, young_block, ld_req, empty));
    if ((close_set & close_care) !== (close_model & close_care))
      fail($sformatf("close_set %b, expected %b", close_set, close_model));
    if ((young_block & young_care) !== (young_expected & young_care))
      fail($sformatf("young_block %b, expected %b on %b", young_block, young_expected, young_care));
    if (ld_req !== request_model)
      fail($sformatf("ld_req %b, expected %b", ld_req, request_model));
    if (empty !== (queued == 0))
      fail($sformatf("empty %b with %0d loads queued", empty, queued));
    if (queued != 0 && (head_row !== load_row[0] || head_tag !== load_tag[0]))
      fail($sformatf("head row %h tag %h, expected row %h tag %h", head_row, head_tag, load_row[0], load_tag[0]));

    if (want_close_on && (close_set & close_care) !== (want_close & close_care))
      fail($sformatf("directed: close_set %b, expected %b", close_set, want_close));
    if (want_young_on && (young_block & young_care) !== (want_young & young_care))
      fail($sformatf("directed: young_block %b, expected %b on %b", young_block, want_young, young_care));
    if (want_request_on && ld_req !== want_request)
      fail($sformatf("directed: ld_req %b, expected %b", ld_req, want_request));
    want_close_on = 1'b0;
    want_young_on = 1'b0;
    want_request_on = 1'b0;
  endfunction

  // Stimulus that breaks the port protocol is a fault of the bench.
  function automatic void check_stimulus();
    if (issue_load && (!expected_request() || issue_ev))
      fail("bench: load read without a request or beside an eviction read");
    if (ld_valid && queued - int'(issue_load) >= LOADS)
      fail("bench: push into a full load queue");
    if (ld_valid && (push_target < received + int'(enter) || push_target > received + CREDITS))
      fail($sformatf("bench: load count %0d with %0d received", push_target, received));
    if (|(entry_alloc & valid_entries) || |(entry_free & ~valid_entries) || $countones(entry_alloc) > 1)
      fail("bench: allocation of a queued entry or release of a free one");
  endfunction

  // CYCLE
  // Inputs change after the falling edge and are checked a quarter period
  // before the rising edge. Unused fields carry random values.
  bit checking = 1'b0;

  task automatic begin_cycle();
    ld_valid = 1'b0;
    ld_row = 8'($urandom);
    ld_tag = 4'($urandom);
    ld_count = 4'($urandom);
    push_target = 0;
    entry_free = '0;
    entry_alloc = '0;
    alloc_row = 8'($urandom);
    enter = 1'b0;
    issue_ev = 1'b0;
    ev_row = 8'($urandom);
    issue_load = 1'b0;
    recv_count = 4'(received);
    entry_valid = valid_entries;
    for (int j = 0; j < MQ_DEPTH; j++)
      entry_rows[8*j +: 8] = valid_entries[j] ? entry_row[j] : 8'($urandom);
  endtask

  task automatic step();
    if (ld_valid)
      ld_count = 4'(push_target);
    #(QUARTER);
    if (checking) begin
      check_stimulus();
      check_outputs();
      count_cycle();
    end
    #(QUARTER);
    clk = 1'b1;
    if (checking)
      reference_edge();
    cycle++;
    #(2 * QUARTER);
    clk = 1'b0;
    begin_cycle();
  endtask

  // ACTIONS
  // Each sets the inputs of the current cycle.
  function automatic void push(logic [7:0] row, logic [3:0] tag, int target);
    ld_valid = 1'b1;
    ld_row = row;
    ld_tag = tag;
    push_target = target;
  endfunction

  function automatic void allocate(int index, logic [7:0] row);
    entry_alloc = MQ_DEPTH'(1) << index;
    alloc_row = row;
    enter = 1'b1;
  endfunction

  function automatic void fold();
    enter = 1'b1;
  endfunction

  function automatic void free_entry(int index);
    entry_free[index] = 1'b1;
  endfunction

  function automatic void evict(logic [7:0] row);
    issue_ev = 1'b1;
    ev_row = row;
  endfunction

  function automatic void read();
    issue_load = 1'b1;
  endfunction

  task automatic idle(int count);
    repeat (count)
      step();
  endtask

  task automatic read_when_ready();
    int waited = 0;
    while (!expected_request() && waited < 20) begin
      step();
      waited++;
    end
    if (!expected_request())
      fail("bench: head load never became ready");
    else begin
      read();
      step();
    end
  endtask

  // Sector writes to a spare entry, to move the received count.
  task automatic advance(int count);
    repeat (count) begin
      allocate(MQ_DEPTH - 1, 8'($urandom));
      step();
      free_entry(MQ_DEPTH - 1);
      step();
    end
  endtask

  // DIRECTED CASES
  // One load of a row, with an older entry of the row and of a row one bit
  // away, its own writes while it waits, a write at its closing edge and a
  // reallocated entry after it.
  task automatic lone_load(logic [7:0] row, int bit_index, int ahead);
    logic [7:0] near = row ^ 8'(1 << bit_index);

    allocate(0, row);
    step();
    allocate(1, near);
    step();
    idle($urandom_range(0, 2));
    push(row, 4'($urandom), received + ahead);
    step();

    // Own writes, neighbour row first
    for (int write = 1; write <= ahead; write++) begin
      repeat ($urandom_range(0, 2)) begin
        expect_close('0);
        expect_request(1'b0);
        step();
      end
      if (write == ahead)
        allocate(2, row);
      else if (write == 1)
        allocate(3, near);
      else
        fold();
      expect_close('0);
      step();
    end

    // Closing cycle
    expect_close(5'b00101);
    expect_request(1'b0);
    allocate(4, row);
    step();
    expect_young('0);
    free_entry(1);
    step();
    expect_young(5'b10000);
    expect_request(1'b0);
    allocate(1, row);
    step();
    expect_young(5'b10000);
    free_entry(0);
    step();
    expect_young(5'b10010);
    expect_request(1'b0);
    step();
    free_entry(2);
    step();

    // Eviction reads of another row and then of its own
    expect_request(1'b1);
    expect_young(5'b10010);
    evict(near);
    step();
    expect_request(1'b1);
    evict(row);
    step();
    expect_request(1'b0);
    step();
    expect_request(1'b1);
    step();
    expect_request(1'b1);
    read();
    step();
    step();
    expect_young('0);
    free_entry(4);
    step();
    free_entry(1);
    if (ahead > 1)
      free_entry(3);
    step();
  endtask

  // Two loads of one row. The second closes behind the first and takes the
  // entry that entered after the first close.
  task automatic shared_row(logic [7:0] row);
    allocate(0, row);
    step();
    push(row, 4'($urandom), received + 1);
    step();
    idle($urandom_range(0, 2));
    allocate(1, row);
    step();

    // First close, second load pushed at its edge
    expect_close(5'b00011);
    push(row, 4'($urandom), received + 2);
    step();
    allocate(2, row);
    step();
    idle($urandom_range(0, 2));
    fold();
    step();

    // Second close, behind the head, and a write at its edge
    expect_close(5'b00111);
    expect_request(1'b0);
    allocate(3, row);
    step();
    idle(2);
    expect_young(5'b01100);
    expect_request(1'b0);
    free_entry(0);
    step();
    expect_young(5'b01100);
    expect_request(1'b0);
    free_entry(1);
    step();
    expect_request(1'b1);
    read();
    step();
    step();
    expect_young(5'b01000);
    expect_request(1'b0);
    free_entry(2);
    step();
    expect_request(1'b1);
    read();
    step();
    step();
    expect_young('0);
    free_entry(3);
    step();
  endtask

  // A load whose last write enters at its push edge, so it closes at its
  // first edge in the queue, and one pushed beside an eviction read of its row.
  task automatic early_close(logic [7:0] row);
    allocate(1, row);
    step();
    allocate(0, row);
    push(row, 4'($urandom), received + 1);
    step();
    expect_close(5'b00011);
    expect_request(1'b0);
    allocate(2, row);
    step();
    free_entry(0);
    step();
    free_entry(1);
    step();
    expect_request(1'b1);
    read();
    step();
    step();
    free_entry(2);
    step();

    evict(row);
    push(row, 4'($urandom), received);
    step();
    expect_request(1'b0);
    step();
    expect_request(1'b1);
    read();
    step();
  endtask

  // Four loads with their counts 1 to 4 writes ahead, around a wrap of the
  // count, each closing while the head still waits.
  task automatic full_queue(logic [7:0] row, int bit_index);
    logic [7:0] near = row ^ 8'(1 << bit_index);
    logic [7:0] rows [LOADS];

    rows[0] = row;
    rows[1] = near;
    rows[2] = row;
    rows[3] = ~row;
    for (int i = 0; i < LOADS; i++) begin
      push(rows[i], 4'(i), received + i + 1);
      step();
    end
    for (int i = 0; i < LOADS; i++) begin
      allocate(i, rows[i]);
      step();
    end
    allocate(4, near);
    step();
    idle(2);
    expect_young(5'b10100);

    for (int i = 0; i < LOADS; i++) begin
      free_entry(i);
      step();
      read_when_ready();
    end
    step();
    free_entry(4);
    step();
  endtask

  // RANDOM TRAFFIC
  // A hub that sends sector writes within the bank's credits, an input buffer
  // that folds or allocates them, and a port that takes one read a cycle with
  // the write of an RMW or eviction two cycles after its read.
  logic [7:0]          pool     [4];
  logic [7:0]          pending  [CREDITS];   // rows of sent writes, oldest first
  int                  pending_count = 0;
  int                  sent = 0;
  logic [MQ_DEPTH-1:0] started = '0;
  logic [MQ_DEPTH-1:0] shut = '0;            // closed, so no longer folded into
  int                  done_cycle [MQ_DEPTH];
  int                  serial     [MQ_DEPTH];
  int                  next_serial = 0;
  bit                  write_slot [4];

  int send_percent;
  int enter_percent;
  int load_percent;
  int read_percent;
  int rmw_percent;
  int evict_percent;

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic void new_pool();
    logic [7:0] base = 8'($urandom);
    pool[0] = base;
    pool[1] = base ^ 8'(1 << $urandom_range(0, 7));
    pool[2] = base ^ 8'(1 << $urandom_range(0, 7));
    pool[3] = 8'($urandom);
  endfunction

  function automatic logic [7:0] pick_row();
    return chance(85) ? pool[$urandom_range(0, 3)] : 8'($urandom);
  endfunction

  function automatic void new_phase();
    int levels [3] = '{25, 60, 95};
    send_percent = levels[$urandom_range(0, 2)];
    enter_percent = levels[$urandom_range(0, 2)];
    load_percent = levels[$urandom_range(0, 2)] / 3;
    read_percent = levels[$urandom_range(0, 2)];
    rmw_percent = levels[$urandom_range(0, 2)];
    evict_percent = $urandom_range(0, 30);
  endfunction

  // Oldest entry that may start its RMW, or -1.
  function automatic int pick_rmw();
    int chosen = -1;
    for (int j = 0; j < MQ_DEPTH; j++) begin
      bit ready = valid_entries[j] && !started[j] && entry_born[j] != cycle - 1 && !young_expected[j];
      for (int k = 0; k < MQ_DEPTH; k++)
        if (valid_entries[k] && serial[k] < serial[j] && entry_row[k] == entry_row[j])
          ready = 1'b0;
      if (ready && (chosen < 0 || serial[j] < serial[chosen]))
        chosen = j;
    end
    return chosen;
  endfunction

  task automatic random_cycle();
    bit                  busy = write_slot[cycle % 4];
    logic [MQ_DEPTH-1:0] closing = expected_close();
    bit                  room = pending_count < CREDITS;
    int                  rmw;

    write_slot[cycle % 4] = 1'b0;
    for (int j = 0; j < MQ_DEPTH; j++)
      if (started[j] && done_cycle[j] == cycle)
        free_entry(j);

    // Port
    rmw = pick_rmw();
    if (!busy) begin
      if (expected_request() && chance(read_percent)) begin
        read();
      end else if (rmw >= 0 && chance(rmw_percent)) begin
        started[rmw] = 1'b1;
        done_cycle[rmw] = cycle + 2;
        write_slot[(cycle + 2) % 4] = 1'b1;
      end else if (chance(evict_percent)) begin
        evict(pick_row());
        write_slot[(cycle + 2) % 4] = 1'b1;
      end
    end

    // Input buffer head folds or allocates
    if (pending_count > 0 && chance(enter_percent)) begin
      int fold_index = -1;
      int free_index = -1;
      for (int j = MQ_DEPTH - 1; j >= 0; j--) begin
        if (valid_entries[j] && !started[j] && !shut[j] && !closing[j] && !entry_free[j] && entry_row[j] == pending[0])
          fold_index = j;
        if (!valid_entries[j])
          free_index = j;
      end
      if (fold_index >= 0)
        fold();
      else if (free_index >= 0) begin
        allocate(free_index, pending[0]);
        serial[free_index] = next_serial++;
        started[free_index] = 1'b0;
      end
      if (enter) begin
        for (int k = 0; k + 1 < CREDITS; k++)
          pending[k] = pending[k+1];
        pending_count--;
      end
    end

    // Hub, with credits that return a cycle after the write enters
    if (room && chance(send_percent)) begin
      pending[pending_count] = pick_row();
      pending_count++;
      sent++;
    end
    if (queued - int'(issue_load) < LOADS && chance(load_percent))
      push(pick_row(), 4'($urandom), sent);

    shut = (shut | closing) & ~entry_free;
    started &= ~entry_free;
    step();
  endtask

  task automatic random_traffic(int cycles);
    sent = received;
    pending_count = 0;
    started = '0;
    shut = '0;
    for (int j = 0; j < MQ_DEPTH; j++)
      serial[j] = next_serial++;
    for (int k = 0; k < 4; k++)
      write_slot[k] = 1'b0;
    for (int count = 0; count < cycles; count++) begin
      if (count % PHASE_CYCLES == 0)
        new_phase();
      if (count % POOL_CYCLES == 0)
        new_pool();
      random_cycle();
    end

    // Drain until every load is answered
    send_percent = 0;
    load_percent = 0;
    enter_percent = 100;
    read_percent = 100;
    rmw_percent = 100;
    evict_percent = 0;
    for (int count = 0; count < DRAIN_LIMIT && (queued != 0 || valid_entries != '0 || pending_count != 0); count++)
      random_cycle();
    if (queued != 0 || valid_entries != '0 || pending_count != 0)
      fail($sformatf("not drained after %0d cycles: %0d loads, entries %b", DRAIN_LIMIT, queued, valid_entries));
  endtask

  // SEQUENCE
  logic [7:0] rows [$];

  function automatic string bit_counts(int counts [8][2]);
    string line = "";
    for (int b = 7; b >= 0; b--)
      line = {line, $sformatf(" %0d/%0d", counts[b][0], counts[b][1])};
    return line;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 10);
    begin_cycle();
    idle(3);
    rst_n = 1'b1;
    idle(1);
    checking = 1'b1;

    // Rows over every bit at both values
    rows.push_back(8'h00);
    rows.push_back(8'hff);
    for (int b = 0; b < 8; b++) begin
      rows.push_back(8'(1 << b));
      rows.push_back(~8'(1 << b));
    end
    repeat (6)
      rows.push_back(8'($urandom));

    foreach (rows[r])
      for (int b = 0; b < 8; b++)
        lone_load(rows[r], b, 1 + (r + b) % CREDITS);
    foreach (rows[r]) begin
      shared_row(rows[r]);
      early_close(rows[r]);
    end
    for (int offset = 0; offset < 16; offset++) begin
      advance((offset - received % 16 + 16) % 16);
      full_queue(rows[offset % rows.size()], offset % 8);
    end
    if (queued != 0 || valid_entries != '0)
      fail("directed cases left loads or entries behind");

    random_traffic(RANDOM_CYCLES);

    $display("%0d cycles, %0d loads pushed, %0d read, %0d sector writes, %0d closes (%0d behind the head)",
             cycle, loads_pushed, loads_read, writes, closes, closes_behind);
    $display("closes of entries that entered while the load waited, row bit 7 to 0 at 0/1:%s", bit_counts(closed_late));
    $display("entries one row bit away left open, row bit 7 to 0 at 0/1:%s", bit_counts(passed_late));
    $display("held entry cycles, row bit 7 to 0 at 0/1:%s", bit_counts(held_cycles));
    $display("held entries: %0d from the closing edge, %0d later; %0d closed at the push edge", held_at_close,
             held_after, closes_at_push);
    $display("%0d releases of closed entries, %0d loads across a count wrap, %0d full queue cycles", waited_frees,
             wrapped_loads, full_cycles);
    $display("%0d cycles with two closed loads of one row, %0d cycles of eviction hazard", shared_rows, hazard_cycles);

    for (int b = 0; b < 8; b++)
      for (int v = 0; v < 2; v++)
        if (closed_late[b][v] < 20 || passed_late[b][v] < 20 || held_cycles[b][v] < 20)
          fail($sformatf("too few cases of row bit %0d at %0d", b, v));
    if (held_at_close < 50 || held_after < 50 || closes_at_push < 20 || closes_behind < 50 || waited_frees < 50
        || wrapped_loads < 50 || full_cycles < 50 || shared_rows < 50 || hazard_cycles < 20)
      fail("too few cycles of a kind");

    if (errors != 0) begin
      $error("%0d errors", errors);
      $display("LDQ ORDER FAIL");
    end else begin
      $display("LDQ ORDER PASS");
    end
    $finish;
  end

endmodule
