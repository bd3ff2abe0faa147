# Setup paths by class, for judging where a shorter period binds.
# Reads a level as flat_read.tcl does (FLAT_* variables), then takes the worst
# path into every endpoint whose setup slack is under GRADE_SLACK_PS and sorts
# the endpoints into classes: bounded crossings and reset paths, clock gate
# enables, port paths, partition port legs (flat only), SRAM reads and writes,
# and paths inside a partition or the spine by the unit that they end in.
# For each class it prints endpoints, failing endpoints, worst slack and total
# negative slack, then the worst path of each class in full.
source [file join [file dirname [info script]] flat_read.tcl]

set level $::env(GRADE_LEVEL)
set window $::env(GRADE_SLACK_PS)

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# The unit of an instance name: its first hierarchy level below the partition.
proc unit_of {name} {
  set name [string trimleft $name \\]
  if {[regexp {^u_bank[0-3]/(.*)$} $name _ inner]} {
    set name [string trimleft $inner \\]
  }
  if {[regexp {^([^./\[]+)[./\[]} $name _ unit]} {
    return $unit
  }
  return (top)
}

proc block_of {name} {
  if {[regexp {^(u_bank[0-3])/} [string trimleft $name \\] _ block]} {
    return $block
  }
  return ""
}

proc is_port {pin} {
  $pin is_top_level_port
}

proc port_class {name} {
  set name [regsub {\[.*} $name ""]
  foreach {pattern class} {
    lsu_* load-store rst_n bounded reg_rst_n bounded l2_* L2 reg_* register scan_* scan
    test_mode scan st_* {partition st/ld} ld_* {partition st/ld} ev_credit {partition ev_credit}
    rd_* {partition sector-out} ev_* {partition sector-out} cfg_* {partition cfg}
    sts_* {partition sts}
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}

proc ref_of {pin} {
  get_property [$pin instance] ref_name
}

proc classify {path level} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "" ? "" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "" : [get_name $capture]}]

  if {$launch ne $capture && $launch ne "" && $capture ne ""} {
    return "bounded crossing $launch to $capture"
  }
  if {[is_port $start] && [port_class $start_name] eq "bounded" && $level ne "bank"} {
    return "bounded reset $start_name"
  }
  if {![is_port $end] && [string match ICG* [ref_of $end]]} {
    set where [expr {[block_of $end_name] ne "" || $level eq "bank" ? "partition" : "spine"}]
    if {[string match *u_sram* $end_name] || [string match *u_mask.u_clk_gate* $end_name]} {
      return "clock gate enable, SRAM gate"
    }
    return "clock gate enable, $where [unit_of $end_name]"
  }
  if {[is_port $start]} {
    set class [port_class $start_name]
    if {$class eq "bounded"} {
      set class "partition cfg"
    }
    return "input port $class"
  }
  if {[is_port $end]} {
    return "output port [port_class $end_name]"
  }
  set start_block [block_of $start_name]
  set end_block [block_of $end_name]
  if {$start_block ne $end_block} {
    if {$end_block ne ""} {
      return "partition leg in"
    }
    return "partition leg out"
  }
  set where [expr {$end_block ne "" || $level eq "bank" ? "partition" : "spine"}]
  if {[ref_of $start] eq "fakeram_256x64"} {
    return "$where SRAM read"
  }
  if {[ref_of $end] eq "fakeram_256x64"} {
    return "$where SRAM write"
  }
  return "$where [unit_of $end_name]"
}

set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $window]
if {![llength $paths]} {
  puts "GRADE: no endpoint under $window ps"
}
set classes {}
foreach path $paths {
  set class [classify $path $level]
  set slack [$path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 failing 0 worst 1 tns 0 path $path]
  }
  dict with classes $class {
    incr count
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$slack < $worst} {
      set worst $slack
      set path $path
    }
  }
}

set total_failing 0
set total_tns 0
puts [format "GRADE %-44s %9s %8s %9s %11s" class endpoints failing worst_ps tns_ps]
foreach class [lsort [dict keys $classes]] {
  dict with classes $class {
    puts [format "GRADE %-44s %9d %8d %9s %11s" $class $count $failing [ps $worst] [ps $tns]]
    incr total_failing $failing
    set total_tns [expr {$total_tns + $tns}]
  }
}
puts [format "GRADE %-44s %9d %8d %9s %11s" all [llength $paths] $total_failing \
  [ps [sta::worst_slack_cmd max]] [ps $total_tns]]

foreach class [lsort [dict keys $classes]] {
  set path [dict get $classes $class path]
  puts "\n==== worst path of class: $class"
  report_checks -path_delay max -from [get_property $path startpoint] \
    -to [get_property $path endpoint] -format full_clock_expanded -digits 1 -fields {fanout cap slew}
}
