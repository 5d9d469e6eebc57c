# Connects the scan input of the 20th flop of chain 5 to the scan net of its
# 10th, so that the chain forks there. The chain reorder of the tree stage
# (flow/scan_restitch.tcl, run alone on the result) must stop on it.
read_db $::env(ODB)
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "no scan input on [$net getName]"
}

set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set position 1} {$position <= 20} {incr position} {
  set flop [next_flop $net]
  if {$position == 10} {
    set fork [[$flop findITerm SI] getNet]
  }
  set net [[$flop findITerm QN] getNet]
}
set input [$flop findITerm SI]
$input disconnect
$input connect $fork
puts "scan input of [$flop getName] moved to [$fork getName]"
write_db $::env(OUT)
