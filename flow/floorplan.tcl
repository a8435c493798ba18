# Floorplan

source flow/load.tcl
read_layout_views
read_verilog $build/synth.v
link_design pce

# Measure the synthesized cells and macros
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "Synthesized cells: %d, %.1f um2; macros: %.1f um2" $cell_count $cell_area $macro_area]

# Use the outline frozen at RTL freeze, with a margin for the pins on the row and track grids
set die_width 224.100
set die_height 333.990
set margin 2.16
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Die: %.3f x %.3f um" $die_width $die_height]
puts [format "Core: %.3f x %.3f um, aspect %.4f, starting utilization %.2f%%" $core_width $core_height \
  [expr {$core_height / $core_width}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the routing tracks
source $::env(MAKE_TRACKS)

write_db $build/floorplan.odb
