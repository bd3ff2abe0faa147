set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Leaf trees go on M4 and M5, and the platform's estimate of 51 ohm/um overstates them.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Synthesis gives the spine's clock gates the kit's weakest RVT gate, whose delay into a tree's
# first buffer made the gated branches the latest of the spine. They get the strong SLVT gate
# before the trunk and the trees are built around them.
set swapped 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster [$db findMaster $::env(CLOCK_GATE_MASTER)]
    incr swapped
  }
}
puts "Clock gates given $::env(CLOCK_GATE_MASTER): $swapped"
detailed_placement

proc trunk_buffer { name input output x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffers every step along a path of points, ending at its last point. The nets between them
# are returned, the last one first. A buffer's output net takes its name with _out, since a
# netlist cannot give a cell and a wire one name.
proc buffer_path { prefix input points } {
  set step [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP)]
  set length 0
  set sections {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set section [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    lappend sections [list $x0 $y0 $x1 $y1 $length $section]
    set length [expr { $length + $section }]
  }
  set count [expr { max(1, int(ceil(double($length) / $step))) }]
  set nets [list $input]
  for { set index 1 } { $index <= $count } { incr index } {
    set at [expr { double($length) * $index / $count }]
    foreach section $sections {
      lassign $section x0 y0 x1 y1 start size
      if { $at <= $start + $size || $section eq [lindex $sections end] } {
        set share [expr { $size > 0 ? ($at - $start) / $size : 1.0 }]
        set x [expr { $x0 + $share * ($x1 - $x0) }]
        set y [expr { $y0 + $share * ($y1 - $y0) }]
        break
      }
    }
    set output [clock_net $prefix${index}_out]
    trunk_buffer $prefix$index [lindex $nets end] $output $x $y
    lappend nets $output
  }
  return [lreverse $nets]
}

# PARTITIONS AND SPINE
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "smu_bank" } {
    lappend banks $inst
  }
}
set spine_left 0
set spine_right [$core xMax]
set lower_row [$core yMax]
foreach bank $banks {
  set box [$bank getBBox]
  if { [$box xMin] <= [$core xMin] } {
    set spine_left [expr { max($spine_left, [$box xMax]) }]
  } else {
    set spine_right [expr { min($spine_right, [$box xMin]) }]
  }
  set lower_row [expr { min($lower_row, [$box yMin]) }]
}
set spine_x [expr { ($spine_left + $spine_right) / 2 }]

# CLOCK SOURCE
set port [$block findBTerm clk]
set clock [$port getNet]
set port_box [$port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]

# SINKS
# The root sits level with the mean height of the four partition clock ports, in the channel
# between the rows, so that each port is the same distance away.
set bank_pins {}
set spine_sinks {}
set root_y 0
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "smu_bank" } {
    lappend bank_pins $iterm
    set box [$iterm getBBox]
    incr root_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  } elseif { [$iterm isInputSignal] } {
    lappend spine_sinks $iterm
  }
}
if { [llength $bank_pins] != 4 } {
  utl::error FLW 921 "The clock reaches [llength $bank_pins] partition ports, not four."
}
set root_y [expr { $root_y / 4 }]

# TRUNK
# The trunk runs from the corner pin along the middle of the lower channel to the spine's centre
# line and up it to the root.
set channel_y [expr { ([$core yMin] + $lower_row) / 2 }]
set first_x [expr { [$core xMin] + [ord::microns_to_dbu 2.0] }]
set trunk [buffer_path clock_trunk $clock [list \
  [list $first_x $channel_y] [list $spine_x $channel_y] [list $spine_x $root_y]]]
set root_net [lindex $trunk 0]
set trunk_nets [lrange $trunk 0 end-1]

# PARTITION BRANCHES
# One buffer beside the root drives each partition clock port.
set branch_nets {}
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  set side [expr { [$box xMin] < $spine_x ? -1 : 1 }]
  set level [expr { [$box yMin] < $root_y ? -1 : 1 }]
  set name clock_bank[string index [[$iterm getInst] getName] end]
  set net [clock_net ${name}_out]
  $iterm disconnect
  $iterm connect $net
  trunk_buffer $name $root_net $net [expr { $spine_x + $side * [ord::microns_to_dbu 3.0] }] \
    [expr { $root_y + $level * [ord::microns_to_dbu 1.0] }]
  lappend branch_nets $net
}

# SPINE GROUPS
# The spine's own flops fall into a bottom, a hub and a top group by height, a third of the core
# each. The bottom and top groups are reached by a buffered branch down or up the spine's centre
# line to the middle of their sinks, the hub group from the root itself. The clock gates get a tap
# of their own beside the root, so that each gated tree can be balanced on its own.
set third [expr { [$core dy] / 3 }]
set groups {bottom {} hub {} top {} gates {}}
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if { [string match ICG* [[$inst getMaster] getName]] } {
    dict lappend groups gates $iterm
  } elseif { $y < [$core yMin] + $third } {
    dict lappend groups bottom $iterm
  } elseif { $y > [$core yMax] - $third } {
    dict lappend groups top $iterm
  } else {
    dict lappend groups hub $iterm
  }
}

set tap_nets {}
dict for {group sinks} $groups {
  if { ![llength $sinks] } {
    utl::error FLW 922 "The spine's $group group has no clock sinks."
  }
  set centre 0
  foreach iterm $sinks {
    incr centre [lindex [[$iterm getInst] getLocation] 1]
  }
  set centre [expr { $centre / [llength $sinks] }]
  if { $group in {hub gates} } {
    set side [expr { $group eq "hub" ? 1 : -1 }]
    set path [list [list $spine_x $root_y] [list [expr { $spine_x + $side * [ord::microns_to_dbu 1.0] }] $root_y]]
  } else {
    set path [list [list $spine_x $root_y] [list $spine_x $centre]]
  }
  set nets [buffer_path clock_${group}_ $root_net $path]
  set tap [lindex $nets 0]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend branch_nets {*}[lrange $nets 1 end-1]
  lappend tap_nets [$tap getName]
  puts [format "Clock group %s: %d sinks, tap at %.1f um, %d branch buffers" $group [llength $sinks] \
    [expr { double($centre) / $dbu }] [expr { [llength $nets] - 1 }]]
}

# WIDE TRUNK
# Trunk and branches take twice the width and spacing of M7, which they are routed on.
create_ndr -name clock_trunk -width {M7 *2} -spacing {M7 *2}
foreach net [concat $trunk_nets $branch_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "Clock trunk: %d buffers to the root at %.1f %.1f um" [llength $trunk_nets] \
  [expr { double($spine_x) / $dbu }] [expr { double($root_y) / $dbu }]]

# TREES BELOW THE TAPS
# Clock gates' outputs and the register port clock get trees of their own, since the tree builder
# works only on the nets that it is given.
set gated_nets {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set register_clock [[[$block findBTerm reg_clk] getNet] getName]
set ::env(CTS_ARGS) [concat -clk_nets [list [concat $tap_nets $gated_nets $register_clock]] $::env(CTS_ARGS)]
puts "Tree nets: [llength $tap_nets] taps, [llength $gated_nets] gated nets and $register_clock"
