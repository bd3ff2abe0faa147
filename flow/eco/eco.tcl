source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_released.odb 5_0_released.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set summary [open $::env(ECO_SUMMARY) w]

proc record {key value} {
  puts $::summary [list $key $value]
  puts "ECO $key: $value"
}

# RELEASED TIMING
# The sign-off parasitics of the released layout, one corner each.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 1
report_checks -path_delay min -corner slow -group_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -format end -digits 1

# ROUTING SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# REGISTER BLOCK
# New cells go to free sites beside the register block, the centre of the
# registers of the register unit. Those registers are fenced, and the fence
# holds registers alone, so new logic goes just outside it, on the side nearest
# the centre.
set sum_x 0
set sum_y 0
set count 0
foreach instance [$block getInsts] {
  if { [string match u_regs.* [$instance getName]] && [[$instance getMaster] isSequential] } {
    set box [$instance getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
}
if { $count == 0 } {
  error "no register of u_regs"
}
set centre_x [expr { $sum_x / $count }]
set centre_y [expr { $sum_y / $count }]
record register_block_centre_um [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

proc inside {box x y} {
  return [expr { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] }]
}

proc fenced {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if { [inside $box $x $y] } {
        return $box
      }
    }
  }
  return ""
}

set logic_x $centre_x
set logic_y $centre_y
set fence [fenced $centre_x $centre_y]
if { $fence ne "" } {
  set step [ord::microns_to_dbu 3.0]
  set core [$block getCoreArea]
  set best ""
  foreach spot [list [list $centre_x [expr { [$fence yMax] + $step }]] \
                     [list $centre_x [expr { [$fence yMin] - $step }]] \
                     [list [expr { [$fence xMin] - $step }] $centre_y] \
                     [list [expr { [$fence xMax] + $step }] $centre_y]] {
    lassign $spot x y
    if { ![inside $core $x $y] || [fenced $x $y] ne "" } {
      continue
    }
    set gap [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
    if { $best eq "" || $gap < $best } {
      set best $gap
      set logic_x $x
      set logic_y $y
    }
  }
  if { $best eq "" } {
    error "no free side of the register fence"
  }
}
record logic_spot_um [list [ord::dbu_to_microns $logic_x] [ord::dbu_to_microns $logic_y]]

# PATCH
source $::env(ECO_EDITS)

set touched {}
set added_cells {}

foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  odb::dbInst_create $block $master $name
  lappend added_cells $name
}

