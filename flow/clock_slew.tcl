# Clock-pin slew of the routed layout at the typical corner
# The clock slew limit, 60 ps on every clock pin, holds at the typical corner alone, which the repair sessions
# don't load. Run 017's routed layout read 68.2 ps there on one flop clock pin (u_staging.g_tx_entry[4].entry[50]),
# after the tree and every repair had run at SS and FF. This session extracts the routed layout, writes its SPEF
# for the repair session (flow/hold_eco.tcl), reads the slew of every register and macro clock pin at the
# typical corner, and lists the drivers of the clock nets whose sinks read over 54 ps (the limit less 10%, for
# the change that rerouting brings) in clock_slew_drivers.txt, which the repair session upsizes.

source flow/load.tcl
if {$corners ne "typical"} {
  error "this session reads the typical corner alone (FLOW_CORNERS=typical), not $corners"
}
# FLOW_REPAIR_FROM names the routed database of this round of repair: routed, or rerouted for the second round.
set repair_from [flow_setting FLOW_REPAIR_FROM routed]
read_db $build/$repair_from.odb
set ::clock_tree_built 1
read_constraints constraints/pce_func.sdc
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# Extract the routed layout
# ASAP7 has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$repair_from.spef
read_spef $build/$repair_from.spef

# Read the clock pins' slew
set limit_ps 60.0
set listed_ps 54.0
set pins [all_registers -clock_pins]
if {[llength $pins] < 20000} {
  error "only [llength $pins] register clock pins found"
}
set worst_ps 0.0
set worst_pin ""
set over 0
set drivers [dict create]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_ps} {
    set worst_ps $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew <= $listed_ps} {
    continue
  }
  incr over
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock pin [get_full_name $pin] is not in the database or on no net"
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "the clock net of [get_full_name $pin] has no driving cell"
  }
  set name [[$driver getInst] getName]
  if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
    dict set drivers $name $slew
  }
}
puts [format "Clock pins at the typical corner: %d, worst slew %.1f ps on %s (limit %.0f ps)" \
  [llength $pins] $worst_ps $worst_pin $limit_ps]
puts [format "Clock pins over %.0f ps: %d, on the nets of %d drivers" $listed_ps $over [dict size $drivers]]

set out [open $build/clock_slew_drivers.txt w]
puts $out "# Drivers of clock nets whose sinks read over $listed_ps ps at the typical corner (flow/clock_slew.tcl)"
dict for {name slew} $drivers {
  set master [[[$block findInst $name] getMaster] getName]
  puts $out [format "%s %s %.1f" $name $master $slew]
  puts [format "  %s %s %.1f ps" $name $master $slew]
}
close $out
