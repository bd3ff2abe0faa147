set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The buffers and inverters of the tree below a net whose outputs reach flops.
proc leaf_drivers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend pending [[output_of $inst] getNet]
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# SRAM CLOCK GATES
# Each SRAM's gate is fed from the input of the leaf nearest the SRAM's clock pin
# and placed beside that pin. It is balanced against that leaf's flops below, once
# the constraints are read.
set ::sram_gate_leaves {}
dict for {name gate_entry} $::sram_gate_nets {
  lassign $gate_entry gate_name net_name
  set sram [$block findInst $name]
  set gate [$block findInst $gate_name]
  set box [[$sram findITerm $::env(SRAM_CLOCK_PIN)] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaves [leaf_drivers [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "no leaf of the tree on $net_name for $name"
  }
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_MASTER)]
  [$gate findITerm $::env(SRAM_GATE_CLOCK_PIN)] connect [[input_of $nearest] getNet]
  $gate setLocation [expr {$x + $dbu}] $y
  $gate setPlacementStatus PLACED
  dict set ::sram_gate_leaves $name [list $gate_name [$nearest getName] $net_name]
  puts [format "SRAM %s clocked by %s (%s), beside leaf %s %.1f um away" $name \
    $gate_name $::env(SRAM_GATE_MASTER) [$nearest getName] [expr {double($best) / $dbu}]]
}
global_connect
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port delays count from the mean arrival at the flops once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK BALANCE
# A gate is slower than a leaf buffer, so a gate fed beside a leaf clocks its SRAM
# after that leaf's flops and raises the partition's insertion. Each gate is moved
# to the net of the tree, driven by a buffer within reach of its SRAM, whose arrival
# plus the gate's own delay comes nearest to SRAM_CLOCK_LEAD ahead of the mean
# arrival at the leaf's flops.
proc clock_arrival {inst_name pin_name} {
  get_property [sta::find_pin "$inst_name/$pin_name"] arrival_max_rise
}

proc flop_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set sum [expr {$sum + [clock_arrival [$inst getName] [[$iterm getMTerm] getName]]}]
    incr count
  }
  expr {$sum / $count}
}

# Buffers of the tree below a net, with their outputs
proc tree_buffers {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      lappend pending [[output_of $inst] getNet]
    }
  }
  return $buffers
}

set reach [expr {$::env(SRAM_GATE_REACH) * $dbu}]
dict for {name gate_leaf} $::sram_gate_leaves {
  lassign $gate_leaf gate_name leaf_name net_name
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm $::env(SRAM_GATE_CLOCK_PIN)]
  set target [expr {[flop_arrival [[output_of [$block findInst $leaf_name]] getNet]] - $::env(SRAM_CLOCK_LEAD)}]
  set gate_delay [expr {[clock_arrival $name $::env(SRAM_CLOCK_PIN)] \
    - [clock_arrival $gate_name $::env(SRAM_GATE_CLOCK_PIN)]}]
  lassign [$gate getLocation] gx gy
  set candidates [list [list 0.0 [$clock_pin getNet]]]
  foreach buffer [tree_buffers [$block findNet $net_name]] {
    lassign [$buffer getLocation] bx by
    if {abs($bx - $gx) + abs($by - $gy) > $reach} {
      continue
    }
    set output [output_of $buffer]
    set guess [expr {abs([clock_arrival [$buffer getName] [[$output getMTerm] getName]] + $gate_delay - $target)}]
    lappend candidates [list $guess [$output getNet]]
  }

  # The guess leaves out the wire to the gate and the slew at its pin, so the
  # closest guesses are tried on the estimated wires.
  set best_net ""
  set best_error 0.0
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $::env(SRAM_GATE_TRIES)] {
    set net [lindex $candidate 1]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival $name $::env(SRAM_CLOCK_PIN)] - $target)}]
    if {$best_net eq "" || $error < $best_error} {
      set best_net $net
      set best_error $error
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best_net
  estimate_parasitics -placement
  puts [format "SRAM %s clocked %+.1f ps from the flops of leaf %s, gate on %s" $name \
    [expr {[clock_arrival $name $::env(SRAM_CLOCK_PIN)] - $target - $::env(SRAM_CLOCK_LEAD)}] \
    $leaf_name [$best_net getName]]
}

# SCAN ORDER
source flow/scan_reorder.tcl
estimate_parasitics -placement
report_clock_skew -digits 1

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
