// BANK_DISABLE is written as soon as rst_n has risen, while the init walk runs:
// 0xF after the reset of the case and after rst_n alone, then 0xF and 0x0 again,
// then 0xB, which leaves bank 2 enabled. Both ready outputs must stay low and
// STATUS[0] read 1 until the walk ends, 256 to 320 edges after the release. Every
// bank whose bit is set must then drain and go off, and the others go active. A
// store with lanes for every bank and a load of each bank follow.
task automatic case_disable_all_init_walk();
  logic [3:0] first_masks [4] = '{4'hF, 4'hF, 4'hF, 4'hB};
  logic [3:0] final_masks [4] = '{4'hF, 4'hF, 4'h0, 4'hB};
  real phases [4] = '{0.3, 0.3, 0.6, 0.8};
  logic [31:0] data;
  logic [3:0] mask;
  bit early;
  bit settled;
  longint unsigned start;
  store_t item;
  load_t load;

  for (int pass = 0; pass < 4; pass++) begin
    mask = final_masks[pass];
    stimulus.blocked_banks = '0;
    fork
      if (pass == 0) begin
        start_case("disable_all_init_walk");
      end else begin
        pulse_core_reset(pass + 1, phases[pass]);
        wait_ready_after_reset();
      end

      // WRITES DURING THE WALK
      // The reset of the case also resets the register port, which is released
      // well after rst_n, so the first write waits for reg_rst_n.
      begin
        @(posedge rst_n);
        if (pass == 0)
          @(posedge reg_rst_n);
        disable_banks(first_masks[pass], 0);

        // After the reset of the case the read can be acknowledged at the end of
        // the walk, so it is checked only while the walk must still run.
        reg_read(ADDR_STATUS, data);
        if (reg_ack_cycle < core_release_cycle + WALK_MIN) begin
          if (data[0] !== 1'b1 || data[15:8] !== 8'hFF)
            fail($sformatf("STATUS reads %08h %0d edges after rst_n rose, during the init walk, expected init busy and every bank walking",
                           data, reg_ack_cycle - core_release_cycle));
        end else if (pass != 0) begin
          fail($sformatf("STATUS read after the BANK_DISABLE write acknowledged %0d edges after rst_n rose, too late to see the init walk",
                         reg_ack_cycle - core_release_cycle));
        end

        if (first_masks[pass] != mask)
          enable_banks(first_masks[pass] & ~mask, 1'b1);
      end

      // READY DURING THE WALK
      begin
        @(posedge rst_n);
        early = 1'b0;
        do begin
          step();
          if (!early && cycle + 1 < core_release_cycle + WALK_MIN && (lsu_st_ready === 1'b1 || lsu_ld_ready === 1'b1)) begin
            fail($sformatf("lsu_st_ready %b, lsu_ld_ready %b at edge %0d after rst_n rose, before the init walk can end, with BANK_DISABLE written during it",
                           lsu_st_ready, lsu_ld_ready, cycle + 1 - core_release_cycle));
            early = 1'b1;
          end
        end while (!ready_sampled && cycle < core_release_cycle + WALK_MAX + 20);
      end
    join

    // BANK STATES AFTER THE WALK
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, data);
      settled = 1'b1;
      for (int bank = 0; bank < BANKS; bank++)
        if (data[8 + 2*bank +: 2] !== 2'(mask[bank] ? STATE_OFF : STATE_ACTIVE))
          settled = 1'b0;
    end while (!settled && cycle - start < 600);
    if (!settled)
      fail($sformatf("STATUS reads %08h 600 edges after the walk, expected banks %04b off and the others active",
                     data, mask));
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS reads %08h after ready rose, init walk still shown", data));

    // TRAFFIC
    item = sector_store(0, 9, random_sector());
    for (int lane = 0; lane < LANES; lane++)
      item.bank[2*lane +: 2] = 2'(lane % 4);
    store_queue.push_back(item);
    for (int bank = 0; bank < BANKS; bank++) begin
      load = make_load(bank, 9);
      load.after_stores = stores_accepted + 1;
      load.gap = 1;
      load_queue.push_back(load);
    end
    wait_stores_accepted(200);
    wait_loads_answered(200);
  end

  enable_banks(mask, 1'b1);
  wait_bank_state(0, STATE_ACTIVE, 1000);
  store_queue.push_back(sector_store(0, 11, random_sector()));
  load_queue.push_back(make_load(0, 11));
  final_check();
endtask
