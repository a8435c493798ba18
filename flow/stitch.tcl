# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  error "clock of [[$iterm getInst] getName] is deeper than 20 cells"
}

# Order flops along a serpentine of horizontal bands
proc serpentine {flops} {
  set band [to_dbu 10.8]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Sort the scan flops by clock domain
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    ring_clk { lappend ring_flops $inst }
    clk { lappend core_flops $inst }
    default { error "scan flop [$inst getName] has an unknown clock" }
  }
}
puts "Scan flops: [llength $ring_flops] on ring_clk, [llength $core_flops] on clk"

# Cut one ring-first sequence into chains of equal length
set sequence [concat [serpentine $ring_flops] [serpentine $core_flops]]
set total [llength $sequence]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $sequence $first $last]
}

# Place a new cell next to an existing one
proc put_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch each chain
# The chain that passes from ring_clk to clk flops does so through a low-transparent lockup latch on ring_clk,
# which holds the last ring flop's bit through the high phase so the first core flop captures it a cycle later.
set ring_clk_flops {}
foreach flop $ring_flops {
  dict set ring_clk_flops $flop 1
}
# Place a port buffer at its pin, inside the core; detailed placement legalizes it
proc put_at_pin {inst bterm} {
  set block [ord::get_db_block]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build/scan_chains.csv w]
puts $report "chain,length,lockup_latches,first,last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  # Buffer scan_in at its pin
  # The RTL leaves scan_in unread, so the placement's buffer_ports gave it no buffer, and in run 016 three
  # ports still met a scan flop directly after routing (sign-off's port_buffers). The chain therefore starts
  # at a buffer placed at the pin, the only load on the port's net.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {[llength [$in_net getITerms]] != 0} {
    error "scan_in\[$chain\] already has loads before stitching"
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $previous
  put_at_pin $in_buffer $in_port
  set previous_ring 0
  set latches 0
  foreach flop $flops {
    set is_ring [dict exists $ring_clk_flops $flop]
    if {$previous_ring && !$is_ring} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $latch_out
      put_beside $latch $last_flop
      set previous $latch_out
      incr latches
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_ring $is_ring
    set last_flop $flop
  }

  # Drive scan_out from the chain's last flop
  # The RTL ties scan_out low, and that constant net may also feed other tied inputs once the synthesis buffers
  # are gone. The port therefore moves to a net of its own, driven by a buffer next to the pin, and the old
  # driver goes only if nothing else loads it.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$out_port getNet]
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $out_port connect $out_net
  set loads [lsearch -all -inline -not [lmap term [$tied_net getITerms] {expr {[$term isInputSignal] ? $term : ""}}] ""]
  if {[llength $loads] == 0 && [llength [$tied_net getBTerms]] == 0} {
    foreach iterm [$tied_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(TIE|BUF)} [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tied_net
  } else {
    # Rename a kept tie net, whose port name would otherwise join it to the port in a written netlist
    $tied_net rename "scan_tie_$chain"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  put_at_pin $buffer $out_port
  puts $report "$chain,[llength $flops],$latches,[[lindex $flops 0] getName],[[lindex $flops end] getName]"
}
close $report
puts "Stitched $chain_count chains of [llength [lindex $chains 0]] to [llength [lindex $chains end]] flops"
