foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# ECO CELLS
# The new cells are highlighted in a window around them, with power and fill hidden.
gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false
gui::set_display_controls {Layers/M8} visible false
gui::set_display_controls {Layers/M9} visible false
gui::set_display_controls {Layers/V8} visible false
gui::set_display_controls {Instances/Physical/Fill cell} visible false

set names [split $::env(ECO_CELLS)]
set x0 ""
foreach name $names {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  set box [$inst getBBox]
  if { $x0 eq "" } {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
  select -type Inst -name $name -highlight 0
}
set margin [ord::microns_to_dbu 8.0]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [expr { max($x0 - $margin, [$die xMin]) }] [expr { max($y0 - $margin, [$die yMin]) }] \
  [expr { min($x1 + $margin, [$die xMax]) }] [expr { min($y1 + $margin, [$die yMax]) }]] {ord::dbu_to_microns $value}]
set image [file normalize $::env(IMAGE)]
save_image -area $area -resolution 0.03 $image
if { ![file exists $image] } {
  error "no picture written"
}
