set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc new_buffer { master name input output x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer { inst } {
  regexp {^(BUF|HB\d)} [[$inst getMaster] getName]
}

# Walks a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 32 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      return [[lindex $bterms 0] getName]
    }
    set source [driver $net]
    if { $source eq "NULL" } {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB\d|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Removes a driver and the buffers and ties behind it that then drive nothing.
proc remove_driver { iterm } {
  set inst [$iterm getInst]
  $iterm disconnect
  while { $inst ne "NULL" } {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|HB\d|TIE)} $master] } {
      break
    }
    set output [$inst findITerm [expr { [string match TIE* $master] ? ([string match TIEHI* $master] ? "H" : "L") : "Y" }]]
    if { [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1 } {
      break
    }
    set next NULL
    if { ![string match TIE* $master] } {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if { $input ne "NULL" && [llength [$input getITerms]] == 1 && ![llength [$input getBTerms]] } {
        set next [[lindex [$input getITerms] 0] getInst]
        odb::dbNet_destroy $input
      }
    } else {
      if { [$output getNet] ne "NULL" } {
        odb::dbNet_destroy [$output getNet]
      }
      odb::dbInst_destroy $inst
    }
    set inst $next
  }
}

# FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set port [clock_port [$inst findITerm CLK]]
    if { $port eq "" } {
      utl::error FLW 921 "Scan flop [$inst getName] has no clock from a port."
    }
    dict lappend domains $port [list {*}[centre $inst] $inst]
  }
}

# CHAINS
# Each group of ports takes the flops of one clock. The flops are cut into bands by height, one a
# chain, with lengths that differ by one flop at most, and each band is walked in rows of 5 um,
# turning at each row end.
set row_pitch [expr { 5 * $dbu }]
set chain_total 0
foreach group $::env(SCAN_GROUPS) {
  lassign [split $group :] first last clock
  if { ![dict exists $domains $clock] } {
    utl::error FLW 922 "No scan flop is clocked from $clock."
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  dict unset domains $clock
  set chains [expr { $last - $first + 1 }]
  set length [expr { int(ceil([llength $flops] / double($chains))) }]
  if { $length > $::env(SCAN_MAX_CHAIN) } {
    utl::error FLW 923 "$clock has [llength $flops] scan flops, $length a chain over $chains chains."
  }

  set start 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set port_index [expr { $first + $chain }]
    set size [expr { [llength $flops] / $chains + ($chain < [llength $flops] % $chains ? 1 : 0) }]
    set band [lrange $flops $start [expr { $start + $size - 1 }]]
    incr start $size
    set rows {}
    foreach flop $band {
      dict lappend rows [expr { [lindex $flop 1] / $row_pitch }] $flop
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set cells [lsort -integer -index 0 [dict get $rows $row]]
      if { !$forward } {
        set cells [lreverse $cells]
      }
      lappend order {*}[lmap flop $cells { lindex $flop 2 }]
      set forward [expr { !$forward }]
    }

    # A chain must not end on the first stage of a synchronizer, whose output is not sampled
    # safely in capture, so such a flop trades places with the one before it.
    if { [regexp $::env(SCAN_FIRST_STAGE) [[lindex $order end] getName]] } {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # A buffer beside the first flop takes the port, so that the port meets a buffer and not
    # the flop's scan input itself. Setup repair removed such buffers from critical scan
    # paths, so repair may not touch it.
    set net [new_net "scan_in_net$port_index"]
    lassign [centre [lindex $order 0]] x y
    set buffer [new_buffer BUFx2_ASAP7_75t_R "scan_in_buffer$port_index" \
      [[$block findBTerm "scan_in\[$port_index\]"] getNet] $net $x $y]
    $buffer setDoNotTouch 1
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if { $net eq "NULL" } {
        set net [new_net "scan_chain${port_index}_[$flop getName]"]
        [$flop findITerm QN] connect $net
      }
    }

    # The RTL ties the port low. The tie and its buffers go, and a buffer beside the last flop
    # drives the port.
    set port [[$block findBTerm "scan_out\[$port_index\]"] getNet]
    set source [driver $port]
    if { $source ne "NULL" } {
      remove_driver $source
    }
    lassign [centre [lindex $order end]] x y
    new_buffer BUFx2_ASAP7_75t_R "scan_out_buffer$port_index" $net $port $x $y
    puts "Scan chain $port_index on $clock: [llength $order] flops"
    incr chain_total
  }
}
if { [dict size $domains] } {
  utl::error FLW 924 "Scan flops on [dict keys $domains] have no chain."
}

# SCAN ENABLE TREE
# Buffers that earlier steps put on the net go. The sinks are clustered by location, 24 to a
# leaf buffer, and a band buffer for each of SCAN_EN_BANDS slices of the height drives the leaves
# of its band.
set scan_en [[$block findBTerm scan_en] getNet]
$scan_en setDoNotTouch 0
set flattened 1
while { $flattened } {
  set flattened 0
  foreach iterm [$scan_en getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![is_buffer $inst] } {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach load [$below getITerms] {
      $load disconnect
      $load connect $scan_en
    }
    odb::dbNet_destroy $below
    set flattened 1
    break
  }
}

set sinks {}
foreach iterm [$scan_en getITerms] {
  lappend sinks [list {*}[centre [$iterm getInst]] $iterm]
}
set sinks [lsort -integer -index 1 $sinks]
set bands $::env(SCAN_EN_BANDS)
set per_band [expr { int(ceil([llength $sinks] / double($bands))) }]
set leaves 0
for { set band 0 } { $band < $bands } { incr band } {
  set group [lsort -integer -index 0 [lrange $sinks [expr { $band * $per_band }] [expr { ($band + 1) * $per_band - 1 }]]]
  if { ![llength $group] } {
    continue
  }
  set band_net [new_net "scan_en_band$band"]
  set band_x 0
  set band_y 0
  set count 0
  for { set index 0 } { $index < [llength $group] } { incr index 24 } {
    set cluster [lrange $group $index [expr { $index + 23 }]]
    set leaf_net [new_net "scan_en_leaf$leaves"]
    set x 0
    set y 0
    foreach sink $cluster {
      lassign $sink sink_x sink_y iterm
      $iterm disconnect
      $iterm connect $leaf_net
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr { $x / [llength $cluster] }]
    set y [expr { $y / [llength $cluster] }]
    new_buffer BUFx4_ASAP7_75t_R "scan_en_leaf_buffer$leaves" $band_net $leaf_net $x $y
    incr band_x $x
    incr band_y $y
    incr count
    incr leaves
  }
  new_buffer BUFx8_ASAP7_75t_R "scan_en_band_buffer$band" $scan_en $band_net \
    [expr { $band_x / $count }] [expr { $band_y / $count }]
}
puts "Scan enable: [llength $sinks] sinks, $leaves leaf buffers, $bands band buffers"
global_connect
