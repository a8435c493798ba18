# Repair on the routed layout's extracted parasitics
# Run 016 met hold at both corners after the tree, on placement estimates, and missed it by up to 22.3 ps at FF
# once routed: the routed clock wires moved leaf arrivals by up to about 30 ps, and the scan input (SI) paths
# between neighbouring flops have little delay to spare. Raising the hold margin before routing would have put
# buffers on over 13,000 such paths (hold slack below 45 ps at placement), so the repair runs here, on the few
# that miss. Design rules (116 slew misses at SS in run 016) and setup (-30.5 ps at SS in run 017) are repaired in
# the same round, with the clock drivers whose sinks near the clock slew limit at the typical corner (one flop clock
# pin was over it in run 017).
# Run 018's sign-off of this round's layout left three kinds of miss that the repair commands don't reach: a
# tie cell on 20 inputs across the field, a scan enable net whose new buffer the resizer judged without wires,
# and a gate clone whose two flops lie 24 um apart. The steps below mend each before the resizer runs.
# The new and changed nets are routed again in detailed routing's own session (flow/droute.tcl).

source flow/load.tcl
# FLOW_REPAIR_FROM names the routed database of this round (routed, or rerouted for the second round), whose
# parasitics flow/clock_slew.tcl extracted, and FLOW_REPAIR_TO the database that this session writes.
set repair_from [flow_setting FLOW_REPAIR_FROM routed]
set repair_to [flow_setting FLOW_REPAIR_TO hold_eco]
# The cells and nets that this session makes are named with eco (first round) or eco_2 (second round)
set tag [string map {hold_ ""} $repair_to]
read_db $build/$repair_from.odb
file mkdir $build/reports
set ::clock_tree_built 1
read_constraints constraints/pce_func.sdc
source $::env(SET_RC_TCL)
apply_dont_use
set block [ord::get_db_block]

# Read the routed layout's parasitics
# The typical corner's session (flow/clock_slew.tcl) extracted them, with ASAP7's one set of extraction rules,
# which serves every corner; each corner reads the file.
set_wire_rc -clock -layer M5
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/$repair_from.spef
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

# Nets that lose pins while none of their cells changes, whose wires are taken up with the changed cells' nets
set rewired [dict create]
# Nets that the steps below change, whose extracted parasitics give way to the placement estimate
set estimated [dict create]

# Give each tied input a tie cell of its own
# The RTL ties scan_out low, and synthesis joins that constant to other constant inputs once its buffers are
# gone; flow/stitch.tcl keeps the net as scan_tie_N. In run 018 one TIELOx1 tied 20 inputs across 51 by 210
# um, the resizer leaves tie nets alone, and u_txn_table.forward_b[11] D read 801 ps of slew there at SS. The
# input nearest each tie cell stays on it; every other one gets a tie cell beside it, legalized below.
set tied {}
foreach inst [$block getInsts] {
  if {[string match "TIE*" [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tied [list $inst $iterm]
      }
    }
  }
}
set ties_added 0
foreach entry $tied {
  lassign $entry tie output
  set net [$output getNet]
  lassign [$tie getLocation] tx ty
  set keyed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list [expr {abs($x - $tx) + abs($y - $ty)}] $iterm]
    }
  }
  if {[llength $keyed] < 2} {
    continue
  }
  foreach keyed_load [lrange [lsort -integer -index 0 $keyed] 1 end] {
    set load [lindex $keyed_load 1]
    incr ties_added
    drive_group [$tie getMaster] "tie_${tag}_$ties_added" "tie_${tag}_${ties_added}_net" {} \
      [[$output getMTerm] getName] [list $load]
    dict set estimated "tie_${tag}_${ties_added}_net" [$load getNet]
  }
  dict set rewired [$net getName] $net
  dict set estimated [$net getName] $net
  puts "Tie net [$net getName]: [llength $keyed] inputs, [expr {[llength $keyed] - 1}] given tie cells of their own"
}
puts "Tie cells added: $ties_added"

