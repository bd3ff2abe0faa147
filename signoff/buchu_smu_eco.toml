include = ["signoff/buchu_smu.limits.toml", "signoff/buchu_smu.common.toml"]
name = "buchu_smu-eco"
design = "build/eco/source/design.json"
patience = 3

# The patched RTL synthesized again, so that equivalence proves the patched
# layout against the new RTL.
[files]
synth = "build/eco/synth/buchu_smu.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# FROZEN RELEASED LAYOUT
[frozen]
start = "build/buchu_smu/final.def"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
except = [
  # new registers of the flag, new sinks of the leaf clknet_leaf_2_clock_bottom_6_out
  "u_regs.flush_busy_q$_DFF_P_", "u_regs.flush_done_flag$_DFF_P_",
  # the old next state of u_regs.rdata_core[3], swept once it lost its load
  "_42904_", "_42905_"
]
reason = "the functional ECO adds the two registers of the flush done flag on an existing clock leaf and sweeps the two gates of the old next state of read data bit 3; every other released cell, pin and clock sink stays where it was"

# ECO TARGETS
# Derived in the run record "Release 1.1: the flush done ECO" from the patch
# that the ECO stage computes: 10 logic cells and 2 registers are added, 2 gates
# are swept, no released cell moves or changes size, and 35 nets change pins.
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70
