foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)

# The constraints pick each port's reference register by its clock arrival, so
# the parasitics go in first, as in sign-off.
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set report [open $::env(REPORT_OUT) w]

# SLACK
puts $report [format "%-5s %-2s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# CLOCK FROM THE CORNER PIN
# At the top, spine registers are timed here. A partition's registers and SRAM clock pins are counted as the
# arrival at its clk port plus the spread of its published clock model, derated as the
# constraints derate the late clock path, so those figures are estimates.
if { $mode eq "func" && [info exists ::env(BANK_CLOCK_MODEL)] } {
  set file [open $::env(BANK_CLOCK_MODEL)]
  set model [read $file]
  close $file
  # A Tcl expression takes the greed of its first quantifier, so one expression across the
  # corners can match the last corner. This corner's figures are cut out first.
  set start [string first "\"$corner\":" $model]
  set start [expr { $start < 0 ? -1 : [string first {"all_sinks":} $model $start] }]
  set figures [expr { $start < 0 ? "" : [string range $model $start [string first "\}" $model $start]] }]
  if { ![regexp {"min_ps":\s*([0-9.]+),\s*"mean_ps":\s*([0-9.]+),\s*"max_ps":\s*([0-9.]+)} $figures -> model_min model_mean model_max] } {
    error "no $corner corner in $::env(BANK_CLOCK_MODEL)"
  }
  set derate 1.05

  set spine {}
  set ports {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      dict set ports [get_full_name $pin] $arrival
    } else {
      lappend spine $arrival
    }
  }
  if { [dict size $ports] != 4 || ![llength $spine] } {
    error "clk reaches [dict size $ports] partition ports and [llength $spine] spine registers"
  }
  set spine_min [tcl::mathfunc::min {*}$spine]
  set spine_max [tcl::mathfunc::max {*}$spine]
  set spine_mean [expr { [tcl::mathop::+ {*}$spine] / [llength $spine] }]
  puts $report [format "clk late arrival from the corner pin, %s: spine registers (%d) %.1f / %.1f / %.1f ps (min / mean / max)" \
    $corner [llength $spine] $spine_min $spine_mean $spine_max]
  set low $spine_min
  set high $spine_max
  dict for {pin arrival} $ports {
    set first [expr { $arrival + $derate * $model_min }]
    set last [expr { $arrival + $derate * $model_max }]
    puts $report [format "  %s %.1f ps, its registers and SRAMs %.1f to %.1f ps (estimate)" $pin $arrival $first $last]
    set low [expr { min($low, $first) }]
    set high [expr { max($high, $last) }]
  }
  puts $report [format "  insertion at most %.1f ps, skew %.1f ps over every register and SRAM clock pin (estimate)" \
    $high [expr { $high - $low }]]
}

# CELLS
# Hold buffers are counted by the repair's instance names. Taps, fillers, decaps and
# partitions count in neither share.
if { $mode eq "func" && $corner eq "SS" } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  set hold 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set size [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    incr cells
    set area [expr { $area + $size }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
    if { [string match hold* [$inst getName]] } {
      incr hold
      set hold_area [expr { $hold_area + $size }]
    }
  }
  puts $report [format "$::env(REPORT_CELLS) cells %d, area %.1f um2, SLVT %d (%.1f%%), hold buffers %d, %.1f um2 (%.1f%% of cell area)" \
    $cells $area $slvt [expr { 100.0 * $slvt / $cells }] $hold $hold_area [expr { 100.0 * $hold_area / $area }]]
}
close $report