# Drive the loads of wide nets over the slew limit group by group
# A net whose routed loads read over 90% of the 320 ps limit (the Liberty views' max_transition, which is also
# the sign-off limit) at either corner, with at least 8 loads that lie apart, gets one buffer for each group of at
# most 12 neighbouring loads within 20 um, at the group's centre, each driven from the net. In run 018 the scan
# enable of 54 staging gate clones (net60946) read up to 510 ps on 31.7 fF of routed wire from one BUFx24
# 25 um away, after the resizer's own buffer had been judged without wires. Clock nets are left to the steps
# below.
set slew_listed_ps 288.0
set group_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 8 || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $slew_listed_ps} {
    lappend wide_nets [list $net $loads $worst]
  }
}
set group_buffers 0
foreach entry $wide_nets {
  lassign $entry net loads worst
  set groups [split_by_location $loads 12 [to_dbu 20.0]]
  if {[llength $groups] < 2} {
    puts [format "Net %s: %d loads at up to %.1f ps lie together, left to the repair" [$net getName] \
      [llength $loads] $worst]
    continue
  }
  foreach group $groups {
    incr group_buffers
    drive_group $group_buffer "slew_${tag}_$group_buffers" "slew_${tag}_${group_buffers}_net" [list A $net] Y $group
    dict set estimated "slew_${tag}_${group_buffers}_net" [[lindex $group 0] getNet]
  }
  dict set rewired [$net getName] $net
  dict set estimated [$net getName] $net
  puts [format "Net %s: %d loads at up to %.1f ps, driven in %d groups" [$net getName] [llength $loads] $worst \
    [llength $groups]]
}
puts "Wide nets over [format %.0f $slew_listed_ps] ps: [llength $wide_nets], group buffers added: $group_buffers"

# Buffer the output of a scan flop whose net reads over the slew limit
# Scan flops are barred from the resizer (DONT_USE_CELLS holds SDF*, so that only the scan stage makes them), so
# the repair can only buffer such a flop's loads, and the flop still drives the wire to those buffers. In run 020
# the QN output of u_deframer.resync_wait (SDFHx1) drove net _004675_, with two repair buffers and two gates on
# it, and wire60909/A read 325.9 ps at SS after two rounds of repair. A net that a scan flop drives, whose loads
# read over 90% of the limit at either corner and which the step above left, gets one buffer beside the flop
# that takes every load, so that the flop drives a short wire to one input.
set output_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set flop_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL} || [dict exists $estimated [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "SDF*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $slew_listed_ps} {
    continue
  }
  incr flop_buffers
  set flop [$driver getInst]
  set buffer [drive_group $output_buffer "flop_slew_${tag}_$flop_buffers" "flop_slew_${tag}_${flop_buffers}_net" \
    [list A $net] Y $loads]
  lassign [$flop getLocation] fx fy
  $buffer setLocation $fx $fy
  dict set rewired [$net getName] $net
  dict set estimated [$net getName] $net
  dict set estimated "flop_slew_${tag}_${flop_buffers}_net" [[lindex $loads 0] getNet]
  puts [format "Net %s: driven by scan flop %s (%s), %d loads at up to %.1f ps, buffered beside the flop" \
    [$net getName] [$flop getName] [[$flop getMaster] getName] [llength $loads] $worst]
}
puts "Scan flop outputs over [format %.0f $slew_listed_ps] ps buffered: $flop_buffers"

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

