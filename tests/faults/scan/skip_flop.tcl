# Takes the 101st flop of chain 5 out of the shift path: the 102nd flop's scan
# input moves to the 100th flop's output. Chain 5 becomes one flop shorter
# with the opposite parity, and the skipped flop is left on no chain.
read_db $::env(ODB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\[5\]"] getNet]
set path {}
while {[llength $path] < 102} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  lappend path $next
  set net [[$next findITerm QN] getNet]
}

set kept [lindex $path 99]
set skipped [lindex $path 100]
set moved [lindex $path 101]
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect [[$kept findITerm QN] getNet]
puts "skipped [$skipped getName] in chain 5"
write_db $::env(OUT)
