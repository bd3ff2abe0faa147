source [file join [file dirname [info script]] flat_read.tcl]

set insertion_limit 600.0
set skew_limit 100.0

# SINKS
# Every flop and SRAM clock pin on the core clock, with its early and late
# arrival of the rising edge from the clk pin.
set flops 0
set macros 0
set elsewhere 0
set unread {}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text _ early late]} {
    if {[regexp {\((\w+) \^\) r [-0-9.]+:} $text]} {
      incr elsewhere
    } else {
      lappend unread [get_full_name $pin]
    }
    continue
  }
  if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} {
    incr macros
  } else {
    incr flops
  }
  lappend arrivals [list $late $early [get_full_name $pin]]
}

# GROUPS
# A partition's sinks are its flops and its SRAM clock pins. A spine sink is
# traced back through the tree to the first clock gate and to the branch head
# that it hangs from (the bottom, hub, top or gate tap of the spine).
proc clock_input {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK A}} {
      return $pin
    }
  }
  return ""
}

proc branch_of {pin} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set source ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set source [$candidate instance]
    }
    if {$source eq ""} {
      break
    }
    set name [get_full_name $source]
    if {$gate eq "" && [string match ICG* [get_property $source ref_name]]} {
      set gate $name
    }
    if {[regexp {^clock_(bottom|hub|top|gates)_\d+$} $name _ head]} {
      return [expr {$gate eq "" ? "spine $head" : "spine $head, gate $gate"}]
    }
    set pin [clock_input $source]
    if {$pin eq ""} {
      break
    }
  }
  return "below the clk port, no spine branch"
}

set groups {}
foreach arrival $arrivals {
  lassign $arrival late early name
  if {[regexp {^(u_bank\d+)/} $name _ instance]} {
    set macro [expr {[get_property [[get_pins $name] instance] ref_name] eq "fakeram_256x64"}]
    set kind [expr {$macro ? "SRAM clock pins" : "flops"}]
    set group "$instance $kind"
  } else {
    set group [branch_of [get_pins $name]]
  }
  dict lappend groups $group $late
}
puts [format "%-52s %6s %9s %9s %9s %9s" "group ($corner, late arrival)" sinks earliest mean latest spread]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-52s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

set failed 0
if {[llength $unread]} {
  puts "[llength $unread] register clock pins with no clock, first [lindex $unread 0]"
  incr failed
}
if {![llength $arrivals]} {
  puts "no sink of clk"
  exit 1
}

# CLOCK TREE
# A sink's parent pins up to the clk pin come from the timer's clock path to it,
# because a net inside a partition ends at its port and cannot be followed up by
# name. The paths must form a tree.
set parent {}
set depth {}
set reconverged {}
set rootless {}
foreach arrival $arrivals {
  set child [lindex $arrival 2]
  set vertex [lindex [sta::Pin_vertices [get_pins $child]] 0]
  set pins [[sta::vertex_worst_arrival_path $vertex max] pins]
  if {[get_full_name [lindex $pins end]] ne "clk"} {
    lappend rootless $child
    continue
  }
  set level [expr {[llength $pins] - 1}]
  foreach pin [lrange $pins 1 end] {
    set name [get_full_name $pin]
    incr level -1
    if {[dict exists $parent $child]} {
      if {[dict get $parent $child] ne $name} {
        lappend reconverged $child
      }
      break
    }
    dict set parent $child $name
    dict set depth $name $level
    set child $name
  }
}
set children {}
dict for {child name} $parent {
  dict lappend children $name $child
}

