// Unit run of the hub ingress against a model of the load and store ordering rules.
module smu_ingress_order_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CREDITS = 4;               // bank input credits
  localparam int RESPONSES = 4;             // response queue entries per bank
  localparam realtime QUARTER = 0.25ns;
  localparam int REPORTED = 20;
  localparam int STOP_ERRORS = 200;
  localparam int ENTRIES = 2;               // hub skid buffer entries for stores and for loads
  localparam int RANDOM_CYCLES = 800000;
  localparam int PHASE_CYCLES = 1000;
  localparam int POOL_CYCLES = 128;
  localparam int DRAIN_LIMIT = 3000;
  localparam int AGE_LIMIT = 2000;
  localparam int WALK_MIN = 6;
  localparam int WALK_MAX = 40;
  localparam int READ_DELAY = 3;            // fewest cycles from ld_valid to rd_valid
  localparam int ZERO_DELAY = 4;            // issue_zero to its response slot

  localparam logic [1:0] ACTIVE = 2'd0;
  localparam logic [1:0] DRAINING = 2'd1;
  localparam logic [1:0] OFF = 2'd2;
  localparam logic [1:0] WALKING = 2'd3;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            lsu_st_valid;
  wire             lsu_st_ready;
  logic [255:0]    lsu_st_data;
  logic [31:0]     lsu_st_be;
  logic [15:0]     lsu_st_bank;
  logic [63:0]     lsu_st_row;
  logic [23:0]     lsu_st_word;
  logic            lsu_ld_valid;
  wire             lsu_ld_ready;
  logic [1:0]      lsu_ld_bank;
  logic [7:0]      lsu_ld_row;
  logic [3:0]      lsu_ld_tag;
  wire  [255:0]    head_data;
  wire  [31:0]     head_be;
  wire  [15:0]     head_bank;
  wire  [63:0]     head_row;
  wire  [23:0]     head_word;
  wire  [7:0]      lane_left;
  logic [3:0][7:0] hit;
  logic [3:0][7:0] sel;
  wire  [3:0]      send;
  logic [3:0]      dec_valid;
  logic [3:0]      st_valid;
  logic [3:0]      st_credit;
  logic [3:0]      rd_valid;
  logic [3:0]      eviction_busy;
  logic            l2_busy;
  logic [3:0]      sts_idle;
  logic [3:0]      sts_walking;
  wire  [3:0]      ld_valid;
  wire  [7:0]      ld_row;
  wire  [3:0]      ld_tag;
  wire  [3:0][3:0] ld_count;
  wire             issue_valid;
  wire  [1:0]      issue_bank;
  wire             issue_zero;
  logic [3:0]      resp_release;
  logic [3:0]      release_due;
  logic            late_stall;
  logic [3:0]      bank_disable = '0;
  logic            flush_start;
  wire             flush_busy;
  wire             init_busy;
  wire  [3:0][1:0] bank_state;
  wire  [3:0]      dropped;
  wire  [3:0]      cfg_flush;
  wire  [3:0]      cfg_clk_en;
  wire  [3:0]      bank_reset;

  smu_ingress dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (rst_n),
    .scan_en       (1'b0),
    .lsu_st_valid  (lsu_st_valid),
    .lsu_st_ready  (lsu_st_ready),
    .lsu_st_data   (lsu_st_data),
    .lsu_st_be     (lsu_st_be),
    .lsu_st_bank   (lsu_st_bank),
    .lsu_st_row    (lsu_st_row),
    .lsu_st_word   (lsu_st_word),
    .lsu_ld_valid  (lsu_ld_valid),
    .lsu_ld_ready  (lsu_ld_ready),
    .lsu_ld_bank   (lsu_ld_bank),
    .lsu_ld_row    (lsu_ld_row),
    .lsu_ld_tag    (lsu_ld_tag),
    .head_data     (head_data),
    .head_be       (head_be),
    .head_bank     (head_bank),
    .head_row      (head_row),
    .head_word     (head_word),
    .lane_left     (lane_left),
    .hit           (hit),
    .sel           (sel),
    .send          (send),
    .dec_valid     (dec_valid),
    .st_valid      (st_valid),
    .st_credit     (st_credit),
    .rd_valid      (rd_valid),
    .eviction_busy (eviction_busy),
    .l2_busy       (l2_busy),
    .sts_idle      (sts_idle),
    .sts_walking   (sts_walking),
    .ld_valid      (ld_valid),
    .ld_row        (ld_row),
    .ld_tag        (ld_tag),
    .ld_count      (ld_count),
    .issue_valid   (issue_valid),
    .issue_bank    (issue_bank),
    .issue_zero    (issue_zero),
    .resp_release  (resp_release),
    .release_due   (release_due),
    .late_stall    (late_stall),
    .bank_disable  (bank_disable),
    .flush_start   (flush_start),
    .flush_busy    (flush_busy),
    .init_busy     (init_busy),
    .bank_state    (bank_state),
    .dropped       (dropped),
    .cfg_flush     (cfg_flush),
    .cfg_clk_en    (cfg_clk_en),
    .bank_reset    (bank_reset)
  );

  // CROSSBAR DECODE
  // Lanes left for each bank, and among them those on the row of the lowest one.
  logic [3:0][7:0] leader_row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      leader_row[b] = '0;
      for (int i = 7; i >= 0; i--) begin
        hit[b][i] = lane_left[i] && head_bank[2*i +: 2] == 2'(b);
        if (hit[b][i])
          leader_row[b] = head_row[8*i +: 8];
      end
      for (int i = 0; i < 8; i++)
        sel[b][i] = hit[b][i] && head_row[8*i +: 8] == leader_row[b];
    end
  end

  // ERRORS
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED)
      $error("%t cycle %0d: %s", $realtime, cycle, message);

    // A model that has lost track of the unit only repeats the first faults.
    if (errors == STOP_ERRORS) begin
      $error("stopped after %0d errors", errors);
      report();
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // REFERENCE MODEL
  typedef struct {
    int           serial;
    logic [255:0] data;
    logic [31:0]  be;
    logic [15:0]  bank;
    logic [63:0]  row;
    logic [23:0]  word;
    logic [7:0]   left;       // lanes not yet sent or dropped
  } store_t;

  typedef struct {
    logic [1:0] bank;
    logic [7:0] row;
    logic [3:0] tag;
    int         stores_before;  // stores of a lower serial are older
    int         count;          // groups that older stores sent to its bank
    int         accepted;
  } load_t;

  store_t stores [$];           // accepted, oldest first, until every lane has left
  load_t  loads [$];            // accepted and not yet issued
  int     next_store = 0;
  int     head_since = 0;       // cycle of the last lane that left the hub

  int credits     [4];
  int outstanding [4];          // issued loads whose response is not yet released
  int sent        [4];          // groups sent since the bank last left off

  function automatic logic [7:0] active_lanes(logic [31:0] be);
    logic [7:0] lanes;
    for (int i = 0; i < 8; i++)
      lanes[i] = |be[4*i +: 4];
    return lanes;
  endfunction

  function automatic logic [7:0] lanes_for(store_t item, int b);
    logic [7:0] lanes = '0;
    for (int i = 0; i < 8; i++)
      lanes[i] = item.left[i] && item.bank[2*i +: 2] == 2'(b);
    return lanes;
  endfunction

  // BANK MODEL
  // Groups go from send to the decode register, the crossbar register and the
  // bank's input buffer, and return their credit a cycle after they enter the
  // merge queue. A load is read once every group older than it has entered.
  logic [3:0] dec_next = '0;
  logic [3:0] st_next = '0;
  logic [3:0] credit_next = '0;
  logic [3:0] read_next = '0;
  logic [3:0] idle_next = '0;
  logic       l2_next = 1'b0;
  int         buffered    [4];
  int         entered     [4];  // groups taken into the merge queue since the bank's reset
  int         dirty       [4];
  int         evicting    [4];  // cycles left of an eviction
  int         walk_left   [4];
  bit         walking     [4];
  int         bank_target [4][$];
  int         bank_ready  [4][$];
  int         answers     [4][$]; // first cycle at which each response may leave

  int enter_percent [4];
  int read_percent;
  int release_percent;
  int evict_percent;
  int late_percent;

  function automatic void bank_edge(int b);
    credit_next[b] = 1'b0;
    read_next[b] = 1'b0;
    if (!rst_n || bank_reset[b] === 1'b1) begin
      if (rst_n && (buffered[b] != 0 || bank_target[b].size() != 0))
        fail($sformatf("bench: reset of bank %0d with work left", b));
      buffered[b] = 0;
      entered[b] = 0;
      dirty[b] = 0;
      evicting[b] = 0;
      bank_target[b].delete();
      bank_ready[b].delete();
      walking[b] = 1'b1;
      walk_left[b] = $urandom_range(WALK_MIN, WALK_MAX);
      idle_next[b] = 1'b0;
      return;
    end
    if (bank_state[b] == OFF)
      return;

    // Merge queue entry, then the arrival of this edge
    if (buffered[b] != 0 && chance(enter_percent[b])) begin
      buffered[b]--;
      entered[b]++;
      dirty[b]++;
      credit_next[b] = 1'b1;
    end
    buffered[b] += int'(st_valid[b]);

    // Load read
    if (bank_target[b].size() != 0 && bank_ready[b][0] <= cycle + 1 && entered[b] >= bank_target[b][0]
        && !walking[b] && chance(read_percent)) begin
      read_next[b] = 1'b1;
      void'(bank_target[b].pop_front());
      void'(bank_ready[b].pop_front());
      answers[b].push_back(cycle + 2);
    end

    // Eviction and walk
    if (evicting[b] != 0)
      evicting[b]--;
    else if (dirty[b] != 0 && (cfg_flush[b] || chance(evict_percent))) begin
      dirty[b]--;
      evicting[b] = 3;
    end
    if (walking[b]) begin
      if (walk_left[b] == 0)
        walking[b] = 1'b0;
      else
        walk_left[b]--;
    end

    idle_next[b] = !st_valid[b] && buffered[b] == 0 && dirty[b] == 0 && evicting[b] == 0 && !walking[b];
  endfunction

  // Work that keeps a bank from going off, loads included.
  function automatic bit bank_busy(int b, bit with_loads);
    return buffered[b] != 0 || dec_valid[b] || st_valid[b] || dirty[b] != 0 || evicting[b] != 0
        || credits[b] != CREDITS || (with_loads && (bank_target[b].size() != 0 || rd_valid[b]));
  endfunction

  // RESPONSE SCHEDULE
  // A response is granted two cycles after it is planned, and release_due names
  // the bank of that grant in the cycle between.
  logic [3:0] grant_now = '0;
  logic [3:0] grant_next = '0;

  function automatic void plan_grant();
    int start = $urandom_range(0, 3);
    grant_now = grant_next;
    grant_next = '0;
    if (!chance(release_percent))
      return;
    for (int k = 0; k < 4; k++) begin
      int b = (start + k) % 4;
      if (answers[b].size() != 0 && answers[b][0] <= cycle + 2) begin
        void'(answers[b].pop_front());
        grant_next[b] = 1'b1;
        break;
      end
    end
  endfunction

  // COVERAGE COUNTS
  int stores_accepted = 0;
  int loads_accepted = 0;
  int loads_checked = 0;
  int zero_answers = 0;
  int wrapped_counts = 0;
  int groups = 0;
  int replays = 0;
  int lanes_sent = 0;
  int lanes_dropped = 0;
  int held_head = 0;            // load cycles behind an older head store of its bank
  int held_spare = 0;           // behind an older skid buffer store alone
  int held_spare_single = 0;    // the same, with every lane of that store for the load's bank
  int held_young = 0;           // younger head store cycles with lanes for a waiting load's bank
  int same_edge = 0;
  int full_credit_loads = 0;    // loads issued with four responses owed before the edge
  int drains = 0;
  int walks = 0;
  int flushes = 0;

  function automatic void report();
    $display("%0d cycles, %0d stores accepted, %0d lanes sent in %0d groups (%0d replays), %0d lanes dropped",
             cycle, stores_accepted, lanes_sent, groups, replays, lanes_dropped);
    $display("%0d loads accepted, %0d loads checked at issue, %0d zero answers, %0d counts past a wrap, %0d with four responses owed",
             loads_accepted, loads_checked, zero_answers, wrapped_counts, full_credit_loads);
    $display("held load cycles: %0d behind the head store, %0d behind the skid buffer alone, %0d of them behind a single-bank store",
             held_head, held_spare, held_spare_single);
    $display("held younger store cycles: %0d; %0d stores and loads of one bank at the same edge", held_young,
             same_edge);
    $display("%0d drains, %0d walks, %0d flushes", drains, walks, flushes);
    if (errors != 0) begin
      $error("%0d errors", errors);
      $display("INGRESS ORDER FAIL");
    end else begin
      $display("INGRESS ORDER PASS");
    end
    $finish;
  endfunction

  // OUTPUT CHECKS
  int         issue_index;
  bit         issue_real;
  logic [7:0] lanes_done;

  function automatic void check_head();
    if (stores.size() == 0) begin
      if (lane_left !== '0)
        fail($sformatf("lane_left %b with no store held", lane_left));
      return;
    end
    if (lane_left !== stores[0].left)
      fail($sformatf("lane_left %b, expected %b of store %0d", lane_left, stores[0].left, stores[0].serial));
    for (int i = 0; i < 8; i++)
      if (stores[0].left[i] && (head_bank[2*i +: 2] !== stores[0].bank[2*i +: 2]
          || head_row[8*i +: 8] !== stores[0].row[8*i +: 8] || head_word[3*i +: 3] !== stores[0].word[3*i +: 3]
          || head_be[4*i +: 4] !== stores[0].be[4*i +: 4] || head_data[32*i +: 32] !== stores[0].data[32*i +: 32]))
        fail($sformatf("lane %0d of store %0d: head bank %0d row %h, expected bank %0d row %h", i,
                       stores[0].serial, head_bank[2*i +: 2], head_row[8*i +: 8], stores[0].bank[2*i +: 2],
                       stores[0].row[8*i +: 8]));
  endfunction

  function automatic void check_issue();
    int    b = issue_bank;
    load_t item;

    issue_index = -1;
    issue_real = |ld_valid;
    if (!$onehot0(ld_valid) || (issue_real && issue_zero) || issue_valid !== (issue_real || issue_zero)) begin
      fail($sformatf("ld_valid %b, issue_zero %b, issue_valid %b", ld_valid, issue_zero, issue_valid));
      return;
    end
    if (!issue_valid)
      return;
    if (issue_real && !ld_valid[b])
      fail($sformatf("ld_valid %b with issue_bank %0d", ld_valid, b));
    for (int k = 0; k < loads.size(); k++)
      if (loads[k].bank == 2'(b)) begin
        issue_index = k;
        break;
      end
    if (issue_index < 0) begin
      fail($sformatf("load issued to bank %0d with none of it waiting", b));
      return;
    end

    item = loads[issue_index];
    if (ld_row !== item.row || ld_tag !== item.tag)
      fail($sformatf("bank %0d load row %h tag %h, expected row %h tag %h", b, ld_row, ld_tag, item.row, item.tag));
    if (!issue_real) begin
      zero_answers++;
      if (bank_state[b] != DRAINING && bank_state[b] != OFF)
        fail($sformatf("zero answer for bank %0d in state %0d", b, bank_state[b]));
      if (outstanding[b] != 0)
        fail($sformatf("zero answer for bank %0d with %0d earlier responses owed", b, outstanding[b]));
      return;
    end

    loads_checked++;
    if (item.count >= 16)
      wrapped_counts++;
    if (outstanding[b] == RESPONSES)
      full_credit_loads++;
    if (bank_state[b] != ACTIVE)
      fail($sformatf("load issued to bank %0d in state %0d", b, bank_state[b]));
    if (ld_count[b] !== 4'(item.count))
      fail($sformatf("bank %0d load row %h count %0d, expected %0d", b, item.row, ld_count[b], item.count % 16));
    foreach (stores[s])
      if (stores[s].serial < item.stores_before && lanes_for(stores[s], b) != '0)
        fail($sformatf("bank %0d load row %h tag %h issued while older store %0d holds lanes %b for the bank",
                       b, item.row, item.tag, stores[s].serial, lanes_for(stores[s], b)));
  endfunction

  function automatic void check_lanes();
    lanes_done = '0;
    for (int b = 0; b < 4; b++) begin
      if (send[b] && dropped[b])
        fail($sformatf("bank %0d lanes sent and dropped at once", b));
      if (dropped[b]) begin
        if (bank_state[b] != DRAINING && bank_state[b] != OFF)
          fail($sformatf("lanes dropped for bank %0d in state %0d", b, bank_state[b]));
        if (stores.size() == 0 || hit[b] == '0) begin
          fail($sformatf("drop for bank %0d with no lanes for it", b));
          continue;
        end
        for (int i = 0; i < 8; i++)
          if (hit[b][i] && (!stores[0].left[i] || stores[0].bank[2*i +: 2] != 2'(b)))
            fail($sformatf("lane %0d of store %0d dropped as bank %0d", i, stores[0].serial, b));
        lanes_dropped += $countones(hit[b]);
        lanes_done |= hit[b];
      end
      if (!send[b])
        continue;

      groups++;
      if (stores.size() == 0 || sel[b] == '0) begin
        fail($sformatf("send to bank %0d with no lanes for it", b));
        continue;
      end
      if (bank_state[b] != ACTIVE)
        fail($sformatf("send to bank %0d in state %0d", b, bank_state[b]));
      if (credits[b] <= 0)
        fail($sformatf("send to bank %0d without an input credit", b));
      for (int i = 0; i < 8; i++)
        if (sel[b][i] && (!stores[0].left[i] || stores[0].bank[2*i +: 2] != 2'(b)))
          fail($sformatf("lane %0d of store %0d sent to bank %0d", i, stores[0].serial, b));
      for (int k = 0; k < loads.size(); k++)
        if (k != issue_index && loads[k].bank == 2'(b) && stores[0].serial >= loads[k].stores_before)
          fail($sformatf("store %0d sends to bank %0d ahead of the older load of row %h tag %h",
                         stores[0].serial, b, loads[k].row, loads[k].tag));
      if (sel[b] != hit[b])
        replays++;
      lanes_sent += $countones(sel[b]);
      lanes_done |= sel[b];
    end
  endfunction

  function automatic void count_holds();
    for (int k = 0; k < loads.size(); k++) begin
      int b = loads[k].bank;
      if (k == issue_index)
        continue;
      if (stores.size() > 0 && stores[0].serial < loads[k].stores_before && lanes_for(stores[0], b) != '0)
        held_head++;
      else if (stores.size() > 1 && stores[1].serial < loads[k].stores_before && lanes_for(stores[1], b) != '0) begin
        held_spare++;
        if (lanes_for(stores[1], b) == stores[1].left)
          held_spare_single++;
      end
      if (stores.size() > 0 && stores[0].serial >= loads[k].stores_before && lanes_for(stores[0], b) != '0)
        held_young++;
    end
  endfunction

  // BANK STATE AND FLUSH CHECKS
  // Each transition is judged against the inputs and the model of the cycle before.
  bit              have_last = 1'b0;
  logic [3:0][1:0] last_state;
  logic [3:0]      last_disable;
  bit              last_busy [4];
  bit              last_walking [4];
  bit              last_flush_start;
  bit              last_flush_busy;
  bit              last_flush_quiet;

  function automatic void check_states();
    for (int b = 0; b < 4 && have_last; b++) begin
      case (last_state[b])
        ACTIVE:
          if (bank_state[b] != (last_disable[b] ? DRAINING : ACTIVE))
            fail($sformatf("bank %0d active with disable %b went to state %0d", b, last_disable[b], bank_state[b]));
        DRAINING:
          if (bank_state[b] == OFF) begin
            drains++;
            if (last_busy[b])
              fail($sformatf("bank %0d went off with work left", b));
          end else if (bank_state[b] != DRAINING)
            fail($sformatf("draining bank %0d went to state %0d", b, bank_state[b]));
        OFF: begin
          if (bank_state[b] != (last_disable[b] ? OFF : WALKING))
            fail($sformatf("bank %0d off with disable %b went to state %0d", b, last_disable[b], bank_state[b]));
          if (bank_state[b] == WALKING)
            walks++;
        end
        default:
          if (bank_state[b] != WALKING) begin
            if (last_walking[b])
              fail($sformatf("bank %0d left its walk before the walk ended", b));
            if (bank_state[b] != (last_disable[b] ? DRAINING : ACTIVE))
              fail($sformatf("bank %0d walked with disable %b into state %0d", b, last_disable[b], bank_state[b]));
          end
      endcase
    end

    if (flush_busy && lsu_st_ready)
      fail("store ready during a flush");
    if (init_busy && (lsu_st_ready || lsu_ld_ready))
      fail("request ready during the init walk");
    if (have_last && last_flush_start && !flush_busy)
      fail("flush request not taken");
    if (have_last && last_flush_busy && !flush_busy) begin
      flushes++;
      if (!last_flush_quiet)
        fail("flush ended with a store at the hub or a bank busy");
    end
  endfunction

  function automatic void keep_last();
    have_last = 1'b1;
    last_state = bank_state;
    last_disable = bank_disable;
    last_flush_start = flush_start;
    last_flush_busy = flush_busy;
    last_flush_quiet = stores.size() == 0;
    for (int b = 0; b < 4; b++) begin
      last_busy[b] = bank_busy(b, 1'b1);
      last_walking[b] = walking[b];
      if (bank_state[b] == DRAINING || (bank_state[b] == ACTIVE && bank_busy(b, 1'b0)))
        last_flush_quiet = 1'b0;
    end
  endfunction

  // Requests that stay unanswered that long mean a lost load or a stuck store.
  function automatic void check_ages();
    foreach (loads[k])
      if (cycle - loads[k].accepted == AGE_LIMIT)
        fail($sformatf("bank %0d load row %h tag %h waits for %0d cycles", loads[k].bank, loads[k].row,
                       loads[k].tag, AGE_LIMIT));
    if (stores.size() != 0 && cycle - head_since == AGE_LIMIT)
      fail($sformatf("store %0d has lanes %b left after %0d cycles", stores[0].serial, stores[0].left, AGE_LIMIT));
  endfunction

  function automatic void check_cycle();
    if ($isunknown({lane_left, send, dropped, ld_valid, issue_valid, issue_zero, lsu_st_ready, lsu_ld_ready,
                    bank_state, flush_busy, init_busy, bank_reset, cfg_flush, cfg_clk_en})
        || (issue_valid === 1'b1 && $isunknown({issue_bank, ld_row, ld_tag, ld_count})))
      fail("unknown output");
    check_head();
    check_issue();
    check_lanes();
    count_holds();
    check_states();
    check_ages();
    for (int b = 0; b < 4; b++)
      if (cfg_clk_en[b] !== (bank_state[b] != OFF))
        fail($sformatf("bank %0d clock enable %b in state %0d", b, cfg_clk_en[b], bank_state[b]));
  endfunction

  // REFERENCE UPDATE
  // Runs before the rising edge, once the inputs and outputs of the cycle are settled.
  bit     st_offer = 1'b0;
  bit     ld_offer = 1'b0;
  store_t st_request;
  load_t  ld_request;

  function automatic void reference_edge();
    bit   store_taken = lsu_st_valid && lsu_st_ready;
    bit   load_taken = lsu_ld_valid && lsu_ld_ready;
    int   b;

    // Lanes of the head store
    if (stores.size() != 0) begin
      for (int bank = 0; bank < 4; bank++)
        if (send[bank])
          for (int k = 0; k < loads.size(); k++)
            if (k != issue_index && loads[k].bank == 2'(bank) && stores[0].serial < loads[k].stores_before)
              loads[k].count++;
      if (lanes_done != '0)
        head_since = cycle;
      stores[0].left &= ~lanes_done;
      if (stores[0].left == '0) begin
        void'(stores.pop_front());
        head_since = cycle;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      sent[bank] += int'(send[bank]);
      credits[bank] += int'(st_credit[bank]) - int'(send[bank]);
      if (credits[bank] < 0 || credits[bank] > CREDITS)
        fail($sformatf("bank %0d input credits at %0d", bank, credits[bank]));
    end

    // Load issue and responses
    if (issue_index >= 0) begin
      b = loads[issue_index].bank;
      if (issue_real) begin
        bank_target[b].push_back(loads[issue_index].count);
        bank_ready[b].push_back(cycle + READ_DELAY);
      end else begin
        answers[b].push_back(cycle + ZERO_DELAY);
      end
      outstanding[b]++;
      loads.delete(issue_index);
    end
    for (int bank = 0; bank < 4; bank++) begin
      outstanding[bank] -= int'(resp_release[bank]);
      if (outstanding[bank] > RESPONSES)
        fail($sformatf("bank %0d owes %0d responses", bank, outstanding[bank]));
    end

    // A bank leaving off starts its counts again
    for (int bank = 0; bank < 4; bank++)
      if (bank_state[bank] == OFF && !bank_disable[bank]) begin
        sent[bank] = 0;
        foreach (loads[k])
          if (loads[k].bank == 2'(bank))
            loads[k].count = 0;
      end

    // Transfers; a store at the same edge is older than the load
    if (store_taken) begin
      st_request.serial = next_store++;
      st_request.left = active_lanes(st_request.be);
      if (stores.size() == 0)
        head_since = cycle;
      stores.push_back(st_request);
      stores_accepted++;
      st_offer = 1'b0;
    end
    if (load_taken) begin
      ld_request.stores_before = next_store;
      ld_request.count = sent[ld_request.bank];
      ld_request.accepted = cycle;
      if (store_taken && lanes_for(st_request, ld_request.bank) != '0)
        same_edge++;
      loads.push_back(ld_request);
      loads_accepted++;
      ld_offer = 1'b0;
    end

    if (stores.size() > ENTRIES || loads.size() > ENTRIES)
      fail($sformatf("hub holds %0d stores and %0d loads", stores.size(), loads.size()));

    // Bank side
    for (int bank = 0; bank < 4; bank++)
      bank_edge(bank);
    l2_next = 1'b0;
    for (int bank = 0; bank < 4; bank++)
      if (evicting[bank] == 1)
        l2_next = 1'b1;
    st_next = dec_valid;
    dec_next = send;
    plan_grant();
  endfunction

  // CYCLE
  // Inputs change after the falling edge and are checked a quarter period
  // before the rising edge. Fields of an idle request carry random values.
  bit checking = 1'b0;

  task automatic begin_cycle();
    lsu_st_valid = st_offer;
    lsu_ld_valid = ld_offer;
    if (st_offer) begin
      lsu_st_data = st_request.data;
      lsu_st_be = st_request.be;
      lsu_st_bank = st_request.bank;
      lsu_st_row = st_request.row;
      lsu_st_word = st_request.word;
    end else begin
      for (int i = 0; i < 8; i++)
        lsu_st_data[32*i +: 32] = $urandom;
      lsu_st_be = $urandom;
      lsu_st_bank = 16'($urandom);
      lsu_st_row = {$urandom, $urandom};
      lsu_st_word = 24'($urandom);
    end
    if (ld_offer) begin
      lsu_ld_bank = ld_request.bank;
      lsu_ld_row = ld_request.row;
      lsu_ld_tag = ld_request.tag;
    end else begin
      lsu_ld_bank = 2'($urandom);
      lsu_ld_row = 8'($urandom);
      lsu_ld_tag = 4'($urandom);
    end

    dec_valid = dec_next;
    st_valid = st_next;
    st_credit = credit_next;
    rd_valid = read_next;
    sts_idle = idle_next;
    for (int b = 0; b < 4; b++) begin
      sts_walking[b] = walking[b];
      eviction_busy[b] = evicting[b] != 0;
    end
    l2_busy = l2_next;
    resp_release = grant_now;
    release_due = grant_next;
    late_stall = checking && chance(late_percent);
    flush_start = 1'b0;
  endtask

  task automatic step();
    #(QUARTER);
    if (checking) begin
      check_cycle();
      keep_last();
      reference_edge();
    end
    #(QUARTER);
    clk = 1'b1;
    cycle++;
    #(2 * QUARTER);
    clk = 1'b0;
    begin_cycle();
  endtask

  task automatic idle(int count);
    repeat (count)
      step();
  endtask

  // REQUESTS
  // A store is drafted lane by lane and offered until it is taken.
  logic [7:0] pool [4];

  function automatic logic [7:0] pick_row();
    return chance(85) ? pool[$urandom_range(0, 3)] : 8'($urandom);
  endfunction

  function automatic void new_pool();
    for (int r = 0; r < 4; r++)
      pool[r] = 8'($urandom);
  endfunction

  function automatic void draft_store();
    for (int i = 0; i < 8; i++) begin
      st_request.data[32*i +: 32] = $urandom;
      st_request.bank[2*i +: 2] = 2'($urandom);
      st_request.row[8*i +: 8] = 8'($urandom);
      st_request.word[3*i +: 3] = 3'($urandom);
    end
    st_request.be = '0;
  endfunction

  function automatic void draft_lane(int lane, int b, logic [7:0] row);
    st_request.be[4*lane +: 4] = 4'($urandom_range(1, 15));
    st_request.bank[2*lane +: 2] = 2'(b);
    st_request.row[8*lane +: 8] = row;
  endfunction

  function automatic void offer_store();
    st_offer = 1'b1;
    lsu_st_valid = 1'b1;
    lsu_st_data = st_request.data;
    lsu_st_be = st_request.be;
    lsu_st_bank = st_request.bank;
    lsu_st_row = st_request.row;
    lsu_st_word = st_request.word;
  endfunction

  function automatic void offer_load(int b, logic [7:0] row);
    ld_request.bank = 2'(b);
    ld_request.row = row;
    ld_request.tag = 4'($urandom);
    ld_offer = 1'b1;
    lsu_ld_valid = 1'b1;
    lsu_ld_bank = ld_request.bank;
    lsu_ld_row = row;
    lsu_ld_tag = ld_request.tag;
  endfunction

  task automatic wait_taken();
    int waited = 0;
    while ((st_offer || ld_offer) && waited < DRAIN_LIMIT) begin
      step();
      waited++;
    end
    if (st_offer || ld_offer)
      fail("bench: request never taken");
  endtask

  // A store with one lane for each of the given rows, all for bank b.
  task automatic store_rows(int b, int rows);
    logic [7:0] base = 8'($urandom);
    draft_store();
    for (int i = 0; i < rows; i++)
      draft_lane(8 - rows + i, b, base + 8'(i));
    offer_store();
    wait_taken();
  endtask

  task automatic load_of(int b);
    offer_load(b, pick_row());
    wait_taken();
  endtask

  function automatic void settle_banks();
    for (int b = 0; b < 4; b++)
      enter_percent[b] = 100;
    read_percent = 100;
    release_percent = 100;
    evict_percent = 20;
    late_percent = 0;
  endfunction

  // Until no request is held, no response owed and every bank is active.
  task automatic wait_quiet();
    int  waited = 0;
    bit  quiet = 1'b0;
    while (!quiet && waited < DRAIN_LIMIT) begin
      quiet = stores.size() == 0 && loads.size() == 0 && !st_offer && !ld_offer;
      for (int b = 0; b < 4; b++)
        if (outstanding[b] != 0 || bank_state[b] != ACTIVE || bank_busy(b, 1'b1))
          quiet = 1'b0;
      if (!quiet) begin
        step();
        waited++;
      end
    end
    if (!quiet)
      fail($sformatf("not quiet after %0d cycles: %0d stores, %0d loads held", DRAIN_LIMIT, stores.size(),
                     loads.size()));
  endtask

  // DIRECTED CASES
  // A store whose lanes all go to bank near waits in the skid buffer behind a
  // head store of bank far, and a load of bank near is taken gap edges after
  // it. The head store is either replayed over eight rows or kept waiting for
  // a credit, which the far bank does not return while the load waits.
  task automatic skid_store(int far, int near, int gap, bit starve, int lanes);
    int earlier = far == near ? held_head : held_spare_single;
    logic [7:0] row = 8'($urandom);

    if (starve) begin
      enter_percent[far] = 0;
      repeat (CREDITS + 1)
        store_rows(far, 1);
    end else begin
      draft_store();
      for (int i = 0; i < 8; i++)
        draft_lane(i, far, row + 8'(i));
      offer_store();
      wait_taken();
    end

    // Store for one bank, lanes on up to two rows
    draft_store();
    for (int i = 0; i < 8; i++)
      if (i >= 8 - lanes)
        draft_lane(i, near, row ^ 8'(i % 2));
    offer_store();
    if (gap == 0)
      offer_load(near, row);
    wait_taken();
    if (gap > 0) begin
      idle(gap - 1);
      offer_load(near, row);
      wait_taken();
    end

    idle(8);
    enter_percent[far] = 100;
    wait_quiet();
    if ((far == near ? held_head : held_spare_single) == earlier)
      fail($sformatf("directed: no load of bank %0d waited behind bank %0d stores (gap %0d, starve %b)",
                     near, far, gap, starve));
  endtask

  // A load of bank b waits behind an eight-row head store of the bank, and a
  // younger store with lanes for b and another bank comes after it.
  task automatic young_store(int b, int gap);
    int earlier = held_young;

    store_rows(b, 8);
    idle(gap);
    load_of(b);
    draft_store();
    draft_lane(0, b, pick_row());
    draft_lane(5, (b + 1) % 4, pick_row());
    draft_lane(7, b, pick_row());
    offer_store();
    wait_taken();
    wait_quiet();
    if (held_young == earlier)
      fail($sformatf("directed: no younger store waited for the load of bank %0d", b));
  endtask

  // Four loads of bank b owe their responses, so a fifth waits for a response
  // credit, and a younger store for the bank must wait behind it.
  task automatic full_responses(int b);
    int earlier = held_young;

    release_percent = 0;
    repeat (RESPONSES + 1)
      load_of(b);
    store_rows(b, 2);
    idle(10);
    release_percent = 100;
    wait_quiet();
    if (held_young == earlier)
      fail($sformatf("directed: no store waited for the fifth load of bank %0d", b));
  endtask

  // Loads of bank b owe their responses when the bank is disabled, then a
  // store and a load of the bank come. The load is answered with zeros after
  // the earlier ones, and the bank walks again once the bit is cleared.
  task automatic drain_zero(int b);
    int earlier = zero_answers;

    release_percent = 0;
    repeat (2)
      load_of(b);
    idle(6);
    bank_disable[b] = 1'b1;
    store_rows(b, 3);
    load_of(b);
    idle(6);
    release_percent = 100;
    for (int waited = 0; (loads.size() != 0 || bank_state[b] != OFF) && waited < DRAIN_LIMIT; waited++)
      step();
    bank_disable[b] = 1'b0;
    wait_quiet();
    if (zero_answers == earlier)
      fail($sformatf("directed: no zero answer from bank %0d", b));
  endtask

  // One store lane and a load of its bank at the same edge, hub empty.
  task automatic same_edge_pair(int b, int lane);
    draft_store();
    draft_lane(lane, b, pick_row());
    offer_store();
    offer_load(b, pick_row());
    wait_taken();
    wait_quiet();
  endtask

  // RANDOM TRAFFIC
  int store_percent;
  int load_percent;
  int lane_percent;
  int single_percent;
  int disable_permille;
  int flush_permille;
  int home_bank = 0;

  function automatic void new_phase();
    int levels [3] = '{25, 60, 95};
    store_percent = levels[$urandom_range(0, 2)];
    load_percent = levels[$urandom_range(0, 2)];
    lane_percent = levels[$urandom_range(0, 2)];
    single_percent = levels[$urandom_range(0, 2)];
    for (int b = 0; b < 4; b++)
      enter_percent[b] = levels[$urandom_range(0, 2)];
    read_percent = levels[$urandom_range(0, 2)];
    release_percent = levels[$urandom_range(0, 2)];
    evict_percent = $urandom_range(0, 30);
    late_percent = chance(50) ? 0 : 5;
    disable_permille = chance(25) ? $urandom_range(1, 4) : 0;
    flush_permille = $urandom_range(0, 2);
    if (disable_permille == 0)
      bank_disable = '0;
  endfunction

  function automatic void random_store();
    int shape = $urandom_range(0, 99);
    int lone = $urandom_range(0, 7);
    bit single = chance(single_percent);
    int other = $urandom_range(0, 3);

    home_bank = $urandom_range(0, 3);
    draft_store();
    for (int i = 0; i < 8; i++) begin
      bit active;
      if (shape < 2)
        active = 1'b0;
      else if (shape < 35)
        active = i == lone;
      else if (shape < 50)
        active = 1'b1;
      else
        active = chance(lane_percent);
      if (active)
        draft_lane(i, single || chance(50) ? home_bank : chance(50) ? other : $urandom_range(0, 3), pick_row());
    end
    offer_store();
  endfunction

  task automatic random_cycle();
    if (!st_offer && chance(store_percent))
      random_store();
    if (!ld_offer && chance(load_percent))
      offer_load(chance(60) ? home_bank : $urandom_range(0, 3), pick_row());
    if ($urandom_range(0, 999) < disable_permille) begin
      int b = $urandom_range(0, 3);
      bank_disable[b] = !bank_disable[b];
    end
    if (!flush_busy && $urandom_range(0, 999) < flush_permille)
      flush_start = 1'b1;
    step();
  endtask

  task automatic random_traffic(int cycles);
    for (int count = 0; count < cycles; count++) begin
      if (count % PHASE_CYCLES == 0)
        new_phase();
      if (count % POOL_CYCLES == 0)
        new_pool();
      random_cycle();
    end

    // Drain until every request is answered
    bank_disable = '0;
    settle_banks();
    if (st_offer || ld_offer)
      wait_taken();
    wait_quiet();
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 10);
    for (int b = 0; b < 4; b++) begin
      credits[b] = CREDITS;
      outstanding[b] = 0;
      sent[b] = 0;
      buffered[b] = 0;
      entered[b] = 0;
      dirty[b] = 0;
      evicting[b] = 0;
      walking[b] = 1'b1;
      walk_left[b] = $urandom_range(WALK_MIN, WALK_MAX);
    end
    settle_banks();
    new_pool();
    begin_cycle();
    idle(3);
    rst_n = 1'b1;
    checking = 1'b1;
    while (init_busy !== 1'b0 && cycle < 1000)
      step();
    if (init_busy !== 1'b0)
      fail("init walk did not end");
    idle(2);

    for (int far = 0; far < 4; far++)
      for (int near = 0; near < 4; near++)
        for (int gap = 0; gap <= 3; gap++) begin
          skid_store(far, near, gap, 1'b0, $urandom_range(1, 8));
          skid_store(far, near, gap, 1'b1, $urandom_range(1, 8));
        end
    for (int b = 0; b < 4; b++) begin
      for (int gap = 0; gap <= 3; gap++)
        young_store(b, gap);
      full_responses(b);
      drain_zero(b);
      for (int lane = 0; lane < 8; lane++)
        same_edge_pair(b, lane);
    end
    if (stores.size() != 0 || loads.size() != 0)
      fail("directed cases left requests behind");

    random_traffic(RANDOM_CYCLES);

    if (held_head < 1000 || held_spare < 1000 || held_spare_single < 200 || held_young < 1000 || same_edge < 200
        || zero_answers < 100 || wrapped_counts < 1000 || full_credit_loads < 100 || replays < 1000
        || drains < 20 || walks < 20 || flushes < 20)
      fail("too few cycles of a kind");
    report();
  end

endmodule
