# Floorplan check bad case

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Turn the first local bank's low half upside down
foreach inst [$block getInsts] {
  if {[regexp {u_local_bank0_lo} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}

# Move a write path pin to the east edge
set die [$block getDieArea]
set width [expr {double([$die xMax]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
place_pin -pin_name wr_valid -layer M4 -location [list $width 100.02] -pin_size {0.48 0.024} -force_to_die_boundary

# Widen the die by a site
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.054 * [[ord::get_db_tech] getDbUnitsPerMicron])}] [$die yMax]]

write_db $::env(CHECK_PLACED)
