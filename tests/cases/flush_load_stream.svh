// A flush while the LSU presents a load of the flushed bank on every edge. Bank 0
// holds 256 dirty sectors and bank 2 holds 16. A FLUSH read requested
// 20 * N + 200 edges or more after the FLUSH request must read 0, and the loads
// must still be coming when it does.
task automatic case_flush_load_stream();
  int banks [2] = '{0, 2};
  int dirty [2] = '{256, 16};
  logic [31:0] data;
  longint unsigned bound;
  longint unsigned start;
  load_t item;
  start_case("flush_load_stream");
  reg_write(ADDR_EVICT_THRESH, 32'd256);
  foreach (banks[index]) begin
    fill_bank(banks[index], 256 - dirty[index]);
    idle(100);
    start = cycle + 1;
    for (int count = 0; count < 6000; count++) begin
      item = make_load(banks[index], count % 256);
      item.not_before = start + count;
      load_queue.push_back(item);
    end
    idle(20);
    bound = 20 * dirty[index] + 200;
    flush_start();
    do begin
      reg_read(ADDR_FLUSH, data);
      if (data[0] === 1'b1 && reg_request_cycle >= flush_request_cycle + bound)
        fail($sformatf("FLUSH read requested %0d edges after the flush request reads busy, bound %0d for %0d dirty sectors under loads of bank %0d",
                       reg_request_cycle - flush_request_cycle, bound, dirty[index], banks[index]));
    end while (data[0] === 1'b1 && cycle - flush_request_cycle < 2 * bound);
    if (load_queue.size() == 0)
      fail($sformatf("the load stream to bank %0d ran out before the flush ended", banks[index]));
    if (trace)
      $display("TRACE %0d flush under loads of bank %0d read done %0d edges after its request",
               cycle, banks[index], reg_request_cycle - flush_request_cycle);
    load_queue.delete();
    wait_loads_answered(2000);
  end
  final_check();
endtask
