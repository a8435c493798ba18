# Last setup repair on the finished routing: threshold-voltage swaps alone
# A repair that changes nets is judged on estimates for them until they are routed again: in run 027 the close
# stage estimated +15.2 ps of setup at SS from 7 resized cells and 10 pin swaps, and its routed layout read
# -0.3 ps (u_txn_table.nq_peer_index[3]). A swap to another threshold voltage keeps the cell's footprint and
# pins, so every routed wire stays valid and the extracted parasitics stay exact: this session extracts the
# routed layout once, lets the repair swap threshold voltages and nothing else, and holds each swap to an
# identical footprint and pin geometry. Hold is read before and after; a swap that takes it below zero stops
# the stage.

source flow/load.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints constraints/pce_func.sdc
source $::env(SET_RC_TCL)
apply_dont_use
set block [ord::get_db_block]

# Extract the routed layout; ASAP7's one set of extraction rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/eco.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/eco.spef
}
report_corner_slack "Finished routing, before the swaps"

# Worst hold slack over the loaded corners (ps), before the swaps
set hold_before [worst_slack -min]

# The resizer's netlist changes reach the global router's callbacks, which need its incremental mode
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 5 -sequence "vt_swap" -max_iterations 1000
report_corner_slack "Finished routing, after the swaps"

# Each swap keeps the footprint and every pin shape
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    error "the swaps made a new cell, $name"
  }
  if {[dict get $before $name] eq [$master getName]} {
    continue
  }
  set old [[ord::get_db] findMaster [dict get $before $name]]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] ||
      [pin_shapes $old] ne [pin_shapes $master]} {
    error "swap of $name from [$old getName] to [$master getName] changes the footprint or a pin"
  }
  puts "Swapped $name: [$old getName] to [$master getName]"
  incr swaps
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the swaps removed cells"
}
puts "Threshold-voltage swaps: $swaps"

set hold_after [worst_slack -min]
puts "Worst hold slack: $hold_before before the swaps, $hold_after after"
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "the swaps took hold to $hold_after"
}
write_db $build/vt_eco.odb
