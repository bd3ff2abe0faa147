# CLOCK WIRES
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM is clocked through a gate of its own. An SRAM clocked ahead of the
# flops around it costs hold buffers on every SRAM input, so the gates' clock pins
# leave the net here and are hung on the register tree once it stands.
set ::sram_gate_nets {}
set ::sram_gate_nets_gates {}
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
  dict set ::sram_gate_nets_gates [$gate getName] 1
  $gate_clock disconnect
}
puts "SRAM clock gates taken off the net: [dict size $::sram_gate_nets]"

# CLOCK GATES OF THE TREE
# Every other gate stands in the tree itself: the partition's gate at its root and
# the unit gates with a branch below each. Synthesis gives them the kit's weakest
# RVT gate. At the root it took 44.6 ps of the slow corner's insertion, and the
# tree builder hung eight levels of buffers below it; with the strong SLVT gate in
# its place the tree came out with six levels in all and the flops' mean insertion
# at the slow corner fell by about 110 ps (the run record of release 1.2 gives the
# figures). The gates get that cell before the tree is built around them.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $::sram_gate_nets_gates [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
    incr swapped
  }
}
puts "Clock gates of the tree given $::env(CLOCK_GATE_MASTER): $swapped"
detailed_placement
