# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the trunk and
# branches route on M5 at about 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net here and are
# hung after the tree is built on the register leaf whose buffer is nearest,
# among the leaves of the registers that share the pin's net now.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set registers_of_net [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    set name [$net getName]
    if {![dict exists $registers_of_net $name]} {
      set registers {}
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$master isBlock] && [string match "SDFH*" [$master getName]]} {
          lappend registers [[$load getInst] getName]
        }
      }
      dict set registers_of_net $name $registers
    }
    if {![llength [dict get $registers_of_net $name]]} {
      puts "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] has no register on its net, left on it"
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $name]
    $iterm disconnect
  }
}
set ::macro_clock_registers $registers_of_net
puts "macro clock pins taken off the tree: [llength $::macro_clock_pins]"
