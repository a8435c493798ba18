# Clean-up of the routed database

source flow/load.tcl
read_db $build/closed.odb
set block [ord::get_db_block]

# Remove the SRAM outputs' dangling nets
# An SRAM output bit that nothing reads leaves a net of one pin. The router still draws an access stub to it,
# and two such stubs on M4 broke the spacing to the neighbouring macro's obstruction. The pin is left open.
set removed 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $iterm disconnect
  odb::dbNet_destroy $net
  incr removed
}
puts "Dangling SRAM output nets removed: $removed"

write_db $build/eco.odb
