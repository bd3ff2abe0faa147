// Simulation model of the SLVT clock gate that the layout places in front of each SRAM.
module ICGx8DC_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // The kit ships no Verilog for its SLVT sequential cells, so the gate-level checks
  // take this latch and AND in place of the cell.
  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
