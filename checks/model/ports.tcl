foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
file mkdir $::env(OUT)
read_db $::env(ODB)

# Ports that no timing path can reach: inputs that nothing reads, and
# outputs driven from a tie cell.
set channel [open [file join $::env(OUT) untimed_ports.txt] w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts $channel "[$bterm getName] unconnected"
    continue
  }
  set loads 0
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {[$bterm getIoType] eq "INPUT" && $loads == 0} {
    puts $channel "[$bterm getName] unread"
  } elseif {[$bterm getIoType] eq "OUTPUT" && $tied} {
    puts $channel "[$bterm getName] tied"
  }
}
close $channel
puts "PASS: untimed ports written"
