# Cell and macro count target

set database [input_file TARGET_DB]
source flow/load.tcl
read_db $database

# Count the placed standard cells and the macros
set cell_count 0
set macro_count 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
  } elseif {[standard_cell $master]} {
    incr cell_count
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
if {$unplaced > 0} {
  verdict 0 "[thousands $unplaced] of [thousands $cell_count] standard cells are not placed"
}

# Judge both counts
# The plan's 50,000 cells pass from 0.67 to 1.5 times that, the macros only at exactly 18.
set planned 50000
set lowest [expr {round(0.67 * $planned)}]
set highest [expr {round(1.5 * $planned)}]
set pass [expr {$cell_count >= $lowest && $cell_count <= $highest && $macro_count == 18}]
verdict $pass [format "%s standard cells (plan %s, %.2f times, pass %s to %s), %d macros (18 planned)" \
  [thousands $cell_count] [thousands $planned] [expr {double($cell_count) / $planned}] \
  [thousands $lowest] [thousands $highest] $macro_count]
