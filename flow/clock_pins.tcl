# CLOCK PIN CHECK
# Every clock gate and register needs a driven clock input once the tree is
# built. Run 12 reached GDS with three split gate copies whose clock input had
# been left unconnected by the tree step, so 48 registers had no clock.
proc check_clock_pins {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pin CLK
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      set pin CLK
    } else {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend open [$inst getName]
    } elseif {[$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
      lappend open [$inst getName]
    }
  }
  if {[llength $open]} {
    puts "clock pins without a driver: [llength $open], first [lrange $open 0 4]"
    error "clock pin check failed"
  }
  puts "clock pin check: every clock gate and register has a driven clock input"
}

if {[info exists ::env(ODB)] && ![info exists ::env(RESULTS_DIR)]} {
  read_db $::env(ODB)
  check_clock_pins
}
