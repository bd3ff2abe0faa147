# PORT AND PIN REGISTERS
# Each group of registers on a long leg is fenced beside the pins that it talks to. A fence holds
# only its registers, at half density, and the logic and buffers between stay free. Names are
# matched with or without the escapes that the netlist puts before brackets. The flow sources this
# file inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set ::row_height [$site getHeight]
set ::site_width [$site getWidth]
set ::fill 0.5
set ::core $core

# SPINE OUTLINE
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "smu_bank" && [regexp {(\d)$} [$inst getName] -> index] } {
    dict set banks $index [$inst getBBox]
  }
}
if { [dict size $banks] != 4 } {
  utl::error FLW 911 "Fences need four placed partitions, found [dict size $banks]."
}
set spine_left [expr { max([[dict get $banks 0] xMax], [[dict get $banks 2] xMax]) }]
set spine_right [expr { min([[dict get $banks 1] xMin], [[dict get $banks 3] xMin]) }]
set spine_width [expr { $spine_right - $spine_left }]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]

proc members { pattern } {
  set found {}
  set area 0
  set widest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      lappend found $inst
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
      set widest [expr { max($widest, [$master getWidth]) }]
    }
  }
  if { ![llength $found] } {
    utl::error FLW 912 "No instance matches $pattern."
  }
  return [list $found $area $widest]
}

# A fence spans one side of its box in full, and the other side is made a whole number of rows
# or sites deep so that it holds its members at the fill, and at least two rows or two of its
# widest cells.
proc fence { name pattern x0 y0 x1 y1 grow } {
  global fill row_height site_width core
  lassign [members $pattern] insts area widest
  set area [expr { max($area, 2.0 * $fill * $row_height * ($x1 - $x0)) }]
  if { $grow in {left right} } {
    set area [expr { max($area, 2.0 * $fill * $widest * ($y1 - $y0)) }]
  }
  set x0 [expr { [$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_width)) * $site_width }]
  set x1 [expr { [$core xMin] + int(floor(double($x1 - [$core xMin]) / $site_width)) * $site_width }]
  set y0 [expr { [$core yMin] + int(ceil(double($y0 - [$core yMin]) / $row_height)) * $row_height }]
  set y1 [expr { [$core yMin] + int(floor(double($y1 - [$core yMin]) / $row_height)) * $row_height }]
  set need [expr { $area / $fill }]
  switch $grow {
    up    { set y1 [expr { $y0 + int(ceil($need / ($x1 - $x0) / $row_height)) * $row_height }] }
    down  { set y0 [expr { $y1 - int(ceil($need / ($x1 - $x0) / $row_height)) * $row_height }] }
    right { set x1 [expr { $x0 + int(ceil($need / ($y1 - $y0) / $site_width)) * $site_width }] }
    left  { set x0 [expr { $x1 - int(ceil($need / ($y1 - $y0) / $site_width)) * $site_width }] }
    centre {
      set rows [expr { int(ceil($need / ($x1 - $x0) / $row_height)) }]
      set y0 [expr { $y0 - $rows / 2 * $row_height }]
      set y1 [expr { $y0 + $rows * $row_height }]
    }
  }
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Fence %s: %d instances in %.2f x %.2f um at %.2f %.2f" $name [llength $insts] \
    [expr { double($x1 - $x0) / $dbu }] [expr { double($y1 - $y0) / $dbu }] \
    [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }]]
  return [list $x0 $y0 $x1 $y1]
}

set clearance [ord::microns_to_dbu $::env(FENCE_CLEARANCE)]
set inner_left [expr { $spine_left + $clearance }]
set inner_right [expr { $spine_right - $clearance }]

# CROSSBAR OUTPUTS AND LANDING REGISTERS BESIDE EACH PARTITION
# Each bank's crossbar output registers and the landing registers of its read data face the
# partition's sector pins, whose byte slices run the height of its edge. The clock gates of both
# groups go with them.
dict for {index box} $banks {
  set pattern [format {^(u_xbar\.(g_bank\\?\[%d\\?\]\.|st_valid\\?\[%d\\?\])|u_resp\.g_land\\?\[%d\\?\]\.)} \
    $index $index $index]
  if { $index % 2 == 0 } {
    set edge [fence bank_edge$index $pattern [expr { [$box xMax] + $clearance }] [$box yMin] 0 [$box yMax] right]
    set inner_left [expr { max($inner_left, [lindex $edge 2] + $clearance) }]
  } else {
    set edge [fence bank_edge$index $pattern 0 [$box yMin] [expr { [$box xMin] - $clearance }] [$box yMax] left]
    set inner_right [expr { min($inner_right, [lindex $edge 0] - $clearance) }]
  }
}

# L2 LINK AT THE TOP EDGE
# The spine's own fences lie between the edge fences, since exclusive fences must not overlap.
fence l2_link {^u_l2_arb\.(l2_wr_|credit_in|drained_in)} \
  $inner_left 0 $inner_right [$core yMax] down

# LOAD RESPONSE, REGISTER PORT AND RESETS AT THE BOTTOM
fence spine_bottom {^u_resp\.lsu_ldr_|^u_regs\.|^u_rst\.} \
  $inner_left [$core yMin] $inner_right 0 up

# STORE AND LOAD REQUESTS AT THE HUB
fence hub_requests {^u_ingress\.(head_|spare_|lh_|ls_|st_ready_q|ld_ready_q)} \
  $inner_left $middle $inner_right $middle centre
