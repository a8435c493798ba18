# Shared stage setup

set build $::env(FLOW_BUILD)
source $::env(FLOW_VARS)
set_thread_count $::env(FLOW_THREADS)

# A setting from the environment, or its default
proc flow_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Read the Liberty views
# Stages before the clock tree read the slow corner alone. From the tree on, FLOW_CORNERS names the corners to
# load: both (SS and FF), or slow, fast or typical alone for a view or report of one corner (the clock slew limit
# holds at the typical corner). The SRAMs have only their typical view, which serves every corner.
source $::env(PLATFORM_TCL)
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "none"}]
if {$corners eq "none"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
} else {
  set corner_libs [dict create slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES)]
  set corner_names [expr {$corners eq "both" ? {slow fast} : [list $corners]}]
  foreach corner $corner_names {
    if {![dict exists $corner_libs $corner]} {
      error "unknown corner $corner in FLOW_CORNERS"
    }
  }
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach lib [concat [dict get $corner_libs $corner] $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the layout views
proc read_layout_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Convert between microns and database units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Find the fakeram instances
proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Keep the resizer and the tree builder off the cells that the flow bars
proc apply_dont_use {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# Read an SDC, failing on any name that matches nothing
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

# Take up the routed wires of a list of nets, keeping their global route guides
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Split pins into groups of neighbours
# Halves the list across its wider side until each group has at most limit pins within a width plus height of
# span (database units). Used for the clock gates' clones (flow/cts.tcl) and the repair on the routed layout.
proc split_by_location {iterms limit span} {
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && $width + $height <= $span} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach entry [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $entry 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

proc group_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Move a group of input pins onto a new net, driven by a new cell at the group's centre
# inputs pairs the new cell's input pins with the nets that they take, and output names its output pin.
proc drive_group {master cell_name net_name inputs output group} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $cell_name]
  set net [odb::dbNet_create $block $net_name]
  foreach {pin input_net} $inputs {
    [$cell findITerm $pin] connect $input_net
  }
  [$cell findITerm $output] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [group_centre $group] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# The nets of a clock gate's clock, enable and test enable, as drive_group takes them for a clone
proc gate_inputs {gate} {
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  return $inputs
}

# Check that every supply pin is on a net
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}

# Report worst setup and hold slack at each loaded corner, by path group
proc report_corner_slack {label} {
  foreach corner [sta::scenes] {
    puts "$label, corner $corner, setup"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    puts "$label, corner $corner, hold"
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
  report_tns -digits 1
}
