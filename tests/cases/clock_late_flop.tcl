# Bad case for the clock report: one flop clocked late
# Copies the clock-tree database with a chain of ten buffers put in front of one flop's clock pin, which makes
# that flop about 200 ps later than the others, so the report's skew target must fail on it.

source flow/load.tcl
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Pick the first scan flop
set flop ""
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no scan flop found"
}

# Put the chain in front of its clock pin
set clock_term [$flop findITerm CLK]
set net [$clock_term getNet]
lassign [$flop getLocation] x y
for {set index 0} {$index < 10} {incr index} {
  set buffer [odb::dbInst_create $block $master "late_clock_buffer_$index"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_$index"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$clock_term disconnect
$clock_term connect $net
puts "late clock chain before [$flop getName]/CLK"
write_db $::env(CHECK_BAD)
