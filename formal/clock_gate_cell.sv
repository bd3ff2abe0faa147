// RVT clock gate of the partition's RTL, taken by the function of the SLVT gate's model.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // The kit's own model of this cell is built on primitives that the prover cannot read.
  ICGx8DC_ASAP7_75t_SL u_cell (.*);

endmodule
