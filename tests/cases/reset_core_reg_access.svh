// A register access is raised and rst_n pulses for 1 to 3 edges, 4 to 50 edges
// after reg_req rose, for reads of STATUS and EVICT_THRESH and for writes of
// EVICT_THRESH. The access must be carried out once, before the reset or after it,
// and acknowledged once, and reg_ack must rise only while reg_req is high and fall
// only after reg_req has fallen. Each access after the reset must return its own
// data, and a write must leave 0 or the written value for good.
task automatic case_reset_core_reg_access();
  logic [31:0] data;
  logic [31:0] threshold;
  logic [31:0] written;
  logic [15:0] address;
  bit write;
  bit acked_first;
  int offsets [$] = '{4, 5, 6, 12, 13, 14};
  int offset;
  int width;
  real phase;
  start_case("reset_core_reg_access");
  reg_handshake_watch = 1'b1;
  threshold = 32'd5;
  reg_write(ADDR_EVICT_THRESH, threshold);

  for (int late = 20; late <= 50; late++)
    offsets.push_back(late);
  foreach (offsets[index]) begin
    offset = offsets[index];
    write = (offset % 3 == 2);
    address = (offset % 3 == 0) ? ADDR_STATUS : ADDR_EVICT_THRESH;
    written = write ? 32'h100 + offset : 32'h0;
    width = 1 + (offset / 3) % 3;
    phase = 0.2 + 0.15 * (offset % 4);

    // ACCESS CUT BY THE RESET
    fork
      reg_access(write, address, written, data);
      begin
        @(posedge reg_req);
        repeat (offset - 1) @(posedge clk);
        pulse_core_reset(width, phase);
      end
      begin
        @(negedge rst_n);
        acked_first = (reg_ack === 1'b1);
      end
    join
    if (address == ADDR_STATUS && data !== 32'h0 && data !== 32'h0000_FF01)
      fail($sformatf("STATUS read cut by rst_n %0d edges after the request reads %08h, expected 00000000 or 0000ff01",
                     offset, data));
    if (address == ADDR_EVICT_THRESH && !write && data !== threshold && (acked_first || data !== 32'h0))
      fail($sformatf("EVICT_THRESH read cut by rst_n %0d edges after the request reads %08h, expected %08h%s",
                     offset, data, threshold, acked_first ? "" : " or 0"));

    // OWN DATA AFTER THE RESET
    reg_access(1'b0, ADDR_EVICT_THRESH, '0, data);
    if (!write && data !== 32'h0)
      fail($sformatf("EVICT_THRESH reads %08h after rst_n, expected 0", data));
    if (write && data !== 32'h0 && data !== written)
      fail($sformatf("EVICT_THRESH reads %08h after a write of %08h cut by rst_n %0d edges after the request",
                     data, written, offset));
    if (write && acked_first && data !== 32'h0)
      fail($sformatf("EVICT_THRESH reads %08h after rst_n, but the write was acknowledged before rst_n fell", data));
    model.reg_write(ADDR_EVICT_THRESH, data);

    // The init walk runs from the release for 256 to 320 edges.
    reg_read(ADDR_STATUS, data);
    if (reg_ack_cycle < core_release_cycle + WALK_MIN && data !== 32'h0000_FF01)
      fail($sformatf("STATUS reads %08h during the init walk, expected 0000ff01", data));
    else if (reg_request_cycle > core_release_cycle + WALK_MAX && data !== 32'h0)
      fail($sformatf("STATUS reads %08h after the init walk, expected 0", data));
    else if (data !== 32'h0 && data !== 32'h0000_FF01)
      fail($sformatf("STATUS reads %08h at the end of the init walk, expected 00000000 or 0000ff01", data));
    if (write) begin
      reg_access(1'b0, ADDR_EVICT_THRESH, '0, data);
      if (data !== 32'(model.evict_thresh))
        fail($sformatf("EVICT_THRESH reads %08h after a write cut by rst_n, and %08h when first read after it",
                       data, model.evict_thresh));
    end

    threshold = 32'h20 + 3 * offset;
    reg_write(ADDR_EVICT_THRESH, threshold);
  end

  while (cycle - core_release_cycle <= WALK_MAX)
    step();
  reg_read_expect(ADDR_EVICT_THRESH, threshold);
  reg_read_expect(ADDR_STATUS, 32'h0);
  reg_handshake_watch = 1'b0;
  final_check();
endtask
