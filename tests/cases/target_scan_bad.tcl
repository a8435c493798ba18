# Scan target bad case

read_db $::env(TARGET_SOURCE)
set block [ord::get_db_block]

# Reconnect the 1000th scan flop's SI to the 2000th one's scan input
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set moved [[lindex $flops 999] findITerm SI]
set net [[[lindex $flops 1999] findITerm SI] getNet]
$moved disconnect
$moved connect $net
puts "Moved [[lindex $flops 999] getName]/SI to [$net getName]"

# Feed the 3000th scan flop from a synchronizer's first stage
foreach inst [$block getInsts] {
  if {[string match *first_stage* [$inst getName]]} {
    set moved [[lindex $flops 2999] findITerm SI]
    set net [[$inst findITerm QN] getNet]
    $moved disconnect
    $moved connect $net
    puts "Moved [[lindex $flops 2999] getName]/SI to [$inst getName]/QN"
    break
  }
}

write_db $::env(TARGET_BAD)
