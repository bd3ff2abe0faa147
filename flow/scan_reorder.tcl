# CHAIN ORDER BY CLOCK LEAF
# Neighbours on different leaves of the tree each need a hold buffer on the scan input, so every
# chain keeps its own flops and is stitched again leaf by leaf. The leaves follow each other in
# the mean position of their flops in the placed order, and a leaf's flops keep that order.
set block [ord::get_db_block]
set same_before 0
set same_after 0
set links 0

# Follows a chain link from a net through buffers and inverters. It returns the net that holds the
# next scan input with that input, or, at the end of the chain, the net to join and the pin or port
# to join it: the input of the buffer that drives scan_out alone, or the port itself. Buffers on
# the way can also drive functional logic, whose repair trees can be large, so none of them is
# moved. An inverter on a link only turns the chain's polarity, which the scan check follows.
# Repair can also use the kit's clock inverters (CKINVDC) on a link.
proc scan_link { start port } {
  set pending [list $start]
  for { set visited 0 } { [llength $pending] && $visited < 4096 } { incr visited } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        return [list $net $iterm scan]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] ne $port } {
        continue
      }
      if { $net eq $start } {
        return [list $start $bterm end]
      }
      set iterms [$net getITerms]
      if { [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] } {
        return [list $start NULL none]
      }
      return [list $start [[[lindex $iterms 0] getInst] findITerm A] end]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return [list $start NULL none]
}

foreach group $::env(SCAN_GROUPS) {
  lassign [split $group :] first last
  for { set port_index $first } { $port_index <= $last } { incr port_index } {

    # Walk the chain
    set port "scan_out\[$port_index\]"
    set link [scan_link [[$block findBTerm "scan_in\[$port_index\]"] getNet] $port]
    set head [lindex $link 0]
    set order {}
    set feeds {}
    while { 1 } {
      lassign $link net item kind
      if { $kind eq "none" || [llength $order] > $::env(SCAN_MAX_CHAIN) } {
        utl::error FLW 941 "Scan chain $port_index does not run from its scan_in to its scan_out."
      }
      if { $kind eq "end" } {
        set tail $item
        break
      }
      set flop [$item getInst]
      lappend order $flop
      set link [scan_link [[$flop findITerm QN] getNet] $port]
      dict set feeds $flop [lindex $link 0]
    }

    # Group by leaf
    set leaves {}
    set position 0
    foreach flop $order {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
      incr position
    }
    set ranked {}
    dict for {leaf members} $leaves {
      set mean [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members]) }]
      lappend ranked [list $mean [lmap member $members { lindex $member 1 }]]
    }
    set reordered {}
    foreach leaf [lsort -real -index 0 $ranked] {
      lappend reordered {*}[lindex $leaf 1]
    }
    if { [regexp $::env(SCAN_FIRST_STAGE) [[lindex $reordered end] getName]] } {
      set reordered [lreplace $reordered end-1 end [lindex $reordered end] [lindex $reordered end-1]]
    }

    # Count neighbours on one leaf
    foreach flops [list $order $reordered] counter {same_before same_after} {
      for { set index 1 } { $index < [llength $flops] } { incr index } {
        if { [[[lindex $flops $index] findITerm CLK] getNet] eq [[[lindex $flops $index-1] findITerm CLK] getNet] } {
          incr $counter
        }
      }
    }
    incr links [expr { [llength $order] - 1 }]

    # Stitch again
    set net $head
    foreach flop $reordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [dict get $feeds $flop]
    }
    $tail disconnect
    $tail connect $net
    puts "Scan chain $port_index: [llength $reordered] flops on [dict size $leaves] clock leaves"
  }
}
puts "Scan neighbours on one clock leaf: $same_before of $links before, $same_after after"
