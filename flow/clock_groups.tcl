# Clock pin groups and their arrivals

# Find the clock pins of each group
# Flops are the registers' clock pins, SRAMs the macros' clock pins, and port registers the flops that a port
# reaches or that reach a port in one timing path. Lockup latches and clock gates are left out of every group.
proc clock_pin_groups {clock_name} {
  set flops {}
  set srams {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
      lappend flops $pin
    }
  }
  foreach inst [find_macros] {
    lappend srams [get_pins [$inst getName]/clk]
  }
  set flops [clock_pins_of $clock_name $flops]
  set srams [clock_pins_of $clock_name $srams]
  set port_cells {}
  set inputs [get_ports -quiet [all_inputs -no_clocks]]
  set launchers [get_fanin -to [all_outputs] -startpoints_only -flat]
  set capturers [get_fanout -from $inputs -endpoints_only -flat]
  foreach pin [concat $launchers $capturers] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set ports {}
  foreach pin $flops {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ports $pin
    }
  }
  return [list flops $flops srams $srams port_registers $ports]
}

# Keep the pins that the clock reaches
proc clock_pins_of {clock_name pins} {
  set kept {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      if {[get_property $clock name] eq $clock_name} {
        lappend kept $pin
        break
      }
    }
  }
  return $kept
}

# Summarize the rising arrivals of a pin list
# Returns count, least, mean and largest arrival in ps, from the late arrival of each pin.
proc arrival_summary {pins} {
  set count 0
  set total 0.0
  set least ""
  set largest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival at [get_full_name $pin]"
    }
    incr count
    set total [expr {$total + $arrival}]
    if {$least eq "" || $arrival < $least} {
      set least $arrival
    }
    if {$largest eq "" || $arrival > $largest} {
      set largest $arrival
    }
  }
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  return [list $count $least [expr {$total / $count}] $largest]
}
