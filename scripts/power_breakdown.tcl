# LIBRARIES
foreach lib $::env(POWER_LIBS) {
  if {![file readable $lib]} {
    error "missing library $lib"
  }
  read_liberty $lib
}

# NETLIST AND PARASITICS
foreach netlist $::env(POWER_NETLISTS) {
  if {![file readable $netlist]} {
    error "missing netlist $netlist"
  }
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

set spef $::env(POWER_SPEF)
if {![file readable $spef]} {
  error "missing parasitics $spef"
}
read_spef $spef
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# The constraints are in the library's picoseconds. The activity files give
# transitions per nanosecond.
set_cmd_units -time ns

set scene [sta::cmd_scene]
set out $::env(POWER_OUT)
set cells [get_cells *]
set macros [get_cells -quiet -filter "ref_name == $::env(POWER_MACRO)" *]
set macro_clocks {}
if {[llength $macros] > 0} {
  set macro_clocks [get_pins -of_objects $macros -filter "lib_pin_name == clk"]
}
if {[llength $macro_clocks] != [llength $macros]} {
  error "[llength $macros] macros but [llength $macro_clocks] macro clock pins"
}

# LEAF PINS
# Every signal pin of a cell, for the annotation count.
set leaf_pins {}
foreach cell $cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output bidirect} && [$pin net] ne "NULL"} {
      lappend leaf_pins $pin
    }
  }
}

# WINDOWS
foreach window $::env(POWER_WINDOWS) {
  set start [clock seconds]
  set file $out/activity_$window.txt
  if {![file readable $file]} {
    error "missing activity $file"
  }
  set stream [open $file]
  set nets 0
  set unknown 0
  while {[gets $stream line] >= 0} {
    lassign $line name density duty
    if {![info exists net_pins($name)]} {
      set net [get_nets -quiet $name]
      set net_pins($name) [expr {$net eq "" ? "-" : [get_pins -quiet -of_objects $net]}]
    }
    if {$net_pins($name) eq "-"} {
      incr unknown
      continue
    }
    incr nets
    if {[llength $net_pins($name)] > 0} {
      set_power_activity -pins $net_pins($name) -density $density -duty $duty
    }
  }
  close $stream

  # Pins on a clock net take the clock's own activity, which the dump repeats.
  # They are listed, so that a clock that leaks out of the tree is seen.
  set unannotated 0
  set clocked [open $out/clock_pins_$window.txt w]
  foreach pin $leaf_pins {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "clock"} {
      puts $clocked [get_full_name $pin]
    } elseif {$origin ne "user"} {
      incr unannotated
    }
  }
  close $clocked

  set design [sta::design_power $scene]
  set table [open $out/instances_$window.tsv w]
  foreach cell $cells {
    lassign [sta::instance_power $cell $scene] internal switching leakage
    puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] $internal $switching $leakage] \t]
  }
  close $table

  # The clock pin's share of each macro is what goes when the clock pins stop.
  set running {}
  foreach cell $macros {
    lappend running [lindex [sta::instance_power $cell $scene] 0]
  }
  if {[llength $macros] > 0} {
    set_power_activity -pins $macro_clocks -density 0 -duty 0
  }
  set table [open $out/macro_clocks_$window.tsv w]
  foreach cell $macros internal $running {
    set stopped [lindex [sta::instance_power $cell $scene] 0]
    puts $table [join [list [get_full_name $cell] [expr {$internal - $stopped}]] \t]
  }
  close $table

  set summary [open $out/summary_$window.txt w]
  puts $summary "nets $nets"
  puts $summary "unknown_nets $unknown"
  puts $summary "pins [llength $leaf_pins]"
  puts $summary "unannotated_pins $unannotated"
  puts $summary "design_w [lrange $design 0 3]"
  close $summary
  puts "window $window: $nets nets, $unknown unknown, $unannotated of [llength $leaf_pins] pins unannotated,\
    [format %.3f [expr {[lindex $design 3] * 1e3}]] mW, [expr {[clock seconds] - $start}] s"
}
