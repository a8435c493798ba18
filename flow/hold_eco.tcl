# Repair on the routed layout's extracted parasitics
# Run 016 met hold at both corners after the tree, on placement estimates, and missed it by up to 22.3 ps at FF
# once routed: the routed clock wires moved leaf arrivals by up to about 30 ps, and the scan input (SI) paths
# between neighbouring flops have little delay to spare. Raising the hold margin before routing would have put
# buffers on over 13,000 such paths (hold slack below 45 ps at placement), so the repair runs here, on the few
# that miss. Design rules (116 slew misses at SS in run 016) and setup (-30.5 ps at SS in run 017) are repaired in
# the same round, with the clock drivers whose sinks near the clock slew limit at the typical corner (one flop clock
# pin was over it in run 017).
# The new and changed nets are routed again in detailed routing's own session (flow/droute.tcl).

source flow/load.tcl
read_db $build/routed.odb
file mkdir $build/reports
set ::clock_tree_built 1
read_constraints constraints/pce_func.sdc
source $::env(SET_RC_TCL)
apply_dont_use
set block [ord::get_db_block]

# Read the routed layout's parasitics
# The typical corner's session (flow/clock_slew.tcl) extracted them, with ASAP7's one set of extraction rules,
# which serves every corner; each corner reads the file.
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/routed.spef
}
report_corner_slack "Routed, before the repair"

# Start incremental global routing
# The resizer then marks each net that it changes, and the end of the increment routes those again.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Upsize clock drivers, each by one step at most
# Each moves one step up its family: the buffers' BUFx2 to x24 (the tree's are SLVT x4, x6f, x8 and x12f), and
# ICGx1 to x5 (the clock gates and their clones). A driver outside these families, or at the top of its family,
# is left and counted.
set buffer_steps {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set gate_steps {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set upsized [dict create]
set largest_already 0
proc upsize_clock_driver {name why} {
  global buffer_steps gate_steps upsized largest_already block
  if {[dict exists $upsized $name]} {
    return
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock driver $name"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?|ICGx[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> size vt]} {
    puts "Clock driver $name: $master is neither a buffer nor a clock gate, left ($why)"
    incr largest_already
    return
  }
  set steps [expr {[string match BUF* $size] ? $buffer_steps : $gate_steps}]
  set step [lsearch -exact $steps $size]
  if {$step < 0} {
    error "clock driver $name ($master) is not in its family's steps"
  }
  if {$step == [llength $steps] - 1} {
    puts "Clock driver $name: $master is the largest of its family ($why)"
    incr largest_already
    return
  }
  set bigger [lindex $steps [expr {$step + 1}]]$vt
  replace_cell [get_cells $name] [lindex [get_lib_cells */$bigger] 0]
  puts "Clock driver $name: $master to $bigger ($why)"
  dict set upsized $name $bigger
}

# The drivers that the typical corner's session listed
set listed [open $build/clock_slew_drivers.txt]
foreach line [split [read $listed] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line] name master slew
  upsize_clock_driver $name "$slew ps of slew at the typical corner"
}
close $listed
puts "Clock drivers upsized for slew: [dict size $upsized], left as they were: $largest_already"

# The clock's latest branches are not upsized here
# Run 018 upsized the drivers of 1,755 sinks later than 340 ps at SS (142 drivers, each one step, and their
# drivers where 15 ps later still) in this round. Legalized and rerouted, the routed layout then read 382.8 ps of
# insertion and 100.1 ps of skew at SS (run 017: 370.6 and 89.3), 88.4 ps of skew at FF (73.9), and an upsized
# gate, u_ingress.u_tail_gate.u_gate_split_6 (ICGx3 to ICGx4), clocked its flops 60 ps after its input at FF,
# where the worst hold miss, -17.2 ps, ends on one of them; 8 of the 12 misses at FF end on u_ingress.tail
# (runs/018-routed-repair.rst). Clock changes move arrivals that the hold repair of the same round has already
# counted on, so none is made here beyond the slew list.

# Repair design rules, with scan_en free as after the tree
# A 10% slew margin allows for the change that rerouting brings: in run 017, repair on global-route parasitics
# left 354 pins over the 320 ps limit at SS once routed and extracted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the extracted parasitics
# Run 017's layout read -30.5 ps at SS here, after +22.5 ps at global route.
report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 1
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 1000
puts "Setup after repair"
report_checks -path_delay max -corner slow -format slack_only -digits 1

# Repair hold in the functional mode, at both corners, keeping setup
# This mode also times the scan inputs (SI) of the scan flops.
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
puts "Functional mode after hold repair"
report_checks -path_delay min -format slack_only -digits 1

# Repair hold on the paths between the clocks, as the shift mode times them
# The shift mode differs from the functional one in the clocks (both 10 ns, in phase), scan_en at 1 and the
# paths between clk and ring_clk, which it times for hold. With the functional mode's two hold exceptions between
# the clocks taken off, both rising edges stand at 0 ns, as in shift mode, with the same 10 ps of uncertainty.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# A lockup latch opens on the falling edge of ring_clk, at 5 ns, which falls between two edges of the 1 ns clk
# here but on no edge of the 10 ns shift clocks, so paths through the latches are left out (run 016's layout read
# -147.8 ps on one such path here and passes in shift mode).
set_false_path -hold -through [get_pins -quiet scan_lockup_*/Q]
puts "Paths between the clocks timed for hold"
report_checks -path_delay min -format slack_only -digits 1
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
report_checks -path_delay min -format slack_only -digits 1

# Legalize only the new and resized cells
# Every other cell is locked in place, so that its routing stays valid.
set changed {}
set held_status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set held_status $name PLACED
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach name [dict keys $held_status] {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose
check_supplies

# Take up the wires of every net on a new, resized or moved cell
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
destroy_wires [dict values $nets]
puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets to route again"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold_eco.rpt
write_db $build/hold_eco.odb
