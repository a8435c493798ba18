# Last setup repair on the routed layout, with the margin that rerouting takes
# The hold stage's two rounds judge each net that they change on its placement estimate, and detailed routing
# of those nets then takes part of the margin: in run 026 round 1 read +7.0 ps of setup at SS after its repair
# and -1.3 ps once rerouted and extracted, round 2 +5.1 ps and then -4.2 ps, the 8.3 and 9.3 ps that each round's
# routing took. The 7 endpoints left, u_txn_table.nq_peer_index[0] to [6], end a path from
# u_txn_table.notice_pick[0] through a buffer net of 34 loads, whose far load read 244 ps of slew after 78.8 ps
# of wire, and the notice pick's select of local_is_done; the launching flop's clock arrives 22.4 ps after the
# capturing one's, less pessimism. This stage repairs setup on the second round's routed layout and its
# extracted parasitics with a margin of 15 ps, more than either round lost, and hold where that repair took it
# below zero. The changed nets are then routed in detailed routing's own session (flow/droute.tcl), and the
# stage's extraction session (flow/clock_slew.tcl) also reads the clock pins' slew at the typical corner.

source flow/load.tcl
set repair_from [flow_setting FLOW_REPAIR_FROM rerouted_2]
set repair_to [flow_setting FLOW_REPAIR_TO close_eco]
read_db $build/$repair_from.odb
file mkdir $build/reports
set ::clock_tree_built 1
read_constraints constraints/pce_func.sdc
source $::env(SET_RC_TCL)
apply_dont_use
set block [ord::get_db_block]

# Estimate every net from the placement, then read the extracted parasitics over the estimates
# The resizer judges each net that it changes on its Steiner wires (clock nets on M5), as in the hold stage.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/$repair_from.spef
}
report_corner_slack "Routed, before the last setup repair"

# Start incremental global routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Note each cell's master, place and the net on each of its pins
# The repair swaps the inputs of commutative gates (SwapPinsMove), which moves nets between pins of a cell that
# keeps its master and place; the routed wires of those nets would still end on the other pin.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair setup with a margin of 15 ps
# Buffers are not removed, for the reason given at the hold stage's setup repair (flow/hold_eco.tcl): a removal
# inside incremental global routing can stop the session with GRT-0703.
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 1000 -skip_buffer_removal
report_corner_slack "Routed, after the last setup repair"

# Repair hold where the setup repair took it below zero, in the functional mode at both corners
# Every net that this stage leaves alone keeps its routed wires, so its hold stays as the second round left it.
repair_timing -hold -hold_margin 0 -max_buffer_percent 1
puts "Functional mode after hold repair"
report_checks -path_delay min -format slack_only -digits 1

# Legalize only the new and resized cells; every other cell is locked, so that its routing stays valid
set held_status [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set held_status $name PLACED
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
detailed_placement
dict for {name status} $held_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
check_supplies

# Take up the wires of every net on a new, resized, moved or pin-swapped cell, and route those nets globally
# A net that the repair left on no cell at all has its wires taken up as well.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  if {[dict exists $before $name]} {
    foreach old_net [lindex [dict get $before $name] 3] {
      set net [$block findNet $old_net]
      if {$old_net ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $old_net $net
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
destroy_wires [dict values $nets]
puts "ECO: $changed new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_$repair_to.rpt
write_db $build/$repair_to.odb
