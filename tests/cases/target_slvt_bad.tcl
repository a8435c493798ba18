# SLVT target bad case

read_db $::env(TARGET_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every third LVT logic cell to its SLVT twin
set seen 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regsub {_L$} $name _SL twin_name]} {
    continue
  }
  incr seen
  set twin [$db findMaster $twin_name]
  if {$seen % 3 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "Swapped $swapped cells to SLVT"

write_db $::env(TARGET_BAD)
