# Macro placement

source flow/load.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

# Find one macro by master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [find_macros] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Snap to the placement and M5 grids across, and to the row and M4 grids upward
proc snap_x {x} {
  return [expr {0.432 * round($x / 0.432)}]
}

proc snap_y {y} {
  return [expr {2.16 * round($y / 2.16)}]
}

# Place one macro at its lower left corner
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Read the core and the macro sizes
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set bank_master [[[find_macro fakeram_256x128 {u_local_bank0_lo}] getMaster] getConstName]
set bank_width [to_um [[[find_macro fakeram_256x128 {u_local_bank0_lo}] getMaster] getWidth]]
set bank_height [to_um [[[find_macro fakeram_256x128 {u_local_bank0_lo}] getMaster] getHeight]]
set record_width [to_um [[[find_macro fakeram_256x64 {u_record_lo}] getMaster] getWidth]]
set record_height [to_um [[[find_macro fakeram_256x64 {u_record_lo}] getMaster] getHeight]]
set lookup_width [to_um [[[find_macro fakeram7_256x34 {u_lookup_way0}] getMaster] getWidth]]
set lookup_height [to_um [[[find_macro fakeram7_256x34 {u_lookup_way0}] getMaster] getHeight]]

# Spacing
# The halo keeps rows off every macro edge. Back-to-back macros stand two halos apart, so no row is left
# between them, and a bank's channel holds its registers and its own taps.
set halo 2.16
set channel 15.12
set back_gap [expr {2 * $halo}]
set row_gap $halo
# Each record macro stands a little above the macro below it in the table column: fakeram_256x64 has its
# rdata[0] pin on M4 48 nm above its lower edge (LEF rectangle 0.000 0.048 0.024 0.072), closer to an abutting
# neighbour's obstruction than M4 spacing allows, which left one spacing marker under each record macro in runs
# 015 to 020. A gap of three M4 pitches moves no other macro; a gap of one halo stopped pdngen (PDN-0179, run 016).
set record_gap 0.144
# The lookup ways (fakeram7_256x34) have their rdata[0] pin at the same height, and run 024 left the same marker
# under each lookup way that abuts another once a net reached those pins: every macro of the column but the
# lowest stands one gap above the macro below it.
set column_width [expr {2 * $bank_width + $channel}]
set field_width [expr {2 * $column_width + 2 * $back_gap + $record_width}]
set band_width [expr {($core_x1 - $core_x0 - $field_width) / 2}]
set stack_height [expr {3 * $bank_height + 2 * $row_gap}]
set table_height [expr {2 * $record_height + 4 * $lookup_height + 5 * $record_gap}]
puts [format "Field %.2f um wide between bands of %.2f um; stack %.2f um in a core %.2f um tall" \
  $field_width $band_width $stack_height [expr {$core_y1 - $core_y0}]]
if {$band_width < 10.0 || $core_y0 + $halo + max($stack_height, $table_height) + $halo > $core_y1} {
  error "the staging field does not fit the core"
}

# Place the staging banks
# Each bank is a facing pair: the low half mirrored (pins on its east edge), the channel, then the high half
# unmirrored (pins on its west edge). Column A holds local banks 0 to 2 from the south, column B local bank 3
# and the peer banks next to the table.
puts "Macros:"
set column_a [snap_x [expr {$core_x0 + $band_width}]]
set column_b [snap_x [expr {$column_a + $column_width + $back_gap}]]
set rows_y0 [snap_y [expr {$core_y0 + $halo}]]
set banks {
  {local 0 a 0} {local 1 a 1} {local 2 a 2}
  {local 3 b 0} {peer 0 b 1} {peer 1 b 2}
}
foreach bank $banks {
  lassign $bank kind number column row
  set x [set column_$column]
  set y [snap_y [expr {$rows_y0 + $row * ($bank_height + $row_gap)}]]
  set lo [find_macro fakeram_256x128 "u_${kind}_bank${number}_lo\\M"]
  set hi [find_macro fakeram_256x128 "u_${kind}_bank${number}_hi\\M"]
  put $lo $x $y MY
  put $hi [snap_x [expr {$x + $bank_width + $channel}]] $y R0
}

# Place the transaction table
# The table column stands against the field's east side, mirrored so that its pins face the east band.
# Lookup ways fill it from the south, records above them, each macro one gap above the one below, every
# macro's east edge in line.
set table_east [snap_x [expr {$column_b + $column_width + $back_gap + $record_width}]]
set y $rows_y0
foreach {master pattern} {
  fakeram7_256x34 u_lookup_way0 fakeram7_256x34 u_lookup_way1 fakeram7_256x34 u_lookup_way2
  fakeram7_256x34 u_lookup_way3 fakeram_256x64 u_record_lo fakeram_256x64 u_record_hi
} {
  set inst [find_macro $master "${pattern}\\M"]
  set width [to_um [[$inst getMaster] getWidth]]
  set height [to_um [[$inst getMaster] getHeight]]
  if {$y > $rows_y0} {
    set y [expr {$y + $record_gap}]
  }
  put $inst [expr {$table_east - $width}] $y MY
  set y [expr {$y + $height}]
}

# Check that every macro is placed
foreach inst [find_macros] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] was not placed"
  }
}

write_db $build/macros.odb
