# CLOCK WIRES
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM is clocked through a gate of its own. An SRAM clocked ahead of the
# flops around it costs hold buffers on every SRAM input, so the gates' clock pins
# leave the net here and are hung on the register tree once it stands.
set ::sram_gate_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm $::env(SRAM_CLOCK_PIN)] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "no clock gate drives the clock pin of [$inst getName]"
  }
  set gate_clock [$gate findITerm $::env(SRAM_GATE_CLOCK_PIN)]
  dict set ::sram_gate_nets [$inst getName] [list [$gate getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "SRAM clock gates taken off the net: [dict size $::sram_gate_nets]"
