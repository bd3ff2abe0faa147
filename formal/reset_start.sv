// Functional mode, starting from a core reset.
module smu_reset_start (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
    if (!started)
      assume (!rst_n);
  end

endmodule

bind buchu_smu smu_reset_start u_reset_start (.*);
