// Unit run of the SRAM wrapper that counts the edges reaching the macro's clock pin in every cycle.
module smu_sram_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The cell model has no delays, so a round period keeps the phase arithmetic exact.
  localparam realtime QUARTER = 0.25ns;
  localparam realtime HIGH_TIME = 2 * QUARTER;
  localparam int ROWS = 256;
  localparam int REPORTED = 20;

  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic        scan_en = 1'b0;
  wire  [63:0] rdata;

  smu_sram dut (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .scan_en(scan_en)
  );

  // ERRORS
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED)
      $error("%t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // MACRO CLOCK PIN
  // Every pulse must start on an input edge and last the whole high phase.
  int macro_edges = 0;
  int pulses = 0;
  realtime clock_rise = 0;
  realtime macro_rise = 0;
  bit      pulse_open = 1'b0;

  always @(posedge dut.u_macro.clk)
    if (dut.u_macro.clk === 1'b1) begin
      macro_edges++;
      macro_rise = $realtime;
      pulse_open = 1'b1;
      if (macro_rise != clock_rise || clk !== 1'b1)
        fail($sformatf("macro clock rose at %t, away from the input edge at %t", macro_rise, clock_rise));
    end

  always @(negedge dut.u_macro.clk)
    if (pulse_open) begin
      pulses++;
      pulse_open = 1'b0;
      if ($realtime - macro_rise != HIGH_TIME)
        fail($sformatf("macro clock pulse of %t, expected %t", $realtime - macro_rise, HIGH_TIME));
    end

  always @(dut.u_macro.clk)
    if ($isunknown(dut.u_macro.clk))
      fail("macro clock unknown");

  // REFERENCE
  logic [63:0] memory [ROWS];
  logic [63:0] expected_rdata;
  bit          rdata_known = 1'b0;

  // CYCLE
  // Inputs are applied a quarter period before the rising edge. A late change, where
  // one is pending, lands in the middle of the high phase. A stopped cycle keeps the
  // input clock low for a whole period.
  bit   late_pending = 1'b0;
  logic late_ce;
  logic late_scan_en;

  int edge_cycles = 0;
  int quiet_cycles = 0;
  int stopped_cycles = 0;
  int reads_checked = 0;
  int holds_checked = 0;

  task automatic step(bit running = 1'b1);
    int edges_before;
    bit expect_edge;
    bit access;
    logic [63:0] rdata_before;

    edges_before = macro_edges;
    rdata_before = rdata;
    if ($isunknown({ce, scan_en}))
      fail("enable unknown");
    #(QUARTER);

    expect_edge = running && (ce || scan_en);
    access = expect_edge && ce && !scan_en;
    if (access && we) begin
      memory[addr] = wdata;
      rdata_known = 1'b0;
    end else if (access) begin
      expected_rdata = memory[addr];
      rdata_known = 1'b1;
    end else if (expect_edge) begin
      rdata_known = 1'b0;
    end
    if (running) begin
      clock_rise = $realtime;
      clk = 1'b1;
    end
    #(QUARTER);

    if (late_pending) begin
      ce = late_ce;
      scan_en = late_scan_en;
      late_pending = 1'b0;
    end
    #(QUARTER);

    clk = 1'b0;
    #(QUARTER);

    if (macro_edges - edges_before != int'(expect_edge))
      fail($sformatf("%0d macro edges, expected %0d", macro_edges - edges_before, expect_edge));
    if (!expect_edge) begin
      holds_checked++;
      if (rdata !== rdata_before)
        fail($sformatf("read data changed without an edge: %h to %h", rdata_before, rdata));
    end
    if (access && !we) begin
      reads_checked++;
      if (rdata !== expected_rdata)
        fail($sformatf("row %0d read %h, expected %h", addr, rdata, expected_rdata));
    end else if (rdata_known && rdata !== expected_rdata) begin
      fail($sformatf("read data %h, expected %h held", rdata, expected_rdata));
    end

    cycle++;
    edge_cycles += expect_edge;
    quiet_cycles += running && !expect_edge;
    stopped_cycles += !running;
  endtask

  // ACCESSES
  task automatic idle(int count);
    repeat (count) begin
      ce = 1'b0;
      we = 1'($urandom);
      addr = 8'($urandom);
      wdata = {$urandom, $urandom};
      step();
    end
  endtask

  task automatic write_row(logic [7:0] row, logic [63:0] data);
    ce = 1'b1;
    we = 1'b1;
    addr = row;
    wdata = data;
    step();
  endtask

  task automatic read_row(logic [7:0] row);
    ce = 1'b1;
    we = 1'b0;
    addr = row;
    wdata = {$urandom, $urandom};
    step();
  endtask

  task automatic random_access(int ce_percent);
    ce = $urandom_range(0, 99) < ce_percent;
    we = 1'($urandom);
    addr = 8'($urandom);
    wdata = {$urandom, $urandom};
    step();
  endtask

  task automatic read_all();
    for (int row = 0; row < ROWS; row++)
      read_row(8'(row));
  endtask

  // CLOCK STOP
  // The enable moves while the input clock rests low and settles on final_ce, which
  // alone decides whether the first edge after the restart reaches the macro.
  int restarts_open = 0;
  int restarts_closed = 0;

  task automatic clock_stop(int length, bit final_ce);
    for (int index = 0; index < length; index++) begin
      ce = 1'($urandom);
      we = 1'($urandom);
      addr = 8'($urandom);
      if (index == length / 2) begin
        late_pending = 1'b1;
        late_ce = ~ce;
        late_scan_en = 1'b0;
      end
      step(1'b0);
    end
    ce = final_ce;
    we = 1'($urandom);
    addr = 8'($urandom);
    wdata = {$urandom, $urandom};
    step();
    if (final_ce)
      restarts_open++;
    else
      restarts_closed++;
  endtask

  // LATE ENABLE
  // A change in the high phase must neither cut the pulse short nor start a new one.
  int late_changes = 0;

  task automatic late_change(logic ce_at_edge, logic scan_at_edge, logic ce_late, logic scan_late);
    ce = ce_at_edge;
    scan_en = scan_at_edge;
    we = 1'b0;
    addr = 8'($urandom);
    late_pending = 1'b1;
    late_ce = ce_late;
    late_scan_en = scan_late;
    step();
    step();
    late_changes++;
    scan_en = 1'b0;
    idle(2);
  endtask

  // SEQUENCE
  int scan_edges;

  initial begin
    $timeformat(-9, 3, " ns", 10);
    idle(4);

    // Back-to-back writes and reads
    for (int row = 0; row < ROWS; row++)
      write_row(8'(row), {8'(row), 24'($urandom), $urandom});
    idle(3);
    read_all();
    for (int row = 0; row < ROWS; row++)
      write_row(8'($urandom), {$urandom, $urandom});
    for (int row = 0; row < ROWS; row++)
      read_row(8'($urandom));

    // Isolated accesses after gaps
    repeat (200) begin
      idle($urandom_range(1, 6));
      if ($urandom_range(0, 3) == 0)
        write_row(8'($urandom), {$urandom, $urandom});
      else
        read_row(8'($urandom));
    end

    // Mixed traffic
    repeat (600)
      random_access(50);

    // Long idle stretch
    read_row(8'($urandom));
    idle(400);

    // Scan shift over a known pattern
    for (int row = 0; row < ROWS; row++)
      write_row(8'(row), {$urandom, $urandom});
    read_row(8'd0);
    scan_edges = macro_edges;
    scan_en = 1'b1;
    repeat (300)
      random_access(50);
    scan_edges = macro_edges - scan_edges;
    if (scan_edges != 300)
      fail($sformatf("%0d macro edges in 300 shift cycles", scan_edges));
    scan_en = 1'b0;
    idle(2);
    read_all();

    // Clock stopped low
    repeat (20) begin
      read_row(8'($urandom));
      clock_stop($urandom_range(1, 12), 1'b1);
      idle(1);
      write_row(8'($urandom), {$urandom, $urandom});
      clock_stop($urandom_range(1, 12), 1'b0);
      idle(1);
    end
    repeat (20) begin
      random_access(50);
      clock_stop($urandom_range(1, 12), 1'($urandom));
    end

    // Enables that change while the clock is high
    repeat (10) begin
      late_change(1'b1, 1'b0, 1'b0, 1'b0);
      late_change(1'b0, 1'b0, 1'b1, 1'b0);
      late_change(1'b0, 1'b1, 1'b0, 1'b0);
      late_change(1'b0, 1'b0, 1'b0, 1'b1);
      late_change(1'b1, 1'b1, 1'b1, 1'b0);
    end

    idle(2);
    read_all();

    $display("%0d cycles: %0d with a macro edge, %0d running without, %0d stopped", cycle, edge_cycles,
             quiet_cycles, stopped_cycles);
    $display("%0d reads checked, %0d cycles of held read data, %0d pulses measured, %0d shift edges",
             reads_checked, holds_checked, pulses, scan_edges);
    $display("%0d restarts with the enable high, %0d with it low, %0d late enable changes",
             restarts_open, restarts_closed, late_changes);
    if (pulses != edge_cycles)
      fail($sformatf("%0d pulses for %0d cycles with an edge", pulses, edge_cycles));
    if (reads_checked < 1000 || quiet_cycles < 1000 || restarts_open < 20 || restarts_closed < 20)
      fail("too few cycles of a kind");
    if (errors != 0)
      $fatal(1, "SRAM GATE FAIL: %0d errors", errors);
    $display("SRAM GATE PASS");
    $finish;
  end

endmodule
