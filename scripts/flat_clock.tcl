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

# INSERTION AND SKEW
# Skew is the spread of late arrivals at one corner. The spread from the
# earliest early to the latest late arrival adds the derates and is shown too.
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted end] latest _ latest_pin
lassign [lindex $sorted 0] earliest _ earliest_pin
set skew [expr {$latest - $earliest}]
set early_first [lindex [lsort -real -index 1 $arrivals] 0 1]
puts "corner $corner: $flops flop and $macros SRAM clock pins on clk, $elsewhere on other clocks"
puts [format "insertion %.1f ps at %s (at most %.0f)" $latest $latest_pin $insertion_limit]
puts [format "skew %.1f ps, earliest %.1f ps at %s (at most %.0f); with derates %.1f ps" \
  $skew $earliest $earliest_pin $skew_limit [expr {$latest - $early_first}]]
if {$latest > $insertion_limit || $skew > $skew_limit} {
  incr failed
}

if {$failed} {
  puts "FLAT CLOCK FAIL ($corner)"
  exit 1
}
puts "FLAT CLOCK PASS ($corner)"
