# Global placement

source flow/load.tcl
read_db $build/scan.odb
read_constraints constraints/pce_func.sdc
source $::env(SET_RC_TCL)

# Free the scan enable
# The functional SDC holds scan_en at 0, and the resizer leaves a constant net alone. Freed here, its
# thousands of loads get a buffer tree.
unset_case_analysis [get_ports scan_en]
apply_dont_use

# Check the macros
# Every macro must be fixed inside the core in R0 or MY, on the manufacturing grid, and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [find_macros] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" || [$inst getOrient] ni {R0 MY}} {
    error "macro $name is [$inst getPlacementStatus] in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Remove the synthesis buffers
# ABC leaves about 13,000 buffers, which the timing-driven placer would otherwise take apart one pin at a time.
remove_buffers

# Buffer the ports
# Each input and output port meets one buffer, so that the block's pins see one known load and drive, and no
# port meets logic directly. In run 015, 13 ports were left with none.
buffer_ports -inputs -outputs

# Place the cells, timing driven
# A target density of 0.60 sat too close to the 56.5% starting utilization of the frozen outline: once the
# timing-driven repair raised it to 0.627, the placer spread the cells to twice the wire length (run 038).
global_placement -timing_driven -density 0.65

# Stitch the scan chains by location
source flow/stitch.tcl

# Buffer long and high-fanout nets
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
check_supplies

write_db $build/placed.odb
write_def $build/placed.def
