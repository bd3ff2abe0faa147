// Dump of one level's own nets for the power breakdown, beside the bench.
module power_dump;

  // $dumpvars takes a scope by name only, so the level is picked at compile time.
  string file;
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
`ifdef POWER_TOP_LEVEL
      $dumpvars(1, buchu_smu_tb.dut);
`else
      $dumpvars(1, buchu_smu_tb.dut.u_bank0);
`endif
    end
  end

endmodule
