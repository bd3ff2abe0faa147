source [file join [file dirname [info script]] flat_read.tcl]

set mode $::env(FLAT_MODE)
set failed 0

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Early and late arrival at a pin of what the rising core clock launches, in ps,
# then the late arrival of each edge (empty where the edge does not arrive).
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text _ rise_early rise_late fall_early fall_late]} {
    return {}
  }
  set early {}
  set late {}
  set edges {}
  foreach {first last} [list $rise_early $rise_late $fall_early $fall_late] {
    if {$first ne "---"} {
      lappend early $first
      lappend late $last
      lappend edges $last
    } else {
      lappend edges {}
    }
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] {*}$edges
}

# CLOCKED REGISTERS
# A clock gate whose enable is held by case analysis can stop the clock in the
# timer, and the registers behind it would then pass untimed.
set registers [all_registers -clock_pins]
set clocked [all_registers -clock_pins -clock [all_clocks]]
set unclocked [expr {[llength $registers] - [llength $clocked]}]
puts "$mode $corner: [llength $registers] register clock pins, $unclocked without a clock"
if {$unclocked} {
  incr failed
}

# SLACK
set sides {min}
if {$::env(FLAT_ROLE) eq "slow"} {
  set sides {max min}
}
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  # The paths come one a group, so the worst is taken over all of them.
  set inner [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay $side -group_path_count 1 -sort_by_slack]
  set inner_worst none
  set inner_slack 1e9
  foreach path $inner {
    if {[$path slack] < $inner_slack} {
      set inner_slack [$path slack]
      set inner_worst "[ps $inner_slack] ps at [get_full_name [$path pin]]"
    }
  }
  if {![llength $inner]} {
    puts "$mode $corner $check: no path between registers"
    incr failed
  }
  puts "$mode $corner $check: worst [ps $worst] ps, total negative [ps $total] ps, worst between registers $inner_worst"
  if {$worst < 0} {
    incr failed
  }
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -digits 1
}

# PORT LEGS
# Each partition port group is read from its budget lines in the partition's
# constraints. Inputs are measured at their first cell inside the partition,
# outputs at their last, both against the mean clock arrival at the partition's
# registers.
if {$::env(FLAT_BLOCK) ne ""} {
  set text [read [open $::env(FLAT_BLOCK_SDC)]]
  regexp {set_clock_uncertainty -setup ([0-9.]+)} $text _ uncertainty
  set groups [regexp -all -inline \
    {set_(input|output)_delay \{\*\}\$\w+ -max ([0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]} $text]
  if {![llength $groups]} {
    error "no port budgets in $::env(FLAT_BLOCK_SDC)"
  }
  # Minimum budgets: the earliest that an input may arrive, after the mean clock
  # arrival. An input's early leg must not come in under it.
  set minimums {}
  foreach {_ direction budget ports} [regexp -all -inline \
    {set_(input|output)_delay \{\*\}\$\w+ -min (-?[0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]} $text] {
    dict set minimums $direction,$ports $budget
  }
  set period [get_property [get_clocks clk] period]
  set over 0
  puts [format "%-8s %-6s %-34s %8s %8s %8s %8s %8s %8s" instance side ports budget leg setup hold \
    minimum early]
  foreach instance [get_cells -filter "ref_name == $::env(FLAT_BLOCK)"] {
    set name [get_full_name $instance]
    set midpoints {}
    foreach pin $registers {
      set pin_name [get_full_name $pin]
      if {![string match $name/* $pin_name] || [get_property [$pin instance] ref_name] eq "fakeram_256x64"} {
        continue
      }
      lassign [arrival $pin] early late
      lappend midpoints [expr {($early + $late) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}]
    puts "$name: mean clock arrival at [llength $midpoints] registers [format %.1f $mean] ps"

    foreach {_ direction budget patterns} $groups {
      set leaves {}
      foreach pattern $patterns {
        foreach port [get_pins -quiet $name/$pattern] {
          set net [get_nets -quiet [get_full_name $port]]
          foreach leaf [get_pins -quiet -of_objects $net] {
            if {[string match $name/* [get_full_name $leaf]] && ![get_property $leaf is_hierarchical]
                && [get_property $leaf direction] eq [dict get {input input output output} $direction]} {
              lappend leaves $leaf
            }
          }
        }
      }
      if {![llength $leaves]} {
        error "$name: no cell inside on the ports $patterns"
      }
      if {![dict exists $minimums $direction,$patterns]} {
        error "$name: no minimum budget for the ports $patterns"
      }
      set minimum [dict get $minimums $direction,$patterns]
      set leg -1e9
      set early_leg 1e9
      set setup 1e9
      set longest ""
      foreach leaf $leaves {
        lassign [arrival $leaf] early late rise_late fall_late
        if {$late eq ""} {
          continue
        }
        if {$direction eq "input"} {
          set early_leg [expr {min($early_leg, $early - $mean)}]
        }
        set slack [get_property $leaf slack_max]
        if {$direction eq "input"} {
          set this [expr {$late - $mean}]
        } else {
          # An output's required time is taken edge by edge, since the latest
          # arrival and the worst slack can belong to different edges.
          set this -1e9
          foreach edge {rise fall} edge_late [list $rise_late $fall_late] {
            set edge_slack [get_property $leaf slack_max_$edge]
            if {$edge_late ne "" && [string is double -strict $edge_slack] && $edge_slack < 1e20} {
              set this [expr {max($this, $mean + $period - $uncertainty - ($edge_late + $edge_slack))}]
            }
          }
        }
        if {$this > $leg} {
          set leg $this
          set longest [get_full_name $leaf]
        }
        set setup [expr {min($setup, $slack)}]
      }
      set paths [find_timing_paths -through $leaves -path_delay min -group_path_count 1]
      set hold [expr {[llength $paths] ? [ps [[lindex $paths 0] slack]] : "none"}]
      set verdict [expr {$leg > $budget ? "over" : ""}]
      if {$leg > $budget} {
        incr over
        incr failed
      }
      # An output's minimum budget is the outside's hold requirement; only the
      # inputs' early legs are measured here.
      if {$direction eq "input"} {
        if {$early_leg < $minimum} {
          set verdict under
          incr over
          incr failed
        }
        set early_text [format %.1f $early_leg]
      } else {
        set early_text -
      }
      puts [format "%-8s %-6s %-34s %8.1f %8.1f %8.1f %8s %8.1f %8s %-5s %s" [get_name $instance] $direction \
        [string range [join [lrange $patterns 0 2]] 0 33] $budget $leg $setup $hold $minimum $early_text \
        $verdict $longest]
    }
  }
  puts "$over port groups over their budget or under their minimum"
}

if {$failed} {
  puts "FLAT TIMING FAIL ($mode $corner)"
  exit 1
}
puts "FLAT TIMING PASS ($mode $corner)"
