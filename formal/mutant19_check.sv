// Outbound buffer state in which mutant 19 acts.
module smu_bank_out_mutant19 (
  input logic       clk,
  input logic       rst_n,
  input logic       credit,
  input logic [1:0] filled,
  input logic       p1_load,
  input logic       ev_valid
);

  // The state before the bank's first reset is not the design's.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // Mutant 19 drops ~ev_valid from send, so it changes the bank only when a
  // credit and a filled head, with no load in p1, meet an eviction already on
  // the bus. The bank must never reach that state.
  always_comb begin
    if (rst_n && reset_seen)
      send_blocked_only_by_eviction: assert (!(credit && filled[0] && !p1_load && ev_valid));
  end

endmodule

bind smu_bank_out smu_bank_out_mutant19 u_mutant19 (.*);