# Clone a clock gate whose flops lie apart, one clone for each further group of neighbours
# Returns the number of clones. Each clone takes the gate's clock, enable and test enable and stands at its
# group's centre; the group that holds the flop nearest the gate stays on it.
proc split_clock_gate {name span} {
  global block estimated tag
  set inst [$block findInst $name]
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_by_location $sinks 24 $span]
  if {[llength $groups] < 2} {
    return 0
  }
  lassign [$inst getLocation] gx gy
  set nearest 0
  set nearest_distance -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach iterm [lindex $groups $index] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
  }
  set clones 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    incr clones
    set clone [drive_group [$inst getMaster] "${name}_${tag}_$clones" "[$gated_net getName]_${tag}_$clones" \
      [gate_inputs $inst] GCLK [lindex $groups $index]]
    [[$clone findITerm GCLK] getNet] setSigType CLOCK
    foreach iterm [$clone getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set estimated [$net getName] $net
      }
    }
  }
  dict set estimated [$gated_net getName] $gated_net
  return $clones
}

# The drivers that the typical corner's session listed
# A listed clock gate whose flops lie more than 10 um apart is cloned; other listed drivers are upsized. In run
# 018 the gate u_staging.g_tx_entry[4].u_gate.u_gate_split_43 clocked two flops 24 um apart over 14.6 fF of
# routed wire, and its flop beyond read 72.7 ps at TT as an ICGx3 and still 66.7 ps once upsized to ICGx4:
# that slew is the wire's, which a clone beside the far flop takes off.
set gate_clones 0
set listed [open $build/clock_slew_drivers.txt]
foreach line [split [read $listed] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line] name master slew
  if {[string match "ICG*" $master]} {
    set clones [split_clock_gate $name [to_dbu 10.0]]
    if {$clones > 0} {
      puts "Clock gate $name: $clones clones for its flops apart ($slew ps of slew at the typical corner)"
      incr gate_clones $clones
      continue
    }
  }
  upsize_clock_driver $name "$slew ps of slew at the typical corner"
}
close $listed
puts "Clock gate clones added for slew: $gate_clones, drivers upsized: [dict size $upsized], left as they were: $largest_already"

# Estimate every net from the placement, read the extracted parasitics over the estimates, and estimate the
# changed nets again
# The resizer estimates each net that it changes from the source of estimates that it was given. With none (run
# 018 read the SPEF alone), it took them as wire load models with no wire (EST-0027), so the 24 buffers of its
# design-rule repair were judged on their pin loads alone: one of them, wire60946 (BUFx24), then drove 55 scan
# enable pins over 31.7 fF of routed wire at up to 538 ps of slew. Here the placement is the source, every net
# that the steps above left alone keeps its extracted parasitics, and the nets that they changed are judged on
# their Steiner wires (clock nets on M5, as in the tree stage). The steps above ran before the estimate, since
# the estimator takes any change made after it for one that the next repair command must first estimate, and
# stops that command (EST-0104).
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/$repair_from.spef
}
dict for {name net} $estimated {
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL"} {
    error "changed net $name is not in the timer's network"
  }
  est::estimate_parasitic_net $sta_net
}
puts "Nets given the placement estimate: [dict size $estimated]"
report_corner_slack "Routed, after the tie, group and gate changes"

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
# Run 017's layout read -30.5 ps at SS here, after +22.5 ps at global route. Buffers are not removed: removing one
# merges its two nets, whose routes incremental global routing then joins at the buffer's pin positions. On run
# 039's layout this repair stopped in its first pass with GRT-0703 (no segment of a route ends at the pin
# position), and with -skip_buffer_removal it ran through on the same layout (runs/039-counter-and-order.rst).
report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 1
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 1000 -skip_buffer_removal
puts "Setup after repair"
report_checks -path_delay max -corner slow -format slack_only -digits 1

# Repair hold in the functional mode, at both corners, keeping setup
# This mode also times the scan inputs (SI) of the scan flops. The margin of 10 ps allows for the change that
# detailed routing of the new cells brings, which moves wires besides their own: run 018's round estimated +5.0
# ps at FF, and sign-off read -17.2 ps on its rerouted layout, most of it behind an upsized clock gate.
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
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
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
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
dict for {name net} $rewired {
  dict set nets $name $net
}
destroy_wires [dict values $nets]
puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets to route again"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $build/reports/congestion_$repair_to.rpt
write_db $build/$repair_to.odb
