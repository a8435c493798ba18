# Target checks

set target_name [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "none"}]

# Print the verdict and stop
proc verdict {pass text} {
  global target_name
  if {$pass} {
    puts "TARGET $target_name PASS $text"
    exit 0
  }
  puts "TARGET $target_name FAIL $text"
  exit 1
}

# Read a file named by the environment
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  if {![file isfile $::env($variable)]} {
    error "no file $::env($variable) ($variable)"
  }
  return $::env($variable)
}

# Tell logic cells from taps, fill, decap and other physical-only cells
proc standard_cell {master} {
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  return [expr {![$master isFiller] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Look up a cell's Liberty area, once a master
proc liberty_area {master} {
  global liberty_areas
  set name [$master getName]
  if {![info exists liberty_areas($name)]} {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
      error "no Liberty cell for $name"
    }
    set liberty_areas($name) [get_property [lindex $cells 0] area]
  }
  return $liberty_areas($name)
}

# Format a count with thousands separators
proc thousands {count} {
  return [regsub -all {\d(?=(\d{3})+$)} $count {&,}]
}

# Run the target's own script
# An error anywhere in it, a missing file or an unknown cell among them, becomes the target's FAIL verdict.
if {[catch {
  if {![regexp {^(outline|hold|slvt|scan|cells)$} $target_name]} {
    error "unknown target, TARGET must be outline, hold, slvt, scan or cells"
  }
  source [file join [file dirname [info script]] target_$target_name.tcl]
} message]} {
  puts "TARGET $target_name FAIL cannot run: [lindex [split $message \n] 0]"
  exit 1
}
puts "TARGET $target_name FAIL cannot run: the script gave no verdict"
exit 1
