# Worst setup and hold slack of every port that is not a clock source, in
# the session's unit (ps), or "none" where no constrained path reaches it.
proc write_port_slacks {path {untimed {}}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $path w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    if {$name in $untimed} {
      puts $channel "$name $direction none none"
      continue
    }
    set slacks {}
    foreach side {slack_max slack_min} {
      set slack [get_property $port $side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend slacks none
      } else {
        lappend slacks [format %.3f $slack]
      }
    }
    puts $channel "$name $direction [join $slacks { }]"
  }
  close $channel
}
