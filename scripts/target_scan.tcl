# Scan chain target

set database [input_file TARGET_DB]
source flow/load.tcl
read_db $database
set block [ord::get_db_block]
set chain_count 16
set findings {}

# Record one finding, printing the first few
proc finding {text} {
  global findings
  lappend findings $text
  if {[llength $findings] <= 20} {
    puts "  $text"
  }
}

# Find the scan elements that a net reaches through buffers and inverters
# Returns a list of {pin inversions} pairs: an SI pin, a lockup latch D pin or a scan_out port.
proc scan_loads {net} {
  set found {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set further {}
    foreach item $front {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
          lappend found [list $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [$master getName]])} {
          lappend found [list $iterm $inversions]
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend further [list [[[$iterm getInst] findITerm Y] getNet] $inversions]
        } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
          lappend further [list [[[$iterm getInst] findITerm Y] getNet] [expr {$inversions + 1}]]
        }
      }
    }
    set front [lsearch -all -inline -not -index 0 $further NULL]
  }
  return $found
}

# Find the clock port behind a clock pin, through the tree and the clock gates
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL" && [llength $visited] < 64} {
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
      break
    }
    lappend visited $name
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set clock_roots($name) [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      set clock_roots($name) "undriven net $name"
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set clock_roots($name) "$master [$driver getName]"
      break
    }
  }
  if {$net eq "NULL"} {
    return "no clock"
  }
  set root $clock_roots([$net getName])
  foreach name $visited {
    set clock_roots($name) $root
  }
  return $root
}

# Check the scan ports
foreach prefix {scan_in scan_out} {
  set ports [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] "$prefix\\\[*"]
  if {[llength $ports] != $chain_count} {
    finding "[llength $ports] $prefix ports, $chain_count expected"
  }
}

# Trace each chain from scan_in to scan_out
set chained [dict create]
set lengths {}
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    finding "chain $chain has no scan_in\[$chain\] net"
    lappend lengths 0
    continue
  }
  set net [$in_port getNet]
  set length 0
  set inversions 0
  set previous_clock ""
  set latched 0
  set last_name "scan_in\[$chain\]"
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      finding "chain $chain stops after $length flops at $last_name"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {expr {[string match *dbBTerm* [lindex $load 0]] ? [[lindex $load 0] getName] : [[[lindex $load 0] getInst] getName]}}]
      finding "chain $chain forks after $length flops at $last_name into [llength $loads] scan elements [lrange $names 0 3]"
      break
    }
    lassign [lindex $loads 0] load inverted
    incr inversions $inverted

    # Stop at a scan_out port
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        finding "chain $chain ends on [$load getName]"
      }
      if {[string match *first_stage* $last_name]} {
        finding "chain $chain ends on synchronizer first stage $last_name"
      }
      if {$latched} {
        finding "chain $chain ends on lockup latch $last_name"
      }
      break
    }

    # Step through a lockup latch
    set inst [$load getInst]
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      finding "chain $chain meets $name a second time"
      break
    }
    dict set chained $name $chain
    set clock [clock_root [$inst findITerm CLK]]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr latch_count
      if {$previous_clock ne "ring_clk" || $clock ne "ring_clk"} {
        finding "chain $chain has lockup latch $name on $clock after a flop on $previous_clock"
      }
      set latched 1
      set net [[$inst findITerm Q] getNet]
      set last_name $name
      continue
    }

    # Step through a scan flop
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      finding "chain $chain passes [$inst getName], a [[$inst getMaster] getName]"
      break
    }
    if {[string match *first_stage* $name]} {
      finding "chain $chain passes synchronizer first stage $name"
    }
    if {$clock ni {clk ring_clk}} {
      finding "chain $chain flop $name is clocked by $clock"
    }
    if {$previous_clock eq "ring_clk" && $clock eq "clk" && !$latched} {
      finding "chain $chain passes from ring_clk to clk at $name without a lockup latch"
    }
    if {$previous_clock eq "clk" && $clock eq "ring_clk"} {
      finding "chain $chain passes from clk back to ring_clk at $name"
    }
    if {$latched && !($previous_clock eq "ring_clk" && $clock eq "clk")} {
      finding "chain $chain has a lockup latch before $name where it does not pass from ring_clk to clk"
    }
    set latched 0
    set previous_clock $clock
    incr length
    incr inversions
    set net [[$inst findITerm QN] getNet]
    set last_name $name
  }
  lappend lengths $length
  puts [format "  chain %2d: %d flops, %d inversions, ends at %s" $chain $length $inversions $last_name]
}

# Check that every scan flop is on exactly one chain
# A flop met twice already stopped its chain above.
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
if {[llength $missing]} {
  finding "[llength $missing] of $scan_flops scan flops are on no chain: [lrange $missing 0 2]"
}

# Check that no synchronizer first stage feeds a chain
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match *first_stage* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr first_stages
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [scan_loads [$iterm getNet]]]} {
      finding "synchronizer first stage [$inst getName] feeds a scan chain"
    }
  }
}

# Judge the lengths and the findings
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest == 0 || ($longest - $shortest) > 0.1 * $longest} {
  finding "chain lengths $shortest to $longest differ by more than 10%"
}
set summary [format "%d chains of %d to %d flops (within 10%% required), %s of %s scan flops and %d lockup latch%s on them, %d synchronizer first stages checked" \
  $chain_count $shortest $longest [thousands [expr {[dict size $chained] - $latch_count}]] [thousands $scan_flops] $latch_count [expr {$latch_count == 1 ? "" : "es"}] $first_stages]
if {[llength $findings]} {
  verdict 0 "[llength $findings] findings, $summary"
}
verdict 1 $summary
