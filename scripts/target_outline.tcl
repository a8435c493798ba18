# Outline target

set database [input_file TARGET_DB]
set netlist [input_file TARGET_NETLIST]
source flow/load.tcl

# Measure the synthesized cells by Liberty area and the macros by outline
read_layout_views
read_verilog $netlist
link_design pce
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  } else {
    set cell_area [expr {$cell_area + [liberty_area $master]}]
    incr cell_count
  }
}
if {$cell_count == 0} {
  error "no cells in $netlist"
}

# Measure the core of the database
set placed [odb::dbDatabase_create]
odb::read_db $placed $database
set core [[[$placed getChip] getBlock] getCoreArea]
set width [to_um [$core dx]]
set height [to_um [$core dy]]
if {$width <= 0.0 || $height <= 0.0} {
  error "$database has no core area"
}

# Judge the shape and the starting utilization
set aspect [expr {$height / $width}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set pass [expr {abs($aspect - 1.5) <= 0.015 && abs($utilization - 54.0) <= 1.0}]
verdict $pass [format "core %.2f x %.2f um, height %.3f times width (1.5 within 1%%), starting utilization %.2f%% (54%% within 1 point) from %.1f um2 of %s synthesized cells and %.1f um2 of macros" \
  $width $height $aspect $utilization $cell_area [thousands $cell_count] $macro_area]
