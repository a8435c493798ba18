# Scan shift simulation bad case

# Start counting at each scan flop
/^ *SDFH[A-Za-z0-9]*_ASAP7_75t_S?L / {
  flop++
}

# Note the 2000th flop's SI net on the first pass
# The netlist is read twice, because the 1000th flop comes first.
FNR == NR {
  if (flop == 2000 && match($0, /\.SI\([^)]*\)/)) {
    source = substr($0, RSTART, RLENGTH)
  }
  next
}

# Reconnect the 1000th flop's SI on the second pass
FNR == 1 {
  flop = 0
  if (source == "") {
    print "scan_sim_bad.awk: found no 2000th scan flop" > "/dev/stderr"
    exit 1
  }
}
flop == 1000 && /\.SI\(/ {
  sub(/\.SI\([^)]*\)/, source)
}
{
  print
}
