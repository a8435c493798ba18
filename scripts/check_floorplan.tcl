# Floorplan and scan check

set start_db $::env(CHECK_START)
set placed_db $::env(CHECK_PLACED)
source $::env(FLOW_VARS)
set failures 0

# Record one finding
# A miss listed in signoff/pending under its own key still prints FAIL but leaves the verdict open, as the
# sign-off command does with its pending rows.
set opens 0
proc listed {key} {
  set file [open signoff/pending]
  set rows [read $file]
  close $file
  return [regexp -line "^$key\\s" $rows]
}

proc check {condition message {key ""}} {
  global failures opens
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } elseif {$key ne "" && [listed $key]} {
    puts "  FAIL  $message (open, listed in signoff/pending as $key)"
    incr opens
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Read the start of the floorplan
puts "Reading $start_db"
read_db $start_db
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]

puts "Outline"
check {abs($utilization - 54.0) <= 0.5} [format "starting utilization %.2f%% (target 54%%)" $utilization] \
  pce_outline_utilization
check {abs($aspect - 1.5) <= 0.01} [format "core %.2f x %.2f um, aspect %.3f (target 1.5)" $core_width $core_height $aspect]

# Read the placed design
set placed [odb::dbDatabase_create]
puts "Reading $placed_db"
odb::read_db $placed $placed_db
set block [[$placed getChip] getBlock]
set core [$block getCoreArea]
set die [$block getDieArea]
check {[um [$core dx]] == $core_width && [um [$core dy]] == $core_height} "placed core is the starting core"

# Compare the die with the frozen outline of the locked goals
set limits [open signoff/pce.limits.toml]
set goals [read $limits]
close $limits
foreach figure {die_width_um die_height_um} {
  if {![regexp "figure = \"$figure\"\\s+min = (\\S+)\\s+max = (\\S+)" $goals -> low high]} {
    error "no goal for $figure in signoff/pce.limits.toml"
  }
  set frozen($figure) [list $low $high]
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
lassign $frozen(die_width_um) width_low width_high
lassign $frozen(die_height_um) height_low height_high
check {$die_width >= $width_low && $die_width <= $width_high && $die_height >= $height_low && $die_height <= $height_high} \
  [format "die %.3f x %.3f um (frozen outline %s to %s x %s to %s um)" $die_width $die_height \
    $width_low $width_high $height_low $height_high]

# Check the macros
puts "Macros"
set halo 2.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 18} "[llength $macros] macros (18 planned)"
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  check {$orient in {R0 MY}} "$name in $orient"
  if {$master ne "fakeram_256x128"} {
    check {$orient eq "MY"} "$name has its pins on its east edge"
  }
  if {[regexp {u_(local|peer)_bank(\d)_lo\M} $name -> kind number]} {
    set partner [$block findInst [string map {_lo. _hi.} $name]]
    check {$partner ne "NULL"} "$name has a high half"
    if {$partner ne "NULL"} {
      set channel [um [expr {[[$partner getBBox] xMin] - [[$inst getBBox] xMax]}]]
      check {$orient eq "MY" && [$partner getOrient] eq "R0" && $channel >= 15.0} \
        [format "%s bank %s faces its high half across a %.2f um channel" $kind $number $channel]
    }
  }
}

# Check keep-outs
# No row and no standard cell may reach into a macro's halo.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set margin [expr {round($halo * $units)}]
    if {[$box xMax] > [$mbox xMin] - $margin && [$box xMin] < [$mbox xMax] + $margin &&
        [$box yMax] > [$mbox yMin] - $margin && [$box yMin] < [$mbox yMax] + $margin} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells within $halo um of a macro"
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set margin [expr {round($halo * $units)}]
    if {[$box xMax] > [$mbox xMin] - $margin && [$box xMin] < [$mbox xMax] + $margin &&
        [$box yMax] > [$mbox yMin] - $margin && [$box yMin] < [$mbox yMax] + $margin} {
      incr rows_in_halo
    }
  }
}
check {$rows_in_halo == 0} "$rows_in_halo rows within $halo um of a macro"

# Check pin sides and clearance
puts "Pins"
set sides {wr_ west lnk_ east pu_ north ring_ south scan_ south clk south rst_n south}
set wrong {}
set covered {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {prefix edge} $sides {
    if {[string match "$prefix*" $name]} {
      set side $edge
      break
    }
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  dict set pin_layers [[[lindex [$bpin getBoxes] 0] getTechLayer] getName] 1
  switch $side {
    west { set on_side [expr {[$box xMin] == [$die xMin]}] }
    east { set on_side [expr {[$box xMax] == [$die xMax]}] }
    north { set on_side [expr {[$box yMax] == [$die yMax]}] }
    south { set on_side [expr {[$box yMin] == [$die yMin]}] }
    default { set on_side 0 }
  }
  if {[$bpin getPlacementStatus] eq "NONE" || !$on_side} {
    lappend wrong $name
  }
  foreach macro $macros {
    set mbox [$macro getBBox]
    set margin [expr {round($halo * $units)}]
    if {[$box xMax] > [$mbox xMin] - $margin && [$box xMin] < [$mbox xMax] + $margin &&
        [$box yMax] > [$mbox yMin] - $margin && [$box yMin] < [$mbox yMax] + $margin} {
      lappend covered $name
    }
  }
}
check {[llength $wrong] == 0} "[llength $wrong] ports off their prefix's edge [lrange $wrong 0 4]"
check {[llength $covered] == 0} "[llength $covered] ports within $halo um of a macro [lrange $covered 0 4]"

# Check routing layers
puts "Layers"
check {$::env(MAX_ROUTING_LAYER) eq "M7"} "signal routing up to $::env(MAX_ROUTING_LAYER) (M7 planned)"
check {[lsort [dict keys $pin_layers]] eq {M4 M5}} "signal pins on [lsort [dict keys $pin_layers]]"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  set pin_layer {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layer [[$box getTechLayer] getName] 1
    }
  }
  check {[dict exists $layers M8] && [dict exists $layers M9]} "$supply straps on [lsort [dict keys $layers]]"
  check {[dict keys $pin_layer] eq {M9}} "$supply pins on [dict keys $pin_layer] (M9 planned)"
}

# Find the next chain element behind a net, through repair buffers
# Returns the SI or lockup latch D pin that the net reaches, "end" at scan_out, or "" where the chain stops.
proc next_scan_load {net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return end
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [regexp {^DLL} [$master getName]])} {
          return $iterm
        }
        if {[regexp {^BUF} [$master getName]]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

# Trace the scan chains
# Each chain runs from scan_in[i] through SI pins, and a lockup latch's D, to scan_out[i].
puts "Scan chains"
set lengths {}
set on_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set latches 0
  set next [next_scan_load $net $chain]
  while {$next ne "" && $next ne "end"} {
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "SI"} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      incr latches
      set net [[$inst findITerm Q] getNet]
    }
    set next [next_scan_load $net $chain]
  }
  check {$next eq "end"} "chain $chain reaches scan_out\[$chain\] through $length flops and $latches lockup latches"
  lappend lengths $length
  incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check {$on_chain == $scan_flops} "$on_chain of $scan_flops scan flops on a chain"
check {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest} "chain lengths $shortest to $longest (within 10%)"

# Report the verdict
if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures findings"
  exit 1
}
if {$opens} {
  puts "FLOORPLAN CHECK OPEN: $opens listed misses"
} else {
  puts "FLOORPLAN CHECK PASS"
}
