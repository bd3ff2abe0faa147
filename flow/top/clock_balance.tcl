set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS BEHIND THE TREE
# Port delays count from the mean clock arrival once the tree is built. The flow's constraints
# leave scan_en and test_mode free, so that repair also sees the shift paths.
# The placed design still holds the functional mode's case analysis, which a second read of
# constraints would not undo.
unset_case_analysis [get_ports {scan_en test_mode}]
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK MODEL
# The partition's insertion from its clk port to its flops and SRAM clock pins at the slow corner,
# nominal, so the constraints' late derate is applied here.
set file [open $::env(BANK_CLOCK_MODEL)]
set model [read $file]
close $file
# A Tcl expression takes the greed of its first quantifier, so one expression across the
# corners can match the last corner. The slow corner's figures are cut out first.
set start [string first {"SS":} $model]
set start [expr { $start < 0 ? -1 : [string first {"all_sinks":} $model $start] }]
set figures [expr { $start < 0 ? "" : [string range $model $start [string first "\}" $model $start]] }]
if { ![regexp {"mean_ps":\s*([0-9.]+)} $figures -> bank_insertion] } {
  utl::error FLW 931 "No slow-corner insertion in $::env(BANK_CLOCK_MODEL)."
}
puts "Partition insertion at the slow corner: $bank_insertion ps (mean, nominal)"
set bank_insertion [expr { $bank_insertion * $::env(CLOCK_MODEL_DERATE) }]

proc is_tree_cell { inst } {
  regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins below a net, through buffers, inverters and clock gates.
proc sinks_below { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_cell $inst] } {
        lappend pending [[output_of $inst] getNet]
      } else {
        lappend sinks [$iterm getName]
      }
    }
  }
  return $sinks
}

proc late_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# BRANCHES
# A branch is entered at one pin: the head buffer of a spine group on the root net, the clock pin
# of a clock gate, or the buffer of a partition port. A partition branch counts as arriving at its
# port plus the model's insertion.
set branches {}
foreach group {bottom hub top} {
  set head [$block findInst clock_${group}_1]
  dict set branches $group [list $head A [sinks_below [[output_of $head] getNet]] 0.0]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    dict set branches [$inst getName] [list $inst CLK [sinks_below [[output_of $inst] getNet]] 0.0]
  }
}
foreach index {0 1 2 3} {
  set head [$block findInst clock_bank$index]
  dict set branches bank$index [list $head A [list u_bank$index/clk] $bank_insertion]
}

proc branch_arrivals { branches } {
  set arrivals {}
  dict for {name branch} $branches {
    lassign $branch head pin pins extra
    dict set arrivals $name [expr { [late_arrival $pins] + $extra }]
  }
  return $arrivals
}

proc report_branches { title arrivals } {
  set values [dict values $arrivals]
  puts [format "%s %.1f to %.1f ps" $title [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict for {name arrival} $arrivals {
    puts [format "  %-40s %6.1f ps" $name $arrival]
  }
}

# BALANCE
# The partitions hold most of the sinks, so the target is their branches' mean arrival, or the
# latest spine branch where one arrives later still. It is fixed before any buffer goes in, so a
# branch that overshoots does not raise it for the others. Every branch that arrives early gets
# delay buffers in series ahead of its head, placed beside it, until it is within half a buffer's
# delay of the target. The buffer's delay is taken from the first ones inserted.
set arrivals [branch_arrivals $branches]
report_branches "Clock branches before balancing, late arrival at the slow corner:" $arrivals
set partition_arrivals {}
set spine_latest 0.0
dict for {name arrival} $arrivals {
  if { [string match bank* $name] } {
    lappend partition_arrivals $arrival
  } else {
    set spine_latest [expr { max($spine_latest, $arrival) }]
  }
}
set target [expr { max([tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals], $spine_latest) }]
puts [format "Clock branch target: %.1f ps" $target]
set pad_delay 0.0
set pads 0
foreach round {1 2 3} {
  set inserted 0
  dict for {name branch} $branches {
    lassign $branch head pin
    set gap [expr { $target - [dict get $arrivals $name] }]
    set count [expr { $pad_delay > 0 ? int(round($gap / $pad_delay)) : ($gap > 10.0 ? 1 : 0) }]
    lassign [$head getLocation] x y
    for { set index 0 } { $index < $count } { incr index } {
      set pad [insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins [list [$head getName]/$pin] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name clock_pad -net_name clock_pad_out]
      set head [[ord::get_db_block] findInst [get_full_name $pad]]
      set pin A
      incr pads
      incr inserted
    }
    dict set branches $name [lreplace $branch 0 1 $head $pin]
  }
  if { !$inserted } {
    break
  }
  estimate_parasitics -placement
  set before $arrivals
  set arrivals [branch_arrivals $branches]
  if { $pad_delay == 0.0 } {
    set gains {}
    dict for {name arrival} $arrivals {
      if { $arrival - [dict get $before $name] > 1.0 } {
        lappend gains [expr { $arrival - [dict get $before $name] }]
      }
    }
    if { [llength $gains] } {
      set pad_delay [expr { [tcl::mathop::+ {*}$gains] / [llength $gains] }]
    }
  }
}
report_branches [format "Clock branches after %d delay buffers of %.1f ps:" $pads $pad_delay] $arrivals
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# SCAN ORDER
source flow/scan_reorder.tcl
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_branches "Clock branches after repair:" [branch_arrivals $branches]
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
