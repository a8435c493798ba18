# Hold buffer target bad case

read_db $::env(TARGET_SOURCE)
set block [ord::get_db_block]

# Measure the standard cells
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cell_area [$master getArea]
  }
}

# Add hold buffers worth 15% of that area
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set count [expr {int(ceil(0.15 * $cell_area / [$buffer getArea]))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $buffer "hold_case_$i"
}
puts "Added $count hold buffers"

write_db $::env(TARGET_BAD)
