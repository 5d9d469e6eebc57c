# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the trunk and
# branches route on M5 at about 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net here and are
# hung on the leaf net of their nearest register after the tree is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e12
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || ![string match "SDFH*" [$master getName]]} continue
      lassign [[$load getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [[$load getInst] getName]
      }
    }
    if {$nearest eq ""} {
      puts "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] has no register on its net, left on it"
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $nearest]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $::macro_clock_pins]"
