# Clock latency report by pin group, one corner
# Usage: FLOW_CORNERS=slow|fast CLOCK_DB=X.odb CLOCK_SPEF=X.spef CLOCK_REPORT=OUT.txt openroad -exit -no_init THIS
# CLOCK_SPEF=none estimates wires from the placement instead, for a database that is not routed.
# Prints one TARGET line for insertion and one for skew, and exits non-zero when either fails or cannot be measured.

set ::env(FLOW_BUILD) [file dirname $::env(CLOCK_DB)]
source flow/load.tcl
source flow/clock_groups.tcl
set corner $::env(FLOW_CORNERS)
if {$corner ni {slow fast}} {
  error "clock_report: FLOW_CORNERS must be slow or fast"
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints constraints/pce_func.sdc

# Read the parasitics
if {$::env(CLOCK_SPEF) eq "none"} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} else {
  if {![file exists $::env(CLOCK_SPEF)]} {
    error "clock_report: no parasitics file $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
}

# Report nominal arrivals
# The OCV derates of the SDC are taken off, so that each figure is the tree's own delay at this corner.
unset_timing_derate

# Limits
set insertion_limit 350.0
set skew_limit 80.0

# Measure each clock's groups
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock latency by pin group, corner $corner, parasitics $parasitics"
puts $report "Rising edge, in ps from the clock port, without OCV derates."
puts $report ""
puts $report [format "%-9s %-15s %7s %8s %8s %8s %8s" Clock Group Pins Least Mean Largest Spread]
set failures {}
set worst_insertion 0.0
set worst_skew 0.0
foreach clock_name {clk ring_clk} {
  foreach {group pins} [clock_pin_groups $clock_name] {
    lassign [arrival_summary $pins] count least mean largest
    if {$count == 0} {
      if {$group eq "flops"} {
        lappend failures "no flop clock pins found on $clock_name"
      }
      continue
    }
    if {$largest <= 0.0} {
      lappend failures "$clock_name $group: no clock tree (largest arrival $largest ps)"
    }
    set spread [expr {$largest - $least}]
    puts $report [format "%-9s %-15s %7d %8.1f %8.1f %8.1f %8.1f" $clock_name $group $count $least $mean $largest $spread]
    if {$group in {flops srams} && $largest > $worst_insertion} {
      set worst_insertion $largest
    }
    if {$group eq "flops" && $spread > $worst_skew} {
      set worst_skew $spread
    }
  }
}
close $report

# Verdicts
set insertion_verdict [expr {$worst_insertion <= $insertion_limit && ![llength $failures] ? "PASS" : "FAIL"}]
set skew_verdict [expr {$worst_skew <= $skew_limit && ![llength $failures] ? "PASS" : "FAIL"}]
foreach failure $failures {
  puts "clock_report: $failure"
}
puts [format "TARGET insertion_%s %s %.1f ps (limit %.0f ps, flops and SRAMs)" $corner $insertion_verdict $worst_insertion $insertion_limit]
puts [format "TARGET skew_%s %s %.1f ps (limit %.0f ps, flops of one clock)" $corner $skew_verdict $worst_skew $skew_limit]
if {$insertion_verdict ne "PASS" || $skew_verdict ne "PASS"} {
  exit 1
}