# OCV SKEW
# The latest late and the earliest early arrival below each branching pin are
# carried up the tree, so that every pin pairs the latest late sink below one
# child with the earliest early sink below another.
set latest_below {}
set earliest_below {}
foreach arrival $arrivals {
  lassign $arrival late early name
  dict set latest_below $name [list $late $name]
  dict set earliest_below $name [list $early $name]
}
set ocv_skew ""
set unread_branches {}
set order {}
foreach name [dict keys $children] {
  lappend order [list [dict get $depth $name] $name]
}
foreach entry [lsort -integer -decreasing -index 0 $order] {
  set name [lindex $entry 1]
  set lates {}
  set earlies {}
  foreach child [dict get $children $name] {
    lappend lates [concat [dict get $latest_below $child] [list $child]]
    lappend earlies [concat [dict get $earliest_below $child] [list $child]]
  }
  set lates [lsort -real -decreasing -index 0 $lates]
  set earlies [lsort -real -index 0 $earlies]
  dict set latest_below $name [lrange [lindex $lates 0] 0 1]
  dict set earliest_below $name [lrange [lindex $earlies 0] 0 1]
  if {[llength $lates] < 2} {
    continue
  }

  # Best pair under two different children
  lassign [lindex $lates 0] late late_pin late_child
  lassign [lindex $earlies 0] early early_pin early_child
  if {$late_child eq $early_child} {
    lassign [lindex $lates 1] other_late other_late_pin
    lassign [lindex $earlies 1] other_early other_early_pin
    if {$late - $other_early >= $other_late - $early} {
      set early $other_early
      set early_pin $other_early_pin
    } else {
      set late $other_late
      set late_pin $other_late_pin
    }
  }

  with_output_to_variable text [list report_arrival -digits 3 [get_pins $name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text _ common_early common_late]} {
    lappend unread_branches $name
    continue
  }
  set pair [expr {$late - $early - ($common_late - $common_early)}]
  if {$ocv_skew eq "" || $pair > $ocv_skew} {
    set ocv_skew $pair
    set ocv_terms [list $late_pin $late $early_pin $early $name $common_late $common_early]
  }
}

if {[llength $rootless]} {
  puts "[llength $rootless] sinks whose clock path does not start at clk, first [lindex $rootless 0]"
  incr failed
}
if {[llength $reconverged]} {
  puts "[llength $reconverged] clock pins reached by two paths, first [lindex $reconverged 0]"
  incr failed
}
if {[llength $unread_branches]} {
  puts "[llength $unread_branches] branching pins with no rising clk arrival, first [lindex $unread_branches 0]"
  incr failed
}
if {$ocv_skew eq ""} {
  puts "no pair of sinks on clk"
  exit 1
}

# INSERTION AND SKEW
# Skew is the spread of late arrivals at one corner. The spread from the
# earliest early to the latest late arrival adds the derates and is shown too.
# Skew under OCV is the late arrival at one sink less the early arrival at
# another, less the late-early difference at the last pin their paths share.
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted end] latest _ latest_pin
lassign [lindex $sorted 0] earliest _ earliest_pin
set skew [expr {$latest - $earliest}]
set early_first [lindex [lsort -real -index 1 $arrivals] 0 1]
puts "corner $corner: $flops flop and $macros SRAM clock pins on clk, $elsewhere on other clocks"
puts [format "insertion %.1f ps at %s (at most %.0f)" $latest $latest_pin $insertion_limit]
puts [format "skew %.1f ps, earliest %.1f ps at %s (at most %.0f); with derates %.1f ps" \
  $skew $earliest $earliest_pin $skew_limit [expr {$latest - $early_first}]]
lassign $ocv_terms late_pin late early_pin early common_pin common_late common_early
puts [format "skew under OCV %.1f ps, late %.1f ps at %s, early %.1f ps at %s, common pin %s late %.1f ps, early %.1f ps (at most %.0f)" \
  $ocv_skew $late $late_pin $early $early_pin $common_pin $common_late $common_early $skew_limit]
if {$latest > $insertion_limit || $skew > $skew_limit || $ocv_skew > $skew_limit} {
  incr failed
}

if {$failed} {
  puts "FLAT CLOCK FAIL ($corner)"
  exit 1
}
puts "FLAT CLOCK PASS ($corner)"
