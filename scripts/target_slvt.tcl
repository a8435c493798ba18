# SLVT share target

set database [input_file TARGET_DB]
source flow/load.tcl
read_db $database

# Count the standard cells by threshold voltage
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![standard_cell $master]} {
    continue
  }
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
if {$cell_count == 0} {
  error "no standard cells in $database"
}

# Judge the share
set share [expr {100.0 * $slvt_count / $cell_count}]
verdict [expr {$share <= 25.0}] [format "%.1f%% (limit 25%%), %s of %s standard cells end in _SL, taps, fill and decap left out" \
  $share [thousands $slvt_count] [thousands $cell_count]]