proc distance {instance x y} {
  set box [$instance getBBox]
  return [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
}

# Where the released layout has several nets of a source's function, the one
# with a pin nearest the new logic is taken.
proc resolve {name} {
  if { ![string match choice:* $name] } {
    return $name
  }
  if { [dict exists $::chosen $name] } {
    return [dict get $::chosen $name]
  }
  set best ""
  foreach candidate [lindex $::eco_choices [string range $name 7 end]] {
    set net [$::block findNet $candidate]
    if { $net eq "NULL" } {
      error "no net $candidate in the released layout"
    }
    foreach iterm [$net getITerms] {
      set gap [distance [$iterm getInst] $::logic_x $::logic_y]
      if { $best eq "" || $gap < $best } {
        set best $gap
        set nearest $candidate
      }
    }
  }
  if { $best eq "" } {
    error "no candidate for $name"
  }
  dict set ::chosen $name $nearest
  record chosen [list $name $nearest [ord::dbu_to_microns $best]]
  return $nearest
}
set chosen {}

proc eco_net {name} {
  set name [resolve $name]
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    if { ![string match eco_net* $name] } {
      error "no net $name in the released layout"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  dict set ::touched $name 1
  return $net
}

proc eco_connect {instance_name pin net_name} {
  set instance [$::block findInst $instance_name]
  if { $instance eq "NULL" } {
    error "no instance $instance_name"
  }
  set iterm [$instance findITerm $pin]
  if { $iterm eq "NULL" } {
    error "no pin $pin on $instance_name"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
  return $old
}

foreach pin $eco_pins {
  lassign $pin instance_name pin_name net_name
  if { [string match const:* $net_name] } {
    error "constant on $instance_name/$pin_name"
  }
  eco_connect $instance_name $pin_name $net_name
}

# Changed registers keep their cell and take the new next state.
set dead_nets {}
foreach entry $eco_changed {
  lassign $entry register root
  lappend dead_nets [eco_connect $register D $root]
}

# NEW REGISTERS
# Each is a scan flop in the fence of the nearest register on its clock, clocked
# from that register's leaf and stitched into the chain behind it.
foreach entry $eco_added {
  lassign $entry register master_name root output peers
  set nearest ""
  set best 0
  foreach peer $peers {
    set instance [$block findInst $peer]
    if { $instance eq "NULL" || [$instance findITerm SI] eq "NULL" } {
      continue
    }
    if { [[$instance findITerm SI] getNet] eq "NULL" || [[$instance findITerm QN] getNet] eq "NULL" } {
      continue
    }
    set scan_next {}
    foreach iterm [[[$instance findITerm QN] getNet] getITerms] {
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" } {
        lappend scan_next $iterm
      }
    }
    if { [llength $scan_next] != 1 } {
      continue
    }
    set gap [distance $instance $centre_x $centre_y]
    if { $nearest eq "" || $gap < $best } {
      set nearest $instance
      set best $gap
      set next_si [lindex $scan_next 0]
    }
  }
  if { $nearest eq "" } {
    error "no scan register on the clock of $register"
  }

  set flop [odb::dbInst_create $block [$db findMaster $master_name] $register]
  set group [$nearest getGroup]
  if { $group ne "NULL" } {
    $group addInst $flop
  }
  lappend added_cells $register
  eco_connect $register D $root
  eco_connect $register QN $output
  eco_connect $register CLK [[[$nearest findITerm CLK] getNet] getName]
  eco_connect $register SE [[[$nearest findITerm SE] getNet] getName]
  eco_connect $register SI [[[$nearest findITerm QN] getNet] getName]
  set next_name [[$next_si getInst] getName]
  eco_connect $next_name SI $output
  record scan_after [list $register [$nearest getName] $next_name]
  record clock_net [list $register [[[$nearest findITerm CLK] getNet] getName]]
}

# SWEEP
# Logic left without loads by the changed next states is removed.
set swept {}
while { [llength $dead_nets] } {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if { $net eq "NULL" || [llength [$net getBTerms]] } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads || $driver eq "" } {
    continue
  }
  set master [$driver getMaster]
  if { [$master isSequential] || [$master getType] ne "CORE" || [$driver isDoNotTouch] } {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept [$driver getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend dead_nets $input
  }
}
record swept_cells $swept

# FREE SITES
# Fill is taken out of a window around each spot, grown until it frees three
# times the area of the cells that go there.
proc free_window {x y cells} {
  set needed 0
  foreach instance $cells {
    set master [$instance getMaster]
    set needed [expr { $needed + [$master getWidth] * [$master getHeight] }]
  }
  set region [fenced $x $y]
  set half [ord::microns_to_dbu 2.0]
  while { 1 } {
    set freed 0
    set window {}
    foreach instance [$::block getInsts] {
      if { [[$instance getMaster] getType] ne "CORE_SPACER" } {
        continue
      }
      set box [$instance getBBox]
      set middle_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set middle_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { abs($middle_x - $x) < $half && abs($middle_y - $y) < $half
           && [fenced $middle_x $middle_y] eq $region } {
        lappend window $instance
        set freed [expr { $freed + [$box getDX] * [$box getDY] }]
      }
    }
    if { $freed >= 3 * $needed } {
      break
    }
    if { $half > [ord::microns_to_dbu 40.0] } {
      error "no room for the new cells near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    set half [expr { $half + [ord::microns_to_dbu 1.0] }]
  }
  foreach instance $window {
    lappend ::taken_fill [list [$instance getName] [[$instance getMaster] getName] \
      {*}[$instance getLocation] [$instance getOrient]]
    odb::dbInst_destroy $instance
  }
  foreach instance $cells {
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
  }
  record window_um [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr { 2 * [ord::dbu_to_microns $half] }]]
}

set registers {}
set logic {}
foreach name $added_cells {
  set instance [$block findInst $name]
  if { [$instance getGroup] ne "NULL" } {
    lappend registers $instance
  } else {
    lappend logic $instance
  }
}
set taken_fill {}
if { [llength $registers] } {
  free_window $centre_x $centre_y $registers
}
if { [llength $logic] } {
  free_window $logic_x $logic_y $logic
}

# PLACEMENT
# Released cells are locked while the new ones are legalized, so only new
# cells move.
set locked {}
foreach instance [$block getInsts] {
  if { [lsearch -exact $added_cells [$instance getName]] < 0
       && [$instance getPlacementStatus] eq "PLACED" } {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
check_placement -verbose
foreach instance $locked {
  $instance setPlacementStatus PLACED
}

# Fill that no new cell overlaps goes back under its own name.
set displaced {}
foreach fill $taken_fill {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr { $x + [$master getWidth] }]
  set y1 [expr { $y + [$master getHeight] }]
  set overlap 0
  foreach cell [concat $registers $logic] {
    set box [$cell getBBox]
    if { [$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y } {
      set overlap 1
      break
    }
  }
  if { $overlap } {
    lappend displaced $name
    continue
  }
  set instance [odb::dbInst_create $block $master $name]
  $instance setOrient $orient
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
}
record displaced_fill [lsort $displaced]
record added_cells [lsort $added_cells]

# ROUTING
# Only nets whose pins changed lose their wires.
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
record touched_nets [lsort $rerouted]
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close $summary
