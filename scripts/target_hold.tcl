# Hold buffer target

set database [input_file TARGET_DB]
set stage [expr {[info exists ::env(TARGET_STAGE)] ? $::env(TARGET_STAGE) : "final"}]
source flow/load.tcl
read_db $database

# Sum the standard cells and the hold buffers
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![standard_cell $master]} {
    continue
  }
  set area [liberty_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0.0} {
  error "no standard cells in $database"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figures [format "%.1f%% (limit 10%%), %s hold buffers, %.1f of %.1f um2 of standard cells" \
  $share [thousands $hold_count] $hold_area $cell_area]

# Judge the share
# Hold repair runs after the clock tree, so only the placed database may have none.
if {$hold_count == 0 && $stage ne "placed"} {
  verdict 0 "not measured: $database has no hold buffers, so hold repair has not run on it"
}
if {$hold_count == 0} {
  verdict 1 "$figures, placed database before hold repair"
}
verdict [expr {$share < 10.0}] $figures
